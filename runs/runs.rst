Runs
====

Every run that decided something, newest last. Timing is func mode at the
slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns setup uncertainty. Before
the clock tree the clocks are ideal, so hold figures there only show where
repair will be needed. Area is the standard-cell area that the placer reports.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - r01 first synthesis, depth 24 and 30
     - d47a224
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 399,137 (depth 30)
   * - r02 first placement
     - ce8f06c
     - placement
     - -13.146
     - -78.906
     - -0.535
     - not run
     - not run
     - not recorded
   * - r03 placement after the scan_en buffering
     - ce8f06c
     - global route
     - 0.000 (worst +0.113)
     - 0.000
     - -0.522
     - 0
     - not run
     - 493,599
   * - r04 placement with the registered bank select
     - ce8f06c
     - global route
     - 0.000 (worst +0.724)
     - 0.000
     - -0.515
     - 0
     - not run
     - 493,599

   * - r05 receive logic held in the west band
     - 373b1d8
     - placement
     - 0.000 (worst +0.155)
     - 0.000
     - -0.542
     - not run
     - not run
     - 493,599

   * - r06 first clock tree, four-cell step
     - ce8f06c
     - clock tree
     - 0.000 (func), -8.679 (shift, MISO)
     - -8.679 (shift)
     - +0.050 (fast)
     - not run
     - not run
     - not recorded
   * - r07 clock tree balanced, one-cell step
     - 02f6287
     - clock tree
     - 0.000 (worst +0.252)
     - 0.000
     - +0.053 (slow)
     - not run
     - not run
     - not recorded

   * - r08 first route of the clock tree database
     - 091151e
     - global route (stopped in antenna repair)
     - not run
     - not run
     - not run
     - 7,825
     - not run
     - not recorded
   * - r09 signature banks on the north edge, first routed chip and sign-off
       run
     - b36d270
     - sign-off (SIGNOFF FAIL)
     - +0.011
     - 0.000
     - -1.072 (capture, slow)
     - 47
     - 0 router; deck: 304,367 markers (fill)
     - 593,690
   * - r10 receive band released before the clock tree
     - 9b7276a
     - sign-off, stopped during DRC
     - -0.137
     - see record
     - -0.389 (capture, slow)
     - 0
     - 0 router
     - not recorded
   * - r11 repair margins of 0.3 and 0.35 ns, fill fixes
     - 915e600
     - sign-off (SIGNOFF FAIL)
     - -0.697 (capture)
     - see record
     - -0.352 (capture, slow)
     - 0
     - 0 router; deck: 1 (pSD.k)
     - 681,605
   * - r13 hold margin 0.1 ns, repairs after hold
     - e35c093
     - sign-off (SIGNOFF FAIL)
     - -0.135
     - see record
     - -0.394 (capture, slow)
     - 0
     - 0 router; deck: 2 (pSD.b, pSD.k)
     - 591,852
   * - r14 routed ECO stage, sign-off's Liberty, test-mode input timing
     - 2eee8ea
     - sign-off (SIGNOFF FAIL on stale pending rows)
     - +0.218
     - 0.000
     - +0.029 (fast)
     - 0
     - 0 router; deck: 2 (pSD.b, pSD.k)
     - 593,031
   * - r15 row fill without one-site gaps
     - 3258d90
     - sign-off (SIGNOFF OPEN)
     - +0.218
     - 0.000
     - +0.029 (fast)
     - 0
     - 0 router; deck: 0
     - 593,031
   * - r16 calibrated wire values and clock tree, trials on r13's
       placement
     - 8c5ed8b (scripts), trials in a scratch folder
     - detailed route (trial), extracted
     - +0.241
     - see record
     - -0.059 (func, slow)
     - see record
     - not run
     - not recorded
   * - r17 reworked clock tree and calibrated estimates, full run
     - bbc1cac
     - sign-off (SIGNOFF OPEN: one clock pin over the slew limit, and
       the top_layer tool row)
     - +0.211
     - 0.000
     - +0.022 (fast)
     - 0
     - 0 router; deck: 0
     - 600,844
   * - r18 global-route repair with propagated clocks, slews to 1.0 ns
     - 659e785
     - sign-off (SIGNOFF FAIL only on the stale clock slew pending row;
       top_layer tool row open)
     - +0.247
     - 0.000
     - +0.049 (fast)
     - 0
     - 0 router; deck: 0
     - 612,977
   * - r19 release 1.0
     - e6982a3
     - sign-off (SIGNOFF OPEN, only the top_layer tool row), hand-off,
       release bars; run of record of release 1.0
     - +0.247
     - 0.000
     - +0.049 (fast)
     - 0
     - 0 router; deck: 0
     - 612,977
   * - r20 release 1.0 rebuilt on another machine of the same kind
     - c68729e
     - detailed route (stopped); databases equal to r19's through
       placement, different from the clock tree on
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r21 clock tree lists sorted by name, release 1.0
     - 7965c66
     - sign-off of release 1.0 (SIGNOFF OPEN, only the top_layer tool
       row); its ECO steps were stopped
     - +0.362
     - 0.000
     - +0.044 (fast)
     - 0
     - 0 router; deck: 0
     - 612,959
   * - r23 r21's flow under another heap layout
     - 363761e
     - release 1.0's finish; every database equal to r21's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r24 release 1.1 (ECO on release 1.0's final database)
     - 84c6f9e, then 7c0d35f
     - sign-off of release 1.0 (SIGNOFF OPEN) and of release 1.1
       (SIGNOFF FAIL: the nets_rerouted goal; top_layer tool row open),
       hand-off, release bars
     - +0.367
     - 0.000
     - +0.016 (fast)
     - 0
     - 0 router; deck: 0
     - 613,966
   * - r25 release 1.1 with the proved cone matches and the held-wire route
     - 75ddbe5, then 005c158
     - sign-off of release 1.0 (SIGNOFF OPEN) and of release 1.1
       (SIGNOFF OPEN: nets_rerouted goal and top_layer tool row),
       hand-off, release bars
     - +0.387
     - 0.000
     - +0.044 (fast)
     - 0
     - 0 router; deck: 0
     - 613,469
   * - r26 release 1.1 with new cells kept off every held wire
     - 54e2334, then a9ecf6c and b9e1e3b
     - sign-off of release 1.0 (SIGNOFF OPEN) and of release 1.1
       (SIGNOFF OPEN: nets_rerouted goal and top_layer tool row),
       hand-off, release bars
     - +0.388
     - 0.000
     - +0.044 (fast)
     - 0
     - 0 router; deck: 0
     - 613,485
   * - r27 release 1.1 with held wires at their true length
     - ce8269d, then c7bd975
     - one make signoff from an empty build: sign-off of release 1.0
       (SIGNOFF OPEN) and of release 1.1 (SIGNOFF OPEN: top_layer tool
       row only), hand-off, release bars
     - +0.355
     - 0.000
     - +0.044 (fast)
     - 0
     - 0 router; deck: 0
     - 613,501
   * - r28 release 2.0, first full run
     - 5121dea
     - stopped in the route stage's second antenna round (DPL-0036 in the
       mask capture channel)
     - +1.209 (global route)
     - 0.000
     - +0.060 (global route)
     - 0
     - not run
     - 588,243 and 10,654 of spares (clock tree)
   * - r29 release 2.0, antenna fallback
     - f9e885e, route stage again at 0b74265
     - route stage: 10 antenna nets left
     - as r28
     - as r28
     - as r28
     - 0
     - 0 router
     - as r28
   * - r30 release 2.0, diodes legalized wider
     - 0b74265, route stage again at 1fa9995, ECO stage at 609c638
     - stopped during the ECO stage, whose detailed route still had one
       violation at its 59th iteration
     - as r28
     - as r28
     - as r28
     - 0
     - 3 router shorts after the route stage, 1 antenna net
     - 610,203 and 10,654 of spares (global route)
   * - r31 release 2.0, one antenna iteration a round
     - b54c54e, from r30's global route database
     - route stage done (0 antenna nets); stopped in the ECO stage, whose
       detailed route kept the shorts
     - as r28
     - as r28
     - as r28
     - 0
     - 13 router shorts of ``wdata[0]`` after the route stage
     - as r30
   * - r32 release 2.0, far diodes put back
     - da0bf3f
     - stopped in the route stage (DRT-0206: cells that the antenna
       round's legalization moved lost their connections)
     - +1.209 (global route)
     - 0.000
     - +0.060 (global route)
     - 0
     - not run
     - 599,549 and 10,654 of spares (global route)
   * - r33 clock insertion from the pad
     - fa92f80
     - stopped at the global-route stage's placement check (DPL-0033)
     - 0.000 (clock tree)
     - 0.000
     - +0.050 (clock tree)
     - not run
     - not run
     - not recorded
   * - r34 clock insertion from the pad
     - 1a21993
     - one make signoff from an empty build: SIGNOFF FAIL on one antenna
       net, ``top_layer`` open
     - +1.222
     - 0.000
     - +0.006 (slow)
     - 0
     - 0 router; deck: 0
     - 608,296
   * - r35 release 2.0, run of record
     - c1f3901
     - one make signoff from an empty build: SIGNOFF OPEN, ``top_layer``
       tool row only; every own check passed; hand-off built; release
       bars: routing fails on the same item
     - +1.220
     - 0.000
     - +0.006 (slow)
     - 0
     - 0 router; deck: 0
     - 608,288

r34 and r35 repeated each other byte for byte from synthesis to global
route (the r32 to r35 record), and r35 is release 2.0's run of record.
r28, r29 and r30 repeated each other byte for byte from synthesis to global
route. r30's make signoff was started again after each change of the
route and ECO stages; the r30 record gives the order.
r02 and r03 ran scripts that were changed before their first commit, so
their commit is the one that first holds the fixed scripts. The clock tree
runs use placement parasitics; from r09 on, the figures are the sign-off
command's, on extracted parasitics at every corner, and the hold figure is
the worst over modes and corners.
r22 was a clean run of 363761e, stopped in its flow when the ECO's route
sessions changed; it decided nothing.
Development builds between r24 and r25 ran the ECO steps alone on r24's
release 1.0 databases; they are not numbered. One of them, with matches
taken from simulation alone, failed the sign-off equiv check on 11 host
registers (see the r25 record).
Development builds between r25 and r26 tried changes to the ECO's route
on r25's release 1.0 databases, one route session at a time; they are not
numbered, and their results are listed in the r26 record.
Development builds between r26 and r27 routed single nets of r26's
release 1.0 again with every other wire held, and ran the ECO's route
alone on the edit database of the r26 plan; they are not numbered, and
their results are given in the r27 record. One more, at ce8269d, ran the
ECO steps at six threads on copies of r26's release 1.0 databases before
r27; its ECO and final databases equal r27's byte for byte.
