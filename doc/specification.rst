Specification of lbist_ctrl
===========================

The block is the logic self-test controller of one compute tile. It fills the
tile's 1,024 scan chains with pseudo-random patterns, has the tile's clock
controller capture each one, and compacts the responses into MISRs while a
per-chain mask blocks the bits that are unknown. After each interval of
patterns the signatures are compared with golden ones held in SRAM, and every
mismatching MISR is logged. The test fabric sets the block up and reads its
results through packets on a 64-bit stream.

The block is implemented flat, as one level named ``lbist_ctrl``, on ASAP7
with the SLVT cells removed, at 900 MHz, with about 48,000 placed instances and
14 SRAM macros. What the tile and the fabric see (the ports, the contract with
the clock controller, the packets, the registers and the resets) is defined in
*Interface of lbist_ctrl*, and this document does not repeat it. Here we
describe how the block meets that contract and derive its sizes and margins.

Operation
---------

A test run
~~~~~~~~~~

The fabric writes the shift length L, the pattern count P, the interval length
I and the schedule length, loads the schedule, mask and golden memories, queues
one or two seeds and sends the start packet. From then on the run needs nothing
from the fabric except further seeds when reseeding is enabled.

A run has P + 1 shift phases of exactly L cycles, and every phase but the last
is followed by a capture. In phase s the PRPG drives pattern s into the chains
while the response to pattern s - 1 comes out, so each chain moves one bit per
cycle in each direction. At 900 MHz that is 1,024 bits every 1.111 ns, or
921.6 Gb/s each way. Phase 0 has nothing to unload, because what the tile held
before the run is not the response to any pattern, so its bits never reach the
MISRs. Phase P has nothing new to load, and the PRPG simply runs on.

The patterns form K intervals of I patterns each (the last may be shorter), and
the golden macros and the log hold one word for each interval. The start packet
clears the MISRs. They take their first
bits in phase 1 and are never cleared between intervals, so golden word k is the
signature after the whole of interval k. The example below has P = 5 and I = 2,
so K = 3.

=====  =================  ==================  ==========================================
Phase  Drives (interval)  Unloads (interval)  In the gap after the phase
=====  =================  ==================  ==========================================
0      pattern 0 (0)      nothing             capture
1      pattern 1 (0)      pattern 0 (0)       capture, next seed taken if reseeding
2      pattern 2 (1)      pattern 1 (0)       capture, compare of interval 0
3      pattern 3 (1)      pattern 2 (1)       capture, next seed taken if reseeding
4      pattern 4 (2)      pattern 3 (1)       capture, compare of interval 1
5      PRPG runs on       pattern 4 (2)       compare of interval 2, end of run
=====  =================  ==================  ==========================================

While the responses are unloaded, the mask sequencer walks the schedule and
blocks, inside windows of unload cycles, the chains that the window's mask word
names. When the last response of an interval has reached the MISRs, the
signature compare reads golden word k and writes the interval's 16-bit
mismatch word into the result log. The run ends with the compare of interval
K - 1, and ``STATUS`` then shows done, and fail if any mismatch word was not
zero.

The shift rate is counted over shift cycles only, because the length of a
capture is set by the tile. Every wait falls between phases, never inside one,
so the rate over a run is exactly the figure above.

Contract with the tile's clock controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The contract is cycle-exact, so the controller never has to watch the chains to
know when they move. The tile shifts at every ``core_clk`` edge at which
``capture_req`` was low just before the edge, and holds from the first edge at
which it sees the request high until the edge at which it drops
``capture_ack``. The controller raises the request at the last shift edge of a
phase and never later, because a late request would let the tile shift extra
bits and displace every later pattern. Every wait between phases (a compare
that is not finished, or an empty seed queue) is made by keeping the request
high after the acknowledge has risen, while the tile is stopped. Between runs
the request is low and the tile keeps shifting, so phase 0 simply starts at an
edge that the controller chooses, and the first request ends it. The full rules
are in *Interface of lbist_ctrl*, section "Contract with the tile's clock
controller".

Both handshake signals are registered at the pins. The table shows one phase
boundary with L = 4, a tile that raises its acknowledge two edges after it sees
the request, and a mask window that starts at unload bit 0 of the next phase.
The signal values are those just before each edge.

====  ===  ===  ==================================  ==================================================
Edge  req  ack  Tile at the edge                    Controller at the edge
====  ===  ===  ==================================  ==================================================
1     0    0    shift 0 of phase s                  return flops take unload bit 0, drive flops
                                                    take drive bit 1
