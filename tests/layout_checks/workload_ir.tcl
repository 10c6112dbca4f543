# Workload IR drop

source [file join [file dirname [info script]] common.tcl]

proc finish {} {
  finish_check "workload_ir:"
}

# Read the settings
set database [setting DB ""]
set workload [setting WORKLOAD func]
set parasitics [setting SPEF build/signoff/full/parasitics/typ_1p20V_25C.spef]
set activity_file [setting ACTIVITY build/signoff/full/activity/activity.tcl]
set macro_model [setting MACRO_POWER access]
set supply [setting SUPPLY_V 1.2]
set limit_pct [setting LIMIT_PCT 2.0]
set limit_scale [setting LIMIT_SCALE 1.25]
set scales [setting SCALES "1.0 1.25"]
set scale [setting SCALE 1.0]
set shift_period [setting PERIOD_NS 20.0]
set scratch [setting SCRATCH build/checks/workload_ir/$workload]
set step [setting STEP power]
set power_file $scratch/instance_power.tsv
set result_file $scratch/result.txt
set_thread_count [setting THREAD_COUNT 2]
file mkdir $scratch

if {$database eq "" || ![file exists $database]} {
  judge 0 database "DB is unset or missing ($database)"
  finish
}
if {$workload ni {func shift}} {
  judge 0 workload "WORKLOAD is $workload, not func or shift"
  finish
}

# Append one figure to the result file
proc record {name value} {
  global result_file
  set handle [open $result_file a]
  puts $handle "$name\t$value"
  close $handle
}

# Walk the clock nets of shift
# The walk runs from the clk_core pad through
# buffers, inverters, delay cells, muxes and the clock gates that shift
# holds open. The SRAM clock gates keep SCE low and stay closed.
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
      set enable [sta::find_pin "[$inst getName]/SCE"]
      if {$enable ne "NULL" && [sta::pin_sim_logic_value $enable] eq "1"} {
        set output GCLK
      }
    }
    if {$output ne "" && [$inst findITerm $output] ne "NULL" && [[$inst findITerm $output] getNet] ne "NULL"} {
      clock_nets [[$inst findITerm $output] getNet]
    }
  }
}

# Read the access energies of an SRAM from its Liberty
# Returns the A_CLK rise energy in joules for a read and for a write.
proc access_energy {liberty} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set start [string first "pin(A_CLK)" $text]
  set energy [dict create]
  foreach {- condition value} [regexp -all -inline \
      {when\s*:\s*"([^"]*)";\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([0-9.eE+-]+)\)} \
      [string range $text $start end]] {
    set condition [string map {" " ""} $condition]
    if {![dict exists $energy $condition]} {
      dict set energy $condition [expr {$value * 1e-12}]
    }
  }
  foreach {kind condition} {read A_MEN&!A_WEN&A_REN write A_MEN&A_WEN&!A_REN} {
    if {![dict exists $energy $condition]} {
      error "$liberty has no A_CLK energy for $condition"
    }
    lappend result [dict get $energy $condition]
  }
  return $result
}

