# Zapala-SRP

Zapala-SRP is the scan-response compactor and fail logger of a tester's
digital channel card, in IHP SG13G2. It takes the scan-out responses of 24
device-under-test channels with their expected values at 100 Mb/s on a
forwarded clock, masks and compares them at 100 MHz, compacts them into eight
MISR signatures per pattern, and logs one 32-bit record for every failing
channel into ping-pong SRAM banks, with per-channel statistics and a fail-stop
output. A host reads and configures it over SPI. The chip has an 80-pad ring,
eight SRAM macros and four staggered scan shift groups.

![routed chip of release 1.1](runs/routed.png)

The picture shows the routed chip of release 1.1 (run r27; routing layers
over the cell outlines, before fill): the two signature banks along the
north edge with their pins facing south, the four mask banks in the
centre-west with their pins facing one channel, the receive logic in the
band west of them, the log banks in the south-east and the logic between
them.

## Releases

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.1 | c7bd975 | r27 | ECO on release 1.0's final database: every memory keeps its contents through test mode |
| 1.0 | e6982a3 | r19 | the first full chip |

Release 1.1 keeps every SRAM idle while `test_mode` is high, in shift and
in capture alike, and refuses a host request to a mask, signature or log
address in test mode with `ERROR.BAD_ACCESS`. The function with
`test_mode` low is that of release 1.0. The RTL and bench change is the
patch `eco/release_1_1.patch`, which `make eco-sources` applies to a copy
of the sources in `build/eco/src`; release 1.0's RTL, constraints and
sign-off settings stay as they are, and the lock holds its RTL and
constraints.