2     0    0    shift 1                             return flops take bit 1, MISRs take bit 0
3     0    0    shift 2                             return flops take bit 2, MISRs take bit 1
4     0    0    shift 3, the last of the phase      raises ``capture_req``, return flops take bit 3,
                                                    MISRs take bit 2, drive flops take drive bit 0
                                                    of phase s + 1
5     1    0    sees the request and stops          MISRs take bit 3, the last of the phase
6     1    0    capture                             compare starts if an interval ended
7     1    0    raises ``capture_ack``
8     1    1    holds                               acknowledge flop takes 1
9     1    1    holds                               run control takes the acknowledge
10    1    1    holds                               sequencer requests the mask word
11    1    1    holds                               drops ``capture_req``, mask SRAM read, match
                                                    flops set
12    0    1    shift 0 of phase s + 1, drops       return flops take unload bit 0 of phase s + 1,
                ``capture_ack``                     active mask flops load the window's word,
                                                    drive flops take drive bit 1
13    0    0    shift 1                             MISRs take masked bit 0
====  ===  ===  ==================================  ==================================================

``chain_drive`` shows drive bit k of the phase before shift edge k, so it must
show drive bit 0 of phase s + 1 before edge 12. The drive flops take drive bit
k + 1 at shift edge k, so the last shift edge of a phase leaves drive bit 0 of
the next phase on the pins through the gap, and the tile takes every drive bit
exactly once. When a seed is taken in the gap, the PRPG loads it at least three
edges before the next shift edge 0 and the drive flops take its drive bit 0 at
the edge after. Edges 5 to 11 move nothing in
the tile, and in this example edge 11 is the earliest at which the request can
fall, because the acknowledge passes the pin flop and two stages of the run
control before the request drops. With a tile that answers at once, the
request is still high before six edges or more. The interface sets no bound on
this gap, and the bench assumes none.

Nothing in the controller is timed from the fall of ``capture_ack``. The return
flops, the active mask flops and the drive flops all follow the release of the
run control, which also drops ``capture_req``. A tile that keeps the contract
drops its acknowledge exactly at shift edge 0 (edge 12 above), so the fastest
tile only shortens the gap and leaves the alignment as in the table.

With L = 1 the next request rises at the same edge at which the tile drops the
old acknowledge, so the registered acknowledge is still high for one more
cycle. The run control therefore takes an acknowledge only after it has seen
``capture_ack`` low since its request rose.

Mask schedule
~~~~~~~~~~~~~

The schedule holds up to 256 entries of 64 bits, in the format of the
interface's "Mask schedule" section. An entry names a range of patterns, a
window of unload cycles and a mask word. Consecutive entries with the same
pattern range form a group, and each entry of a group is one window. Patterns
are counted by the response that is unloaded, and cycles by the bit at the
return pins, so a window that starts at cycle c blocks from the bit that was at
the pins at shift edge c. For every pattern of the range, the sequencer applies
the group's windows in order and then rewinds to the group's first entry for
the next pattern. A mask bit of 1 blocks its chain, and outside every window no
chain is blocked. The sequencer never reads at or beyond ``SCHEDULE_LENGTH``, so
a partly written schedule is safe.

The sequencer serves one window every four cycles. It reads each entry from the
schedule macros, registers it, compares its start and end with the counters'
next values and reads its mask word, one stage a cycle, and an entry enters the
compare only when the previous one has left it. Two entries are prefetched, so
the schedule read never waits for the compare. The four stages are the origin of
the minimum window spacing and of the rule for back-to-back windows in the
interface's "Mask schedule" section.

An entry that breaks a rule (a window that ends before it starts, ends past
L - 1, overlaps the previous one or starts too soon after it, or a group whose
patterns are reversed or out of order) sets the sticky schedule error in
``STATUS``. From no later than the window's start, every
chain is then blocked until the unload of the next group's first pattern. We
block rather than skip the entry, because a blocked interval always fails its
golden compare, while a skipped window would let unknown bits through or hide
real ones without a trace.

Seed queue
~~~~~~~~~~

The PRPG takes its seeds from a queue of two whole 128-bit seeds, each with a
valid bit. A seed enters the queue only when both of its payload words have
arrived, so the PRPG never loads half of one seed. The start packet takes the
head, and with ``CONTROL.reseed`` set the head is taken again in the gap before
the phase that drives the first pattern of each later interval. When the queue
is empty at that point, the run waits between phases with ``capture_req`` high
and ``STATUS.waiting`` set, so the arrival time of a seed never changes a
signature.

