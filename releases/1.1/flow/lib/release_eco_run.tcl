# Release 1.1 ECO stage

source [file join [file dirname [info script]] common.tcl]

set modes {func shift capture}
set route_passes 3
set stage_start [clock seconds]

# Run one session of the stage
proc session {script input {mode ""}} {
  set ::env(ECO_INPUT) $input
  set ::env(ECO_MODE) $mode
  puts "release_eco_run: [file tail $script] on $input[expr {$mode eq "" ? "" : ", $mode mode"}]"
  if {[file extension $script] eq ".py"} {
    exec [info nameofexecutable] -python -exit $script >@ stdout 2>@ stderr
  } else {
    exec [info nameofexecutable] -no_init -exit $script >@ stdout 2>@ stderr
  }
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return [lsearch -all -inline -not -exact $lines ""]
}

# Edit, place and route the changed nets
# Every edit session saves 6_eco_edit with the changed nets unwired, and
# the route session routes them into 6_eco.
foreach name {eco_router.txt eco_antenna_count.txt} {
  file delete $report_dir/$name
}
proc route_edit {} {
  global flow_lib_dir
  set ::env(ECO_OUTPUT) 6_eco
  session $flow_lib_dir/release_eco_route.py 6_eco_edit
}
session $flow_lib_dir/release_eco.tcl 6_eco
route_edit

# Route open nets again and repair antennas
# The antenna repair runs only where check_antennas finds a violation, so
# it adds diodes on the ECO's own long nets and nowhere else.
proc route_and_extract {} {
  global flow_lib_dir out_dir route_passes
  for {set pass 1} {$pass <= $route_passes} {incr pass} {
    session $flow_lib_dir/eco_extract.tcl 6_eco
    file delete $out_dir/6_eco_edit.odb
    session $flow_lib_dir/release_eco_antenna.tcl 6_eco
    if {![file exists $out_dir/6_eco_edit.odb]} {
      break
    }
    route_edit
  }
  session $flow_lib_dir/eco_extract.tcl 6_eco
}

# Time every mode on the extracted wires
proc report_modes {} {
  global flow_lib_dir report_dir modes
  set lines {}
  set missed {}
  foreach mode $modes {
    session $flow_lib_dir/eco_report.tcl 6_eco $mode
    foreach line [read_lines $report_dir/eco_timing_$mode.txt] {
      lappend lines $line
      lassign $line - - setup - hold - slew capacitance
      if {$setup < 0.0 || $hold < 0.0 || $slew > 0 || $capacitance > 0} {
        lappend missed $line
      }
    }
  }
  return [list $lines $missed]
}

# Repair slews and loads that the routed wires show
# Timing misses are left to the report: the ECO adds no timing repair on
# the extracted wires.
route_and_extract
lassign [report_modes] lines missed
for {set round 1} {$round <= 2 && [llength $missed] > 0} {incr round} {
  puts "release_eco_run: limit repair round $round"
  file delete $out_dir/6_eco_edit.odb
  session $flow_lib_dir/release_eco_limits.tcl 6_eco
  if {[file exists $out_dir/6_eco_edit.odb]} {
    route_edit
  }
  route_and_extract
  lassign [report_modes] lines missed
}

# Write the stage report
set open_count [llength [read_lines $out_dir/6_eco_opens.txt]]
set channel [open $report_dir/release_eco.txt w]
puts $channel "Release 1.1 ECO on release 1.0's final database, extracted parasitics"
puts $channel ""
puts $channel [format "%-8s %-5s %9s %5s %9s %5s %6s %6s %6s %6s" \
  mode corner setup_ns ends hold_ns ends slew cap pad_slew pad_cap]
puts $channel [join $lines \n]
puts $channel ""
foreach name {eco_router.txt eco_antenna_count.txt} {
  if {[file exists $report_dir/$name]} {
    puts $channel [join [read_lines $report_dir/$name] \n]
  }
}
puts $channel "open nets $open_count"
puts $channel "changed nets [llength [read_lines $report_dir/release_eco_nets.txt]]"
puts $channel "run time [expr {[clock seconds] - $stage_start}] s"
close $channel
puts [join [read_lines $report_dir/release_eco.txt] \n]

set router_line [lindex [read_lines $report_dir/eco_router.txt] 0]
if {[lindex $router_line end] != 0} {
  error "release_eco_run: the route ends with $router_line"
}
if {$open_count > 0} {
  error "release_eco_run: $open_count nets are still open after $route_passes route passes"
}
if {[llength $missed] > 0} {
  error "release_eco_run: the ECO database misses in [llength $missed] mode and corner cells"
}
