===================================
Zapala-SRP interface specification
===================================

Zapala-SRP has three interfaces. The receive port takes one shift word of 24
channels per core cycle from the card's pattern sequencer. The result outputs
(``fail_stop`` and ``status``) report the run to the card. An SPI slave gives
you access to the registers and to the mask, signature and log memories, each
word 32 bits wide at a 16-bit word address. This document specifies what is
seen at these ports. The design, clocks, resets and port timing budgets are in
the Zapala-SRP specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 14 38 22

   * - Port
     - Dir
     - Width
     - Timing
     - Function
     - In test mode
   * - ``clk_core``
     - in
     - 1
     - clock
     - core clock, 100 MHz in func
     - shift and capture clock, 50 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - chip reset, active low
     - resets all flops directly
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in func
     - 1
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in func
     - 1 in shift, 0 in capture
   * - ``rx_clk``
     - in
     - 1
     - clock
     - forwarded receive clock, 100 MHz, same frequency as ``clk_core``
     - not used
   * - ``rx_resp[23:0]``
     - in
     - 24
     - ``rx_clk`` rising
     - response bit of channel c
     - data into the receive registers
   * - ``rx_exp[23:0]``
     - in
     - 24
     - ``rx_clk`` rising
     - expected bit of channel c
     - ``rx_exp[k]`` is scan-in of chain k (k = 0 to 3)
   * - ``rx_valid``
     - in
     - 1
     - ``rx_clk`` rising
     - the word on ``rx_resp`` and ``rx_exp`` is valid
     -
   * - ``rx_pstart``
     - in
     - 1
     - ``rx_clk`` rising
     - the valid word is the first of a pattern
     -
   * - ``spi_sck``
     - in
     - 1
     - clock
     - SPI clock, at most 25 MHz, low between frames
     - not used
   * - ``spi_cs_n``
     - in
     - 1
     - ``spi_sck`` rising
     - frame select, active low
     - not used, ``rst_n`` resets the frame instead
   * - ``spi_mosi``
     - in
     - 1
     - ``spi_sck`` rising
     - host to chip
     -
   * - ``spi_miso``
     - out
     - 1
     - ``spi_sck`` rising
     - chip to host, always driven, 0 between frames
     -
   * - ``fail_stop``
     - out
     - 1
     - ``clk_core``
     - fail limit reached in this run
     - no defined value
   * - ``status[3:0]``
     - out
     - 4
     - ``clk_core``
     - run state and flags, see Result outputs
     - ``status[k]`` is scan-out of chain k

The ring also holds five VDD, five VSS, three IOVDD and three IOVSS pads.
``spi_miso`` is driven by an output pad without a three-state control, so
every chip on a card needs its own MISO line.

In test mode the SPI logic runs on the group 0 core clock and its frame logic
is reset by ``rst_n``, so a tester can send one request after each chip reset,
clocked by ``clk_core``. Bit 0 is sampled at the first rising edge of
``clk_core`` after ``rst_n`` rises. Its answer is not guaranteed to reach the result
byte at that clock rate. In release 1.1 a request to a mask, signature or log
address is refused in test mode, as given under Collisions and limits.

Receive port
============

On each rising edge of ``rx_clk`` at which ``rx_valid`` is high, the chip
takes the word {``rx_pstart``, ``rx_exp``, ``rx_resp``}. The card may present
a word in every cycle, and the chip never holds it back. Words are accepted
only while a run is active. At other times they are ignored without a flag.

``rx_clk`` must have the frequency of ``clk_core``. The receive FIFO (eight
words) absorbs the unknown phase between the two. If it is ever full, the
arriving word is dropped and ``ERROR.RX_OVERFLOW`` is set.

``rx_clk`` may stop and restart at any phase, also during a run. The last
word sampled before it stops enters the FIFO at its next rising edge.

Patterns and positions
----------------------

A word with ``rx_pstart`` starts a pattern. The first pattern of a run is
number 0 and each later pattern start adds one (15 bits, wrapping after
32,767). The position (cycle) is 0 at the pattern start word and counts each
later word of the pattern. Words that arrive in a run before its first pattern
start are discarded, so they are neither compared, counted nor logged.

