# Route stage, detailed routing and antenna repair
# Sourced by route.tcl in a session of its own.

# Route in detail
# The router takes Metal2 to Metal5 from the signal layers and reaches the
# cell pins on Metal1.
set route_args [list \
  -output_drc $report_dir/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1]
detailed_route {*}$route_args

# Repair antennas left by the detailed route
# Each round takes the fill cells out for the diodes and routes again.
source [file join $flow_lib_dir antenna.tcl]
set antenna_nets [check_antennas]
set round 0
while {$antenna_nets > 0 && $round < 3} {
  incr round
  puts "route: $antenna_nets antenna nets after detailed route, repair round $round"
  remove_fillers
  antenna_round $antenna_diode
  filler_placement $filler_cells
  global_connect
  detailed_route {*}$route_args
  set antenna_nets [check_antennas]
}
# Upsize the gates that the rounds left unprotected
# See antenna_upsize: a diode that joins the net above the breaking layer
# does not protect the gate.
if {$antenna_nets > 0} {
  remove_fillers
  set upsized [antenna_upsize $report_dir/route_antennas_upsized.txt]
  filler_placement $filler_cells
  if {$upsized > 0} {
    puts "route: $upsized gates upsized for $antenna_nets antenna nets"
    global_connect
    detailed_route {*}$route_args
    set antenna_nets [check_antennas]
  }
}
check_antennas -report_file $report_dir/route_antennas.txt -report_violating_nets

# Count router violations
set marker_count 0
if {![file exists $report_dir/route_drc.rpt]} {
  error "route: the router wrote no violation report"
}
set channel [open $report_dir/route_drc.rpt]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" $line]} {
    incr marker_count
  }
}
close $channel
report_to route_summary.txt {
  puts "router violations $marker_count"
  puts "antenna nets $antenna_nets"
  report_design_area
}

save_stage 6_route

