# Zapala-SRP sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the 16,156 cells of the first synthesis at the
# largest fail buffer, which replaced the planned 29,000
cells = 32400

[timing]
max_delay_ns = 10.0

# core clock: 100 MHz in func, 50 MHz in shift and capture
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_core"
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

# forwarded receive clock, asynchronous to the core
[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# host SPI clock, 25 MHz
[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# receive pins against rx_clk at the pins
[[timing.port]]
name = "rx_resp*"
modes = ["func"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = "rx_exp*"
modes = ["func"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = "rx_valid"
modes = ["func"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = "rx_pstart"
modes = ["func"]
input_ns = [1.0, 4.5]

# SPI inputs 16 ns after the SCK rising edge
[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 16.0]

# MISO due 18 ns before the capturing SCK edge
[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 18.0]

# 12 ns clock-to-out. In func each value holds two core cycles, so the
# capturing edge is 20 ns after launch. In test modes the period is 20 ns.
[[timing.port]]
name = "fail_stop"
modes = ["func", "shift", "capture"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "status*"
modes = ["func", "shift", "capture"]
output_ns = [0.0, 8.0]

# board drivers and the 10 pF load on every output
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# 2% per rail at 1.25 times the simulated power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# filled chip
[decks]
density = true

# one shift word per core cycle over the sustained workload
[[goal]]
figure = "bench_shift_rate_pct"
min = 100.0

# one log record per cycle while the compactor has work
[[goal]]
figure = "bench_record_rate_pct"
min = 100.0

# fail-stop within 12 core cycles of a failing bit at the receive pins
[[goal]]
figure = "bench_fail_stop_cycles"
max = 12.0

# outline fixed at RTL freeze: 1844.64 um square core at 52% utilization
# inside the 2570.40 um square die with pad ring and seal ring
[[goal]]
figure = "die_area_um2"
max = 6607000.0
