# Scan shift mode with a slow clock edge at the clk_core pad

source [file join [file dirname [info script]] .. .. constraints shift.sdc]

# A weak board driver gives the pad a slow edge, which the pad cell passes
# about 0.5 ns later on a falling edge at the slow corner. That carries
# the falling groups over the insertion limit, since the pad cell counts
# into the insertion.
set_driving_cell -lib_cell sg13g2_buf_1 -pin X [get_ports clk_core]
