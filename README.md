# Zapala-SRP

Zapala-SRP is the scan-response compactor and fail logger of a tester's
digital channel card, in IHP SG13G2. It takes the scan-out responses of 24
device-under-test channels with their expected values at 100 Mb/s on a
forwarded clock, masks and compares them at 100 MHz, compacts them into eight
MISR signatures per pattern, and logs one 32-bit record for every failing
channel into ping-pong SRAM banks, with per-channel statistics and a fail-stop
output. A host reads and configures it over SPI. The chip has an 80-pad ring,
eight SRAM macros and four staggered scan shift groups. From release 2.0 it
carries spare cells for changes in the metal layers alone.

![routed chip of release 2.0](runs/routed.png)

The routed chip of release 2.0 (run r35): the signature banks along the
north edge, the four mask banks in the centre-west around their capture
channel, the receive band west of them, the log banks in the south-east
and the logic between them. `runs/placed.png` and `runs/spares.png` show
the placed chip with its 48 spare cell clusters as numbered squares.

## Releases

| Release | Commit | Run | What it is | Sign-off |
|---|---|---|---|---|
| 2.0 | c1f3901 | r35 | new base layers: release 1.1's function in the RTL, spare cells for metal-only changes, clock insertion within 3.5 ns of the pad | SIGNOFF OPEN, `top_layer` tool row only |
| 1.1 | c7bd975 | r27 | ECO on release 1.0's layers: every memory keeps its contents through test mode | SIGNOFF OPEN, `top_layer` tool row only |
| 1.0 | e6982a3 | r19 | the first full chip | SIGNOFF OPEN, `top_layer` tool row only |

