# Flat session of the top with the bank's netlist in all eight instances
source $::env(FLOW_DIR)/platform.tcl
suppress_msg 1212
sta::set_thread_count $::env(FLAT_THREADS)
set corner $::env(FLAT_CORNER)
set timing_mode $::env(SIGNOFF_MODE)

# libraries of the corner
# The SRAMs have one typical view, which serves both corners.
foreach lib [concat [corner_libs $corner] $sram_libs] {
  read_liberty $lib
}

# netlists
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BANK_NETLIST)
link_design xcm

set banks [get_cells * -filter "ref_name == xcm_bank"]
set bank_names [lsort [lmap bank $banks {get_full_name $bank}]]
puts "FLAT banks $bank_names"
if {[llength $bank_names] != 8} {
  error "expected eight instances of xcm_bank, found [llength $bank_names]"
}

# parasitics of both levels, joined at the banks' pins by scripts/spef_join.py
if {$::env(FLAT_SPEF) ne ""} {
  read_spef $::env(FLAT_SPEF)
}

# constraints on the routed design
set ::clock_tree_built 1
read_sdc constraints/xcm.sdc
set_propagated_clock [all_clocks]

# The SDC's set_load comes after the SPEF, and OpenSTA times such a load
# wrongly until the SPEF is read again.
if {$::env(FLAT_SPEF) ne ""} {
  read_spef $::env(FLAT_SPEF)
}

# The bank's own constraints double the derate on the SRAMs, whose view is
# typical only. Only the top's file is read here, so the same derate is set
# again on the SRAM cells.
set sram_cells [get_lib_cells [lmap name $sram_names {string cat */ $name}]]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port budgets count from a register that the SDC picks near the mean
# arrival, here of the flat design with the banks' flops and the SRAMs.
foreach label [array names ::clock_arrival::chosen] {
  puts "FLAT reference_pin [string map {, { }} $label]"
}
