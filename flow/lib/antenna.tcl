# Antenna repair round

# Repair the antennas of the detailed routes
# One iteration a round, as the repair itself asks on detailed routes
# (GRT-0121). The mask capture channel between the SRAM banks is nearly
# full after the first round (r28: 10 to 20 um free in 480 um of each of
# its rows). The repair's own legalization looks 500 sites and 100 rows
# around a diode, so it can put a diode across a mask bank from the gate
# that it protects (r31: two diodes of mask bank 0's wdata[0] 400 um
# north, whose route then shorted to the bank's supplies), or fail with
# DPL-0036 before it takes the old wires off the repaired nets. A diode
# further than 200 um from every other pin of its net is therefore put
# back at the nearest one and legalized along the rows, and a failed round's
# diodes are legalized again. The nets of the moved diodes, or of every
# diode of a failed round, lose their wires so that the next detailed
# route connects them. Legalizing along the rows also shifts other cells
# (r32: up to 43.9 um), whose wires then miss their pins and stop the
# router (DRT-0206), so the nets of every cell that moved lose their wires
# as well.
proc placement_snapshot {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc antenna_round {diode} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $diode} {
      dict set before [$inst getName] 1
    }
  }
  set places [placement_snapshot $block]
  set failed [catch {repair_antennas $diode -iterations 1 -ratio_margin 30} message]
  if {$failed && ![string match *DPL-0036* $message]} {
    error $message
  }
  if {$failed} {
    puts "antenna: the round's diodes did not all fit within the default reach, legalizing again"
    if {[catch {detailed_placement -max_displacement {1000 20}}]} {
      detailed_placement -max_displacement {2000 400}
    }
  }

  # Put far diodes back beside their nets
  set new_diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $diode && ![dict exists $before [$inst getName]]} {
      lappend new_diodes $inst
    }
  }
  set moved {}
  foreach inst $new_diodes {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [[$inst findITerm A] getAvgXY] found x y
    set nearest ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $diode} {
        continue
      }
      lassign [$iterm getAvgXY] found other_x other_y
      if {!$found} {
        continue
      }
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $other_x $other_y]
      }
    }
    if {$nearest ne "" && [lindex $nearest 0] > 200 * $dbu} {
      $inst setPlacementStatus PLACED
      $inst setLocation [lindex $nearest 1] [lindex $nearest 2]
      lappend moved $inst
    }
  }
  if {[llength $moved] > 0} {
    puts "antenna: [llength $moved] diodes further than 200 um from their nets, legalizing them along the rows"
    detailed_placement -max_displacement {1000 20}
  }

  # Route the changed nets again
  set nets [dict create]
  foreach inst [expr {$failed ? $new_diodes : $moved}] {
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  set shifted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || \
          [dict get $places $name] eq [concat [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    incr shifted
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "antenna: $shifted cells that were placed before the round have moved"
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "antenna: [dict size $nets] nets of the round's diodes and moved cells will be routed again"
}

# Upsize the gates of the antenna nets that the rounds left
# A diode protects a gate only through the metal below the layer that
# breaks the rule. Where the repair's diodes join the net on a higher layer
# than the long wire at the gate, every round adds diodes and the ratio
# stays (r34: the Metal2 wire into wire12768/A, a sg13g2_buf_4, kept a
# ratio of 250 against 200 after five rounds and six diodes). A larger
# buffer or inverter has more gate area, which divides the ratio. Each
# such gate takes the next larger size until its area covers the ratio
# with 20% to spare, and the nets of the gate and of every cell that the
# legalization moved lose their wires so that the next detailed route
# connects them. Returns the number of gates upsized.
proc antenna_upsize {report_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ladders {
    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
  }
  check_antennas -report_file $report_file
  set channel [open $report_file]
  set lines [split [read $channel] \n]
  close $channel

  # Find the violating gate pins and their worst excess
  set excess [dict create]
  set pin ""
  set ratio 0.0
  foreach line $lines {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> inst term master]} {
      set pin [list $inst $term $master]
    } elseif {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
      set ratio $value
    } elseif {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\) \(VIOLATED\)} $line -> limit] && $pin ne ""} {
      set factor [expr {$ratio / $limit}]
      set name [lindex $pin 0]
      if {![dict exists $excess $name] || [lindex [dict get $excess $name] 1] < $factor} {
        dict set excess $name [list [lindex $pin 2] $factor]
      }
    }
  }

  # Take each gate up its ladder
  set places [placement_snapshot $block]
  set nets [dict create]
  set upsized 0
  dict for {name entry} $excess {
    lassign $entry master factor
    set inst [$block findInst $name]
    set ladder {}
    foreach candidate $ladders {
      if {$master in $candidate} {
        set ladder $candidate
      }
    }
    if {$inst eq "NULL" || $ladder eq "" || [$inst isDoNotTouch]} {
      puts "antenna: the gate $name ($master) of a remaining antenna net has no larger size to take"
      continue
    }
    set index [lsearch -exact $ladder $master]
    set area [antenna_gate_area [$db findMaster $master]]
    set target [expr {$area * $factor * 1.2}]
    set chosen $master
    while {$index < [llength $ladder] - 1} {
      incr index
      set chosen [lindex $ladder $index]
      if {[antenna_gate_area [$db findMaster $chosen]] >= $target} {
        break
      }
    }
    if {$chosen eq $master} {
      puts "antenna: the gate $name ($master) is the largest of its kind"
      continue
    }
    $inst swapMaster [$db findMaster $chosen]
    puts [format "antenna: %s from %s to %s for a ratio %.2f times the limit" $name $master $chosen $factor]
    incr upsized
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {$upsized == 0} {
    return 0
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || \
          [dict get $places $name] eq [concat [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "antenna: $upsized gates upsized, [dict size $nets] nets will be routed again"
  return $upsized
}

# Gate area of a master's input pins, in um2, from the cell LEF
# The largest ANTENNAGATEAREA of the master's pins is taken. The database
# API returns the area only into a C++ vector, so the LEF is read instead.
proc antenna_gate_area {master} {
  global platform_dir antenna_gate_areas
  if {![info exists antenna_gate_areas]} {
    set antenna_gate_areas [dict create]
    set channel [open $platform_dir/lef/sg13g2_stdcell.lef]
    set macro ""
    foreach line [split [read $channel] \n] {
      if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
        continue
      }
      if {$macro ne "" && [regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> value]} {
        if {![dict exists $antenna_gate_areas $macro] || [dict get $antenna_gate_areas $macro] < $value} {
          dict set antenna_gate_areas $macro $value
        }
      }
    }
    close $channel
  }
  set name [$master getName]
  if {![dict exists $antenna_gate_areas $name]} {
    error "antenna: no ANTENNAGATEAREA for $name in the cell LEF"
  }
  return [dict get $antenna_gate_areas $name]
}
