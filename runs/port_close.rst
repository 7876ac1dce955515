ECO of the fabric pins and the timing models' loads
===================================================

Two faults of the signed-off block were mended in one change: a word offered
as ``fabric_rst_n`` falls was taken although ``fabric_rx_ready`` had already
refused it (design review row R22), and the timing models of ``chain_drive``
carried the figures of wrong loads. The first needed the RTL, so the block
was mended by an ECO with its RTL patch on the signed-off database of the
frozen RTL. The second needed only the view steps.

Word offered as the fabric reset falls
--------------------------------------

``fabric_rx_ready`` and ``fabric_tx_valid`` were closed by gates from the
asynchronously cleared output of the fabric port's reset synchronizer, so
they fell with ``fabric_rst_n``. The receive FIFO's write side and the
transmit slot moved on the synchronous fabric reset, which comes two or
three ``fabric_clk`` edges later. At those edges the FIFO took a word that
the pin had refused. A one-word ABORT offered just before the fall was
carried out although it never moved, a START offered to an idle controller
started a run, and a sender that kept its word valid through the reset had
it carried out twice, since the word moved again when the pin reopened.

The pins now close on the synchronous fabric reset together with the port
logic behind them: ``fabric_rx_ready`` is the FIFO's write ready and
``fabric_tx_valid`` the slot's valid. The cleared synchronizer output feeds
only the synchronizer after it. A word offered at the first two edges after
the fall moves, and is a transfer like any other.

We could not keep the pins falling at once. Whether a word moved at an edge
must be known to the fabric and to the port logic alike, and an edge of
``fabric_rst_n`` just before a clock edge leaves the port logic unsure unless
it samples the pin through a synchronizer, which is the later close that the
patch gives.

The ECO
-------

The RTL stays frozen at commit 940854f, and ``make`` rebuilds its database.
``eco/port_close.patch`` holds the RTL change and the bench cases, and
``make port-close-src`` applies it to a copy in the build folder, which the
ECO's sign-off configuration reads. ``flow/scripts/eco_port_close.tcl``
edits the ECO variant's database: the AND2 in front of the
``fabric_rx_ready`` buffer goes, and the AND3 in front of the
``fabric_tx_valid`` buffer becomes an AND2 of its other two inputs. The five
changed nets were routed with every other wire held (``eco_route.tcl``)::

   [INFO FLW-0790] _46547_ (AND2x2_ASAP7_75t_R) removed, fabric_rx_ready buffered from _14682_
   [INFO FLW-0791] _46521_ (AND3x1_ASAP7_75t_R) replaced by port_close_fabric_tx_valid (AND2x2_ASAP7_75t_R) for fabric_tx_valid
   [INFO FLW-0792] port_close_fabric_tx_valid placed at 24138 114480, R0
   [INFO FLW-0742] Markers by pass: 21, 0
   [WARNING FLW-0752] Marker after reading the block again: Lef58EolKeepOut (net:_14714_) at (35.9370, 112.9500) - (35.9460, 112.9680) on Layer M2
   [INFO FLW-0743] Routed 5 nets in 183.0 s (markers by pass 21, 0), every other net's wires unchanged

The marker seen after reading the block again is of the kind that
``eco_route.tcl`` lists for a routed block read again, and sign-off's routing
check passed. The stage took 17 minutes with its final report and GDS, and the
final report read a worst setup slack of +34.72 ps, as before.

A first ``signoff run signoff/lbist_ctrl_port_close.toml -D
variant=port_close`` with the logic, layout and timing checks only
(2026-12-24, 29 minutes) passed structure, equiv, rtl, crossings, frozen
(cells added 1, removed 2, resized 0, moved 0, nets rerouted 6), placement,
routing, DRC, LVS, slack, clocks and electrical.

Tests before and after
----------------------

The bench cases were written from the interface's Resets table into the
``fabric_reset`` run of the sign-off bench, which already had the twelve runs
that sign-off allows. They drive the pins only: an ABORT offered to a run, or
a START offered to an idle controller with one seed queued, just after an
edge, with ``fabric_rst_n`` falling 0.20, 1.25 or 2.30 ns later, the sender
holding the word one or two more edges unless it moved, then the same offered
to a full port, at the first edge after the fall and after the pins have
closed, and a sender that is not reset. The bench records at the pins
whether the word moved. A word that did not move must have no effect, and one
that moved may be carried out once or dropped. ``fabric_rx_ready`` must be low
from the third edge after the fall (the fourth for the 2.30 ns fall).

.. list-table::
   :header-rows: 1

   * - Run
     - Frozen RTL
     - Patched RTL
   * - ``fabric_reset``
     - FAIL, 1,164 errors, for example ``ABORT offered right after an edge,
       sender holds it one edge, fall 0.20 ns after the edge: the ABORT never
       moved at the pins, yet the run was aborted`` and ``START offered right
       after an edge, sender not reset, fall 0.20 ns after the edge: the word
       moved once, after the reset, and was answered with status 1``
     - PASS
   * - the other 13 runs of ``tb/run.sh``
     - PASS
     - PASS
   * - reset-domain check
     - FAIL, ``fabric_rst_n reaches output fabric_rx_ready through
       u_reset_control.u_fabric_port_reset.released`` (and ``fabric_tx_valid``)
     - PASS

