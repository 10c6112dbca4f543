r09 Floorplan without a macro wall
==================================

The overflow of r08 was read again on a 100 um map of the congestion
report. Of the 7,825 overflow after the clock tree, 7,002 lay in global-route
cells with no capacity at all, inside macros, in the band from y = 1,300 to
1,700 um. The upper mask pair (x 458.88 to 1,313.28 um) and the lower
signature bank (x 1,352.64 to 2,137.12 um) stood level there and formed one
row of macros across the core, open only through the 40 um gap between
them and the 21 um gap inside the mask pair. Metal2 and Metal4 run
vertically and no signal crosses a macro on them, so every net from the
signature channel to the logic below either squeezed through a gap or was
routed over a macro. A global route of the placement of r08 alone (five
rounds) showed the same wall before any clock tree: 2,246 overflow, 2,125 of
it in cells without capacity, 3.00 m of wire.

Three floorplans were placed and routed globally (five rounds, func mode,
slow corner, ideal clocks) from the same netlist:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow
     - In cells without capacity
     - Wire (m)
     - Worst setup slack at placement / global route (ns)
   * - r08: signature banks stacked in the north-east, placement density 0.60
     - 2,246
     - 2,125
     - 3.00
     - not recorded / -0.229
   * - signature banks side by side along the north edge, pins south; mask
       cluster 10 um above the log banks' halo
     - 1,657
     - 1,357
     - 2.85
     - +0.257 / -2.047
   * - the same with the mask cluster 70 um above the log banks' halo
     - 477
     - 280
     - 2.73
     - +0.043 / -0.213
   * - the same at placement density 0.70 (chosen)
     - 63
     - not counted
     - 2.65
     - +0.115 / -0.629

With the banks along the north edge the wall is gone. The remaining overflow
of the second row sat at the north-west corner of the west log bank: the
placer put about 1,600 cells of the fail buffer in the rows south-west of
the mask cluster, and they reached the rest of the logic through the 21 um
between the mask cluster's halo and the log bank's pin halo. A 70 um band
there cut the overflow to 477, and the higher placement density keeps more
of the logic together east of the mask cluster.

The worst global-route paths in the last two rows are the remaining-count
update of S3 (review D1) from ``u_core.u_mask.s2_valid_reg``, whose output
drives 0.23 pF, through long unbuffered nets of the fail buffer and the
compare unit. Placement repaired them against its own estimate, so the
route stage now repairs slew, capacitance and func setup on the global-route
parasitics before antenna repair.

On this floorplan the clock tree stage (4.6 minutes) gave a latest flop at
2.80 ns from the pad's core-side pin in func at the slow corner, 0.666 ns
of func skew over the core flops and every SRAM clock pin within 0.134 ns
of its capture registers, with setup and hold met in all three modes on
placement parasitics (slow corner hold +0.052 ns in func and capture).

Route stage on the clock tree database (c260cea, func mode, slow corner):

.. list-table::
   :header-rows: 1

   * - Step
     - Overflow
     - Wire (m)
     - Setup / hold (ns)
   * - global route, five rounds (first attempt)
     - 617
     - 3.05
     - -0.538 / -0.221 before repair
   * - global route, thirty rounds
     - 47
     - 3.44
     - -8.066 / -0.221 before repair
   * - after repair of slew, capacitance (142 buffers, 86 resized) and setup
     - 47
     - 3.44
     - +0.214 / -0.235

The remaining overflow sits where the receive band meets the west end of
the mask channel and at the north-west corner of the west log bank. The
thirty rounds detour long nets around them, which costs 0.4 m of wire and
gave 105 slew and 63 capacitance misses that repair then buffered. With 617
overflow, each incremental update after a repair searched the overflowed
cells again and antenna repair did not end in 10 minutes; with 47, antenna
repair in the same session still took over 25 minutes, so antenna repair
now runs after the detailed route in a session of its own.

Two attempts stopped in legalization after repair on global routes
(DPL-0036), with two and then three cells not placed beside the receive
band. The route stage now releases the band's region first; the receive
cells stay where placement put them.

A variant with the log banks stacked on the east edge and the mask cluster
on the south edge (126 um receive band) was taken through placement and the
clock tree (worst setup slack -0.007 ns at placement, receive tree skew
0.728 ns at the slow corner). Its global route was still in its overflow
rounds after 10 minutes and was stopped, so it was not adopted.

Sign-off run of the first routed chip
-------------------------------------

The detailed route of this database (commit b36d270) took 15 minutes at
eight threads and ended with 0 router violations and 0 antenna nets. Fill,
seal ring and GDS took 21 minutes, most of it in the metal fill on one
worker. ``make signoff`` then ran ``signoff run`` on it (all checks, every
mode and corner); its own checks did not run, because the make was stopped
while a second run was started. The sign-off run ended SIGNOFF FAIL with 16
checks passed, among them lvs (24 of 24), antenna, grid, placement, macros,
corners, sdc, exceptions, constrained, bench, coverage and mutants, and
these misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause found
   * - gatesim, equiv, rtl, structure, crossings, power, ir, parasitics
     - error: the final netlist does not build
     - 520 clock buffers had the name of their own output net
       (``clock_g0_leaf15304`` and others), from the names given to
       ``insert_buffer`` in the clock tree script
   * - drc
     - 3 of 8: 97,904 GFil.c, 206,460 GFil.j, one window each of M2Fil.h
       and M3Fil.h (800 um window at 1,600, 1,200 um), one pSD.k
     - GatPoly fill bars 0.4 um apart in x, on a grid independent of the
       Activ fill squares that they crossed
   * - slack
     - hold -0.457 ns (fast, func and shift), -1.072 ns (slow, capture);
       setup met
     - receive tree buffers kept out of the receive band by legalization,
       up to 540 um from their registers; repair on global routes sped up
       the signature banks' data inputs (hold time 1.0 ns at slow)
   * - clocks
     - 13 of 21: clock slew 1.358 ns at 34 receive-side pins; receive port
       skew 0.663 ns (limit 0.5); shift status port skew 0.615 ns and
       capture port skew 0.826 ns (limit 0.6)
     - the same receive tree
   * - electrical
     - 4 of 28: slew 4.42 ns on scan enable pins of the receive FIFO, 422 fF
       on ``u_core.u_host.fail_limit[11]_reg/Q``, fanout 32 at the roots of
       the SPI, save and signature capture clock trees
     - receive band as above; the tree builder's roots of four gated trees
   * - routing
     - 5 of 6: top_layer, 64 nets above Metal5
     - the ports' pin shapes on the bond pads' TopMetal2, which the check
       counts as signal nets
   * - record
     - error: no runs/signoff.csv
     - not yet recorded

Figures of this run: setup slack +0.011 ns, hold slack -1.072 ns, wire
2.695 m, cell area 593,690 um2, core 3.40 mm2, die 6.61 mm2.
