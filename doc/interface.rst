Interface of lbist_ctrl
=======================

This is what the tile and the test fabric see of the controller: its ports, the
contract with the tile's clock controller, the packets, the registers and the
results. Everything that a testbench needs to check the block from its ports is
here. How the block does it is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 900 MHz in ``func``, 100 MHz in ``shift``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - Fabric clock, 400 MHz in ``func``, 100 MHz in ``shift``
   * - ``fabric_rst_n``
     - in
     - 1
     - asynchronous
     - Fabric reset, active low
   * - ``chain_drive``
     - out
     - 1024
     - ``core_clk``
     - Scan-in data of the tile's chains, bit c to chain c
   * - ``chain_return``
     - in
     - 1024
     - ``core_clk``
     - Scan-out data of the tile's chains
   * - ``capture_req``
     - out
     - 1
     - ``core_clk``
     - Capture request to the tile's clock controller
   * - ``capture_ack``
     - in
     - 1
     - ``core_clk``
     - Capture acknowledge from the tile's clock controller
   * - ``fabric_rx_data``, ``fabric_rx_last``, ``fabric_rx_valid``
     - in
     - 64, 1, 1
     - ``fabric_clk``
     - Request stream from the test fabric
   * - ``fabric_rx_ready``
     - out
     - 1
     - ``fabric_clk``
     - Request stream ready
   * - ``fabric_tx_data``, ``fabric_tx_last``, ``fabric_tx_valid``
     - out
     - 64, 1, 1
     - ``fabric_clk``
     - Response stream to the test fabric
   * - ``fabric_tx_ready``
     - in
     - 1
     - ``fabric_clk``
     - Response stream ready
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan enable of the controller's own flops, 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - ``shift`` only
     - The controller's own scan chains, stitched by the flow

Both streams follow the usual valid/ready rule: a word moves on a rising edge of
``fabric_clk`` at which valid and ready are both high, and a source that raises
valid holds the word and valid until it moves. ``last`` marks the final word of
a packet.

The top-level parameters are ``MISR_COUNT`` (16, or 8 with a 2:1 XOR stage ahead
of the MISRs) and ``SCAN_CHAINS``. ``CAPTURE_ACK_MAX`` is 64 core cycles, the
longest time from a request to its acknowledge that the tile's clock controller
may take.

Contract with the tile's clock controller
-----------------------------------------

The contract is cycle-exact, so the controller never has to observe the tile to
know when it shifts.

1. At each rising edge of ``core_clk``, the tile shifts every chain exactly when
   ``capture_req`` is low just before that edge. A shift takes
   ``chain_drive[c]`` into chain c, and the chain's next bit appears on
   ``chain_return[c]`` after the edge.
2. While ``capture_req`` is high the tile holds its chains, runs one capture,
   and then raises ``capture_ack``, within ``CAPTURE_ACK_MAX`` cycles of the
   first edge at which it saw the request.
3. The tile drops ``capture_ack`` at the first edge at which it sees
   ``capture_req`` low. That edge is also a shift edge.
4. The controller raises ``capture_req`` at the edge of the last shift of a
   phase, so a phase has exactly L shift edges. It never delays that rise. It
   drops the request only after it has seen ``capture_ack`` high, and any wait
   between phases is made by holding the request high after the acknowledge.
   An acknowledge still high from the previous request is never taken for the
   next one.

Before the first shift edge of a phase, ``chain_return[c]`` shows the first bit
of the chain's response, and the value before shift edge k (k = 0 to L-1) is
unload bit k. The value before shift edge k of ``chain_drive[c]`` is drive bit k
of the phase.

Between runs ``capture_req`` is low and the tile keeps shifting, with
``chain_drive`` holding its last value.

Test runs
---------

A run is set up by registers and started by the start packet.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Register field
     - Range
   * - L, shift cycles per phase
     - ``SHIFT_LENGTH`` + 1
     - 1 to 4,096
   * - P, patterns in the run
     - ``PATTERN_COUNT`` + 1
     - 1 to 65,536
   * - I, patterns per interval
     - ``INTERVAL_LENGTH`` + 1
     - 1 to 65,536
   * - K, intervals, the ceiling of P / I
     -
     - 1 to 64

A run has P + 1 phases of L shift edges. Phase s drives pattern s (for s below
P) and unloads the response to pattern s - 1 (for s above 0). Phase 0 only
loads, and what the tile returns in it never reaches the MISRs. Phase P only
unloads. The request is raised after every phase but the last.

Interval k holds the patterns k·I to min((k+1)·I, P) - 1. Its drive side starts
with the phase that drives its first pattern, and its unload side ends with the
phase that unloads its last pattern.

Drive bits
~~~~~~~~~~

