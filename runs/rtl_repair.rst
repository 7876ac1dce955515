RTL repair of the capture handshake and the fabric reset
========================================================

Two defects were found in the laid-out RTL by working cases through it
(design review rows R20 and R21). Both were repaired in one change of the
RTL and the sign-off configuration (commit 940854f), and the block was laid
out again by the unchanged flow.

Abort after a one-cycle phase
-----------------------------

With L = 1, the pin stage of ``run_control`` (``capture_req``, ``armed`` and
the sampled acknowledge) runs two cycles behind the lead state. In the first
cycle of the gap after phase 3 it still showed phase 2's finished handshake,
so ``acknowledged`` was true. The release of the next phase skipped that
cycle through its ``~sequencer_setup`` term, but the abort branch of the gap
did not, and an abort that arrived in that cycle stopped the run at once.
``capture_req`` then rose for one edge and fell with no acknowledge.

The fix puts ``gap_delayed`` into ``acknowledged`` itself, so an acknowledge
counts only once the pin stage has caught up with the current gap. For
L of 2 or more the term is always true when the other three are, so no
other cycle changes.

Fabric reset edge
-----------------

``fabric_rst_n`` clears ``u_fabric_port_reset`` at once, and its output went
straight into the receive FIFO's ``write_open``, the transmit slot's
``port_open`` and, through ``fabric_rx_ready``, the discard filter. An edge of
``fabric_rst_n`` just before a ``fabric_clk`` edge could therefore change the
D input of the write pointer, the storage enables and the slot flags inside
their setup window. The constraints timed the port as a synchronous input,
and the sign-off crossing check does not follow a reset through an
asynchronous clear, so neither saw it.

The cleared output now gates only the two pins. The FIFO, the slot and the
filter take ``~fabric_rst``, the output of the synchronizer that follows. The
price is that the port logic keeps moving words for the two or three
``fabric_clk`` edges that the synchronizer takes, while the pins are already
closed, and the interface says so.

Tests before and after
----------------------

Both tests were written from the interface and run with ``tb/run.sh`` on the
RTL before the repair and on the repaired RTL.

