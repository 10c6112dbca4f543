r16 Wire estimates and clock tree
=================================

The estimates that placement, the clock tree stage and the repairs on
global routes rely on were calibrated to the sign-off extraction of r13,
and the clock tree stage was reworked where r13's routed tree lost its
skew. The new values are in ``flow/zapala_srp/rc.tcl``. The tree was built
from the placement of r13 and routed in trial folders, so no sign-off run
belongs to this record. Unless a row says otherwise, timing is func mode
at the slow corner, read with the sign-off's standard-cell Liberty and its
extraction recipe (kit rules, 20 ohm on Via1 to Via4), and latencies are
taken from the ``clk_core`` port.

Estimates against extraction
----------------------------

The platform's values read 2.5, 1.5, 0.63 and 0.68 ohm/um on Metal2 to
Metal5, where the extraction rules give 0.44 ohm/um on each, 2 ohm per cut
against the 20 ohm that sign-off sets, and half the extracted capacitance
on Metal5. Repair on global routes therefore read the failing setup paths
about 0.3 ns better than sign-off, and the clock tree was balanced on
latencies that routing then moved by up to 0.4 ns.

The layer values were fitted on r13's ``5_route_global.odb`` against the
extracted SPEF of ``6_final.odb``. Each net's global-route length on each
layer and its global-route cuts were read from estimates with one unit
value switched on at a time, and the extracted R and C of 21,316 nets were
fitted to them. The global routes count about twice the Via1 cuts of the
detailed routes, so the fitted cuts lie at 11.7 to 20.4 ohm. The wire
values of the placement estimate were fitted on the same nets to the mean
latency of each group and to the mean setup slack of the 500 worst
endpoints. Capacitance follows the extraction's corners (1.12 at slow,
0.88 at fast).

.. list-table:: r13 databases, global-route parasitics against extraction
   :header-rows: 1

   * - Figure
     - Extracted (``6_final.odb``)
     - Platform values
     - Calibrated
   * - Worst setup (ns)
     - -0.135
     - +0.155
     - -0.073
   * - Worst hold, slow / fast (ns)
     - -0.084 / -0.191
     - -0.159 / -0.335
     - -0.200 / -0.252
   * - Core skew, slow / fast (ns)
     - 1.018 / 0.405
     - 0.749 / 0.538
     - 0.958 / 0.467
   * - Flop latency, estimate less extraction (ns)
     -
     - -0.31 to +0.20
     - -0.09 to +0.10
   * - Setup slack of the 500 worst endpoints, mean difference (ns)
     -
     - +0.212
     - -0.063

On r13 the 0.05 ns aim is missed by 0.01 to 0.07 ns, because each worst
figure hangs on one net: the worst setup path runs through a 631 um net
whose extracted capacitance lies 28% above the fit (136.7 fF against
98 fF), and the worst hold and the fast skew through the root of one fail
buffer entry. On the last trial route below the estimate came within
0.03 ns of the extraction on skew (0.520 against 0.504 ns, fast 0.208
against 0.185) and hold (-0.067 against -0.059 ns, fast -0.014 against
-0.011), and 0.08 ns above it on setup (+0.322 against +0.241 ns). No margin is kept in the values, so the repair margins of the
route stage must cover the spread of single nets.

The trials read the kit's standard-cell Liberty (revision 0.1.4) in the
flow and the platform's (0.1.3), as sign-off does, in the extraction. On
r13's worst setup path the kit's view reads 0.29 ns slower (-0.426 against
-0.135 ns), so part of what was taken for wire error is a library
difference. Every stage now reads the platform's copy (commit 334ec56),
which the next full run includes.

Clock tree
----------

In r13's routed chip the latest core flops were mask ``s2`` registers at
3.391 ns, behind an ``sg13g2_dlygate4sd1_1`` that the leaf balancing had
placed at the registers although it drives the buffer above them, 235 um
away; the cell took 0.53 ns. Next came fail buffer entry 27 of group 2 at
3.096 ns: its root buffer drove eight buffers over 600 by 400 um, the
router ran that net 3.0 mm (2.6 times its Steiner length) and the stage
took 0.75 ns, 0.34 ns more than the placement estimate had read. The
earliest flops were ungated registers of groups 2 and 3 at 2.372 ns, which
the balancing had lifted only to within 0.35 ns of their group's latest
flop, with the groups lined up only within 0.6 ns of each other. The
trunk from the south-east pad adds the same 0.54 ns to every group and
takes no part in the skew. The clock slew of 168.6 ps came from last
buffers that the tree builder leaves at its branch points, here up to
1.2 mm from the receive registers in the north-west.

The clock tree stage now moves each last buffer to the centre of its
registers, halves every last net that spreads beyond 200 um behind buffers
of its own, swaps the buffers on the way to the latest flops of every
group (no longer groups 1 and 3 alone) for ``sg13g2_buf_16``, places a
delay that goes ahead of a driver at that driver, raises early leaves to
within 0.3 ns and lines the groups up within 0.4 ns. Delays use
``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd1_1`` and buffers only,
because the bench's model gives every ``sg13g2_dlygate4sd3_1`` the 0.5 ns
of the stagger step. Repair after the tree now repairs setup in shift and
capture as well: with the calibrated values the reset bypass from
``rst_n`` read -0.227 ns there.

