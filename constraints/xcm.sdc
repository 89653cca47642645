# Top-level constraints (ps, fF)

# Sign-off names the mode in SIGNOFF_MODE. The flow sets none and gets the
# functional clocks with scan_en and scan_mode left free, so that shift paths
# are repaired for hold along with the rest.
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
} else {
    set timing_mode flow
}
if {$timing_mode ni {func shift flow}} {
    error "xcm.sdc: unknown mode $timing_mode"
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

# reg_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Timing views are written with XCM_TIMING_VIEWS set, because a driver on a
# clock port would be counted into every arc of the view.
if {![info exists ::env(XCM_TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {clk reg_clk}]
}

# The banks' timing views give the insertion of their own trees as clock
# tree paths, which an ideal clock adds to every arc of a bank (200 ps of
# false setup misses into the spine at placement). Before the top's tree is
# built the bank clock pins get an ideal latency of 0, with which their
# internal insertion is left out, as the spine's registers are ideal too.
# The latency keeps a pin ideal even with propagated clocks, so a session
# that reads this file again once the tree is built must unset it
# (flow/cts_xcm.tcl does).
if {![info exists ::clock_tree_built]} {
    set bank_clock_pins {}
    foreach cell [get_cells -filter "ref_name == xcm_bank"] {
        lappend bank_clock_pins [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
    }
    set_clock_latency 0 $bank_clock_pins
}

# scan controls
if {$timing_mode eq "func"} {
    # Functional mode: every scan flop captures its D input, the clock gates
    # follow their enables and the reset synchronizers drive their domains.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$timing_mode eq "shift"} {
    # Shift mode: every scan flop takes its scan input and the reset pins
    # bypass their synchronizers. The constant goes on the scan flops' SE pins
    # and not on scan_en, because OpenSTA passes no clock edge through an ICG
    # whose SE is held at 1, which would leave every gated flop untimed. The
    # gates' SE stays on scan_en, which is timed as an input below. Before the
    # flops are swapped for scan flops there is no SE pin to hold.
    set shift_enable_pins {}
    foreach register [all_registers -cells] {
        if {[string match SDF* [get_property $register ref_name]]} {
            lappend shift_enable_pins [get_pins -of_objects $register -filter "lib_pin_name == SE"]
        }
    }
    if {[llength $shift_enable_pins]} {
        set_case_analysis 1 $shift_enable_pins
    }
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # scan_mode is a static strap, left free and without a clock so that the
    # flow times both inputs of each reset bypass.
    # scan_en only changes while the clocks run at the 10 ns shift period,
    # where the shift mode times it. The flow gives it the same ten cycles, so
    # that repair buffers its net for slew instead of chasing a 1 ns path.
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    set_multicycle_path 9 -hold -from [get_ports scan_en]
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# The flow's scan_en counts from the registers' mean clock arrival like the
# other ports, so that its hold check does not charge it the clock tree.
if {$timing_mode eq "flow"} {
    set_input_delay {*}$core_outside 0 [get_ports scan_en]
}

# In shift mode scan_en reaches only the clock gates' SE pins, and the tester
# drives it like the scan inputs.
if {$timing_mode eq "shift"} {
    set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}

# event, response and timeout ports
set stream_inputs [get_ports {tcp_ev_valid tcp_ev_data* rdma_ev_valid rdma_ev_data* tcp_rsp_ready rdma_rsp_ready}]
set stream_outputs [get_ports {tcp_ev_ready rdma_ev_ready tcp_rsp_valid tcp_rsp_data* rdma_rsp_valid rdma_rsp_data*}]
set timeout_inputs [get_ports tmo_ready]
set timeout_outputs [get_ports {tmo_valid tmo_data*}]
if {$timing_mode eq "shift"} {
    set stream_budget 2000
    set timeout_budget 2000
} else {
    set stream_budget 450
    set timeout_budget 500
}
set_input_delay {*}$core_outside -max $stream_budget $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max $stream_budget $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs
set_input_delay {*}$core_outside -max $timeout_budget $timeout_inputs
set_input_delay {*}$core_outside -min 0 $timeout_inputs
set_output_delay {*}$core_outside -max $timeout_budget $timeout_outputs
set_output_delay {*}$core_outside -min 0 $timeout_outputs

# register port acknowledge
if {$timing_mode eq "shift"} {
    set register_budget 2000
} else {
    set register_budget 4000
}
set_output_delay {*}$register_outside -max $register_budget [get_ports reg_ack]
set_output_delay {*}$register_outside -min 0 [get_ports reg_ack]

# register port request and fields
# reg_req enters a two-flop synchronizer in clk, and the master holds reg_we,
# reg_addr and reg_wdata stable from the request until it sees the
# acknowledge. Each of them may reach its pin up to 4 ns after the reg_clk
# edge that launched the request, in any order. The core uses the fields at
# the sixth clk edge after the first that saw reg_req, at least 6 ns after
# that edge, so with each path inside held to one core period a field is
# settled 1 ns before it. No reg_clk flop samples these ports, so they have
# no input delay and no hold check, and the bound leaves the clock latency
# out.
set register_fields [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_max_delay 1000 -ignore_clock_latency -from $register_fields

# register port read data
# The read data is loaded in clk no later than the acknowledge flop, whose
# edge then passes two reg_clk flops before reg_ack rises. reg_rdata therefore
# has no output delay, and its path is held to one core period from the clk
# register with the clock latency left out.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_ports reg_rdata*]

# acknowledge into reg_clk
# The core's acknowledge flop feeds a two-flop synchronizer in reg_clk, the
# only functional path from clk to reg_clk. It is held to one core period with the clock
# latency left out, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# asynchronous resets
# rst_n and reg_rst_n are asserted at any time. Each clears the first two
# flops of its synchronizer at once, and its domain takes the reset from two
# more flops behind them, so assertion and release both reach the domain at a
# clock edge. The pins therefore have no input delay and no removal check, and
# each path is held to one core period with the clock latency left out. In
# shift mode the same bound covers the path around the synchronizers.
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs

# With scan_mode high the reset pins also reach the port handshakes around
# their synchronizers. The tester holds both resets steady while it shifts
# and watches only scan_out, so in shift mode, and in the flow, which leaves
# scan_mode free, these paths are not timed. In the functional mode no reset
# pin reaches an output.
if {$timing_mode ne "func"} {
    set_false_path -from $reset_inputs -to [all_outputs]
}

# scan chains
# Chain 18 is clocked by reg_clk, every other chain by clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set register_scan_inputs [get_ports {scan_in[18]}]
set register_scan_outputs [get_ports {scan_out[18]}]
set_input_delay {*}$core_outside -max 2000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$register_outside -max 2000 $register_scan_inputs
set_input_delay {*}$register_outside -min 0 $register_scan_inputs
set_output_delay {*}$register_outside -max 2000 $register_scan_outputs
set_output_delay {*}$register_outside -min 0 $register_scan_outputs

# Shift data passes these ports only while scan_en is high, and the shift
# mode times that setup at its own 10 ns period. Hold is the same check in
# both modes and stays timed. Sign-off leaves the exceptions out until the
# chains are stitched, since they would match no path before.
set stitched [llength [get_fanout -from [get_ports scan_in*] -endpoints_only -flat]]
if {$timing_mode eq "flow" || $timing_mode eq "func" && $stitched} {
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]
}
