# Zapala-SRP block settings

set design zapala_srp
set core_module srp_core

# Kit and platform folders
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Standard-cell Liberty
# The sign-off times with the flow platform's copy of the standard-cell
# Liberty, which differs from the kit's newer one by up to 0.29 ns on a
# long path, so every stage reads that copy too.
set stdcell_lib_dir $platform_dir/lib
set io_lib_dir $kit_dir/sg13g2_io/lib
set sram_dir $kit_dir/sg13g2_sram

# Wire parasitics for placement, clock tree and global-route estimates
set rc_file $::env(DESIGN_DIR)/rc.tcl

# Memories
# Both views come from the kit's SRAM folder, because the platform folder
# lacks the 1024x32 macro.
set sram_masters {
  RM_IHPSG13_1P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x64_c2_bm_bist
}

# Corners
set corners {slow typ fast}
set corner_suffix(slow,stdcell) slow_1p08V_125C
set corner_suffix(slow,io) slow_1p08V_3p0V_125C
set corner_suffix(slow,sram) slow_1p08V_125C
set corner_suffix(typ,stdcell) typ_1p20V_25C
set corner_suffix(typ,io) typ_1p2V_3p3V_25C
set corner_suffix(typ,sram) typ_1p20V_25C
set corner_suffix(fast,stdcell) fast_1p32V_m40C
set corner_suffix(fast,io) fast_1p32V_3p6V_m40C
set corner_suffix(fast,sram) fast_1p32V_m55C

foreach corner $corners {
  set liberty_files($corner) [list \
    $stdcell_lib_dir/sg13g2_stdcell_$corner_suffix($corner,stdcell).lib \
    $io_lib_dir/sg13g2_io_$corner_suffix($corner,io).lib]
  foreach master $sram_masters {
    lappend liberty_files($corner) $sram_dir/lib/${master}_$corner_suffix($corner,sram).lib
  }
}

# Physical views
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set lef_files [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters {
  lappend lef_files $sram_dir/lef/$master.lef
}

# Synthesis
set abc_period_ps 10000
set abc_driver_cell sg13g2_buf_4
set abc_load_ff 6.0
set abc_script_style nf
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Cells kept out of every stage
# Clock gates are placed only by the RTL's wrapper, and the pad cells only
# by the pad wrappers. The smallest delay cell is kept for the stagger
# step, because the bench's model gives every instance of it the step's
# delay, and a hold buffer of that cell would carry the step too.
set dont_use_cells {
  sg13g2_IOPad*
  sg13g2_dlygate4sd1_1
  sg13g2_Corner
  sg13g2_Filler*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
}

# Cells kept out of synthesis only
# Scan flops arrive with the scan swap, and the delay cells only through
# the stagger unit's wrapper or hold repair.
set synth_dont_use_cells {
  sg13g2_dfrbpq_1
  sg13g2_dfrbpq_2
  sg13g2_sdfbbp_1
  sg13g2_sdfrbp_1
  sg13g2_sdfrbp_2
  sg13g2_sdfrbpq_1
  sg13g2_sdfrbpq_2
  sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd3_1
}

# Floorplan
set core_utilization 0.52
set site CoreSite
set row_height 3.78
set site_width 0.48

# Pad ring
set pad_depth 180.0
set bondpad_master bondpad_70x70
set bondpad_size 70.0
set sealring_offset 70.0
set corner_master sg13g2_Corner
set io_filler_masters {
  sg13g2_Filler10000
  sg13g2_Filler4000
  sg13g2_Filler2000
  sg13g2_Filler1000
  sg13g2_Filler400
  sg13g2_Filler200
}

# Core ring
# Rings wider than 5 um on TopMetal2 need 5 um to a parallel neighbour
# (TM2.bR), so the pair is spaced by exactly that.
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 5.0
set ring_pad_clearance 10.0

# Macro keep-outs
set macro_halo_pin_edge 20.0
set macro_halo_other_edge 10.0
set macro_edge_band 60.0

# Mask cluster position
# Its west edge sits 96 um into the core, which leaves the receive band
# (86 um of rows) west of its halo. Between its halo and the log banks'
# pin halo, a 70 um band joins the rows south-west of the cluster to the
# logic above the log banks: with 10 um, the cells that placement put
# there reached the rest through one gap, which overflowed by 1,357.
set mask_cluster_west 96.0
set mask_log_gap 70.0

# Routing
# Metal1 carries only cell pins and rails, so global routing starts at Metal2.
set min_routing_layer Metal2
set max_routing_layer Metal5

# Placement
# At 0.70 the placer keeps the logic closer together: global-route overflow
# at placement fell from 477 to 63 and wire from 2.73 to 2.65 m against
# 0.60, on the same floorplan (r09).
set place_density 0.70
set receive_band_gap 10.08
set receive_band_height 1500.0
set place_timing_driven 1
set place_repair_timing 1
set max_fanout 8
set pad_buffer_cell sg13g2_buf_8
# Spare cells
# Each cluster holds these cells by kind, with a spare scan flop in the
# clusters that serve as flop sites. Four tie-low cells keep the 26 spare
# inputs of a cluster within the fanout limit. The kind is part of every spare's
# name, so that later stages find them and check their masters.
set spare_cluster_count 48
set spare_core_flops 28
set spare_rx_flops 2
set spare_spi_flops 2
set spare_cells {
  tielo  sg13g2_tielo          4
  tiehi  sg13g2_tiehi          1
  nand2  sg13g2_nand2_1        2
  nor2   sg13g2_nor2_1         2
  inv    sg13g2_inv_1          2
  aoi21  sg13g2_a21oi_1        1
  oai21  sg13g2_o21ai_1        1
  mux2   sg13g2_mux2_1         1
  xor2   sg13g2_xor2_1         1
  and2   sg13g2_and2_1         1
  buf4   sg13g2_buf_4          1
  delay  sg13g2_dlygate4sd2_1  1
  diode  sg13g2_antennanp      2
}
set spare_flop_master sg13g2_sdfrbp_1
# Runs repeat exactly only at one thread count: 8 unless THREAD_COUNT is set
set thread_count 8
if {[info exists ::env(THREAD_COUNT)] && $::env(THREAD_COUNT) ne ""} {
  set thread_count $::env(THREAD_COUNT)
}
