# Clock tree report

source [file join [file dirname [info script]] common.tcl]

proc finish {} {
  global check_name
  finish_check "clock_report: $check_name"
}

# Read the settings
# The clock tree is reported for one mode per session, because a mode's
# case analysis cannot be taken back in the timer.
set database [setting DB ""]
set check [setting CHECK clocks]
set mode [setting MODE func]
set report_corners [setting CORNERS {slow fast}]
set insertion_limit [setting INSERTION_LIMIT 3.5]
set skew_limit [setting SKEW_LIMIT 0.7]
set sram_limit [setting SRAM_LIMIT 0.2]
set balance_limit_pct [setting BALANCE_LIMIT_PCT 2.0]
set chain_file [setting CHAINS build/zapala_srp/scan_chains.json]
set parasitics [setting PARASITICS auto]
set sdc_file [setting SDC constraints/$mode.sdc]
set scratch [setting SCRATCH build/checks]
set check_name [expr {$check eq "chains" ? "chains" : "clocks $mode"}]

if {$check ni {clocks chains}} {
  judge 0 setup "CHECK is $check, not clocks or chains"
  finish
}
if {$check eq "clocks" && $mode ni {func shift capture}} {
  judge 0 setup "MODE is $mode, not func, shift or capture"
  finish
}
if {$database eq "" || ![file exists $database]} {
  judge 0 database "DB is unset or missing ($database)"
  finish
}

# Load the design
define_corners {*}$report_corners
foreach corner $report_corners {
  foreach lib $liberty_files($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $database
set block [ord::get_db_block]
puts "clock_report: read $database"

# Trace clock pins to their group
# The walk goes from a clock pin back through buffers, inverters, delay
# cells and clock gates. It stops at the first stagger or test clock mux,
# which names the group. A walk that ends at the clk_core pad without
# passing one is group 0.
array set group_of_root {
  u_core.u_stagger.u_late_mux.u_cell g1
  u_core.u_stagger.u_g2_mux.u_cell g2
  u_core.u_stagger.u_g3_mux.u_cell g3
  u_core.u_rx_clock_mux.u_cell rx
  u_core.u_spi_clock_mux.u_cell spi
}
foreach name [array names group_of_root] {
  if {[$block findInst $name] eq "NULL"} {
    judge 0 "clock structure" "$name is missing from the database"
    finish
  }
}

proc pad_port {pad} {
  foreach iterm [$pad getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      foreach port [$net getBTerms] {
        return [$port getName]
      }
    }
  }
  return ""
}

proc trace_net {net} {
  global group_of_root traced
  set name [$net getName]
  if {[info exists traced($name)]} {
    return $traced($name)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set result "undriven:$name"
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[info exists group_of_root([$inst getName])]} {
      set result $group_of_root([$inst getName])
    } elseif {[[$inst getMaster] isPad]} {
      set port [pad_port $inst]
      set result [expr {$port eq "clk_core" ? "g0" : "pad:$port"}]
    } elseif {[regexp {gcp} $master]} {
      set result [trace_net [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && [llength $inputs] == 1} {
      set result [trace_net [[lindex $inputs 0] getNet]]
    } else {
      set result "unknown:[$inst getName]"
    }
  }
  set traced($name) $result
  return $result
}

proc clock_group {inst {term CLK}} {
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "unconnected"
  }
  return [trace_net [$iterm getNet]]
}

# Collect the flops and macros
set flops {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[regexp {^sg13g2_s?dfr} [$master getName]]} {
    lappend flops $inst
  }
}
set flop_groups {}
set untraced {}
foreach inst $flops {
  set group [clock_group $inst]
  if {$group ni {g0 g1 g2 g3 rx spi}} {
    lappend untraced "[$inst getName] ($group)"
  }
  dict lappend flop_groups $group $inst
}
set counts {}
foreach group {g0 g1 g2 g3 rx spi} {
  lappend counts "$group [expr {[dict exists $flop_groups $group] ? [llength [dict get $flop_groups $group]] : 0}]"
}
judge [expr {[llength $untraced] == 0}] "clock tracing" \
  "[llength $flops] flops, [join $counts {, }][expr {[llength $untraced] ? "; not traced: [lrange $untraced 0 4]" : ""}]"

# Check the chains
# Each element's scan input must be driven by the element before it,
# through buffers or delay cells only. Heads and tails are placed in
# group 0 by the clock trace of this database. The receive and SPI trees
# take group 0 in test mode, so their flops count as group 0 here.
proc scan_group {inst} {
  set term [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "GATE_N"}]
  set group [clock_group $inst $term]
  return [expr {$group in {rx spi} ? "g0" : $group}]
}

