# Zapala-SRP scan shift mode

# Clocks
# In test mode the receive and SPI trees take the group 0 core clock through
# u_core.u_rx_clock_mux and u_core.u_spi_clock_mux, so clk_core is the only
# clock. rx_clk and spi_sck are not used.
create_clock -name clk_core -period 20.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode pins
# Shift holds test_mode and scan_en high. The stagger unit then places the
# four group edges at 0, the delay step, 10 ns and 10 ns plus the step.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Scan inputs
# Chain k enters on rx_exp[k]. Every data input is timed against the core
# clock at its pad. Only the scan inputs reach a timed pin in shift.
# The tester drives them 5 to 8 ns after the clk_core edge at its pin, so
# that no input changes while the edge is still on its way to the receive
# registers (3.4 ns at the slow corner).
set_input_delay -clock clk_core -max 8.0 $receive_inputs
set_input_delay -clock clk_core -min 5.0 $receive_inputs
set_input_delay -clock clk_core -max 8.0 [get_ports spi_mosi]
set_input_delay -clock clk_core -min 5.0 [get_ports spi_mosi]

# Scan outputs and fail-stop
# Chain k leaves on status[k]. The test period is 20 ns, so the 12 ns
# clock-to-out is a single-cycle path.
set_output_delay -clock clk_core -max 8.0 $result_outputs
set_output_delay -clock clk_core -min 0.0 $result_outputs

# MISO leaves its rising-edge register on the group 0 clock in test mode
# and is strobed like the other outputs, 12 ns after the edge.
set_output_delay -clock clk_core -max 8.0 [get_ports spi_miso]
set_output_delay -clock clk_core -min 0.0 [get_ports spi_miso]

# Collect scan flop D pins and clock gate GATE pins
# Only cells whose SCE is held at 1 by scan_en are taken. The SRAM clock
# gates have SCE tied low and are left out.
set shift_ignored_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbp_*"] {
  if {[sta::pin_sim_logic_value [get_pins -of_objects $cell -filter "name == SCE"]] eq "1"} {
    lappend shift_ignored_pins [get_pins -of_objects $cell -filter "name == D"]
  }
}
set scan_flop_count [llength $shift_ignored_pins]
foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  if {[sta::pin_sim_logic_value [get_pins -of_objects $cell -filter "name == SCE"]] eq "1"} {
    lappend shift_ignored_pins [get_pins -of_objects $cell -filter "name == GATE"]
  }
}
puts "shift.sdc: [expr {[llength $shift_ignored_pins] - $scan_flop_count}] clock gates and $scan_flop_count scan flops with SCE held at 1"

# Cut paths to D and GATE
# With SCE at 1 a scan flop loads SCD whatever D is, and the clock gate
# passes CLK whatever GATE is, so no path to those pins is real in shift.
# tests/proofs/shift_cut.py proves both from the kit's Liberty functions.
# Scan paths into SCD, the lockup latches and the scan ports stay timed.
set_false_path -to $shift_ignored_pins
