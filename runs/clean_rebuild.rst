Clean rebuild of the closure flow
=================================

Commit ``a09e6fb`` was cloned into an empty folder with an empty build
link, and ``make signoff SIGNOFF_ARGS=--record`` was started there at
03:30 UTC with nothing else run or edited in that folder. Every flow stage
ran at 14 threads (``FLOW_THREADS``). The flow's changes and the reasons
for them are in ``runs/closure.rst``.

Stages
------

Wall times from the stage logs of the run:

==============================  ==========
Stage                           Wall time
==============================  ==========
Synthesis                       1 min 23 s
Floorplan, macros, taps, grid   2 min 16 s
Global placement (with scan)    8 min 6 s
Repair and detailed placement   5 min 5 s
Clock tree and its repair       5 min 54 s
Global route and its repair     41 min 29 s
Detailed route                  2 h 17 min 39 s
Fill and merge                  1 min 22 s
Final report                    11 min 51 s
ECO stage                       stopped after 1 h 39 min
==============================  ==========

The detailed route reached 0 markers in seven passes (14,741, 1,594,
1,126, 28, 10, 10, 0), with no antenna violation.

Route stage output
------------------

The final report of the base variant (extracted parasitics, one SPEF read
for each corner) gives::

    [INFO FLW-0970] Worst setup slack at the slow corner: -30.1 ps
    [INFO FLW-0970] Worst hold slack at the slow corner: 15.9 ps
    [INFO FLW-0970] Worst setup slack at the fast corner: 348.5 ps
    [INFO FLW-0970] Worst hold slack at the fast corner: 6.8 ps
    Design area 24793 um^2 52% utilization.

Three setup endpoints miss, all on the log read path
(``u_packet_engine.log_select[1]`` to ``u_signature_compare.log_word[1]``).
Against the flow SDC's 290 ps, 73 pins are over, 43 of them over 304 ps and
4 over the sign-off limit of 320 ps (worst 473.1 ps at the scan input of
``u_rx_fifo.storage[2][37]``, behind the delay cell
``grt_scan_hold_18_buffer19347``). No capacitance or fanout limit is missed.

ECO stage
---------

