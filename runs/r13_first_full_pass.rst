r13 First full pass of record
=============================

Commit e35c093, ``make signoff SIGNOFF_ARGS=--record`` from the clock tree
database of r10 onward (the earlier stages were up to date), on eight
threads. r12 (commit 5faf64e: the hold margin of r11 with slew, capacitance
and setup repaired again after it) was stopped in its detailed route once
r11 had shown that the 0.35 ns hold margin breaks gate-level simulation;
r13 keeps the 0.1 ns margin and the repairs after it.

Flow figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global route after the clock tree
     - 0 overflow, 3.13 m; after repair setup +0.341 ns, hold +0.096 ns
       (func, global-route parasitics)
   * - Detailed route
     - 14.6 minutes, 0 router violations, antenna repair 140 then 4 nets,
       one net left
   * - Fill, seal ring, GDS
     - Activ 39.2%, GatPoly 17.7%, Metal2 37.0%, Metal3 54.0% over the die
   * - Sign-off run
     - 20 minutes, SIGNOFF FAIL, 22 checks passed

Sign-off figures (``runs/signoff.csv``): setup slack -0.135 ns, hold slack
-0.394 ns, 45,023 timed endpoints, wire 2.460 m (Metal2 0.554, Metal3 0.817,
Metal4 0.567, Metal5 0.522 m), 207,398 vias, cell area 591,852 um2, 24,780
placed cells, 57.6% utilization, power 9.82 mW on the workload run (clock
5.45 mW), static drop 0.13%, coverage 99.8% lines and 98.9% branches.

Passed: lock, design, bench, coverage, mutants (27 of 30, 17 of 20), size,
equiv, rtl, structure, crossings, placement, macros, grid, power, ir, lvs
(24 of 24), parasitics, corners, sdc, constrained, exceptions, goals.

Failed, each listed in ``signoff/pending``: slack (setup -0.135 ns func,
-0.023 ns capture; hold -0.191 ns fast, -0.394 ns capture slow), electrical
(6 slew and 14 capacitance pins), clocks (clock slew 168.6 ps at 8 pins),
antenna (one net, ratio 238), drc (one pSD.b where the fill alignment leaves one empty site beside a buffer, one pSD.k at two lone one-site fill cells), gatesim (the
shift run on the final netlist), routing (top_layer, the port pins on the
bond pads).

The project's own checks in the same ``make signoff``: scan shift
simulation, reset simulation, TopMetal2 spacing, shift IR (79.7 mW; VDD
1.044%, VSS 0.792%), chain balance and signal layers pass; the clock report
fails on core skew at the slow corner, 0.937 ns against 0.7 ns, and on
group 0, 0.709 ns.
