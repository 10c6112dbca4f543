========================
Zapala-SRP specification
========================

Zapala-SRP compacts and logs the scan responses of 24 device-under-test
channels on the digital channel card of a tester. The card's pattern sequencer
streams each channel's scan-out bit together with its expected value. The chip
compares the two under a mask that can change at each shift position, builds a
signature of each pattern, counts the failures of each channel and writes one
log record per failing channel. A card with 96 channels carries four chips.

The chip is one flat level (``zapala_srp``) in IHP SG13G2 with an 80-pad ring,
seal ring and fill, eight SRAM macros and about 16,000 synthesized
standard-cell instances (see Planned size). The core (``srp_core``) runs at 100 MHz and accepts one shift cycle
of all 24 channels per core cycle. You configure the chip, load the masks
and read the results over an SPI slave. Ports, registers, memory formats and
the outcome of each access are specified in the Zapala-SRP interface
specification.


Data flow
=========

A receive word (24 response bits, 24 expected bits, ``rx_valid`` and
``rx_pstart``) is sampled on the forwarded ``rx_clk`` and written into an
asynchronous FIFO. The core reads one word per cycle, looks up the mask word of
its shift position, and compares. The result feeds four consumers in parallel:

* eight 32-bit MISRs, whose states are saved as the pattern's signature at the
  next pattern start,
* the fail-stop test, which counts failing channel bits against the host's
  limit,
* the per-channel statistics (fail count, first and last fail address),
* the fail buffer, which queues each non-zero fail vector with its pattern
  and cycle for the compactor.

The compactor takes one failing channel per cycle out of the head vector and
writes a 32-bit record into the active one of two log banks. A vector with k
failing channels therefore drains in exactly k cycles, and records leave in
cycle order and then in channel order. The log banks work as a ping-pong pair,
so the host can read one bank while the compactor fills the other.

Core pipeline
-------------

The pipeline is built for one word per cycle with no stall. Nothing on the
receive side can hold back the card, so a burst that the log cannot take at
once is absorbed by the fail buffer and, beyond its depth, dropped from the log
but still counted.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Stage
     - Clock
     - Work
   * - R0
     - ``rx_clk``
     - Input registers for the 50 receive bits, placed as one cluster next to
       the FIFO.
   * - R1
     - ``rx_clk``
     - FIFO write of {pstart, expected, response} (49 bits) when the word is
       valid and a run is active. Eight entries, Gray-coded pointers.
   * - S0
     - core
     - FIFO read into the S0 register. Position counter (12 bits) and pattern
       counter (15 bits). The S0 register drives the mask address, bank
       ``position[1:0]`` and row ``position[11:2]``.
   * - S1
     - core
     - Mask read. Only the addressed bank is enabled. The word is delayed by
       one register.
   * - S2
     - core
     - Mask capture. Each bank's ``A_DOUT`` is registered in 32 flops at the
       macro pins. The word is delayed again.
   * - S3
     - core
     - Compare. The captured word is selected by the registered bank index.
       The fail vector, the MISR inputs and the fail-stop test are computed
       and registered. The MISRs step here and signatures are saved here.
   * - S4
     - core
     - Push of a non-zero fail vector into the fail buffer. Statistics update.

The mask read is the critical path of the chip. The macro's clock-to-output
takes most of the cycle, so nothing but wire lies between ``A_DOUT`` and its
capture flops, and the four-way bank selection is made from those flops in the
next stage.

The fail-stop test does not wait for the buffer, the statistics or the log.
S3 holds the remaining count (the limit less the failing bits so far) in a
saturating register, compares it with the popcount of the S3 fail vector and
decrements it in the same cycle. Consecutive failing vectors are then
never tested against a stale count.

At a pattern start the MISR states are the signature of the previous pattern.
MISRs 0 to 3 are written to both signature banks at once (row 2p), MISRs 4 to 7
go into a 128-bit save register and are written in the next cycle (row 2p+1),
and the MISRs restart from their seed with the new pattern's first word. A
pattern is at least two words long, so the two writes of one save never meet
the next save. A one-word pattern sets an error flag and its signature is not
saved, so the pending write of the pattern before it always completes.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 20 20

   * - Count
     - Macro
     - Use
     - Core access
     - Host access
   * - 4
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - X-mask, bank ``position[1:0]``, 4,096 positions
     - one read per cycle while a run is active
     - read and write while no run is active
   * - 2
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - signatures, side by side as one 128-bit row, 512 slots
     - two writes per pattern end
     - read in the first cycle without a core write, else busy
   * - 2
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - fail log, ping-pong
     - one write per record
     - read of the bank that the host owns

