r26 Release 1.1, new cells kept off every held wire
====================================================

Commit 54e2334 in a clean clone with an empty build folder, eight threads,
for release 1.0's flow, its sign-off and its own checks. The clone was then
fast-forwarded to a9ecf6c, and the ECO steps of ``make signoff`` ran on the
same build, followed by the hand-off and release bars at b9e1e3b:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record                         (release 1.0 steps)
   make signoff SIGNOFF_ARGS=--record \
     SIGNOFF_STEPS="eco-flow eco-signoff-run eco-checks eco-checks-bad checksums"
   make handoff-eco
   make release-eco

The commits after 54e2334 change the ECO plan, the formal proofs, the
integration guide, ``make io-timing`` and ``signoff/pending``; no stage of
release 1.0 reads them. Step times: release 1.0's flow 3,336 s, its
sign-off 1,232 s, its own checks 238 s, the ECO 950 s, its sign-off
1,259 s, its own checks 148 s and their bad inputs 61 s.

What changed since r25
----------------------

The ECO plan blocks the free row sites that lie under a held wire, so
that new cells are not legalized where the router cannot reach their
pins. r25 blocked only the sites of fill cells and dead gates. The finish
stage thins long runs of fill, however, so the rows of release 1.0 also
have unfilled gaps, and r25 legalized new cells into them. One of them,
``eco_cone_108``, sat under the held Metal2 wires of ``error_flags[0]``
and ``error_flags[1]``, and both nets had to be freed. The plan now
blocks every free site of every row (96,428 sites, against 57,692).

The first route round on the same edit left 34 router violations instead
of 42, and none of them lies at a new cell.

What the ECO changed
--------------------

From ``build/zapala_srp_eco/reports/release_eco_log.txt``:

.. code-block:: text

   inhibit inputs moved to test_mode  20
   register inputs given a copied cone  47
   cells added     172 (6 antenna diodes, 153 planned, 13 repair buffers and delay cells)
   cells removed   118 (dead gates of the replaced cones)
   cells resized   0
   nets changed    370 (pins added or taken off)
     of which      0 keep release 1.0's wires
   nets deleted    118 (outputs of the dead gates)
   nets rerouted by the router beyond these  35

The route's rounds (first route session):

.. code-block:: text

   round 1: 34 router violations
   round 1: wires taken off 54 nets in the violations, 29 of them held until now
   round 2: 8 router violations
   round 2: wires taken off 15 nets in the violations, 7 of them held until now
   round 3: 1 router violations
   round 3: wires taken off 2 nets in the violations, 1 of them held until now
   round 4: 0 router violations

37 held nets were freed (45 in r25), and 35 of them ended with wires
other than release 1.0's. Two antenna rounds then placed six diodes on
three nets and routed them again with no violation. The sign-off goals check counts 523
rerouted nets (370 changed, 118 deleted, 35 moved) against at most 488,
so the goal is still missed, by the 35 moved nets. It stays in
``signoff/pending``.

Nets whose wires differ from release 1.0's, measured by a scratch script
that compares the wire shapes of both final databases (not kept in the
project):

.. code-block:: text

   nets with new wiring 405
     Metal2        6,995 um
     Metal3       13,088 um
     Metal4       14,112 um
     Metal5        6,737 um
     Via1          1,521 vias
     Via2          1,738 vias
     Via3            894 vias
     Via4            400 vias

The remaining violations
------------------------

Every violation left after the first round lies at a pin of a release
1.0 cell, where the new route of a changed net meets a held wire. For
example, the output of ``_15082_`` (``total_fails[25]``, whose load moved
to a copied gate) is left with one legal escape, the Via1, Metal2 and
Metal3 path that release 1.0 used. The router instead shorts a Metal2 jog
to the held ``total_fails_a[25]``. The router's own check
(``drt::check_drc``) finds release 1.0's layout clean in a 40 um window
round that pin, with every net held or with none held, and finds both
shorts in the same window of a trial's layout.

Correction (r27): with every net held, the check reports nothing at all;
it found no marker either on a layout that has a known short. Only the
check with no net held is a check, and it stands. r27 found the cause of
the violations: the router read every held wire as 0.1 um longer at each
end (``runs/r27_release_1_1.rst``).

