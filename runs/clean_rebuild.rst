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
Verdict                         FAIL: setup, clocks, electrical  FAIL (electrical, one pin)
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

Third clean rebuild (commit e5d3817)
====================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit e5d3817
with an empty build link, started 2026-12-21 17:23:40 UTC, every flow stage
at 14 threads (``FLOW_THREADS``), the sign-off command and the checks at 8
jobs. Beside it ran, on other cores, a test of the new last hold repair on
the trial database (below, during synthesis and placement) and CI on the
same commit (during global route, ``CI EXIT 0``); nothing ran beside the
detailed route.

The flow change against the second rebuild is in the repair after global
route (``flow/scripts/post_global_route.tcl``): both electrical repairs
split any net longer than ``GRT_MAX_WIRE_LENGTH`` (100 um), and hold is
repaired once more after the last of them, with no hold buffer allowed to
leave setup under ``SETUP_SLACK_MARGIN`` (30 ps).

Test of the last hold repair before the run
-------------------------------------------

The new last step (hold repair, bare ports, legalization) was run alone on
the database of the 100 um trial (variant ``wl``, above) from a copy of the
scripts, after a new full global route of that database, at 2 threads.
It inserted 80 hold buffers and took hold from -27.9 ps to +16.6 ps with
setup unchanged at -14.1 ps. The full global route of the loaded database
read setup and hold far from the stage's own incremental figures on the
same placement (+38.1 and +12.3 ps); that difference was not looked into,
since the test was for the step's commands and its effect on setup.

Global route
------------

The repair after global route, from its log ``5_1_grt.log``. Up to the end
of the first hold repair the figures equal the trial's to the buffer, so
the 14 threads of this run and the 4 of the trial gave the same result.

==============================  ======================  ======================
Figure (global-route estimate)  Second rebuild,         This rebuild, e5d3817
                                eedb133
==============================  ======================  ======================
Before the repair               setup -48.7, hold       setup -48.7, hold
                                -66.5 ps                -66.5 ps
Buffers, first electrical       84 on 45 nets           1,232 on 1,133 nets
repair
Hold buffers, first repair      31                      38
Scan-input delay cells          18                      16
Buffers, last electrical        2 on 1 net              350 on 347 nets
repair
Hold buffers, last repair       (no such step)          12 (+12.3 to +20.0 ps)
After the repair                setup +47.8, hold       setup +38.1, hold
                                +16.6 ps                +19.9 ps
Stage wall time                 49 min 42 s             1 h 9 min 54 s
==============================  ======================  ======================

The global route had no overflow, and the cell area of the final report
(SRAMs' Liberty area included) is 25,172.5 um2 against 24,791.7 um2 in the
second rebuild. Synthesis to the clock tree took 23 min 7 s by the stage
logs (second rebuild 21 min), with the test of the last hold step beside
it.

The repair's last hold step did what it was for: the last electrical
repair left hold at +12.3 ps (``mask_bank[0]`` data input ``wd_in[84]``,
as in the trial), and 12 hold buffers brought it to +20.0 ps with setup
unchanged. The worst setup path after the repair is again the log read
path (``u_packet_engine.log_select[0]`` to
``u_signature_compare.log_word[5]``), +38.1 ps.

Detailed route and the route stage's output
-------------------------------------------

The route stage took 2 h 2 min 20 s (second rebuild 2 h 43 min 52 s with
trials beside it, first rebuild 2 h 17 min 39 s) and ended with 0 markers
in five passes (15,258, 1,812, 1,047, 17, 0), at 29.8 GB at most. The
final report of the base variant (extracted parasitics, one SPEF for each
corner) and the ECO stage's own first figures on the same parasitics::

    [INFO FLW-0970] Worst setup slack at the slow corner: -1.7 ps
    [INFO FLW-0970] Worst hold slack at the slow corner: 8.8 ps
    [INFO FLW-0970] Worst setup slack at the fast corner: 348.4 ps
    [INFO FLW-0970] Worst hold slack at the fast corner: 1.7 ps
    [INFO FLW-0720] Before: setup -1.7 ps, hold 1.7 ps, 29 pins over 304.0 ps, port registers within 63.2 ps

==============================  ======================  ======================
Class (route stage output)      Second rebuild,         This rebuild, e5d3817
                                eedb133
==============================  ======================  ======================
Setup at SS                     +28.3 ps                -1.7 ps
Hold at FF                      +5.7 ps                 +1.7 ps
Pins over 304 ps                38                      29
Port registers from the mean    63.3 ps                 63.2 ps
==============================  ======================  ======================

Both timing figures moved the wrong way. Setup: the log read path, which
the global route read at +38.1 ps, came out at -1.7 ps, a step of 40 ps
(19.5 ps in the second rebuild, 44 ps in the second routed design). Hold:
the same endpoint as in the second rebuild (``segment[3]`` mask bit 15 of
group 6 to the scan input of ``u_seed_queue`` group 7 tail bit 13), +1.7 ps
at FF against +5.7 ps, where the global route had read every hold path at
+19.9 ps or more. The test of the last hold step above gives a lead: a
new full global route of the trial's placement read setup -14.1 ps where
the stage's own incremental routes had read +38.1 ps, so the estimate
after the stage's several incremental routes (now with 1,600 more
buffers) is the likely place where the step hides; that was not measured
on this run.

