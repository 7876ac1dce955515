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

The 9 pins are the flops of one leaf net of the clock gate of
``segment[6].u_segment.group[3]``'s mask register, driven by a BUFx8. In an
openroad session of its own on sign-off's TT parasitics, swapping that buffer
to LVT took the worst pin from 64.6 to 62.4 ps, so the slew comes from the
wire and the leaf must be split. The ECO stage's own split needs
``ECO_ROUTE=1``, whose route walked the whole die on this design. The fix
still to be made is a scripted ECO that splits the leaf and routes only the
changed nets with every other wire held, as the hold ECO does.

A second build of the same commit in a fresh clone with an empty build
folder was started at 02:33 UTC. Its synthesized netlist, placed and clock
tree databases equal this build's byte for byte, and its global route gave
the same guides byte for byte and the same slack before and after the
repair. Its 5_1_grt.odb differs in some bytes from this build's, which was
not traced. It had not finished when this record was written.