Each of the following trials ran on r25's release 1.0 database, either
on the whole first round or on that pin alone with its competing changed
nets. All of them left the same violations or more:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - 64 router iterations instead of 8
     - 34 after iteration 8, unchanged until stopped
   * - Guides grown by one gcell for every open net
     - 57 at iteration 5, against 39 without (stopped there)
   * - Only the 25 changed nets in the violations routed again, guides grown by one or two gcells
     - 40 and 47 (stopped at iterations 5 and 3)
   * - Guides round each release 1.0 pin (3 by 3 gcells)
     - 45 at iteration 6, against 39 without
   * - Guides along release 1.0's escape of each pin
     - 36
   * - Global route of the open nets with the held wires as obstructions
     - 36
   * - Release 1.0's wires kept as seeds between the pins that a net keeps
     - 34, at the same places
   * - The same with release 1.0's pin escapes as seeds
     - stopped by the router's connectivity check (DRT-0206)
   * - Release 1.0's wire of each changed net, cut back only at its removed pins, as a seed
     - stopped by the same check after three iterations (368 violations then)
   * - One pin alone, its competing changed nets left out of the session
     - the same short
   * - Router steps with fixed-shape costs up to 256, larger workers, guides not followed
     - the same short

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN zapala_srp (not signed off): 28 passed; open: routing;
   not applicable: frozen, rebuilt, levels, faults, record

   SIGNOFF OPEN zapala_srp_eco (not signed off): 28 passed; open: routing,
   goals; not applicable: rebuilt, levels, faults, record

The second line is release 1.1's. Open are the routing check's
``top_layer`` item (the tool row of both releases, still failing under
signoff 1.6d) and the goals check's ``nets_rerouted`` (523 against at
most 488, the project row). Every other goal passed: cells_moved 0,
cells_resized 0, cells_removed 118 of at most 118, cells_added 166 of at
most 172, and the specification's goals.

The release bars on release 1.1 (``make release-eco``, same build, 1,069
s) ended SIGNOFF FAIL: 29 passed, the record check 21 of 21, failed:
routing (the ``top_layer`` row, which the bars do not allow open) and
goals (``nets_rerouted``).

.. code-block:: text

   SIGNOFF FAIL zapala_srp_eco (not signed off): 29 passed; failed: routing,
   goals; not applicable: rebuilt, levels, faults

``make handoff-eco`` (273 s) wrote release 1.1's hand-off folder
(``build/handoff_eco``, 18 files, every view read back). Its workload IR
table equals r25's: shift 76.5 mW (the heavier), VDD 0.858% and VSS
0.773% at 1.25 times; func 63.6 mW, VDD 0.653% at 1.25 times.

Before and after
----------------

Sign-off figures of release 1.0 (r26, equal to r25's), release 1.1 in r25
and release 1.1 in r26, read from the sign-off reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - r26, release 1.0
     - r25, release 1.1
     - r26, release 1.1
   * - Worst setup slack (ns)
     - +0.362
     - +0.387
     - +0.388
   * - Worst hold slack (ns)
     - +0.044
     - +0.044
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
     - 0.487
     - 0.481
   * - Latest clock arrival (ns)
     - 3.501
     - 3.508
     - 3.507
   * - Synthesized cells
     - 16,156
     - 16,159
     - 16,159
   * - Placed cells
     - 26,244
     - 26,295
     - 26,298
   * - Cell area (um2)
     - 612,959
     - 613,469
     - 613,485
   * - Wire length (um)
     - 2,431,520
     - 2,445,290
     - 2,445,485
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - Power (mW)
     - 56.20
     - 56.21
     - 56.21
   * - Static IR drop (%)
     - 0.485
     - 0.485
     - 0.485
   * - Line, branch coverage (%)
     - 99.8, 99.2
     - 99.8, 99.2
     - 99.8, 99.2
   * - Mutants caught, all (%)
     - 96.7
     - 96.7
     - 96.7
   * - Mutants caught, control (%)
     - 85.0
     - 85.0
     - 85.0
   * - Cells added, removed
     - n/a
     - 166, 118
     - 166, 118
   * - Cells resized, moved
     - n/a
     - 0, 0
     - 0, 0
   * - Nets rerouted
     - n/a
     - 531
     - 523

Own checks on release 1.1
-------------------------

.. code-block:: text

   PASS test-mode inhibit: 32 pins held at 0 on 8 macros and their clock gates
   scan bench: A_MEN, A_WEN and A_REN checked 17504 times with test_mode at 1, 0 enable changes, 0 macro clocks
   PASS skew core slow: 0.608 ns over 4852 core flops, 2.191 to 2.799 (limit 0.700)
   PASS skew core fast: 0.437 ns over 4852 core flops, 0.970 to 1.407 (limit 0.700)

``make eco-checks-bad`` rejected every bad input as in r25: the plan on
a swapped register input, the inhibit check on release 1.0's database (32
pins) and on the enable moved back to ``scan_en`` (4 pins), and the bench
on release 1.0's netlist and on its RTL (``FAIL  bench``, 13 of 14
items).

