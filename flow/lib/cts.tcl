# Clock tree stage

source [file join [file dirname [info script]] common.tcl]

# Pick the step
# The timer keeps one set of constraints per session, and a mode's case
# analysis and false paths cannot be taken back. Each mode therefore gets
# a session of its own: tree builds and balances the clock structure,
# repair repairs one mode, report reports one mode.
set step [expr {[info exists ::env(CTS_STEP)] ? $::env(CTS_STEP) : "tree"}]
set mode [expr {[info exists ::env(CTS_MODE)] ? $::env(CTS_MODE) : "func"}]
if {$step ni {tree repair report}} {
  error "cts: unknown step $step"
}
puts "cts: step $step[expr {$step eq "tree" ? "" : ", mode $mode"}]"
set stage_start [clock seconds]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc db_instance {sta_instance} {
  return [sta::sta_to_db_inst $sta_instance]
}

# Return the input terminals on a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Insert a chain of buffers that ends at the given loads
# The points run from the source side to the loads. Each buffer is
# inserted ahead of the previous one, so the chain grows back toward the
# source. Returns the buffers from source to loads.
proc buffer_chain {loads points cell name} {
  set chain {}
  set index [llength $points]
  foreach point [lreverse $points] {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $point \
      -buffer_name ${name}_$index -net_name ${name}_net_$index]
    set inst [db_instance $buffer]
    set loads [list [sta_pin [$inst findITerm A]]]
    set chain [linsert $chain 0 $inst]
    incr index -1
  }
  return $chain
}

# Return points along an L-shaped route at most spacing apart
# The order gives the leg that starts at the source.
proc route_points {from to spacing order} {
  lassign $from x0 y0
  lassign $to x1 y1
  if {$order eq "horizontal"} {
    set turned [route_points [list $y0 $x0] [list $y1 $x1] $spacing vertical]
    set points {}
    foreach point $turned {
      lappend points [lreverse $point]
    }
    return $points
  }
  set vertical [expr {abs($y1 - $y0)}]
  set length [expr {$vertical + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set points {}
  for {set step 0} {$step < $count} {incr step} {
    set distance [expr {$length * $step / $count}]
    if {$distance <= $vertical} {
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $distance}]
      lappend points [list $x0 $y]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $vertical)}]
      lappend points [list $x $y1]
    }
  }
  return $points
}

# Collect the clock sinks below a net
# The walk passes buffers, delay cells and clock gates and stops at any
# other cell. Registers and macro clock pins are returned as terminals.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output {}
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [$inst findITerm X]
    } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
    }
    if {$output ne ""} {
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    } elseif {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK" || \
                [regexp {^sg13g2_(s?dfr|dll|dlh)} $master]} {
      if {[[$iterm getMTerm] getName] in {CLK A_CLK GATE GATE_N}} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Measure the clock latency of each pin at every corner
# The latency of the given edge at the pin is taken midway between the
# early and the late path, as the source edge time is subtracted.
# Returns {corner {pin latency_ns}} and, in late_latency, the late one.
proc clock_latencies {pins {transition rise}} {
  upvar late_latency late
  sta::worst_slack_cmd max
  set early {}
  set late {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
        set name [get_full_name $pin]
        if {$side eq "min"} {
          if {![dict exists $early $corner $name] || $time < [dict get $early $corner $name]} {
            dict set early $corner $name $time
          }
        } elseif {![dict exists $late $corner $name] || $time > [dict get $late $corner $name]} {
          dict set late $corner $name $time
        }
      }
      $paths finish
    }
  }
  set middle {}
  dict for {corner times} $late {
    dict for {name time} $times {
      dict set middle $corner $name [expr {($time + [dict get $early $corner $name]) / 2.0}]
    }
  }
  return $middle
}

# Summarize latencies as count, minimum, mean, maximum and late maximum
proc latency_summary {latencies late corner pins} {
  set values {}
  set late_values {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $latencies $corner $name]} {
      lappend values [dict get $latencies $corner $name]
      lappend late_values [dict get $late $corner $name]
    }
  }
  if {[llength $values] == 0} {
    return [list 0 0 0 0 0]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean \
    [tcl::mathfunc::max {*}$values] [tcl::mathfunc::max {*}$late_values]]
}

