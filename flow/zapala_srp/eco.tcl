# Zapala-SRP routed ECO

source flow/lib/common.tcl
source [file join $flow_lib_dir eco_common.tcl]

# Pick the mode and the input
# The timer keeps one set of constraints per session, so each mode is
# repaired in a session of its own, on the database that the previous
# mode wrote and on wires that flow/lib/eco_extract.tcl extracted from it.
set mode $::env(ECO_MODE)
if {$mode ni {func shift capture}} {
  error "eco: ECO_MODE must be func, shift or capture, not $mode"
}
set input $::env(ECO_INPUT)
set stage_start [clock seconds]

# Margins
# On r13 this extraction and timing give sign-off's worst slacks and its
# slew and capacitance counts to within 1 ps, so the margins only cover the
# nets that the repair changes, which are timed on global-route estimates
# until the next extraction. Hold buffers sit on short nets, where 0.03 ns
# is enough. The setup repair of the S3 remaining count read +0.045 ns on
# its estimates and -0.049 ns once routed and extracted, so setup keeps
# 0.1 ns.
set setup_margin 0.1
set hold_margin 0.03
set hold_delay_cell sg13g2_dlygate4sd2_1
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

eco_load $input
source $rc_file
apply_dont_use
set_signal_layers
eco_time_mode $mode $input
set block [ord::get_db_block]

# Decide what the mode needs
# A mode is repaired when it misses, and then up to the margins.
set worst_setup 1e9
set worst_hold 1e9
set limit_count 0
foreach corner $eco_corners {
  lassign [eco_worst $corner] setup hold
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  incr limit_count [llength [lindex [eco_limit_pins max_slew $corner] 0]]
  incr limit_count [llength [lindex [eco_limit_pins max_capacitance $corner] 0]]
}
eco_summary $mode "$input extracted, before repair"
set open_count [llength [eco_open_nets $input]]
set repair_setup [expr {$worst_setup < 0.0}]
set repair_hold [expr {$worst_hold < 0.0}]
if {!$repair_setup && !$repair_hold && $limit_count == 0 && $open_count == 0} {
  puts "eco: $mode needs no repair"
  if {$input ne "6_eco"} {
    file copy -force $out_dir/$input.odb $out_dir/6_eco.odb
  }
  exit
}

# Find the weak drivers on the paths that miss setup
# repair_timing builds its buffer trees from the global routes, which it
# cannot rebuild from the routed wires of some nets (RSZ-0075), and its
# pin swaps read better on the old wires than they route. On r13 it left
# the S3 remaining count at -0.049 ns behind sg13g2_xnor2_1 _15765_, which
# has no stronger size and drove 164 fF at a 2.1 ns slew. Each driver on a
# missing path (extracted, slow corner) with an output slew over 1 ns and
# no stronger size gets a buffer after it once repair_timing is done.
proc weak_drivers {slew_limit} {
  set paths {}
  foreach end [sta::find_timing_paths -path_delay max -scenes [sta::find_scene slow] \
                 -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0] {
    set start [get_full_name [get_property $end startpoint]]
    set names {}
    foreach pin [[$end path] pins] {
      lappend names [get_full_name $pin]
      if {[lindex $names end] eq $start} {
        break
      }
    }
    lappend paths $names
  }
  set drivers [dict create]
  foreach names $paths {
    foreach name $names {
      set pin [get_pins $name]
      if {[sta::pin_direction $pin] eq "output" && [get_property $pin slew_max] > $slew_limit} {
        set inst [$pin instance]
        if {[string match spare_* [get_full_name $inst]]} {
          continue
        }
        if {[stronger_cells [get_name [$inst liberty_cell]]] eq ""} {
          dict set drivers [get_full_name $inst] $name
        }
      }
    }
  }
  return $drivers
}

set weak [expr {$repair_setup ? [weak_drivers 1.0] : {}}]

# Open the global routes for changes
# The fill cells leave the rows first, so that new cells find room. The
# layer adjustments are the route stage's.
remove_fillers
set cells_before [cell_states]
set pins_before [net_pins]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental -allow_congestion

# Resize or buffer the drivers of nets over a limit
# repair_design judges each net on its own wire estimate and not on the
# extracted wires, so on r13 it left fanout12123/X at 658 fF against 600 fF
# and buffered other nets instead. Each driver of a net that breaks a slew
# or capacitance limit at either corner here gets the smallest stronger
# cell of its family that clears the limits on the extracted wires, or a
# buffer after it when no size does. The next extraction checks them again.
proc limit_drivers {} {
  global eco_corners
  set drivers [dict create]
  foreach corner $eco_corners {
    foreach kind {max_slew max_capacitance} {
      foreach violation [lindex [eco_limit_pins $kind $corner] 0] {
        set net [get_nets -quiet -of_objects [get_pins [lindex $violation 0]]]
        if {$net eq ""} {
          continue
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
          if {![string match spare_* [get_full_name [$pin instance]]]} {
            dict set drivers [get_full_name [$pin instance]] [list $pin $net]
          }
        }
      }
    }
  }
  return $drivers
}