The PRPG is a 128-bit Galois LFSR with the polynomial
x^128 + x^29 + x^27 + x^2 + 1. One step is::

   next = {state[126:0], 1'b0} ^ (state[127] ? TAPS : 0)
   TAPS = bits 29, 27, 2 and 0 set

Each drive bit uses the current state and then steps it. The bit for chain c is
the XOR of three state bits, ``state[A[c]] ^ state[B[c]] ^ state[C[c]]``, where
A, B and C are defined for every chain in *Phase shifter taps of lbist_ctrl*.

A seed is loaded into the state at the start of a run. With reseeding enabled,
the next seed is also loaded before the phase that drives the first pattern of
each later interval. Otherwise the sequence runs on across phases, phase P
included. So drive bit k of phase s uses the state after n steps from the last
seed load, where n counts every drive bit since that load.

Masked returns and MISRs
~~~~~~~~~~~~~~~~~~~~~~~~

Unload bit k of pattern p on chain c enters the MISRs as
``chain_return[c] & ~block(c, p, k)``. A chain is blocked when bit k of pattern
p lies in a window of the schedule whose mask word has a 1 for chain c, or
while the schedule error holds. Outside every window no chain is blocked.

Each MISR is 64 bits wide with the polynomial x^64 + x^4 + x^3 + x + 1. It takes
one step for every unload bit::

   next = {misr[62:0], 1'b0} ^ (misr[63] ? 64'h1B : 0) ^ in

With 16 MISRs, bit i of the input of MISR m is masked chain 64m + i. With 8,
it is masked chain 128m + 2i XOR masked chain 128m + 2i + 1. The MISRs are
cleared by the start packet and never between intervals.

Signature compare and log
~~~~~~~~~~~~~~~~~~~~~~~~~

After the last unload bit of interval k, MISR m is compared with bits
64m + 63 to 64m of golden word k. Bit m of the interval's 16-bit mismatch word
is 1 when they differ (bits 8 to 15 are 0 with 8 MISRs). The log keeps the
mismatch word of every interval, the fail vector (the OR of all mismatch words)
and the first interval with a nonzero mismatch word. The next phase does not
start until the compare is done.

Mask schedule
~~~~~~~~~~~~~

A schedule entry is 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - First pattern
   * - 31:16
     - Last pattern
   * - 43:32
     - Start cycle
   * - 55:44
     - End cycle
   * - 63:56
     - Mask pointer

Entries 0 to ``SCHEDULE_LENGTH`` - 1 are valid. Consecutive entries with the
same first and last pattern form a group, and each entry of a group is a window.
Patterns are those whose response is unloaded. For every pattern in
[first, last], the group's windows apply in order, and a window blocks, in unload
bits start to end inclusive, every chain whose bit is 1 in mask word
``mask pointer``. Bit c of a mask word belongs to chain c.

A schedule must keep these rules:

- first pattern at most last pattern, and each group's first pattern above the
  previous group's last pattern
- start cycle at most end cycle, and end cycle at most L - 1
- inside a group, each window starts after the previous one ends, and at least
  4 cycles after the previous one starts (the minimum window spacing)

Back-to-back windows (start = previous end + 1) are served without a gap when
the previous window is at least 4 cycles long. An entry that breaks a rule sets
the sticky schedule error in ``STATUS``, and from no later than that window's
start cycle every chain is blocked until the unload of the next group's first
pattern, so the interval's signature fails. For a group whose pattern range
breaks a rule, blocking starts no later than bit 0 of the first pattern after
the previous group's last one. The controller never reads entries at or above
``SCHEDULE_LENGTH``. A pattern outside every group is not masked.

Seed queue
~~~~~~~~~~

Seeds wait in a queue of two whole 128-bit seeds. The start packet takes the
head. With ``CONTROL.reseed`` set, the head is also taken between phases at
the drive-side start of each later interval. If the queue is empty at either
point, the run waits, with ``capture_req`` held high between phases (before
phase 0 with it low) and ``STATUS.waiting`` set, until a seed arrives. A wait
never falls inside a phase, so the timing of seed writes never changes a
signature.

Packets
-------

A request packet is a header word and a fixed number of payload words. The
response packet has a header word and, for a read that succeeds, its data words.
Every request gets exactly one response, and responses leave in the order of
the requests.

.. list-table:: Request header
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Opcode
   * - 15:8
     - Target (register address)
   * - 31:16
     - Index (schedule entry, mask pointer or interval). Bits above those
       that the opcode names are ignored.
   * - 63:32
     - Ignored, written as 0

.. list-table:: Response header
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Opcode of the request
   * - 15:8
     - Target of the request
   * - 31:16
     - Index of the request
   * - 35:32
     - Status
   * - 63:36
     - 0

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Payload words
     - Response data words
     - In a run
   * - 0x01
     - Register write
     - 1
     - 0
     - busy
   * - 0x02
     - Register read
     - 0
     - 1
     - allowed
   * - 0x03
     - Seed write (word 0 is seed bits 63:0)
     - 2
     - 0
     - allowed
   * - 0x04
     - Schedule entry write (index 7:0)
     - 1
     - 0
     - busy
   * - 0x05
     - Mask word write (index 7:0, word w holds chains 64w + 63 to 64w)
     - 16
     - 0
     - busy
   * - 0x06
     - Golden word write (index 5:0, word m is MISR m, words 8 to 15
       ignored with 8 MISRs)
     - 16
     - 0
     - busy
   * - 0x07
     - Signature read (word m is MISR m, words 8 to 15 read as 0 with
       8 MISRs)
     - 0
     - 16
     - busy
   * - 0x08
     - Log read (word w holds the mismatch words of intervals 4w to 4w + 3,
       interval 4w in bits 15:0)
     - 0
     - 16
     - busy
   * - 0x09
     - Start
     - 0
     - 0
     - busy
   * - 0x0A
     - Abort
     - 0
     - 0
     - allowed

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - Done
   * - 1
     - BUSY
     - Refused because a run is active
   * - 2
     - LENGTH
     - ``last`` disagreed with the opcode's length
   * - 3
     - OPCODE
     - Unknown opcode
   * - 4
     - ADDRESS
     - Unknown register, or a write to a read-only one
   * - 5
     - CONFIG
     - Start refused because K is above 64
   * - 6
     - FULL
     - Seed write refused because the queue is full
   * - 15
     - RESET
     - Closing word of a response cut short by a core reset

A refused or failed request changes nothing, except as listed below, and gets a
response header alone with ``last`` set. Where several statuses apply, the first
of OPCODE, LENGTH, ADDRESS, BUSY, CONFIG and FULL is returned. An unknown opcode
gets OPCODE, and its words up to and including the next word with ``last`` are
dropped. A request whose ``last`` comes early is dropped at that word, and one
whose final word lacks ``last`` is dropped up to and including the next word
with ``last``. Both get LENGTH. A mask word write cut short this way may already
have written some of the eight mask macros, and a golden word write some of the
four golden macros, because the macros are written two and four payload words at
a time. The addressed mask word or golden word is then undefined and must be
written again.

A seed write that finds the queue full is dropped at once and gets FULL, in a
run or not, so a seed write never holds up the packets behind it. The fabric
keeps a reseeding run fed by writing a seed whenever ``STATUS`` shows fewer
than two queued, and writes a refused seed again later. The abort of a run
empties the seed queue, so the next run starts only from seeds written after
the abort.

The start response is sent when the run has been started, before it ends. The
abort response is sent when the run has stopped. If a capture handshake is in
progress, abort first finishes it (request high until the acknowledge, then the
request low). An abort inside a phase stops the run in that phase, with
``capture_req`` low and ``chain_drive`` holding its value. Abort with no run
active gets OK and changes nothing, the seed queue included.

Registers
---------

Registers are 64 bits wide. Bits that a table does not list read as 0 and
ignore writes. Only the register write of an idle controller changes them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - ``CONTROL``
     - read/write
     - 0: reseed, take a new seed at each interval's drive-side start
     - 0
   * - 0x01
     - ``SHIFT_LENGTH``
     - read/write
     - 11:0: L - 1
     - 0
   * - 0x02
     - ``PATTERN_COUNT``
     - read/write
     - 15:0: P - 1
     - 0
   * - 0x03
     - ``INTERVAL_LENGTH``
     - read/write
     - 15:0: I - 1
     - 0
   * - 0x04
     - ``SCHEDULE_LENGTH``
     - read/write
     - 8:0: valid entries, 0 to 256 (a value above 256 reads back as
       written and acts as 256)
     - 0
   * - 0x08
     - ``STATUS``
     - read
     - See below
     - 0
   * - 0x09
     - ``FAIL_VECTOR``
     - read
     - 15:0: the OR of all mismatch words of the run
     - 0
   * - 0x0A
     - ``FIRST_FAIL``
     - read
     - 5:0: first failing interval, 8: valid
     - 0

.. list-table:: ``STATUS``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - active
     - A run is in progress
   * - 1
     - done
     - The last run completed all its phases and compares
   * - 2
     - fail
     - ``FAIL_VECTOR`` is not zero
   * - 3
     - schedule error
     - Sticky, see the mask schedule
   * - 4
     - aborted
     - The last run was stopped by abort
   * - 5
     - waiting
     - The run waits for a seed or for the capture guard
   * - 7:6
     - seed count
     - Seeds in the queue, 0 to 2
   * - 13:8
     - drive interval
     - Interval of the pattern driven in the latest phase
   * - 21:16
     - unload interval
     - Interval of the pattern unloaded in the latest phase

The start packet clears the MISRs, the log, ``FAIL_VECTOR``, ``FIRST_FAIL``, the
done, fail, schedule error and aborted bits, and the drive and unload interval
fields. The schedule, mask and golden memories are never cleared, by reset
either.

Resets
------

``core_rst_n`` may be asserted at any time for at least one ``core_clk`` cycle,
and ``fabric_rst_n`` at any time for at least three ``fabric_clk`` cycles. Each
domain may be reset alone. Words can still move at the fabric port at up to
three ``fabric_clk`` edges after ``fabric_rst_n`` falls, so a fabric reset of
three cycles or more ends with both port pins low.

.. list-table::
   :header-rows: 1

   * - Event
     - Core reset
     - Fabric reset
   * - Run
     - Aborted. ``capture_req`` falls within 3 core cycles.
     - Goes on
   * - Registers, seed queue, MISRs, log
     - Reset values
     - Kept
   * - Receive FIFO and the request being decoded
     - Emptied and dropped, no response
     - Emptied and dropped, no response
   * - Transmit FIFO and the response being sent
     - Emptied. Within 3 fabric cycles of ``core_rst_n`` being low at a
       ``fabric_clk`` edge the transmit port takes no further word. The word
       that it holds then is sent when the fabric takes it, followed, if its
       response is unfinished, by one closing word with status RESET
       (``64'h0000_000F_0000_00FF``) and ``last`` set.
     - Emptied and dropped
   * - ``fabric_rx_ready``
     - Low within 3 fabric cycles of ``core_rst_n`` being low at a
       ``fabric_clk`` edge
     - Low from the third ``fabric_clk`` edge after ``fabric_rst_n``
       falls, or from the fourth if the first edge comes too close to the
       fall. A word offered at the edges before moves and is a transfer like
       any other.
   * - ``fabric_tx_valid``
     - Low once the word at the port and the closing word, if any, have
       moved
     - Low at the same edge as ``fabric_rx_ready``. A word taken by the
       fabric at the edges before has moved.

A request whose last word the core side has already taken when a fabric reset
reaches it is carried out, and its response is dropped with the rest of the
transmit FIFO. The fabric should
therefore read back any register or memory that it wrote shortly before
resetting itself. A schedule, mask or golden write met by a core reset may or
may not be carried out, and its entry or word must be written again, as must a
mask or golden word write cut short by a fabric reset.

Both sides of both FIFOs stay in reset until both domains have left reset, and
``fabric_rx_ready`` and ``fabric_tx_valid``, once low as the table gives, stay
low until then. A word accepted after a core reset starts and before
``fabric_rx_ready`` falls belongs to the aborted traffic and is dropped. After
the reset ends, the first word that the fabric offers is accepted at the first
edge with ``fabric_rx_ready`` high, and the fabric may hold it valid from the
first cycle. No word is replayed.

A core reset does not reset the fabric, which may be in the middle of a
packet. If the last word accepted at the receive port before or during a core
reset lacked ``last``, the words that follow the reset are discarded up to and
including the next word with ``last``, with no response, and decoding starts
at the word after it. The receive port tracks this itself and only a fabric
reset clears it, because only a fabric reset also resets the sender.

A fabric reset returns the request decoder and the response sender to their
idle states while the run and the registers are kept. A request whose last
word the core side has not taken is dropped with no response, so the first
word after the fabric reset is decoded as a header. A response partly sent is
abandoned, so the first word sent after the fabric reset is the header of a
later response.

After a core reset, phase 0 of the next run does not start until
``capture_ack`` has been low for ``CAPTURE_ACK_MAX`` consecutive core cycles,
because the tile may still answer the request that the reset dropped. A start
packet in that time is accepted, and the run waits with ``STATUS.waiting`` set.

Where requests meet
-------------------

Whether a request meets a run is decided when its header is decoded, so a
request marked busy in the opcode table whose header is decoded in a run gets
BUSY even if its last word comes after the run ends.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A memory load, register write, signature read or log read in a run
     - BUSY, the memories and registers unchanged
   * - A seed write with the queue full
     - FULL, the queue unchanged
   * - Abort in a run with seeds queued
     - The queue is emptied
   * - A register read in a run
     - OK, with the value at the time of the read
   * - Start in a run
     - BUSY, the run goes on
   * - Abort during a capture handshake
     - The handshake ends, then the run stops, then the response
   * - Abort that meets the end of a run
     - The abort either stops the run (aborted, the seed queue emptied, the
       last compare possibly not run) or finds it done and changes nothing.
       ``STATUS`` shows which.
   * - A core reset in the middle of a request or response
     - As in the reset table
   * - Both resets at once, in either order
     - As for a core reset
