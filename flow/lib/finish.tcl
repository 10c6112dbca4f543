# Finish stage

source [file join [file dirname [info script]] common.tcl]

# Override the thread count
if {[info exists ::env(THREAD_COUNT)] && $::env(THREAD_COUNT) ne ""} {
  set_thread_count $::env(THREAD_COUNT)
}

load_stage 6_eco slow

# Thin the row fill
# Filler cells carry little Activ and GatPoly, and fill shapes may not
# cover a cell, so long runs of filler cells would keep the chip under its
# front-end density. Every run of at least this length is taken out.
# Shorter gaps stay filled, so no narrow NWell notch appears between cells.
set filler_run_limit 12.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_fillers [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend row_fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set removed 0
set removed_area 0.0
set removed_spans [dict create]
dict for {y fillers} $row_fillers {
  set run {}
  set run_end ""
  foreach filler [concat [lsort -integer -index 0 $fillers] [list {{} {} {}}]] {
    lassign $filler x0 x1 inst
    if {$run_end ne "" && $x0 eq $run_end} {
      lappend run $inst
      set run_end $x1
      continue
    }
    if {[llength $run] > 0 && $run_end - $run_start >= $filler_run_limit * $dbu} {
      dict lappend removed_spans $y [list $run_start $run_end]
      foreach member $run {
        set box [$member getBBox]
        set removed_area [expr {$removed_area + double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
        odb::dbInst_destroy $member
        incr removed
      }
    }
    set run [list $inst]
    set run_start $x0
    set run_end $x1
  }
}
puts [format "finish: removed %d filler cells in runs of %.0f um or more, %.0f um2" \
  $removed $filler_run_limit $removed_area]

# Align the fill of rows that share an NWell
# Thinning row by row leaves the NWell of an R0 row and of the MX row above
# it ending at different places, and a step of one site breaks NW.b. Both
# rows are filled back to the union of what either keeps, with gaps under
# the run limit closed. Filler cells go back only where some were taken
# out, since the rows under the macro halos were never free.
proc merge_intervals {intervals gap} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval x0 x1
    if {[llength $merged] > 0 && $x0 - [lindex $merged end 1] < $gap} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  return $merged
}

set row_height_dbu [expr {round($row_height * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set filler_masters {}
foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
  set master [[ord::get_db] findMaster $name]
  lappend filler_masters [list [expr {[$master getWidth] / $site_dbu}] $master]
}
set added 0
dict for {y orient} $row_orient {
  set upper [expr {$y + $row_height_dbu}]
  if {$orient ne "R0" || ![dict exists $row_orient $upper]} {
    continue
  }
  set both {}
  foreach row_y [list $y $upper] {
    if {[dict exists $occupied $row_y]} {
      set both [concat $both [dict get $occupied $row_y]]
    }
  }
  set target [merge_intervals $both [expr {round($filler_run_limit * $dbu)}]]
  foreach row_y [list $y $upper] {
    set taken {}
    if {[dict exists $occupied $row_y]} {
      set taken [merge_intervals [dict get $occupied $row_y] 1]
    }
    if {![dict exists $removed_spans $row_y]} {
      continue
    }
    foreach span [dict get $removed_spans $row_y] {
      foreach interval $target {
        set x0 [expr {max([lindex $interval 0], [lindex $span 0])}]
        set x1 [expr {min([lindex $interval 1], [lindex $span 1])}]
        if {$x1 <= $x0} {
          continue
        }
        # Fill each free stretch of the interval
        set cursor $x0
        foreach piece [concat $taken [list [list $x1 $x1]]] {
          lassign $piece p0 p1
          set free_end [expr {min($p0, $x1)}]
          set sites [expr {($free_end - $cursor) / $site_dbu}]
          foreach filler $filler_masters {
            lassign $filler width master
            while {$sites >= $width} {
              set inst [odb::dbInst_create $block $master fill_align_$added]
              $inst setOrient [dict get $row_orient $row_y]
              $inst setLocation $cursor $row_y
              $inst setPlacementStatus PLACED
              incr added
              incr cursor [expr {$width * $site_dbu}]
              set sites [expr {$sites - $width}]
            }
          }
          set cursor [expr {max($cursor, min($p1, $x1))}]
          if {$cursor >= $x1} {
            break
          }
        }
      }
    }
  }
}
puts "finish: added $added filler cells to align rows that share an NWell"
check_placement -verbose -report_file_name $report_dir/finish_check_placement.txt

# Check the supply connections
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "finish: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "finish: $unconnected supply pins are unconnected"
}

# Write the final database and its DEF
# Both are written before any parasitic extraction, which would drop the
# router's patches.
save_stage 6_final
write_def $out_dir/6_final.def