.. list-table::
   :header-rows: 1

   * - Test
     - RTL before the repair
     - Repaired RTL
   * - ``handshake`` (with the abort sweep)
     - FAIL, 21 errors: ``capture_req fell with no capture_ack raised for
       its request`` (L = 1, abort 16 cycles after phase 2's request)
     - PASS
   * - ``abort_sweep`` (the sweep alone, ``tb/run.sh`` only)
     - FAIL, 21 errors
     - PASS
   * - ``fabric_reset_edge`` (``tb/run.sh`` only)
     - FAIL, 55,451 errors in 38 of 62 forced cases: ``the core side took
       receive word 10000000000000009 after the reset edge``
     - PASS, 2 cases (the synchronizer's two resolutions)
   * - ``checks/reset_domain.tcl``
     - FAIL, 14 endpoints through
       ``u_reset_control.u_fabric_port_reset.released``
     - PASS

``fabric_reset_edge`` runs a second controller beside the first whose
``fabric_rst_n`` falls 30 ps after the edge instead of 30 ps before it. Every
``fabric_clk`` flop that differs between the two after the edge can be caught
half way, and the test forces each split value of each such field. On the
earlier RTL that was the write pointer, its Gray copy, storage word 7, the
discard flag, the transmit read pointer and slot data. On the repaired RTL it
is only the synchronizer's first stage.

The sign-off function checks ran on commit 5a7fab7 (``signoff run --only
lock,design,bench,mutants,coverage``): 5 passed. The mutant draw keeps its
two survivors, ``~ack_sampled`` inverted in ``armed`` and
``core_releasing`` stuck at 1.

What was not checked
--------------------

- ``fabric_reset_edge`` forces names inside the design, so it stays out of
  the sign-off bench. Sign-off's bench, gate-level runs, coverage and mutants
  do not see that hazard.
- The split cases take one field at a time from one pointer transition
  (0111 to 1000), not every combination of fields.
- A one-word request offered at the edge after ``fabric_rst_n`` falls is still
  taken and carried out although ``fabric_rx_ready`` is low at the pin. A
  trial with an ABORT there stopped the run. The interface states it, section
  "Resets". Closing it would need the pins and the port logic to close on the
  same edge.

Layout and sign-off
-------------------

The flow ran unchanged in an empty build folder on the flow inputs of commit
940854f, at 14 threads (``make eco``, 2026-12-24 00:11 to 04:01 UTC). Other
jobs shared the machine for most of it, so the times below are long. The
stages read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Notes
   * - Clock tree, after repair
     - +64.8 ps
     - +8.5 ps
     -
   * - Global route, before its repair
     - -74.5 ps
     - -43.8 ps
     - no overflow
   * - Global route, after its repair
     - +59.4 ps
     - +20.0 ps
     - 4,375 s in the repair
   * - Detailed route
     -
     -
     - 0 violations after 5,584 s
   * - ECO stage, before its swaps
     - +34.7 ps
     - +7.0 ps
     - 24 pins over 304 ps, port registers within 50.1 ps
   * - ECO stage, after 11 LVT swaps
     - +34.7 ps
     - +7.0 ps
     - 0 pins over 304 ps, port registers within 44.0 ps

The ECO stage then logged::

   [INFO FLW-0722] Left after the swaps: clock pin slew
   [WARNING FLW-0727] No route (ECO_ROUTE=0): after 11 swaps to LVT, clock pin slew stays for sign-off to judge

Hold at FF met the specification's +5 ps margin on the routed database, so
``make signoff`` no longer runs the hold ECO.

``make views``, ``make views-commit`` and ``signoff run
signoff/lbist_ctrl.toml -D variant=eco --record`` followed in the same build
folder (04:01 to 05:12 UTC). The LEF abstract came out equal to the committed
one, and the six models changed. Sign-off printed::

   FAIL  clocks       14 of 16 items passed, 2256 s
           fail slew/func/TT: 64.623 ps (at most 60), segment[6].u_segment.group[3].mask_bits[14]$_DFF_P_/CLK; 9 of 7940 pins over
           fail slew/shift/TT: 64.623 ps (at most 60), segment[6].u_segment.group[3].mask_bits[14]$_DFF_P_/CLK; 9 of 7940 pins over
   SIGNOFF FAIL lbist_ctrl (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Every other check passed, crossings among them with the reset entry limited
to the synchronizers' own flops. ``make checks`` ran on the same database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier layout (release 1.0, hold ECO)
     - Present layout
   * - Setup at SS
     - +39.4 ps
     - +34.7 ps
   * - Hold at FF, TT, SS
     - +5.2, +6.5, +6.9 ps
     - +7.0, +12.5, +8.9 ps
   * - Port skew at SS
     - 47.2 ps
     - 44.0 ps
   * - Clock pin slew at TT
     - 41.6 ps
     - 64.6 ps
   * - Worst slew at SS
     - 275.5 ps
     - 275.4 ps
   * - IR drop, VDD and VSS
     - 1.14%, 1.23%
     - 1.15%, 1.09%
   * - Power
     - 104.9 mW
     - 104.7 mW
   * - Cell area (sign-off)
     - 6,823 um2
     - 6,782 um2

Clock leaf at TT
----------------

The 9 pins are the flops of one leaf net of the clock gate of
``segment[6].u_segment.group[3]``'s mask register. Its buffer
(``clkbuf_1_1__f_segment[6].u_segment.group[3].u_mask_gate.gated_clk``, a
BUFx8) was placed at x = 256.7 um beside the gate's other two buffers, while
the 9 flops sit together at x = 277 um, so the leaf ran about 20 um of wire.
Swapping that buffer to LVT, in an openroad session of its own on sign-off's
TT parasitics, took the worst pin from 64.6 to 62.4 ps only. The ECO stage's
split of slow leaves needed ``ECO_ROUTE=1``, whose route walked the whole die.

We now read the register clock pins at TT in the ECO stage, in one timing
session a mode on the routed database and the flow's extracted parasitics
(``flow/scripts/eco_clock_timing.tcl``). On this layout that session gave
64.6 ps on the same 9 pins, as sign-off did. A leaf with pins over 57 ps
(95% of 60) has its buffer moved to the middle of its loads, the buffer alone
is legalized, and its input and output nets are routed with every other wire
held (``flow/scripts/eco_clock_leaves.tcl`` and ``eco_route.tcl``). The leaf
keeps its depth and its cell. The first run of the step, on the build folder
of this layout (06:00 to 06:33 UTC), logged::

   [INFO FLW-0760] Clock net clknet_1_1__leaf_segment\[6\].u_segment.group\[3\].u_mask_gate.gated_clk:
     clkbuf_1_1__f_segment\[6\].u_segment.group\[3\].u_mask_gate.gated_clk moved from (256.72, 67.23)
     to its 9 loads at (277.25, 68.17)
   [INFO FLW-0741] Routing 2 changed nets, every other wire held
   [INFO FLW-0743] Routed 2 nets in 147.7 s (markers by pass 4, 1, 1, 1, 0), every other net's wires unchanged

and the same TT session on the ECO's final database listed 0 of 7,954
register clock pins over 57 ps. ``make views`` and ``signoff run
signoff/lbist_ctrl.toml -D variant=eco --record`` on that database
(07:05 to 07:49 UTC) gave::

   PASS  slew/func/TT: 47.098 ps (at most 60), u_mask_sequencer.mask_address[6]$_DFFE_PP_/CLK; 0 of 7940 pins over
   FAIL  clocks       16 of 17 items passed, 2388 s
           fail pending/slew/*/TT: nothing fails under the pending row lbist_ctrl:clocks:slew/*/TT: remove the row
   SIGNOFF FAIL lbist_ctrl (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

The only failure was the pending row of the miss itself, which was then
removed. Every recorded figure but the wire length stayed as it was.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the move
     - After the move
   * - Clock pin slew at TT
     - 64.6 ps (9 pins over 60)
     - 47.1 ps (0 over)
   * - Setup at SS
     - +34.7 ps
     - +34.7 ps
   * - Hold at FF, TT, SS
     - +7.0, +12.5, +8.9 ps
     - +7.0, +12.5, +8.9 ps
   * - Port skew at SS, TT, FF
     - 44.0, 32.1, 28.5 ps
     - 44.0, 32.1, 28.5 ps
   * - Wire length
     - 706,814 um
     - 706,779 um

The timing models made from the moved layout differ from the earlier ones in
143 to 157 lines a model. The chain of ``scan_out[23]`` ends on a flop of
that leaf, whose clock now arrives later, since the buffer's input net grew
by about 20 um. Its clock to output became up to 4.1 ps later at SS (0.57%).
Everything else moved by 0.04 ps at most. Sign-off's rebuilt check would have
passed the earlier models (within 1%), but with them the tile would have
timed ``scan_out[23]`` 4 ps too early, so the new models were committed.

Clean run
---------

A second build was started in a fresh clone of commit 5a7fab7 with an empty
build folder (2026-12-24 02:33 UTC). Commit 5a7fab7 has the flow inputs of
940854f. Its synthesized netlist, placed and clock tree databases equal the
first build's byte for byte, and its global route gave the same guides byte
for byte and the same slack before and after the repair. The flow was
stopped in detailed route and was restarted from its global route database
with ``make final`` (05:53 to 08:03 UTC, 14 threads, on a machine shared
with the runs above). Its routed DEF and netlist equal the first build's
byte for byte.

The clone was then brought to commit 8e7d729 with ``git pull`` and ``make
signoff`` ran in it (08:04 to 10:11 UTC), with nothing edited in the clone.
Only the ECO stage, the views, sign-off and the checks ran again, since no
input of the earlier stages had changed. The ECO stage moved the same buffer
to the same site and routed its 2 nets with 0 markers in 134.7 s, and its
DEF and netlist equal the first build's. The six models and the LEF abstract
that ``make views`` wrote equal the committed ones byte for byte. Sign-off
printed::

   PASS  clocks       16 of 16 items passed, 1727 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lbist_ctrl: 29 passed; not applicable: lock, frozen, antenna, levels, faults

and ``make checks`` printed ``checks: PASS``. The lock is not applicable in
a clone outside the project folder; in the project folder it passes.

``make views-compare`` then failed, and so ``make signoff`` ended with an
error::

   views_compare_table: 211732 figures outside the bounds (better by 1 ps, worse by 10 ps) or missing
   views_compare_table: 219274 figures outside the bounds (better by 1 ps, worse by 10 ps) or missing

Every miss of more than 7 ps is ``chain_drive``'s. Its model reads better
than the block by up to 42.2 ps of setup and 231.0 ps of output transition
at SS (20.9 and 103.6 ps at FF). Every other group stays within 2.64 ps
better at SS and 3.57 ps at FF, and 7.00 ps worse, the same kind of miss
between load points as on the earlier layout. The ``chain_drive`` tables are wrong because of how the block was
timed for them. ``make views`` times the block at the table points in four
sessions, each of which sets the load on every output and reads the SPEF
again for each load. Some outputs do not follow the load. At SS, 48 of
1,119 outputs have a late rise transition that does not grow with the load,
and ``chain_drive[672]`` reads a clock to output of 647.19 ps at 1.44 fF and
again at 11.52, 34.56, 57.6 and 80.64 fF, with four values over the 18
loads. The step
checks only the first output (``chain_drive[0]``), which does follow the
load. The same fault is in the models committed at 7beafbf. It was not
mended here. Sign-off's rebuilt check passes because it only compares the
committed models with new ones made the same way.
