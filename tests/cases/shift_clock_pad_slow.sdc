# Scan shift mode with a slow clock edge at the clk_core pad

source [file join [file dirname [info script]] .. .. constraints shift.sdc]

# A 3 ns edge at the pad puts about 2.4 ns into the pad cell on a falling
# edge at the slow corner, which carries the falling groups over the
# insertion limit
set_input_transition 3.0 [get_ports clk_core]