Patterns are expected to be between 2 and 4,096 words long. A pattern of one
word and a pattern of more than 4,096 words are still processed, with the
outcomes given under Collisions and limits.

Comparison
----------

The word at position p is compared under the mask word at ``MASK[p]``.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - MASK
     - bit c set masks channel c
   * - 24
     - COMPARE
     - compare the unmasked channels of this word
   * - 25
     - CAPTURE
     - step the MISRs with this word
   * - 31:26
     - spare
     - stored and read back, no effect

Channel c fails in a word when COMPARE is set, its mask bit is clear and
``rx_resp[c]`` differs from ``rx_exp[c]``. The fail vector of a word holds
one bit per channel.

Signatures
----------

Eight 32-bit MISRs each take three channels. MISR k takes the masked responses
(``rx_resp[c]`` and not mask bit c) of channels 3k, 3k+1 and 3k+2 as inputs
in0, in1 and in2. The polynomial is x^32 + x^22 + x^2 + x + 1 and the seed is
0xFFFFFFFF. In each word with CAPTURE set, with fb = state[31]:

* next[0] = fb xor in0
* next[1] = state[0] xor fb xor in1
* next[2] = state[1] xor fb xor in2
* next[22] = state[21] xor fb
* next[i] = state[i-1] for the other i from 3 to 31

A pattern start word restarts the MISRs from the seed and then steps them with
its own word if its CAPTURE bit is set. The MISR states just before a pattern
start are the signature of the pattern that it ends. That signature is stored
in slot (pattern mod 512), and you read MISR k of slot s at
``SIGNATURE[8s+k]``.
The first pattern start of a run ends no pattern and saves nothing. When a run
is stopped, the signature of its last pattern is saved after the drain. A run
of P patterns therefore stores exactly P signatures, and slots that the run
did not write keep their old content.

Inside the chip, row 2s of the two signature banks holds MISRs 0 to 3 of slot
s and row 2s+1 holds MISRs 4 to 7. The two rows are written in consecutive
cycles.

Statistics and fail-stop
------------------------

Each failing word updates the per-channel statistics and the total, whether
or not the log can take it. For each channel the chip keeps a 16-bit
saturating fail count and the address {pattern, cycle} of the first and the
last failing word in the run. ``TOTAL_FAILS`` counts failing channel bits and
saturates at 32 bits.

``fail_stop`` is set in the word in which the total of failing channel bits in
the run first reaches ``FAIL_LIMIT`` (total at or above the limit). A limit of
0 disables it. It stays set until the next ``RUN_START`` or chip reset, and it
does not stop the run. The card is expected to stop its stream and you to stop
the run.

Fail log
--------

Each non-zero fail vector goes into the fail buffer with its pattern and
cycle. The buffer holds ``FAIL_BUFFER_DEPTH`` vectors (30 in this chip; the
parameter allows 12 to 30). The compactor takes the lowest failing channel of the oldest vector in
each cycle and writes one record for it.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 31:17
     - PATTERN
     - pattern number
   * - 16:5
     - CYCLE
     - position in the pattern
   * - 4:0
     - CHANNEL
     - failing channel, 0 to 23

A vector with k failing channels takes exactly k cycles, and the next vector
follows without a gap. Records are therefore written in cycle order and then in
channel order. A vector can reach the compactor in the cycle after it enters
the buffer, and an idle compactor spends one cycle loading it without a record.
The log keeps up while words carry at most one failing channel on average. At a
higher rate the buffer fills, and with every channel failing in every word it
is full after about one word more than its depth.

The log has two banks of 1,024 records. Each bank is held either by the
writer or by you, and has a count of 0 to 1,024. At ``RUN_START`` both banks go
to the writer with a count of 0, and the writer fills bank 0.

1. When the active bank holds 1,024 records it passes to you
   (``LOG_READYb`` set) and the writer moves on to the other bank.
