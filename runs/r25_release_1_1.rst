r25 Release 1.1, smaller ECO
============================

Commit 75ddbe5, fast-forwarded to 005c158 while release 1.0 was routed,
before any ECO step. In a clean clone with an empty build folder, eight
threads:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record   7,488 s
   make handoff-eco                     253 s
   make release-eco                     1,079 s

The commits between 75ddbe5 and 005c158 change the ECO scripts, the formal
mutant proofs, ``signoff/pending`` and the ECO's bad inputs; no stage of
release 1.0 reads them. Step times: release 1.0's flow 3,208 s, its
sign-off 1,222 s, its own checks 300 s, the ECO 1,197 s, its sign-off
1,336 s, its own checks 149 s and their bad inputs 64 s.

What changed since r24
----------------------

r24 copied the patched netlist's host cones almost whole (683 gates),
because synthesis had restructured them and only gates with the same
inputs were reused. The router then moved 378 neighbouring nets to
connect them. Three changes in the plan and the route:

- Functional matching. The plan simulates release 1.0's database and the
  patched netlist on 16,384 vectors drawn per leaf (registers, macros,
  pads) and finds, for each bit of the changed cones, a base net with the
  same or the inverse word. Each candidate is then proved by SAT in ABC on
  a miter of the two cones. Of 455 candidates, 404 were proved and 51
  were satisfiable, which means they differ on rare inputs (an address out
  of thousands). On a development build that used the unproved
  candidates, the sign-off equiv check found 11 host registers' next
  states different. Only proved matches are used, so 147 gates are copied
  or added as inverters and 118 dead gates are removed.
- Placement off held wires. Each free site (a fill cell's or a dead
  gate's) that an unchanged Metal1 or Metal2 wire, Via1 or Via2 crosses or
  passes within 0.3 um is blocked while the new cells are legalized
  (57,692 sites). Without the blockers most router violations lay inside
  the new cells' outlines, under wires that were held in place.
- Held-wire route. ``flow/lib/release_eco_route.py`` writes the edited
  database as DEF, reads it in a scratch session, turns every wired net
  into fixed special wiring and routes the open nets. It then copies their
  wires back. A violation that remains names a held net beside a changed
  one, and the next round frees it and routes it again. The ECO log counts
  the freed nets among the rerouted ones.

A trial kept the wires of nets that only lost pins of dead gates. The
sign-off routing check found 106 Metal1 minimum area markers at the
stubs to the removed pins, so every changed net is routed again
(99a5223).

What the ECO changed
--------------------

From ``build/zapala_srp_eco/reports/release_eco_log.txt``:

.. code-block:: text

   inhibit inputs moved to test_mode  20
   register inputs given a copied cone  47
   cells added     169 (3 antenna diodes, 153 planned, 13 repair buffers and delay cells)
   cells removed   118 (dead gates of the replaced cones)
   cells resized   0
   nets changed    370 (pins added or taken off)
     of which      0 keep release 1.0's wires
   nets deleted    118 (outputs of the dead gates)
   nets rerouted by the router beyond these  43

The route's rounds (first route session):

.. code-block:: text

   round 1: 42 router violations
   round 1: wires taken off 62 nets in the violations, 33 of them held until now
   round 2: 11 router violations
   round 2: wires taken off 20 nets in the violations, 10 of them held until now
   round 3: 2 router violations
   round 3: wires taken off 4 nets in the violations, 2 of them held until now
   round 4: 0 router violations

45 held nets were freed, and 43 of them ended with wires other than
release 1.0's. The violations after the first round lay at cells of
release 1.0, between the access of a changed net's pin and a held net's
via at the next pin of the same cell. One antenna round and the limit
check then routed three open nets with no violation. The sign-off goals
check counts 531 rerouted nets (370 changed, 118 deleted, 43 moved)
against at most 488, so the goal is missed by the 43 moved nets. It is
listed in ``signoff/pending``.

Wires of every net whose wires differ from release 1.0's, measured by a
scratch script that compares the wire shapes of both final databases (not
kept in the project):

.. code-block:: text

   nets with new wiring 413
     Metal2        7,240 um
     Metal3       14,032 um
     Metal4       14,964 um
     Metal5        6,105 um
     Via1          1,566 vias
     Via2          1,807 vias
     Via3            908 vias
     Via4            391 vias

Against r24 (1,865 nets, 405 mm of wire) the ECO now touches less than a
quarter of the nets and about a tenth of the wire.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN zapala_srp (not signed off): 28 passed; open: routing;
   not applicable: frozen, rebuilt, levels, faults, record

   SIGNOFF OPEN zapala_srp_eco (not signed off): 28 passed; open: routing,
   goals; not applicable: rebuilt, levels, faults, record

The second line is release 1.1's. It passed lock, design, size,
placement, structure, antenna, bench, grid, parasitics, corners,
electrical, slack, crossings, equiv, clocks, exceptions, sdc,
constrained, macros, frozen, coverage, power, ir, gatesim, rtl, mutants,
lvs and drc. Open are the routing check's ``top_layer`` item (the tool
row of both releases) and the goals check's ``nets_rerouted`` (531
against at most 488, the project row). Every other goal passed:
cells_moved 0, cells_resized 0, cells_removed 118 of at most 118,
cells_added 166 of at most 169, and the specification's goals.

