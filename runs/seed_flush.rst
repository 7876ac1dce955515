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
   * - Frozen RTL
     - FAIL, 9 errors: offsets -8 to 0 leave ``STATUS`` ``0x10106``
   * - After the ECO of the fabric pins (the hand-off RTL before this ECO)
     - FAIL, the same 9 errors
   * - With ``eco/seed_flush.patch``
     - PASS: offsets -15 to -9 abort (``0x10114``), -8 to +6 find the run
       done with the seed kept (``0x10146``)

``STATUS.fail`` is set in these reads because the golden words belong to the
first run's seed only, so the sweep does not judge it. The sweep cannot see
inside the controller, so that the aborts from -1 on reach the run control
after the run has ended rests on the timing of the pipeline, which a
throwaway build with probes on ``u_run_control`` showed (the run ends six
core cycles after the last shift edge, and an abort reaches the run control
about seven cycles after it moves).