ECO stage: a floor that refused every swap, and its fix
-------------------------------------------------------

The run's own ECO stage (commit e5d3817) swapped the drivers of the 5 nets
over 304 ps (all 29 pins then under it) but kept no setup or port skew
swap, and logged::

    [WARNING FLW-0716] Port skew: no swap brings in segment\[2\].u_segment.group\[1\].mask_bits\[7\]$_DFF_P_ (63.2 ps)
    [INFO FLW-0721] After 5 swaps to LVT: setup -1.7 ps, hold 1.7 ps, 0 pins over 304.0 ps, port registers within 63.2 ps
    [INFO FLW-0722] Left after the swaps: setup, hold, port skew

The cause was in the swaps themselves (``flow/scripts/eco_swaps.tcl``): a
setup or port skew swap was kept only while the worst hold slack of the
whole block stayed at 5 ps or more, and this design started the stage at
+1.7 ps, so every swap was undone whatever it did to hold. Sign-off would
have failed on setup and on port skew (limit 55.6 ps). The run was stopped
in the ECO variant's final report at 21:20 UTC, 3 h 57 min after its
start, and the floors were changed to the lower of the fixed floor and the
starting figure (commit 0df5a03): a swap may still not make hold or setup
worse than where the stage found them.

``make signoff SIGNOFF_ARGS=--record`` was then started again in the same
clone after pulling commit 0df5a03, on the same build folder (21:21 UTC),
so that make redid the base GDS, the ECO stage and everything after it.
The ECO stage's figures (``6_eco.log``)::

    [INFO FLW-0720] Before: setup -1.7 ps, hold 1.7 ps, 29 pins over 304.0 ps, port registers within 63.2 ps
    [INFO FLW-0721] After 22 swaps to LVT: setup 39.4 ps, hold 1.7 ps, 0 pins over 304.0 ps, port registers within 47.2 ps
    [INFO FLW-0722] Left after the swaps: hold, port skew
    [WARNING FLW-0727] No route (ECO_ROUTE=0): after 22 swaps to LVT, hold, port skew stays for sign-off to judge

The 22 swaps: 5 for setup (the launch register ``log_select[0]`` and four
buffers of the core clock's register tree above it, among them two BUFx12
near its root, -1.7 to +39.4 ps), 5 slew drivers (three MISR bits, two
PRPG bits), and 12 clock cells of the port registers (gated-clock buffers
of mask groups 1 and 4 of segment 2 and of MISR 5, their clock gate, two
port-skew buffers of the tree stage), 63.2 to 47.2 ps. The setup swaps at
the root of the register tree moved the port registers' spread from 63.2
to 72.8 ps before the port skew swaps brought it down; the setup swaps do
not watch the spread, which is a weakness of the stage.

The Vt stage (``6_eco_vt.log``) read the flow SDC's 290 ps limit, swapped
the drivers of the 16 nets over 275.5 ps to LVT with setup and hold
unchanged (+39.4 and +1.7 ps), and found no cell on the capture clock path
of the worst hold endpoint whose swap raised hold::

    [WARNING FLW-0812] No swap on the capture clock path of u_seed_queue.group[7].tail_bits[13]$_DFF_P_/SI raises hold (1.7 ps)
    [WARNING FLW-0811] Hold stays at 1.7 ps, under the margin of 5 ps

First sign-off of the ECO variant: a stale pending row
------------------------------------------------------