``make io-timing`` on both final databases gave the integration guide's
output figures. Release 1.1 is within 0.04 ns of release 1.0 on every
output (status 7.78 ns at slow against 7.76 ns).

Formal proofs
-------------

The conditions that the mutant proofs assume are now proved on the units
that drive them (``make mutant-proofs``, 7 passed; ``make
mutant-proofs-bad``, 13 passed, run at 88909d0 in the development
checkout, not in this build). With ``scan_en`` free the ``compare_unit``
proof fails, because the RTL loads the S3 word register on the test
enable of its clock gate; the condition therefore holds with ``scan_en``
low only.

Repeatability
-------------

``make checksums`` on r26 (first 16 hex digits):

.. code-block:: text

   c3b8c7630737e6a6  zapala_srp/1_synth.v
   0c1deedf5e66a39e  zapala_srp/2_floorplan.odb
   1631fef768a57b8f  zapala_srp/3_place.odb
   2c8ce8beb2bf8034  zapala_srp/5_cts.odb
   dc3de8d1565557de  zapala_srp/5_route_global.odb
   6f9bc13023f6ce58  zapala_srp/6_route.odb
   6fdba34f022b4542  zapala_srp/6_eco.odb
   df231d965808c0fd  zapala_srp/6_final.odb
   ce7dfe38a8763dfe  zapala_srp/6_final.gds (dates blanked)
   73a798d81b15d73a  zapala_srp_eco/1_synth.v
   c2694bdabecc0776  zapala_srp_eco/eco_edits.tcl
   fb75dca4ecbf8c45  zapala_srp_eco/6_eco.odb
   7f4cab195ff8c0d5  zapala_srp_eco/6_final.odb
   c545f2b8164e1e68  zapala_srp_eco/6_final.gds (dates blanked)

Release 1.0's databases equal r25's from the clock tree on; the placement
database differs again by the placer's orientation of a register, which
the clock tree stage's legalization removes. The ECO's plan and databases
differ from r25's because of the change above. ``make eco-flow`` ran a
second time at eight threads at f4ab8e0, in a development build whose
release 1.0 databases are copies of r26's (1,032 s). Its plan, ECO
database, final database and GDS equal r26's byte for byte.

Not run or not met
------------------

- The ``nets_rerouted`` goal of the ECO (35 moved nets, above).
- The routing check's ``top_layer`` item, a tool row for both releases;
  ``make signal-layers`` stands in and passed on both databases.
- The estimate comparison still misses its aim. ``make estimate-compare``
  on release 1.0's routed netlist of r26, after the runs above:

  .. code-block:: text

     corner  check   worst_gr  worst_ex     gap  common     p10  median     p90
     slow    setup      0.554     0.362  -0.192   17011  -0.149   0.001   0.219
     slow    hold       0.104    -0.051  -0.155   16919  -0.207  -0.006   0.101
     fast    setup      4.787     4.791   0.004   17011  -0.048   0.002   0.073
     fast    hold       0.034     0.000  -0.034   16919  -0.073  -0.004   0.029

- The ECO was repeated on one machine only, not under another heap
  layout.
