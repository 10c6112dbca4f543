# Zapala-SRP ECO on the routed database
#
# One mode per session (ECO_MODE), as in the clock tree stage, because the
# timer keeps one set of constraints per session. Each session reads the
# routed database, extracts its wires at the slow and the fast corner,
# repairs hold (and setup in func) against that extraction, legalizes the
# new cells, routes the nets that changed and writes 6_eco.odb. A mode with
# nothing to repair writes the database unchanged.

source flow/lib/common.tcl

if {[info exists ::env(THREAD_COUNT)] && $::env(THREAD_COUNT) ne ""} {
  set_thread_count $::env(THREAD_COUNT)
}

set mode $::env(ECO_MODE)
if {$mode ni {func shift capture}} {
  error "eco: ECO_MODE must be func, shift or capture, not $mode"
}
set input $::env(ECO_INPUT)
set hold_margin 0.05
set setup_margin 0.0
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set stage_start [clock seconds]

load_stage $input {slow fast}
source $rc_file
apply_dont_use
set_signal_layers
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires
# The platform has one set of extraction rules, so both corners read the
# same wire RC, each with its own cells.
proc extract_corners {name} {
  global platform_dir out_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $out_dir/eco_${name}.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Report the worst slacks at both corners and return the worst hold
proc report_slacks {label} {
  global mode
  set worst_hold 1.0
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    puts [format "eco: %s, %s at %s: worst setup %.3f ns, worst hold %.3f ns" $mode $label $corner $setup $hold]
  }
  return $worst_hold
}

extract_corners ${mode}_before
set worst_hold [report_slacks "routed, extracted"]
report_to eco_paths_${mode}_before.txt {
  foreach corner {slow fast} {
    puts "Hold, $corner corner, $mode mode, extracted"
    report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3
  }
}
set worst_setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
if {$worst_hold >= $hold_margin && ($mode ne "func" || $worst_setup >= $setup_margin)} {
  puts "eco: $mode needs no repair"
  save_stage 6_eco
  exit
}

# Record the cells and the connections before the repair
proc cell_states {} {
  global block
  set states [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
      dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
  }
  return $states
}

proc net_states {} {
  global block
  set states [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}

# Repair
# The fill cells leave the rows first, so that the hold buffers find room.
remove_fillers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental -allow_congestion
set before [cell_states]
set nets_before [net_states]
if {$mode eq "func" && $worst_setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -match_cell_footprint
}
if {$worst_hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -match_cell_footprint
}
detailed_placement
set after [cell_states]

# Take the wires off every net whose pins changed or moved
set touched [dict create]
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name pins} [net_states] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
# The router's own wires to the SRAM and pad pins, which lie off its
# track grid, end in diagonal steps that it cannot read back (DRT-1010),
# so those nets are routed again in every round too.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
set unwired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco: [dict size $touched] nets touched, $unwired wires taken off"
global_route -end_incremental -allow_congestion

# Fill and route the changed nets
filler_placement $filler_cells
global_connect
detailed_route -output_drc $report_dir/eco_${mode}_drc.rpt -verbose 1
set antenna_nets [check_antennas]
puts "eco: $mode, $antenna_nets antenna nets after the route"

extract_corners ${mode}_after
report_slacks "after repair, extracted"
save_stage 6_eco
puts "eco: $mode done in [expr {[clock seconds] - $stage_start}] s"
