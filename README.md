# Zapala-SRP

Zapala-SRP is the scan-response compactor and fail logger of a tester's
digital channel card, in IHP SG13G2. It takes the scan-out responses of 24
device-under-test channels with their expected values at 100 Mb/s on a
forwarded clock, masks and compares them at 100 MHz, compacts them into eight
MISR signatures per pattern, and logs one 32-bit record for every failing
channel into ping-pong SRAM banks, with per-channel statistics and a fail-stop
output. A host reads and configures it over SPI. The chip has an 80-pad ring,
eight SRAM macros and four staggered scan shift groups.

![routed chip](runs/routed.png)

The picture shows the routed chip of run r15 (routing layers over the cell
outlines, before fill): the two signature banks along the north edge with
their pins facing south, the four mask banks in the centre-west with their
pins facing one channel, the receive logic in the band west of them, the
log banks in the south-east and the logic between them.

## Targets and results

Figures come from run r15 (commit 3258d90, `make signoff`), the sign-off
command's run on the routed, filled and sealed chip at every mode and
corner, unless a row names another run. r15 redid the finish stage and
every check on the build of r14 (commit 2eee8ea, from an empty build
folder), whose earlier stages had the same inputs. The design is not
signed off: the run ended SIGNOFF OPEN, with clock slew and the routing
check's `top_layer` item open, and the project's clock report fails on
core skew. Each is listed in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 100 MHz, setup met at every corner | worst setup +0.218 ns (func, slow); 45,049 timed endpoints | r15 |
| Hold | met at every corner in every mode | worst hold +0.029 ns (fast) | r15 |
| Slew, capacitance, antennas | the kit's limits | 0 pins over, 0 antenna nets | r15 |
| Shift rate | one word per core cycle | 100% (`bench_shift_rate_pct`) | r15 bench |
| Record rate | one record per cycle with work | 100% (`bench_record_rate_pct`) | r15 bench |
| Fail-stop latency | at most 12 core cycles | 11.05 cycles (`bench_fail_stop_cycles`) | r15 bench |
| Instances | 16,156 planned (first synthesis at depth 30), at most 32,400 | 16,156 at synthesis, 24,912 placed | r15 |
| `FAIL_BUFFER_DEPTH` | 12 to 30, the top of the range | 30 | r01 |
| Core and die | 52% at the floorplan, square core, die at most 6,607,000 um2 | core 1844.64 um square, die 2570.40 um square (6,606,956 um2), 57.7% placed and routed | r15 |
| Scan chains | four, within 2% | 1371 to 1374 flops, 0.22% apart | r13 |
| Global route | no overflow | 0 overflow after the clock tree | r14 |
| Detailed route and ECO | clean | 0 router violations after the route and ECO stages | r14 |
| Insertion delay, skew | 3.5 ns from the pad, 0.7 ns | latest flop 2.647 ns from the clock pad's core-side pin at the slow corner; core skew 0.746 ns at slow (missed) and 0.415 ns at fast; every group within 0.7 ns (own clock report, extracted) | r15 |
| Port registers, clock slew | sign-off clocks check | port skew met; clock slew 201.7 ps at 26 clock pins at the typical corner (limit 150 ps) | r15 |
| Power, IR drop | 1.6% at the simulated power | 55.7 mW over the sustained window of the workload run (37,564 to 77,594 ns); static drop 0.478% | r15 |
| Workload IR | 2% at 1.25 times the heavier workload | shift 74.0 mW, VDD 0.798% and VSS 0.718% at 1.25 times (heavier); func 63.1 mW with SRAM power by access, VDD 0.641% at 1.25 times (own check, `make workload-ir`) | r15 |
| DRC, LVS | clean | 0 markers; LVS 24 of 24 | r15 |
| Coverage | 90% lines and branches | 99.8% lines, 99.2% branches, in CI | r15 |
| Mutants | caught | 28 of 30 in the general draw, 17 of 20 in control logic | r15 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the sign-off command's function checks, the flow through
placement with its own checks, the early constraint checks on the placed
database, the floorplan and scan target check, the shift-mode proof and the
document check. The stages can be run one at a time:

| Command | Result |
|---|---|
| `make synth` | `build/zapala_srp/1_synth.v` and the cell, unit and group counts |
| `make floorplan` | `2_floorplan.odb`: pads, macros, power grid, scan flops |
| `make place` | `3_place.odb`: placement, scan chains, repair, reports, picture |
| `make groute` | `4_groute.odb`: global route and its timing |
| `make cts` | `5_cts.odb`: clock tree and repair in all three modes |
| `make route-global` | `5_route_global.odb`: antenna diodes at the SRAMs, global route, repair on its parasitics, row fill |
| `make route` | `6_route.odb`: detailed route with antenna repair |
| `make eco` | `6_eco.odb`: setup, hold, slew and capacitance repaired in every mode on extracted parasitics, routed again |
| `make finish`, `make views` | filled and sealed GDS with row-fill check, views of each corner and mode |
| `make handoff` | after `make signoff`: the hand-off folder with GDS, LEF, Liberty, netlist, SPEF, SDC, pinout and IR reports, each read back |
| `make signoff` | the whole chip from a clean checkout, the sign-off run and the project's own checks |
| `make ci` | the checks above |