Each macro sits behind a wrapper (``sram_1024x32`` or ``sram_1024x64``) with
``A_DLY`` tied to 1, the BIST port tied off and all ``A_BM`` bits set. The
macro clock comes through a clock gate whose SCE is tied low and whose enable
is the access request and ``!test_mode`` (``!scan_en`` in release 1.0). The
macros are therefore neither clocked nor timed in test mode. Each ``A_DOUT`` is registered by flops placed at
the macro on the clock edge after the read.

The 1024x32 views are read from the PDK's SRAM library folder, because the
flow platform folder does not contain them.

Units and group clocks
----------------------

Each unit is one module in its own file and one instance in ``srp_core``.
Each unit instance is clocked by one of the four group clocks described under
Clocks. The statistics are split into two slices by channel so that each group
holds about a quarter of the flops. The flop counts are estimates made before
synthesis. The counts of the first synthesis are recorded in ``runs/`` and set
the slice split.

.. list-table::
   :header-rows: 1
   :widths: 16 16 44 8 16

   * - Unit
     - Instance
     - Contents
     - Group
     - Flops (estimate)
   * - ``rx_capture``
     - ``u_rx_capture``
     - receive input registers (``rx_clk``)
     - 0
     - 50
   * - ``rx_fifo``
     - ``u_rx_fifo``
     - 8 x 49 storage, Gray pointers, synchronizers, receive enable
     - 0
     - 430
   * - ``mask_unit``
     - ``u_mask``
     - counters, bank addressing, capture registers, word delay, host port
     - 0
     - 280
   * - ``compare_unit``
     - ``u_compare``
     - selection, fail vector, fail-stop test
     - 0
     - 80
   * - ``misr_unit``
     - ``u_misr``
     - 8 MISRs, save register, signature writes and reads
     - 1
     - 400
   * - ``fail_buffer``
     - ``u_fail_buffer``
     - ``FAIL_BUFFER_DEPTH`` entries of 51 bits (30, range 12 to 30)
     - 2
     - 1,230
   * - ``compactor``
     - ``u_compactor``
     - find-first, record, log writer, ping-pong control
     - 0
     - 80
   * - ``fail_stats``
     - ``u_stats_a``
     - slice A, first channels (about 5 of 24)
     - 1
     - 360
   * - ``fail_stats``
     - ``u_stats_b``
     - slice B, remaining channels, total fail counter
     - 3
     - 1,370
   * - ``spi_slave``
     - ``u_spi``
     - SPI shifter, request register, synchronizers (``spi_sck``)
     - 0
     - 110
   * - ``host_regs``
     - ``u_host``
     - request handling, registers, run control, read registers
     - 1
     - 450
   * - ``status_out``
     - ``u_status``
     - output registers, two-cycle hold
     - 0
     - 10
   * - clock and reset
     - ``u_stagger``, ``u_reset_*``
     - stagger unit, clock muxes, reset synchronizers
     - 0
     - 10

On these estimates the groups hold about 1,050, 1,210, 1,230 and 1,370 flops
(4,860 in all).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - func
     - shift, capture
     - Source
   * - ``clk_core``
     - 10 ns
     - 20 ns
     - core clock pad at the south-east corner
   * - ``rx_clk``
     - 10 ns, asynchronous
     - replaced by group 0
     - forwarded by the card from the same reference as ``clk_core``, with
       unknown phase
   * - ``spi_sck``
     - 40 ns, asynchronous
     - replaced by group 0
     - SPI host

``rx_clk`` and ``clk_core`` must have the same frequency. The FIFO absorbs only
their phase, so a faster ``rx_clk`` would eventually overflow it.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocking
   * - func
     - 0
     - 0
     - all four groups carry ``clk_core``, balanced as one tree
   * - shift
     - 1
     - 1
     - 50 MHz, four staggered groups, all flops on ``clk_core``
   * - capture
     - 1
     - 0
     - 50 MHz, rising and falling groups without the step

Capture pulses come at the shift rate. At-speed capture is not required. The
setup uncertainty is 300 ps and the hold uncertainty 50 ps in all modes, with
5% OCV derates at all corners.

Stagger unit
------------

The shift clock reaches the flops in four groups whose edges are spread over
the shift cycle, which spreads the shift current. The stagger unit sits at the
root of the core clock tree and builds the four group clocks as follows:

* ``clk_d`` is ``clk_core`` through ``STAGES`` delay cells
  (``sg13g2_dlygate4sd1_1``).
* ``clk_late`` selects ``clk_d`` when ``test_mode`` and ``scan_en`` are both
  high, and ``clk_core`` otherwise.
* Group 0 is ``clk_core`` and group 1 is ``clk_late``.
* Group 2 is ``clk_core`` in func and its inverse in test mode. Group 3 is
  ``clk_late`` in func and its inverse in test mode.

In test mode the ``rx_clk`` and ``spi_sck`` trees are fed from group 0 through
clock muxes at their roots.

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 20

   * - Group
     - Edge in func
     - Edge in shift
     - Edge in capture
   * - 0
     - 0
     - 0
     - 0
   * - 1
     - 0
     - step
     - 0
   * - 2
     - 0
     - 10 ns
     - 10 ns
   * - 3
     - 0
     - 10 ns + step
     - 10 ns

The main spread is the half period between the rising groups (0, 1) and the
falling groups (2, 3). The step is kept out of capture so that functional paths
between groups keep their functional timing there. In capture, paths between
a rising and a falling group are half-cycle paths of 10 ns, the same as the
functional period.

The step is as large as the specification's 3.5 ns insertion limit allows for
groups 1 and 3 at the slow corner. In shift, group 3 takes the pad's falling
edge, which the pad cell passes 0.68 ns later than a rising one at the slow
corner, and the late mux, the late inverter and its group mux as well as the
step. So ``STAGES`` is 1, on the smallest kit delay cell,
``sg13g2_dlygate4sd1_1``, which takes about 0.25 ns at the slow corner and
0.1 ns at the fast corner in the placed clock tree. The clock script reports
the four edge times in shift and in capture.

Clock tree
----------

``clk_core`` enters at the south-east corner and runs on a buffered trunk with
a non-default rule to the stagger unit, which sits at the centroid of the
core-domain flops. Core-domain flops are kept out of the far north-west
corner. Insertion counts from the ``clk_core`` pad, the pad cell included,
to the late arrival at the latest flop of each group, in every mode and at
both corners. The pad cell takes 0.14 ns on a rising and 0.82 ns on a
falling edge at the slow corner. The board driver's delay into the pad lies
outside the chip and is not counted. The limits are in the table below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Limit
   * - Insertion from the ``clk_core`` pad
     - 3.5 ns for each group in all modes
   * - Skew in func
     - 0.7 ns over all core flops
   * - Skew in shift and capture
     - 0.7 ns within each group
   * - Registers on port paths
     - within 300 ps of their clock's mean arrival, or 2% of the period
       where that is larger (0.4 ns at 20 ns)
   * - Mask macro clock pin against its capture flops
     - 0.2 ns


Resets
======

Every flop has an asynchronous reset. No port accepts a transfer while the
logic behind it is in reset. The receive port writes only while a run is
active, and the SPI request register loads nothing while the ``spi_sck``
domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 22 40 26

   * - Reset
     - Source
     - What it clears alone
     - Minimum length
   * - Chip
     - ``rst_n`` pin, asserted asynchronously, released through two-flop
       synchronizers in the core, ``rx_clk`` and ``spi_sck`` domains
     - everything except the SPI shifter and bit counter. Memory contents are
       kept but not initialized
     - 200 ns with ``clk_core`` and ``rx_clk`` running
   * - Receive
     - host command (``CONTROL.RX_RESET``), refused while a run is active
     - input registers, both sides of the FIFO and its synchronizers, by a
       handshake. Registers, memories and error flags are kept
     - completes within 16 core cycles, shown by ``RX_BUSY``
   * - SPI frame
     - ``spi_cs_n`` high, asynchronous
     - SPI shifter and bit counter only. A completed request is kept
     - one ``spi_sck`` period (40 ns)

Chip reset
----------

All flops clear as soon as ``rst_n`` falls. The parts without a reset need
clock edges while the reset is held: each clock gate latch takes its cleared
enable in the next low phase of its clock, and a macro cycle already started
completes within one period. Two periods of each clock (20 ns) cover them.
The specification's 200 ns keeps a factor of ten over that.
On release, the core and receive domains leave reset on the second edge of
their clock after ``rst_n`` rises.

The ``spi_sck`` domain holds the request register, the acknowledge synchronizer
and the status synchronizers. Its reset synchronizer asserts at once and
releases on the second ``spi_sck`` rising edge after ``rst_n`` rises, which is
early in the next frame and long before that frame can complete a request.
The core's acknowledge toggle is cleared by the same reset, so no request is
replayed after a chip reset. In test mode ``rst_n`` bypasses all three
synchronizers.