2. You read ``LOG_COUNTb`` and the records ``LOGb[0]`` up to
   ``LOGb[count-1]``.
3. You release the bank with ``LOG_CONTROL.RELEASEb``. Its count returns to 0
   and it passes back to the writer.

If the other bank is still yours when the active one fills, the writer stalls
(``LOG_STALL``). Vectors then wait in the fail buffer, and beyond its depth
they are dropped from the log. The writer resumes in the first bank that you
release.

``LOG_CONTROL.HANDOVER`` passes the partly filled active bank to you with its
count, and the writer moves to the other bank if it holds it, or stalls. Use
it at the end of a run, once ``COMPACTOR_BUSY`` is clear, to collect the last
records.


SPI host interface
==================

The SPI slave works in mode 0. The chip samples ``spi_mosi`` on the rising edge
of ``spi_sck``, and you sample ``spi_miso`` on the rising edge. MISO bit n is
valid at rising edge n and can change after rising edge n-1. Fields go
most significant bit first. Bit n of a frame is the one sampled at the nth
rising edge after ``spi_cs_n`` falls, counting from 0.

``spi_cs_n`` must fall while ``spi_sck`` is low, stay low to the end of the
frame, and stay high for at least one ``spi_sck`` period between frames.
Raising it clears the frame logic but not a request that has already
completed.

Frame format
------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bits
     - MOSI
     - MISO
   * - 0 to 7
     - command
     - 0
   * - 8 to 15
     - address[15:8]
     - status byte
   * - 16 to 23
     - address[7:0]
     - 0
   * - Read 24 to 31
     - ignored (wait byte)
     - 0
   * - Read 32 to 39
     - ignored
     - result byte
   * - Read 40 to 71
     - ignored
     - read data[31:0], 0 unless the result is OK
   * - Write 24 to 55
     - write data[31:0]
     - 0
   * - Write 56 to 63
     - ignored (wait byte)
     - 0
   * - Write 64 to 71
     - ignored
     - result byte

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Command
     - Request
   * - 0x00
     - read
   * - 0x80
     - write
   * - any other
     - none. The frame returns the status byte and zeros after it, so a
       16-bit frame can poll the status.

A request completes on the rising edge of its last bit (bit 23 for a read,
bit 55 for a write), when the chip loads it into its request register. The
request is performed once it has completed, whatever happens to the frame
after that. A frame that ends earlier makes no request. Bits after bit 71 read
as 0.

The chip answers a request within 16 core cycles of seeing it, and sees it
within 3 core cycles. The answer then needs two ``spi_sck`` edges to reach the
SPI side. At 25 MHz this is 270 ns of the 320 ns wait byte, so the result byte
is always in place. A write has taken effect before its result byte is sent,
and a request is answered long before the next frame can complete another.

Status and result bytes
-----------------------

The status byte shows the state at rising edge 5 of the same frame.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Bit
     - Name
     - Set when
   * - 7
     - CORE_RESET
     - the core or the SPI side is in chip reset
   * - 6
     - RUN
     - a run is active (``STATUS.RUN``)
   * - 5
     - LOG_READY1
     - you hold log bank 1
   * - 4
     - LOG_READY0
     - you hold log bank 0
   * - 3
     - FAIL_STOP
     - the fail limit has been reached in this run
   * - 2
     - ERROR
     - any bit of ``ERROR`` is set
   * - 1
     - BUFFER_OVERFLOW
     - ``ERROR.BUFFER_OVERFLOW`` is set
   * - 0
     - RX_BUSY
     - a receive reset is in progress

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Value
     - Result
     - Meaning
   * - 0x01
     - OK
     - performed. Read data follows
   * - 0x02
     - BUSY
     - signature read found no free cycle. Nothing was read, and you retry
   * - 0x04
     - REFUSED
     - not performed. An error flag says why
   * - 0x00
     - none
     - no answer. Seen only when the frame made no request, during a chip
       reset, or with ``spi_sck`` above 25 MHz


Registers and memories
======================