# Tell whether a net still breaks a limit at the slow corner, which binds
proc net_over_limits {net} {
  set name [get_full_name $net]
  foreach kind {max_slew max_capacitance} {
    foreach violation [lindex [eco_limit_pins $kind slow] 0] {
      if {[get_full_name [get_nets -of_objects [get_pins [lindex $violation 0]]]] eq $name} {
        return 1
      }
    }
  }
  return 0
}

set limit_cells {}
set limit_buffers 0
if {$limit_count > 0} {
  dict for {name driver} [limit_drivers] {
    lassign $driver pin net
    set inst [$pin instance]
    set master [get_name [$inst liberty_cell]]
    set fixed 0
    foreach cell [stronger_cells $master] {
      replace_cell $inst $cell
      if {![net_over_limits $net]} {
        set fixed 1
        break
      }
    }
    if {$fixed} {
      lappend limit_cells "$name $master to [get_name [$inst liberty_cell]]"
      continue
    }
    replace_cell $inst $master
    incr limit_buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
      -buffer_name eco_limit_${mode}_$limit_buffers -net_name eco_limit_${mode}_net_$limit_buffers
    lappend limit_cells "$name $master, buffer eco_limit_${mode}_$limit_buffers after it"
  }
  puts "eco: $mode resized [expr {[llength $limit_cells] - $limit_buffers}] drivers and buffered $limit_buffers for slew and capacitance"
  foreach line $limit_cells {
    puts "eco:   $line"
  }
}

# Repair setup, then hold
set setup_buffers 0
if {$repair_setup} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint
  dict for {name pin_name} $weak {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [stronger_cells [get_name [[$pin instance] liberty_cell]]] ne ""} {
      continue
    }
    incr setup_buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
      -buffer_name eco_setup_${mode}_$setup_buffers -net_name eco_setup_${mode}_net_$setup_buffers
    puts "eco: buffer eco_setup_${mode}_$setup_buffers after $pin_name"
  }
}
if {$repair_hold} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -match_cell_footprint
}

# Mend the hold endpoints that the repair left
# repair_timing -hold can give up on a few endpoints (RSZ-0064). Each gets
# one delay cell right ahead of its pin, if its setup slack leaves room.
# The names are collected first, because any further timing query or
# insertion invalidates the paths found (the timer then stops on an
# assertion).
set hold_pins {}
if {$repair_hold} {
  foreach path [sta::find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                  -slack_max [expr {$hold_margin * 1e-9}]] {
    lappend hold_pins [get_full_name [$path pin]]
  }
}
set mended 0
foreach name $hold_pins {
  set setup_slack [get_property [get_pins $name] slack_max]
  if {$setup_slack < 1.0} {
    puts [format "eco: hold at %s left, setup slack %.3f ns" $name $setup_slack]
    continue
  }
  incr mended
  insert_buffer -buffer_cell $hold_delay_cell -load_pins [get_pins $name] \
    -buffer_name eco_hold_${mode}_$mended -net_name eco_hold_${mode}_net_$mended
  puts "eco: delay cell ahead of $name"
}

# Legalize the new and resized cells
# Every cell that kept its master and place is locked, so only the cells
# that the repair added or changed can move. With the spare cells in, a
# buffer can find no free site within the default reach of 500 sites and
# 100 rows (r30: two limit buffers beside a log bank's tie cells,
# DPL-0036), so the legalization is then run again with a wider one.
set cells_repaired [cell_states]
dict for {name state} $cells_repaired {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
    [$block findInst $name] setPlacementStatus LOCKED
  }
}
if {[catch {detailed_placement} message]} {
  if {![string match *DPL-0036* $message]} {
    error $message
  }
  puts "eco: cells left unplaced within the default reach, legalizing again"
  detailed_placement -max_displacement {2000 400}
}
dict for {name state} $cells_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $state 3]
  }
}

# Take the wires off every net whose pins moved or changed
set cells_after [cell_states]
set touched [dict create]
set changed_cells 0
set new_cells 0
dict for {name state} $cells_after {
  if {[dict exists $cells_before $name]} {
    if {[lrange [dict get $cells_before $name] 0 2] eq [lrange $state 0 2]} {
      continue
    }
    incr changed_cells
  } else {
    incr new_cells
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [eco_unwire_open_nets $input] {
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
set removed_cells 0
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed_cells
  }
}
puts "eco: $mode added $new_cells cells, changed $changed_cells, removed $removed_cells"
puts "eco: $mode took the wires off $unwired of [dict size $touched] touched nets"
global_route -end_incremental -allow_congestion

# Fill the rows and route the changed nets
filler_placement $filler_cells
global_connect
set marker_count [eco_detailed_route $report_dir/eco_${mode}_drc.rpt]
set antenna_nets [check_antennas]
puts "eco: $mode, $marker_count router violations, $antenna_nets antenna nets"

save_stage 6_eco
puts "eco: $mode done in [expr {[clock seconds] - $stage_start}] s"
