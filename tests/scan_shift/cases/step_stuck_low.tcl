# Stagger delay cell driven low

set block [ord::get_db_block]

# Find the delay cell of the shift step
set delay [$block findInst {u_core.u_stagger.gen_delay\[0\].u_delay.u_cell}]
if {$delay eq "NULL"} {
  error "stagger delay cell not found"
}

# Drive its input from a new tie-low cell
# The stagger cells are dont_touch, which refuses any change of their pins.
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L_LO] connect $low
$delay setDoNotTouch false
set input [$delay findITerm A]
$input disconnect
$input connect $low
puts "scan-sim: input of [$delay getName] tied low"