The stage read the same figures on the extracted parasitics, and its
repairs gave::

    worst slack max -30.1
    worst slack min 6.8
    [INFO FLW-0983] Port registers: earliest -38.2 ps, latest 62.2 ps from the mean
    [INFO FLW-0981] Clock driver clkbuf_1_1__f_segment\[2\]...gated_clk sized up to BUFx12_ASAP7_75t_R, ... was 61.4 ps late
    [INFO FLW-0981] Clock driver port_skew_buffer_0_214344 sized up to BUFx12_ASAP7_75t_R, ... was 61.7 ps late
    [INFO RSZ-0034] Found 57 slew violations.
    [INFO RSZ-0038] Inserted 54 buffers in 55 nets.
    [INFO FLW-0978] 34 repair buffers changed from delay cells to BUFx2
    [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
    [INFO RSZ-0032] Inserted 4 hold buffers.
    worst slack max 28.6
    worst slack min 8.2
    [INFO FLW-0983] Port registers: earliest -38.2 ps, latest 61.1 ps from the mean
    [INFO FLW-0985] 79 cells added, resized or moved; 3 clock nets with moved loads
    [INFO FLW-0990] 179 nets changed

Six Vt swaps on the log read path took setup from -30.1 ps to +28.6 ps in
the stage's own timing. The slew repair worked against the flow SDC's
290 ps, which the routed database carries, less the stage's 7%, so it
repaired more nets than sign-off's limit asks for. Sizing up the drivers
of the late port registers moved them by about 1 ps; the latest stayed at
61.1 ps in the stage's measure, over the 55.6 ps of sign-off's port skew
check, which measures one corner at a time.

The route of the 179 changed nets started at 07:18 UTC. Its first pass
walked the whole die, as in the third and fourth ECO runs, and left 3,480
markers after 49 minutes (peak 31 GB). In its third pass, 1 h 27 min
after the start, it stopped on a pin of a cell that the stage had not
touched::

    [ERROR DRT-1231] Pin misr_unit\[8\].u_misr.group\[1\].bits\[3\]$_SDFF_PP0_/SE does not have access point
    [WARNING FLW-0989] Route 1 stopped at misr_unit\[8\]...bits\[3\]$_SDFF_PP0_/SE: net net14015 destroyed, route again

The stage then started the route again from its first pass. With its first
pass alone taking 49 minutes, the route, the reports, the views and the
sign-off run could not end within the session, so the run was stopped at
08:46 UTC, 5 h 16 min after its start, and has no sign-off verdict. The
router read the guides of every net (448,612 guides), not only of the nets
whose wires were destroyed.

A trial beside it, on the second routed design and at 2 threads, cleared
the guides of every unchanged net before the route: the router then read
5,185 guides. Its first pass showed no progress mark in 12 minutes, and the
trial was stopped there because the machine's free memory had fallen under
4 GB beside the ECO stage's route, so whether fewer guides shorten the pass
is not settled.

Sign-off of the route stage's output
------------------------------------

A whole ``signoff run`` of the base variant of this rebuild (``-D
variant=base``, 6 jobs, not recorded) judged the route stage's own output,
before any ECO::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 4 pins over; worst u_rx_fifo.storage[2][37]$_DFFE_PP_/SI 0.4731 ns (at most 0.32), grt_scan_hold_18_buffer19347/Y 0.4711 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.030147 ns (at least 0), u_packet_engine.log_select[1]$_SDFFCE_PN0P_/QN to u_signature_compare.log_word[1]$_SDFF_PN0_/D; 3 of 18365 endpoints miss, by 0.04389 ns in all
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.062205 ns (at most 0.05555), segment[2].u_segment.group[1].mask_bits[7]$_DFF_P_/CLK at 0.5546, mean 0.4923; 5 of 2100 port registers over
    SIGNOFF FAIL lbist_ctrl (not signed off): 24 passed; failed: slack, clocks, electrical, record

Hold passed at every corner (+6.8 ps at FF, +9.5 at TT, +15.9 at SS), and
so did routing, DRC, LVS, IR drop (1.27%) and the rest. Each figure equals
the flow's final report or the ECO stage's own measure of it. The
``record`` check failed only because the figures differ from the recorded
run of the earlier flow.

Trial: an ECO by threshold voltage alone
-----------------------------------------

Since every miss of the route stage's output is a few cells' worth, a
trial (``flow/scripts/eco_vt_trial.tcl`` of commit bb556d3, whose loops
now open the ECO stage in ``flow/scripts/eco_swaps.tcl``; run by the flow's ``run`` target
on the base variant of this rebuild, writing the variant ``vteco``) changed
cells to the LVT cell of the same size only, so no wire moves:

- setup: the cells of the worst path, one at a time while the worst setup
  slack rises and hold stays at +5 ps or more; it took the clock buffers on
  the launch side of the log read path and two ``log_select`` registers
  (9 cells, -30.1 ps to +31.4 ps);
- slew: the drivers of nets with a pin over 304 ps (13 cells);
- port skew: the clock drivers of the latest port register, from its leaf
  up, while the spread falls (8 cells, 67.4 ps to 44.8 ps, the setup swaps
  having moved it from 62.2 ps).

The trial's own figures at its end::

    [INFO FLW-0983] Port registers: earliest -37.9 ps, latest 44.8 ps from the mean
    [INFO FLW-0710] Final: setup 31.4 hold 6.6, pins over 304 ps: 3, over 320: 3

The three pins over 320 ps lie on the net of ``grt_scan_hold_18``, an
``HB2xp67`` delay cell whose LVT twin still gives 384.6 ps, so that net
needs a stronger cell and a new route.

The flow's final report and GDS were made for the variant
(``FLOW_VARIANT=vteco do-6_report do-gds``), and a whole ``signoff run``
of it (``-D variant=vteco``, 6 jobs, not recorded) ended::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst u_rx_fifo.storage[2][37]$_DFFE_PP_/SI 0.3846 ns (at most 0.32), grt_scan_hold_18_buffer19347/Y 0.3821 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF FAIL lbist_ctrl (not signed off): 26 passed; failed: electrical, record

============================  ======================  ======================
Figure                        Route stage output      After the Vt trial
============================  ======================  ======================
Setup at SS                   -30.1 ps                +31.4 ps
Hold at FF, TT, SS            +6.8, +9.5, +15.9 ps    +6.6, +9.5, +9.8 ps
Port skew at SS               62.2 ps                 44.8 ps
Pins over 320 ps at SS        4 (473.1 ps)            3 (384.6 ps)
Static drop                   1.27%                   1.27%
Power                         104.4 mW                104.4 mW
============================  ======================  ======================

Every other check passed, DRC, LVS and routing among them, so the Vt
trial's database misses sign-off only on the one net behind
``grt_scan_hold_18``, and meets the specification's hold and setup margins.
It is a trial on a stopped run, not a signed-off design: the trial script
is not a stage of the flow, and the net still needs a stronger driver and
its route.

The ECO stage of commit eedb133 on the same output
--------------------------------------------------

Commit eedb133 makes those swaps the first part of the ECO stage
(``flow/scripts/eco_swaps.tcl``): setup to +25 ps with hold kept at +5 ps,
the drivers of nets with a pin over 95% of the sign-off limit of 320 ps
(which the stage now sets in place of the flow SDC's 290 ps), and the clock
drivers of the latest port register while the spread falls. Only a class
still under the specification's margin after the swaps gets a buffer
repair and a route. The stage was run once by the flow's ``run`` target on
the route stage's output of this rebuild (4 threads, from a copy of the
scripts, 2026-12-21). Its own figures on the extracted parasitics::

    [INFO FLW-0720] Before: setup -30.1 ps, hold 6.8 ps, 43 pins over 304.0 ps, port registers within 62.2 ps
    [INFO FLW-0721] After 31 swaps to LVT: setup 31.4 ps, hold 6.6 ps, 3 pins over 304.0 ps, port registers within 44.8 ps
    [INFO FLW-0722] Left after the swaps: slew
    [INFO FLW-0985] 2 cells added, resized or moved; 0 clock nets with moved loads
    [INFO FLW-0990] 4 nets changed

So the stage reproduced the trial's swaps, found only the one slew net
left, and repaired it with two cells. The detailed route of the 4 changed
nets still walked the whole die: its first pass was at 10% after
12 min 46 s (4 threads, 14.5 GB), and the run was stopped there, since it
would have met the route of the second clean rebuild for memory. The
route of changed nets is therefore still slow on this design; the second
clean rebuild takes away the cause of the one net instead (the delay cell
now stands beside its loads, ``flow/scripts/post_global_route.tcl``), so
that its ECO stage should need no route.

A second trial of the same stage, from a copy of the scripts that cleared
the route guides of every net but the 4 changed ones before the detailed
route, reached the router's first pass (``DRT-0195``) and was then stopped
by a memory guard at 6 GB free, because the second clean rebuild's route
had started beside it and a copy of the unmodified stage, started by
mistake and not stopped with its make process, was still running too. So
whether a route with only the changed nets' guides stays local is still
not known.

Second clean rebuild (commit eedb133)
=====================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit eedb133
with an empty build link, started 2026-12-21 10:43:43 UTC, every flow stage
at 14 threads (``FLOW_THREADS``), the sign-off command and the checks at 8
jobs. Beside it, on other cores, ran the ECO stage's test on the first
rebuild (above) and a trial of its route, which were stopped as recorded.

Global route
------------

The repair after global route (``flow/scripts/post_global_route.tcl``),
from its log ``5_1_grt.log``:

==============================  ======================  ======================
Figure (global-route estimate)  First rebuild, a09e6fb  This rebuild, eedb133
==============================  ======================  ======================
Before the repair               setup -48.7, hold       setup -48.7, hold
                                -66.5 ps                -66.5 ps
After hold repair, setup        -10.6 ps (no repair)    5 endpoints, 15 LVT
                                                        swaps and 1 buffer
After the repair                setup -10.6, hold       setup +47.8, hold
                                +16.6 ps                +16.6 ps
Worst setup path after it       log read path           ``log_word[5]`` D,
                                                        +47.8 ps
Scan-input delay cells          18, beside the port     18, beside their
                                buffers                 loads
Stage wall time                 41 min 29 s             49 min 42 s
==============================  ======================  ======================

The delay cell of ``scan_in[0]`` (``grt_scan_hold_18``), which in the first
rebuild stood at (20.3, 2.4) um beside its port buffer and drove the 70 um
net to the chain head, now stands at (26.8, 73.0) um beside the chain head
``u_rx_fifo.storage[2][37]`` (FLW-0804 in the log).

Detailed route and the ECO stage
--------------------------------

The route stage took 2 h 43 min 52 s (first rebuild 2 h 17 min 39 s; the
ECO trials above ran beside its first passes) and ended with 0 markers
(14,929, 1,680, 1,151, 33, 1, 1, 0 by pass). The ECO stage's own figures
on the extracted parasitics of its output (``6_eco.log``)::

    [INFO FLW-0720] Before: setup 28.3 ps, hold 5.7 ps, 38 pins over 304.0 ps, port registers within 63.3 ps
    [INFO FLW-0721] After 16 swaps to LVT: setup 28.3 ps, hold 5.7 ps, 2 pins over 304.0 ps, port registers within 44.4 ps
    [INFO FLW-0722] Left after the swaps: slew
    [INFO FLW-0985] 1 cells added, resized or moved; 0 clock nets with moved loads
    [INFO FLW-0990] 2 nets changed

Against the first rebuild's route output, setup moved from -30.1 to
+28.3 ps (the setup repair after hold), the worst pin from 473.1 ps to
350.6 ps (the delay cell beside its loads), and hold at FF from +6.8 to
+5.7 ps. Two pins were still over 304 ps after the swaps, so the stage put
in one buffer and started the route of the 2 changed nets, which on the
evidence above walks the whole die for hours. The run was stopped there at
15:00 UTC, 4 h 16 min after its start, because it could not reach a
verdict within the session.

The ECO stage now sets aside the route guides of every net that it did
not change, so that the router routes only the changed nets
(``flow/scripts/eco.tcl``), and fails if a net whose guides were set aside
loses its wires. The section below records its first run.

First run of the route with the changed nets' guides alone
----------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` was started again at 15:01 UTC in
the same clone after pulling commit 57d4d10, on the same build folder, so
that make redid only the base GDS and the ECO stage. The stage repeated
the figures above, kept the guides of the 2 changed nets and set aside
those of 44,890 others (FLW-0724); the router's track assignment had 25
wires, but its first pass still walked the whole die: 10% after 4 min
19 s, 40% after 16 min 37 s with 508 markers, at 28.8 GB, 14 threads. It
was stopped at 15:29 UTC. Two ways of routing a few changed nets, all
guides and the changed nets' guides alone, both take a detailed route's
time on this design, so the ECO stage now ends after its swaps unless
``ECO_ROUTE=1``, and what the swaps leave goes to sign-off as it is.

ECO stage without the route, and sign-off
-----------------------------------------

``make signoff SIGNOFF_ARGS=--record`` was started once more at 15:30 UTC
in the same clone after pulling commit 3d0ee8c, on the same build folder.
Make redid the ECO stage (about 9 min), its final report (12 min 43 s), the
Vt stage, the final report and GDS again (11 min 8 s for the report), the
views and the whole sign-off run (8 jobs, from 16:16 to 16:48 UTC). The ECO
stage's log::

    [INFO FLW-0721] After 16 swaps to LVT: setup 28.3 ps, hold 5.7 ps, 2 pins over 304.0 ps, port registers within 44.4 ps
    [INFO FLW-0722] Left after the swaps: slew
    [INFO FLW-0726] Pin place12795/A at 306.6 ps
    [INFO FLW-0726] Pin place13380/A at 333.7 ps
    [WARNING FLW-0727] No route (ECO_ROUTE=0): after 16 swaps to LVT, slew stays for sign-off to judge

The Vt stage then read the slew limit of the written SDC (the flow's
290 ps, not the sign-off limit) and swapped 31 more drivers of nets over
275.5 ps to LVT, with setup and hold unchanged at +28.3 and +5.7 ps.

A probe of the ECO database on the route stage's parasitics (one session,
not a stage of the flow) read the net of ``place13380/A``: driver
``place13381`` (BUFx5, LVT after the swaps) at (53, 78) um with 120.2 ps at
its output, loads ``golden_bank[1]`` pin ``wd_in[132]`` at (141, 28) um and
``place13380/A`` at (144, 56) um, 39.16 fF of wire and 5.4 fF of pins. An
LVT cell on the driver's own input changed the far pin by 0.02 ps. The
slew is made in the wire, so only a buffer on the net mends it, which
needs a route.

The sign-off run ended::

    FAIL  electrical   11 of 13 items passed, 567 s
            fail slew/func/SS: 1 pins over; worst place13380/A 0.3337 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst place13380/A 0.3337 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 569 s
    PASS  clocks       16 of 16 items passed, 1725 s
    PASS  routing      7 of 7 items passed, 1807 s
    PASS  drc          3 of 3 items passed, 1955 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lbist_ctrl (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(``lock`` is not applicable there only because the clone has no locked
files beside it.)

==============================  ===============================  ===============================
Figure (sign-off)               First rebuild, route output      Second rebuild, after ECO and Vt
==============================  ===============================  ===============================
Setup at SS                     -30.1 ps                         +28.3 ps
Hold at FF, TT, SS              +6.8, +9.5, +15.9 ps             +5.7, +9.3, +16.2 ps
Port skew at SS, TT, FF         62.2 ps at SS                    44.4, 36.9, 33.2 ps
Clock pin slew at TT            not read                         44.2 ps
Worst slew at SS, TT, FF        473.1 ps at SS                   333.7, 311.8, 300.0 ps
Static drop VDD, VSS            1.27%                            1.14%, 1.27%
Power                           104.4 mW                         104.4 mW
Routing, DRC, LVS               pass                             pass
Verdict                         FAIL (setup, clocks, electrical) FAIL (electrical, one pin)
==============================  ===============================  ===============================

Because ``make signoff`` stops when sign-off fails, the project's own
checks were run on the same database and netlist afterwards by
``make checks`` in the same clone (below).

The project's own checks
------------------------

``make checks NUM_CORES=6`` on the ECO variant's database and netlist, in
the same clone, 16:49 to 16:51 UTC, printed ``checks: PASS``: no SLVT
instance among 765,705 standard cells, RVT share 97.3% (41,095 of 42,220
logic cells), four-state reset simulation passed, every one of the 27
chains shifted 128 bits from its scan input to its scan output (7,894 scan
flops; chains 0 and 1 of 306 and 305 flops on ``fabric_clk``, the others of
291 or 292 on ``core_clk``), utilization 52.4%, the 2,050 north pins in the
order of the pin order file, and every signal shape on M7 or below.

Trial: a maximum wire length in the repair after global route
-------------------------------------------------------------

The pin that fails is at the far end of about 140 um of wire, which the
global-route estimate read under the flow's 290 ps. A trial ran the global
route stage again from this rebuild's clock tree database (variant ``wl``,
4 threads, beside the sign-off run, 1 h 16 min 19 s) with each of the
stage's two ``repair_design`` calls given ``-max_wire_length 100`` (um),
from a copy of the scripts; nothing of it is committed as a flow change.

==============================  ======================  ======================
Figure (global-route estimate)  Committed flow          Trial, 100 um
==============================  ======================  ======================
Buffers, first electrical       84 on 45 nets           1,232 on 1,133 nets
repair
Buffers, second electrical      2 on 1 net              350 on 347 nets
repair
Scan-input delay cells          18                      16
After the repair                setup +47.8, hold       setup +38.1, hold
                                +16.6 ps                +12.3 ps
==============================  ======================  ======================

The trial's database was not routed, so whether the limit removes the
routed slew miss, and what its 1,500 more buffers cost in setup, hold and
route, is not known. It is the next step before a clean rebuild.
