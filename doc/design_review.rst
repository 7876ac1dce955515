Design review of lbist_ctrl
===========================

Before any design work, reviewers who had no part in the plan and were given
only the requirements and the plan worked concrete cases through it step by
step, and each finding below was fixed in the plan before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With P = 1 and L = 100, the first phase unloads 102,400 bits of whatever
       the tile held before the run (unknown in simulation) into MISRs that are
       never cleared. No schedule entry can name that pattern, so every golden
       compare fails.
     - serious
     - Phase 0 only loads. The start packet clears the MISRs, and they take
       their first bits in phase 1.
     - Every run: the tile model drives random data on ``chain_return``
       whenever the MISRs must not take it, phase 0 included, and
       ``workload`` and ``registers`` check the signatures
   * - R2
     - With 64 one-pattern intervals and L = 16, a seed written by the fabric
       (three words and the FIFO crossing) reaches the PRPG before or after the
       interval boundary depending on the phase of the two clocks, so the
       signatures change from run to run. A seed written as two halves can also
       be loaded torn.
     - serious
     - A queue of two whole seeds with valid bits. The PRPG takes the head
       between phases at the drive-side start of each interval, and the run
       waits between phases, never inside one, while the queue is empty.
       ``STATUS`` shows the queue and both interval numbers.
     - ``reseed``, with one-pattern intervals and seeds written early and late
   * - R3
     - If ``capture_req`` is held low for the golden compare, the tile goes on
       shifting until it sees the request. At an interval end with L = 200, a
       three-cycle compare moves the next pattern by three or four bits, and
       every later golden word fails.
     - serious
     - A cycle-exact tile contract. The request rises at the last shift edge
       of a phase and never later, and every wait is made by holding it high
       after the acknowledge.
     - ``reseed``, with interval ends, compares and an empty seed queue, and
       every interval end of ``workload``. The tile model checks every shifted
       bit and the count of shift edges in each phase.
   * - R4
     - A core reset shorter than the pointer round trip (about 10 ns) is
       released while the old write pointer is still seen, so words already
       taken, a start packet for instance, are decoded again. A one-cycle reset
       may also be missed by the other domain.
     - serious
     - Each reset is sent to the other domain as a request held until
       acknowledged. Both sides of both FIFOs stay in reset, with ready and
       valid low, until both domains have left reset and the zeroed pointers
       have crossed. The receive port stops within three fabric cycles of a
       core reset, and the interface states that bound.
     - ``core_reset`` and ``fabric_reset``, with the shortest resets (one
       core cycle, three fabric cycles) and long resets of each domain alone
       in mid-packet, then an access in the first cycle after the reset
   * - R5
     - A core reset after five of sixteen signature words empties the transmit
       FIFO, and the next response is appended to the cut packet, which the
       fabric reads as one packet.
     - serious
     - The fabric side of the transmit FIFO tracks an open packet and closes
       it with one RESET word with ``fabric_tx_last`` set.
     - ``core_reset``, with transmit back-pressure and a core reset in
       mid-response
   * - R6
     - A request dropped by a core reset is answered late, and that
       acknowledge is taken for the first request of the next run, so pattern
       0 is captured out of turn.
     - serious
     - After a core reset no request is raised until ``capture_ack`` has been
       low for ``CAPTURE_ACK_MAX`` cycles. Abort finishes a handshake in
       progress before it stops the run.
     - ``core_reset``, with a late acknowledge after a core reset, and
       ``busy``, with an abort in mid-handshake, each followed by a good run
   * - R7
     - M8 runs horizontally, like the cell rails and the SRAMs' M4 supply
       pins, so a stack from M1 or M2 to M8 forms only where a strap happens to
       lie over a rail. With 1.6 um straps at a 10.8 um pitch, about 85% of the
       rows float.
     - serious
     - Rails and macro supply pins stack up to vertical M9 straps, and M8
       straps cross M9. The M9 pitch gives every row segment in a channel and
       every schedule macro a VDD and a VSS strap.
     - ``check_power_grid`` in the CI flow run, and the grid and ir checks of
       sign-off
   * - R8
     - The end of a window cannot clear the active mask, because the flops
       would reload from an SRAM output that is unknown or still holds the
       window's word. Chains stay blocked, or unknown bits enter the MISRs, for
       the rest of the unload.
     - minor
     - A replicated window-open flop in each segment, ANDed into every block
       bit.
     - ``windows``, with a gap between two windows and a window that ends at
       the last cycle
   * - R9
     - The schedule has no end. After its last group the sequencer reads
       unwritten entries, which hold random data, and applies a random window
       or raises a schedule error on a good tile.
     - minor
     - A ``SCHEDULE_LENGTH`` register, and no read at or beyond it.
     - ``schedule``, with a partly written schedule and a run longer than its
       last group
   * - R10
     - A mask or golden load cut short by a wrong length or a reset leaves some
       macros written and others not, while the error response suggests that
       the packet was dropped.
     - minor
     - The interface states that the addressed word is then undefined and must
       be written again.
     - ``length``, with a short mask load, its error response and a rewrite
   * - R11
     - The FIFO data words were not listed as crossings, so they would be timed
       as synchronous paths between the 2.5 ns and 1.111 ns clocks and be
       missing from the crossings check.
     - minor
     - The data words are qualified crossings, with the same maximum delay and
       hold false path as the pointers.
     - The crossings and constrained checks of sign-off
   * - R12
     - The 50% starting utilization was computed with buffers that do not exist
       at the first placement, and with Liberty areas in place of the LEF
       footprints (17,765 against 18,162 um2). At 345 x 138 um it comes out near
       46%.
     - minor
     - A core of about 334 x 131 um, with the height set again from the first
       synthesis, and utilization read at the first global placement.
     - The CI floorplan check of utilization at global placement
   * - R13
     - A channel between a golden and a mask macro cannot carry the pins of
       both north on its own vertical tracks, and must also hold their hold
       buffers.
     - minor
     - The golden pins escape over the macros on M5 to M7, the macro grid keeps
       few stacks there, and soft blockages keep other logic out of the lower
       part of each channel.
     - The global-route overflow and congestion map of the first routed run
   * - R14
     - The kit's models of ``fakeram_256x128`` and ``fakeram7_256x32`` OR a
       write into the old word, so a rewritten mask word or schedule entry
       would read back as the OR of old and new. ``fakeram7_64x256`` has no
       model at all.
     - minor
     - The project's own models of all three macros, with full-word writes and
       an output that is unknown in every cycle that does not follow a read.
     - The rewrites of memory entries in ``registers``