The release bars on release 1.1 (``make release-eco``, same build) ended
SIGNOFF FAIL: 29 passed, the record check 21 of 21, failed: routing (the
``top_layer`` row, which the bars do not allow open) and goals
(``nets_rerouted``).

.. code-block:: text

   SIGNOFF FAIL zapala_srp_eco (not signed off): 29 passed; failed: routing,
   goals; not applicable: rebuilt, levels, faults

``make handoff-eco`` wrote release 1.1's hand-off folder
(``build/handoff_eco``, 18 files). Its workload IR table: shift 76.5 mW
(the heavier), VDD 0.858% and VSS 0.773% at 1.25 times; func 63.6 mW,
VDD 0.653% at 1.25 times.

Before and after
----------------

Sign-off figures of release 1.0 (r25, equal to r24's), release 1.1 in r24
and release 1.1 in r25, read from the sign-off reports. Release 1.1 times
752 fewer endpoints, all in capture mode, where its SRAM clocks are held.
Hold at the fast corner is back to release 1.0's +0.044 ns; r24's +0.016
ns on a mask-unit scan path came with the neighbours that r24's route
moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - r25, release 1.0
     - r24, release 1.1
     - r25, release 1.1
   * - Worst setup slack (ns)
     - +0.362
     - +0.367
     - +0.387
   * - Worst hold slack (ns)
     - +0.044
     - +0.016
     - +0.044
   * - Timed endpoints
     - 45,025
     - 44,273
     - 44,273
   * - Worst clock slew (ps)
     - 79.1
     - 79.1
     - 79.1
   * - Port register skew (ns)
     - 0.492
     - 0.505
     - 0.487
   * - Latest clock arrival (ns)
     - 3.501
     - 3.514
     - 3.508
   * - Synthesized cells
     - 16,156
     - 16,159
     - 16,159
   * - Placed cells
     - 26,244
     - 26,383
     - 26,295
   * - Cell area (um2)
     - 612,959
     - 613,966
     - 613,469
   * - Wire length (um)
     - 2,431,520
     - 2,520,646
     - 2,445,290
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - Power (mW)
     - 56.20
     - 56.28
     - 56.21
   * - Static IR drop (%)
     - 0.485
     - 0.487
     - 0.485
   * - Line, branch coverage (%)
     - 99.8, 99.2
     - 99.8, 99.2
     - 99.8, 99.2
   * - Mutants caught, all (%)
     - 96.7
     - 90.0
     - 96.7
   * - Mutants caught, control (%)
     - 85.0
     - 85.0
     - 85.0
   * - Cells added, removed
     - n/a
     - 745, 635
     - 166, 118
   * - Cells resized, moved
     - n/a
     - 0, 0
     - 0, 0
   * - Nets rerouted
     - n/a
     - 2,500
     - 531

Mutants
-------

Both draws now catch 29 of 30 mutants. The shift run checks the group
clocks through the pins (the chip ID and the channel counts of groups 1
and 3 read in shift on the RTL and the synthesized netlist, every chain
passing its bits on the final netlist), which kills the stuck stagger
delay input in both releases. The release 1.1 capture run checks the full
log bank at exactly one edge, which kills the mutant that takes the
inverter out of group 2's clock. The last survivor of the general draw,
the S2 clock gate's inverted test pin, is proved equivalent at the mask
unit's pins with S2 data compared only while ``s2_valid`` is high
(``make mutant-proofs``, 4 passed; ``make mutant-proofs-bad``, 9 passed).
The control draw's three survivors are those proved in r24.

The bench on release 1.0's RTL
------------------------------

``make eco-checks-bad`` now runs the sign-off command's bench on a design
file that names release 1.0's RTL beside the patched bench. It failed as
it must, with the same 41 mismatches as in r24's scratch run:

.. code-block:: text

   eco-bench-rtl-1-0: expecting 'FAIL  bench'
   FAIL  bench        13 of 14 items passed, 16 s
   eco-bench-rtl-1-0: PASS, the bad input was rejected

   [551040.0 ns] BENCH FAIL shift: capture: result of the write to mask bank 0: got 0x00000000, expected 0x00000004
   [557280.0 ns] BENCH FAIL shift: capture: result of the signature read: got 0x00000000, expected 0x00000004
   [653267.0 ns] BENCH FAIL shift: mask word 0 after capture: got 0xff000000, expected 0x03000000
   [697933.0 ns] BENCH FAIL shift: bank 0 record 1 after capture: got 0x000c0041, expected 0x00000022
   [920383.0 ns] shift: done, 41 mismatches

The same target rejected release 1.0's synthesized netlist, release 1.0's
database and the enable moved back to ``scan_en`` (inhibit check, 32 and 4
pins), and a patched netlist with ``ack_rdata[0]``'s input swapped for
``ack_rdata[1]``'s, which the plan refuses because that input no longer
keeps its function with ``test_mode`` low.

Own checks on release 1.1
-------------------------

.. code-block:: text

   PASS test-mode inhibit: 32 pins held at 0 on 8 macros and their clock gates
   scan bench: A_MEN, A_WEN and A_REN checked 17504 times with test_mode at 1, 0 enable changes, 0 macro clocks
   PASS skew core slow: 0.611 ns over 4852 core flops, 2.187 to 2.797 (limit 0.700)
   PASS skew core fast: 0.436 ns over 4852 core flops, 0.970 to 1.406 (limit 0.700)

Chain balance, signal layers, clock detours and TopMetal2 spacing passed
as well.

Repeatability
-------------

``make checksums`` on r25 (first 16 hex digits):

.. code-block:: text

   c3b8c7630737e6a6  zapala_srp/1_synth.v
   0c1deedf5e66a39e  zapala_srp/2_floorplan.odb
   bc20937adc3af2b2  zapala_srp/3_place.odb
   2c8ce8beb2bf8034  zapala_srp/5_cts.odb
   dc3de8d1565557de  zapala_srp/5_route_global.odb
   6f9bc13023f6ce58  zapala_srp/6_route.odb
   6fdba34f022b4542  zapala_srp/6_eco.odb
   df231d965808c0fd  zapala_srp/6_final.odb
   ce7dfe38a8763dfe  zapala_srp/6_final.gds (dates blanked)
   73a798d81b15d73a  zapala_srp_eco/1_synth.v
   e691cfa5fa5f97bd  zapala_srp_eco/eco_edits.tcl
   91a5d3c7ec833404  zapala_srp_eco/6_eco.odb
   1978b2d6e5b143c8  zapala_srp_eco/6_final.odb
   e9858685d09098db  zapala_srp_eco/6_final.gds (dates blanked)

Release 1.0's databases equal r24's from the clock tree on. The placement
database differs again by the placer's orientation of one register, which
the clock tree stage's legalization removes. The ECO ran a second time at
eight threads at 005c158, in a development build whose release 1.0
databases came from r24. Its plan, ECO database, final database and GDS
equal r25's byte for byte.

Not run or not met
------------------

- The ``nets_rerouted`` goal of the ECO (43 moved nets, above).
- The routing check's ``top_layer`` item, a tool row for both releases;
  ``make signal-layers`` stands in and passed on both databases.
- The estimate comparison (``make estimate-compare``) was not run on r25.
- The ECO was repeated on one machine only, not under another heap
  layout.