Receive reset
-------------

The core raises a request level, which reaches the ``rx_clk`` domain through
two flops and holds the input registers and the FIFO write side in reset. The
acknowledge returns through two core flops, the core clears the FIFO read side
and drops the request, the release reaches the ``rx_clk`` domain, and the
falling acknowledge returns to the core. With ``rx_clk`` running at 100 MHz
each crossing takes at most three core cycles, including the unknown phase.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Core cycles
   * - Request register set
     - 1
   * - Request into ``rx_clk``
     - 3
   * - Acknowledge into the core
     - 3
   * - FIFO read side cleared, request dropped
     - 1
   * - Release into ``rx_clk``
     - 3
   * - Falling acknowledge into the core
     - 3
   * - ``RX_BUSY`` cleared
     - 1
   * - Total
     - 15, within the specification's 16

If ``rx_clk`` stops, the handshake waits for it, and ``RX_BUSY`` stays set
until ``rx_clk`` runs again or a chip reset.

SPI frame reset
---------------

``spi_cs_n`` high clears the shifter and bit counter asynchronously. One
``spi_sck`` period of high time lets the clear reach all flops of the frame
logic and meet its recovery time before the first edge of the next frame. The
request register is outside the frame reset, so raising ``spi_cs_n`` right
after the last bit of a request loses nothing.


Clock domain crossings
======================

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Signal
     - To
     - Scheme
   * - FIFO write pointer (Gray)
     - core
     - two-flop synchronizer
   * - FIFO read pointer (Gray)
     - ``rx_clk``
     - two-flop synchronizer
   * - FIFO storage
     - core
     - read only below the synchronized write pointer
   * - receive enable, receive reset request
     - ``rx_clk``
     - two-flop synchronizers
   * - receive enable acknowledge, receive reset acknowledge, FIFO overflow
     - core
     - two-flop synchronizers
   * - SPI request toggle
     - core
     - two-flop synchronizer, request fields qualified by the toggle
   * - acknowledge toggle
     - ``spi_sck``
     - two-flop synchronizer, result and read data qualified by the toggle
   * - status bits
     - ``spi_sck``
     - two-flop synchronizers, clocked by the first edges of each frame
   * - ``rst_n``
     - all three
     - reset synchronizers
   * - ``test_mode``, ``scan_en``
     - all
     - static in each mode

Each crossing keeps a ``set_max_delay -ignore_clock_latency`` of at most
10 ns with ``set_false_path -hold``. The constraints use no clock groups and
no full false paths between clocks. The 10 ns bound also keeps the bits of each
Gray pointer within one receiving period of each other.


Scan test
=========

The design has full scan with ``sg13g2_sdfrbp`` flops and clock gating with
``sg13g2_slgcp_1``. Logic clock gates take SCE from ``scan_en``. SRAM clock
gates have SCE tied low. Four chains scan in on ``rx_exp[3:0]`` and out on
``status[3:0]``.

Test protocol
-------------

The protocol is part of the specification, and the scan shift simulation
follows it.

1. Stop ``clk_core`` low and assert ``rst_n`` before you change ``test_mode``.
   Groups 2 and 3 switch between ``clk_core`` and its inverse at that moment,
   which makes an edge on them even with the clock stopped. The reset keeps
   that edge from changing any state.
2. Change ``scan_en`` only while ``clk_core`` is low and after the delayed
   falling edge has passed (at least one step after ``clk_core`` falls). Both
   inputs of the step mux are then low, so group 1 and group 3 do not glitch.
3. Release ``rst_n`` before shifting. In test mode it reaches the flops
   directly.
4. To return to func, stop ``clk_core`` low, assert ``rst_n``, clear
   ``test_mode`` and ``scan_en``, then hold the chip reset for its minimum
   length with both clocks running.
5. After the return to func, the masks, signatures and log words from before
   test mode are still in the memories, so you can start a run without
   loading the masks again. With release 1.0 (commit e6982a3), load the masks
   again after any capture edge before you start a run, and do not expect log
   or signature words from before test mode to survive a capture.

Every macro is idle while ``test_mode`` is high, in shift and in capture
alike (from release 1.1). Each wrapper takes its enable from the access
request and ``!test_mode``, so no macro is selected, written or clocked,
whatever the scan flops present in capture. A macro that is not read keeps
the word of its last functional read on ``A_DOUT``, and its capture flops
take that word in capture. A host request to a mask, signature or log
address in test mode is refused (interface specification, section
Collisions and limits). The chip reset of step 4 clears the registers but
not the memories.