# Compute the power
if {$step eq "power"} {
  file delete -force $result_file $power_file
  record workload $workload

  # Load the design at the typical corner
  # The standard cells are read from the platform's copy of the typical
  # Liberty, as the sign-off power check reads them. The kit's newer copy
  # gives about 1% more switching power on the same activity.
  set power_libs [list $platform_dir/lib/sg13g2_stdcell_$corner_suffix(typ,stdcell).lib \
    {*}[lrange $liberty_files(typ) 1 end]]
  foreach lib $power_libs {
    read_liberty $lib
  }
  read_db $database
  set block [ord::get_db_block]
  puts "workload_ir: read $database at the typical corner"
  if {![file exists $parasitics]} {
    judge 0 parasitics "$parasitics is missing"
    finish
  }
  read_spef $parasitics
  puts "workload_ir: read $parasitics"

  # Annotate the activity
  if {$workload eq "func"} {

    # Read the bench's workload activity
    # The board loads and drivers come first, as in the sign-off power
    # check. The mode constraints follow after the power, for the clock
    # groups, because their case analysis would zero the test pins.
    read_sdc constraints/common.sdc
    if {![file exists $activity_file]} {
      judge 0 activity "$activity_file is missing"
      finish
    }
    namespace eval ::so {}
    source $activity_file
    record activity $activity_file
  } else {

    # Read the shift constraints
    read_sdc constraints/shift.sdc
    set_propagated_clock [all_clocks]
    set period [get_property [get_clocks clk_core] period]
    judge [expr {abs($period - $shift_period) < 1e-6}] "shift clock" "clk_core period $period ns (shift at $shift_period ns)"

    # Toggle every scan flop every shift cycle
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbp_*"]
    set flop_outputs [get_pins -of_objects $scan_flops -filter "direction == output"]
    set_power_activity -pins $flop_outputs -activity 1.0 -duty 0.5 -clock clk_core
    puts "workload_ir: [llength $scan_flops] scan flops at one output transition a cycle"

    # Toggle the clock nets twice a cycle
    foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        clock_nets [[[$iterm getInst] findITerm p2c] getNet]
      }
    }
    set clock_drivers {}
    foreach name [array names clock_net_seen] {
      set driver [[$block findNet $name] getFirstOutput]
      if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isPad]} {
        lappend clock_drivers [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      }
    }
    set_power_activity -pins $clock_drivers -activity 2.0 -duty 0.5 -clock clk_core
    judge [expr {[llength $clock_drivers] > 0}] "clock nets" "[llength $clock_drivers] clock net drivers at two transitions a cycle"
    record activity "every scan flop at one transition per 20 ns shift cycle, clock nets at two"
  }

  # Compute each instance's power
  set scene [sta::cmd_scene]
  set instance_power {}
  foreach inst [sta::network_leaf_instances] {
    lappend instance_power [list $inst [lindex [sta::instance_power $inst $scene] 3]]
  }

  # Count the annotated pins
  # The count follows the power, as in the sign-off power check, since a
  # pin's activity takes its final origin only then.
  if {$workload eq "func"} {
    set pins 0
    set annotated 0
    foreach pin [get_pins -hierarchical *] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} {
        continue
      }
      incr pins
      if {[lindex [get_property $pin activity] 2] eq "user"} {
        incr annotated
      }
    }
    set annotated_pct [expr {100.0 * $annotated / max($pins, 1)}]
    judge [expr {$annotated_pct >= 95.0}] "activity" [format "%d of %d pins (%.1f%%) from %s" \
      $annotated $pins $annotated_pct $activity_file]
    record annotated_pct [format %.1f $annotated_pct]
  }

  # Sort the instances into groups
  # A clock instance drives a clock pin of the mode, as the sign-off power
  # check counts them. Pads draw from their own supplies and stay out of
  # the grid.
  if {$workload eq "func"} {
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
  }
  set registers [dict create]
  foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
  }
  set clock_cells [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      dict set clock_cells [get_full_name [$pin instance]] 1
    }
  }

  # Replace the SRAM power by its access energy
  # The SRAM Liberty gives each access's energy under a state condition
  # (A_MEN, A_WEN, A_REN), and the timer weighs it by the chance of that
  # state in any cycle. The macro clock is gated to the access cycles, so
  # every rising edge at A_CLK is an access and takes the full energy. A
  # clock that the mode holds constant (shift) makes no access, although
  # the timer still gives it activity.
  set energies [dict create]
  foreach lib [lrange $liberty_files(typ) 2 end] {
    foreach master $sram_masters {
      if {[string match ${master}_* [file tail $lib]]} {
        dict set energies $master [access_energy $lib]
      }
    }
  }
  set groups {clock sequential combinational macro}
  foreach group [concat $groups pad macro_timer] {
    set group_power($group) 0.0
  }
  set handle [open $power_file w]
  foreach entry $instance_power {
    lassign $entry inst power
    set name [get_full_name $inst]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isPad] || [$master getType] eq "COVER"} {
      set group_power(pad) [expr {$group_power(pad) + $power}]
      continue
    }
    if {[$master isBlock]} {
      set group macro
      set group_power(macro_timer) [expr {$group_power(macro_timer) + $power}]
      if {$macro_model eq "access"} {
        lassign [dict get $energies [$master getName]] read_energy write_energy
        set clock_pin [get_pins $name/A_CLK]
        lassign [get_property $clock_pin activity] clock_density
        if {[sta::pin_sim_logic_value $clock_pin] in {0 1}} {
          set clock_density 0.0
        }
        lassign [get_property [get_pins $name/A_WEN] activity] - write_duty
        lassign [get_property [get_pins $name/A_REN] activity] - read_duty
        set write_share [expr {$write_duty + $read_duty > 0 ? $write_duty / ($write_duty + $read_duty) : 0.0}]
        set leakage [lindex [sta::instance_power $inst $scene] 2]
        set power [expr {$leakage + $clock_density / 2.0 * \
          ($write_share * $write_energy + (1.0 - $write_share) * $read_energy)}]
        puts [format "workload_ir: %s %.0f accesses per ms (%.0f%% writes), %.3f mW against %.3f mW from the timer" \
          $name [expr {$clock_density / 2.0 * 1e-3}] [expr {100.0 * $write_share}] [expr {$power * 1e3}] \
          [expr {[lindex [sta::instance_power $inst $scene] 3] * 1e3}]]
      }
    } elseif {[dict exists $clock_cells $name]} {
      set group clock
    } elseif {[dict exists $registers $name]} {
      set group sequential
    } else {
      set group combinational
    }
    set group_power($group) [expr {$group_power($group) + $power}]
    puts $handle "[[sta::sta_to_db_inst $inst] getName]\t$group\t$power"
  }
  close $handle

  # Report the groups
  set core_power 0.0
  foreach group $groups {
    set core_power [expr {$core_power + $group_power($group)}]
    record ${group}_mw [format %.3f [expr {$group_power($group) * 1e3}]]
    puts [format "workload_ir: %-14s %8.3f mW" $group [expr {$group_power($group) * 1e3}]]
  }
  record core_mw [format %.3f [expr {$core_power * 1e3}]]
  record macro_timer_mw [format %.3f [expr {$group_power(macro_timer) * 1e3}]]
  record pad_mw [format %.3f [expr {$group_power(pad) * 1e3}]]
  record macro_power $macro_model
  puts [format "workload_ir: core %.3f mW (SRAMs by %s), pads %.3f mW left out, SRAMs %.3f mW by the timer" \
    [expr {$core_power * 1e3}] $macro_model [expr {$group_power(pad) * 1e3}] [expr {$group_power(macro_timer) * 1e3}]]
  judge [expr {$core_power > 0}] "workload power" [format "%.2f mW, written to %s" [expr {$core_power * 1e3}] $power_file]
  if {$failures > 0} {
    finish
  }

  # Solve in a session without Liberty
  # With Liberty loaded the solver adds the timer's own instance power to
  # the power given here, so the grid is solved in a fresh session.
  set status [catch {exec env STEP=solve openroad -no_init -exit [info script] >@ stdout 2>@ stderr}]
  exit [expr {$status ? 1 : 0}]
}

