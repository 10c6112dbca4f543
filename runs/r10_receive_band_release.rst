r10 Receive band released before the clock tree
===============================================

r09's sign-off run traced most of its misses to two causes: the clock tree
script named 520 buffers like their own output nets, so the final netlist
did not build for the logic checks, and the receive tree's buffers, which
belong to no placement group, were kept out of the receive band by
legalization and stood up to 540 um from their registers.

A first attempt widened the band instead (mask cluster 40 um further east,
126 um of rows, commit df141e2). Its clock tree gave 0.741 ns of skew over
the core groups at the slow corner, and its global route was still in its
first thirty overflow rounds after 18 minutes, so it was stopped and the
86 um band kept.

The changes of this run (up to commit 9b7276a):

* The clock tree stage releases the receive band's region before it builds
  the tree; the receive cells stay where placement put them.
* Clock buffers and their nets get distinct names.
* Tree nets over the fanout limit of 8 are split under extra buffers
  (the SPI tree's root had 32 loads, the signature save clock's 32, the
  two signature capture clocks' 16 each).
* Activ and GatPoly fill share one grid, with two GatPoly bars across each
  Activ square; Metal3 is filled at 0.6 um spaces and Metal2 and Metal3
  also take 1 um squares.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Global-route overflow after the clock tree (thirty rounds)
     - 47
     - 0
   * - Global wire length after repair (m)
     - 3.44
     - 3.13
   * - Route stage, global step (minutes)
     - over 25 with antenna repair, then split
     - 1.9
   * - Detailed route (minutes), router violations, antenna nets
     - 15, 0, 0
     - 13.7, 0, 0
   * - Func setup / hold on global routes after repair (ns)
     - +0.214 / -0.235
     - +0.148 / +0.096
   * - Global density, Activ / GatPoly / Metal2 / Metal3 (%)
     - 40.22 / 19.97 / 36.09 / 48.15
     - 39.21 / 17.69 / 36.40 / 54.03

The sign-off run of r10 (``make signoff`` at commit 9b7276a) was stopped
during its DRC, once its other checks had reported, to start the next run
with their fixes. The checks that had reported:

.. list-table::
   :header-rows: 1

   * - Check
     - r10 result
   * - design, size, placement, antenna, bench, grid, parasitics, corners,
       equiv, macros, sdc, exceptions, constrained, coverage, power,
       mutants, ir, rtl, lvs
     - pass (lvs 24 of 24, equiv 6 of 6 with scan_en and test_mode at 0)
   * - structure
     - 6 of 7: the lockup latch allowance matched nothing, as the stitched
       chains need no lockup latch
   * - crossings
     - 11 of 13: the Gray write pointer register carries the synchronizer
       input's name (``u_write_pointer_sync.d[*]_reg``), and the overflow
       acknowledge into ``rx_clk`` was not listed
   * - slack
     - 47 of 57: setup -0.137 ns (func, slow, S2 select to the S3
       remaining count, 8 endpoints); hold -0.192 ns (fast, fail buffer
       entries, 19 endpoints) and -0.389 ns (capture, slow, ``rx_exp[22]``
       to its receive register)
   * - electrical
     - 16 of 28: slew 2.66 ns at 6 pins of one net with a diode from
       antenna repair, capacitance up to 392 fF at 15 pins
   * - clocks
     - 18 of 21: clock slew 168.6 ps at 8 receive register pins at the
       typical corner (limit 150 ps)
   * - routing
     - 5 of 6: top_layer, the 64 port pins on the bond pads
   * - gatesim
     - 17 of 18: the bench's shift run fails on the final netlist from every
       start (see below)
   * - lock
     - not applicable in this checkout, which had no copy of the locked
       limits beside it

The shift run of the bench drives functional traffic with ``scan_en``
high. The RTL has no scan multiplexers and keeps working; the final netlist
shifts its chains instead, and the scan flops that drive the SRAM enables
write whatever passes through them, so the mask words written earlier are
lost ("mask word written in capture: got 0xd59dda36, expected 0x8be82139").
The run checks RTL behaviour that the scan-inserted chip does not have, and
the chip has no write inhibit on its SRAMs during shift.