# Group the register clock pins
# Group 0 is everything reached from the pad without passing a stagger
# or test clock mux, the other groups start at their mux outputs. SRAM
# clock pins are left out, because they are judged against their capture
# registers instead.
proc clock_groups {} {
  global block
  set pad_net [[$block findBTerm clk_core] getNet]
  foreach iterm [$pad_net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set root(g0) [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  foreach {group name} {g1 u_core.u_stagger.u_late_mux g2 u_core.u_stagger.u_g2_mux \
                         g3 u_core.u_stagger.u_g3_mux rx u_core.u_rx_clock_mux spi u_core.u_spi_clock_mux} {
    set root($group) [[[$block findInst $name.u_cell] findITerm X] getNet]
  }
  set groups {}
  foreach group {g0 g1 g2 g3 rx spi} {
    set pins {}
    foreach iterm [clock_sinks $root($group)] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [sta_pin $iterm]
      }
    }
    dict set groups $group $pins
  }
  return $groups
}

# Report latency and skew of each group at each corner
proc report_groups {groups latencies late title} {
  puts $title
  puts [format "%-6s %-6s %6s %8s %8s %8s %8s %8s" group corner sinks min mean max skew late_max]
  foreach corner {slow fast} {
    dict for {group pins} $groups {
      lassign [latency_summary $latencies $late $corner $pins] count low mean high late_high
      puts [format "%-6s %-6s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $group $corner $count $low $mean $high \
        [expr {$high - $low}] $late_high]
    }
  }
}

# Find the port registers
# These are every register of the receive capture and status units, and
# any other register that a data input reaches through its pad and
# buffers or that drives an output pad (the SPI port registers).
proc port_registers {} {
  global block
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_core\.(u_rx_capture|u_status)\.} [$inst getName]] && \
        [regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getName] in {clk_core rx_clk spi_sck rst_n test_mode scan_en} || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pad [$iterm getInst]
      if {![[$pad getMaster] isPad]} {
        continue
      }
      if {[$port getIoType] eq "INPUT"} {
        set core_pin [$pad findITerm p2c]
        if {$core_pin ne "NULL"} {
          lappend registers {*}[register_loads [$core_pin getNet]]
        }
      } else {
        set core_pin [$pad findITerm c2p]
        if {$core_pin ne "NULL" && [$core_pin getNet] ne "NULL"} {
          lappend registers {*}[register_drivers [$core_pin getNet]]
        }
      }
    }
  }
  return [sorted_insts $registers]
}

proc register_loads {net} {
  set registers {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?dfr} $master] && [[$iterm getMTerm] getName] in {D SCD}} {
      lappend registers $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend registers {*}[register_loads [[$inst findITerm X] getNet]]
    }
  }
  return $registers
}

proc register_drivers {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_s?dfr} $master]} {
    return [list $inst]
  } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    return [register_drivers [[$inst findITerm A] getNet]]
  }
  return {}
}

# Load the design
if {$step eq "tree"} {
  load_stage 3_place {slow fast}
} else {
  load_stage 5_cts {slow fast}
}
source $rc_file
apply_dont_use
set_signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Build and balance the tree
# Capture mode clocks every tree from the core clock pad, which the tree
# builder and the balancing need.
if {$step eq "tree"} {
  # Release the receive band
  # The band held the receive logic through global placement, and its cells
  # stay where they were placed. Cells added later belong to no group, and
  # legalization keeps them out of the band: in r09 the receive tree's
  # buffers stood outside it, up to 540 um from their registers, and the
  # routed tree reached 1.36 ns of slew and 0.66 ns of port skew. After
  # repair on global routes, legalization also failed to place two or three
  # cells beside the band (DPL-0036).
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    puts "cts: released region [$region getName]"
    odb::dbRegion_destroy $region
  }
  read_constraints capture
  source $::env(DESIGN_DIR)/clock.tcl
  save_stage 5_cts
  puts "cts: tree step done in [expr {[clock seconds] - $stage_start}] s"
  exit
}

# Read the mode on the built tree
set ::clock_tree_built 1
read_constraints $mode
time_built_tree
estimate_parasitics -placement

# Repair one mode
# Setup is repaired in func, where the period is shortest, and again in
# test mode for the paths that only test mode times: the reset bypass from
# rst_n in shift and capture read -0.227 ns here once the estimates
# followed the extraction. Hold is repaired in every mode, with both
# corners loaded.
if {$step eq "repair"} {
  if {$mode eq "func"} {
    repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint
  }
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -match_cell_footprint
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20 -match_cell_footprint
  detailed_placement

  # Repair hold again on the legal placement
  # Legalizing moved hold buffers on the receive inputs by up to 300 um,
  # which left capture 0.02 ns short, so a second pass follows.
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20 -match_cell_footprint
  detailed_placement

  # Connect the hold buffers to the supplies
  global_connect
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "cts: %s after repair at %s: worst setup %.3f ns, worst hold %.3f ns" $mode $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  save_stage 5_cts
  puts "cts: repair of $mode done in [expr {[clock seconds] - $stage_start}] s"
  exit
}