# Read the database
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Take the kit's resistances
# Earlier stages saved the estimate's layer values into the database, so
# the technology LEF is read again for the sheet and via resistances that
# the sign-off IR check also uses.
set handle [open $tech_lef]
set layer ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    if {![info exists kit_resistance($layer)]} {
      set kit_resistance($layer) $ohms
    }
  }
}
close $handle
foreach layer [lsort [array names kit_resistance]] {
  [$tech findLayer $layer] setResistance $kit_resistance($layer)
}
judge [expr {[array size kit_resistance] >= 13}] "resistances" \
  "[array size kit_resistance] layers from $tech_lef (Metal1 $kit_resistance(Metal1), Via1 $kit_resistance(Via1) ohm)"

# Read the power
if {![file exists $power_file]} {
  judge 0 "instance power" "$power_file is missing"
  finish
}
set powers {}
set handle [open $power_file]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name group power
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    judge 0 "instance power" "$name of $power_file is not in $database"
    continue
  }
  lappend powers $inst $power
}
close $handle
puts "workload_ir: power of [expr {[llength $powers] / 2}] instances from $power_file"

# Check the supply pins of every powered instance
set loose 0
set loose_power 0.0
foreach {inst power} $powers {
  if {$power <= 0} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  if {"VDD" ni $nets || "VSS" ni $nets} {
    incr loose
    set loose_power [expr {$loose_power + $power}]
  }
}
judge [expr {$loose == 0}] "supply pins" [format "%d powered instances (%.3f mW) lack VDD or VSS" \
  $loose [expr {$loose_power * 1e3}]]

