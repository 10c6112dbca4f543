========================
Zapala-SRP design review
========================

The plan was checked before design work by working concrete cases through it
step by step against the requirements: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each row below was shown by a failing
case, and the plan was changed as the fix column says. Rows D13 to D16 came
from a second reading of the same plan, and D17 from the first global route
of the clock tree database. The state column gives the run that last showed
each row's coverage passing.

A serious fault breaks a requirement or loses data. A minor fault is a budget,
count or constraint error that would have shown up later as a timing or area
miss.

The bench runs named below are those of the top-level testbench (workload,
latency, burst, log, collisions, signatures, stop and resets).

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 26 16 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - D1
     - Limit 4, and two words in a row with two failing channels each. S3
       tested the second word against a total that S4 had not yet updated, so
       ``fail_stop`` rose late or never.
     - serious
     - S3 keeps the remaining count in a saturating register and decrements
       it by the popcount of its fail vector in the cycle of the test.
     - Bench latency: back-to-back failing words that reach the limit
       exactly, limits 1 to 30, limit crossed inside a word, ``fail_stop``
       cycle against the model and ``fail_stop_cycles``.
     - Closed. Bench latency passes (r19).
   * - D2
     - A run of P patterns saved P-1 signatures. The last one was lost, and
       the first pattern start wrote the reset state into a slot.
     - serious
     - The first pattern start of a run saves nothing. The stop saves the
       last pattern's signature after the drain.
     - Bench signatures: runs of 1, 2 and 513 patterns, each slot against
       the model.
     - Closed. Bench signatures passes (r19).
   * - D3
     - ``spi_cs_n`` rising 16 to 20 ns after the last edge cleared the request
       before the core took it, which lost or doubled it or wrote address 0.
       A chip reset cleared the core's toggle synchronizer but not the SPI
       side, so the last request was replayed. The status byte, synchronized
       by a clock that runs only in frames, showed the previous frame's state.
     - serious
     - The request register loads on the last bit, stays until acknowledged
       and is outside the frame reset. The chip reset clears it through a
       reset synchronizer on ``spi_sck`` and clears the core's acknowledge.
       The status byte goes out in the second byte of the frame.
     - Bench collisions: ``spi_cs_n`` raised at its earliest legal time in
       each phase of the core clock, refused mask write reported in the same
       frame. Bench resets: ``rst_n`` in each cycle of a request handshake,
       access in the first frame after each reset.
     - Closed. Bench collisions and resets pass (r19).
   * - D4
     - Two-word patterns are legal and form the IR workload, and they write
       the single-port signature banks in every cycle. A host read found no
       free cycle, so the promised two-cycle wait could not hold.
     - serious
     - A signature read takes the first free cycle. If none comes in time it
       is answered BUSY without data, and the host retries.
     - Bench signatures: read during two-word patterns returns BUSY, read
       during three-word patterns returns the right data.
     - Closed. Bench signatures passes (r19).
   * - D5
     - Chain heads and tails fell into different staggered groups, up to
       4.3 ns apart at the slow corner. Port registers missed the 0.4 ns
       rule around their mean, and the status clock-to-out reached 12.8 ns.
     - serious
     - Each register on a port path in test mode (receive inputs, chain
       heads and tails, ``status``, ``fail_stop``, SPI) is in group 0 and
       within 300 ps of its clock's mean arrival in every mode.
     - Sign-off clock checks in shift and capture at both corners. The chain
       script reports the group of every head and tail.
     - Closed. Port skew met in every mode at every corner (r19).
   * - D6
     - A delay-only stagger of about 1 ns per group put group 3 near 7 ns of
       insertion at the slow corner, twice the 3.5 ns limit. At the fast
       corner one step (0.65 ns) was smaller than the 0.7 ns skew within a
       group.
     - serious
     - In test mode groups 2 and 3 take the inverted clock (10 ns later at
       50 MHz), and groups 1 and 3 add one small delay step. Capture runs at
       20 ns. Each group stays within 3.5 ns of insertion.
     - Clock script: insertion and skew of each group at both corners in
       every mode, and the four edge times in shift.
     - Closed from release 2.0. Counted from the ``clk_core`` pad to the late arrival at the latest flop, every group is within 3.5 ns in every mode, at most 3.342 ns (group 3 in shift) at the slow corner; core skew 0.447 ns at the slow corner and 0.239 ns at the fast corner in func, and at most 0.368 ns within a group in test mode (clock report, r35). Releases 1.0 and 1.1 put group 3 at about 4.3 ns from the pad in shift.
   * - D7
     - The group muxes switched on ``test_mode`` and ``scan_en`` together.
       Raising ``scan_en`` while the core clock was low selected a delayed
       copy that was still high, and half the flops saw an extra edge.
     - serious
     - The inversion of groups 2 and 3 is selected by ``test_mode`` alone,
       which changes only with the clock stopped low and the reset asserted.
       The step mux of D16 switches only after the delayed edge has fallen.
     - Scan shift simulation, which follows the protocol through
       shift, capture and shift again and checks the contents of each chain.
     - Closed. Scan shift simulation passes (r19).
   * - D8
     - At a 10 ns capture period, a one-cycle output with 8 ns output delay
       left 2 ns of clock-to-out for a pad that takes 4.2 ns.
     - minor
     - Capture runs at 20 ns.
     - Sign-off timing in capture.
     - Closed. Capture setup met (r19).
   * - D9
     - SRAM clock gates with SCE on ``scan_en`` would clock the macros in
       shift, which the gating was meant to prevent.
     - minor
     - SRAM clock gates have SCE tied low and an enable that includes
       ``!scan_en``.
     - Shift timing shows no SRAM pin check. The scan shift simulation shows
       no SRAM access in shift.
     - Closed. Scan shift simulation passes, and the bench shift run keeps the memories through shift (r19).
   * - D10
     - Whole units per group gave 1,730, 1,230, 840 and 820 flops, the
       largest group 1.5 times a quarter.
     - minor
     - The statistics are split by channel into two slices in different
       groups, and the fail buffer may be split by entry.
     - Per-group flop counts of the first synthesis in ``runs/``.
     - Closed (r01).
   * - D11
     - The flop table left out 192 signature and log read registers and
       undercounted the host registers.
     - minor
     - Table corrected.
     - Flop count by unit of the first synthesis in ``runs/``.
     - Closed (r01).
   * - D12
     - The SRAM read budget used a setup of 0.15 ns. ``sg13g2_sdfrbp_1``
       needs 0.32 ns, and a full 0.7 ns of skew would have left 0.8 ns.
     - minor
     - Budget corrected to 8.5 of 10 ns. The macro clock pin and its capture
       flops are balanced within 0.2 ns.
     - Placed and routed timing of the mask read path at the slow corner in
       ``runs/``.
     - Closed. Setup met at the slow corner (r19).
   * - D13
     - A chain crossing from a rising group to a falling group. The falling
       flop, clocked 10 ns after the rising one in the same shift cycle,
       loads the bit that the rising flop has just taken, so one bit is lost.
     - serious
     - Each such crossing gets an extra scan flop clocked by the launching
       group. Crossings 0 to 1 and 2 to 3 get a lockup latch. Falling to
       rising crossings need nothing.
     - Scan shift simulation, with alternating values loaded, captured and
       unloaded across each crossing (passes on the clock tree database).
       It showed that the extra flop shares the falling flop's shift
       position. The chain script lists the crossings and their cells.
     - Closed. Scan shift simulation passes on the final database (r19).
   * - D14
     - A signature read that found no free cycle held the SPI request
       register, so a RUN_STOP written next was not taken and a stream of
       two-word patterns could not be stopped.
     - serious
     - The read is answered BUSY after 12 core cycles, which frees the
       request register.
     - Bench workload: a stop straight after a busy read during two-word
       patterns.
     - Closed. Bench workload passes (r19).
   * - D15
     - The stop waited for an empty FIFO, which does not come while the card
       sends a word in every cycle. Words in flight at the stop could also
       reach the next run.
     - serious
     - The stop closes the receive port first, waits for the ``rx_clk`` side
       to acknowledge its last write, drains the FIFO to that write and the
       pipeline, and then saves the last signature.
     - Bench stop: a stop with a word in every cycle, and the next run
       checked for words of the stopped one.
     - Closed. Bench stop passes (r19).
   * - D16
     - With the step selected by ``test_mode`` alone, capture kept the step
       between groups 0 and 1 and between 2 and 3. Each functional path
       between them saw the step as skew beyond the 0.7 ns budget, and hold
       failed at the fast corner.
     - serious
     - The step is enabled only when ``test_mode`` and ``scan_en`` are both
       high, so capture edges fall at 0, 0, 10 and 10 ns. ``scan_en``
       changes only after the delayed edge has passed.
     - Bench shift: a one-word pattern reaches ``status[3]`` after as many
       edges in capture as in func. Scan shift simulation: a 0.5 ns step in
       shift and none in capture. Clock script: the four edge times in
       shift and in capture. Sign-off hold in capture at the fast corner.
     - Closed. Bench shift on RTL and netlist, scan shift simulation and hold in capture pass (r19).
   * - D17
     - The signature banks stacked in the north-east and the upper mask pair
       stood level with each other and made one row of macros across the
       core, open only through gaps of 40 and 21 um. Every net from the
       signature channel to the logic below crossed it: 2,246 global-route
       overflow at placement and 7,825 after the clock tree, nearly all of
       it over the macros.
     - serious
     - The signature banks stand side by side along the north edge with
       their pins facing south. The mask cluster stands 70 um above the log
       banks' pin halo, so the rows south-west of it reach the logic above
       the log banks through a band rather than one corner.
     - Floorplan check: signature banks along the north edge with their
       pins to the south and no macro level with them. Global route of the
       placed and the clock tree databases (runs/r09).
     - Closed. No global-route overflow after the clock tree (r19).

