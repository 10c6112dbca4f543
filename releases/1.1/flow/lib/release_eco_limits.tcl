# Release 1.1 ECO slew and capacitance repair

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib_dir eco_common.tcl]

if {[info exists ::env(THREAD_COUNT)] && $::env(THREAD_COUNT) ne ""} {
  set_thread_count $::env(THREAD_COUNT)
}
set input $::env(ECO_INPUT)
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set stage_start [clock seconds]

eco_load $input
source $rc_file
apply_dont_use
set_signal_layers
eco_time_mode func $input
set block [ord::get_db_block]

# Find the drivers of the nets over a limit on the extracted wires
# A new cell takes the smallest stronger size that clears the limits. A
# cell of release 1.0 keeps its size and gets a buffer after it, since the
# ECO resizes none of them. The ECO's wires can raise a release 1.0 net's
# coupling enough to pass a limit that it met by a few picoseconds.
set base_cells [dict create]
set channel [open $report_dir/release_eco_base_cells.txt]
foreach name [split [string trim [read $channel]] \n] {
  dict set base_cells $name 1
}
close $channel
set drivers [dict create]
foreach corner $eco_corners {
  foreach kind {max_slew max_capacitance} {
    foreach violation [lindex [eco_limit_pins $kind $corner] 0] {
      set pin [get_pins [lindex $violation 0]]
      set net [get_nets -of_objects $pin]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [$driver instance]] [list $driver $net]
      }
      puts "release_eco_limits: $kind at $corner on [lindex $violation 0], [lindex $violation 1] against [lindex $violation 2]"
    }
  }
}
if {[dict size $drivers] == 0} {
  puts "release_eco_limits: no net over a limit"
  exit
}

# Tell whether a net still breaks a limit at either corner
proc net_over_limits {net} {
  global eco_corners
  set name [get_full_name $net]
  foreach corner $eco_corners {
    foreach kind {max_slew max_capacitance} {
      foreach violation [lindex [eco_limit_pins $kind $corner] 0] {
        if {[get_full_name [get_nets -of_objects [get_pins [lindex $violation 0]]]] eq $name} {
          return 1
        }
      }
    }
  }
  return 0
}

# Open the global routes and repair
remove_fillers
set cells_before [cell_states]
set pins_before [net_pins]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental -allow_congestion
set buffers 0
dict for {name driver} $drivers {
  lassign $driver pin net
  set inst [$pin instance]
  set master [get_name [$inst liberty_cell]]
  if {![dict exists $base_cells $name]} {
    set fixed 0
    foreach cell [stronger_cells $master] {
      replace_cell $inst $cell
      if {![net_over_limits $net]} {
        set fixed 1
        break
      }
    }
    if {$fixed} {
      puts "release_eco_limits: $name from $master to [get_name [$inst liberty_cell]]"
      continue
    }
    replace_cell $inst $master
  }
  incr buffers
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
    -buffer_name eco_limit_$buffers -net_name eco_limit_net_$buffers
  puts "release_eco_limits: buffer eco_limit_$buffers after $name ($master)"
}

# Legalize the new cells with release 1.0's cells locked
set base_states [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    dict set base_states [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $base_states {
  [$block findInst $name] setPlacementStatus $status
}

# Route the nets whose pins moved or changed
set touched [dict create]
dict for {name state} [cell_states] {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
    continue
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
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
filler_placement $filler_cells
global_connect
save_stage 6_eco_edit
puts "release_eco_limits: [dict size $touched] nets to route again, done in [expr {[clock seconds] - $stage_start}] s"
