# Zapala-SRP clock structure

set trunk_cell sg13g2_buf_16
set trunk_spacing 900.0
set branch_spacing 700.0

# The tree builder skips a net that a buffer of its own list drives, so
# the branches use a cell that the tree does not.
set split_cell sg13g2_buf_16
set tree_root_cell sg13g2_buf_8
set tree_cells {sg13g2_buf_8}
set stagger_pattern {^u_core\.u_stagger\.}

# Find the clock cells
set clock_pad_net [[[$block findBTerm clk_core] getNet] getName]
foreach iterm [[$block findNet $clock_pad_net] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set clock_pad [$iterm getInst]
  }
}
set core_clock_net [[$clock_pad findITerm p2c] getNet]
set rx_mux [$block findInst u_core.u_rx_clock_mux.u_cell]
set spi_mux [$block findInst u_core.u_spi_clock_mux.u_cell]
set stagger_cells {}
foreach inst [$block getInsts] {
  if {[regexp $stagger_pattern [$inst getName]]} {
    lappend stagger_cells $inst
  }
}
foreach {group cell} {g1 u_late_mux g2 u_g2_mux g3 u_g3_mux} {
  set group_net($group) [[[$block findInst u_core.u_stagger.$cell.u_cell] findITerm X] getNet]
}
set group_net(g0) $core_clock_net
set group_net(rx) [[$rx_mux findITerm X] getNet]
set group_net(spi) [[$spi_mux findITerm X] getNet]
puts "clock: pad [$clock_pad getName], [llength $stagger_cells] stagger cells"

# Release the protected cells while the structure is built
# The resizer refuses to buffer a pin of a dont_touch cell. The mark is set
# again once the structure stands.
set clock_cells [concat $stagger_cells [list $rx_mux $spi_mux]]
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}