Each address holds one 32-bit word. Bits not listed read as 0, and writes to
them are ignored. An unmapped address, a write to a read-only address and a
read of a write-only address are refused and set ``ERROR.BAD_ACCESS``. In
release 1.1 so is any access to the mask, signature and log memories while
``test_mode`` is high.

.. list-table::
   :header-rows: 1
   :widths: 18 18 10 54

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ID
     - R
     - 0x5A535250
   * - 0x0001
     - CONTROL
     - W
     - run commands
   * - 0x0002
     - STATUS
     - R
     - run and log state
   * - 0x0003
     - ERROR
     - R, W1C
     - sticky error flags
   * - 0x0004
     - FAIL_LIMIT
     - RW
     - [15:0] fail limit, 0 disables ``fail_stop``. Reset value 0
   * - 0x0005
     - TOTAL_FAILS
     - R
     - [31:0] failing channel bits in this run, saturating
   * - 0x0006
     - DROPPED
     - R
     - [15:0] fail vectors dropped from the log in this run, saturating
   * - 0x0007
     - PATTERNS
     - R
     - [15:0] pattern starts in this run, saturating
   * - 0x0008
     - LOG_CONTROL
     - W
     - log bank commands
   * - 0x0009
     - LOG_COUNT0
     - R
     - [10:0] records in bank 0
   * - 0x000A
     - LOG_COUNT1
     - R
     - [10:0] records in bank 1
   * - 0x0100 + 4c
     - FAIL_COUNT[c]
     - R
     - [15:0] fails of channel c (0 to 23), saturating
   * - 0x0101 + 4c
     - FIRST_FAIL[c]
     - R
     - first failing word of channel c
   * - 0x0102 + 4c
     - LAST_FAIL[c]
     - R
     - last failing word of channel c
   * - 0x1000 + p
     - MASK[p]
     - RW
     - mask word of position p (0 to 4,095)
   * - 0x2000 + 8s + k
     - SIGNATURE
     - R
     - MISR k (0 to 7) of slot s (0 to 511)
   * - 0x4000 + i
     - LOG0[i]
     - R
     - record i (0 to 1,023) of bank 0
   * - 0x4400 + i
     - LOG1[i]
     - R
     - record i of bank 1

Addresses 0x0103 + 4c are unmapped. ``FIRST_FAIL`` and ``LAST_FAIL`` hold a
valid bit (31), the pattern (26:12) and the cycle (11:0). The valid bit is set
once the channel has failed in this run. ``LOG_COUNTb`` is the final count
while you hold bank b. While the writer holds it, the count is the writer's
and can change between reads.

The chip reset clears all registers to 0 (``ID`` aside), returns both log
banks to the writer and clears ``fail_stop``. It does not clear the memories,
which hold undefined data after power-up. You load the masks before the first
run.

.. list-table:: CONTROL (0x0001)
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Name
     - Effect
   * - 0
     - RUN_START
     - starts a run. Refused while a run is active or ``RX_BUSY`` is set
   * - 1
     - RUN_STOP
     - stops the active run. No effect if no run is active or a stop is
       already under way
   * - 2
     - RX_RESET
     - starts a receive reset. Refused while a run is active. No effect
       while a receive reset is in progress

Each bit acts on the state before the write. A CONTROL write in which any bit
is refused does nothing at all and sets ``ERROR.RUN_REFUSED``. RUN_START
together with RX_RESET is always refused.

.. list-table:: STATUS (0x0002)
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - Name
     - Set when
   * - 0
     - RUN
     - a run is active, from RUN_START until the stop has drained and saved
   * - 1
     - STOPPING
     - RUN_STOP has been accepted and the stop is not finished
   * - 2
     - RX_BUSY
     - a receive reset is in progress
   * - 3
     - FAIL_STOP
     - the fail limit has been reached in this run
   * - 4
     - LOG_READY0
     - you hold log bank 0
   * - 5
     - LOG_READY1
     - you hold log bank 1
   * - 6
     - ACTIVE_BANK
     - the bank that the writer fills, or, while it is stalled, the bank that
       it filled or handed over last
   * - 7
     - LOG_STALL
     - the writer's bank is held by you, so no record can be written
   * - 8
     - COMPACTOR_BUSY
     - the compactor or the fail buffer holds a fail vector

