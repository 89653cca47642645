# Congestion estimate of the placed level by a trial global route, not kept
source $::env(FLOW_DIR)/load.tcl
load_stage place

# The clock is still ideal and gets its own tree later, so it is left out.
# A few rip-up rounds are enough to show where the overflow sits.
set_routing_layers -signal $cfg(MIN_ROUTING_LAYER)-$cfg(MAX_ROUTING_LAYER) \
  -clock $cfg(MIN_ROUTING_LAYER)-$cfg(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $cfg(MIN_ROUTING_LAYER)-$cfg(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -congestion_iterations 3 -skip_large_fanout_nets 1000 -verbose \
  -congestion_report_file $level_dir/reports/congestion.rpt
