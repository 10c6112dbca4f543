============================
Zapala-SRP integration guide
============================

Zapala-SRP is the scan-response compactor and fail logger of a tester's
digital channel card, one flat chip in IHP SG13G2 on a 2,570.4 um square die
with an 80-pad ring and a seal ring. This guide is for you if you design the
card around it or test it on the test floor. It gives what the board must
supply, what the chip drives, how to enter test mode and what the chip draws.
The functions, registers and port budgets are in the Zapala-SRP
specification and the Zapala-SRP interface specification, which this guide
cites by section instead of repeating them.

Each figure below names the run that made it. Release 2.0 is a new set of
base layers with release 1.1's function (the memories are idle in test
mode, see `Test mode`_) and spare cells for changes in the metal layers
alone (see `Spare cells`_). Its run of record is r35. Figures from runs of
release 1.0 and 1.1 (r19, r26, r27) are named as such. The chip is not
signed off while the items under Known limits and open items stand.


Hand-off views
==============

``make handoff`` writes the views of the signed-off database into one folder
(``build/handoff`` unless ``HANDOFF_DIR`` names another) after ``make
signoff`` has run. It builds no stage of the flow. It refuses a database or a
GDS that is not the one the sign-off report judged. ``LISTING.txt`` in the
folder names the run and the commit that each file comes from.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``zapala_srp.gds``
     - the filled chip with pad ring and seal ring, as the sign-off DRC and LVS
       read it
   * - ``zapala_srp.lef``
     - outline, the 68 pad pins on TopMetal2 and the obstructions
   * - ``zapala_srp.v``
     - the routed scan-inserted netlist without fill, I/O fillers, corners,
       bond pads and supply pads
   * - ``zapala_srp_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models of the chip with the pad cells in the arcs, one corner
       each
   * - ``zapala_srp_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the sign-off extraction of each corner
   * - ``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``common.sdc``
     - the constraints that the sign-off read
   * - ``pinout.csv``
     - every pad with its edge, order, pad cell, supply and use in test mode
   * - ``ir/``
     - the workload power and IR drop figures and maps of `Power and IR drop`_
   * - ``readback.txt``
     - each view read back by its consumer and compared with the sign-off
       report

The constraints do not propagate the clocks themselves. Set
``set_propagated_clock [all_clocks]`` after you read them, as the sign-off
timing does. With the netlist, the SPEF and the sign-off's copy of the
standard-cell Liberty, OpenSTA gives exactly the sign-off slack in every mode
at the slow and fast corners (run r35, ``make handoff``). The kit's own
standard-cell Liberty is a newer revision and reads up to 0.28 ns less setup
slack (func, slow corner, +0.938 ns against +1.220 ns) and up to 0.033 ns
less hold slack. With it the receive input hold of func at the slow corner
reads -0.009 ns against +0.006 ns. Time the netlist with the sign-off's
copy, which every stage of the flow reads too.

Each Liberty model is written in an OpenROAD session of its own with only
its corner's libraries loaded. With several corners loaded, a model's
clock-to-output at the fast corner can take the slow corner's delays and
hide hold misses at the card level.

The Liberty models reproduce the netlist's output timing within 0.03 ns.
Their input setup and hold constraints are single values characterized at
the edge of the specification's board driver, and they leave out the 5%
on-chip variation derates. They therefore read the input slack 0.09 to
0.27 ns better than the netlist does (run r19). Keep that margin in a card-level analysis.


Supplies
========

The core runs from VDD and the pad ring from IOVDD, each with its own ground.
The timing views cover VDD from 1.08 to 1.32 V and IOVDD from 3.0 to 3.6 V,
at 125 C for the slow corner and -40 C for the fast one. The signal pads
switch at the IOVDD level. The pads are given by edge and order in the
specification, section Pinout, and in ``pinout.csv``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 34 36

   * - Supply
     - Pads
     - Positions (edge and order)
     - Pair on the same edge
   * - VDD
     - 5
     - west 18, north 5, south 5, east 1, east 13
     - VSS west 0, north 18, south 18, east 5, east 18
   * - IOVDD
     - 3
     - north 10, south 10, east 9
     - IOVSS north 13, south 13, east 10