Release 1.1
-----------

Rows E1 to E4 came from a reading of the release 1.1 plan (memories kept
through capture) against release 1.0's documents, RTL and bench, before the
ECO was built.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 26 16 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - E1
     - A host write to a mask word in capture is acknowledged as done,
       because the mask refusal is only ``address_mask & run_active`` while
       the idle macro never takes the word. A test-mode read returns the
       last word read in func as good.
     - serious
     - A mask, signature or log request while ``test_mode`` is high is a
       bad access: it is refused and sets ``ERROR.BAD_ACCESS``.
     - Bench shift: a host write to each mask bank and a signature and a
       log read in capture are refused and flagged, and every word is
       unchanged in func afterwards.
     - Closed. Bench shift passes on the patched RTL and, through gatesim, on both netlists; it fails on release 1.0's RTL (r24 to r27).
   * - E2
     - The gate-level runs read the configuration's synthesized netlist,
       which would still be release 1.0's, so the new test-mode run fails
       there and the ECO can never pass.
     - serious
     - The ECO configuration names the synthesized netlist of the patched
       RTL. The equivalence check compares the ECO layout with it.
     - Sign-off ``gatesim`` and ``equiv`` of the ECO configuration.
     - Closed. gatesim (18 of 18) and equiv pass on the ECO configuration (r24 to r27).
   * - E3
     - Rewiring the eight enable gates can miss a write enable that
       synthesis built from a shared gate outside them (both signature
       banks' ``A_WEN`` reduce to ``core_write & ~scan_en``). Equivalence
       compares func only, so a macro still written in capture would go
       unseen.
     - minor
     - The ECO plan finds the inhibit inputs by function: every input of
       the enables' combinational cones that reads the ``scan_en`` tree.
     - ``make test-mode-inhibit`` on the ECO database, with its two bad
       inputs (release 1.0's database, one enable moved back to
       ``scan_en``). Scan shift simulation watching the macros whenever
       ``test_mode`` is high.
     - Closed. The check passes on the ECO database and fails on both bad inputs; the scan shift simulation saw no macro enable or clock in test mode (r24 to r27).
   * - E4
     - An RTL capture burst from the reset state writes nothing in release
       1.0 either (no chains in RTL, every requester idle), so a check that
       words survive a capture burst passes on the old RTL.
     - minor
     - The capture phase attempts a write on each of the eight macros: a
       host write to each mask bank, a run with pattern starts and failing
       words on every channel, and a log bank that fills and passes to the
       host, followed by records in the other bank.
     - Bench shift fails on release 1.0's RTL and passes on the patched
       RTL, its netlist and the ECO netlist.
     - Closed. Fails on release 1.0's RTL (41 mismatches) and its netlist, passes on release 1.1 (r24 to r27).

Release 1.1 flow
----------------

Rows G1 to G4 came from a reading of the landed release 1.1 (run r27). No
flow was run for it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 26 16 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - G1
     - The ECO log wrote the ``cells_added`` bound as the count of cells
       added on the same database, so that goal could not fail. The other
       two bounds also came from the plan's own output.
     - minor
     - The next ECO commits fixed budgets in its configuration before its
       run, taken from its plan with a stated margin.
     - Goals check of the next ECO, seen to fail on an ECO over budget.
     - Open. Release 2.0 is a new base and has no ECO, so no goal of this
       kind was run. It applies to the next metal-only ECO.
   * - G2
     - The README had grown to 360 lines of release mechanics and
       repeatability detail.
     - minor
     - The README gives the design, the picture, the targets, the
       releases, build and test, and what is closed and open. The rest
       moves to ``doc/`` and ``runs/``.
     - Release 2.0 README.
     - Closed. The README gives the design, the picture, targets, releases, build and test, and what is closed and open; release mechanics and repeatability moved to ``doc/releases.rst`` and the run records.
   * - G3
     - The ECO route carried a 515-line maze router of its own, with
       spacing rules typed in, for nets that the stock router left in
       violation beside held wires.
     - minor
     - Later ECOs route with the stock router and free a held neighbour
       within a budget of rerouted nets.
     - Route log and goals of the next ECO.
     - Open for the next ECO. The maze router left main with release 1.1's
       ECO scripts, which stay in release 1.1's commit.
   * - G4
     - r27's table of rewired wire by layer came from a script that the
       project did not keep.
     - minor
     - Commit the script that makes a recorded figure, or drop the figure.
     - Run records.
     - Closed for r27: its wiring-by-layer table was removed from the record. The release 2.0 record quotes only reports of committed scripts.

Release 2.0
-----------

Rows S1 to S9 came from a reading of the release 2.0 plan (new base layers
with release 1.1's function in the RTL, and spare cells for metal-only
ECOs) against the landed documents and the scan, placement and clock tree
scripts. No flow was run for it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 26 16 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - With the function in the RTL, ``test_mode`` holds every macro and
       its clock gate idle in capture, so the 128 mask and 128 signature
       capture flops that take ``A_DOUT`` have no clocked arrival there.
       The placed-design check forgave only pins named by a
       ``set_false_path -to`` and would fail on about 256 endpoints.
     - serious
     - The capture constraints state the exception with its reason (the
       macro is held idle, which the test-mode inhibit check proves on
       each database). The check still fails on an endpoint that no mode
       times and no written exception covers.
     - ``make flow-checks`` on the placed database in CI, and its bad
       input with the exception removed (``make flow-checks-bad``).
     - Closed. ``make flow-checks`` passes on the placed database with the 320 capture registers excused as held launches; its bad inputs fail on 320 endpoints (no case analysis) and on 192 (two macros held). CI at 5121dea, r30 placement.
   * - S2
     - Every ECO of release 1.1 (r24 to r27) needed new antenna diodes (3
       to 29) and repair buffers or delay cells (13 to 57). A metal-only
       ECO can place neither.
     - serious
     - Each spare cluster carries two antenna diodes with open pins, a
       short delay gate and a 4x buffer. A metal-only ECO repairs an
       antenna by connecting a spare diode.
     - ``make spare-coverage`` (diodes and delay gates counted). The
       antenna and frozen checks of the next metal-only ECO.
     - Closed for the pool: 96 diodes, 48 delay gates and 48 4x buffers in 48 clusters (``make spare-coverage``, r30). The antenna and frozen checks of a metal-only ECO wait for the next ECO.
   * - S3
     - 32 clusters over about 1.85 mm2 of rows leave 5 to 9 clusters within
       400 um of the host registers, against a 147-gate cone copy in
       release 1.1, and no change size was stated.
     - serious
     - The pool is sized for a change of one or two register bits with
       their decode in any control unit (about 30 gates, two flops, diodes
       and delay gates within 200 um). About 40 clusters, denser over the
       control units. Larger changes stay base-layer ECOs.
     - ``make spare-coverage`` by unit and distance.
     - Closed. 48 clusters, six of them seeded on the control units and two at the SPI block. Every logic cell lies within 200 um of a spare NAND2, NOR2, INV and diode and within 400 um of a spare flop (``make spare-coverage`` on r30's global route database).
   * - S4
     - A regular grid puts a row of clusters in the 77 um mask capture
       channel only one time in three.
     - minor
     - Clusters cover the placed logic, at least two in the mask channel.
       Coverage is measured in Manhattan distance and fails above target.
     - ``make spare-coverage`` and its bad input (one cluster removed).
     - Closed for the cover: two clusters stand in the mask capture channel, and the coverage check fails with one cluster removed. Antenna repair in the nearly full channel stopped r28 to r30 (r28 to r31 record).
   * - S5
     - The supply connection skips ``dont_touch`` cells, so spares set
       ``dont_touch`` at creation would have no supplies.
     - minor
     - Supplies are connected first, then ``dont_touch`` is set.
     - CI supply check (``make flow-checks``), sign-off LVS.
     - Closed. The stage connects the supplies before it sets ``dont_touch``, the CI supply check passes on the placed database, and sign-off LVS passes 24 of 24 items (r35).
   * - S6
     - Folded in, ``test_mode`` has about 80 loads on one pad buffer and is
       held constant, so no repair step sizes its tree.
     - minor
     - ``test_mode`` is repaired for slew and load like ``scan_en``.
     - Sign-off slew and capacitance.
     - Closed. Repaired at placement: the ``test_mode`` tree's widest net went from fanout 20 to 8 with no slew or capacitance violation, and the sign-off electrical check passes 28 of 28 items (r35).
   * - S7
     - Every spare flop was on the core clock, so the receive and SPI
       domains had none.
     - minor
     - Two spare flops on ``rx_clk`` in the receive band and two on
       ``spi_sck`` at the SPI block.
     - ``make spare-coverage`` by clock.
     - Closed. 2 spare flops on ``rx_clk`` and 2 on ``spi_sck`` (``make spare-coverage`` by clock, r30).
   * - S8
     - Figures no worse than release 1.1's cannot hold, since cells, wire
       and power rise by construction and slack belongs to a new
       placement.
     - minor
     - Release 2.0 is judged against the limits. Its run record explains
       each difference from release 1.1 beyond the record check's 2%.
     - Release 2.0 run record.
     - Closed for the record. Against release 1.1 (r27), r35 differs beyond the record check's 2% in four figures, each explained in the r32 to r35 record: setup slack, power, wire length and the exceptions count.
   * - S9
     - Equivalence is held at ``test_mode`` 0 and never compares the
       test-mode function, and its only failing case (the bench on release
       1.0's RTL) left main with the patch.
     - minor
     - A sign-off fault puts ``scan_en`` back in one wrapper's enable, and
       the bench must fail on it. The test-mode inhibit check runs on the
       release 2.0 database.
     - Sign-off ``faults`` check. ``make test-mode-inhibit`` with its bad
       input.
     - Closed. Two sign-off faults (a log bank and the mask banks back on ``scan_en``) are caught by the bench's test-mode run (``faults`` 2 of 2), and ``make test-mode-inhibit`` and its bad input pass on the final database (r35).