The change is an ECO on release 1.0's final database, made by `make
eco-flow`. The plan (`flow/lib/release_eco_plan.py`) reads that database and
the synthesized netlist of the patched RTL. It moves the 20 inputs of the
macro enable logic that read the `scan_en` tree to a `test_mode` tree of
its own, found by function: every input of the combinational cones of each
macro's `A_MEN`, `A_WEN` and `A_REN` and of each SRAM clock gate's `GATE`
that reads `scan_en`. The 47 host register inputs that read `test_mode` in
the patched netlist take the patched cones, matched to their registers by
name. A bit of such a cone that a net of release 1.0 already carries reads
that net: candidates are found by simulating both netlists on 16,384
vectors, and each is proved by SAT in ABC before it is used. Only the rest
of the cone is copied, and the gates left without loads are removed. The
plan also proves by SAT that each changed register input keeps release
1.0's function with `test_mode` low.

Every cell of release 1.0 keeps its place and size. The new cells are
legalized with every free row site under unchanged Metal1 and Metal2
wiring blocked, only the changed nets are repaired, and the detailed route
(`flow/lib/release_eco_route.py`) routes the changed nets with every other
wire held as fixed special wiring. Each held wire box is handed to the
router shortened by half its width at both ends: handed over at full
length, every held wire stood 0.1 um too long at each end in the
router's view, and the router met violations there that its checker on
the regular wires does not find (r27 record). A changed net
that still ends in a violation is routed by a track-grid maze route
(`flow/lib/eco_maze.py`) with every other shape fixed, and checked with
the router's checker on the regular wires. Only where that fails would the
route free the held nets in the violation and route again; in r27 no held
net was freed.

Release 1.1 is built and judged by run r27: one `make signoff
SIGNOFF_ARGS=--record` in a clean clone of ce8269d with an empty build
folder rebuilt release 1.0 and ran its sign-off and own checks, then built
the ECO on that build's final database and ran its sign-off
(`signoff/zapala_srp_eco.toml`) and own checks. While release 1.0's flow
ran, the clone was fast-forwarded to c7bd975, which only removes the
pending row of the goal that the ECO now meets; no stage reads that file.
`make handoff-eco` and `make release-eco` followed on the same build. The
record is `runs/r27_release_1_1.rst`.

Neither release is signed off. `signoff`, the machine's sign-off command, is
the project's sign-off, and only SIGNOFF PASS is signed off.

Release 1.1's sign-off run in r27 ended SIGNOFF OPEN: 29 checks passed
(among them frozen, goals, equiv, rtl, gatesim, bench, slack, drc and
lvs), and one item is open: the routing check's `top_layer` item, the
same `tool:` row as release 1.0's in `signoff/pending` (`make
signal-layers` stands in and passes). Every goal of the ECO is met,
among them `nets_rerouted`: 488 nets rerouted, exactly the 370 that the
ECO changed and the 118 that it deleted. Release 1.0, rebuilt in the same
run, ended SIGNOFF OPEN with only the `top_layer` row open, as in r19 and
r24 to r26. `make release-eco` (the release bars on release 1.1) ended
SIGNOFF FAIL with 30 passed (among them goals and the record check, 21 of
21) and failed only routing: the `top_layer` row, which the bars do not
allow open.

## Targets and results

Figures of release 1.1 come from run r27 (commit c7bd975; sign-off run of
`signoff/zapala_srp_eco.toml` and the own checks on the ECO database)
unless a row names another run. Release 1.0, rebuilt in the same run,
gave worst setup +0.362 ns and hold +0.044 ns, core skew 0.615 and 0.438
ns, 26,244 placed cells and 2.43 m of wire, as in r24 to r26.

| Target | Specification | Measured (release 1.1) | Run |
|---|---|---|---|
| Core clock | 100 MHz, setup met at every corner | worst setup +0.355 ns (func, slow); 44,273 timed endpoints | r27 |
| Hold | met at every corner in every mode | worst hold +0.044 ns (fast) | r27 |
| Slew, capacitance, antennas | the kit's limits | 0 pins over, 0 antenna nets | r27 |
| Memories in test mode | every macro idle while `test_mode` is high | `A_MEN`, `A_WEN`, `A_REN` and SRAM clock gate `GATE` held at 0 on all 8 macros (own check); 0 enable changes and 0 macro clocks over 17,504 checks in the scan shift simulation; bench test-mode run passes on the RTL and both netlists, fails on release 1.0's RTL and netlist | r27 |
| Shift rate | one word per core cycle | 100% (`bench_shift_rate_pct`) | r27 bench |
| Record rate | one record per cycle with work | 100% (`bench_record_rate_pct`) | r27 bench |
| Fail-stop latency | at most 12 core cycles | 11.05 cycles (`bench_fail_stop_cycles`) | r27 bench |
| Instances | 16,156 planned (first synthesis at depth 30), at most 32,400 | 16,159 at synthesis of the patched RTL, 26,301 placed | r27 |
| `FAIL_BUFFER_DEPTH` | 12 to 30, the top of the range | 30 | r01 |
| Core and die | 52% at the floorplan, square core, die at most 6,607,000 um2 | core 1844.64 um square, die 2570.40 um square (6,606,956 um2), cell area 613,501 um2 | r27 |
| ECO | release 1.0's cells kept in place and size; cells added and removed within the ECO log; nets rerouted only where the ECO changed them | 0 moved, 0 resized, 166 added (175 with antenna diodes, within the log's 175), 118 removed (the plan's dead gates); 488 nets rerouted, the 370 changed and 118 deleted ones, none beside them | r27 |
| Scan chains | four, within 2% | 1370 to 1374 flops, 0.22% apart | r27 |
| Detailed route and ECO | clean | 0 router violations | r27 |
| Insertion delay, skew | 3.5 ns from the pad, 0.7 ns | core skew 0.610 ns at slow and 0.436 ns at fast over 4,852 core flops, latest flop 2.796 ns in func and 3.306 ns in shift (group 3) from the clock pad's core-side pin (own clock report, extracted) | r27 |
| Port registers, clock slew | sign-off clocks check | met; worst clock slew 79.1 ps (limit 150 ps), port skew 0.484 ns | r27 |
| Power, IR drop | 1.6% at the simulated power | 56.2 mW over the sustained window of the workload run; static drop 0.485% | r27 |
| Workload IR | 2% at 1.25 times the heavier workload | shift 76.5 mW (heavier), VDD 0.858% and VSS 0.774% at 1.25 times; func 63.6 mW, VDD 0.653% at 1.25 times (estimate: SRAM power by access) | r27 |
| DRC, LVS | clean | 0 markers; LVS 24 of 24 | r27 |
| Equivalence | ECO layout equal to the patched RTL's netlist | proved, every item of the sign-off `equiv` check, with `scan_en` and `test_mode` at 0; the ECO layout also matches the patched RTL (`rtl`) | r27 |
| Coverage | 90% lines and branches | 99.8% lines, 99.2% branches | r27 |
| Mutants | caught | 29 of 30 in the general draw, 17 of 20 in control logic; the four survivors proved equivalent at their module's pins (`make mutant-proofs`) | r27 |
| Estimates against extraction | closure aim: global route within 0.05 ns of extraction | median endpoint within 0.006 ns; worst setup 0.192 ns, worst hold 0.155 ns (slow) and 0.034 ns (fast) apart (`make estimate-compare` on release 1.0's routed netlist, missed) | r26 |

### Power and IR drop by workload

Static drop on the kit's resistances at the typical corner, from `make
handoff-eco` of r27 (`build/handoff_eco/ir/`), on release 1.1's database.
The func workload is the bench's sustained stream (every channel failing,
log, mask and signature banks busy every cycle); the shift workload has
every scan flop toggling each shift cycle at 50 MHz. Functional SRAM power
rests on the typical-only SRAM model (access energy times clock edges) and
is an estimate.

| Figure | func | shift |
|---|---|---|
| Clock / sequential / combinational / macro (mW) | 13.3 / 14.3 / 3.1 / 32.9 | 14.0 / 44.2 / 18.3 / 0.0 |
| Core power (mW) | 63.6 (estimate) | 76.5 |
| VDD drop at 1x, 1.25x | 0.523%, 0.653% | 0.687%, 0.858% |
| VSS drop at 1x, 1.25x | 0.460%, 0.575% | 0.619%, 0.774% |

The shift workload is the heavier. Its drop maps at 1.25 times are
`doc/ir_vdd.png` and `doc/ir_vss.png`; the worst pins lie near the centre of
the core (about 1324, 1161 um for VDD).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the sign-off command's function checks on release 1.0's
sources and on release 1.1's patched copy, the formal mutant proofs with
their bad cases, the flow through placement with its own checks, the early
constraint checks on the placed database, the floorplan and scan target
check, the shift-mode proof and the document check. The stages can be run
one at a time:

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
| `make release` | after `make signoff` and `make handoff`: the sign-off command with its release bars, into `build/signoff/release` |
| `make io-timing` | on a routed build: input edges, clock-to-output delays at the 10 pF board load and output slacks at every corner, from the sign-off's parasitics |
| `make estimate-compare` | on a routed build: the routed netlist timed on a new global route and on its extraction, compared |
| `make eco-sources`, `make eco-synth` | release 1.1's patched sources in `build/eco/src` and their synthesized netlist `build/zapala_srp_eco/1_synth.v` |
| `make eco-flow` | release 1.1's ECO on release 1.0's final database: plan, edit, repair, route, finish and the ECO log with its frozen settings (`build/zapala_srp_eco/`) |
| `make eco-signoff-run`, `make eco-checks`, `make eco-checks-bad` | the sign-off command on release 1.1, its own checks and their bad inputs |
| `make handoff-eco`, `make release-eco` | release 1.1's hand-off folder (`build/handoff_eco`) and release bars |
| `make mutant-proofs`, `make mutant-proofs-bad` | formal equivalence of the four mutants that survive the bench (three in control logic, the S2 clock gate's inverted test pin), proofs of the conditions that those proofs assume on the units that drive them, and the runs that must find a counterexample |
| `make checksums` | the checksum of every stage's database, for comparing two builds |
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
TopMetal2 spacing, power and IR drop of the func and shift workloads, chain balance, the signal
layer check and the clock detour check. Each own check has a bad input that it is seen to reject
(`make layout-checks-bad`, `make scan-sim-bad`, `make reset-sim-bad`).
`make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