Release 1.0 blocks the macros only while ``scan_en`` is high. In capture its
macro enables, addresses and write data come from scan flops that hold the
loaded pattern, so a capture edge can write any word of any macro.

Because no macro clock edge exists in test mode, a path from a macro output
is false in capture as well as in shift, and the 320 capture registers that
take ``A_DOUT`` have no clocked arrival there. The capture constraints state
this by holding every macro's ``A_CLK`` at 0 by case analysis, the value
that ``test_mode`` already gives it. A false path cannot carry it, because
``A_DOUT`` is no valid startpoint and no path from ``A_CLK`` is timed in any
mode. The placed-design check excuses such an endpoint only when every
startpoint of its fan-in is a clock pin that the mode's case analysis holds.
The test-mode inhibit check (``make test-mode-inhibit``)
proves on each database that every macro's ``A_MEN``, ``A_WEN`` and
``A_REN`` and every SRAM clock gate's ``GATE`` are constant 0 while
``test_mode`` is 1.

In shift a scan flop samples SCD and a logic clock gate passes its
clock whatever GATE is. The shift constraints therefore cut paths that end at
a scan flop's D pin or a clock gate's GATE pin. Scan paths, lockup latches and
the scan ports stay timed.

Tester timing
-------------

In shift and capture the tester runs ``clk_core`` at 50 MHz (20 ns cycle,
rising at 0 ns and falling at 10 ns at the pin) and times every other pin
against that edge at the pin.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Tester timing
   * - ``rx_*``, ``spi_mosi``
     - driven from 5.0 ns after the rising edge, settled by 8.0 ns
   * - ``status``, ``fail_stop``, ``spi_miso``
     - strobed 12 ns after the rising edge (8 ns before the next one)

The inputs change a quarter cycle after the edge because the edge reaches the
receive registers up to 3.4 ns after the pin at the slow corner (run r13, in
capture), through the pad, the clock trunk and the test branch of the receive
clock mux. An input that changed earlier could race that edge. From 8.0 ns the
next edge leaves 12 ns for the pad, the wire and setup.

Chains
------

Each chain starts at the ``rx_exp[k]`` receive register and ends at the
``status[k]`` output register, both in group 0, and passes through flops of
mostly one group in between. The chains are stitched by placement. A chain
that crosses between groups needs a device at the crossing, given by the
launching and capturing groups:

.. list-table::
   :header-rows: 1
   :stub-columns: 1
   :widths: 16 21 21 21 21

   * - From / to
     - group 0
     - group 1
     - group 2
     - group 3
   * - group 0
     - none
     - lockup latch
     - extra flop
     - extra flop
   * - group 1
     - none
     - none
     - extra flop
     - extra flop
   * - group 2
     - none
     - none
     - none
     - lockup latch
   * - group 3
     - none
     - none
     - none
     - none

A lockup latch (``sg13g2_dllrq_1``, ``GATE_N`` on the launching group clock,
``RESET_B`` tied high) holds the bit through the launching clock's high phase,
which gives half a shift period of hold margin against the step.

A crossing from a rising group to a falling group needs an extra scan flop
(``sg13g2_sdfrbp_1``, reset tied high, D tied to its own Q) clocked by the
launching group. Without it the falling flop, 10 ns after the rising edge,
loads the bit that the rising flop has just taken and one bit of the chain is
lost. The extra flop takes the rising flop's bit on the rising edge and
passes it to the falling flop on the falling edge of the same shift cycle,
so both hold one bit and the extra flop adds no shift position. A chain's
shift length is therefore its count of functional scan flops, and the extra
flop's own captured value has no meaning. Every other crossing
launches after the capturing group's edge in the same cycle, so the bit is
taken at the next edge and needs nothing.


Pinout
======

The ring has 80 pads: 64 signal pads, five VDD and five VSS core supply pads,
and three IOVDD and IOVSS pairs. Inputs use ``sg13g2_IOPadIn`` and
outputs ``sg13g2_IOPadOut16mA``. The west and east edges are listed from south
to north, the north and south edges from west to east. The table below is read
from the pinout file, which is also the one source for the floorplan script
and the pin-side check.