The sign-off run of that ``make signoff`` (commit 0df5a03, from 22:03 UTC)
printed, for the electrical check::

    FAIL  electrical   13 of 14 items passed, 452 s
            fail pending/slew/*/SS: nothing fails under the pending row lbist_ctrl:electrical:slew/*/SS: remove the row

Every slew, capacitance and fanout item passed (worst slew 275.5 ps at SS on
``_39790_/A``, 218.1 ps at TT and 217.7 ps at FF, against 320); the one
failing item was the pending row of the second rebuild's slew miss, which
no longer failed. Every other check that had finished by then passed (size,
structure, crossings, design, equivalence, placement, bench, coverage,
grid, LVS, parasitics, slack, corners, power, macros, gate-level
simulation). The run was stopped at 22:21 UTC, since its verdict could only
be SIGNOFF FAIL and ``make signoff`` would then skip the own checks.
Commit c0a809c removed the slew rows from ``signoff/pending``, added the
hold margin row, and committed the views of this database with their
``[[rebuilt]]`` entries; ``make signoff SIGNOFF_ARGS=--record`` was started
again in the same clone and build folder at 22:21 UTC, so that make redid
only the views and the sign-off.

Sign-off of commit c0a809c
--------------------------

The ``make signoff SIGNOFF_ARGS=--record`` started at 22:21 UTC made the
views again and ran the whole sign-off (8 jobs, 22:30 to about 23:00 UTC),
then the own checks, and ended at 23:01:49 UTC with exit status 0::

    SIGNOFF PASS lbist_ctrl: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    checks: PASS

``lock`` is not applicable because the clone lies outside the project's
folder, where sign-off finds no locked limits to compare; the locked
limits are judged in the project's own folder. The figures (the run's
``report.json``; ``runs/signoff.csv`` was written by it):

==============================  ==========================================
Item                            Figure
==============================  ==========================================
Setup at SS                     +39.4 ps (``log_select[1]`` to
                                ``log_word[1]``)
Hold at FF, TT, SS              +1.7, +4.3, +7.0 ps
Port skew at SS, TT, FF         47.2, 36.6, 29.8 ps (limit 55.6)
Clock pin slew at TT            41.6 ps (limit 60)
Worst slew at SS, TT, FF        275.5, 218.1, 217.7 ps (limit 320)
Static drop, VDD and VSS        1.14% and 1.23% (limit 3%)
Power at TT                     104.9 mW
Routing                         0 violations, 0 opens, 0 shorts of 46,435
                                nets
Views                           ``rebuilt`` 4 of 4 equal
==============================  ==========================================

The own checks on the same netlist and database: no SLVT instance among
754,159 standard cells, RVT share 97.4% (42,645 of 43,764 logic cells),
the four-state reset simulation and every one of the 27 chains shifting
128 bits passed, utilization 53.2%, the 2,050 north pins in the order of
the pin order file, and every signal shape on M7 or below.

Against the specification's margins, setup (+39.4 ps against +20) and
slew (275.5 ps against 304) meet theirs, and hold (+1.7 ps at FF against
+5) does not; it stands in ``signoff/pending``.

What this run is and is not
---------------------------

The route stage ran once, from a fresh clone, with nothing edited in
between. The ECO stage ran again after one commit (0df5a03) and the
sign-off ran again after another (c0a809c), both in the same clone and
build folder. So this is a signed-off database rebuilt from committed
files, but not the single clean ``make signoff`` that the closure asks
for. That run is the fourth clean rebuild, below.

Fourth clean rebuild (commit db0bdf5)
=====================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit db0bdf5
with an empty build link, started 2026-12-21 23:28:02 UTC, every flow
stage at 14 threads (``FLOW_THREADS``), the sign-off command and the
checks at 8 jobs. Nothing was run or edited in that clone or its build
folder while it ran. Beside it ran, on other cores and in other folders:
the hold probes of ``runs/closure.rst`` (section "Hold at FF on the third
clean rebuild") and the 32 ps global-route trial there (during placement
and global route), the release run below (during global route), and,
in the first minutes of the detailed route, a listing of the two
global-route databases' instances and guides at one thread (about 90 s);
nothing else ran beside the detailed route. Against the third clean rebuild,
the flow's files differ only in the ECO stage's swap floors (commit
0df5a03), and the sign-off configuration in the committed views with
their ``[[rebuilt]]`` entries and the pending list (commit c0a809c).

Stages
------

Wall times from the stage logs, and the file times for the ECO stage,
which writes none:

