r32 to r35 Clock insertion counted from the clk_core pad
======================================================

The requirements limit the core clock's insertion to 3.5 ns from the pad.
Until r31 the clock report and the tree stage's report took the latency
from the clock pad cell's output pin ``p2c`` and judged the midpoint of the
early and late paths. From 18ad088 both count from the ``clk_core`` pad,
the pad cell included, to the late arrival at the latest flop of each
group, in every mode and at both corners. The board driver's delay into
the pad (the constraints' ``sg13g2_buf_4``: 0.297 ns rising and 0.246 ns
falling, late path, slow corner) lies outside the chip and is reported
apart. The pad cell takes 0.139 ns on a rising and 0.820 ns on a falling
edge there.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Run
     - Commit
     - Outcome
   * - r32
     - da0bf3f, clean clone, empty build, ``make signoff
       SIGNOFF_ARGS=--record``
     - Stopped in the route stage with DRT-0206: the antenna round's
       legalization along the rows shifted other cells by up to 43.9 um,
       and their wires missed their pins. Its clock tree database is the
       over-limit case of the new clock report (below).
   * - r33
     - fa92f80, clean clone, empty build
     - Stopped at the global-route stage's placement check (DPL-0033):
       the tree stage's strengthening had swapped group 1's first branch
       buffer back to ``sg13g2_buf_16``, which overlapped group 0's at
       the hub. Its clock tree figures equal the tree-step build x8 below.
   * - r34
     - 1a21993, clean clone, empty build, ``make signoff
       SIGNOFF_ARGS=--record``
     - Ran to the end. SIGNOFF FAIL on one antenna net (``net12768`` on
       Metal2 at ``wire12768/A``, ratio 250.43 against 200), with the
       routing check's ``top_layer`` item open; 28 checks passed, DRC and
       LVS among them, and every own check passed. The route stage's three
       rounds and the ECO stage's two had put six diodes on the net, which
       joined it above Metal2.
   * - r35
     - c1f3901, clean clone, empty build, ``make signoff
       SIGNOFF_ARGS=--record``
     - SIGNOFF OPEN: 29 checks passed, the routing check's ``top_layer``
       item open (the ``tool:`` row). Every own check of ``make signoff``
       passed, ``make handoff`` built and read back the views, and ``make
       layout-checks-bad`` rejected every bad input. ``make release`` (the
       release bars) ended SIGNOFF FAIL: 30 checks passed, the record
       check among them, and the routing check failed on the same
       ``top_layer`` item. The route stage
       upsized ``wire12768`` to ``sg13g2_buf_8`` and ended with 0 router
       violations and 0 antenna nets. r35 equals r34 byte for byte up to
       global route.

The clock report on r32's clock tree database
---------------------------------------------

Release 2.0 at da0bf3f, placement parasitics, slow corner, ns from the
``clk_core`` pad to the latest flop on the late path (limit 3.5):

.. list-table::
   :header-rows: 1

   * - Mode
     - g0
     - g1
     - g2
     - g3
     - rx
     - spi
   * - func
     - 3.169
     - 3.070
     - 3.008
     - 2.957
     - own clock
     - own clock
   * - shift
     - 3.169
     - 3.674 FAIL
     - 3.783 FAIL
     - 4.402 FAIL
     - 3.363
     - 3.300
   * - capture
     - 3.169
     - 3.070
     - 3.783 FAIL
     - 3.767 FAIL
     - 3.363
     - 3.300

The clock report fails there, as it must (it also fails one SRAM clock pin
at the fast corner in func, 0.229 ns from its capture flops against 0.2). On r34's clock tree database the
bad input of ``make layout-checks-bad`` (clock-insertion-bad: a
``sg13g2_buf_1`` board driver, whose slow edge makes the pad cell take
1.444 ns on a falling edge) fails g2 at 3.757 ns and g3 at 4.123 ns in
shift.

In r32 the latest group 3 flop in shift took 0.82 ns in the pad cell,
0.73 ns on the four-buffer trunk, 1.19 ns in the stagger unit (0.63 ns of
it the ``sg13g2_dlygate4sd3_1`` step), 0.27 ns of delay cells that lined
group 3 up with the others for func, and 1.40 ns from its group mux to the
flop, through seven buffer stages and the clock gate.

Tree-step builds
----------------

Each change was judged on the tree step alone, run at four threads on
r32's placement (x0 to x3) or on the placement of the new step cell (x4 to
x8, from the flow to the tree at the commit's sources), with the clock
report on placement parasitics. They are development builds and are not
numbered. Slow corner, ns from the pad, late path; func skew midway
between early and late paths.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 8 8 8 9 9

   * - Build
     - Change, in addition to the rows above
     - g1 shift
     - g2 shift
     - g3 shift
     - g3 capture
     - rx, spi shift
     - func skew
   * - x0
     - r32's clock structure (as r32)
     - 3.674
     - 3.783
     - 4.402
     - 3.767
     - 3.363, 3.295
     - 0.547
   * - x1
     - func lineup by leaf delays toward the latest core register, not by
       delay cells at the group roots
     - 3.674
     - 3.613
     - 4.264
     - 3.629
     - 3.263, 3.300
     - 0.434
   * - x3
     - leaf cells that made a register late taken out again (skew broke:
       1.216 ns; not kept), step swapped to ``sg13g2_dlygate4sd1_1``
     - 3.285
     - 3.467
     - 3.814
     - 3.573
     - 3.045, 3.129
     - 1.216
   * - x4
     - x1 with a floor: leaves lined up within 0.45 ns below the latest
       core register, each group kept at its own latest; overshooting
       leaf delays shrunk; step ``sg13g2_dlygate4sd1_1`` in the RTL; no
       split buffers ahead of the group 0 and 1 branches
     - 3.087
     - 3.389
     - 3.767
     - 3.528
     - 2.906, 2.920
     - 0.541
   * - x5
     - tree buffers that drive only buffers taken out where the driver then
       drives four loads at most (11), lone registers kept on their net's
       driver, group 1's first branch buffer ``sg13g2_buf_8``
     - 2.821
     - 3.285
     - 3.627
     - 3.387
     - 2.713, 2.726
     - 0.453
   * - x6
     - trunk buffers 900 um apart (three buffers, not four)
     - 2.770
     - 3.228
     - 3.571
     - 3.331
     - 2.663, 2.676
     - 0.453
   * - x7
     - branch buffers after the first may be taken out too (15 stages)
     - 2.681
     - 3.133
     - 3.503
     - 3.264
     - 2.658, 2.670
     - 0.444
   * - x8
     - spread splits taken out below strengthened buffers (45)
     - 2.602
     - 3.133
     - 3.499
     - 3.260
     - 2.658, 2.670
     - 0.445