# Place the stagger unit at the centroid of the core flops
set sum_x 0.0
set sum_y 0.0
set count 0
foreach group {g0 g1 g2 g3} {
  foreach iterm [clock_sinks $group_net($group)] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lassign [instance_center [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
}
set hub [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
puts [format "clock: centroid of %d core flops at %.1f %.1f" $count {*}$hub]

proc place_near {inst point} {
  global dbu
  lassign $point x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

set offset 0
foreach inst $stagger_cells {
  place_near $inst [list [expr {[lindex $hub 0] + 8.0 * ($offset % 4) - 12.0}] \
    [expr {[lindex $hub 1] + 3.78 * ($offset / 4) - 5.0}]]
  incr offset
}

# Keep buffer sites out of the macros
# A point that falls inside a macro or its halo moves to the nearest edge
# of that area, so that legalization does not carry it far away.
proc clear_of_macros {point} {
  global block
  lassign $point x y
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[microns [$box xMin]] - 25.0}]
    set y0 [expr {[microns [$box yMin]] - 25.0}]
    set x1 [expr {[microns [$box xMax]] + 25.0}]
    set y1 [expr {[microns [$box yMax]] + 25.0}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc clear_points {points} {
  set result {}
  foreach point $points {
    lappend result [clear_of_macros $point]
  }
  return $result
}

# Move each clock gate to its registers
# Placement puts a gate near its enable logic, up to 400 um from the
# registers it clocks, which costs the gate a long output wire and its
# tree extra levels. The enable paths are repaired with the rest in func.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [net_loads $net] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set sum_x [expr {$sum_x + [microns $x]}]
      set sum_y [expr {$sum_y + [microns $y]}]
      incr count
    }
  }
  if {$count > 0} {
    place_near $inst [clear_of_macros [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
    incr moved
  }
}
puts "clock: moved $moved clock gates to their registers"

# Return the pins on a net, except those of matching instances
proc pins_except {net pattern} {
  set pins {}
  foreach iterm [net_loads $net] {
    if {![regexp $pattern [[$iterm getInst] getName]]} {
      lappend pins [sta_pin $iterm]
    }
  }
  return $pins
}

set hub_exclude {^u_core\.(u_stagger|u_rx_clock_mux|u_spi_clock_mux)\.}
set tree_net(g0) $core_clock_net
set tree_net(g1) $group_net(g1)
set tree_net(g2) $group_net(g2)
set tree_net(g3) $group_net(g3)

# Run each group to the centre of its registers
# The tree builder places its root at the centre of the sinks and leaves
# the wire from the driver unbuffered, which behind a stagger mux cost
# 0.4 ns on the 600 um to the statistics slice of group 3. Each group
# therefore gets a buffered branch from the hub that ends there. The first
# buffer of a branch stands at the hub and takes the group's sinks off the
# stagger nets: group 0's off the pad net, whose other loads are the
# stagger, receive and SPI muxes, and group 1's off the late mux, which also
# drives the late inverter and the group 3 mux. A split buffer ahead of
# the branch cost groups 0 and 1 one buffer stage (0.16 ns) in r32.
set group_branch {}
foreach group {g0 g1 g2 g3} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [clock_sinks $tree_net($group)] {
    lassign [instance_center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  set centre [clear_of_macros [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
  set points [route_points $hub $centre $branch_spacing vertical]
  lappend points $centre
  if {$group eq "g0"} {
    set loads [pins_except $tree_net(g0) $hub_exclude]
  } elseif {$group eq "g1"} {
    set loads [pins_except $tree_net(g1) $stagger_pattern]
  } else {
    set loads {}
    foreach iterm [net_loads $tree_net($group)] {
      lappend loads [sta_pin $iterm]
    }
  }
  set branch [buffer_chain $loads [clear_points $points] $split_cell clock_${group}_branch]
  # The late mux drives group 1's branch, the late inverter and the group 3
  # mux, so a smaller first buffer on group 1 speeds up group 3, whose
  # insertion in shift is the largest.
  if {$group eq "g1"} {
    [lindex $branch 0] swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
  }
  dict set group_branch $group $branch
  set tree_net($group) [[[lindex $branch end] findITerm X] getNet]
  puts [format "clock: %s branch of %d buffers to %.1f %.1f" $group [llength $branch] {*}$centre]
}

# Run the test clock to the receive and SPI muxes
# In test mode both trees take group 0 through their mux. The receive
# branch goes north first, since the mask banks stand west of the hub,
# and the SPI branch goes east first, below the signature banks.
set ndr_nets {}
lassign [instance_center $rx_mux] rx_x rx_y
set rx_points [clear_points [route_points $hub [list $rx_x $rx_y] $branch_spacing vertical]]
set rx_branch [buffer_chain [list [sta_pin [$rx_mux findITerm A1]]] $rx_points sg13g2_buf_8 clock_rx_test]
lassign [instance_center $spi_mux] spi_x spi_y
set spi_points [clear_points [route_points $hub [list $spi_x $spi_y] $branch_spacing horizontal]]
set spi_branch [buffer_chain [list [sta_pin [$spi_mux findITerm A1]]] $spi_points sg13g2_buf_8 clock_spi_test]
foreach inst [concat $rx_branch $spi_branch {*}[dict values $group_branch]] {
  lappend ndr_nets [[$inst findITerm X] getNet]
}
puts "clock: receive branch [llength $rx_branch] buffers, SPI branch [llength $spi_branch] buffers"

# Build the trunk from the pad to the hub
# It runs north along the east edge of the core and then west to the hub,
# below the signature banks and clear of the log banks. Its last buffer
# stands at the hub, so that the stagger muxes see a sharp edge.
set core [$block getCoreArea]
lassign [instance_center $clock_pad] pad_x pad_y
set start_x [expr {min(max($pad_x, [microns [$core xMin]] + 15.0), [microns [$core xMax]] - 15.0)}]
set start_y [expr {min(max($pad_y, [microns [$core yMin]] + 15.0), [microns [$core yMax]] - 15.0)}]
set trunk_points [clear_points [route_points [list $start_x $start_y] $hub $trunk_spacing vertical]]
lappend trunk_points $hub
set trunk_loads {}
foreach iterm [net_loads $core_clock_net] {
  lappend trunk_loads [sta_pin $iterm]
}
set trunk [buffer_chain $trunk_loads $trunk_points $trunk_cell clock_trunk]
lappend ndr_nets $core_clock_net
foreach inst $trunk {
  lappend ndr_nets [[$inst findITerm X] getNet]
}
puts [format "clock: trunk of %d buffers from %.1f %.1f" [llength $trunk] $start_x $start_y]

# Fix the structure in place
detailed_placement
foreach inst [concat $stagger_cells $trunk $rx_branch $spi_branch {*}[dict values $group_branch]] {
  $inst setPlacementStatus FIRM
}

# Build the group, receive and SPI trees
# Every net below a clock gate is named, or it would keep its unbuffered
# load. The fanout limit of 8 also binds the clock pins. The tree gets no
# rule of its own, because the builder's rules can stop timing repair
# (ODB-0445), and the trunk takes the rule below instead. Buffers every
# 450 um keep the levels few: at 200 um the latest register of group 3
# came 0.2 ns later, and at 650 um later again.
set tree_nets [list $tree_net(g0) $tree_net(g1) $tree_net(g2) $tree_net(g3)]
lappend tree_nets $group_net(rx) $group_net(spi)
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets $net
    }
  }
}
set tree_names {}
foreach net [concat $tree_nets $gated_nets] {
  lappend tree_names [$net getName]
}
puts "clock: building [llength $tree_nets] trees and [llength $gated_nets] gated trees"
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $tree_names " "] -buf_list $tree_cells -root_buf $tree_root_cell \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 120 -macro_clustering_size 8 \
  -distance_between_buffers 450 -apply_ndr none
detailed_placement

# Take a buffer out of its net
# Its loads move to the net that drives it.
proc unbuffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# Take out tree levels that only split in two
# Below each group's branch the builder splits its tree in two beside the
# branch end, first into the registers on the group clock and the gated
# trees, then again: in r32 group 3 passed five buffer stages of 0.11 to
# 0.16 ns between its mux and its clock gates, three of them driving two
# or three loads. A tree buffer, or a branch buffer after the first, that
# drives only buffers is taken out where its driver then drives four loads
# at most, which takes a stage off every path below it. The first branch
# buffer at the hub stays, so that the stagger cells drive no long wire.
proc collapse_small_levels {nets limit} {
  global collapsed
  set removed 0
  foreach net $nets {
    set changed 1
    while {$changed} {
      set changed 0
      set loads [net_loads $net]
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {![regexp {^(clkbuf_|clock_g[0-3]_branch_)} [$inst getName]]} {
          continue
        }
        set below [net_loads [[$inst findITerm X] getNet]]
        set only_buffers 1
        foreach load $below {
          if {![regexp {^sg13g2_buf} [[[$load getInst] getMaster] getName]]} {
            set only_buffers 0
          }
        }
        if {!$only_buffers || [llength $loads] - 1 + [llength $below] > $limit} {
          continue
        }
        lappend collapsed $inst [[$inst findITerm X] getNet]
        unbuffer $inst
        incr removed
        set changed 1
        break
      }
    }
  }
  return $removed
}
set hub_nets {}
foreach group {g0 g1 g2 g3} {
  lappend hub_nets [[[lindex [dict get $group_branch $group] 0] findITerm X] getNet]
}
set collapsed {}
puts "clock: [collapse_small_levels $hub_nets 4] small tree levels taken out"
foreach group {g0 g1 g2 g3} {
  set kept {}
  foreach inst [dict get $group_branch $group] {
    if {[lsearch -exact $collapsed $inst] < 0} {
      lappend kept $inst
    }
  }
  dict set group_branch $group $kept
}
set kept {}
foreach net $ndr_nets {
  if {[lsearch -exact $collapsed $net] < 0} {
    lappend kept $net
  }
}
set ndr_nets $kept
detailed_placement

# Split tree nets over the fanout limit
# The builder gave the roots of four gated trees 16 to 32 loads (the SPI
# tree, the signature save clock and the two signature capture clocks),
# against the Liberty limit of 8. Their loads are split in x and y into
# groups of at most 8, each behind a buffer at the group's centre, so the
# root drives at most 4. The balancing below lines the new level up.
proc split_over_fanout {cell limit} {
  global block
  set split 0
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend candidates $net
    }
  }
  foreach net $candidates {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} {
      continue
    }
    if {![string match clkbuf* [[$driver getInst] getName]]} {
      continue
    }
    # Sort by x, cut into columns, sort each column by y, cut into groups
    set points {}
    foreach iterm $loads {
      lassign [instance_center [$iterm getInst]] x y
      lappend points [list $x $y $iterm]
    }
    set points [lsort -real -index 0 $points]
    set groups [expr {int(ceil([llength $points] / double($limit)))}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set per_column [expr {int(ceil([llength $points] / double($columns)))}]
    for {set c 0} {$c < $columns} {incr c} {
      set column [lsort -real -index 1 [lrange $points [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]]
      for {set start 0} {$start < [llength $column]} {incr start $limit} {
        set members [lrange $column $start [expr {$start + $limit - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach member $members {
          lassign $member x y iterm
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          lappend pins [sta_pin $iterm]
        }
        set location [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        insert_buffer -buffer_cell $cell -load_pins $pins -location [clear_of_macros $location] \
          -buffer_name clock_split -net_name clock_split_net
        incr split
      }
    }
    puts "clock: split [llength $loads] loads of [$net getName] under $groups buffers"
  }
  return $split
}
if {[split_over_fanout $tree_root_cell 8] > 0} {
  detailed_placement
}

proc pins_centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [instance_center [db_instance [get_cells -of_objects $pin]]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [clear_of_macros [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]]
}

# Move the last buffers to their sinks
# The builder leaves the last buffer of a branch at its branch point, which
# in r13 stood up to 1.2 mm from the registers it drove. On the receive
# registers in the north-west that wire gave 168.6 ps of clock slew at the
# typical corner. Each buffer that drives only clock pins moves to
# their centre, so the long wire is driven by the level above into one
# buffer input. Buffers that drive clock gates stay, because the gates
# already stand at their own registers.
proc move_last_buffers {limit} {
  global block
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|clock_split)} [$inst getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [net_loads [[$inst findITerm X] getNet]] {
      if {[regexp {^sg13g2_(buf|dlygate|slgcp)} [[[$iterm getInst] getMaster] getName]]} {
        set count 0
        break
      }
      lassign [instance_center [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count == 0} {
      continue
    }
    set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lassign [instance_center $inst] x y
    if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) > $limit} {
      place_near $inst [clear_of_macros $centre]
      incr moved
    }
  }
  return $moved
}
puts "clock: moved [move_last_buffers 60.0] last buffers to their sinks"
detailed_placement

# Split the last nets that spread too far
# Some gated trees of the mask unit got no sink clusters from the builder,
# and one last buffer drove registers 650 um apart, which gave 162 ps of
# clock slew at the typical corner when extracted. Such loads are halved
# along the wider side until each part lies within the radius, down to
# single registers, and every part gets a buffer of its own at its centre.
proc halve_points {points radius} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] < 2 || max($width, $height) <= 2.0 * $radius} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [halve_points [lrange $sorted 0 [expr {$middle - 1}]] $radius] \
    [halve_points [lrange $sorted $middle end] $radius]]
}