Each signal pad is instantiated in ``zapala_srp`` through a wrapper
(``pad_in`` or ``pad_out``) and each supply pad through ``pad_supply``, under
the instance names of the table. The floorplan finds the signal pads by the
port net they touch. Corner cells, I/O fillers and bond pads are added by the
floorplan script.

.. csv-table:: Pads by edge and order
   :file: pinout.csv
   :header-rows: 1


Floorplan
=========

The core is square and is placed inside the pad ring. The clusters follow the
data flow from the receive pads in the west to the host pads in the east.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - West, at the ``rx_clk`` pad
     - receive input registers, FIFO and S0. The receive nets from the north
       and south pads run to this cluster, which keeps the ``rx_clk`` tree
       small.
   * - Centre-west
     - the four mask banks as a 2x2 cluster with all pin edges facing one
       inner channel, which holds the capture registers, the selection and
       the compare.
   * - North
     - the two signature banks side by side along the north edge, pins
       facing south, with the MISRs and the save register in the band below
       them. Stacked in the north-east, they formed with the upper mask pair
       a row of macros across the core whose two narrow gaps every net from
       their channel had to cross (review D17).
   * - South-east
     - the two log banks side by side with their pins facing north, and the
       compactor and log writer above them.
   * - East centre
     - fail buffer, statistics and host registers, with the SPI block at the
       SPI pads.

The signal pins lie on the south edge of each macro in orientation R0.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Macros
     - Region
     - Orientation
     - Pins face
   * - ``u_core.u_mask.gen_bank[*].u_sram.u_macro``, upper pair
     - centre-west
     - R0
     - south
   * - ``u_core.u_mask.gen_bank[*].u_sram.u_macro``, lower pair
     - centre-west
     - MX
     - north
   * - ``u_core.u_misr.u_sig_a.u_macro`` (west), ``u_sig_b.u_macro`` (east)
     - north
     - R0
     - south
   * - ``u_core.u_compactor.u_log0.u_macro``, ``u_log1.u_macro``
     - south-east
     - MX
     - north

Each macro has a 20 um halo on its pin edge and its origin on the placement
grid. A standard-cell band of at least 60 um separates each macro from the
core edge.

Power grid
----------

Metal1 follow-pin rails feed the rows. TopMetal1 straps run vertically and
TopMetal2 straps horizontally over the whole core, and both join a core ring on
the same two layers that is tied to the five VDD and five VSS pads. Over each
SRAM, Metal5 stripes cross the macro's Metal4 supply pins and connect up to
TopMetal1. Signals route on Metal1 to Metal5.