Each VDD and VSS pad feeds the core ring on TopMetal1 and TopMetal2, so the
static drop in `Power and IR drop`_ assumes all ten core pads bonded and fed
from low-impedance planes. Decouple each pair where it leaves the package.


Power-up and reset
==================

The specification, section Resets, gives each reset and the reason for its
length. On the card the sequence is as follows.

1. Hold ``rst_n`` low, ``test_mode`` and ``scan_en`` low, ``spi_cs_n`` high
   and ``spi_sck`` low while VDD and IOVDD come up.
2. Start ``clk_core`` and ``rx_clk``. Keep ``rst_n`` low for at least 200 ns
   with both running.
3. Release ``rst_n``. The core and receive domains leave reset on the second
   edge of their own clock, and the SPI domain on the second rising edge of
   ``spi_sck``, early in the first frame.
4. Load the masks over SPI before the first run. The memories hold undefined
   data after power-up, and no reset clears them.

Two resets act on parts of the chip while it runs. A receive reset
(``CONTROL.RX_RESET``) completes within 16 core cycles, shown by ``RX_BUSY``,
and needs ``rx_clk`` running. Between SPI frames, ``spi_cs_n`` must stay high
for at least one ``spi_sck`` period (40 ns at 25 MHz).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Clock
     - Functional mode
     - Test mode
     - What the board provides
   * - ``clk_core``
     - 100 MHz
     - 50 MHz from the tester
     - the reference of the card, driven like the data pins
   * - ``rx_clk``
     - 100 MHz
     - not used
     - the forwarded clock of the pattern sequencer, from the same reference
       as ``clk_core`` at any phase
   * - ``spi_sck``
     - at most 25 MHz
     - not used
     - SPI mode 0, low between frames

``rx_clk`` must have exactly the frequency of ``clk_core``, because the
receive FIFO absorbs only their phase (specification, section Clocks). The
constraints drive every input, clocks included, from the equivalent of an
``sg13g2_buf_4``. At the slow corner that gives a 0.40 ns rising and a
0.31 ns falling edge at the input pin (20 to 80 %), which the pad cell's
library reads as 0.53 and 0.41 ns (10 to 90 %). ``make io-timing`` reports
these figures for every input (run r26, release 1.0). A board driver with
slower edges adds pad delay that the sign-off did not see.

Inside the chip the ``clk_core`` edge reaches the core flops 1.73 to
2.17 ns after the pad on a rising edge in func at the slow corner, and 0.80
to 1.04 ns after it at the fast corner (the project's clock report, run
r35, midway between early and late paths). Insertion, counted from the pad
to the late arrival at the latest flop, is at most 3.342 ns in every
group and mode at the slow corner: group 3 in shift, which takes the
falling edge of ``clk_core`` and the shift step. The pad cell takes
0.139 ns of it on a rising and 0.820 ns on a falling edge at the slow
corner. A slower edge from the board lengthens the pad cell's falling delay
and with it the insertion of groups 2 and 3 in test mode, which have 0.456
and 0.158 ns left below the 3.5 ns limit. The receive and SPI inputs are timed against their own clock at
its pin, within the budgets of the specification, section Ports.

Board loads and output timing
=============================

Every output (``fail_stop``, ``status[3:0]``, ``spi_miso``) is an
``sg13g2_IOPadOut16mA`` and is timed into the specification's 10 pF board
load. The pad's Liberty limit is 2.1 pF, but its delay tables reach 15 pF, so
the timing at 10 pF is read from the tables. The table gives the delay from
the clock edge at its pin to the output pin at 10 pF, from the Liberty models
without the board driver and without derates (``make io-timing``, run r26,
release 1.0, whose databases are the same in r27; the typical column is
the latest edge). Release 1.1 (run r27) is within 0.035 ns of these
figures.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Output
     - Clock
     - Slow, latest (ns)
     - Typical (ns)
     - Fast, earliest (ns)
   * - ``status[3:0]``
     - ``clk_core``
     - 7.76
     - 4.81
     - 2.90
   * - ``fail_stop``
     - ``clk_core``
     - 7.74
     - 4.79
     - 2.92
   * - ``spi_miso``
     - ``spi_sck`` rising
     - 6.76
     - 4.12
     - 2.40

