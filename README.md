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

The picture shows the routed chip of run r11 (routing layers over the cell
outlines, before fill): the two signature banks along the north edge with
their pins facing south, the four mask banks in the centre-west with their
pins facing one channel, the receive logic in the band west of them, the
log banks in the south-east and the logic between them.

## Targets and results

Figures come from run r13 (commit e35c093, `make signoff`), the sign-off
command's run on the routed, filled and sealed chip at every mode and
corner, unless a row names another run. The design is not signed off: the
run ended SIGNOFF FAIL, and every miss is listed in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 100 MHz, setup met at every corner | setup -0.135 ns at the slow corner in func (8 endpoints, the S3 remaining-count update), -0.023 ns in capture (1 endpoint) | r13 |
| Hold | met at every corner in every mode | -0.191 ns at the fast corner (19 fail-buffer scan inputs); -0.394 ns in capture at the slow corner on receive inputs | r13 |
| Shift rate | one word per core cycle | 100% (`bench_shift_rate_pct`) | r13 bench |
| Record rate | one record per cycle with work | 100% (`bench_record_rate_pct`) | r13 bench |
| Fail-stop latency | at most 12 core cycles | 11.05 cycles (`bench_fail_stop_cycles`) | r13 bench |
| Instances | 16,156 planned (first synthesis at depth 30), at most 32,400 | 16,156 at synthesis | r13 |
| `FAIL_BUFFER_DEPTH` | 12 to 30, the top of the range | 30 | r01 |
| Core and die | 52% at the floorplan, square core | core 1844.64 um square, die 2570.40 um square, 52.1% at the floorplan | r13 |
| Scan chains | four, within 2% | 1371 to 1374 flops, 0.22% apart | r13 |
| Global route | no overflow | 0 overflow after the clock tree, 3.13 m of wire | r13 |
| Detailed route | clean | 0 router violations; 1 antenna net after two repair rounds (ratio 238 against 200) | r13 |
| Insertion delay, skew | 3.5 ns from the pad, 0.7 ns | latest flop 2.886 ns (func) and 3.113 ns (shift) from the clock pad's core-side pin at the slow corner; core skew 0.937 ns at slow (missed) and 0.446 ns at fast; group 0 0.709 ns within itself (missed), other groups within 0.67 ns; SRAM clock pins within 0.2 ns of their capture registers (own clock report, extracted) | r13 |
| Port registers, clock slew | sign-off clocks check | port skew met; clock slew 168.6 ps at 8 receive register pins at the typical corner (limit 150 ps) | r13 |
| Power, IR drop | 1.6% at the simulated power | 9.82 mW on the workload run, averaged over the whole run (no window is set, so the SPI set-up time is averaged in); static drop 0.13% (1.57 mV) | r13 |
| Shift IR workload | 1.6% | 79.7 mW shift workload, VDD 1.044%, VSS 0.792% (own check) | r13 |
| DRC, LVS | clean | one pSD.b and one pSD.k marker; LVS 24 of 24 | r13 |
| Coverage | 90% lines and branches | 99.8% lines, 98.9% branches, in CI | r13 |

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

`make signoff` runs the flow to the hand-off views (stages that are up to
date are kept), then `signoff run` on every mode and corner, and then the
project's own checks: the scan shift simulation, the four-state reset
simulation, clock insertion and skew by group and corner with clock slew,
TopMetal2 spacing, the shift IR workload, chain balance and the signal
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
- `runs/`: the table of runs and a record of each run that decided something.

## Closed and open

Closed on this commit:

- The full-size chip runs from RTL to a routed, filled and sealed GDS with
  hand-off views (GDS, LEF, Liberty at three corners, the scan-inserted
  netlist, SPEF at three corners, SDC for func, shift and capture) in one
  `make signoff`, and the sign-off command judges it in every mode and at
  every corner (r13). Passed: lock, design, bench, coverage, mutants, size,
  equiv, rtl, structure, crossings, placement, macros, grid, power, ir,
  lvs, parasitics, corners, sdc, constrained, exceptions and goals.
- The project's own checks on r13: scan shift simulation, four-state reset simulation, TopMetal2 spacing, shift IR (1.044% on VDD), chain balance and signal layers pass; the clock report fails on core skew at the slow corner (0.937 ns against 0.7 ns) and on group 0 (0.709 ns).
- The RTL is frozen (see above), with 99.8% line and 98.9% branch coverage
  in CI and mutants caught 27 of 30 in the general draw and 17 of 20 in
  control logic.
- `make ci` passes in a clean clone with an empty HOME (10 steps).

Open (each with its figure in `signoff/pending`):

- Setup misses by 0.135 ns in func at the slow corner (8 endpoints) and by
  0.023 ns in capture; hold misses by 0.191 ns at the fast corner on 19 scan
  inputs of the fail buffer and by 0.394 ns in capture on receive inputs.
  Repair runs on global-route parasitics, which read these paths about
  0.3 ns better than the extraction, and the ECO stage on the routed
  database (`make eco`, `flow/zapala_srp/eco.tcl`) is not in the chain: on
  the r09 database its detailed route first stopped on the router's own
  diagonal steps at SRAM and pad pins and then started with 191,277
  violations, so it was stopped.
- Slew over the limit at 6 pins and capacitance at 14 (at most 391.5 fF),
  clock slew of 168.6 ps at 8 receive register pins at the typical corner,
  and one antenna net (ratio 238 against 200) after two repair rounds.
- The kit's deck finds one pSD.b marker at 1,839.99, 1,050.84 um, where the finish stage's fill alignment leaves one empty site beside a buffer, and one pSD.k marker at 1,710.48, 786.24 um, where two lone one-site fill cells fill a row piece one site wide beside the log banks' halos.
- The bench's shift run fails on the final netlist: it drives functional
  traffic with `scan_en` high, which the scan-inserted netlist answers by
  shifting its chains, and the SRAM enables then write whatever the chains
  carry. The chip has no write inhibit on its SRAMs during shift; that is a
  design change for the next RTL release, with a reason from this report.
- The routing check's `top_layer` item counts the port pins on the bond
  pads as signal nets above Metal5 (a `tool:` row; `make signal-layers`
  stands in).
- Three mutants survive in the general draw (an inverted g3 mux input, an
  inverted stagger inverter input, an inverted clock gate test pin) and
  three in control logic; they are listed in the sign-off report.
- Core clock skew at the slow corner is 0.937 ns on the routed chip against
  0.7 ns (0.666 ns at the clock tree stage on placement parasitics), and
  group 0 spans 0.709 ns.
- The sign-off power run averages the whole workload run (9.82 mW), set-up
  included, so it understates the sustained stream that the IR limit is
  meant for; a [power] window on the sustained part is still to be set.
  The shift workload (79.7 mW) is checked by `make shift-ir` at 1.044%.
