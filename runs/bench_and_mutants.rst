Bench, coverage and mutants on the RTL
======================================

We ran ``signoff run signoff/lbist_ctrl.toml --only design,bench,mutants,coverage``
on the RTL of commit ``4bec27d`` with the nine runs of ``design.json``.

========  ==========================================================
Check     Result
========  ==========================================================
design    14 of 14 items
bench     9 of 9 runs, 3.2 s of simulation in all
coverage  100% of lines (1,713), 99.9% of branches (1,328 of 1,329)
mutants   29 of 30 caught over all modules, 19 of 20 in control logic
========  ==========================================================

The workload printed::

   FIGURE shift_gbps 921.7
   FIGURE cycles 8657

Two mutants survive. We compared port traces of each against the RTL over all
nine runs.

``rtl/run_control.sv:282``, ``armed | ~ack_sampled`` with the term inverted,
takes the acknowledge one cycle later, so ``capture_req`` stays high one more
cycle at a phase boundary. The interface allows any wait while the request is
high after the acknowledge, so this is a legal behaviour. The term only
matters with L = 1 and a tile that keeps ``capture_ack`` high after it has
seen the request low, which the contract forbids.

``rtl/reset_control.sv:121``, ``core_releasing`` stuck at 1, delays the core
side's answer to a fabric reset request by at most one core cycle, because
that request is a held level. The ports reopen about two fabric cycles later,
and the interface bounds neither.

No test can tell either mutant from the RTL within the interface, so both
stay as survivors. The uncovered branch is the ``else`` at
``rtl/reset_control.sv:117``, the core held in reset while the fabric's
acknowledge is still high, which needs a core reset to land within a few
cycles of the end of a fabric handshake.

What the same work found and led to:

* A fabric reset that reaches the core side after a request's last word has
  been taken lets the request take effect with its response dropped. The
  interface now says so.
* A mask or golden write cut short by a reset can leave the word partly
  written. The interface now treats it like a write cut short by a length
  error.
* The specification's phase boundary example gave three edges as the shortest
  capture gap. The RTL holds the request for five, and the example is
  corrected.
* The second reset of the ``core_reset`` run's "two resets in quick
  succession" loop is 0.911 ns long and ends on a core edge, so the core
  domain never registers it. That loop therefore tests a reset seen by the
  fabric side alone, which the ``fabric_reset`` run covers anyway.

Second review
-------------

The five cases of the second review (R15 to R19 in the design review) added
the runs ``seed_queue``, ``handshake`` and ``packet_resets`` and changed
``registers``, ``reseed``, ``core_reset``, ``busy`` and the workload's seed
feeding, since a seed write to a full queue no longer waits. On the RTL before
the fixes, four of the twelve runs failed::

   seed_queue     FAIL  the abort leaves a seed queued; the abort behind a
                        refused seed waits 1,212 cycles
   packet_resets  FAIL  the rest of a packet cut by a core reset is decoded
                        as a start
   registers      FAIL  abort does not empty the queue
   core_reset     FAIL  the rest of the cut packet is decoded

All twelve pass on the RTL of commit ``76770f8``. The same sign-off run on it
gave:

========  ==========================================================
Check     Result
========  ==========================================================
bench     12 of 12 runs, 921.7 Gb/s in the workload (8,660 cycles)
coverage  passed (3 of 3 items)
mutants   28 of 30 and 18 of 20 caught
========  ==========================================================

The new survivor was ``rtl/packet_engine.sv:389``, the FIFO reset never
setting ``response_dropped``. Only an abort waiting for a late acknowledge
holds a request past its last word long enough for a fabric reset to meet it.
``fabric_reset`` now posts such an abort, resets the fabric while the
acknowledge is pending, and checks that the first response after the reset
is that of the next request, and that the run stopped with the queue empty.
It fails on the mutant with ``response header 000000000000000a does not echo
request 0000000000000802`` and passes on the RTL. With it, the mutants came to
29 of 30 and 19 of 20 (commit ``673863c``), and the two survivors are the ones
above. A response sender left busy by a fabric reset is not seen at the ports,
because the FIFO reset lasts until it has finished, so that fault stays
unobserved by any run.

The workload's vector file writes six seeds after the start. The bench now
feeds each one when ``STATUS`` shows room, so the requests are no longer
replayed word for word, and the vectors' expected signatures still match.