``fail_stop`` and ``status`` must be valid 12 ns after the ``clk_core`` edge,
and each value holds for two core cycles (interface specification, section
Result outputs). With the board driver and 5% derates the sign-off timing
leaves 3.24 ns of that budget at the slow corner, and ``spi_miso`` has
14.29 ns of slack against the host's budget (run r26, func mode). A card that
loads an output with more than 10 pF must add the extra delay from the
``.lib`` tables itself.


Test mode
=========

The specification, section Test protocol, gives the order in which you switch
``test_mode``, ``scan_en`` and ``rst_n``, and section Tester timing gives the
tester's edges. In short, the tester runs ``clk_core`` at 50 MHz, changes
``scan_en`` only while ``clk_core`` is low, drives the inputs from 5.0 to
8.0 ns after the rising edge and strobes the outputs 12 ns after it. In test
mode ``rx_clk`` and ``spi_sck`` are not used, and ``rst_n`` reaches every flop
directly. ``pinout.csv`` gives the test-mode use of each pad.

The four chains enter on ``rx_exp[3:0]`` and leave on ``status[3:0]``. A load
or unload takes as many shift cycles as the longest chain has functional
flops, 1,381 cycles or 27.6 us at 50 MHz. The extra flop at a crossing from a
rising to a falling group passes its bit in the same cycle and adds no cycle
(specification, section Chains). The chains hold the 32 spare flops (see
`Spare cells`_), so their lengths do not change when a metal-only change
uses one.

.. list-table::
   :header-rows: 1
   :widths: 9 14 14 11 11 41

   * - Chain
     - Head pin
     - Tail pin
     - Length
     - Shift cycles
     - Groups in order (flops)
   * - 0
     - ``rx_exp[0]``
     - ``status[0]``
     - 1,381
     - 1,381
     - 0 (1,381)
   * - 1
     - ``rx_exp[1]``
     - ``status[1]``
     - 1,381
     - 1,380
     - 0 (32), extra flop, 2 (129), 1 (1,218), 0 (1)
   * - 2
     - ``rx_exp[2]``
     - ``status[2]``
     - 1,382
     - 1,381
     - 0 (1), extra flop, 2 (1,379), 0 (1)
   * - 3
     - ``rx_exp[3]``
     - ``status[3]``
     - 1,379
     - 1,378
     - 0 (1), extra flop, 3 (1,316), 2 (60), 0 (1)

