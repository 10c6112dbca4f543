# Hand-off read back in OpenSTA

set handoff_dir $::env(HANDOFF_DIR)
set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : ""}]
set libraries $::env(HANDOFF_LIBERTY)
set label $::env(HANDOFF_LABEL)

proc emit {args} {
  puts "READBACK [join $args \t]"
}

foreach lib $libraries {
  read_liberty $lib
}

# Time the chip's own Liberty
# A one-instance card top links the timing model, and the functional
# constraints time its ports as they time the netlist's.
if {$mode eq ""} {
  set model $handoff_dir/${design}_$corner.lib
  read_liberty $model
  set cell [get_lib_cells ${design}_$corner/$design]
  set pins [get_lib_pins -of_objects $cell]
  emit liberty $corner pins [llength $pins] arcs [llength [$cell timing_arc_sets]] file $model

  # Write and link the card top
  set ports {}
  set connections {}
  foreach pin $pins {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict set widths $bus [expr {max([dict exists $widths $bus] ? [dict get $widths $bus] : 0, $bit + 1)}]
      dict set directions $bus [get_property $pin direction]
    } else {
      dict set widths $name 0
      dict set directions $name [get_property $pin direction]
    }
  }
  set top $handoff_dir/readback/card_$corner.v
  set handle [open $top w]
  puts $handle "module card ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $handle "  [dict get $directions $name] $range$name;"
  }
  set connections [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}]
  puts $handle "  $design u_chip ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $top
  link_design card
  read_sdc $handoff_dir/func.sdc
  set_propagated_clock [all_clocks]
  emit model_setup $corner [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]
  emit model_hold $corner [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]
  foreach port {status[0] fail_stop spi_miso} {
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
    emit model_output $corner $port [format %.3f [get_property $path slack]]
  }
  foreach port {rx_exp[0] rx_resp[23] spi_mosi} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
    emit model_input $corner $port [format %.3f [get_property $path slack]]
  }
  exit
}

# Time the netlist with its parasitics
# The clocks are propagated after the constraints, and the parasitics are
# read last, as the sign-off timing reads them.
read_verilog $handoff_dir/$design.v
link_design $design
read_sdc $handoff_dir/$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $handoff_dir/${design}_$corner.spef

# Count the loaded nets without parasitics
# Unconnected outputs and the clock tree's dummy loads drive nothing, and
# a port's net joins its bond pad to the pad cell without a wire.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set loaded 0
set ports 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[string first / $name] < 0} {
    incr ports
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded
    if {$loaded <= 3} {
      puts "readback: no parasitics on the loaded net of $name"
    }
  }
}
emit annotation $label $mode $corner loaded_unannotated $loaded port_nets $ports
if {$loaded > 0} {
  puts "FAIL parasitics: $loaded loaded nets of the netlist have no parasitics in ${design}_$corner.spef"
  exit 1
}
emit setup $label $mode $corner [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]
emit hold $label $mode $corner [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]
if {$mode eq "func"} {
  foreach port {status[0] fail_stop spi_miso} {
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
    emit netlist_output $label $corner $port [format %.3f [get_property $path slack]]
  }
  foreach port {rx_exp[0] rx_resp[23] spi_mosi} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
    emit netlist_input $label $corner $port [format %.3f [get_property $path slack]]
  }
}
report_checks -path_delay max -digits 3 -format end -group_path_count 3
report_checks -path_delay min -digits 3 -format end -group_path_count 3
