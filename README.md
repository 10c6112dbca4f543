# Zapala-SRP

Zapala-SRP is the scan-response compactor and fail logger of a tester's
digital channel card, in IHP SG13G2. It takes the scan-out responses of 24
device-under-test channels with their expected values at 100 Mb/s on a
forwarded clock, masks and compares them at 100 MHz, compacts them into eight
MISR signatures per pattern, and logs one 32-bit record for every failing
channel into ping-pong SRAM banks, with per-channel statistics and a fail-stop
output. A host reads and configures it over SPI. The chip has an 80-pad ring,
eight SRAM macros and four staggered scan shift groups.

![placed chip](runs/placed.png)

The picture shows the chip after placement (run r05): the four mask banks
in the centre-west with their pins facing one channel, the receive logic in
the band west of them, the signature banks in the north-east and the log
banks in the south-east.

## Targets and results

Figures come from commit a3a9c0f for placement and the bench and from
02f6287 for the clock tree, unless a row says otherwise. Timing before the
clock tree uses ideal clocks, and the clock tree figures use placement
parasitics. No layout has been signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 100 MHz, setup closed at the slow corner | WNS 0.000 ns, worst slack +0.552 ns at placement (ideal clocks) | a3a9c0f |
| Hold | closed at slow and fast in every mode | met after the first clock tree in every mode, on placement parasitics | r06 |
| Shift rate | one word per core cycle | 100% (`bench_shift_rate_pct`) | signoff bench |
| Record rate | one record per cycle with work | 100% (`bench_record_rate_pct`) | signoff bench |
| Fail-stop latency | at most 12 core cycles | 11.05 cycles (`bench_fail_stop_cycles`) | signoff bench |
| Instances | about 29,000 | 16,067 at synthesis, about 19,700 after placement | r01, r04 |
| `FAIL_BUFFER_DEPTH` | 12 to 30, nearest to 29,000 instances | 30 | r01 |
| Utilization | 52% at the floorplan, square core | 52.0% at the floorplan, 56% placed, core 1844.64 um square, die 2570.40 um | r04 |
| Scan chains | four, within 2% | 0.22% apart, heads and tails in group 0 | r05 |
| Global-route overflow | none | 0 at placement; 7,825 after the clock tree, at the mask channel's east exit | r04, r08 |
| Insertion delay, skew | 3.5 ns from the pad, 0.7 ns | latest flop 2.72 ns in func and 3.44 ns in shift, func skew 0.648 ns, groups within 0.54 ns (placement parasitics) | r07 |
| Port registers | within 300 ps of the mean (0.4 ns at 20 ns) | 0.250 ns func, 0.439 ns shift (missed), 0.185 ns capture | r07 |
| IR drop | 1.6% at the simulated power | shift workload 1.19% on VDD on a development database; functional workload not run | |
| DRC, LVS | clean | router 0 violations and density clean on a development routing of the placed database; sign-off decks not run | |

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
| `make route`, `make finish`, `make views` | detailed route with antenna repair, filled and sealed GDS, hand-off views |
| `make signoff` | the whole chip from a clean checkout, the sign-off run and the project's own checks |
| `make ci` | the checks above |

Each stage saves its database under `build/zapala_srp/` and runs again only
when the content of one of its inputs changes.

The project needs these installed tools: Yosys with `read_slang`, OpenROAD,
Verilator, KLayout, Python 3 and the `signoff` command, which is the
project's sign-off. Only a run that ends in SIGNOFF PASS is signed off.

## Documents

- `doc/specification.rst`: the chip, its floorplan, clocking, resets, test
  protocol, pinout and derived sizes.
- `doc/interface.rst`: ports, SPI frames, registers, memory map and the
  outcome of every collision.
- `doc/design_review.rst`: the faults found in the plan and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.

## Closed and open

Closed on this commit:

- The full-size RTL passes its bench in the sign-off command (nine runs, 14
  of 14 items), with 99.8% line and 98.9% branch coverage and mutants
  caught 27 of 30 in the general draw and 17 of 20 in control logic.
- The chip is placed on the designed floorplan with the receive logic at the
  west pads and the four scan chains stitched, and placed setup is met in
  func with ideal clocks.
- The scan shift simulation passes on the clock tree database, and the
  four-state reset simulation passes on the RTL.
- `make ci` passes in a clean clone with an empty HOME (10 steps, about 8
  minutes).

Open:

- No sign-off run of a routed layout has been made, so the design is not
  signed off. The first global route of the clock tree database left 7,825
  overflow where the mask channel leaves east through the 40 um gap to the
  lower signature bank (r08), which needs a floorplan change. Routing, fill,
  seal ring and views have run cleanly only on the placed database as a
  development run.
- Six status registers sit 0.439 ns from the shift-mode mean clock arrival
  against 0.4 ns (r07, `signoff/pending`).
- The instance count is about 45% below the plan's 29,000 even at the
  largest fail-buffer depth.
- Three mutants survive in the general draw: an inverted g3 mux input and an
  inverted stagger inverter input, which change only the phase of a group
  clock in ways that the pins do not show in RTL simulation, and an inverted
  test pin of one clock gate, which only changes power.
- The shift workload draws 85.6 mW at the typical corner on a development
  database, more than the plan's 64 mW estimate of the functional workload,
  so it may be the heavier workload for the IR limit.
