# Mask S2 clock gate with an inverted test pin

set block [ord::get_db_block]

# Find the clock gate of the mask unit's S2 register
set gate [$block findInst u_core.u_mask.u_s2_gate.u_cell]
if {$gate eq "NULL"} {
  error "S2 clock gate not found"
}

# Put an inverter between scan_en and SCE
set test_pin [$gate findITerm SCE]
set scan_net [$test_pin getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] scan_case_inverter]
set inverted [odb::dbNet_create $block scan_case_inverted]
[$inverter findITerm A] connect $scan_net
[$inverter findITerm Y] connect $inverted
$test_pin disconnect
$test_pin connect $inverted
puts "scan-sim: SCE of [$gate getName] inverted"