Second review
-------------

A second reading of the plan against the requirements gave five more cases.
Each was turned into a bench run and run on the RTL of the time, and the
design was changed where the run failed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - A seed write that finds the queue full waits in the receive FIFO. After
       an abort with two seeds queued, or with three seeds written before the
       first start, nothing frees a place, so the start and every later packet
       wait forever. In a reseeding run an abort behind a waiting seed waits up
       to a whole interval.
     - serious
     - A seed write to a full queue gets FULL at once, in a run or not, and
       the abort of a run empties the queue.
     - ``seed_queue`` (failed on the earlier RTL, passes now), ``registers``
   * - R16
     - The tile drops ``capture_ack`` and starts shifting at once. If the mask
       of unload bit 1 were loaded from the fall of the acknowledge, it would
       come one edge late and an unknown bit would enter a MISR.
     - serious
     - None needed. The return, mask and drive flops all follow the run
       control's release, not the acknowledge. The specification now gives
       the alignment edge by edge. The case as written (windows 0 to 0 and
       1 to 5) breaks the minimum window spacing and is a schedule error.
     - ``handshake`` with a tile that acknowledges at the first edge and
       windows that open or close at unload bits 0 and 1
   * - R17
     - After a core reset in mid-handshake, a tile that answers the dropped
       request late stops in the middle of phase 0 of the next run, or shifts
       on past it, and pattern 0 is wrong.
     - serious
     - Phase 0, not only the request, waits until ``capture_ack`` has been
       low for 64 cycles. The guard counted the reset value of its sample
       flop as one of the 64, and now counts only real samples.
     - ``handshake`` (acknowledges 50 and 63 cycles late) and ``core_reset``
   * - R18
     - A core reset alone leaves the fabric's sender in mid-packet. The rest of
       the packet arrives after the reset and is decoded as a new packet, which
       can start a run or write a register.
     - serious
     - A filter on the fabric side tracks whether the last accepted word
       lacked ``last``. Only a fabric reset clears it. After a core reset with
       a packet open, the words up to and including the next ``last`` are
       discarded.
     - ``packet_resets`` and ``core_reset`` (both failed on the earlier RTL)
   * - R19
     - A fabric reset leaves the packet engine in mid-packet, so the next
       packet's header is taken as payload, and a half-sent response goes on
       after the reset.
     - serious
     - A fabric reset returns the request decoder and the response sender to
       idle and keeps the run and the registers. A request already taken in
       full is still carried out, with its response dropped.
     - ``packet_resets``. A response sender left busy is not seen at the
       ports, because the FIFO reset lasts until it has finished.


Cases found in the laid-out design
----------------------------------