A seed write that finds the queue full is dropped with the status FULL, in a
run or not. Letting it wait for a place would hold every packet behind it in
the receive FIFO, an abort included, for up to a whole interval, and forever
when no run will take a seed. The run control empties the queue as it stops an
aborted run, at the edge that sets ``STATUS.aborted``, so stale seeds of an
aborted run never seed the next one. An abort that reaches the run control in
the run's last shift cycle or during its last compare finds the run finishing.
The run then ends done, and the queue keeps the seeds written for the next run.

Intervals on the drive and unload sides
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each interval is tracked twice, because its two ends lie one phase apart. The
drive side counts the patterns driven in the current interval and advances the
drive interval number at the start of each interval's first phase, which is
where a seed is taken. The unload side counts the patterns unloaded and
advances one phase later. When it has unloaded the last pattern of interval k
(pattern min((k + 1)·I, P) - 1, in phase min((k + 1)·I, P)), it starts the
compare with golden word k. Both numbers are readable in ``STATUS``. Counting
down from I on each side avoids any division by I.

Result log
~~~~~~~~~~

The log is 64 mismatch words of 16 bits in flip-flops, one for each interval,
with the fail vector (the OR of all mismatch words) and the first failing
interval with its valid bit. The compare writes one word per interval. The log
read packet returns it as 16 words of four intervals each, and ``FAIL_VECTOR``
and ``FIRST_FAIL`` are registers. The start packet and a core reset clear it.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

Each reset port is synchronized in its own domain and used there as a
synchronous reset. A reset of either domain also puts both FIFOs in reset
through a four-phase handshake, in which the core side requests and the fabric
side acknowledges, so even a one-cycle pulse is seen in the other domain. The
fabric side also synchronizes ``core_rst_n`` directly, so that the receive port
stops within the interface's bound instead of waiting for the handshake.

A core reset alone aborts the run, drops ``capture_req``, returns the registers,
the seed queue, the MISRs and the log to their reset values, and empties both
FIFOs. The transmit port register is not part of the FIFO, so it still offers
the word that it holds. A response that was partly sent is then closed by one
word with status RESET and ``last`` set, so the fabric never waits for a
``last`` that will not come. Because the tile may still answer the request that
the reset dropped, phase 0 of the next run waits until ``capture_ack`` has been
low for ``CAPTURE_ACK_MAX`` cycles. The guard counts only samples that the
acknowledge's pin flop takes after the reset, and it holds back the seed load
and the whole of phase 0, not only the next request.

A core reset leaves the fabric's sender as it was, possibly in the middle of a
packet. The fabric side keeps a flag that is set by every accepted word
without ``last`` and cleared by every word with it, and only a fabric reset
resets the flag. When the FIFOs leave a core reset with the flag set, the
receive side discards words up to and including the next one with ``last``,
so the rest of the interrupted packet is never decoded as a new one.

A fabric reset alone never stops a run. It empties both FIFOs, returns the
packet engine's decoder and response sender to idle, so that the request being
decoded and the response being sent are both abandoned, and keeps every
register.

``fabric_rst_n`` feeds only the asynchronous clear of one reset synchronizer,
whose output feeds only its next stage. The synchronous fabric reset from that
stage closes ``fabric_rx_ready`` and ``fabric_tx_valid`` together with the FIFO
pointers, the storage write enables, the transmit port register and the receive
discard flag, two or three ``fabric_clk`` edges after the fall, so the pins and
the port logic always agree on whether a word moved. We keep the asynchronous
clear off all of them, because an asynchronous edge could leave a pointer half
updated, or let the port take a word that the pin had refused. The synchronous
reset is taken from the synchronizer rather than from the pin, so every pulse,
however short, resets the port.

