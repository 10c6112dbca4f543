r11 Repair margins on global routes
===================================

r10 read +0.148 ns setup and +0.096 ns hold on global-route parasitics after
repair, and -0.137 ns and -0.192 ns at sign-off. r11 (commit 915e600)
repaired setup with a 0.3 ns margin and hold with a 0.35 ns margin on the
global routes, and filled Metal2 at 0.45 um spaces, so that the weakest
800 um window rose from 24.1% to 26.1% (measured on the r10 layout with a
window script; M2Fil.h asks for 25%).

The hold repair found 7,014 endpoints under its margin and took 10 minutes;
the netlist ended with 6,252 delay cells. On global routes setup then read
-0.046 ns and hold +0.174 ns. Routing took 18.6 minutes with two rounds of
antenna repair (180, then 8 nets, then none), 0 router violations.

``make signoff`` (with ``--record``, so ``runs/signoff.csv`` holds its
figures) ended SIGNOFF FAIL with 21 checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - r11 result
   * - lock, design, size, placement, structure, antenna, bench, grid,
       parasitics, corners, equiv, crossings, macros, coverage, exceptions,
       constrained, sdc, mutants, rtl, lvs, goals
     - pass
   * - drc
     - 3 of 4: one pSD.k marker (pSD area under 0.25 um2) at 1,710.48,
       786.24 um, in the 20 um gap between the log banks; the fill markers
       of r09 are gone
   * - slack
     - setup -0.193 ns (func, slow, ``u_core.u_compactor.work_fail[19]`` to
       ``u_core.u_host.ack_rdata[8]``, 9 endpoints) and -0.697 ns (capture,
       slow, fail buffer read pointer to the compactor, 2 endpoints); hold
       -0.013 ns (shift and capture, fast, 2 endpoints) and -0.352 ns
       (capture, slow, ``rx_exp[22]`` to its receive register, 6 endpoints)
   * - electrical
     - slew up to 4.94 ns at 159 pins and capacitance up to 767 fF at 36
       pins (slow corner): nets that the hold buffers loaded after the last
       repair of slew and capacitance
   * - clocks
     - clock slew 196 ps at 14 pins at the typical corner (limit 150 ps)
   * - routing
     - top_layer: the 64 port pins on the bond pads
   * - gatesim, power, ir
     - the final netlist fails every bench run in simulation: no SPI
       transfer returns a result. The simulation gives each delay cell the
       model's 0.5 ns, and the 6,252 delay cells push the SPI paths past
       the bench's timing
   * - record
     - not applicable: the figures were written

Figures of this run: setup slack -0.697 ns, hold slack -0.352 ns, wire
2.698 m, cell area 681,605 um2 (593,690 in r09), 16,156 synthesized cells.

The hold margin went back to 0.1 ns in r13, with slew, capacitance and
setup repaired again after the hold repair.
