# ECO route of open nets and antenna repair

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib_dir eco_common.tcl]

if {[info exists ::env(THREAD_COUNT)] && $::env(THREAD_COUNT) ne ""} {
  set_thread_count $::env(THREAD_COUNT)
}

set input $::env(ECO_INPUT)
set antenna_diode sg13g2_antennanp
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set stage_start [clock seconds]

eco_load $input
source $rc_file
set_signal_layers

# Route the nets left open again
set report $report_dir/eco_route_drc.rpt
set routed 0
set open_nets [eco_unwire_open_nets $input]
if {[llength $open_nets] > 0} {
  puts "eco_route: routing [llength $open_nets] open nets again: [join $open_nets {, }]"
  eco_detailed_route $report
  set routed 1
}

# Repair antennas
# As in the route stage, each round takes the fill cells out for the
# diodes and routes again. This session has no global routes loaded, so
# the repair works on the detailed wires.
source [file join $flow_lib_dir antenna.tcl]
set antenna_nets [check_antennas]
set round 0
while {$antenna_nets > 0 && $round < 3} {
  incr round
  puts "eco_route: $antenna_nets antenna nets, repair round $round"
  remove_fillers
  antenna_round $antenna_diode
  filler_placement $filler_cells
  global_connect
  eco_detailed_route $report
  set routed 1
  set antenna_nets [check_antennas]
}
# Upsize the gates that the rounds left unprotected
# See antenna_upsize: a diode that joins the net above the breaking layer
# does not protect the gate.
if {$antenna_nets > 0} {
  remove_fillers
  set upsized [antenna_upsize $report_dir/eco_antennas_upsized.txt]
  filler_placement $filler_cells
  if {$upsized > 0} {
    puts "eco_route: $upsized gates upsized for $antenna_nets antenna nets"
    global_connect
    eco_detailed_route $report
    set routed 1
    set antenna_nets [check_antennas]
  }
}
check_antennas -report_file $report_dir/eco_antennas.txt
set channel [open $report_dir/eco_antenna_count.txt w]
puts $channel "antenna nets $antenna_nets"
close $channel

if {$routed} {
  save_stage $input
}
puts "eco_route: done in [expr {[clock seconds] - $stage_start}] s, $antenna_nets antenna nets"
