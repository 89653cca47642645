# Bank partition constraints (ps, fF)

# Sign-off names the mode in SIGNOFF_MODE. The flow sets none and gets the
# functional clock with scan_en left free, so that shift paths are repaired for
# hold along with the rest.
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
} else {
    set timing_mode flow
}
if {$timing_mode ni {func shift flow}} {
    error "xcm_bank.sdc: unknown mode $timing_mode"
}

# clk
if {$timing_mode eq "shift"} {
    set clock_period 10000
} else {
    set clock_period 1000
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram macros have one typical view for every corner, so they take
# twice the derate of the standard cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Timing views are written with XCM_TIMING_VIEWS set, because a driver on the
# clock pin would be counted into every arc of the view.
if {![info exists ::env(XCM_TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports clk]
}

# scan enable
if {$timing_mode eq "func"} {
    # Functional mode: every scan flop captures its D input and the clock
    # gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$timing_mode eq "shift"} {
    # Shift mode: every scan flop takes its scan input. The constant goes on
    # the scan flops' SE pins and not on scan_en, because OpenSTA passes no
    # clock edge through an ICG whose SE is held at 1, which would leave every
    # gated flop untimed. The gates' SE stays on scan_en, which is timed as an
    # input below. Before the flops are swapped for scan flops there is no SE
    # pin to hold.
    set shift_enable_pins {}
    foreach register [all_registers -cells] {
        if {[string match SDF* [get_property $register ref_name]]} {
            lappend shift_enable_pins [get_pins -of_objects $register -filter "lib_pin_name == SE"]
        }
    }
    if {[llength $shift_enable_pins]} {
        set_case_analysis 1 $shift_enable_pins
    }
} else {
    # scan_en only changes while the clocks run at the 10 ns shift period,
    # where the shift mode times it. The flow gives it the same ten cycles, so
    # that repair buffers its net for slew instead of chasing a 1 ns path.
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    set_multicycle_path 9 -hold -from [get_ports scan_en]
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The flow's scan_en counts from the registers' mean clock arrival like the
# other ports, so that its hold check does not charge it the clock tree.
if {$timing_mode eq "flow"} {
    set_input_delay {*}$outside 0 [get_ports scan_en]
}

# In shift mode scan_en reaches only the clock gates' SE pins, and the tester
# drives it like the scan inputs.
if {$timing_mode eq "shift"} {
    set_input_delay {*}$outside -max 2000 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# spine-facing pins
if {$timing_mode eq "shift"} {
    set port_budget 2000
} else {
    set port_budget 650
}
set spine_inputs [get_ports {rst_n lane_* cmt_* tick exp_take exp_left other_*}]
set spine_outputs [get_ports {credit ans_* exp_valid exp_bucket* exp_quot* exp_deadline* tick_hold live_* ready}]
set_input_delay {*}$outside -max $port_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $port_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# scan chains
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Shift data passes these pins only while scan_en is high, and the shift mode
# times that setup at its own 10 ns period. Hold is the same check in both
# modes and stays timed. Sign-off leaves the exceptions out until the chains
# are stitched, since they would match no path before, and the timing views
# keep the scan setup arcs for the top's shift mode.
set stitched [llength [get_fanout -from $scan_inputs -endpoints_only -flat]]
set writing_views [info exists ::env(XCM_TIMING_VIEWS)]
if {!$writing_views && ($timing_mode eq "flow" || $timing_mode eq "func" && $stitched)} {
    set_false_path -setup -from $scan_inputs
    set_false_path -setup -to $scan_outputs
}