proc split_spread_nets {cell radius} {
  global block
  set split 0
  set candidates {}
  foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|clock_split)} [$inst getName]]} {
      lappend candidates [[$inst findITerm X] getNet]
    }
  }
  foreach net $candidates {
    set points {}
    foreach iterm [net_loads $net] {
      if {[regexp {^sg13g2_(buf|dlygate|slgcp)} [[[$iterm getInst] getMaster] getName]]} {
        set points {}
        break
      }
      lappend points [concat [instance_center [$iterm getInst]] [list $iterm]]
    }
    if {[llength $points] < 3} {
      continue
    }
    set parts [halve_points $points $radius]
    if {[llength $parts] < 2} {
      continue
    }
    foreach part $parts {
      # A lone register stays on the net's driver, since a buffer of its
      # own would add a stage to its path.
      if {[llength $part] < 2} {
        continue
      }
      set pins {}
      foreach point $part {
        lappend pins [sta_pin [lindex $point 2]]
      }
      insert_buffer -buffer_cell $cell -load_pins $pins -location [pins_centre $pins] \
        -buffer_name clock_spread_split -net_name clock_spread_split_net
    }
    incr split
  }
  return $split
}
puts "clock: split [split_spread_nets sg13g2_buf_8 100.0] last nets that spread too far"
detailed_placement

