# Hand-off views

source [file join [file dirname [info script]] common.tcl]

# Override the thread count
if {[info exists ::env(THREAD_COUNT)] && $::env(THREAD_COUNT) ne ""} {
  set_thread_count $::env(THREAD_COUNT)
}

# One corner and one mode per session
# With several corners loaded, a timing view gets the slow corner's
# clock-to-output at the fast corner too, which hides hold misses.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
if {$corner ni $corners} {
  error "views: unknown corner $corner"
}
set view_dir $out_dir/views
file mkdir $view_dir

load_stage 6_final $corner
source $rc_file
set ::clock_tree_built 1
read_constraints $mode

# Write the constraints as read
write_sdc -no_timestamp -digits 4 $view_dir/${design}_$mode.sdc
puts "views: wrote $view_dir/${design}_$mode.sdc"
if {$mode ne "func"} {
  exit
}

# Write the corner-free views once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "views: wrote $view_dir/$design.lef"
  set physical_cells {}
  foreach cell [get_lib_cells {*/sg13g2_fill_* */sg13g2_Filler* */sg13g2_Corner}] {
    lappend physical_cells [get_name $cell]
  }
  write_verilog -remove_cells [lsort -unique $physical_cells] $view_dir/$design.v
  puts "views: wrote $view_dir/$design.v"
}

# Extract parasitics
# The platform has one set of extraction rules, so every corner reads the
# same wire RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef
puts "views: wrote $view_dir/${design}_$corner.spef"

# Write the timing model
report_to views_timing_$corner.txt {
  puts "Final, func mode, $corner corner, extracted parasitics"
  report_wns -digits 3
  report_tns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
puts "views: wrote $view_dir/${design}_$corner.lib"