In both cases both sides of both FIFOs stay in reset until both domains have
left reset and the zeroed pointers have crossed, so no port accepts a word while
the logic behind it is in reset and no word is replayed. The exact bounds and
outcomes are in *Interface of lbist_ctrl*, section "Resets". The schedule, mask
and golden memories are never cleared.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Contents
   * - Chain slice
     - ``chain_segment``
     - 8, of 128 chains
     - Drive flops, return capture flops, mask gate, active mask register and
       its clock gates, the segment's MISR inputs
   * - MISR
     - ``misr``
     - 16
     - 64-bit parallel-input MISR, one chain per bit, MISR m on chains 64m to
       64m + 63
   * - Mask sequencer
     - ``mask_sequencer``
     - 1
     - Schedule walker, entry prefetch, mask SRAM addressing, boundary compare,
       replicated match and window-open flops
   * - PRPG
     - ``prpg``
     - 1
     - 128-bit LFSR and the seed queue
   * - Phase shifter
     - ``phase_shifter``
     - 1
     - XOR of three PRPG bits for each chain, from the committed tap table
   * - Run control
     - ``run_control``
     - 1
     - Phase, shift-cycle, pattern and interval counters, capture handshake,
       capture guard, start and abort
   * - Signature compare
     - ``signature_compare``
     - 1
     - Golden SRAM read, pipelined compare, result log
   * - Packet engine
     - ``packet_engine``
     - 1
     - Packet decode, registers, SRAM write staging, responses
   * - FIFOs
     - ``async_fifo``
     - 2
     - Receive and transmit FIFOs between the clocks, 8 words of 65 bits, with
       Gray pointers
   * - Receive discard filter
     - ``rx_discard``
     - 1
     - Fabric-side flag of an open request packet, and the discarding of its
       rest after a core reset
   * - Transmit closer
     - ``tx_closer``
     - 1
     - Transmit port register, which closes a response cut by a core reset
   * - Reset control
     - ``reset_control``
     - 1
     - Reset synchronizers and the FIFO reset handshake between the clocks
   * - Wrappers
     - ``sram_schedule``, ``sram_mask``, ``sram_golden``, ``clock_gate``,
       ``sync_cell``
     -
     - The only modules that instance kit cells or macros

Drive path
~~~~~~~~~~

The PRPG steps once per shift cycle. Its 128 state bits fan out to the phase
shifter, where each chain takes the XOR of three of them, and the result is
registered in the drive flop at the chain's pin. The path from PRPG flop to
drive flop is one cycle and crosses the block, because the PRPG sits in the
middle and the drive flops span the whole north edge. Each state bit feeds about
24 XOR inputs spread along the edge, so these nets are buffered along the chain
band.

Return path
~~~~~~~~~~~

The return path is two registers deep. The capture flop stands at the pin and
takes unload bit k at shift edge k. Its output, ANDed with the inverse of the
chain's block bit, feeds the MISR bit at the next edge. A bit therefore reaches
its MISR 2 cycles after it was at the pin, against the specification's limit of
5. Because a window is defined at the pins, the sequencer loads the active mask
at the same edge at which the capture flops take the window's first bit.

One-cycle mask load
~~~~~~~~~~~~~~~~~~~

A window boundary changes 1,024 active mask flops in one cycle. We do it with
the structure below, so that no signal fans out to all 1,024 flops.

- The boundary compare runs one cycle ahead, on the counters' next values, and
  sets eight replicated match flops, one per segment.
- Each match flop drives the enables of its own segment's clock gates, which
  clock that segment's 128 active mask flops.
- The data of the active mask flops come straight from the segment's mask SRAM.
  The SRAM is read at the edge before the boundary, and its output is used only
  in the cycle after that read, because a fakeram output is unknown in every
  other cycle.
- A second replicated flop per segment, window open, is ANDed into each block
  bit. The end of a window clears it, so chains are unblocked at once, without
  an SRAM read.

Back-to-back windows load the next word at the edge after the previous end, and
window open stays set.

Compare pipeline
~~~~~~~~~~~~~~~~

The golden macros are read at the interval number of the unload side, in the
cycle after the last bit of the interval has entered the MISRs. In the next
cycle the 1,024 signature bits are XORed with the golden word and each MISR's 64
differences are ORed into a mismatch flop. The last stage writes the mismatch
word into the log and updates the fail vector and the first failing interval.
The MISRs do not change again until the edge after the next phase's first shift
edge, so the compare reads stable signatures. If the compare is still running
when the tile acknowledges, the run keeps the request high until it ends.

Packet path
~~~~~~~~~~~

The packet engine takes a request one word per cycle from the core side of the
receive FIFO, registers the header and decodes it in the next cycle, and queues
exactly one response for it in the transmit FIFO. The transmit port register on
the fabric side remembers whether the last word it sent ended a packet, and
after a core reset it closes an open packet with the RESET word. Mask and golden
words are written whole, because the macros have no bit-write mask in our
models. The engine stages two payload words for a mask macro (128 bits) and four
for a golden macro (256 bits) and writes each macro as soon as its part has
arrived. A load cut short therefore leaves some macros of the addressed word
written and others not, and the word must be written again. Loads are refused
with BUSY while a run is active, because the sequencer and the compare own the
single-port macros then.

