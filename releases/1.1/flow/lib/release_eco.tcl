# Release 1.1 ECO edit and route

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib_dir eco_common.tcl]

if {[info exists ::env(THREAD_COUNT)] && $::env(THREAD_COUNT) ne ""} {
  set_thread_count $::env(THREAD_COUNT)
}
set stage_start [clock seconds]
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Read release 1.0's final database
set base $::env(ECO_BASE)
if {![file exists $base]} {
  error "release_eco: $base is missing, build release 1.0 first"
}
define_corners {*}$eco_corners
foreach corner $eco_corners {
  set stdcell_lib $platform_dir/lib/sg13g2_stdcell_$corner_suffix($corner,stdcell).lib
  foreach lib [lreplace $liberty_files($corner) 0 0 $stdcell_lib] {
    read_liberty -corner $corner $lib
  }
}
puts "flow: reading $base"
read_db $base
source $rc_file
set_signal_layers
set block [ord::get_db_block]
set db [ord::get_db]

# Open the global routes for changes
# The fill cells leave the rows first, so that new cells find room. The
# layer adjustments are the route stage's.
remove_fillers
set cells_before [cell_states]
set channel [open $report_dir/release_eco_base_cells.txt w]
puts $channel [join [dict keys $cells_before] \n]
close $channel
set pins_before [net_pins]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental -allow_congestion

# Apply the planned edits
set new_cells {}
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "release_eco: no instance $name"
  }
  return $inst
}
proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "release_eco: no net $name"
  }
  return $net
}
proc eco_cell {name master} {
  global block db new_cells
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "release_eco: no master $master"
  }
  odb::dbInst_create $block $cell $name
  lappend new_cells $name
}
proc eco_net {name} {
  global block
  odb::dbNet_create $block $name
}
proc eco_connect {inst pin net} {
  set iterm [[find_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "release_eco: no pin $inst/$pin"
  }
  $iterm connect [find_net $net]
}
proc eco_disconnect {inst pin} {
  [[find_inst $inst] findITerm $pin] disconnect
}
set removed_cells [dict create]
proc eco_remove {name} {
  dict set ::removed_cells $name 1
  set inst [find_inst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
set blockers {}
proc eco_block {x y orient} {
  global block db blockers
  set name eco_blocker_[expr {[llength $blockers] + 1}]
  set inst [odb::dbInst_create $block [$db findMaster sg13g2_fill_1] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend blockers $name
}
set placed [dict create]
proc eco_place {name x y} {
  global placed
  set inst [find_inst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set placed $name 1
}
source $::env(ECO_EDITS)
puts "release_eco: [llength $new_cells] cells added by the plan, [llength $blockers] sites blocked"

# Place each new cell at the centre of the pins it connects
# Cells that connect only to other new cells take their places in later
# passes, so the placement repeats until every cell has one. A test_mode
# buffer without a planned place sits among its loads.
for {set pass 1} {$pass <= 5} {incr pass} {
  foreach name $new_cells {
    if {[dict exists $placed $name]} {
      continue
    }
    set inst [find_inst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[string match eco_test_mode_* $name] && [$iterm isInputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set other_name [$other_inst getName]
        if {[lsearch -exact $new_cells $other_name] >= 0 && ![dict exists $placed $other_name]} {
          continue
        }
        set box [$other_inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $name 1
  }
}
foreach name $new_cells {
  if {![dict exists $placed $name]} {
    error "release_eco: no connected pin gives $name a place"
  }
}

# Legalize the new cells
# Every cell of release 1.0 is locked, so only the new cells move.
proc legalize_new_cells {} {
  global block cells_before
  dict for {name state} $cells_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name state} $cells_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [lindex $state 3]
    }
  }
}
legalize_new_cells

# Find the nets whose pins changed
proc changed_nets {} {
  global block pins_before
  set changed {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# Repair the changed nets alone
# Every other net and every cell of release 1.0 is dont_touch, so the
# repair can only size the new cells and buffer the changed nets. The
# copied cone is synthesis output, with no buffering for its fanout and
# wires, and the dead gates took release 1.0's hold buffers with them.
set changed [changed_nets]
proc hold_release_1_0 {flag} {
  global block
  foreach net [$block getNets] {
    $net setDoNotTouch $flag
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch $flag
  }
}
hold_release_1_0 1
foreach name $changed {
  set net [$block findNet $name]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 0
  }
}
apply_dont_use
set ::clock_tree_built 1
read_constraints func
time_built_tree
estimate_parasitics -placement
set cells_planned [llength [$block getInsts]]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.05
hold_release_1_0 0
puts "release_eco: repair added [expr {[llength [$block getInsts]] - $cells_planned}] cells"
dict for {name state} $cells_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $state 2]} {
    puts "release_eco: repair resized $name from [lindex $state 2] to [[$inst getMaster] getName]"
  }
}
legalize_new_cells

# Free the blocked sites again
foreach name $blockers {
  odb::dbInst_destroy [$block findInst $name]
}
puts "release_eco: [llength $blockers] site blockers removed"

# Take the wires off every net whose pins changed
set cells_after [cell_states]
set touched [dict create]
set moved 0
dict for {name state} $cells_after {
  if {[dict exists $cells_before $name]} {
    if {[lrange [dict get $cells_before $name] 0 2] ne [lrange $state 0 2]} {
      incr moved
    }
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
if {$moved > 0} {
  error "release_eco: legalization moved $moved cells of release 1.0"
}
foreach name [changed_nets] {
  dict set touched $name 1
}
set unwired 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
set channel [open $report_dir/release_eco_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "release_eco: [dict size $touched] nets changed, wires taken off $unwired"
global_route -end_incremental -allow_congestion

# Fill the rows and save the unrouted changes
# flow/lib/release_eco_route.py routes the changed nets.
filler_placement $filler_cells
global_connect
save_stage 6_eco_edit
puts "release_eco: done in [expr {[clock seconds] - $stage_start}] s"