.. list-table:: Clock tree stage, placement parasitics
   :header-rows: 1

   * - Figure
     - Before (r13 script, platform values)
     - r13 script, calibrated values
     - After
   * - Core skew in func, slow / fast (ns)
     - 0.719 / 0.436
     - 0.635 / 0.272
     - 0.502 / 0.210
   * - Skew within g0, g1, g2, g3 in shift (ns)
     - 0.434, 0.345, 0.349, 0.349
     - 0.365, 0.344, 0.336, 0.338
     - 0.396, 0.298, 0.250, 0.278
   * - Latest flop of g1 and g3 in shift, from ``p2c`` (ns)
     - 3.241, 3.129
     - 3.167, 3.112
     - 3.251, 3.369
   * - Port registers from the mean, func / shift / capture (ns)
     - 0.288 / 0.407 / 0.183
     - 0.311 / 0.412 / 0.229
     - 0.320 / 0.476 / 0.204
   * - SRAM clock pin against its capture flops (ns)
     - 0.134
     - 0.141
     - 0.104
   * - Worst setup after repair, func / shift / capture (ns)
     - +0.235 / +0.427 / +0.427
     - +0.266 / -0.222 / -0.222
     - +0.213 / +0.647 / +0.647
   * - Worst hold after repair, func / shift / capture (ns)
     - +0.057 / +0.189 / +0.057
     - +0.058 / +0.146 / +0.088
     - +0.064 / +0.167 / +0.093
   * - Clock tree buffers and delay cells
     - 1,657
     - 1,541
     - 2,112
   * - Stage time on four threads (s)
     - 184
     - 185
     - 209

Routing
-------

Routing the new tree showed what placement cannot see. With the route
stage as it is, a few wide clock nets of the fail buffer and mask trees,
which leave one crowded spot where the 30 fail buffer entries have their
gates, were routed at two to three times their Steiner length, and one
gated tree landed 0.6 ns late, a different one in each run. The global
router already takes the clock nets ahead of the signal nets. Two things
kept them near their Steiner length: Steiner trees for the clock nets
(``set_routing_alpha -clock_nets 0.0``), and a smaller reserve on Metal2
and Metal3 (0.45 and 0.3 in place of 0.65 and 0.5). Double spacing on
the 1,150 clock nets that drive other clock cells helped in two of five
global routes and not in the others, and it made the detailed route take
137 minutes instead of 26.

.. list-table:: Routed trials, extracted
   :header-rows: 1

   * - Figure
     - r13
     - Route stage as it is
     - Steiner clock trees
     - Steiner clock trees, smaller reserve
   * - Core skew, slow / fast (ns)
     - 1.018 / 0.405
     - 0.899 / 0.491
     - 0.846 / 0.529
     - 0.504 / 0.185
   * - Worst group skew in any mode, slow / fast (ns)
     - 0.766 / 0.405
     - 0.899 / 0.481
     - 0.840 / 0.529
     - 0.455 / 0.168
   * - Core skew by the project's clock report, slow / fast (ns)
     - 0.937 / 0.446
     - 0.814 / 0.543
     - 0.766 / 0.583
     - 0.452 / 0.198
   * - Worst hold in func, slow / fast (ns)
     - -0.084 / -0.191
     - -0.455 / -0.331
     - -0.420 / -0.382
     - -0.059 / -0.011
   * - Worst setup in func (ns)
     - -0.135
     - +0.439
     - +0.327
     - +0.241
   * - Clock pin slew at typical, worst (ps)
     - 169.9
     - 114.5
     - 132.2
     - 143.6
   * - Detailed route with antenna repair, four threads (min)
     - 
     - 24
     - 22
     - 30

The second column routes the tree of the script before its last change,
which halved last nets down to pairs only; the third and fourth route the
final tree. In the last trial the latest flop lies 2.650 ns from the clock
pad's core-side pin in func (3.033 ns from the ``clk_core`` port on the
rising edge) and 3.302 ns in shift (4.279 ns from the port on the falling
edge, pad included), at the slow corner by the project's clock report.
Global-route estimates of the earlier tree read 0.924 ns of core skew with
the route stage as it is, 0.611 ns with Steiner trees and 0.552 ns with
both changes.

Open and unchecked
------------------

* The group 0 port registers (``u_status``) sit 0.476 ns from the shift
  mean at the clock tree stage, against the specification's 0.4 ns
  (0.320 ns from the func mean, against 0.3 ns). Once groups 1 and 3 are
  lined up, the window between the func and shift limits is 0.02 ns wide
  and the smallest step of the balancing is about 0.1 ns, so one of the
  two limits is missed (r13 missed shift by 0.017 ns).
* The trials were not run through finish and sign-off: the extraction
  reads ``6_route.odb`` without fill, and the bench, gate-level
  simulation and power were not run on the new tree, which holds 455
  more clock cells than r13's.
* The tree was built on r13's placement, which was placed with the
  platform values; placement itself has not been run with the new ones.
* The route stage changes were tried in copies of the route script only.
* The fit was made while the flow still read the kit's standard-cell
  Liberty, as above.
