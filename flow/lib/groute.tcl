# Global route stage

source [file join [file dirname [info script]] common.tcl]

load_stage 3_place slow
source $rc_file
apply_dont_use
set_signal_layers
read_constraints func

# Reserve routing resources
# Crowding Metal2 slows detailed routing most, so it gives up the largest
# share of its tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route globally
report_to groute_overflow.txt {
  global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $report_dir/groute_congestion.rpt -verbose
}

# Report timing on the routed estimate
estimate_parasitics -global_routing
report_to groute_timing.txt {
  puts "Global route, func mode, slow corner, ideal clocks, global-route parasitics"
  report_wns -digits 3
  report_tns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

save_stage 4_groute