On the patched RTL a word offered just after the edge always moved at the
first edge after the fall and was carried out, and a word offered after the
pins had closed never moved. So the check for a moved word that is dropped
never ran.

Models that follow the load
---------------------------

The table sessions of ``make views`` set each output load and read the SPEF
again. ``read_spef`` makes OpenSTA find every delay afresh, but it does so
only up to the level of the first pin queried and is incremental from there,
following only delays that changed. An output buffer whose own input did not
change kept the delays of the earlier load. On the frozen layout that hit 48
``chain_drive`` outputs (``chain_drive[672]`` to ``[687]`` and ``[976]`` to
``[1007]``), whose tables then held the figures of the first load, up to
231 ps of transition too good at SS, and whose ``max_capacitance`` read 92.16
fF where the other outputs read about 40.

The sessions now call ``sta::find_delays`` after each new load, and fail
where any output's late clock to output or transition does not rise with
the load. ``make views-load-bad`` runs one SS session without the call, and it
stops at the second load with 4,476 figures of all 1,119 outputs unchanged.
The table sessions on the hand-off database logged, for example::

   views_compare: 196944 figures of 1119 outputs rose with the load (loads 1.44, 11.52, 34.56, 57.6, 80.64 fF)

The six models changed from 750 to 801 lines each. ``make views-compare``
on the hand-off database then read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Models before the mend (frozen layout, clean run)
     - Models of the hand-off database
   * - Figures out of bounds, SS and FF
     - 211,732 and 219,274
     - 3,471 and 26,182
   * - ``chain_drive``, most better, SS (timing, transition)
     - 42.2 ps, 231.0 ps
     - 1.44 ps, 2.63 ps
   * - ``chain_drive``, most better, FF (timing, transition)
     - 20.9 ps, 103.6 ps
     - 4.46 ps, 6.49 ps
   * - Other groups, most better, SS and FF
     - 2.64 ps, 3.57 ps
     - 2.24 ps (``fabric_tx_valid``), 3.57 ps (``fabric_tx_data``)
   * - Most worse
     - 7.00 ps
     - 8.67 ps (``chain_drive`` hold at FF)

Every figure out of bounds is an output transition or a late clock to
output of the model that is better than the block, almost all at points
halfway between two table loads, where the block's figure does not follow a
straight line between them. That miss was stated for the earlier models
(2.66 ps of transition and 1.46 ps of clock to output at SS, 6.90 and 4.52 at
FF), and is left to the deferred work on the models' range.

Sign-off
--------

``make views``, ``make views-commit`` and ``signoff run
signoff/lbist_ctrl_port_close.toml -D variant=port_close --record`` ran in
the build folder of the frozen layout (2026-12-24, views 16:52 to 17:23 UTC,
sign-off 17:23 to 18:09 UTC). Sign-off printed::

   SIGNOFF PASS lbist_ctrl_port_close: 30 passed; not applicable: antenna, levels, faults, record

Every figure is as on the frozen layout but the wire length (706,780 um).
``make checks`` and ``make checks-bad`` passed on the same database and the
patched RTL.

Clean run
---------

``make signoff`` of commit 3e0c270 ran in the clone of the earlier clean run
(run record "RTL repair of the capture handshake and the fabric reset",
section "Clean run"), whose build folder held that run's flow from an empty
folder, with nothing edited in the clone. Before it, at commit 73a94c7, the
clone ran ``make eco-port-close`` (16:22 to 16:43 UTC), whose DEF and netlist
equal the first build's byte for byte. ``make signoff`` started at 18:58 UTC,
made the views (to 19:19), synthesized the patched copy and signed off
(19:20 to 19:52)::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lbist_ctrl_port_close: 30 passed; not applicable: lock, antenna, levels, faults

``make checks`` printed ``checks: PASS``, and its seven views equal the
committed ones byte for byte. During its ``make views-compare`` the clone was
brought to commits 59f392c and 80fa3ed, which mend the bad inputs of
``views-compare-bad`` and change nothing that the run had read. Those bad
inputs had not run since release 1.3's models, because the comparison had
failed before them: the point model's 5 ps stayed inside the model's margin
over the block (0.12 ps better), the slope model stopped on the clock pins'
scalar insertion delays, and the table and the range check print only their
first 60 and 20 failures. ``make views-compare`` gave the same tables as the
first build, byte for byte, and the run ended at 21:04 UTC with exit status
0::

   views-compare-bad: PASS, chain_return 10.12 ps better in setup with one point 15 ps optimistic, ...
   views-table-bad: PASS
   views-load-bad: PASS, 4476 figures of 1119 of 1119 outputs do not follow the load from 1.44 fF to 11.52 fF
   views-compare: OPEN, its miss stands in signoff/pending (row views_compare)

CI (``.ci/run`` in a fresh clone with an empty HOME) passed on commit
3772ff8 in 21 minutes, beside the clean run.

What was not checked
--------------------

- A word that moved during a fabric reset and was then dropped, as above.
- ``fabric_reset_edge`` still forces names inside the design and stays out of
  the sign-off bench.
- The hold ECO was not run.