.. list-table:: ERROR (0x0003)
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - Name
     - Set when
   * - 0
     - SHORT_PATTERN
     - a pattern start followed a pattern start directly
   * - 1
     - LONG_PATTERN
     - a pattern ran past position 4,095
   * - 2
     - MASK_REFUSED
     - a mask access was refused because a run was active
   * - 3
     - LOG_REFUSED
     - a log read was refused because the writer held the bank
   * - 4
     - BUFFER_OVERFLOW
     - a fail vector was dropped because the fail buffer was full
   * - 5
     - RX_OVERFLOW
     - a receive word was dropped because the FIFO was full
   * - 6
     - BAD_ACCESS
     - an access went to an unmapped address, wrote a read-only address or
       read a write-only one, or went to a memory in test mode (release 1.1)
   * - 7
     - RUN_REFUSED
     - a CONTROL write was refused

The flags stay set until you write 1 to them or a chip reset. ``RUN_START``
does not clear them. A flag that is set again in the cycle of its clear stays
set.

.. list-table:: LOG_CONTROL (0x0008)
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Name
     - Effect
   * - 0
     - RELEASE0
     - returns bank 0 to the writer with a count of 0. No effect if the
       writer holds it
   * - 1
     - RELEASE1
     - the same for bank 1
   * - 2
     - HANDOVER
     - passes the active bank to you with its count. No effect if it is
       empty or the writer holds no bank

Releases act before a handover in the same write, so RELEASE0 with HANDOVER
returns bank 0 and collects bank 1 in one request.


Result outputs
==============

``fail_stop`` and ``status`` come from output registers that load only in every
second core cycle, so each value holds for at least two core cycles (20 ns).
``fail_stop`` rises at most 12 core cycles after the failing bit reaches the
receive pins.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Output
     - Shows
   * - ``fail_stop``
     - ``STATUS.FAIL_STOP``
   * - ``status[0]``
     - ``STATUS.RUN``
   * - ``status[1]``
     - you hold at least one log bank
   * - ``status[2]``
     - ``ERROR.BUFFER_OVERFLOW``
   * - ``status[3]``
     - any bit of ``ERROR``


Run control
===========

``RUN_START`` clears the position and pattern counters, the MISRs, the
statistics, ``TOTAL_FAILS``, ``DROPPED``, ``PATTERNS`` and ``fail_stop``. It
empties the fail buffer and the compactor, returns both log banks to the writer
with a count of 0, loads the fail limit from ``FAIL_LIMIT`` and opens the
receive port. Words that the card presents after you have seen the result of
the RUN_START write are accepted.

``RUN_STOP`` first closes the receive port. Once the ``rx_clk`` side has
acknowledged its last write, the core drains the FIFO and the pipeline, saves
the last signature, and ``RUN`` falls. Each word accepted before the port
closed is processed in full and belongs to the stopped run. Words presented
after you have seen the result of the RUN_STOP write are not accepted. With
``rx_clk`` running, ``RUN`` falls within 32 core cycles of the request. If
``rx_clk`` is stopped the stop waits for it. It finishes when ``rx_clk`` runs
again, or a chip reset ends it.

The compactor goes on after ``RUN`` falls until ``COMPACTOR_BUSY`` clears.
Then you hand over the active bank and read the rest of the log.


Collisions and limits
=====================