# Double width and spacing on the trunk and branches
create_ndr -name clock_trunk -spacing *2 -width *2
foreach net $ndr_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Balance the tree at the slow corner
# Capture mode carries every group and both test branches on the core
# clock. Latencies are taken from the pad's p2c pin: the falling groups
# start from the pad's falling edge there, so its falling delay is taken
# off their pins and its rising delay off all others.

# Pick a delay cell for a deficit
# The smallest delay cell is left to the stagger step, because the bench's
# model gives every instance of it the step's delay.
proc delay_cell_for {deficit} {
  if {$deficit > 0.65} {
    return sg13g2_dlygate4sd3_1
  } elseif {$deficit > 0.3} {
    return sg13g2_dlygate4sd2_1
  } elseif {$deficit > 0.14} {
    return sg13g2_buf_2
  }
  return sg13g2_buf_1
}

proc core_times {pins} {
  global pad_rise pad_fall falling_pins
  set latencies [clock_latencies $pins]
  set times {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $latencies slow $name]} {
      set offset $pad_rise
      if {[dict exists $falling_pins $name]} {
        set offset [expr {$pad_fall + [dict get $falling_pins $name]}]
      }
      dict set times $name [expr {[dict get $latencies slow $name] - $offset}]
    }
  }
  return $times
}