# Feed each rail at its supply pads
# The solver feeds a net at its block pins, which lie on the bond pads of
# the five VDD and five VSS pads.
set pad_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master getType] eq "COVER"} {
    lappend pad_boxes [$inst getBBox]
  }
}
foreach net_name {VDD VSS} {
  set sources 0
  set off_pad 0
  foreach port [[$block findNet $net_name] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        incr sources
        set on_pad 0
        foreach outline $pad_boxes {
          if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] && \
              [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
            set on_pad 1
            break
          }
        }
        if {!$on_pad} {
          incr off_pad
        }
      }
    }
  }
  judge [expr {$sources > 0 && $off_pad == 0}] "$net_name sources" "$sources pad pin shapes, $off_pad off the pads"
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Write the outline for the drop map
set handle [open $scratch/outline.tsv w]
set die [$block getDieArea]
puts $handle "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
set core [$block getCoreArea]
puts $handle "core\t[$core xMin]\t[$core yMin]\t[$core xMax]\t[$core yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $handle "macro\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[$inst getName]"
  } elseif {[$master getType] eq "PAD_POWER"} {
    puts $handle "[$master getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[$inst getName]"
  }
}
puts $handle "dbu\t$dbu"
close $handle

# Solve each rail at each scale
# The limit is 2% at 1.25 times the workload, and static drop is linear in
# the power, so each scale is held to its share of it (1.6% at 1x).
set scene [sta::cmd_scene]
foreach factor $scales {
  set total 0.0
  foreach {inst power} $powers {
    set power [expr {$power * $factor * $scale}]
    psm::set_inst_power $inst $scene $power
    set total [expr {$total + $power}]
  }
  set label [format %.2f $factor]
  set limit [expr {$limit_pct * $factor / $limit_scale}]
  puts [format "workload_ir: %.2f times the workload, %.3f mW" $factor [expr {$total * 1e3}]]
  foreach net_name {VDD VSS} {
    set stem $scratch/[string tolower $net_name]_$label
    file delete -force $stem.voltage.csv
    tee -file $stem.log [list analyze_power_grid -net $net_name -voltage_file $stem.voltage.csv]
    set handle [open $stem.log]
    set log [read $handle]
    close $handle
    if {[regexp {PSM-007[123]} $log]} {
      judge 0 "$net_name drop" "the solver found no node under the pad pins and made up its own sources"
      continue
    }
    if {![file exists $stem.voltage.csv]} {
      judge 0 "$net_name drop" "analyze_power_grid wrote no voltages"
      continue
    }

    # Find the worst pin
    set reference [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set worst -1.0
    set rows 0
    set handle [open $stem.voltage.csv]
    gets $handle
    while {[gets $handle line] >= 0} {
      lassign [split $line ,] instance terminal layer x y voltage
      incr rows
      set drop [expr {abs($voltage - $reference)}]
      if {$drop > $worst} {
        set worst $drop
        set worst_place [list $instance $x $y]
      }
    }
    close $handle
    if {$rows == 0} {
      judge 0 "$net_name drop" "$stem.voltage.csv holds no pin"
      continue
    }
    lassign $worst_place instance x y
    set percent [expr {100.0 * $worst / $supply}]
    set key [string tolower $net_name]_$label
    record ${key}_mv [format %.3f [expr {$worst * 1e3}]]
    record ${key}_pct [format %.3f $percent]
    record ${key}_at [format "%s (%.1f, %.1f um)" $instance $x $y]
    judge [expr {$percent <= $limit}] "$net_name drop" [format \
      "%.2f times: %.2f mV (%.3f%% of %.2f V) at %s (%.1f, %.1f um) over %d pins, limit %.3f%%" \
      $factor [expr {$worst * 1e3}] $percent $supply $instance $x $y $rows $limit]
  }
}
record power_scale $scale

finish
