Shortest fabric reset
=====================

A fabric reset of one or two ``fabric_clk`` cycles could end before the
fabric port closed (design review row R23). The interface now requires
``fabric_rst_n`` low for at least three ``fabric_clk`` cycles. The layout is
unchanged, and the bench drives no shorter fabric reset.

The case
--------

The port learns of a fabric reset through its reset synchronizer, so
``fabric_rx_ready`` and ``fabric_tx_valid`` stay high at the first two
``fabric_clk`` edges after ``fabric_rst_n`` falls, or the first three if the
first edge comes too close to the fall, and the FIFOs are emptied one edge
later. A fabric whose reset had already ended exchanged words with the port
at those edges. A register read offered as ``fabric_rst_n`` rose moved and
was emptied with the receive FIFO, so it was never answered, and with
responses waiting at the transmit port a word of an abandoned response moved
after the rise.

Why a minimum length
--------------------

The port could close earlier only on the asynchronous clear of the reset
synchronizer, the edge that rows R21 and R22 took off the port logic and the
pins, since a clock edge just after it leaves the fabric and the port unsure
whether a word moved. Keeping words that move after the rise would need the
port to know when the reset ended, which it learns through the same
synchronizer two edges late. A reset of three cycles ends after the last edge
at which a pin can be high, at every phase of the fall, and needs no new
layout, so the interface takes that minimum.

Tests
-----

The ``fabric_reset`` run of the sign-off bench gained ten trials of the
shortest reset: ``fabric_rst_n`` falls 0.10, 0.60, 1.25, 1.90 or 2.40 ns
after a ``fabric_clk`` edge and rises three cycles later, and the fabric
offers a one-word read of ``INTERVAL_LENGTH`` as it rises and holds it until
it moves. Each fall is tried with the controller idle and with four two-word
STATUS responses held back and then taken at random, one of them at the port
at the fall. The read must be answered with the value written before, and the
first response word that moves after the rise must be its header. The bench
also fails on any fabric reset shorter than three cycles, and its other
fabric resets of one or two cycles became three-cycle resets. ``tb/run.sh``
takes ``+fabric_reset_cycles=N`` through ``BENCH_PLUSARGS`` to drive the
shortest resets with N cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``tb/run.sh``, frozen RTL and the new bench
     - 14 of 14 pass
   * - ``tb/run.sh``, patched copy (``make bench``)
     - 14 of 14 pass
   * - ``fabric_reset``, patched copy, one-cycle resets
       (``make bench-reset-length-bad``)
     - FAIL, 43 errors: all ten reads lost (``1-cycle fabric reset 0.10 ns
       after an edge: the read offered as fabric_rst_n rose was not answered
       in 2000 fabric cycles``), in four of the five trials with responses
       waiting the data word of an abandoned STATUS response first after the
       rise (``the first response word after fabric_rst_n rose is
       10000000000000010, not the header 00000000000000302``), and the length
       check on every short reset
   * - ``fabric_reset``, patched copy, two-cycle resets
     - FAIL, 29 errors, all from the length check. The ten trials pass

The two-cycle run shows the limit of the bench. In simulation the first edge
after the fall always sees it, so two cycles suffice there. The third cycle
covers a first edge that comes too close to the fall for the synchronizer,
which no simulation here shows, and it rests on the synchronizer's structure
alone.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` of commit 3aea204 ran in the build
folder of the frozen layout, whose flow and ECO databases it found up to
date. It made the views again (22:21 to 22:51 UTC), equal to the committed
ones byte for byte, synthesized the patched copy and signed off (22:53 to
23:24 UTC)::

   PASS  bench        16 of 16 items passed, 207 s
   PASS  mutants      2 of 2 items passed, 1718 s
   SIGNOFF PASS lbist_ctrl_port_close: 30 passed; not applicable: antenna, levels, faults, record

The 17 figures written to ``runs/signoff.csv`` equal the recorded ones, and
29 of 30 and 19 of 20 mutants were caught, with the same two survivors as
before. ``make checks`` printed ``checks: PASS``.

``make views-compare`` then found 3,471 figures at SS and 26,182 at FF out
of bounds, its tables equal byte for byte to those of the clean run of commit
3e0c270 (run record "ECO of the fabric pins and the timing models' loads"),
``views-compare-bad``, ``views-table-bad`` and ``views-load-bad`` passed,
and the run ended at 00:55 UTC with ``views-compare: OPEN`` and exit status
0.

CI (``.ci/run`` in a fresh clone of commit 3aea204 with an empty HOME) passed
in 15 min 33 s, ``make bench-reset-length-bad`` among its steps.
