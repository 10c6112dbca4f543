# Release 1.1 ECO antenna repair

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib_dir eco_common.tcl]

set input $::env(ECO_INPUT)
set antenna_diode sg13g2_antennanp
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

eco_load $input
source $rc_file
set_signal_layers
set block [ord::get_db_block]

# Count what is left to do
set open_nets [eco_open_nets $input]
set antenna_nets [check_antennas]
check_antennas -report_file $report_dir/eco_antennas.txt
set channel [open $report_dir/eco_antenna_count.txt w]
puts $channel "antenna nets $antenna_nets"
close $channel
if {$antenna_nets == 0 && [llength $open_nets] == 0} {
  puts "release_eco_antenna: no antenna net and no open net"
  exit
}

# Add diodes where the routed wires break the antenna rule
# The repair reads the detailed wires, since this session has no global
# routes. Every net that gains a diode loses its wire and is routed again
# with the others held.
remove_fillers
set pins_before [net_pins]
if {$antenna_nets > 0} {
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
}
set unwired [eco_unwire_open_nets $input]
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend unwired $name
  }
}
filler_placement $filler_cells
global_connect
save_stage 6_eco_edit
puts "release_eco_antenna: $antenna_nets antenna nets, [llength $open_nets] open nets, [llength [lsort -unique $unwired]] nets to route again"
