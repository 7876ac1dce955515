ECO of the seed queue's flush
=============================

An abort that met the end of a run emptied the seed queue although the run
ended done (design review row R24). The queue is now emptied by the run
control as it stops a run, and the block was mended by an ECO with its RTL
patch on the hand-off database of the ECO of the fabric pins.

The case
--------

The packet engine raised its abort pulse whenever ``run_active`` was high as
it decoded the ABORT, and that pulse drove both the seed queue's flush and
the run control's ``abort_pending``. The run control acts on
``abort_pending`` only in PREPARE, SHIFT and GAP. A pulse in the run's last
shift cycle came too late for SHIFT, and one in FINISH was never looked at,
so the run ended done while the queue had already been emptied. With the
next run's seed queued, ``STATUS`` then read ``0x10106`` (done, no seed),
which is neither outcome that the interface allows. A fabric that reads done
takes the abort as having changed nothing, and its next run waits for a seed
or takes a later seed in place of the lost one.

The fix
-------

The run control now drives the flush (``seed_flush``) in the second cycle of
STOP, the cycle whose edge sets ``aborted`` and clears ``run_active``, so the
emptied queue and the aborted bit come from one decision. The abort pulse
still sets ``abort_pending`` and is otherwise unchanged, and it had no other
effect that came ahead of the run control's decision. An abort that reaches
the run control in the last shift cycle or in FINISH leaves the queue as it
was, and ``STATUS`` reads done with the seed counted.

We wrote the flush as ``state == STOP`` rather than as the complement of the
other five states, because Yosys then still recodes the state machine to one
hot with the same bits as the frozen netlist, and bit 4 is STOP. The
complement form made Yosys keep the binary state register, which would have
left the ECO's netlist no register-for-register match with the patched
RTL's.

Test
----

The ``abort_end`` sweep runs a two-pattern run of 18 shift cycles without
reseeding. Once the run has taken its seed, the next run's seed is written
and answered OK, and a one-word ABORT is then moved exactly N core cycles
after the run's last shift edge, for N from -15 to +6, placed against the
fabric clock by stretching the tile's acknowledge of phase 1, as the abort
sweep does. After each abort, ``STATUS`` must read aborted with no seed or
done with one, and the sweep fails unless both outcomes occur. The sign-off
bench allows twelve runs, so the sweep runs at the end of ``seed_queue``, and
``tb/run.sh`` also runs it alone as ``abort_end``.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``abort_end``
     - ``tb/run.sh``
   * - Frozen RTL
     - FAIL, 9 errors: offsets -8 to 0 leave ``STATUS`` ``0x10106``
     - 13 of 15 pass, ``seed_queue`` and ``abort_end`` fail with the same
       9 errors
   * - After the ECO of the fabric pins (the hand-off RTL before this ECO)
     - FAIL, the same 9 errors
     - 13 of 15 pass, the same two fail
   * - With ``eco/seed_flush.patch`` (``make bench``)
     - PASS: offsets -15 to -9 abort (``0x10114``), -8 to +6 find the run
       done with the seed kept (``0x10146``)
     - 15 of 15 pass

``STATUS.fail`` is set in these reads because the golden words belong to the
first run's seed only, so the sweep does not judge it. The sweep cannot see
inside the controller, so that the aborts from -1 on reach the run control
after the run has ended rests on the timing of the pipeline, which a
throwaway build with probes on ``u_run_control`` showed (the run ends six
core cycles after the last shift edge, and an abort reaches the run control
about seven cycles after it moves).

The ECO
-------

The RTL stays frozen at commit 940854f. ``eco/seed_flush.patch`` holds the
RTL change and applies after ``eco/port_close.patch``, and ``make
seed-flush-src`` applies both to a copy in the build folder, which the ECO's
sign-off configuration (``signoff/lbist_ctrl_seed_flush.toml``) reads.
``flow/scripts/eco_seed_flush.tcl`` edits the ``port_close`` database. Not
flush is STOP low or ``stop_wait`` high, so one OR2 of STOP's QN and the
existing inverter on ``stop_wait``'s QN takes over both flush inputs, which
had come from the abort register's QN.

