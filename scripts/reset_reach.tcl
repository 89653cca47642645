# Reset pins' reach in the functional mode: every timing endpoint that rst_n
# or reg_rst_n reaches must lie inside a reset synchronizer, so that the
# asynchronous edge stops there. Run with OpenSTA on a synthesized top:
#   FLOW_DIR=flow LEVEL_DIR=build/xcm LEVEL_CONFIG=flow/config/xcm.mk \
#     NETLIST=build/xcm/synth.v sta -no_init -exit scripts/reset_reach.tcl
# The banks are black boxes here; each takes its reset from a spine register.
source $::env(FLOW_DIR)/platform.tcl
foreach lib [concat $slow_libs $sram_libs] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design xcm

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The pins get an input delay only so that their paths are reported, and the
# clear arcs are followed so that paths continue through the cleared flops.
set_input_delay 0 -clock clk [get_ports {rst_n reg_rst_n}]
set sta_preset_clear_arcs_enabled 1

set failed 0
foreach port {rst_n reg_rst_n} {
  set paths [find_timing_paths -from [get_ports $port] -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set outside {}
  foreach path $paths {
    set pin [get_full_name [$path pin]]
    if {![string match *_reset_sync/* $pin]} {
      lappend outside $pin
    }
  }
  puts "RESET $port endpoints [llength $paths] outside_synchronizers [llength $outside]"
  foreach pin [lrange $outside 0 9] {
    puts "RESET $port reaches $pin"
  }
  if {[llength $paths] == 0 || [llength $outside] > 0} {
    set failed 1
  }
}

if {$failed} {
  puts "RESET REACH FAIL"
  exit 1
}
puts "RESET REACH PASS"