For release 1.1, `make signoff` then runs the ECO (`make eco-flow`), the
sign-off command on `signoff/zapala_srp_eco.toml`, and the own checks on
the ECO database: the test-mode inhibit check (every macro's `A_MEN`,
`A_WEN` and `A_REN` and every SRAM clock gate's `GATE` held at 0 by
`test_mode` with `scan_en` free), clock report, chain balance, signal
layers, clock detours, TopMetal2 spacing and the scan shift simulation
watching the macros whenever `test_mode` is high. Their bad inputs (`make
eco-checks-bad`) are release 1.0's database and a copy with one enable put
back on `scan_en` for the inhibit check, release 1.0's synthesized
netlist for the bench's test-mode run, and a patched netlist with one
register input swapped for its neighbour's, which the plan must refuse
because that input no longer keeps its function with `test_mode` low,
and a Metal2 segment of release 1.0 copied onto a new net, whose short
the route stage's layout check must find. Last, `make checksums` lists every
stage's database.

The chip is one flat level with no hardened partitions, so flat timing
across a hierarchy of blocks does not apply: the sign-off timing is already
the flat timing of the whole chip.

The signal layer check (`make signal-layers`) stands in for the sign-off
routing check's `top_layer` item, which counts the 64 port pins on the bond
pads' TopMetal2 as signal nets above Metal5; it is listed as a `tool:` row
in `signoff/pending`.

