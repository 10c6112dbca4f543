# Zapala-SRP floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Sum the netlist's cell area
set stdcell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set stdcell_area [expr {$stdcell_area + $area}]
  }
}

# Size the core for the target utilization
# The side is rounded to a multiple of both the row height and the site
# width (30.24 um), so the core is exactly square and filled by rows.
set core_grid [expr {$row_height * 8}]
set core_side [expr {round(sqrt(($stdcell_area + $macro_area) / $core_utilization) / $core_grid) * $core_grid}]
set utilization [expr {($stdcell_area + $macro_area) / ($core_side * $core_side)}]

# Size the die around the core
# From the core outwards: ring offset, core ring, clearance to the pads,
# pad depth, then the bond pads and the seal ring offset. The margin is
# rounded up to the core grid so that the rows start on the site grid.
set ring_gap [expr {$ring_core_offset + 2 * $ring_width + $ring_spacing + $ring_pad_clearance}]
set io_offset [expr {$bondpad_size + $sealring_offset}]
set core_margin [snap_up [expr {$ring_gap + $pad_depth + $io_offset}] $core_grid]
set die_side [expr {$core_side + 2 * $core_margin}]
puts [format "floorplan: standard cells %.0f um2, macros %.0f um2" $stdcell_area $macro_area]
puts [format "floorplan: core %.2f um square at %.1f%% utilization, die %.2f um square" \
  $core_side [expr {100 * $utilization}] $die_side]

initialize_floorplan \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]] \
  -site $site

# Make tracks
# The platform's Metal1 to Metal5 tracks miss the cells' pin grid. These
# pitches match the cells and cut routing time.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Read the pinout
set pinout_file doc/pinout.csv
set channel [open $pinout_file]
set header [gets $channel]
if {$header ne "edge,order,signal,direction,cell,instance"} {
  error "floorplan: unexpected header in $pinout_file: $header"
}
set pinout {}
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lappend pinout [split $line ,]
}
close $channel
puts "floorplan: [llength $pinout] pads in $pinout_file"

# Find each pad cell
# Signal pads are found through the port that they touch, supply pads by
# the wrapper instance named in the pinout.
proc find_pad {signal direction cell instance} {
  global block
  set found {}
  if {$direction eq "supply"} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[[$inst getMaster] isPad] && ($name eq $instance || [string first "$instance." $name] == 0)} {
        lappend found $inst
      }
    }
  } else {
    set bterm [$block findBTerm $signal]
    if {$bterm eq "NULL"} {
      error "floorplan: port $signal of the pinout is not in the netlist"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        lappend found [$iterm getInst]
      }
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] pad cells found for $signal ($instance)"
  }
  set pad [lindex $found 0]
  set master [[$pad getMaster] getName]
  if {$master ne $cell} {
    error "floorplan: $signal is on $master, the pinout says $cell"
  }
  return $pad
}

foreach edge {north east south west} {
  set pads($edge) {}
}
set pinout_pads {}
foreach row [lsort -integer -index 1 $pinout] {
  lassign $row edge order signal direction cell instance
  set pad [find_pad $signal $direction $cell $instance]
  lappend pads($edge) [$pad getName]
  lappend pinout_pads [$pad getName]
}

# Check that every pad cell is in the pinout
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [lsearch -exact $pinout_pads [$inst getName]] < 0} {
    error "floorplan: pad cell [$inst getName] is not in the pinout"
  }
}

# Make the pad rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site IOLibSite \
  -corner_site IOLibCSite \
  -offset $io_offset

# Place the pads in pinout order
# North and south run west to east, east and west run south to north.
foreach edge {north east south west} {
  set row IO_[string toupper $edge]
  puts "floorplan: $row [join $pads($edge) { }]"
  place_pads -row $row {*}$pads($edge)
}

# Fill the ring
place_corners $corner_master
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_filler_masters
}

# Connect supply pins
# Cells, SRAMs (VDD!, VDDARRAY!, VSS!) and the pad ring's core rails share
# one VDD and one VSS. The I/O supply stays inside the pad ring.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Join the pad ring
# The supply pins are on their nets first, so the abutted ring rails take
# those nets instead of new ones.
connect_by_abutment

# Add the bond pads
place_bondpad -bond $bondpad_master -offset [list 5.0 [expr {-$bondpad_size}]] $pinout_pads
remove_io_rows

# Find the macros
proc macro_width {inst} {
  global dbu
  return [expr {double([[$inst getMaster] getWidth]) / $dbu}]
}