Each stage saves its database under `build/zapala_srp/` and runs again only
when the content of one of its inputs changes.

The project needs these installed tools: Yosys with `read_slang`, OpenROAD,
Verilator, KLayout, Python 3 and the `signoff` command, which is the
project's sign-off. Only a run that ends in SIGNOFF PASS is signed off.

`make signoff` runs the flow to the hand-off views (stages that are up to
date are kept), then `signoff run` on every mode and corner, and then the
project's own checks: the scan shift simulation, the four-state reset
simulation, clock insertion and skew by group and corner with clock slew,
TopMetal2 spacing, power and IR drop of the func and shift workloads, chain balance and the signal
layer check. Each own check has a bad input that it is seen to reject
(`make layout-checks-bad`, `make scan-sim-bad`, `make reset-sim-bad`).
`make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

The chip is one flat level with no hardened partitions, so flat timing
across a hierarchy of blocks does not apply: the sign-off timing is already
the flat timing of the whole chip.

The signal layer check (`make signal-layers`) stands in for the sign-off
routing check's `top_layer` item, which counts the 64 port pins on the bond
pads' TopMetal2 as signal nets above Metal5; it is listed as a `tool:` row
in `signoff/pending`.

## RTL freeze

The RTL is frozen from the first sign-off runs of the routed chip (r09 to
r13). A later RTL change needs a reason from a report, a review row or a
failing test, named in its commit and in the record of the run that shows
its effect.

## Documents

- `doc/specification.rst`: the chip, its floorplan, clocking, resets, test
  protocol, pinout and derived sizes.
- `doc/interface.rst`: ports, SPI frames, registers, memory map and the
  outcome of every collision.
- `doc/design_review.rst`: the faults found in the plan and what covers each.
- `doc/integration.rst`: supplies, reset, clocks, board and tester timing,
  chains, power and IR by workload, for the card designer and the test floor.
- `runs/`: the table of runs and a record of each run that decided something.

## Closed and open

Closed on this commit:

- The full-size chip runs from RTL to a routed, filled and sealed GDS with
  hand-off views in one `make signoff`, with the routed ECO stage (`make
  eco`) between detailed route and finish. The sign-off command judges it
  in every mode and at every corner (r15). Passed: lock, design, bench,
  coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, antenna, power, ir, drc, lvs, parasitics,
  corners, slack, electrical, sdc, constrained, exceptions and goals.
- The project's own checks on r15: scan shift simulation, four-state reset
  simulation, TopMetal2 spacing, workload IR (shift and func), chain
  balance and signal layers pass.
- `make handoff` collects and reads back the hand-off views of the judged
  database; on r15 the hand-off netlist, SPEF and SDC gave exactly the
  sign-off slack in every mode at the slow and fast corners.
- The RTL is frozen (see above).
- `make ci` passes in a clean clone with an empty HOME.

Open (each with its figure in `signoff/pending`):

- Clock slew reaches 201.7 ps at 26 clock pins at the typical corner
  against the sign-off's 150 ps (worst `u_core.u_mask.s0_resp[21]_reg/CLK`),
  and core clock skew at the slow corner is 0.746 ns against 0.7 ns (r15).
  The clock tree stage was reworked and the wire estimates calibrated to the
  extraction after r15 (commit 8c5ed8b). On trial routes of r13's placement
  the extracted core skew fell to 0.504 ns at slow and the worst clock slew
  to 143.6 ps at typical (runs/r16), but no full run has taken these
  changes yet, so the figures of the table above still stand. The trials
  put the group 0 port registers 0.476 ns from the shift mean at the clock
  tree stage, against 0.4 ns, which the next run must check.
- The routing check's `top_layer` item counts the 64 port pins on the bond
  pads' TopMetal2 as signal nets above Metal5 (a `tool:` row, tried again
  with signoff 1.6d; `make signal-layers` stands in and passes).
- Estimates against extraction: in r14 the platform's wire values read the
  worst setup paths about 1.2 ns better at global route than extracted
  (+0.303 against -0.876 ns), which the ECO stage closed on the routed
  chip. The calibrated values of commit 8c5ed8b came within 0.01 to
  0.07 ns of the extraction on r13's databases and within 0.03 ns on skew
  and hold (0.08 ns on setup) on the last trial route, short of the
  0.05 ns aim on setup.
- Two mutants survive in the general draw and three in control logic (r15).
  The stagger delay input held low acts only in shift, where the RTL has no
  chains; the scan shift simulation's `step_stuck_low` case catches its
  netlist twin. The mask S2 clock gate's inverted test pin is equivalent at
  the RTL's pins and breaks chain 0 on the netlist (`s2_gate_test_pin_inverted`).
  `run_start` held low in `s1_valid`, bank 0's `read_here` without
  `read_bank` and bank 1's capture enable held high were each found
  equivalent at the pins by reasoning, which no run can show.
- No release run has been made.