proc time_range {times pins} {
  set values {}
  foreach pin $pins {
    lappend values [dict get $times [get_full_name $pin]]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

proc settle {} {
  detailed_placement
  estimate_parasitics -placement
}

set groups [clock_groups]
set core_pins [concat [dict get $groups g0] [dict get $groups g1] [dict get $groups g2] [dict get $groups g3]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set pad_pin [sta_pin [$clock_pad findITerm p2c]]
set pad_rise [dict get [clock_latencies [list $pad_pin] rise] slow [get_full_name $pad_pin]]
set pad_fall [dict get [clock_latencies [list $pad_pin] fall] slow [get_full_name $pad_pin]]
set falling_offset [expr {$pad_fall - $pad_rise}]
puts [format "clock: pad p2c at %.3f rising, %.3f falling at slow" $pad_rise $pad_fall]

# Measure the test inverters
# Their delay is taken off the falling groups as well, so that the
# figures compare as in func, where the muxes pass the plain clock.
set falling_pins {}
foreach {group inverter} {g2 u_inverter g3 u_late_inverter} {
  set cell [$block findInst u_core.u_stagger.$inverter.u_cell]
  set input [sta_pin [$cell findITerm A]]
  set output [sta_pin [$cell findITerm Y]]
  set delay [expr {[dict get [clock_latencies [list $output] rise] slow [get_full_name $output]] - \
    [dict get [clock_latencies [list $input] fall] slow [get_full_name $input]]}]
  puts [format "clock: %s inverter %.3f ns at slow" $group $delay]
  foreach pin [dict get $groups $group] {
    dict set falling_pins [get_full_name $pin] $delay
  }
}

proc report_spread {label} {
  global groups
  set times [core_times [concat {*}[dict values $groups]]]
  dict for {group pins} $groups {
    lassign [time_range $times $pins] low mean high
    puts [format "clock: %s, %-3s %.3f to %.3f, mean %.3f" $label $group $low $high $mean]
  }
}
report_spread "tree built"

# Strengthen the way to the latest registers of each group
# Every tree buffer on the way to a register within 0.06 ns of the latest
# one of its group is swapped for the strongest buffer. The fixed
# structure keeps its cells: in r33 the swap gave group 1's first branch
# buffer back its larger size, which overlapped group 0's beside it at the
# hub and stopped the global-route stage (DPL-0033). The latest
# registers set the skew in every group, and in groups 1 and 3 also the
# shift insertion, which carries the step.
set strong_master [[ord::get_db] findMaster sg13g2_buf_16]
set times [core_times $core_pins]
set swapped {}
foreach group {g0 g1 g2 g3} {
  set latest [lindex [time_range $times [dict get $groups $group]] 2]
  foreach pin [dict get $groups $group] {
    if {[dict get $times [get_full_name $pin]] < $latest - 0.06} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      set master [[$driver getMaster] getName]
      if {$master eq "sg13g2_buf_8"} {
        if {[$driver getPlacementStatus] ne "FIRM"} {
          dict set swapped [$driver getName] $driver
        }
        set net [[$driver findITerm A] getNet]
      } elseif {$master eq "sg13g2_slgcp_1"} {
        set net [[$driver findITerm CLK] getNet]
      } else {
        break
      }
    }
  }
}
dict for {name inst} $swapped {
  $inst swapMaster $strong_master
}
puts "clock: [dict size $swapped] tree buffers strengthened"
settle
report_spread "latest strengthened"

# Take the spread splits out below the strengthened buffers
# A strengthened buffer drives the splits of a last net that spread too
# far, and each split adds a stage to the latest registers of its group
# (r32: the latest registers of group 3 sat behind such splits). Where a
# strongest buffer drives only splits with eight registers at most below
# them, the splits are taken out and the buffer drives the registers.
set split_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_16" || ![regexp {^(clkbuf|clock_split)} [$inst getName]]} {
    continue
  }
  set splits {}
  set registers 0
  foreach iterm [net_loads [[$inst findITerm X] getNet]] {
    if {![string match clock_spread_split* [[$iterm getInst] getName]]} {
      set registers 99
      break
    }
    lappend splits [$iterm getInst]
    incr registers [llength [net_loads [[[$iterm getInst] findITerm X] getNet]]]
  }
  if {$registers <= 8} {
    lappend split_insts {*}$splits
  }
}
foreach inst $split_insts {
  unbuffer $inst
}
set collapsed_splits [llength $split_insts]
puts "clock: $collapsed_splits spread splits taken out below strengthened buffers"
settle
report_spread "splits taken out"

# Bring early leaves up within the skew window
# Gated and free branches and branches of unequal depth reach the
# registers at different times. Each group keeps the latest register that
# its tree gives, since that is its insertion, and in test mode groups 2
# and 3 add the pad's slower falling edge to it and groups 1 and 3 the
# step. A leaf net whose pins lie more than leaf_window before the
# group's latest register, or before the floor of the func window below
# the latest core register, is delayed toward the group's latest. So the
# groups are lined up for func at their leaves: r32 delayed whole groups
# at their roots instead, which added 0.27 and 0.38 ns to the insertion of
# groups 3 and 2. Where every load of the net is early, the delay goes
# ahead of its driving buffer or clock gate and stands next to it: r13 put
# one at the registers, 235 um from the buffer it drove, where it took
# 0.53 ns. Otherwise the early pins get a buffer of their own at their
# centre with the delay ahead of it, because a delay cell that drives
# clock pins is slow and uncertain. One skew budget of 0.7 ns covers all
# four groups in func, and routing added 0.06 ns to it in r27, so the
# window is 0.45 ns.
set leaf_window 0.3
set func_window 0.45
set balance_cells {}
set times [core_times [concat {*}[dict values $groups]]]
set natural_latest {}
set core_latest 0.0
dict for {group pins} $groups {
  dict set natural_latest $group [lindex [time_range $times $pins] 2]
  if {$group in {g0 g1 g2 g3}} {
    set core_latest [expr {max($core_latest, [dict get $natural_latest $group])}]
  }
}
set func_floor [expr {$core_latest - $func_window}]
set leaf_names {}
puts [format "clock: latest core register %.3f, func window floor %.3f" $core_latest $func_floor]

# Return the balance cells on the clock path of a pin
proc leaf_cells_above {pin names} {
  set found {}
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      if {[dict exists $names [$driver getName]]} {
        lappend found $driver
      }
      set net [[$driver findITerm A] getNet]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $found
}