While a fabric reset holds the FIFOs in reset, the engine takes no word. A
request whose last word it has already taken is carried out, and its response is
dropped when it would be sent. Any other request, and a response partly written,
is abandoned, and the engine waits for a header. After a core reset the receive
discard filter on the fabric side accepts the rest of an interrupted packet at
the port and writes none of it into the FIFO.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Function
     - Macro
     - Count
     - LEF size (um)
     - Wrapper
     - Organisation
   * - Schedule
     - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.0
     - ``sram_schedule``, one instance ``u_schedule_ram`` holding both
     - Entry i is word i of both macros, low half in the first
   * - Mask
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - ``sram_mask``, one per macro
     - Macro k holds the mask bits of chains 128k to 128k + 127
   * - Golden
     - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.8
     - ``sram_golden``, one per macro
     - Macro q holds MISRs 4q to 4q + 3 of each interval's golden word

The macros have a typical Liberty view only. Their clock to output is 218 ps
there, and they carry a 10% derate (``set_timing_derate -cell_delay`` on
``[get_lib_cells */NAME]``), so we budget 240 ps. Their inputs need 50 ps of setup
and 50 ps of hold, so every address, data and enable input gets hold buffers
where its driver is close. Figures that rest on this typical-only view are
estimates.

``fakeram7_64x256`` ships no simulation model, and the kit's models of
``fakeram_256x128`` and ``fakeram7_256x32`` OR a write into the old word. The
project therefore has its own models of all three, with full-word writes and an
output that is unknown in every cycle that does not follow a read. The
testbench, gate simulation and sign-off use them.

Size
----

The size is set mostly by the chain datapath and the MISRs. Our estimate by
unit, with 16 MISRs, is below. Gates count cells other than flops, clock gates
included.

=================================  ======  ======  ==============================================
Unit                               Flops   Gates   Largest part
=================================  ======  ======  ==============================================
Chain slices (8)                   3,072   2,100   drive, return and active mask flop per chain
MISRs (16)                         1,024   1,100   one XOR per bit
Phase shifter                      0       2,050   two XOR2 per chain
PRPG and seed queue                390     400     seed storage
Mask sequencer                     250     800     prefetch and boundary compare
Run control                        150     500     counters
Signature compare and log          1,100   2,200   1,024 XORs, 64 x 16 log, log read mux
Packet engine                      500     1,500   staging, registers, signature read mux
FIFOs (2)                          1,150   800     8 words of 65 bits each
Total                              7,600   11,450
=================================  ======  ======  ==============================================

That is about 19,000 logic cells and about 3,800 um2 of standard-cell area,
mostly flops (``SDFHx1`` is 0.36 um2). Taps add about 7,500 instances, because
the rows are cut into short segments by the macro channels. Clock tree, hold
and repair buffers make up the rest of the 48,000 instances that the
requirements estimate. The largest of them are the hold buffers on the 1,024
return inputs and on the macro inputs, and the buffering of the PRPG and mask
nets along the chain band. Nothing is added to reach a size, and the
specification's ceiling of 96,000 cells leaves room for a larger repair count.

``MISR_COUNT`` is 16, one chain per MISR bit. The requirements accept 8 to 16,
but with 64-bit MISRs and one or two chains per bit only 16 and 8 cover the
1,024 chains evenly, so those are the two values that the RTL supports. With 8,
a 2:1 XOR stage of neighbouring chains feeds the MISRs, and only two golden
macros are needed. This saves 512 MISR flops, half of the compare and two
golden macros (3,112 um2), at the cost of aliasing between the two chains of a
pair, whose errors cancel when they fall in the same cycle. We keep 16
unless the first synthesis shows that the block cannot hold its 2.5:1 outline
and 50% starting utilization with it. The cell count of the first synthesis is
recorded in the runs record, with the choice it led to.

Clocks, modes and scan
----------------------

==========  =============  ==============  ===========
Mode        ``core_clk``   ``fabric_clk``  ``scan_en``
==========  =============  ==============  ===========
``func``    1.111 ns       2.5 ns          0
``shift``   10 ns          10 ns           1
==========  =============  ==============  ===========

