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