proc scan_driver {inst} {
  set term [expr {[$inst findITerm SCD] ne "NULL" ? "SCD" : "D"}]
  set net [[$inst findITerm $term] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$source getMaster] getName]]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    return "[$source getName]/[[$driver getMTerm] getName]"
  }
  return ""
}

if {$check eq "chains"} {
  package require json
  if {![file exists $chain_file]} {
    judge 0 "chain file" "$chain_file is missing"
    finish
  }
  set handle [open $chain_file]
  set chains [dict get [json::json2dict [read $handle]] chains]
  close $handle
  judge [expr {[llength $chains] == 4}] "chain count" "[llength $chains] chains in $chain_file"

  set lengths {}
  set on_chain 0
  foreach chain $chains {
    set index [dict get $chain chain]
    set elements [dict get $chain elements]
    set length 0
    set missing {}
    set broken {}
    set wrong_group {}
    set previous ""
    foreach element $elements {
      set inst [$block findInst [dict get $element name]]
      set is_flop [expr {[dict get $element kind] in {flop extra_flop}}]
      incr length $is_flop
      if {$inst eq "NULL"} {
        lappend missing [dict get $element name]
        set previous ""
        continue
      }
      incr on_chain $is_flop
      set group [scan_group $inst]
      if {"g[dict get $element group]" ne $group} {
        lappend wrong_group "[$inst getName] (file g[dict get $element group], traced $group)"
      }
      if {$previous ne ""} {
        set driver [scan_driver $inst]
        if {$driver ni [list "[$previous getName]/Q"]} {
          lappend broken "[$inst getName] from $driver"
        }
      }
      set previous $inst
    }
    lappend lengths $length
    set head [$block findInst [dict get [lindex $elements 0] name]]
    set tail [$block findInst [dict get [lindex $elements end] name]]
    set head_group [expr {$head eq "NULL" ? "missing" : [scan_group $head]}]
    set tail_group [expr {$tail eq "NULL" ? "missing" : [scan_group $tail]}]
    judge [expr {$length == [dict get $chain length]}] "chain $index length" \
      "$length flops listed, length [dict get $chain length] stated"
    judge [expr {[llength $missing] == 0}] "chain $index elements" \
      "[llength $missing] of [llength $elements] missing from the database [lrange $missing 0 2]"
    judge [expr {[llength $broken] == 0}] "chain $index links" \
      "[llength $broken] scan inputs not driven by the element before [lrange $broken 0 2]"
    judge [expr {[llength $wrong_group] == 0}] "chain $index groups" \
      "[llength $wrong_group] elements in another group than listed [lrange $wrong_group 0 2]"
    judge [expr {$head_group eq "g0" && $tail_group eq "g0"}] "chain $index ends" \
      "head [dict get [lindex $elements 0] name] in $head_group, tail [dict get [lindex $elements end] name] in $tail_group"
  }

  # Compare the lengths
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
  judge [expr {$spread <= $balance_limit_pct}] "chain balance" \
    [format "lengths %s, spread %.2f%% of the shortest (limit %.2f%%)" [join $lengths " "] $spread $balance_limit_pct]
  set scan_flops 0
  foreach inst $flops {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
  judge [expr {$on_chain == $scan_flops}] "chain coverage" "$on_chain flops on the chains, $scan_flops scan flops in the database"
  finish
}

# Read the mode
# The sign-off helpers are sourced because the constraints call them.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "clock_report: read $sdc_file"

# Check for a clock slew limit
# The mode's SDC and every file in constraints/ are scanned for
# set_max_transition -clock_path, and the tightest limit found is
# measured on every clock tree pin below.
set clock_slew_limit ""
foreach file [lsort -unique [concat [list $sdc_file] [glob -nocomplain constraints/*.sdc]]] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
      continue
    }
    set value ""
    foreach word [lrange $line 1 end] {
      if {[string is double -strict $word]} {
        set value $word
      }
    }
    if {$value eq ""} {
      judge 0 "clock slew limit" "cannot read the limit in $file: $line"
    } else {
      puts "clock_report: $file limits the clock path slew to $value ns"
      if {$clock_slew_limit eq "" || $value < $clock_slew_limit} {
        set clock_slew_limit $value
      }
    }
  }
  close $handle
}
if {$clock_slew_limit eq ""} {
  puts "clock_report: no set_max_transition -clock_path in $sdc_file or constraints/, so no clock slew is judged"
}

# Annotate parasitics
# A routed database is extracted with the platform rules, otherwise the
# placement estimate is used.
source $platform_dir/setRC.tcl
if {$parasitics eq "auto"} {
  set parasitics placement
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set parasitics extract
      break
    }
  }
}
if {$parasitics eq "extract"} {
  file mkdir $scratch
  set spef $scratch/clock_report_$mode.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $report_corners {
    read_spef -corner $corner $spef
  }
} elseif {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  judge 0 parasitics "PARASITICS is $parasitics, not auto, placement or extract"
  finish
}
puts "clock_report: $parasitics parasitics"

# Measure the clock ports
# The edge's arrival at the input pin of each clock port's pad cell is read
# per corner, edge and path side. It is the board driver's delay into the
# port (the constraints' set_driving_cell), which lies outside the chip
# and is taken off every latency below.
proc measure_ports {} {
  global port_arrival block
  sta::worst_slack_cmd max
  set pad_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] && [pad_port $inst] in {clk_core rx_clk spi_sck}} {
      dict set pad_pins [pad_port $inst] [sta::find_pin "[$inst getName]/pad"]
    }
  }
  foreach port {clk_core rx_clk spi_sck} {
    if {![dict exists $pad_pins $port]} {
      puts "clock_report: FAIL the pad of $port is not found"
      exit 1
    }
    set vertex [lindex [[dict get $pad_pins $port] vertices] 0]
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} {
            continue
          }
          if {$clock ne $port} {
            continue
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set port_arrival([list $corner $clock $mark $side]) \
            [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
        }
        $paths finish
      }
    }
  }
}

proc port_delay {corner clock mark side} {
  global port_arrival
  set key [list $corner $clock $mark $side]
  if {![info exists port_arrival($key)]} {
    puts "clock_report: FAIL no arrival of $clock $mark at its port, $side path, $corner corner"
    exit 1
  }
  return $port_arrival($key)
}

# Measure clock latencies
# Each pin's latency of its rising edge counts from the clock's port, the
# pad cell included and the board driver left out, per clock and corner.
# The late path gives the insertion. The latency midway between the early
# and the late path gives the skew. Pins are keyed by their database names,
# whose escapes differ from the timer's.
proc measure {pins} {
  global latency late_latency source_edge source_mark
  sta::worst_slack_cmd max
  dict for {name pin} $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set edge_time [[sta::find_clock $clock] time $edge]
        set time [expr {([$path arrival] - $edge_time) * 1e9 - [port_delay $corner $clock $mark $side]}]
        set key [list $corner $clock $name]
        set source_edge($key) [expr {$edge_time * 1e9}]
        set source_mark($key) $mark
        if {$side eq "min"} {
          if {![info exists early($key)] || $time < $early($key)} {
            set early($key) $time
          }
        } elseif {![info exists late($key)] || $time > $late($key)} {
          set late($key) $time
        }
      }
      $paths finish
    }
  }
  foreach key [array names late] {
    if {[info exists early($key)]} {
      set latency($key) [expr {($early($key) + $late($key)) / 2.0}]
      set late_latency($key) $late($key)
    }
  }
}

# Measure the clock pad
# The pad cell's share of the insertion is reported on its own, on the
# late path. Its rising and falling delays differ, and the falling groups
# of test mode start from its falling edge.
proc measure_pad {pin} {
  global pad_delay
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ clk_core ([v^]) \(clock prop\)} [$path tag] -> corner mark]} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [[sta::find_clock clk_core] time $edge]) * 1e9 - \
          [port_delay $corner clk_core $mark $side]}]
        if {$side eq "max"} {
          lappend times([list $corner $mark]) $time
        }
      }
      $paths finish
    }
  }
  foreach key [array names times] {
    set pad_delay($key) [tcl::mathfunc::max {*}$times($key)]
  }
}

proc pin_of {inst term} {
  return [sta::find_pin "[$inst getName]/$term"]
}

set clock_pins {}
foreach inst $flops {
  dict set clock_pins "[$inst getName]/CLK" [pin_of $inst CLK]
}
foreach inst $macros {
  dict set clock_pins "[$inst getName]/A_CLK" [pin_of $inst A_CLK]
}
set clock_pad_pin {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [pad_port $inst] eq "clk_core"} {
    set clock_pad_pin [pin_of $inst p2c]
  }
}
if {$clock_pad_pin eq ""} {
  puts "clock_report: FAIL the clk_core pad is not found"
  exit 1
}
measure_ports
foreach key [lsort [array names port_arrival]] {
  if {[lindex $key 1] eq "clk_core" && [lindex $key 3] eq "max"} {
    puts [format "clock_report: clk_core board driver %s %s edge %.3f ns to the pad, late path, not counted" \
      [lindex $key 0] [expr {[lindex $key 2] eq "^" ? "rising" : "falling"}] $port_arrival($key)]
  }
}
measure_pad $clock_pad_pin
foreach key [lsort [array names pad_delay]] {
  puts [format "clock_report: clk_core pad cell %s %s edge %.3f ns from pad to p2c, late path" [lindex $key 0] \
    [expr {[lindex $key 1] eq "^" ? "rising" : "falling"}] $pad_delay($key)]
}
measure $clock_pins

# Summarize a set of flops on one clock
# Returns count, minimum, mean, maximum, late maximum, the mean source
# edge time, the number of pins that the clock does not reach and the
# latest pin on the late path.
proc summary {corner clock insts {term CLK}} {
  global latency late_latency source_edge
  set values {}
  set edges {}
  set unreached 0
  set late_high ""
  set latest ""
  foreach inst $insts {
    set name "[$inst getName]/$term"
    set key [list $corner $clock $name]
    if {![info exists latency($key)]} {
      incr unreached
      continue
    }
    lappend values $latency($key)
    lappend edges $source_edge($key)
    if {$late_high eq "" || $late_latency($key) > $late_high} {
      set late_high $late_latency($key)
      set latest $name
    }
  }
  if {[llength $values] == 0} {
    return [list 0 0 0 0 0 0 $unreached ""]
  }
  set count [llength $values]
  return [list $count [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / $count}] \
    [tcl::mathfunc::max {*}$values] $late_high [expr {[tcl::mathop::+ {*}$edges] / $count}] $unreached $latest]
}

# Report insertion and skew by group
# The receive and SPI trees carry clk_core only in test mode. In func they
# run on their own clocks and are reported without a judgement.
proc group_clock {group} {
  global mode
  if {$mode eq "func" && $group eq "rx"} {
    return rx_clk
  } elseif {$mode eq "func" && $group eq "spi"} {
    return spi_sck
  }
  return clk_core
}

puts ""
puts "Clock latency in $mode mode, ns from the clock's port: min, mean and max midway between early and late paths,"
puts "late_max on the late path, which is the insertion"
puts [format "%-6s %-6s %-8s %6s %8s %8s %8s %8s %8s %8s" group corner clock flops min mean max skew late_max edge]
set edge_times {}
foreach corner $report_corners {
  set core_flops {}
  foreach group {g0 g1 g2 g3 rx spi} {
    set insts [expr {[dict exists $flop_groups $group] ? [dict get $flop_groups $group] : {}}]
    set clock [group_clock $group]
    lassign [summary $corner $clock $insts] count low mean high late_high edge unreached latest
    puts [format "%-6s %-6s %-8s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $group $corner $clock $count \
      $low $mean $high [expr {$high - $low}] $late_high [expr {$edge + $mean}]]
    if {$group in {g0 g1 g2 g3}} {
      lappend core_flops {*}$insts
      dict set edge_times $corner $group [expr {$edge + $mean}]
    }
    if {$count == 0 || $unreached > 0} {
      judge 0 "reach $group $corner" "$clock reaches $count of [llength $insts] flops"
      continue
    }
    if {$clock ne "clk_core"} {
      continue
    }
    judge [expr {$late_high <= $insertion_limit}] "insertion $group $corner" \
      [format "%.3f ns from the clk_core pad to the latest flop %s, late path (limit %.3f)" $late_high $latest \
        $insertion_limit]
    if {$mode ne "func"} {
      judge [expr {$high - $low <= $skew_limit}] "skew $group $corner" \
        [format "%.3f ns within the group (limit %.3f)" [expr {$high - $low}] $skew_limit]
    }
  }
  if {$mode eq "func"} {
    lassign [summary $corner clk_core $core_flops] count low mean high
    judge [expr {$high - $low <= $skew_limit}] "skew core $corner" \
      [format "%.3f ns over %d core flops, %.3f to %.3f (limit %.3f)" [expr {$high - $low}] $count $low $high $skew_limit]
  }
}

# Report the group edges
puts ""
puts "Group edge times in $mode mode, ns after the rising edge of clk_core at its port, mean latency"
puts [format "%-6s %8s %8s %8s %8s" corner g0 g1 g2 g3]
foreach corner $report_corners {
  set row {}
  foreach group {g0 g1 g2 g3} {
    lappend row [dict get $edge_times $corner $group]
  }
  puts [format "%-6s %8.3f %8.3f %8.3f %8.3f" $corner {*}$row]
}

# Compare each SRAM clock pin with its capture flops
# Capture flops take A_DOUT through buffers or delay cells only. The
# SRAM clock gates are held off in test mode, where a macro without a
# clock is reported and not judged.
proc capture_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?dfr} $master] && [[$iterm getMTerm] getName] in {D SCD}} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[capture_flops $output]
      }
    }
  }
  return $found
}

puts ""
puts "SRAM clock pins against their capture flops in $mode mode, ns"
puts [format "%-46s %-6s %8s %6s %8s %8s %8s" macro corner a_clk flops mean early late]
foreach inst $macros {
  set capture {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend capture {*}[capture_flops [$iterm getNet]]
    }
  }
  set capture [lsort -unique $capture]
  set group [clock_group $inst A_CLK]
  set clock [group_clock $group]
  foreach corner $report_corners {
    set key [list $corner $clock "[$inst getName]/A_CLK"]
    if {[llength $capture] == 0} {
      judge 0 "sram [$inst getName] $corner" "no capture flops found from A_DOUT"
      continue
    }
    if {![info exists latency($key)]} {
      if {$mode eq "func"} {
        judge 0 "sram [$inst getName] $corner" "$clock does not reach A_CLK"
      } else {
        puts "clock_report: [$inst getName] is not clocked in $mode at $corner, so it is not judged"
      }
      continue
    }
    lassign [summary $corner $clock $capture] count low mean high
    set macro_time $latency($key)
    set worst [expr {max($macro_time - $low, $high - $macro_time)}]
    puts [format "%-46s %-6s %8.3f %6d %8.3f %8.3f %8.3f" [$inst getName] $corner $macro_time $count $mean $low $high]
    judge [expr {$count == [llength $capture] && $worst <= $sram_limit}] "sram [$inst getName] $corner" \
      [format "A_CLK %.3f ns, %d capture flops %.3f to %.3f, %.3f ns apart at most (limit %.3f)" \
        $macro_time $count $low $high $worst $sram_limit]
  }
}

# Measure clock slews where the SDC limits them
# The clock nets are walked forward from the clock pads through buffers,
# inverters, delay cells, muxes and clock gates, and every pin on them
# (buffers, gates, muxes and clock pins) is read. The timer gives the
# worst slew over the loaded corners.
proc clock_nets {net} {
  global clock_net_seen
  set name [$net getName]
  if {[info exists clock_net_seen($name)]} {
    return
  }
  set clock_net_seen($name) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set term [[$iterm getMTerm] getName]
    set output ""
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output X
    } elseif {[regexp {^sg13g2_inv} $master]} {
      set output Y
    } elseif {[regexp {^sg13g2_mux2} $master] && $term in {A0 A1}} {
      set output X
    } elseif {[regexp {gcp} $master] && $term eq "CLK"} {
      set output GCLK
    }
    if {$output ne "" && [$inst findITerm $output] ne "NULL" && [[$inst findITerm $output] getNet] ne "NULL"} {
      clock_nets [[$inst findITerm $output] getNet]
    }
  }
}

if {$clock_slew_limit ne ""} {
  foreach port {clk_core rx_clk spi_sck} {
    set port_net [[$block findBTerm $port] getNet]
    foreach iterm [$port_net getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        clock_nets [[[$iterm getInst] findITerm p2c] getNet]
      }
    }
  }
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  set seen 0
  foreach name [array names clock_net_seen] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [pin_of [$iterm getInst] [[$iterm getMTerm] getName]]
      foreach transition {rise fall} {
        set slew [expr {[[lindex [$pin vertices] 0] slew $transition max] * 1e9}]
        incr seen
        if {$slew > $clock_slew_limit} {
          incr over
        }
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
  }
  judge [expr {$seen > 0 && $over == 0}] "clock slew" \
    [format "%.3f ns at %s, %d of %d readings on %d clock nets over %.3f ns" $worst_slew $worst_pin $over $seen \
      [array size clock_net_seen] $clock_slew_limit]
}

finish