Five more cases were found by working the laid-out RTL through step by step.
Each was turned into a test that failed on the RTL of the time. The RTL was
changed and laid out again for R20 and R21, R22 and R24 were mended by ECOs of
the laid-out block with their RTL patches, and R23 by the shortest fabric
reset that the interface allows.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - L = 1, P = 6, a tile that raises ``capture_ack`` 20 edges after the
       request, and an abort that reaches the run control in the cycle after
       phase 3 is released. The pin-stage request, armed flag and sampled
       acknowledge still belong to phase 2's handshake, so the acknowledge is
       taken for phase 3. ``capture_req`` is high before one edge only and
       falls with no acknowledge, and a tile that finishes that capture late
       meets the next run's phase 0.
     - serious
     - An acknowledge counts only once the pin stage has caught up with the
       current gap, for the abort and the release alike.
     - ``handshake`` and ``abort_sweep`` (abort swept over 48 cycles at
       L = 1, 2 and 5, with a pin monitor), both failing on the earlier RTL
   * - R21
     - ``fabric_rst_n`` falls tens of picoseconds before a ``fabric_clk`` edge
       at which the fabric offers a word. The cleared synchronizer output
       opened the receive FIFO's write side, so that edge could leave the
       write pointer half updated (0111 to 1111). The core side then reads
       eight more words than were written and carries out a stale START or
       ABORT. The transmit slot and the discard flag were exposed the same
       way.
     - serious
     - The cleared output feeds only the synchronizer after it. Pointers,
       storage write enables, the transmit slot, the discard flag and, since
       R22, the two port pins move on the synchronous fabric reset. The reset
       crossing entry of the sign-off configuration names only the
       synchronizers' own flops.
     - ``fabric_reset_edge`` in ``tb/run.sh`` (every split that the fall can
       leave, forced inside the design, so outside the sign-off bench), and
       the reset-domain check in ``make checks`` and CI, both failing on the
       earlier RTL
   * - R22
     - A run is in progress and the fabric offers a one-word ABORT just after
       a ``fabric_clk`` edge. ``fabric_rst_n`` falls before the next edge, and
       the sender, reset synchronously, holds the word one or two more edges
       and drops it. ``fabric_rx_ready`` fell with ``fabric_rst_n``, so the
       word never moved, but the receive FIFO still took it at the first
       edge and the run was aborted. A START offered the same way to an idle
       controller started a run, and a sender that is not reset had its word
       carried out twice.
     - serious
     - ``fabric_rx_ready`` and ``fabric_tx_valid`` close on the synchronous
       fabric reset together with the port logic behind them, two or three
       edges after the fall, so a word moves exactly when the port takes it.
     - ``fabric_reset`` in the sign-off bench (offers at three offsets of the
       fall, held one or two edges, to a run and to an idle controller, and a
       sender that is not reset), failing on the RTL before the ECO, and the
       reset-domain check, which lets ``fabric_rst_n`` reach no output
   * - R23
     - ``fabric_rst_n`` is low for one ``fabric_clk`` cycle, and the fabric
       offers a one-word register read from the first cycle after it. The
       port closes only two or three edges after the fall, so the read moves
       after the reset has ended and is then emptied with the receive FIFO,
       and it is never answered. With responses waiting, a word of a response
       that the reset abandoned moves after ``fabric_rst_n`` rises, and the
       fabric frames the responses after it wrongly.
     - serious
     - The interface requires ``fabric_rst_n`` low for at least three
       ``fabric_clk`` cycles, which covers the port's close at every phase of
       the fall, so the fabric leaves its reset with both pins low. The bench
       drives no shorter fabric reset and fails on one.
     - ``fabric_reset`` in the sign-off bench (three-cycle resets at five
       phases of the fall, a register read offered as ``fabric_rst_n`` rises,
       with the controller idle and with two-word responses at the transmit
       port), and ``make bench-reset-length-bad``, in which the same trials
       with one-cycle resets fail on the RTL after the ECO
   * - R24
     - A run with no reseed (L = 18, P = 2) has taken its seed, and the fabric
       queues one seed for the next run. A one-word ABORT reaches the run
       control in the run's last shift cycle, or while the run waits for its
       last compare. The run ends done, but the abort request had already
       emptied the seed queue, so ``STATUS`` reads done with no seed. A fabric
       that takes the abort as having changed nothing starts its next run
       without the seed that it queued, and the run waits or takes a later
       seed in its place.
     - serious
     - The seed queue is emptied by the run control's stop, at the edge that
       sets ``aborted``, not by the abort request. An abort that finds the run
       done leaves the queue as it was.
     - ``seed_queue`` in the sign-off bench and ``abort_end`` in
       ``tb/run.sh``, which run the same sweep: an abort at each core cycle
       from 15 cycles before the run's last shift edge to 6 after it, each
       followed by a read of ``STATUS`` that must show one of the two
       outcomes, and both outcomes met. Both fail on the RTL before the ECO