## Repeatability

A rebuild from the same commit repeats release 1.0's run exactly, to the
final GDS. Each stage's database checksum is in
`build/checks/checksums.txt` (`make checksums`, part of `make signoff`),
and `runs/r27_release_1_1.rst` gives them for r27.

- Every database of release 1.0 from synthesis to the final GDS was the
  same byte for byte in r21, r23 and r24, at eight threads, with r23 run
  under another heap layout (glibc's malloc threshold moved,
  `GLIBC_TUNABLES=glibc.malloc.mmap_threshold=8192`). The clock tree
  database was also the same at four threads. A GDS is compared with its
  library and structure dates blanked.
- The clock tree stage used to sort lists of database and timer handles,
  whose text is their address, so another machine or heap layout inserted
  the same balancing buffers in another order and place. Release 1.0
  rebuilt on this machine (r20) repeated r19 through placement and differed
  from the clock tree on; with the old scripts one placement gave two clock tree databases under two
  heap layouts. The stage now sorts by name (`sorted_insts`,
  `sorted_pins`). Release 1.0's figures therefore moved once, from r19 to
  r21 (setup +0.247 to +0.362 ns, hold +0.049 to +0.044 ns).
- The placement database can differ between two runs by one register's
  orientation (N against FN; r18 against r19, r20 against r21), which the
  clock tree stage's legalization removes. Its cause is inside the placer,
  not in the flow's scripts.
- Release 1.0's databases in r25, r26 and r27 equal r24's from the clock
  tree on. Release 1.1's ECO of r25, run a second time at eight threads on
  r24's release 1.0 databases, gave r25's edit script, databases and GDS
  byte for byte, and so did r26's (a changed plan), run again at eight
  threads on copies of r26's release 1.0 databases. r27's ECO (a changed
  route), run again at eight threads under the other heap layout on copies
  of r26's release 1.0 databases, which equal r27's, gave r27's edit
  script, databases, DEF and GDS byte for byte; run at six threads, it
  gave r27's ECO and final databases too.

A run on another machine of the same kind was not tried after the change.
The record check's bars (2%) hold such a run to the run of record.

## RTL freeze

The RTL is frozen from the first sign-off runs of the routed chip (r09 to
r13). A later RTL change needs a reason from a report, a review row or a
failing test, named in its commit and in the record of the run that shows
its effect. Release 1.1's functional change is the patch under `eco/`,
applied to a copy; the RTL in `rtl/` is release 1.0's.

## Documents

- `doc/specification.rst`: the chip, its floorplan, clocking, resets, test
  protocol, pinout and derived sizes.
- `doc/interface.rst`: ports, SPI frames, registers, memory map and the
  outcome of every collision.
- `doc/design_review.rst`: the faults found in the plan and what covers each.
- `doc/integration.rst`: supplies, reset, clocks, board and tester timing,
  chains, power and IR by workload, for the card designer and the test floor.
- `runs/`: the table of runs and a record of each run that decided something.
- `eco/`: release 1.1's patch and its design file.

## Closed and open

Closed on this commit (release 1.1, run r27):

- Every memory keeps its contents through test mode. One `make signoff`
  from an empty build folder rebuilds release 1.0, runs its sign-off and
  own checks, builds the ECO on release 1.0's final database and runs its
  sign-off and own checks. The ECO's frozen check (ports, pins, pin order,
  outline, clock tree, placement) passed, with only the 118 dead gates
  excepted; no cell of release 1.0 moved or changed size. Every goal of
  the ECO is met, among them the rerouted nets: 488, the 370 changed and
  118 deleted ones, where r26 also rerouted 35 held nets beside them. The
  route had held every unchanged wire 0.1 um too long at each end in the
  router's view; with the held boxes shortened, the first round left one
  violation, which the maze route cleared (r27 record). The release 1.1
  sign-off is OPEN on the `top_layer` tool row alone.