for {set round 1} {$round <= 4} {incr round} {
  set inserted 0
  dict for {group pins} $groups {
    set latest [dict get $natural_latest $group]
    set threshold [expr {$latest - $leaf_window}]
    set aim [expr {$latest - 0.15}]
    if {$group in {g0 g1 g2 g3}} {
      set threshold [expr {max($threshold, $func_floor)}]
      set aim [expr {min($latest, max($aim, $func_floor + 0.1))}]
    }
    set early {}
    foreach pin $pins {
      set time [dict get $times [get_full_name $pin]]
      if {$time < $threshold} {
        dict lappend early [get_nets -of_objects $pin] [list $pin $time]
      }
    }
    dict for {net entries} $early {
      set loads {}
      set late_time 0.0
      foreach entry $entries {
        lappend loads [lindex $entry 0]
        set late_time [expr {max($late_time, [lindex $entry 1])}]
      }
      set deficit [expr {$aim - $late_time}]
      if {$deficit < 0.14} {
        continue
      }
      set db_net [sta::sta_to_db_net $net]
      set driver [[$db_net getFirstOutput] getInst]
      set master [[$driver getMaster] getName]
      set location [instance_center [db_instance [get_cells -of_objects [lindex $loads 0]]]]
      set points {}
      if {[llength [net_loads $db_net]] == [llength $loads]} {
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          set points [list [sta_pin [$driver findITerm A]]]
        } elseif {$master eq "sg13g2_slgcp_1"} {
          set points [list [sta_pin [$driver findITerm CLK]]]
        }
        set location [instance_center $driver]
      }
      if {$points eq ""} {
        set location [pins_centre $loads]
        set inst [db_instance [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
          -location $location -buffer_name clock_${group}_leaf -net_name clock_${group}_leaf_net]]
        lappend balance_cells $inst
        set points [list [sta_pin [$inst findITerm A]]]
        set deficit [expr {$deficit - 0.15}]
      }
      if {$deficit >= 0.14} {
        set inst [db_instance [insert_buffer -buffer_cell [delay_cell_for $deficit] -load_pins $points \
          -location $location -buffer_name clock_${group}_leaf -net_name clock_${group}_leaf_net]]
        lappend balance_cells $inst
        dict set leaf_names [$inst getName] 1
      }
      incr inserted
    }
  }
  puts "clock: leaf round $round, $inserted nets delayed"
  if {$inserted == 0} {
    break
  }
  settle
  set times [core_times [concat {*}[dict values $groups]]]
  report_spread "leaf round $round"

  # Shrink leaf delays that overshot
  # A leaf delay can carry its registers past the group's latest register,
  # most often where legalization put it away from them (r32: a spare flop
  # of group 1 became the group's latest by 0.3 ns). Each delay cell on the
  # clock path of such a register is swapped for the next smaller cell.
  for {set pass 1} {$pass <= 3} {incr pass} {
    set over {}
    dict for {group pins} $groups {
      set limit [expr {[dict get $natural_latest $group] + 0.02}]
      foreach pin $pins {
        if {[dict get $times [get_full_name $pin]] > $limit} {
          foreach inst [leaf_cells_above $pin $leaf_names] {
            dict set over [$inst getName] $inst
          }
        }
      }
    }
    set shrunk 0
    dict for {name inst} $over {
      set master [[$inst getMaster] getName]
      set smaller [dict get {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_buf_2 \
        sg13g2_buf_2 sg13g2_buf_1 sg13g2_buf_1 {}} $master]
      if {$smaller ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $smaller]
        incr shrunk
      }
    }
    puts "clock: leaf round $round, pass $pass, $shrunk leaf delays shrunk"
    if {$shrunk == 0} {
      break
    }
    settle
    set times [core_times [concat {*}[dict values $groups]]]
  }
  report_spread "leaf round $round shrunk"
}

# Line up group 0 for func
# Group 0 takes the plain clock and carries no step or falling edge in test
# mode, so where its earliest pin lies more than group_window before the
# latest core pin it is delayed at its root, by no more than keeps its own
# latest pin below that one.
set group_window 0.4
set delay_point(g0) [list [sta_pin [[lindex [dict get $group_branch g0] 0] findITerm A]]]
for {set round 1} {$round <= 4} {incr round} {
  set times [core_times $core_pins]
  set latest [lindex [time_range $times $core_pins] 2]
  lassign [time_range $times [dict get $groups g0]] low mean high
  set deficit [expr {min($latest - $group_window + 0.05 - $low, $latest - $high)}]
  puts [format "clock: round %d, g0 from %.3f to %.3f, %.3f short" $round $low $high $deficit]
  if {$low >= $latest - $group_window || $deficit < 0.07} {
    break
  }
  set location [instance_center [lindex [dict get $group_branch g0] 0]]
  set inst [db_instance [insert_buffer -buffer_cell [delay_cell_for $deficit] -load_pins $delay_point(g0) \
    -location $location -buffer_name clock_g0_delay -net_name clock_g0_delay_net]]
  lappend balance_cells $inst
  set delay_point(g0) [list [sta_pin [$inst findITerm A]]]
  settle
}
report_spread "groups lined up"