x8 is fa92f80. In r33 its strengthening swapped group 1's first branch
buffer back to the larger cell, so x8's figures include that swap. r34
keeps the ``sg13g2_buf_8``.

The trunk change rests on the r32 path: the last trunk buffer took
0.177 ns into 0.052 pF of local load and a trunk buffer 0.183 ns into
532 um of trunk, so the stage is mostly cell delay and one stage fewer
saves more than the longer wire costs.

r35: the clock on the final database
------------------------------------

The project's clock report on r35's final database with extracted
parasitics (``make clock-report``, part of ``make signoff``), ns from the
``clk_core`` pad to the latest flop on the late path, limit 3.5 ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - g0
     - g1
     - g2
     - g3
     - rx
     - spi
     - Skew
   * - func, slow
     - 2.283
     - 2.204
     - 2.270
     - 2.268
     - own clock
     - own clock
     - 0.447 over all core flops
   * - shift, slow
     - 2.283
     - 2.434
     - 3.044
     - 3.342
     - 2.517
     - 2.555
     - 0.368 at most within a group
   * - capture, slow
     - 2.283
     - 2.204
     - 3.044
     - 3.089
     - 2.517
     - 2.555
     - 0.368 at most within a group
   * - func, fast
     - 1.087
     - 1.013
     - 1.025
     - 1.028
     - own clock
     - own clock
     - 0.239 over all core flops
   * - shift, fast
     - 1.087
     - 1.108
     - 1.347
     - 1.472
     - 1.108
     - 1.123
     - 0.239 at most within a group

Extracted, group 3 in shift came out 0.125 ns below the tree stage's
estimate on the platform's wire values (3.467 ns on r34's tree). Every SRAM
clock pin lies within 0.107 ns of its capture flops, and the sign-off
``clocks`` check passes 21 of 21 items, port registers among them.

r35 against release 1.1
-----------------------

``tests/release/record_compare.py`` on release 1.1's record (r27, the
``zapala_srp_eco`` rows of the earlier ``runs/signoff.csv``) and r35's:
four figures differ by more than the record check's bar.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Figure
     - r27
     - r35
     - Why
   * - Worst setup slack (ns)
     - +0.355
     - +1.220
     - A new placement and clock tree. r35's worst path runs from
       ``u_core.u_mask.s2_resp[3]_reg`` to ``u_core.u_compare.remaining[0]_reg``
       in func at the slow corner; release 1.1 kept release 1.0's
       placement, whose worst path was not traced here.
   * - Power (mW)
     - 56.21
     - 54.47
     - The clock tree has fewer stages (15 tree and branch buffers taken
       out, no delay cells at the group roots): the workload check's clock
       power is 11.48 mW in func, against 13.30 mW in r27.
   * - Wire length (m)
     - 2.445
     - 2.332
     - A new placement with the spares, and fewer clock buffers.
   * - Exceptions
     - 19
     - 20
     - The constraints are release 1.1's but for the capture mode's case
       analysis on the macro clock pins, and the figure is the sign-off's
       own count. Which exception it counts more was not traced; the
       exceptions check finds a reason and a path for each of the 20.

Worst hold fell from +0.044 to +0.006 ns, inside the bar: a receive input
(``rx_exp[18]`` into ``u_core.u_rx_capture.exp_q[18]_reg``) against
``rx_clk`` at its pin, func at the slow corner. Cell area fell 0.8%.

Checksums
---------

``make checksums`` of r35 (SHA-256, ``flow/lib/checksums.py``):

.. code-block:: text

   10b8407219dce6bf9cae8ac1da029d17f41c6e7a51c684994335c11235526166  1_synth.v
   78b354e866ac5ac9f20e6f1191b068ef65d713bc93561d87e6e9e5af6f829c53  2_floorplan.odb
   6fb094c679ada781b700347c3be15c376535a094445b695d8c4c18b9b1f825a8  3_place.odb
   020dd060e006aec9744568e863f56d1d6585079164f1f99c4bd1145369214e46  5_cts.odb
   a0615878b57b37bcebec12e425cbd517d8ccbe9c8a097072f70ac59ea234c2e9  5_route_global.odb
   2efa800e3ff64db499538e2d32de9a5968a8aa41d552a55b8d7d4323a6d9b5c6  6_route.odb
   90c7324cc6d8440a3b13eddb7f26aca8945c45f2e1ffe1eaf2f1476a1dc48fc3  6_eco.odb
   8e174f3ab92ad264a9866edcd9a7f85705a47f161e1a537c308d72868b3e2658  6_final.odb
   d616b388693e52015acebb16f7f512009ca7899212cfb85163dc35c5aa1470b6  6_final.gds (dates blanked)