- The ECO copies 147 gates where r24 copied 683. Each reused net is proved
  by SAT to carry the patched bit's function, and the plan proves that
  every changed register input keeps its function with `test_mode` low.
  The ECO netlist is proved equal to the synthesized netlist of the
  patched RTL and matches the patched RTL (func), and the bench passes on
  both netlists from four starts each (`gatesim`, 18 of 18).
- The test-mode inhibit check passes on release 1.1's database and fails
  on release 1.0's (32 pins not held at 0) and on a copy with one shared
  enable gate moved back to `scan_en` (4 pins). The scan shift simulation
  watched the macros whenever `test_mode` was high and saw no enable
  change and no macro clock. The bench's test-mode run fails on release
  1.0's RTL (41 mismatches) and on its synthesized netlist, both in `make
  eco-checks-bad`, and passes on release 1.1.
- Review rows E1 to E4 (`doc/design_review.rst`).
- Mutants: the bench now kills the stuck stagger delay input (both
  releases) and the stagger inverter taken out of group 2's clock (release
  1.1). The four survivors (three in control logic, the S2 clock gate's
  inverted test pin) are proved equivalent at their module's pins under
  stated conditions (`make mutant-proofs`, SBY with `abc pdr`), and the
  same setup finds counterexamples on the runs that must fail (`make
  mutant-proofs-bad`). The conditions are proved from reset on the units
  that drive them: `host_regs` with the compactor never sends `run_start`
  in the cycle after `run_active` and never requests a log read while one
  is outstanding, and `compare_unit` ignores its S2 data while `s2_valid`
  is low. Each of these proofs has a bad input that fails (7 proofs and
  13 bad runs pass).
- Hold at the fast corner of release 1.1 is +0.044 ns, as in release 1.0.
- Release 1.0 repeats byte for byte from the clock tree to its GDS, and
  the ECO of r27 repeated byte for byte under another heap layout
  (Repeatability, above).
- The integration guide's input edges, output delays at the board load
  and output slacks come from `make io-timing` on r26 (release 1.0, the
  same databases in r27); release 1.1 of r27 is within 0.035 ns of them.
- `make ci` passes in a clean clone with an empty HOME, with the function
  checks of release 1.1's patched sources and the mutant proofs.

Open:

- The routing check's `top_layer` item (`tool:` rows for both
  configurations in `signoff/pending`, signoff 1.6d, tried again on r25,
  r26 and r27):
  the command counts the 64 port pins on the bond pads' TopMetal2 as
  signal nets above Metal5. `make signal-layers` stands in and passes on
  both databases. Because of this row neither release is signed off, and
  release 1.1's release bars fail on it.
- Estimates against extraction (project row `estimate_compare` in
  `signoff/pending`): the closure aim of 0.05 ns is missed. On r26's
  routed netlist of release 1.0 the worst setup is 0.192 ns and the worst
  hold 0.155 ns apart at slow, and the median endpoint within 0.006 ns.
- The conditions of the mutant proofs hold in the RTL only with
  `scan_en` low. With `scan_en` high the RTL's S3 word register loads S2
  data without `s2_valid` (the run with `scan_en` free fails, as listed
  among the bad runs); the scan-inserted netlist, in which every flop then
  takes its scan input, was not put through the proof. `host_regs` and the
  compactor are proved on one clock, which describes the chip outside scan
  shift only.
- Global routing can send a clock net round a macro; `make clock-detours`
  finds such nets and passed on both databases of r27.
- The ECO's maze route (`flow/lib/eco_maze.py`) routed one net in r27. It
  keeps the technology LEF's spacing tables and minimum area, and the
  router's checker on the regular wires, the sign-off's DRC and LVS passed
  on its result; it has not yet met a case where that check fails on its
  own route. Every changed net is routed again in full: keeping the wires
  of nets that only lost pins of dead gates broke the Metal1 minimum area
  rule at the stubs (106 markers on a development build before r26).