proc macro_height {inst} {
  global dbu
  return [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}

set mask_banks {}
set signature_banks {}
set log_banks {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set name [$inst getName]
  if {[regexp {u_mask\.gen_bank\\?\[(\d+)\\?\]\.} $name -> bank]} {
    lappend mask_banks [list $bank $inst]
  } elseif {[regexp {u_misr\.u_sig_([ab])\.} $name -> side]} {
    lappend signature_banks [list $side $inst]
  } elseif {[regexp {u_compactor\.u_log([01])\.} $name -> bank]} {
    lappend log_banks [list $bank $inst]
  } else {
    error "floorplan: macro $name has no region"
  }
}
if {[llength $mask_banks] != 4 || [llength $signature_banks] != 2 || [llength $log_banks] != 2 || $macro_count != 8} {
  error "floorplan: expected 4 mask, 2 signature and 2 log banks, found [llength $mask_banks], [llength $signature_banks] and [llength $log_banks]"
}
set mask_banks [lmap item [lsort -index 0 $mask_banks] {lindex $item 1}]
set signature_banks [lmap item [lsort -index 0 $signature_banks] {lindex $item 1}]
set log_banks [lmap item [lsort -index 0 $log_banks] {lindex $item 1}]

# Place one macro
# Positions are in microns from the core origin and move onto the site and
# row grid toward the core centre. Pins lie on the bottom edge of the
# unflipped macro, so MX turns them to face north.
set macro_boxes {}
proc place_macro_at {inst x y orient pin_edge} {
  global core_margin core_side site_width row_height macro_boxes
  if {$x < $core_side / 2} {
    set x [snap_up $x $site_width]
  } else {
    set x [snap_down $x $site_width]
  }
  if {$y < $core_side / 2} {
    set y [snap_up $y $row_height]
  } else {
    set y [snap_down $y $row_height]
  }
  $inst setOrient $orient
  $inst setLocation [to_dbu [expr {$core_margin + $x}]] [to_dbu [expr {$core_margin + $y}]]
  $inst setPlacementStatus FIRM
  lappend macro_boxes [list $inst $x $y [expr {$x + [macro_width $inst]}] [expr {$y + [macro_height $inst]}] $pin_edge]
  puts [format "floorplan: %-44s %-3s at %8.2f %8.2f (core), pins %s" [$inst getName] $orient $x $y $pin_edge]
}

# Set the channel widths
# Each channel holds the registers at the macro pins and the logic that
# uses them, between two pin-edge halos. Macros side by side keep two
# sites beyond their halos, so snapping to the grid cannot close the gap.
set sram32_width [macro_width [lindex $mask_banks 0]]
set sram32_height [macro_height [lindex $mask_banks 0]]
set sram64_width [macro_width [lindex $signature_banks 0]]
set sram64_height [macro_height [lindex $signature_banks 0]]
set edge_clearance [expr {$macro_edge_band + $macro_halo_other_edge}]
set side_gap [expr {2 * $macro_halo_other_edge + 2 * $site_width}]
set mask_channel 120.0

# Place the signature banks along the north edge
# Side by side with their pins facing south into the core. Stacked in the
# north-east with a shared channel, they and the upper mask pair formed a
# row of macros across the core with two gaps of 40 and 21 um, and every
# net from their channel to the logic below crossed it: 2,246 global-route
# overflow at placement and 7,825 after the clock tree, nearly all of it
# over macros (r08). Along the edge, nothing stands between their pins and
# the logic.
set signature_y [expr {$core_side - $edge_clearance - $sram64_height}]
set signature_east_x [expr {$core_side - $edge_clearance - $sram64_width}]
set signature_west_x [expr {$signature_east_x - $side_gap - $sram64_width}]
place_macro_at [lindex $signature_banks 0] $signature_west_x $signature_y R0 south
place_macro_at [lindex $signature_banks 1] $signature_east_x $signature_y R0 south

# Place the log banks in the south-east
# Side by side with pins facing north toward the compactor.
set log_east_x [expr {$core_side - $edge_clearance - $sram32_width}]
set log_west_x [expr {$log_east_x - $side_gap - $sram32_width}]
place_macro_at [lindex $log_banks 0] $log_west_x $edge_clearance MX north
place_macro_at [lindex $log_banks 1] $log_east_x $edge_clearance MX north

# Place the mask banks in the centre-west
# A 2x2 cluster, lower pair flipped so all pin edges face the inner
# channel. Its west edge leaves the receive band between it and the core
# edge. Above the log banks, it leaves one band below it and a wider one
# below the signature banks, for their pins and for the nets from the
# receive band to the east.
set cluster_width [expr {2 * $sram32_width + $side_gap}]
set cluster_height [expr {2 * $sram32_height + $mask_channel}]
set cluster_x $mask_cluster_west
set cluster_y [expr {$edge_clearance + $sram32_height + $macro_halo_pin_edge + $macro_halo_other_edge + $mask_log_gap}]
set north_band [expr {$signature_y - $macro_halo_pin_edge - ($cluster_y + $cluster_height + $macro_halo_other_edge)}]
puts [format "floorplan: %.2f um between the mask cluster and the signature banks' halos" $north_band]
if {$north_band < 100.0} {
  error "floorplan: the band below the signature banks is narrower than 100 um"
}
set mask_upper_y [expr {$cluster_y + $sram32_height + $mask_channel}]
set mask_right_x [expr {$cluster_x + $sram32_width + $side_gap}]
place_macro_at [lindex $mask_banks 0] $cluster_x $cluster_y MX north
place_macro_at [lindex $mask_banks 1] $mask_right_x $cluster_y MX north
place_macro_at [lindex $mask_banks 2] $cluster_x $mask_upper_y R0 south
place_macro_at [lindex $mask_banks 3] $mask_right_x $mask_upper_y R0 south

# Check the keep-outs
# Every halo stays apart from the others, and every macro keeps the
# standard-cell band to the core edge.
proc halo_box {entry} {
  global macro_halo_pin_edge macro_halo_other_edge
  lassign $entry inst x0 y0 x1 y1 pin_edge
  set south [expr {$pin_edge eq "south" ? $macro_halo_pin_edge : $macro_halo_other_edge}]
  set north [expr {$pin_edge eq "north" ? $macro_halo_pin_edge : $macro_halo_other_edge}]
  return [list [expr {$x0 - $macro_halo_other_edge}] [expr {$y0 - $south}] \
    [expr {$x1 + $macro_halo_other_edge}] [expr {$y1 + $north}]]
}

foreach entry $macro_boxes {
  lassign [halo_box $entry] x0 y0 x1 y1
  set name [[lindex $entry 0] getName]
  if {$x0 < $macro_edge_band - 1e-6 || $y0 < $macro_edge_band - 1e-6 ||
      $x1 > $core_side - $macro_edge_band + 1e-6 || $y1 > $core_side - $macro_edge_band + 1e-6} {
    error "floorplan: $name leaves less than $macro_edge_band um of cells to the core edge"
  }
  foreach other $macro_boxes {
    if {$other eq $entry} {
      continue
    }
    lassign [halo_box $other] u0 v0 u1 v1
    if {$x0 < $u1 - 1e-6 && $u0 < $x1 - 1e-6 && $y0 < $v1 - 1e-6 && $v0 < $y1 - 1e-6} {
      error "floorplan: halos of $name and [[lindex $other 0] getName] overlap"
    }
  }
}

# Cut the rows under the macros
# Row pieces narrower than 10 um between side-by-side macros are dropped,
# because no strap reaches their rails.
cut_rows -halo_width_x $macro_halo_other_edge -halo_width_y $macro_halo_other_edge -row_min_width 10

# Block the wider halo on each pin edge
foreach entry $macro_boxes {
  lassign $entry inst x0 y0 x1 y1 pin_edge
  if {$pin_edge eq "south"} {
    set strip [list [expr {$x0 - $macro_halo_other_edge}] [expr {$y0 - $macro_halo_pin_edge}] \
      [expr {$x1 + $macro_halo_other_edge}] [expr {$y0 - $macro_halo_other_edge}]]
  } else {
    set strip [list [expr {$x0 - $macro_halo_other_edge}] [expr {$y1 + $macro_halo_other_edge}] \
      [expr {$x1 + $macro_halo_other_edge}] [expr {$y1 + $macro_halo_pin_edge}]]
  }
  lassign $strip sx0 sy0 sx1 sy1
  odb::dbBlockage_create $block \
    [to_dbu [expr {$core_margin + $sx0}]] [to_dbu [expr {$core_margin + $sy0}]] \
    [to_dbu [expr {$core_margin + $sx1}]] [to_dbu [expr {$core_margin + $sy1}]]
}