The table gives the outcome wherever two requests can meet on one address or
resource, and at every limit of the interface. Where an order is free, any
outcome listed is correct.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Mask access while ``RUN`` is set, stopping included
     - Not performed. REFUSED and ``MASK_REFUSED``. The core's reads go on.
   * - Mask access while no run is active
     - Performed. The core does not read the mask then.
   * - Mask, signature or log access while ``test_mode`` is high
     - Release 1.1: not performed. REFUSED and ``BAD_ACCESS``, with no other
       flag, also while a run is active. Every memory is idle in test mode,
       so neither a request nor a capture edge changes a word. Release 1.0
       (commit e6982a3) handles the request as in func.
   * - Signature read while the core saves signatures
     - The read takes the first cycle without a core write, from the cycle of
       the request on. If a save of the same slot falls near it, the read
       returns the old or the new word (order free), never a mix.
   * - Signature read with no free cycle for 12 core cycles (a stream of
       two-word patterns)
     - BUSY, no data, no error flag. The request register is free again, so a
       following request (a stop, for example) is served. Patterns of three
       words or more always leave a free cycle.
   * - Log read of a bank that you hold
     - Performed. The writer does not write such a bank. An index at or above
       ``LOG_COUNTb`` returns old content.
   * - Log read of a bank that the writer holds
     - Not performed. REFUSED and ``LOG_REFUSED``.
   * - HANDOVER in the cycle in which a record is written
     - The record goes to the old bank and is counted in its
       ``LOG_COUNTb``.
   * - Both banks released in one write while the writer is stalled
     - The writer resumes in the bank shown by ``ACTIVE_BANK``.
   * - Fail buffer full
     - A new fail vector is dropped if the buffer is full at the start of the
       cycle, even if an entry leaves in that cycle. ``DROPPED`` counts it and
       ``BUFFER_OVERFLOW`` is set. The statistics, ``TOTAL_FAILS`` and the
       fail-stop test still count it.
   * - Both log banks held by you
     - ``LOG_STALL`` is set and the compactor waits. The receive side never
       stalls, so the fail buffer fills and then drops as above. The
       compactor still holds one vector, so ``FAIL_BUFFER_DEPTH`` + 1 vectors
       wait before the first drop.
   * - One-word pattern (a pattern start directly after a pattern start)
     - ``SHORT_PATTERN`` is set. Its word is compared, counted and logged, and
       it takes a pattern number, but its signature is not saved and its slot
       keeps the old content. The pending second write of the pattern before
       it is completed. A one-word pattern that ends a run is saved at the
       stop.
   * - Pattern longer than 4,096 words
     - ``LONG_PATTERN`` is set. The position wraps to 0, so later words use
       the mask from position 0 and are logged with the wrapped cycle. The
       signature covers the whole pattern.
   * - Receive words before the first pattern start of a run, or while no
       run is active
     - Discarded without a flag.
   * - FIFO full
     - The word is dropped and ``RX_OVERFLOW`` is set. It cannot happen while
       ``rx_clk`` and ``clk_core`` have the same frequency.
   * - RUN_STOP while words arrive in every cycle
     - The stop ends as described under Run control, and no word of the
       stopped run reaches the next run.
   * - RUN_START while the compactor is busy or you hold a log bank
     - Performed. Records not yet written and log banks not yet read are
       lost, so collect them first.
   * - RUN_START while ``RUN`` or ``RX_BUSY`` is set, RX_RESET while ``RUN``
       is set
     - Refused, ``RUN_REFUSED``.
   * - FAIL_LIMIT written during a run
     - Stored at once and used from the next RUN_START.
   * - Statistics or counters read during a run
     - The value in the cycle of the read (order with the updates is free).
       Words read in separate requests can come from different cycles.
   * - Request whose completing edge comes before the fourth rising edge of
       ``spi_sck`` after ``rst_n`` rises (a frame that runs while ``rst_n`` is
       low included)
     - No request is made. The status byte shows CORE_RESET, and the result
       byte and the data read as 0.
   * - First frame after ``rst_n`` rises
     - Served normally. The SPI side leaves reset on the second edge of the
       frame.
   * - Chip reset while a request is in progress
     - The request is performed at most once and never replayed. Its result
       is lost.
   * - Request during a receive reset
     - Served. RUN_START is refused until ``RX_BUSY`` clears.
   * - ``spi_cs_n`` raised right after the last bit of a request
     - Nothing is lost, and the request is performed.
   * - ``spi_cs_n`` raised before the last bit of a request
     - No request, no flag.
