r14 Routed ECO stage in the chain
=================================

Commit 2eee8ea, ``make signoff SIGNOFF_ARGS=--record`` from an empty build
folder on eight threads. Against r13 it changes four things: every stage
reads the flow platform's copy of the standard-cell Liberty, which the
sign-off times with; hold repair no longer uses ``sg13g2_dlygate4sd3_1``,
whose simulation model carries the stagger step; the test-mode inputs are
timed at the tester's drive edge (5.0 to 8.0 ns); and ``make eco`` repairs
the routed database on extracted parasitics before the finish stage.

Cause
-----

Repair before detailed routing works from global-route parasitics. With
the platform's wire values those read the S3 remaining-count paths far
better than the extraction does (r14: +0.303 ns at global route, -0.876 ns
extracted, func, slow). The worst of them runs through ``_15765_``, an
``sg13g2_xnor2_1`` with no larger size, which drives 164 fF of wire at a
2.1 ns slew. The ECO attempt of r09 had extracted in the session that then
routed and saved, which rewrote every wire, dropped the router's patches
and started the detailed route with 191,277 violations.

Fix
---

The ECO stage times the routed database on an extraction that matches the
sign-off's (same rules, cut resistances, corner capacitance scaling and
Liberty; r13's worst slacks to under 1 ps), repairs func, shift and
capture in turn, each in its own session, buffers or upsizes the drivers
of nets that break slew, capacitance or setup on the extracted figures,
legalizes with unchanged cells locked, routes what changed, repairs
antennas, and reports every mode at slow and fast
(``reports/eco_timing.txt``). Extraction never runs in a session that
routes or saves.

.. code-block:: text

   eco: 6_eco extracted: func     slow      0.218     0     0.049     0      0      0
   eco: 6_eco extracted: func     fast      4.838     0     0.029     0      0      0
   eco: 6_eco extracted: capture  slow      0.878     0     0.049     0      0      0
   eco: exit status 0, 677 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, before the ECO
     - After the ECO, sign-off
   * - Worst setup (func, slow)
     - -0.876 ns, 14 endpoints
     - +0.218 ns
   * - Worst hold (fast)
     - -0.187 ns, 77 endpoints
     - +0.029 ns
   * - Slew, capacitance pins (slow)
     - 8, 9
     - 0, 0
   * - Antenna nets
     - 1 after the route stage's two repair rounds
     - 0
   * - Router violations
     - 0
     - 0

Sign-off
--------

SIGNOFF FAIL with 23 checks passed. Slack, electrical and antenna failed
only on their pending rows from r13, under which nothing failed any more.
Gate-level simulation passed 18 of 18 runs with the rewritten shift run.
The power check took the sustained window (37,564 to 77,594 ns) for the
first time: 55.7 mW, static drop 0.478%.

Still open: the kit's deck found one pSD.b marker (1,233.92, 1,753.92 um)
and the pSD.k marker of r13, since this commit's finish stage did not yet
close one-site gaps; clock slew reached 201.7 ps at 26 clock pins at the
typical corner (limit 150 ps); the routing check's ``top_layer`` item
(a ``tool:`` row). Own checks: scan shift simulation, reset simulation,
TopMetal2 spacing, workload IR (shift 74.0 mW, VDD 0.798% at 1.25 times,
the heavier workload), chain balance and signal layers passed; the clock
report failed on core skew at the slow corner, 0.746 ns against 0.7 ns,
with every group within 0.7 ns.

The flow took 34 minutes to the hand-off views (detailed route 12.6, ECO
11.3), the sign-off run 21 minutes.
