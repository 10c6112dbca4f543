r15 Row fill without one-site gaps
==================================

Commit 3258d90, ``make signoff SIGNOFF_ARGS=--record`` on the build folder
of r14. Only the finish stage's script and the pending list had changed,
so the stages up to the ECO were kept by their content stamps and the run
redid the finish stage, the hand-off views and every check.

Cause
-----

r13 and r14 each had one pSD.b and one pSD.k marker. The finish stage's
alignment pairs only rows that share an NWell, so two aligned pairs can end
one site apart on the VSS rail between them. ``sg13g2_buf_8`` draws pSD
0.24 um past its edge, which leaves 0.17 um of pSD space across such a gap
against the 0.31 um rule. Where a row piece is one site wide between the
log banks' pin-edge blockages, two lone ``sg13g2_fill_1`` cells on one rail
give 0.22 um2 of pSD against the 0.25 um2 rule. r13's routed database had
five one-site gaps across shared VSS rails and three lone one-site fill
cells, of which two broke a rule.

Fix
---

The finish stage removes lone one-site fill, closes narrow gaps with
``sg13g2_fill_1`` or ``sg13g2_fill_2`` that touch a cell, and then counts
one-site gaps, two-site NWell gaps and lone one-site cells on the whole
die. It fails on any count above zero.

.. code-block:: text

   PASS row fill: 0 one-site gaps, 0 two-site NWell gaps, 0 lone one-site cells
   PASS  drc          3 of 3 items passed, 1174 s

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - pSD.b, pSD.k markers
     - 1, 1
     - 0, 0
   * - Sign-off verdict
     - SIGNOFF FAIL, 23 passed
     - SIGNOFF OPEN, 27 passed

Sign-off
--------

SIGNOFF OPEN: every check passed but two, both on the pending list. The
clocks check fails on clock slew at the typical corner (201.7 ps at 26
clock pins, worst ``u_core.u_mask.s0_resp[21]_reg/CLK``, limit 150 ps),
and the routing check's ``top_layer`` item counts the port pins on the bond
pads (a ``tool:`` row, for which ``make signal-layers`` stands in and
passes). Worst setup +0.218 ns (func, slow), worst hold +0.029 ns,
45,049 timed endpoints, 24,912 placed cells, 593,031 um2 of cells, wire
2.44 m, power 55.7 mW over the sustained window with 0.478% static drop,
LVS 24 of 24, mutants 28 of 30 and 17 of 20, coverage 99.8% of lines and
99.2% of branches.

The project's own checks: scan shift simulation, reset simulation,
TopMetal2 spacing, workload IR, chain balance and signal layers passed.
The clock report failed on core skew at the slow corner, 0.746 ns over
4,852 flops (1.901 to 2.647 ns) against 0.7 ns, with every group within
0.7 ns (group 2 0.628 ns) and every insertion within 3.5 ns (latest
2.647 ns). The clock tree and its slew are the open work.

The finish stage took 3.5 minutes, the views 1, the sign-off run 20, the
own checks 4.