Everything runs on ``core_clk`` except the fabric side of the two FIFOs, the
receive discard filter, the transmit port register and the fabric half of the
reset control. The clocks
are asynchronous to each other. The crossings are the Gray pointers of both
FIFOs, the reset requests and acknowledges and ``core_rst_n`` into the fabric
domain, each through a ``sync_cell``, and the FIFO data words. A data word is
written in the write clock's domain and read through a mux selected by the read
pointer, only after the write pointer that covers it has been synchronized.
Each crossing, data words included, is constrained by ``set_max_delay
-ignore_clock_latency`` of one core period (1.111 ns) with ``set_false_path
-hold``, with a comment giving its reason. One core period keeps the skew
between the bits of a Gray pointer below one period of the faster clock, and
the data words settle before their pointer has passed two synchronizer stages.
No clock groups are used, because they would remove that bound. The reset
ports are constrained the same way, since ``core_rst_n`` feeds only
synchronizers and ``fabric_rst_n`` only the asynchronous clear of one reset
synchronizer, whose output feeds only its next stage.

Every flop is swapped to ``SDFHx1`` by an odb script after the floorplan, and
the chains are stitched by location after global placement. A chain never mixes
the two clocks, so no lockup latch is needed. With about 300 flops a chain,
the roughly 7,600 flops make 24 to 26 chains, and ``SCAN_CHAINS`` is set again
once the flops are counted. Scripts read the chain count from the netlist's
ports. ``SDFHx1`` has only a QN output, so every stage inverts, and a chain of n
flops returns its scan input inverted when n is odd. In the RTL, ``scan_in`` is
unread and ``scan_out`` is tied to 0. The sign-off configuration lists both as
inserted ports, with ``scan_en`` held at 0.

Clock gating is done only through ``clock_gate``, whose ``ICGx1`` takes
``scan_en`` on its test enable, so every gated flop shifts in ``shift``. The
active mask registers are its main users.

Floorplan
---------

Outline
~~~~~~~

The macros take 18,162 um2 by their LEF footprints (702, 11,236 and 6,224 um2
for the schedule, mask and golden macros). With about 3,800 um2 of cells and
220 um2 of taps, 50% utilization needs a core of about 44,000 um2, which at
2.5:1 is about 332 x 133 um. The width is then set by the macro row. The
twelve mask and golden macros measure 266.8 um side by side, and six channels
of 11.2 um between facing pin edges make the width 334 um. The core is
334 x 131 um (2.55:1), and the estimate gives 50.7% there. Utilization is
measured as standard cells, taps and macros over the core, at the first global
placement, with the scan flops swapped in and before any repair buffer. The
height is set again from the first synthesis so that this figure is 50%.

Macro row
~~~~~~~~~

The mask and golden macros stand in one row along the south edge, flush with
it. Their pins are all on the left edge, so each pair of neighbours faces a
shared channel, the western one in MY and the eastern one in R0. Each mask macro
lies under its own 128 chains and each golden macro under its own 256.

==========  ========================  ===========  =====================
Macro       Holds the words of        Orientation  x from core edge (um)
==========  ========================  ===========  =====================
mask 0      chains 0 to 127           MY           0 to 16.7
golden 0    MISRs 0 to 3              R0           27.9 to 61.2
mask 1      chains 128 to 255         MY           61.2 to 77.9
mask 2      chains 256 to 383         R0           89.1 to 105.8
golden 1    MISRs 4 to 7              MY           105.8 to 139.1
mask 3      chains 384 to 511         R0           150.3 to 167.0
mask 4      chains 512 to 639         MY           167.0 to 183.7
golden 2    MISRs 8 to 11             R0           194.9 to 228.2
mask 5      chains 640 to 767         MY           228.2 to 244.9
mask 6      chains 768 to 895         R0           256.1 to 272.8
golden 3    MISRs 12 to 15            MY           272.8 to 306.0
mask 7      chains 896 to 1,023       R0           317.2 to 334.0
==========  ========================  ===========  =====================

A channel between a golden and a mask macro faces 788 signal pins (521 and
267), more than its vertical tracks can carry north once the power stacks are
in. The golden pins therefore escape over the macros on M5 to M7, which the
fakeram obstructions (M1 to M4) leave free, and the macro grid keeps to a few
stack columns over the golden macros. Soft placement blockages keep all logic
but hold buffers out of the lower part of each channel, where the macro inputs
need their hold buffers.

The two schedule macros stand back to back on top of golden 1 (the western in
R0, the eastern in MY), so that both pin edges face open rows next to the
sequencer in the middle of the block.