Where a TopMetal2 shape is wider than 5 um, a neighbour that runs beside
it for more than 50 um must be at least 5 um away (the kit's TM2.bR). This
holds for straps and ring alike, and the project's TM2 spacing script measures
it on the final layout. The strap widths and pitch are set by the IR budget.

Spare cells
-----------

From release 2.0 the core carries spare cells, so that a small change of
function can be made in the metal layers alone. The pool is sized for a
change of one or two register bits with their decode in any control unit:
about 30 gates, two flops, their antenna diodes and a few delay gates, all
within 200 um of the registers that they serve. A larger change is a
base-layer ECO, as release 1.1 was.

The spares stand in clusters that are placed after global placement and
before scan stitching and the clock tree. The clusters cover the placed
logic, with more of them over the control units (host registers, compactor,
fail statistics, status outputs), at least two in the mask capture channel
between the mask banks, and none under a macro or its halo.

.. list-table:: Cells of one cluster
   :header-rows: 1
   :widths: 30 14 56

   * - Cell
     - Count
     - Kind in the name
   * - ``sg13g2_nand2_1``
     - 2
     - ``nand2``
   * - ``sg13g2_nor2_1``
     - 2
     - ``nor2``
   * - ``sg13g2_inv_1``
     - 2
     - ``inv``
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - ``aoi21``, ``oai21``
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_and2_1``
     - 1 each
     - ``mux2``, ``xor2``, ``and2``
   * - ``sg13g2_buf_4``
     - 1
     - ``buf4``
   * - ``sg13g2_antennanp``
     - 2
     - ``diode``
   * - ``sg13g2_dlygate4sd2_1``
     - 1
     - ``delay``
   * - ``sg13g2_tielo``
     - 4
     - ``tielo``
   * - ``sg13g2_tiehi``
     - 1
     - ``tiehi``
   * - ``sg13g2_sdfrbp_1``
     - 0 or 1
     - ``flop``

Every gate input of a cluster sits on one of its tie-low cells, which share
the inputs so that none drives more than eight, and every output is open. The diodes' pins are open. Spares are named
``spare_<cluster>_<kind>_<n>`` and are set ``dont_touch`` after their
supplies are connected, so no repair step sizes, buffers or removes them.
The delay gate is not the stagger unit's ``sg13g2_dlygate4sd1_1``.

About 32 spare flops are the design's scan flop with D on a tie-low cell of
the cluster and ``RESET_B`` on its tie-high cell. One stands in each of 28
core clusters and is clocked from the start by the shift group clock of its
location. Two stand in the receive band on ``rx_clk`` and two at the SPI
block on ``spi_sck``. Each is stitched into a scan chain and counted in the
chain balance, so a metal-only change that uses one needs no new clock
tree sink and keeps full scan. Spare flops are not ``dont_touch``, because
the clock tree builder refuses such a sink. The flow keeps them by name.

In func a spare flop is a register with a constant input and no load
outside its chain, and a spare gate drives nothing. Equivalence in func
therefore sees no difference from the synthesized netlist.

The spare coverage check (``make spare-coverage``) counts the spares by
kind and clock and measures, for each unit, the largest Manhattan distance
from a logic cell (a cell of the synthesized netlist) to the nearest spare
NAND2, NOR2, INV, diode and flop. It fails above 200 um for gates and diodes
and above 400 um for flops.


Sizes and budgets
=================

No synthesis or layout figure was available when these numbers were derived.
Each figure below is an estimate from the unit table, the kit's cell and macro
sizes and the power estimates of the two workloads. The measured figures are
recorded in ``runs/`` and replace them.

Core and die
------------

The core is sized for 52% utilization at the floorplan, counting the
synthesized standard cells and the macros over the core area.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Quantity
     - Derivation
     - Value
   * - Macro area
     - 6 x 416.64 x 336.46 um plus 2 x 784.48 x 336.46 um
     - 1.369 mm2
   * - Cell area (estimate)
     - 4,860 flops at 68.9 um2 (``sg13g2_sdfrbp_1``) plus about 24,000
       other cells at an assumed 11.3 um2
     - 0.61 mm2
   * - Core area
     - (1.369 + 0.61) / 0.52
     - 3.80 mm2
   * - Core side
     - square root of the core area
     - 1.95 mm
   * - Die side (estimate)
     - core side plus, on each side, the 180 um pad depth and about 145 um
       for the core ring, the pad connections and the seal ring
     - 2.60 mm

The cell area is replaced by the area of the first synthesis in ``runs/``, and
the core side follows from the same formula.

Planned size
------------

The first estimate of about 29,000 instances came before any synthesis. The
first synthesis at the largest fail buffer (``FAIL_BUFFER_DEPTH`` of 30, the
top of its range) gave 16,156 cells, and that count is the planned size. The
sign-off limit on cells is twice the planned size, 32,400. The design is
neither padded nor cut to reach the first estimate.

The outline was fixed at the RTL freeze: a 1,844.64 um square core at 52%
utilization inside a 2,570.40 um square die with the pad ring and the seal
ring. The sign-off limit on the die area is 6,607,000 um2.

The pad ring does not set the die size. The longest edges (north and south)
carry 21 pads, which take 21 x 80 um plus two 180 um corners, 2.04 mm of the
2.60 mm edge. Each edge has room for 28 pad slots between its corners, and I/O
fillers close the rest.

The macros fit with margin. The widest east-west row is the mask pair
(2 x 416.64 um) beside a signature bank (784.48 um). With two 60 um bands it
takes 1.74 mm of the 1.95 mm core and leaves about 210 um for the receive
cluster and the channel between the clusters. The mask channel needs about
70 um, two 20 um halos and about 30 um of rows for 128 capture flops, the
selection and the compare.

SRAM read
---------

The read is launched by the macro clock at S1 and captured at S2 by the flops
at the macro pins.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item (slow corner)
     - ns
   * - ``A_CLK`` to ``A_DOUT``, kit Liberty
     - 7.32
   * - 5% late derate
     - 0.37
   * - Wire to the capture flops
     - 0.20
   * - ``sg13g2_sdfrbp_1`` setup
     - 0.32
   * - Setup uncertainty
     - 0.30
   * - Total
     - 8.5 of 10.0

The macro clock pin and its capture flops are balanced within 0.2 ns, which
leaves 1.3 ns of the margin. The 0.7 ns skew budget is not spent on this path.
The address side is an ordinary register-to-macro path. Note that the macro's
address and enable hold times reach about 0.9 ns in the kit's Liberty, so hold
repair on those pins is expected.

Ports
-----

Port delays are referred to the mean clock arrival at the port registers, so
clock insertion does not enter the budgets below. Each register on a port path
in test mode (receive inputs, chain heads and tails, ``status``,
``fail_stop``, SPI) is in group 0.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Ports
     - Specification's limit
     - Left for the chip
   * - ``rx_resp``, ``rx_exp``, ``rx_valid``, ``rx_pstart``
     - input delay 1.0 ns min, 4.5 ns max against ``rx_clk``
     - 10 - 4.5 - 0.3 = 5.2 ns for the pad, the wire and setup. For hold
       the pad and wire plus 0.95 ns must exceed the flop's hold time.
   * - ``spi_mosi``, ``spi_cs_n``
     - input delay 16 ns after the ``spi_sck`` rising edge
     - 40 - 16 - 0.3 = 23.7 ns. For hold the pad and wire must exceed the
       flop's hold time plus 0.05 ns.
   * - ``spi_miso``
     - output delay 18 ns before the next rising edge
     - 40 - 18 - 0.3 = 21.7 ns from the rising edge for clock-to-output and
       the pad (about 4.2 ns). MISO must therefore be launched by the rising
       edge. A falling-edge launch would leave 1.7 ns, less than the pad
       alone.
   * - ``fail_stop``, ``status``
     - 12 ns clock-to-out into 10 pF
     - two-cycle path in func and one 20 ns cycle in test mode, output delay
       8 ns in both, so 20 - 8 - 0.3 = 11.7 ns for clock-to-output and the
       pad (about 4.2 ns)

Each output drives a 10 pF board load. The output pad's Liberty load limit
(2.1 pF) is below that, so the pad pins are held to the range of their
timing tables instead. In func the two-cycle hold of ``fail_stop`` and
``status`` is checked by a testbench assertion.

Fail-stop latency
-----------------

The specification allows 12 core cycles from a failing bit at the receive pins
to ``fail_stop`` at its pin, with the fail buffer empty. The buffer is not on
the path.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Core cycles
   * - Pins to the R0 sampling edge (data 1.0 to 4.5 ns after an edge)
     - 0.55 to 0.9
   * - R0 to the FIFO write at R1
     - 1
   * - Write pointer synchronizer, unknown phase
     - 1 to 2
   * - S0 to S3
     - 4
   * - Output register, which loads every second cycle
     - 1 to 2
   * - Output budget (12 ns)
     - 1.2
   * - Total
     - 8.75 to 11.1

The latency run of the testbench measures the worst case over random phases of
the two clocks and prints it as ``fail_stop_cycles``.

IR drop
-------

The specification allows 2% per rail at 1.25 times the power of the heavier of
two workloads. Static drop scales with current, so the limit at the simulated
power is 2% / 1.25 = 1.6%.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Workload
     - Power (estimate)
     - Check
   * - Functional: every channel failing, mask, log and signature banks busy
       every cycle (two-word patterns)
     - 64 mW
     - sign-off IR
   * - Shift: every scan flop toggling in every shift cycle
     - 27 mW
     - ``make workload-ir`` on the same grid

The power figures above are the estimates from before layout. On the
routed chip (run r19, release 1.0) the shift workload is the heavier one:
76.3 mW of core power at 50 MHz, against 63.6 mW for the functional
workload over the testbench's sustained stream (56.2 mW by the sign-off's
power run, which
reads the SRAMs' typical-only Liberty power and so undercounts their
accesses). The functional activity comes from the window between the
workload run's ``sustained_start_ns`` and ``sustained_end_ns`` figures, and
``make workload-ir`` judges both workloads against the limit.

Scan chains
-----------

The four chains must lie within 2% of each other in length, counting the extra
flops at crossings. With about 4,860 scan flops (estimate) each chain holds
about 1,215, so the longest and shortest chain may differ by about 24 flops.
The chain script reports the length, the crossings and the group of each head
and tail.

RTL freeze
==========

The RTL under ``rtl/`` was frozen from the first sign-off run of the routed
chip (runs r09 to r13 in the project's run records). Release 2.0 takes
release 1.1's function into ``rtl/`` and ``tb/``. The RTL equals release
1.1's patched RTL file for file, and the bench is release 1.1's with one
more check in its capture phase (a mask bank read that would delay a log
bank handover). A later RTL change needs a reason from
a report, a review row or a failing test, named in its commit and in the run
record of the run that shows its effect.