Each release rebuilds from its own commit in an empty build folder: `make
signoff` for releases 1.0 and 2.0, and for release 1.1 `make eco-flow` (its
layout) or `make signoff` (both releases' sign-off and own checks).
`doc/releases.rst` describes each release and the repeatability of the
runs. Release 1.1's ECO scripts, patch and configuration are kept in
`releases/1.1/` with the paths they have at c7bd975, where they run; they
are outside this build and CI.

## Targets and results

Release 2.0 figures come from run r35, one `make signoff
SIGNOFF_ARGS=--record` of c1f3901 from a clean clone and an empty build
folder at eight threads, and from CI. Clock figures are the project's
clock report on the final database with extracted parasitics, at the slow
corner unless named; insertion counts from the `clk_core` pad, the pad
cell included, to the late arrival at the latest flop.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 100 MHz, setup met at every corner | worst setup +1.220 ns at sign-off (every mode and corner, extracted parasitics, 5% OCV) | r35 |
| Hold | met at every corner in every mode | worst hold +0.006 ns at sign-off: the receive input `rx_exp[18]` into its capture register, against `rx_clk` at its pin, func at the slow corner; +0.030 ns at the fast corner, +0.045 ns in shift and capture | r35 |
| Clock insertion | at most 3.5 ns from the pad, every group in every mode | largest 3.342 ns: group 3 in shift, which takes the falling edge and the step. Shift: g0 2.283, g1 2.434, g2 3.044, g3 3.342, receive 2.517, SPI 2.555; capture: g2 3.044, g3 3.089; func: 2.283 at most. At the fast corner 1.472 ns at most. The pad cell takes 0.139 ns rising and 0.820 ns falling of it | r35 |
| Clock skew | at most 0.7 ns over all core flops in func, and within each group in shift and capture | func: 0.447 ns over the 4,880 core flops (0.239 ns at the fast corner); shift and capture: 0.368 ns at most within a group (g1) | r35 |
| Memories in test mode | every macro idle while `test_mode` is high | bench test-mode run passes on the RTL and fails on two sign-off faults that put `scan_en` back in a wrapper's enable (`faults` 2 of 2); `make test-mode-inhibit` holds 32 pins at 0 on 8 macros and their clock gates, and fails its bad input; scan simulation with the macros watched passes | r35 |
| Shift rate, record rate, fail-stop latency | one word and one record per cycle, at most 12 core cycles | 100%, 100%, 11.05 cycles (bench) | r35, CI |
| Instances | at most 32,400 | 16,159 at synthesis; 25,200 standard cells and 992 spare cells on the finished chip, fill left out; the sign-off size check counts 14,738 | r35 |
| Spare cells | about 40 clusters of about 15 cells, about 32 flops; gates and diodes within 200 um, flops within 400 um of every logic cell | 48 clusters, 992 cells (32 flops: 28 on the shift groups, 2 on `rx_clk`, 2 on `spi_sck`); worst 192.5 um to a gate, 176.0 um to a diode, 324.3 um to a flop (`make spare-coverage`, final database); 10,654 um2, 1.8% of the cell area | r35 |
| Core and die | 52% at the floorplan, die at most 6,607,000 um2 | 52.09% at the floorplan; core 1844.64 um square, die 2570.40 um square; 58% after detailed routing | r35 |
| Scan chains | four, within 2% | 1,381, 1,381, 1,382 and 1,379 flops with the 32 spare flops, 0.22% apart | r35 |
| `test_mode` tree | repaired like `scan_en` | widest net fanout 20 before, 8 after; worst slew 2.152 ns (Liberty limit 2.507 ns) at placement | development build at 665c4d2 |
| Clock detours | none | 0 of 1,736 clock nets over the bound on the global routes and on the routed chip | r35 |
| Global route | no overflow | 0 overflow, 2.90 m of global routes | r35 |
| Detailed route, antennas, DRC, LVS | clean | 0 router violations, 0 antenna nets (one gate upsized for its antenna ratio), sign-off antenna 1 of 1, DRC 3 of 3, LVS 24 of 24; 2.33 m of wire | r35 |
| Power and IR drop | limits of the specification | 54.47 mW at sign-off; the workload check's core power 61.85 mW in func and 74.53 mW in shift, static drop at 1.25 times the shift workload 0.877% on VDD and 0.738% on VSS (limit 2%) | r35 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.76% lines, 99.15% branches; 29 of 30 and 17 of 20, the survivors proved equivalent (`make mutant-proofs`) | CI |

## Building and testing

The project needs Yosys with `read_slang`, OpenROAD, Verilator, KLayout,
Python 3, SymbiYosys and the machine's `signoff` command, which is the
project's sign-off. Only a run that ends in SIGNOFF PASS is signed off.

| Command | Result |
|---|---|
| `make ci` | the test command, which `.ci/run` calls after installing its packages: the sign-off command's function checks (lock, design, bench, coverage, mutants), the mutant proofs and their bad runs, the flow to placement with its own checks and their bad inputs, the early constraint checks, the floorplan and scan target check (spares counted), the shift-mode proof and the document check |
| `make synth` to `make finish`, `make views` | the flow one stage at a time, each saving a database under `build/zapala_srp/` and running again only when an input's content changes |
| `make signoff` | the chip from a clean checkout, the sign-off run and the project's own checks |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty, netlist, SPEF, SDC, pinout and IR reports, each read back |
| `make release` | after `make handoff`: the sign-off command with its release bars |
| `make spare-coverage` | spares by kind and clock, and the distance from each unit's logic to the nearest spare of each kind |
| `make test-mode-inhibit` | every macro enable and SRAM clock gate held at 0 by `test_mode` |
| `make release-sources` | `rtl/` against release 1.1's patched RTL, file for file, with the release 2.0 step cell |
| `make layout-checks-bad` | the bad inputs of the layout checks |
| `make checksums` | the checksum of every stage's database |

After the sign-off command, `make signoff` runs the project's own checks:
the scan shift simulation (macros watched whenever `test_mode` is high),
the four-state reset simulation, clock insertion and skew by group,
TopMetal2 spacing, power and IR drop of the func and shift workloads, chain
balance, signal layers, clock detours, spare coverage, the test-mode
inhibit with its bad input and the RTL against release 1.1's. The signal
layer check stands in for the sign-off routing check's `top_layer` item
(below).

## Closed and open

Figures from the runs named. Run r35 built commit c1f3901. Later commits
change documents, keep release 1.1's ECO scripts in `releases/1.1/` and let
`make handoff` name the newest run of record (r35's hand-off named it
explicitly); this README's commit holds every script that made the
figures.

Closed:

- Release 2.0 is laid out and has its run of record: r35 ended SIGNOFF
  OPEN with 29 checks passed and only the routing check's `top_layer` item
  open (the `tool:` row below), and every own check of `make signoff`
  passed. It is not signed off while that row stands.
- Clock insertion counts from the `clk_core` pad: the clock report and the
  tree stage's report judge the late arrival at the latest flop of each
  group, in every mode and at both corners, with the pad cell included and
  the board driver left out. Every group is within 3.5 ns (group 3 in
  shift 3.342 ns, r35). The report fails on release 2.0's tree before the
  change (r32: groups 1 to 3 at 3.674 to 4.402 ns in shift) and on the bad
  input of `make layout-checks-bad`, a weak board driver (g3 4.123 ns on
  r34's tree). The shift step is the smallest kit delay cell, as the
  specification sizes it to what the limit allows (section Stagger unit);
  `runs/r35_clock_insertion.rst` gives the changes and their figures.
- Release 1.1's function is in the RTL and bench. `rtl/` equals release
  1.1's patched RTL file for file but for the shift step's delay cell
  (`make release-sources`, with its bad input), and the bench adds a mask
  bank read in capture. Two sign-off faults put `scan_en` back in a log
  bank's and in the mask banks' enable, and the bench's test-mode run fails
  on both (`faults`, 2 of 2, r35).
- The capture constraints hold every macro's `A_CLK` at 0, so the 320
  capture registers that take `A_DOUT` are no longer unconstrained. The
  placed-design check excuses an endpoint only when every startpoint of its
  fan-in is a clock pin that the mode holds, and fails on both bad inputs
  (case analysis removed: 320 endpoints; two macros held: 192).
- The `test_mode` tree is repaired for fanout, slew and capacitance at
  placement, like `scan_en`.
- Spare cells: 48 clusters and 992 cells, placed after global placement
  and before scan stitching, counted apart in every stage's report, kept by
  name to the finished chip, covered within the targets, and stitched into
  the chains. The coverage check fails with one cluster removed, and the
  floorplan and scan target check in CI fails on a database without
  spares.
- Antenna repair: each round reroutes the nets of every cell that its
  legalization moved, and a gate that the diodes cannot protect is
  upsized (r35: one buffer).
- The global-route stage measures every clock net's guides against the
  detour bound and stops before detailed routing if one is over it.
- Review rows S1 to S9, D6, G2 and G4 (`doc/design_review.rst`).
- `make ci` passes in a clean clone with an empty HOME.

Open:

- The routing check's `top_layer` item (`tool:` row in `signoff/pending`,
  signoff 1.6d, tried again on r35): the command counts the 64 port pins
  on the bond pads' TopMetal2 as signal nets above Metal5. `make
  signal-layers` stands in.
- `make release` on r35 (the sign-off command with its release bars):
  SIGNOFF FAIL, 30 checks passed, the record check among them, and the
  routing check failed on the same `top_layer` item, which the release bars
  do not leave open.
- Global routing can still send a clock net round a macro. No setting of
  this OpenROAD's global router was found that routes the clock nets first
  and keeps them while the signal nets are routed: clock layer ranges,
  clock alpha, the critical-net share, incremental rounds, routing segments
  read back and temporary blockages along the clock routes were tried, and
  the last left 25 to 45 times the overflow. The stage's detour stop and
  `make clock-detours` on the routed chip stand in.
- Estimates against extraction (`estimate_compare` in `signoff/pending`):
  the closure aim of 0.05 ns is missed; the last figures are release 1.0's
  (r26).
- Worst hold at sign-off is +0.006 ns, on the receive inputs at the slow
  corner in func (r35), against +0.044 ns in release 1.1. The kit's newer
  standard-cell Liberty reads -0.009 ns there (`make handoff`, r35); the
  flow and the sign-off read the platform's copy.
- The mutant-proof conditions hold only with `scan_en` low, and
  `host_regs` is proved on one clock.
- Review rows G1 and G3 apply to the next metal-only ECO.