Pins
~~~~

The north edge holds 2,050 pins in the tile's order (drive and return
alternating from chain 0 at the west end, the handshake pair between chain 511
and chain 512). The order is committed as one generated file, which the pin
script and the CI check both read. Spread over 334 um, the pins lie 163 nm
apart, which is 3.4 tracks of M5 (48 nm) or 2.5 of M7 (64 nm). They are placed
on M5, evenly over the whole edge and each on the nearest track, so the spacing
alternates between three and four tracks. Spreading them over the whole edge,
rather than packing them at three tracks into a 295 um row, keeps each mask
macro under its 128 chains and each golden macro under its 256, as the table
shows. The handshake pins then fall at the middle, above the seam between
mask 3 and mask 4.

The fabric stream (134 pins, with ``fabric_clk`` and ``fabric_rst_n``) is on the
west edge on M4, above mask 0, next to the packet engine and the FIFOs.
``core_clk`` and ``core_rst_n`` enter at the middle of the south edge, and
``scan_en``, ``scan_in`` and ``scan_out`` lie along the rest of it. The south pins
are on M5, which the macros leave free.

Placement
~~~~~~~~~

The chain segments form a band about 20 um deep along the north edge, in pin
order, with each MISR inside it under its own 64 chains. The band's datapath is
about 2,000 um2, so it fills about a third of the band, which leaves room for
the hold buffers of the return inputs. The mask sequencer, run control and PRPG
sit in the middle, under the handshake pins and next to the schedule macros.
The packet engine and the FIFOs sit at the west end above mask 0. The signature
compare sits between the golden macros and the band.

Power grid
~~~~~~~~~~

Signals route on M1 to M7, and power uses M8 and M9 as well. M8 runs
horizontally like the cell rails and the macros' M4 supply pins, so a stack from
a rail to M8 would form only where a strap happens to lie on the rail (finding
R7 of the design review). The grid is therefore built as follows.

- The standard-cell rails on M1 and M2 are joined to vertical M5 straps of
  0.12 um, one under each M9 strap and of the same net.
- Horizontal M8 straps cross the M5 and M9 straps and are joined to both, so
  the current climbs from M5 to M9 at each crossing.
- The macros' M4 supply pins reach M9 through stacks in a macro grid, with few
  stack columns over the golden macros.
- The block's supply pins are the M9 straps.

The rails are not stacked straight to M9. Such a stack has pads as wide as the
1.6 um strap on every layer from M3 to M8 at each rail, which closes the
columns under the straps to vertical routing.