# Report timing by corner
report_to cts_timing_$mode.txt {
  puts "Clock tree stage, $mode mode, propagated clocks, placement parasitics"
  puts [format "%-6s %10s %10s %10s %10s" corner wns_ns tns_ns hold_ns hold_tns_ns]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set wns [expr {min(0.0, [sta::worst_slack_scene $scene max] * 1e9)}]
    puts [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner $wns \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  puts ""
  report_area_without_spares
}
report_to cts_checks_$mode.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_to cts_paths_$mode.txt {
  foreach corner {slow fast} {
    puts "Setup, $corner corner"
    report_checks -scenes $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3
    puts "Hold, $corner corner"
    report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3
  }
}


# Measure the clock pads
# Insertion counts from the clock's pad, the pad cell included. The board
# driver's delay into the pad (the constraints' set_driving_cell) lies
# outside the chip and is taken off every latency: the edge's arrival at
# the pad cell's input pin. The falling groups of test mode start from the
# falling edge there, and in func the receive and SPI trees start from
# their own pads. The pad cell's own share is reported on its own, on the
# late path.
proc pad_pin {port term} {
  global block
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [sta_pin [[$iterm getInst] findITerm $term]]
    }
  }
  error "cts: no pad found on $port"
}

set board_delay {}
set pad_delay {}
foreach port {clk_core rx_clk spi_sck} {
  set input [pad_pin $port pad]
  set output [pad_pin $port p2c]
  foreach transition {rise fall} {
    set board [clock_latencies [list $input] $transition]
    set board_late $late_latency
    clock_latencies [list $output] $transition
    foreach corner {slow fast} {
      if {[dict exists $board $corner [get_full_name $input]]} {
        dict set board_delay $port $transition $corner [dict get $board $corner [get_full_name $input]]
        dict set board_delay_late $port $transition $corner [dict get $board_late $corner [get_full_name $input]]
        dict set pad_delay $port $transition $corner [expr {[dict get $late_latency $corner [get_full_name $output]] - \
          [dict get $board_late $corner [get_full_name $input]]}]
      }
    }
  }
}

# Measure the clock groups
set groups [clock_groups]
set raw_latencies [clock_latencies [concat {*}[dict values $groups]]]
set raw_late $late_latency
set core_pins [concat [dict get $groups g0] [dict get $groups g1] [dict get $groups g2] [dict get $groups g3]]
set latencies {}
set late_latency {}
dict for {group pins} $groups {
  set port clk_core
  if {$mode eq "func" && $group eq "rx"} {
    set port rx_clk
  } elseif {$mode eq "func" && $group eq "spi"} {
    set port spi_sck
  }
  set transition [expr {$mode ne "func" && $group in {g2 g3} ? "fall" : "rise"}]
  foreach corner {slow fast} {
    set board [dict get $board_delay $port $transition $corner]
    set board_late [dict get $board_delay_late $port $transition $corner]
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[dict exists $raw_latencies $corner $name]} {
        dict set latencies $corner $name [expr {[dict get $raw_latencies $corner $name] - $board}]
        dict set late_latency $corner $name [expr {[dict get $raw_late $corner $name] - $board_late}]
      }
    }
  }
}

