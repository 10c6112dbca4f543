# Hand-off views of one corner

source $::env(DESIGN_DIR)/setup.tcl
set_thread_count $thread_count

set corner $::env(HANDOFF_CORNER)
set database $::env(HANDOFF_DATABASE)
set handoff_dir $::env(HANDOFF_DIR)
if {$corner ni $corners} {
  error "handoff_views: unknown corner $corner"
}
set spef $handoff_dir/${design}_$corner.spef
foreach path [list $database $spef] {
  if {![file exists $path]} {
    error "handoff_views: $path is missing"
  }
}

# Load one corner
# With several corners loaded, a timing model takes the slow corner's
# clock-to-output at the fast corner too, so each corner has a session.
foreach lib $liberty_files($corner) {
  read_liberty $lib
}
read_db $database

# Measure the board driver's edge at the inputs
# This runs in a session of its own, since a driving cell once set cannot
# be taken back.
if {[info exists ::env(HANDOFF_STEP)] && $::env(HANDOFF_STEP) eq "slew"} {
  read_sdc constraints/func.sdc
  read_spef $spef
  set port [get_ports clk_core]
  puts "handoff_views: input slew [get_property $port slew_max_rise] [get_property $port slew_max_fall]"
  exit
}
set measure [exec env HANDOFF_STEP=slew openroad -no_init -exit [info script] 2>@ stderr]
if {![regexp {handoff_views: input slew (\S+) (\S+)} $measure -> rise_slew fall_slew]} {
  error "handoff_views: no input slew in\n$measure"
}
puts "handoff_views: read $database at the $corner corner, board driver edge $rise_slew ns rising, $fall_slew ns falling"

# Write the corner-free views once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
  puts "handoff_views: wrote $handoff_dir/$design.lef"

  # Leave out the physical cells
  # I/O fillers, corners and bond pads have no Liberty cell, and a netlist
  # reader would find them undefined. Row fill has no signal pin.
  set physical_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 || [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical_masters [$master getName]
    }
  }
  set physical_masters [lsort -unique $physical_masters]
  write_verilog -remove_cells $physical_masters $handoff_dir/$design.v
  puts "handoff_views: wrote $handoff_dir/$design.v without [join $physical_masters {, }]"
}

# Read the functional constraints without the board drivers
# write_timing_model would count the board driver's delay into every input
# arc, so set_driving_cell is skipped while the constraints are read and
# the inputs take the driver's edge alone. Input constraints in the model
# are single values, taken at that edge. The board load stays, since
# output arcs are tables over the load anyway.
foreach command {::set_driving_cell ::sta::set_driving_cell} {
  rename $command ${command}_kept
  proc $command {args} {}
}
read_sdc constraints/func.sdc
foreach command {::set_driving_cell ::sta::set_driving_cell} {
  rename $command {}
  rename ${command}_kept $command
}
set_input_transition -rise $rise_slew [all_inputs]
set_input_transition -fall $fall_slew [all_inputs]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# Read the parasitics after the constraints
# A load set after the parasitics is timed on the old net model until
# the parasitics are read again.
read_spef $spef
puts "handoff_views: read $spef"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the timing model
write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
puts "handoff_views: wrote $handoff_dir/${design}_$corner.lib"
