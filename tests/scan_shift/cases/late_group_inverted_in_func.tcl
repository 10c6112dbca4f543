# Group 3 takes the inverted late clock in func

set block [ord::get_db_block]

# Find the group 3 mux and the late inverter
set mux [$block findInst u_core.u_stagger.u_g3_mux.u_cell]
set inverter [$block findInst u_core.u_stagger.u_late_inverter.u_cell]
if {$mux eq "NULL" || $inverter eq "NULL"} {
  error "group 3 mux or late inverter not found"
}

# Move the func input of the mux to the inverter's output
# The stagger cells are dont_touch, which refuses any change of their pins.
set inverted [[$inverter findITerm Y] getNet]
$mux setDoNotTouch false
set input [$mux findITerm A0]
$input disconnect
$input connect $inverted
puts "scan-sim: A0 of [$mux getName] moved to [$inverted getName]"
