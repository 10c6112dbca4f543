# Zapala-SRP sign-off settings shared by release 1.0 and release 1.1

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Pad Liberty at each kit corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMs
# Both macros are read from the kit's SRAM folder, as the flow reads them.
# The flow platform lacks the 1024x32 views, and its 1024x64 Liberty
# differs from the kit's in one capacitance limit.
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_1024x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Simulation models
# The kit delay cell gets a model with delay, so the shift clock step of
# groups 1 and 3 shows in simulation.
[sim]
models = ["tb/sg13g2_dlygate4sd1_1.v"]

# Power workload
# The workload run brackets its sustained stream (every channel failing, the
# log, mask and signature banks busy every cycle) with two figures, so the
# set-up over SPI is left out of the power and IR drop.
[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# Test-mode port budgets
# The locked limits time the receive and SPI pins in func only. In shift
# and capture the tester drives every data input 5 to 8 ns after the
# clk_core edge at its pin and strobes MISO like the other outputs, as the
# specification's tester timing gives.
[[timing.port]]
name = "rx_*"
modes = ["shift", "capture"]
input_ns = [5.0, 8.0]

[[timing.port]]
name = "spi_mosi"
modes = ["shift", "capture"]
input_ns = [5.0, 8.0]

[[timing.port]]
name = "spi_miso"
modes = ["shift", "capture"]
output_ns = [0.0, 8.0]

# Output pads
# The 10 pF board load lies beyond the pads' 2.1 pF Liberty limit but inside
# their delay tables.
[[timing.macro_pin]]
name = ["u_pad_fail_stop.u_cell/pad", "u_pad_status_0.u_cell/pad", "u_pad_status_1.u_cell/pad", "u_pad_status_2.u_cell/pad", "u_pad_status_3.u_cell/pad", "u_pad_spi_miso.u_cell/pad"]
reason = "the board's 10 pF load on each output pad lies inside the pad's delay tables"

# Scan
# Scan flops, stitching and lockup latches are added after synthesis. The
# scan-in and scan-out pins are functional ports that keep their wiring.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and chains are inserted after synthesis and are compared in functional mode"

# Receive crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_fifo.u_write_pointer_sync.d[*]_reg", "u_core.u_rx_fifo.enable_ack_rx", "u_core.rx_clear", "u_core.u_rx_fifo.overflow_rx"]
reason = "Gray write pointer (its register takes the name of the synchronizer's input), port acknowledge, receive reset acknowledge and overflow flag, each through a two-flop synchronizer into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_fifo.read_gray", "u_core.u_rx_fifo.read_binary[3]_reg", "u_core.rx_enable", "u_core.rx_reset_req", "u_core.u_rx_fifo.rx_overflow_reg"]
reason = "Gray read pointer (its top bit is the binary pointer's, which synthesis keeps as one register), port enable, receive reset request and the core's overflow flag (the overflow acknowledge), each through a two-flop synchronizer into rx_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_fifo.gen_entry*.word"]
reason = "FIFO words are read only at entries that the synchronized write pointer covers"

# SPI crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.req_toggle"]
reason = "request toggle through a two-flop synchronizer into the core"

[[crossing]]
scheme = "qualified"
from = ["u_core.req_write", "u_core.req_addr", "u_core.req_wdata"]
reason = "request fields load before the toggle changes and hold until the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.ack_toggle", "u_core.status_byte"]
reason = "acknowledge toggle and status bits, each through a two-flop synchronizer into spi_sck"

[[crossing]]
scheme = "qualified"
from = ["u_core.ack_result", "u_core.ack_rdata"]
reason = "result and read data hold from the acknowledge until the next request and are taken only after the synchronized acknowledge"

# Chip reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous chip reset, released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and rst_n is held high while the core clock runs"