# Balance each SRAM clock pin to its capture registers
# The registers that take A_DOUT are found from the pins. Every one must
# lie within 0.2 ns of A_CLK, so A_CLK is aimed at the middle of their
# spread: an early macro clock gets a cell ahead of its clock gate, since
# a delay cell that drives the macro pin itself takes 0.9 ns where 0.4 was
# meant, and a late one is met by delaying its early registers. All
# macros share each round.
# Open the SRAM clock gates while the macros are balanced
# test_mode holds every SRAM clock gate shut in capture, so A_CLK has no
# latency in the mode the tree is built in. Case analysis at 1 on each
# gate's GATE pin, with A_CLK freed, times the macro clocks as func runs
# them; the timer warns that GATE propagates 0 (STA-1521). The capture
# settings are put back after the balance.
set sram_clock_pins {}
set sram_gate_pins {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    set gate [[[$macro findITerm A_CLK] getNet] getFirstOutput]
    if {[[[$gate getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
      error "clock: [$macro getName]/A_CLK is not driven by an SRAM clock gate"
    }
    lappend sram_clock_pins [sta_pin [$macro findITerm A_CLK]]
    lappend sram_gate_pins [sta_pin [[$gate getInst] findITerm GATE]]
  }
}
unset_case_analysis $sram_clock_pins
set_case_analysis 1 $sram_gate_pins

set capture_pins {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set capture {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach register [register_loads [$iterm getNet]] {
        lappend capture [sta_pin [$register findITerm CLK]]
      }
    }
  }
  dict set capture_pins [sta_pin [$macro findITerm A_CLK]] [sorted_pins $capture]
}
for {set round 1} {$round <= 4} {incr round} {
  set times [core_times [concat [dict keys $capture_pins] {*}[dict values $capture_pins]]]
  set changed 0
  dict for {clock_pin capture} $capture_pins {
    lassign [time_range $times $capture] low mean high
    set macro_time [dict get $times [get_full_name $clock_pin]]
    set middle [expr {($low + $high) / 2.0}]
    puts [format "clock: round %d, %s at %.3f, %d capture registers %.3f to %.3f" $round [get_full_name $clock_pin] \
      $macro_time [llength $capture] $low $high]
    if {abs($macro_time - $middle) < 0.08} {
      continue
    }
    set location [instance_center [db_instance [get_cells -of_objects $clock_pin]]]
    if {$macro_time < $middle} {
      set point $clock_pin
      set driver [[[sta::sta_to_db_net [get_nets -of_objects $clock_pin]] getFirstOutput] getInst]
      if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
        set point [sta_pin [$driver findITerm CLK]]
        set location [instance_center $driver]
      }
      lappend balance_cells [db_instance [insert_buffer -buffer_cell [delay_cell_for [expr {$middle - $macro_time}]] \
        -load_pins [list $point] -location $location -buffer_name clock_sram_delay -net_name clock_sram_delay_net]]
    } else {
      set leaves {}
      foreach pin $capture {
        if {[dict get $times [get_full_name $pin]] < $macro_time - 0.1} {
          dict lappend leaves [get_nets -of_objects $pin] $pin
        }
      }
      set cell [delay_cell_for [expr {$macro_time - $low}]]
      dict for {net loads} $leaves {
        set location [instance_center [db_instance [get_cells -of_objects [lindex $loads 0]]]]
        lappend balance_cells [db_instance [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
          -buffer_name clock_capture_delay -net_name clock_capture_delay_net]]
      }
    }
    set changed 1
  }
  if {!$changed} {
    break
  }
  settle
}
unset_case_analysis $sram_gate_pins
set_case_analysis 0 $sram_clock_pins

# Move the port registers toward the mean
# The core clock's mean arrival moves between modes: the falling groups
# lie later in test mode than in func, and the step delays groups 1 and 3
# in shift, while the receive and SPI trees count only in test mode. The
# means are estimated here from capture mode. Registers in group 0 serve
# in func and test mode
# alike, so they are aimed at the middle of the window that the budgets
# leave between the func mean (0.3 ns at 10 ns) and the shift mean (0.4 ns
# at 20 ns). The receive and SPI port registers answer to their own
# clocks in func, so their test branches are delayed to put them between
# the shift and capture means instead, near the low end of that window,
# because the receive inputs are timed against the clock at the port and
# every test-mode delay there costs hold buffers on the inputs.
set late_mux [$block findInst u_core.u_stagger.u_late_mux.u_cell]
set step_pins [list [sta_pin [$late_mux findITerm A0]] [sta_pin [$late_mux findITerm A1]]]
set step_times [clock_latencies $step_pins]
set step_delay [expr {[dict get $step_times slow [get_full_name [lindex $step_pins 1]]] - \
  [dict get $step_times slow [get_full_name [lindex $step_pins 0]]]}]