set insertion_limit 3.5
set skew_limit 0.7
report_to cts_clocks_$mode.txt {
  puts "Clock pad cell delay from the pad to p2c in $mode mode, ns, late path"
  puts [format "%-8s %-6s %8s %8s" port corner rise fall]
  dict for {port edges} $pad_delay {
    foreach corner {slow fast} {
      puts [format "%-8s %-6s %8.3f %8.3f" $port $corner [dict get $edges rise $corner] [dict get $edges fall $corner]]
    }
  }
  puts ""
  report_groups $groups $latencies $late_latency \
    "Clock groups, $mode mode: latency from the clock pad in ns, midway between early and late paths"
  puts ""
  puts "Insertion from the clk_core pad at the latest sink of each group on clk_core, late path (limit $insertion_limit ns)"
  foreach corner {slow fast} {
    dict for {group pins} $groups {
      if {$mode eq "func" && $group in {rx spi}} {
        continue
      }
      lassign [latency_summary $latencies $late_latency $corner $pins] count low mean high late_high
      puts [format "%-6s %-6s %8.3f %s" $group $corner $late_high [expr {$late_high <= $insertion_limit ? "met" : "MISSED"}]]
    }
  }
  puts ""
  if {$mode eq "func"} {
    puts "Skew over all core groups (g0 to g3, limit $skew_limit ns)"
    foreach corner {slow fast} {
      lassign [latency_summary $latencies $late_latency $corner $core_pins] count low mean high
      puts [format "%-6s %6d sinks, %.3f to %.3f from the pad, skew %.3f %s" $corner $count $low $high \
        [expr {$high - $low}] [expr {$high - $low <= $skew_limit ? "met" : "MISSED"}]]
    }
  } else {
    puts "Skew within each group (limit $skew_limit ns)"
    foreach corner {slow fast} {
      dict for {group pins} $groups {
        lassign [latency_summary $latencies $late_latency $corner $pins] count low mean high
        puts [format "%-6s %-6s %6d sinks, skew %.3f %s" $group $corner $count [expr {$high - $low}] \
          [expr {$high - $low <= $skew_limit ? "met" : "MISSED"}]]
      }
    }
    puts ""
    puts "Group edge times in $mode mode: the active edge at the source plus the mean latency, in ns"
    puts [format "%-6s %8s %8s %8s %8s" corner g0 g1 g2 g3]
    set half [expr {[get_property [get_clocks clk_core] period] / 2.0}]
    foreach corner {slow fast} {
      set edges {}
      foreach group {g0 g1 g2 g3} {
        set offset [expr {$group in {g2 g3} ? $half : 0.0}]
        lappend edges [expr {$offset + [lindex [latency_summary $latencies $late_latency $corner [dict get $groups $group]] 2]}]
      }
      puts [format "%-6s %8.3f %8.3f %8.3f %8.3f" $corner {*}$edges]
    }
  }
}

# Report the SRAM clock pins against their capture registers
report_to cts_sram_$mode.txt {
  puts "SRAM clock pin against its capture registers, $mode mode, in ns (limit 0.2 to every register)"
  puts [format "%-46s %-6s %8s %8s %8s %8s %8s" macro corner a_clk earliest mean latest distance]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set clock_pin [sta_pin [$macro findITerm A_CLK]]
    set capture {}
    foreach iterm [$macro getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach register [register_loads [$iterm getNet]] {
          lappend capture [sta_pin [$register findITerm CLK]]
        }
      }
    }
    set times [clock_latencies [concat [list $clock_pin] [sorted_pins $capture]]]
    foreach corner {slow fast} {
      if {![dict exists $times $corner [get_full_name $clock_pin]]} {
        puts [format "%-46s %-6s %8s" [$macro getName] $corner "no clock"]
        continue
      }
      set macro_time [dict get $times $corner [get_full_name $clock_pin]]
      lassign [latency_summary $times $late_latency $corner [sorted_pins $capture]] count low mean high
      puts [format "%-46s %-6s %8.3f %8.3f %8.3f %8.3f %8.3f" [$macro getName] $corner $macro_time $low $mean $high \
        [expr {max($macro_time - $low, $high - $macro_time)}]]
    }
  }
}

# Report the port registers against the mean of their clock
# The mean is taken over every register clock pin of that clock.
report_to cts_ports_$mode.txt {
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    lappend register_pins $pin
  }
  set all_times [clock_latencies $register_pins]
  set clock_of {}
  foreach pin $register_pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1} {
      dict lappend clock_of [get_name $clocks] $pin
    }
  }
  puts "Port registers against the mean arrival of their clock, $mode mode, in ns"
  puts [format "%-50s %-8s %-6s %8s %8s %8s" register clock corner latency mean difference]
  set worst 0.0
  foreach inst [port_registers] {
    set pin [sta_pin [$inst findITerm CLK]]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set clock [get_name $clocks]
    foreach corner {slow fast} {
      if {![dict exists $all_times $corner [get_full_name $pin]]} {
        continue
      }
      set mean [lindex [latency_summary $all_times $late_latency $corner [dict get $clock_of $clock]] 2]
      set time [dict get $all_times $corner [get_full_name $pin]]
      set difference [expr {$time - $mean}]
      set worst [expr {max($worst, abs($difference))}]
      puts [format "%-50s %-8s %-6s %8.3f %8.3f %8.3f" [get_full_name [get_cells -of_objects $pin]] $clock $corner $time $mean $difference]
    }
  }
  puts [format "worst distance from the mean %.3f" $worst]
}
puts "cts: report of $mode done in [expr {[clock seconds] - $stage_start}] s"