The lengths count the extra flops and lie within 0.22% of each other (run
r35, release 2.0, the project's chain check on the final database).

From release 1.1 every SRAM is idle while ``test_mode`` is high. No macro is
selected, written or clocked in shift or in capture, so the masks,
signatures and log words are still there when the chip returns to func, and
you can start a run without loading the masks again. The capture flops behind
each SRAM take the word of its last functional read, which the scan pattern
does not set, so treat those SRAM outputs as unknown in the test program. A
host request to a mask, signature or log address in test mode is refused and
sets ``ERROR.BAD_ACCESS`` (interface specification, section Collisions and
limits).

Release 1.0 blocks the SRAMs only while ``scan_en`` is high. In capture the
SRAM enables, addresses and data come from scan flops that hold the loaded
pattern, so a capture edge can write any word. With release 1.0, load the
masks again after a scan test before you start a functional run.


Spare cells
===========

From release 2.0 the core carries spare cells for a change in the metal
layers alone (specification, section Spare cells). A change of one or two
register bits with their decode in a control unit fits the pool. A larger
change needs new base layers.

Every spare's name begins with ``spare_``, followed by its cluster number,
its kind and an index (``spare_12_nand2_1``). To list them, query the
database by name, for example ``get_cells spare_*`` in OpenROAD, or
``[ord::get_db_block] findInst spare_12_flop_0`` for one cell. The
placement stage lists the clusters with their positions and flop clocks in
``reports/spares.txt``, and ``make spare-coverage`` counts the spares by
kind and clock and gives the distance from each unit's logic to the
nearest spare of each kind.

A metal-only change may use these:

* The gates, the 4x buffer and the delay gate of any cluster. Take an
  input off its tie-low cell and connect it to the new net. Each
  gate output is open until it is used.
* A spare flop. It is already clocked by the clock of its place and stitched
  into a scan chain, so the chain order, the chain lengths and the clock
  tree stay as they are. Move its D pin from the tie-low cell to the new
  logic and connect its Q to the new load. Its reset input stays on the
  tie-high cell unless the new register needs the chip reset.
* The antenna diodes. A metal-only change cannot place a diode, so an
  antenna violation on a rerouted net is repaired by connecting a spare
  diode of a nearby cluster to that net.

The spares are ``dont_touch`` except the flops, so the flow's repair steps
leave them as they are. A spare flop in func holds a constant and has no
load outside its chain.

Power and IR drop
=================

The specification, section IR drop, allows 2% of the supply per rail at 1.25
times the power of the heavier workload. ``make workload-ir`` computes both
workloads on the final database with the sign-off run's typical extraction
and feeds each rail at its five pads, as the sign-off IR check does. It
writes the figures to ``build/checks/workload_ir/workload_ir.txt``, and with
``IR_PICTURE_DIR=doc`` it renews the two maps below.

.. list-table:: Core power and static drop, typical corner, run r35 (release 2.0)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Functional workload
     - Shift workload
   * - Activity
     - sustained stream of the workload run (37,564 to 77,594 ns)
     - every scan flop toggling each 20 ns cycle
   * - Clock (mW)
     - 11.48
     - 12.82
   * - Sequential (mW)
     - 14.36
     - 44.17
   * - Combinational (mW)
     - 3.10
     - 17.54
   * - SRAM macros (mW)
     - 32.91 (estimate)
     - 0.00
   * - Core total (mW)
     - 61.85 (estimate)
     - 74.53
   * - VDD drop at 1x
     - 6.02 mV, 0.50% (estimate)
     - 8.41 mV, 0.70%
   * - VSS drop at 1x
     - 5.43 mV, 0.45% (estimate)
     - 7.08 mV, 0.59%
   * - VDD drop at 1.25x
     - 7.52 mV, 0.63% (estimate)
     - 10.52 mV, 0.88%
   * - VSS drop at 1.25x
     - 6.79 mV, 0.57% (estimate)
     - 8.85 mV, 0.74%
   * - Worst place
     - VDD at (1,326.7, 1,424.6) um, VSS at (1,038.2, 1,716.1) um
     - VDD at (1,324.3, 1,409.9) um, VSS at (1,536.9, 1,164.9) um

The shift workload is the heavier one and stays within the limit with a
margin of more than half. The pads draw a further 0.45 mW (functional) and
18.6 mW (shift) from their own supplies, which the core grid does not carry.

The SRAM power of the functional workload is an estimate from the typical
corner alone: each rising edge of a macro's gated clock is taken as one
access at the read or write energy of the kit's typical SRAM Liberty. The
timer's own figure for the same activity is 25.1 mW, and the sign-off power
run, which uses it, gives 54.5 mW for the chip (r35). In shift the SRAM clocks are
held, so the SRAMs draw leakage alone. The drop is solved with the kit's
sheet and via resistances.

.. figure:: ir_vdd.png
   :alt: VDD drop map of the shift workload

   VDD drop of the shift workload at 1.25 times its power (run r35, release
   2.0). The
   outlined boxes are the SRAMs and the five VDD pads. White areas of the
   core hold no cell.

.. figure:: ir_vss.png
   :alt: VSS drop map of the shift workload

   VSS drop of the shift workload at 1.25 times its power (run r35, release
   2.0), with the
   five VSS pads outlined.


Known limits and open items
===========================

The following items are open. Each is listed with its figure in the
project's pending list or the README.

* With the kit's newer standard-cell Liberty the netlist reads -0.009 ns of
  hold on a receive input in func at the slow corner (see `Hand-off
  views`_); the sign-off's copy, which the flow and the sign-off read, gives
  +0.006 ns.
* The sign-off routing check counts the port pins on the bond pads as signal
  wires above Metal5, and so no release is signed off. No signal wire or
  via lies above Metal5 (the project's signal layer check).
* The SRAM power rests on the typical SRAM Liberty (see `Power and IR drop`_).
* The Liberty models leave out the on-chip variation derates on inputs (see
  `Hand-off views`_).