# The func mean takes the pad's falling delay and the test inverters off
# the falling groups, as core_times does. With the pad alone it read
# 0.06 ns above the func mean that the report measures (2.90 against 2.84).
proc aim_port_registers {} {
  global groups core_pins step_delay port_target late_latency pad_rise
  set register_pins [all_registers -clock_pins]
  set latencies [clock_latencies $register_pins]
  set capture_mean [lindex [latency_summary $latencies $late_latency slow $register_pins] 2]
  set register_count [expr {double([llength $register_pins])}]
  set late_share [expr {([llength [dict get $groups g1]] + [llength [dict get $groups g3]]) / $register_count}]
  set core_times [dict values [core_times $core_pins]]
  set func_mean [expr {$pad_rise + [tcl::mathop::+ {*}$core_times] / [llength $core_times]}]
  set shift_mean [expr {$capture_mean + $step_delay * $late_share}]
  set port_target(g0) [expr {($func_mean + 0.3 + $shift_mean - 0.4) / 2.0}]
  set port_target(rx) [expr {$shift_mean - 0.22}]
  set port_target(spi) $port_target(rx)
  puts [format "clock: core mean %.3f in func, %.3f in capture, %.3f in shift, port registers aimed at %.3f, test branches at %.3f" \
    $func_mean $capture_mean $shift_mean $port_target(g0) $port_target(rx)]
}
aim_port_registers

proc pin_mean {latencies pins} {
  set times {}
  foreach pin $pins {
    lappend times [dict get $latencies slow [get_full_name $pin]]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set port_pins(g0) {}
set port_pins(rx) {}
set port_pins(spi) {}
foreach inst [port_registers] {
  set pin [sta_pin [$inst findITerm CLK]]
  set group g0
  foreach branch {rx spi} {
    if {$pin in [dict get $groups $branch]} {
      set group $branch
    }
  }
  lappend port_pins($group) $pin
}

# Delay the test branches
# Without the largest delay cell the SPI branch needs five rounds.
foreach group {rx spi} {
  set mux [expr {$group eq "rx" ? $rx_mux : $spi_mux}]
  for {set round 1} {$round <= 6} {incr round} {
    set times [clock_latencies $port_pins($group)]
    set deficit [expr {$port_target($group) - [pin_mean $times $port_pins($group)]}]
    puts [format "clock: %s port registers %.3f short" $group $deficit]
    if {$deficit < 0.08} {
      break
    }
    lappend balance_cells [db_instance [insert_buffer -buffer_cell [delay_cell_for $deficit] \
      -load_pins [list [sta_pin [$mux findITerm A1]]] -location [instance_center $mux] \
      -buffer_name clock_${group}_delay -net_name clock_${group}_delay_net]]
    settle
  }
}

# Delay the port registers that are still early
# The test branches moved the test-mode means, so the aim is taken again.
# The early registers of a leaf get a buffer of their own at their centre,
# with the delay ahead of it. A small buffer that drove such registers
# itself, across 400 um of the receive band, read 200 ps of clock slew.
aim_port_registers
for {set round 1} {$round <= 3} {incr round} {
  set delayed 0
  foreach group {g0 rx spi} {
    set latencies [clock_latencies $port_pins($group)]
    set leaves {}
    foreach pin $port_pins($group) {
      if {[dict get $latencies slow [get_full_name $pin]] < $port_target($group) - 0.1} {
        dict lappend leaves [get_nets -of_objects $pin] $pin
      }
    }
    dict for {net loads} $leaves {
      set deficit [expr {$port_target($group) - [pin_mean $latencies $loads]}]
      if {$deficit < 0.1} {
        continue
      }
      set driver [[[sta::sta_to_db_net $net] getFirstOutput] getInst]
      if {![string match clock_port_leaf* [$driver getName]]} {
        set driver [db_instance [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [pins_centre $loads] \
          -buffer_name clock_port_leaf -net_name clock_port_leaf_net]]
        lappend balance_cells $driver
        set deficit [expr {$deficit - 0.12}]
      }
      if {$deficit >= 0.07} {
        lappend balance_cells [db_instance [insert_buffer -buffer_cell [delay_cell_for $deficit] \
          -load_pins [list [sta_pin [$driver findITerm A]]] -location [instance_center $driver] \
          -buffer_name clock_port_delay -net_name clock_port_delay_net]]
      }
      incr delayed
    }
  }
  puts "clock: port register round $round, $delayed leaves delayed"
  if {$delayed == 0} {
    break
  }
  settle
}

# Protect the structure
# Every added cell is connected to the supplies first, because
# global_connect skips a cell once it is dont_touch (ODB-0383). Timing
# repair must neither size nor remove these cells, because the balance
# above rests on them.
global_connect
foreach inst [concat $clock_cells $trunk $rx_branch $spi_branch {*}[dict values $group_branch] $balance_cells] {
  $inst setDoNotTouch 1
}
report_spread "tree done"