Every row segment in a channel, and every schedule macro, must get at least one
VDD and one VSS strap. With the two nets alternating at half the pitch, this
holds for any offset when the pitch of each net is at most the narrowest of
these widths (the schedule macro's 8.36 um) less one strap width.

The static IR drop is limited to 3% of the supply on each rail, at the
workload's power with 3 mW added for each active SRAM. At the typical corner
(0.7 V) that is 21 mV on VDD and on VSS, and the 14 macros add 42 mW.

Clock tree
~~~~~~~~~~

The core clock enters at the middle of the south edge, on the seam between
mask 3 and mask 4, and climbs over the macros to the logic. The tree is built
with the platform's wire estimate replaced by that of M5, on which it runs. The 2,050
port registers at the north edge form the largest group of sinks, and
sign-off holds the clock arrival at port registers close to its mean, so the
tree is balanced along the band. The SRAM clock pins lie at the bottom of the
channels, far from any register, and are hung on the register tree after it is
built, so their long stubs do not skew it. The stub delay of a mask macro's
clock comes out of the mask-load budget below. Clock gates are placed at their
registers. The fabric clock enters on the west edge and serves only the fabric
side of the FIFOs.

Timing budgets
--------------

At SS, 0.63 V, 100 C, with 5% OCV derate on cells and nets, and hold also at
FF. Port budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - Core register to register
     - 1,078 ps, about 1,027 ps before derate
     - 1,111 ps less 33 ps setup uncertainty, divided by the 1.05 late derate
   * - Chain drive flop to pin
     - 633 ps less clock to output
     - 1,111 - 445 - 33 ps
   * - Pin to chain return flop
     - 578 ps less setup
     - 1,111 - 500 - 33 ps
   * - Capture handshake, registered at the pins
     - 523 ps each way
     - 1,111 - 555 - 33 ps
   * - Fabric stream, registered at the pins
     - 1,175 ps each way
     - 2,500 - 1,250 - 75 ps
   * - Match flop to active mask clock gates
     - One cycle
     - Each of the eight match flops drives only its own segment's gates
   * - Mask SRAM to active mask flop
     - 838 ps less setup and the SRAM clock stub
     - 1,078 ps less 240 ps in the SRAM
   * - PRPG through phase shifter to drive flop
     - One cycle
     - Across the full width, about 170 um from the middle
   * - Clock-domain crossings
     - 1,111 ps maximum delay, no hold check
     - One core period
   * - Scan ports in ``shift``
     - 2.0 ns each way at 10 ns
     - A fifth of the period
   * - Hold
     - 8 ps uncertainty, and the SRAM inputs' own hold time
     - At SS and FF

Sign-off margins
----------------

The block's sign-off must leave room for the tile. These margins are the
specification's own, on top of the sign-off limits; a miss is listed as an
open item with its figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin
     - Reason
   * - Hold slack at FF
     - At least +5 ps, beyond the 8 ps hold uncertainty
     - Flat timing of the tile reads a block's own hold paths 4 to 6 ps worse
       than the block timed alone, as the kit's sign-off notes record for a
       flat top of about 160,000 cells.
   * - Setup slack at SS
     - At least +20 ps
     - The tile's own routing over the block and the SRAMs' typical-only
       views, which the 10% derate only estimates.
   * - Slew at every corner
     - At most 95% of the limit (304 ps against 320 ps)
     - Extraction in the tile, with its own wires over the block, can add a
       few percent to a long net's slew.

The flow repairs to tighter targets than these where its estimates are
known to move before sign-off: slew to 290 ps and fanout to 32 from
placement on, setup to +60 ps and hold to +20 ps after global route (+65 ps
on the scan inputs). The ECO stage works on the extracted parasitics: it
first swaps cells to LVT cells of the same size for +25 ps of setup (hold
kept at +5 ps), for 95% of the slew limit and for the port registers'
spread, and then repairs by buffers and a route only a class still under
the margins above, to +25 ps of setup, +8 ps of hold and 95% of the slew
limit. A clock leaf whose register clock pins are slower than 57 ps at TT
(95% of the 60 ps that sign-off allows there) has its buffer moved beside
its loads. Only that buffer's two nets are routed again, with every other
wire held, so the leaf keeps its depth and no other net changes.

Vt policy
---------

RVT is the first Vt. Flops, clock buffers and hold buffers are RVT, and LVT
serves the critical logic. The one exception is the ECO stage's swaps: a few
cells of any kind (clock buffers and flops included) on the worst setup
path, on a net near the slew limit or on the clock path of the latest port
register become the LVT cell of the same size, each named in the stage's
log, because that changes no wire of the routed design. No SLVT cell exists in the flow, because a build
step copies the ASAP7 platform outside the repository and removes every SLVT
cell from its LEF, Liberty and GDS lists, and the flow and sign-off use that
copy. At least 30% of the final cells must be RVT, for the idle controller's
leakage. A script over the final netlist reports the Vt mix.

Verification
------------

The reference model in ``model/`` takes a test description and computes the
drive bits, a tile response, the masked returns, the MISR signatures, the
golden words and the log, with the schedule error and the seed queue as
specified here. It is written from this document and the interface, before the
RTL.

The self-checking testbench drives the block only through its ports and is
written from the specification by someone other than the RTL's author. Its
tile model follows the clock controller contract cycle by cycle and checks every
shifted bit. Its runs cover a sustained workload, which measures the shift rate
(``FIGURE shift_gbps``, held to the specification's limit) and gives the activity for power,
unknown returns in phase 0, reseeding with late and early seeds, waits between
phases, each reset alone in mid-traffic with an access in the first cycle after
it, a response cut by a core reset, a late acknowledge after a core reset and an
abort mid-handshake, back-to-back and minimum-spacing windows, a schedule that
ends early, and cut-short and rewritten memory loads.

Sign-off is the installed ``signoff`` command with the configuration in
``signoff/``. CI runs its lock, design and bench checks, mutants from the first
passing testbench and coverage from RTL freeze, its early check on the placed
design, the flow through global placement, and a route of the committed LEF
abstract in a small top. ``make signoff`` rebuilds the
block from a clean checkout to GDS and runs the whole command. The project's
own scripts cover what the command does not measure: utilization, the Vt mix, a scan shift through every chain, a short
four-state reset simulation in which no control output is unknown, pin order,
macro orientation and routing layers.