==============================  ==========
Stage                           Wall time
==============================  ==========
Synthesis to the clock tree     21 min 3 s
Global route and its repair     1 h 12 min 7 s
Detailed route                  1 h 51 min 11 s
Fill, merge, final report       10 min 44 s
ECO stage                       about 10 min
ECO variant's final report,     about 23 min
Vt stage, final report again
Views                           about 8 min
Sign-off                        about 34 min
Own checks                      about 2 min
Whole run                       4 h 52 min
==============================  ==========

Reproduction
------------

Every stage's log reads as the third rebuild's, figure for figure: the
repair after global route (1,232 and 350 buffers, 38 and 12 hold buffers,
setup +38.1 ps and hold +19.9 ps), the detailed route's passes (15,258,
1,812, 1,047, 17, 0 markers), the route stage's final report (setup -1.7
ps at SS, hold +1.7 ps at FF) and the ECO stage (22 swaps to LVT; setup
+39.4 ps, port registers within 47.2 ps). The databases were compared with
the third rebuild's by SHA-1:

=================================  ==========================================
File                               Against the third rebuild
=================================  ==========================================
Each ``.odb`` from synthesis to    equal, but for ``5_1_grt.odb``, whose
the detailed route                 instances, places, masters and route
                                   guides were listed and found equal
``base/6_final.odb``, ``.v``       equal
``eco/6_final.odb``, ``.def``,     equal
``.v``
``eco/6_final.gds``                equal once the library's and the cells'
                                   dates are zeroed
``eco/6_final.spef``               equal but for the date line
=================================  ==========================================

So the committed flow, run once from a fresh clone at 14 threads, gives
the third rebuild's signed-off database again.

Sign-off
--------

The sign-off ran from 03:44 to 04:18 UTC (the last 13 minutes beside the
second release run below), the own checks to 04:20, and ``make signoff``
ended at 04:20:02 UTC with exit status 0::

    PASS  rebuilt      4 of 4 items passed, 5 s
    PASS  slack        42 of 42 items passed, 452 s
    PASS  electrical   13 of 13 items passed, 450 s
    PASS  clocks       16 of 16 items passed, 1627 s
    PASS  drc          3 of 3 items passed, 1904 s
    SIGNOFF PASS lbist_ctrl: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    checks: PASS

The own checks on the same netlist and database: no SLVT instance among
754,159 standard cells, RVT share 97.4% (42,645 of 43,764 logic cells),
the four-state reset simulation and all 27 chains shifting 128 bits
(7,894 scan flops) passed, utilization 53.2%, the north pins in the pin
order, and every signal shape on M7 or below. The committed views equal
the ones this run built, byte for byte.

The figures equal the third rebuild's sign-off of commit c0a809c above
(setup +39.4 ps at SS; hold +1.7, +4.3 and +7.0 ps at FF, TT and SS; port
skew 47.2 ps at SS; clock pin slew 41.6 ps; worst slew 275.5 ps; static
drop 1.14% and 1.23%; power 104.9 mW), and ``runs/signoff.csv``, which
the run wrote again with ``--record``, is unchanged. ``lock`` is
not applicable for the reason given above. Against the specification's
margins, setup and slew meet theirs and hold at FF does not (+1.7 ps
against +5); it stands in ``signoff/pending``.

Release run
-----------

``signoff run signoff/lbist_ctrl.toml -D build=build -D variant=eco -j 8
--release --out`` (a folder of its own) in a fresh clone of commit
db0bdf5, with ``build`` linked to the third clean rebuild's build folder,
whose netlist, databases and GDS the fourth rebuild made again as above.
It ran from 23:53 to 00:27 UTC and printed::

    PASS  rebuilt      4 of 4 items passed, 6 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lbist_ctrl: 29 passed; not applicable: lock, frozen, antenna, levels, faults

With ``--release`` the record check compares the run's figures with
``runs/signoff.csv``: each of the 17 figures equalled its recorded value. The pending list's
only row is the specification's own hold margin, which has no
``NAME:CHECK`` key, so the release bars pass with it open.

The release run was made again on the fourth rebuild's own build folder,
from another fresh clone of commit db0bdf5, once its ``make signoff`` had
written the views (04:04:56 to 04:37:38 UTC, beside the end of that run's
sign-off and own checks). It printed the same::

    PASS  rebuilt      4 of 4 items passed, 6 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lbist_ctrl: 29 passed; not applicable: lock, frozen, antenna, levels, faults