The first run (commit 6237b8d) stopped before the edit::

   Error: eco_seed_flush.tcl, 72 eco_seed_flush: _46039_ in front of u_seed_queue.tail_valid$_SDFFE_PP0P_ has 0 inputs from the abort register

The flow's hold repair had put a delay cell (``hold18288``, HB4xp67) between
the abort register and the AND3 in front of ``tail_valid``. The script now
follows buffers and delay cells back from each gate input, and the new flush
enters where that chain starts, so the delay cell stays in the path and no
cell is removed::

   [INFO FLW-0793] _46040_ (OA211x2_ASAP7_75t_R) pin B takes the flush of u_seed_queue.head_valid$_SDFFE_PP0P_ (_46040_, OA211x2_ASAP7_75t_R)
   [INFO FLW-0793] hold18288 (HB4xp67_ASAP7_75t_R) pin A takes the flush of u_seed_queue.tail_valid$_SDFFE_PP0P_ (_46039_, AND3x1_ASAP7_75t_R)
   [INFO FLW-0794] seed_flush_gate (OR2x2_ASAP7_75t_R) placed at 106974 103410, MX
   [INFO FLW-0749] Check in a new session: 0 markers on the changed nets, 0 shorts
   [INFO FLW-0743] Routed 4 nets in 78.6 s (markers by pass 6, 0), every other net's wires unchanged

On sign-off's parasitics, an OpenROAD session of our own (not part of any
make target) timed the new paths: hold at FF +69.1 ps to ``head_valid`` and
+115.6 ps to ``tail_valid``, both from STOP's register, and setup at SS
+780.4 and +613.5 ps from ``stop_wait``.

Sign-off
--------

The build folder began empty at 2026-12-25 23:47 UTC, and ``make
eco-port-close`` of commit 2af8bed rebuilt the flow of the frozen RTL through
the ECO of the fabric pins (its final report read +34.72 ps of setup, as
before). ``make signoff SIGNOFF_ARGS=--record`` of commit 6237b8d stopped in
the ECO script (above). ``make signoff SIGNOFF_ARGS=--record`` of commit
31c3638 then ran from 01:49 to 02:58 UTC and exited with status 0::

   PASS  rebuilt      7 of 7 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  frozen       5 of 5 items passed, 190 s
   PASS  slack        42 of 42 items passed, 207 s
   PASS  rtl          7 of 7 items passed, 1000 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lbist_ctrl_seed_flush: 30 passed; not applicable: antenna, levels, faults, record
   checks: PASS
   views_compare_table: 3471 figures outside the bounds (better by 1 ps, worse by 10 ps) or missing
   views_compare_table: 26182 figures outside the bounds (better by 1 ps, worse by 10 ps) or missing
   views-load-bad: PASS, 4476 figures of 1119 of 1119 outputs do not follow the load from 1.44 fF to 11.52 fF
   views-compare: OPEN, its miss stands in signoff/pending (row views_compare)

``frozen`` found 1 cell added, 0 removed, resized or moved, 4 nets routed
again, and no change to placement, clock tree, pins, pin order or outline.
``rtl`` notes that one of 27,273 compare points (``u_packet_engine.status[3]``)
rests on 20,000 random cycles. The views built from the new database equal
the committed ones, so ``views/`` is unchanged, and ``make views-compare``
gives the same worst figures per group as on the ``port_close`` database.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``port_close`` (recorded at commit 64d311f)
     - ``seed_flush``
   * - Setup slack at SS
     - +34.717 ps
     - +34.702 ps
   * - Hold slack at FF
     - +7.035 ps
     - +7.035 ps
   * - Wire length
     - 706,779 um
     - 706,787 um
   * - Cell area (no SRAMs)
     - 6,782 um2
     - 6,782.09 um2
   * - Cells of the synthesized patched RTL
     - 30,896
     - 30,829
   * - Power
     - 104.67 mW
     - 104.67 mW

The ``port_close`` figures were not measured again on the rebuilt database,
so the table compares the new run with the recorded ones. The synthesized
cell count differs because Yosys maps the patched RTL afresh. It is the
reference of the ``equiv`` check only, and the layout keeps the frozen
netlist.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed on commit 6237b8d
in 6 min 40 s, and on commit 0bb1ef4, which holds these records, in 6 min
39 s.
