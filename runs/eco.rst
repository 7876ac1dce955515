ECO on the routed design
========================

The ECO stage (``flow/scripts/eco.tcl``, ``make eco``) works on the routed
database to clear the misses that need no new placement: setup, hold, slew,
scan inputs without a port buffer, slow clock pins and late port registers.
IR drop and the grid need the flow itself and are not part of it. Its runs are
kept below as they ran. The stage as it stands (commit ``a09e6fb``) is the
seventh run's, with the changes of the last section.

What the stage does
-------------------

It reads the final database with the SPEF of the final report for both
corners, takes the fill out, opens an incremental global route, and then:

- takes out a clock-pin stage of the clock tree stage that makes a port
  register late, and sizes up the driver of a port register that is still
  late (over 45 ps from the mean),
- buffers each input port whose net reaches a cell other than a buffer or a
  delay cell,
- sizes up the driver of each leaf with clock pins over 55 ps at the slow
  corner, and gives each group of pins that is still slow a copy of that
  driver beside it, fed from the same net as the driver,
- repairs slew (to ``ECO_SLEW_MARGIN``, 7% by default, under the limit)
  and capacitance, setup to ``ECO_SETUP_MARGIN`` and hold to
  ``ECO_HOLD_MARGIN`` (25 ps and 8 ps by default);
- stops here, and passes the routed database on unchanged, when none of
  these steps changed a cell or moved a load (``FLW-0986``);
- otherwise repairs slew and capacitance once more with every net estimated
  from placement; a buffer of either slew repair that comes out as a
  ``HB1xp67`` delay cell becomes ``BUFx2`` of the same Vt,
- legalizes only the new and resized cells, with a free site on either side
  of each, and ties their supply pins,
- closes the global route for the changed nets, destroys their wires only,
  routes them, and repairs antennas as the route stage does. A route that
  stops on a pin without an access point (``DRT-1231``) runs again with that
  pin's net destroyed too, five times at most.

Until the seventh run the stage destroyed every signal wire and routed the
whole block again (1 h 29 min to 1 h 53 min at 14 threads).

In its first run, on the first routed design, its timing before the repair
agreed with sign-off: setup +49.5 ps, the same worst slew pin
(``place9994/A``, 366.7 ps) and hold at -4.2 ps where sign-off read
-1.3 ps.

Runs
----

The first run extracted parasitics in the ECO session itself. That drops the
router's patches from the database, and the detailed route then found::

    Completing 40% with 760448 violations.

The run was stopped and the stage changed to read ``6_final.spef``. The
second run gave::

    [INFO FLW-0993] Buffer eco_port_1_buffer at port scan_in[21]
    ...
    [INFO FLW-0992] 9 clock buffers for slow clock pins
    [INFO RSZ-0038] Inserted 17 buffers in 18 nets.
    [INFO RSZ-0032] Inserted 73 hold buffers.
    [INFO FLW-0990] 201 nets to reroute

with hold at +5.1 ps after the repair, as the stage's own timer saw it. Its
detailed route had reached 20% of the first pass after six minutes with no
marker when it was stopped, because the session had no time left for the
route, the final report, the GDS and a sign-off run.

Third run, on the second routed design
--------------------------------------

On the second routed design (``runs/second_routed_pass.rst``) the stage ran
with ``ECO_HOLD_MARGIN=8``, ``ECO_SETUP_MARGIN=8`` and ``ECO_CLOCK_SLEW=55``,
its bare-port and clock-pin steps now shared with the clock tree stage
(``flow/scripts/repair_common.tcl``). Its timer read the sign-off run's
setup exactly and hold 4.5 ps worse::

    worst slack max -13.5
    worst slack min -27.7
    [INFO FLW-0992] 5 clock buffers for slow clock pins
    [INFO RSZ-0038] Inserted 23 buffers in 21 nets.
    [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 63 hold buffers.
    [INFO FLW-0990] 189 nets to reroute

Setup ended at +12.8 ps and hold at +8.0 ps in the stage's own timing, which
after the first edits falls back to wire-load estimates for the changed nets
(``EST-0027``). Every port already had its buffer. The five clock buffers
took 31 pins on the gated leaves of ``segment[1]`` groups 3 and 4 and
``segment[2]`` group 1.

Its detailed route walked the whole die again: the first pass took 35
minutes and left 2,215 markers, the second 1,465, and 70% into the third
pass the router stopped on a pin of a cell that the ECO had not touched::

    [ERROR DRT-1231] Pin misr_unit\[8\].u_misr.group\[2\].bits\[13\]$_SDFF_PP0_/SI does not have access point
    Error: eco.tcl, 85 DRT-1231

The stage then ended without a database, after 1 h 10 min of routing. Why
189 rerouted nets left over 2,000 markers in the first pass was not looked
into. The known way on is to destroy the wires of the nets on such pins as
well and route again, or to destroy every signal wire and keep the guides;
neither was run, because a new route, the final report, the GDS and a
sign-off run would not have fitted in the session.

Fourth run: port registers, split leaves, padding
-------------------------------------------------

The stage changed before this run:

- a port register later than 45 ps behind a stage that the clock tree
  stage's clock-pin step added goes back on the net that feeds the stage,
  the stage is taken out, and a driver whose register is still late is
  sized up one step (``unstage_late_port_registers``);
- a leaf with slow clock pins gets its driver sized up to ``BUFx12``, and a
  group of pins that is still slow gets a copy of that driver beside it, fed
  from the driver's own input net, instead of a stage after the leaf
  (``split_slow_clock_leaves``); a trial with stages had put a mask-gate
  register of ``segment[2]`` 78.1 ps late in the stage's own measure;
- new and resized cells keep a free site on either side in legalization, and
  ``global_connect`` ties their supply pins before routing;
- the route runs again after a DRT-1231 stop, with that pin's net destroyed;
- margins of 15 ps for setup and 12 ps for hold.

With ``ECO_HOLD_MARGIN=12``, ``ECO_SETUP_MARGIN=15`` and
``ECO_CLOCK_SLEW=55`` its log reads::

    [INFO FLW-0983] Port registers: earliest -30.5 ps, latest 93.9 ps from the mean
    [INFO FLW-0980] Clock stage cts_clock_1_buffer13651 out, misr_unit\[3\].u_misr.group\[1\].bits\[13\]$_SDFF_PP0_ was 93.9 ps late
    [INFO FLW-0981] Clock driver port_skew_buffer_0_213641 sized up to BUFx8_ASAP7_75t_R, misr_unit\[3\].u_misr.group\[1\].bits\[13\]$_SDFF_PP0_ was 46.6 ps late
    [INFO FLW-0997] 3 clock buffers sized up, 4 copies for slow clock pins
    [INFO RSZ-0038] Inserted 23 buffers in 21 nets.
    [INFO RSZ-0032] Inserted 287 hold buffers.
    worst slack max 39.3
    worst slack min 12.0
    [INFO FLW-0983] Port registers: earliest -30.4 ps, latest 46.9 ps from the mean
    [INFO FLW-0990] 647 nets to reroute

The port-register figures are the stage's own measure, the mean clock
arrival of the SDC's helper over both loaded corners, with wire-load
estimates on the changed nets after the edits. Three more drivers of late
registers were sized up; the stage's set of port registers (2,711) counts
chain heads that sign-off's port skew check in ``func`` mode may not count.

Its detailed route gave the third run's picture again, with four times the
new cells: 2,518 markers after the first pass, among them 507 M1 and 946
M2 spacing markers, against 515 and 943 in the third run. Those counts did
not follow the ECO's size, so they come from the reloaded wires rather than
from the new cells. The run was stopped 30% into the second pass.

Fifth run: the whole block routed again
---------------------------------------

The same repair, then every signal wire destroyed (42,381 nets) and the
whole block routed along the global routes, which the unchanged nets keep
from the route stage. The first pass left 14,512 markers in 24 minutes,
against 14,530 in 33 minutes for the route stage's own first pass on the
same design, with 13 M1 spacing markers instead of 507.

The route took 1 h 29 min at 14 threads (peak 32.9 GB) and ended clean::

    [INFO DRT-0199]   Number of violations = 14512.
    [INFO DRT-0199]   Number of violations = 1560.
    [INFO DRT-0199]   Number of violations = 928.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The whole stage took 96 minutes. The final report of the variant
(``FLOW_VARIANT=eco do-6_report do-gds``, 9 minutes with the GDS), with
the SPEF read again for each corner, gives::

    [INFO FLW-0970] Worst setup slack at the slow corner: 20.2 ps
    [INFO FLW-0970] Worst hold slack at the slow corner: 18.6 ps
    [INFO FLW-0970] Worst setup slack at the fast corner: 363.6 ps
    [INFO FLW-0970] Worst hold slack at the fast corner: 3.0 ps
    Design area 24633 um^2 52% utilization.

Setup lost 19 ps and hold at the fast corner 9 ps against the stage's own
timing before the route, which had wire-load estimates on the changed nets.

The whole ``signoff run`` of the variant (``-D variant=eco --record``, 23
minutes at 12 jobs, ``runs/signoff.csv``) ended::

    SIGNOFF FAIL lbist_ctrl (not signed off): 25 passed; failed: slack, clocks; open: electrical

slack and clocks failed only because the pending list still named them:
every timing and clock item passed. Its figures:

- setup +20.2 ps at SS (``u_packet_engine.stage[0][51]`` to the write data
  of ``golden_bank[3]``); hold +19.1 ps at SS, +11.0 at TT and +3.0 at FF;
- port skew 48.7 ps at SS, 36.0 at TT and 32.7 at FF against 55.6, no port
  register over; clock pin slew 39.4 ps at TT against 60;
- static drop 1.25% on VDD and 1.12% on VSS; power 104.2 mW; routing, DRC,
  LVS, equivalence and gate-level simulation pass;
- electrical open: 9 pins over the 320 ps slew limit at SS (4 at TT), worst
  508.1 ps at ``place11700/A``, and ``wire16790/Y`` at 26.71 to 27.25 fF
  against 23.04.

The slew and capacitance misses lie on four nets, three of them made by the
stage's own slew repair: ``wire16790``, a ``HB1xp67`` delay cell, drives a
net of about 100 um to three buffers, and ``load_slew16789`` and
``load_slew16791`` drive the others. The stage's timer had extracted
parasitics for the old nets and only wire-load estimates for the nets that
its repairs made (``EST-0027``), so it took those nets for short ones. A
trial that estimated every net from placement first and then read the SPEF
again stopped the resizer (``EST-0104 inconsistent parasitics state``).

The project's own checks (``make checks`` on the variant's netlist and
database) passed: no SLVT cell, RVT 97.4% of 40,389 logic cells, reset,
scan shift through all 27 chains, utilization 52.0%, pin order and layers.

Sixth run: slew and capacitance on placement estimates
------------------------------------------------------

The stage now ends its repair with every net estimated from placement and
one more slew and capacitance repair. A first trial also repaired hold again
on those estimates; it found 1,159 endpoints under the 12 ps margin, put in
1,182 buffers, and measured the port registers up to 79.8 ps late (46.9 ps
with the extracted clock nets), so it was stopped before its route and hold
is repaired on the extracted parasitics only. The run's log::

    worst slack max 39.3
    worst slack min 12.0
    [INFO FLW-0983] Port registers: earliest -30.4 ps, latest 46.9 ps from the mean
    place11700/A                          320.00  483.44 -163.44 (VIOLATED)
    wire16790/Y                           320.00  472.64 -152.64 (VIOLATED)
    place10109/A                          320.00  352.20  -32.20 (VIOLATED)
    wire16790/Y                            23.04   25.47   -2.43 (VIOLATED)
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
    [INFO FLW-0990] 648 nets changed
    [INFO FLW-0987] 42381 nets to route again

On placement estimates the two nets that sign-off had found read 483 and
352 ps, and after the repair no pin is over a limit on those estimates.

The route took 1 h 39 min (five passes to 0 markers, antennas clean), the
whole stage 106 minutes. The final report of the variant gives setup
+48.5 ps and hold +18.0 ps at the slow corner, hold +2.4 ps at the fast
one. (The stage's log ends on ``invalid command name "tamp"`` after its last
command, ``write_sdc``, had written its file: the script's header comment
was edited while the run was reading it.)

The whole ``signoff run`` of the variant (``--record``, 27 minutes,
``runs/signoff.csv``), made with an empty pending list, ended::

    SIGNOFF FAIL lbist_ctrl (not signed off): 27 passed; failed: electrical

- setup +48.5 ps at SS (``u_packet_engine.log_select[0]`` to
  ``u_signature_compare.signature_word[33]``); hold +19.9 ps at SS, +10.1
  at TT and +2.4 at FF;
- port skew 48.2 ps at SS, 36.7 at TT, 33.3 at FF against 55.6; clock pin
  slew 39.4 ps at TT;
- no capacitance miss; 9 pins over the 320 ps slew limit at SS, worst
  325.9 ps at ``place13265/A`` and 324.8 ps at ``_29269_/B``, none at TT or
  FF;
- static drop 1.26% and 1.12%, power 104.2 mW; routing, DRC, LVS,
  equivalence, gate-level simulation and crossings pass.

The project's own checks passed on the variant's netlist and database (RVT
97.4% of 40,390 logic cells, no SLVT cell, 27 chains shifted, utilization
52.0%).

Seventh run: slew margin and no delay cells as repair buffers
-------------------------------------------------------------

The sixth run's worst slew pin sat on ``load_slew16791``, a ``HB1xp67``
delay cell that the stage's first ``repair_design`` had put in as a buffer
on a net of 68 um (15 of the 24 buffers of its two slew repairs were such
cells, although the delay cells are barred); the other pins were on a
``BUFx6f`` net of 93 loads at 321.2 ps. The stage now repairs slew to 10%
under the limit (``ECO_SLEW_MARGIN``) in both repairs, and a repair buffer
that comes out as a delay cell becomes ``BUFx2`` of the same Vt. The run's
log::

    [INFO RSZ-0034] Found 42 slew violations.
    [INFO RSZ-0039] Resized 12 instances.
    [INFO RSZ-0038] Inserted 38 buffers in 40 nets.
    [INFO FLW-0978] 31 repair buffers changed from delay cells to BUFx2
    [INFO RSZ-0032] Inserted 287 hold buffers.
    worst slack max 16.8
    worst slack min 12.0
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
    [INFO FLW-0978] 0 repair buffers changed from delay cells to BUFx2
    [INFO FLW-0990] 728 nets changed
    [INFO FLW-0987] 42320 nets to route again

The route reached 0 markers in seven passes (1 h 53 min at 14 threads, peak
32.2 GB, antennas clean); the whole stage took 2 h 1 min. The final report of the variant
gives setup +24.1 ps at the slow corner and hold -3.0 ps at the fast one.

The whole ``signoff run`` of the variant (``--record``, 25 minutes), made
with an empty pending list, ended::

    SIGNOFF FAIL lbist_ctrl (not signed off): 26 passed; failed: slack, electrical

- hold: one endpoint of 18,361 at FF, -3.0 ps, the chain hop from
  ``misr_unit[6].u_misr.group[1].bits[8]`` straight into the scan input of
  ``segment[3].u_segment.group[1].mask_bits[14]``; +0.7 ps at SS and
  +0.5 ps at TT on the same path. The stage's timer had read every endpoint
  at its 12 ps margin before the whole-block route, which moves the clock
  wires too;
- slew: 29 pins at SS of one net of 68 loads driven by ``place10217``
  (``BUFx5`` RVT), worst 329.1 ps; none at TT or FF;
- setup +24.1 ps at SS; port skew 49.1 ps at SS against 55.6; clock pin
  slew 39.5 ps at TT; static drop 1.25% and 1.11%; power 104.2 mW; routing,
  DRC, LVS, equivalence, gate-level simulation and crossings pass.

Vt stage on the routed variant
------------------------------

Both misses of the seventh run are a few picoseconds, on cells whose RVT
and LVT views share outline, pins and metal (their LEF macros differ only in
the threshold layer of the obstruction, as read for ``BUFx5``, ``BUFx6f``,
``BUFx8``, ``ICGx1`` and ``SDFHx1``). ``flow/scripts/eco_vt.tcl`` runs after
the variant's final report, on its extracted parasitics for both corners:

- the driver of each net with a pin over the slew limit less
  ``ECO_VT_SLEW_MARGIN`` (3%) at the slow corner becomes the LVT cell of
  the same size;
- while the worst hold slack is under ``ECO_VT_HOLD_MARGIN`` (2 ps), the
  cells of its endpoint's capture clock path, from the register towards the
  root, eight at most, are tried as LVT one at a time; a swap stays if it
  raises the worst hold slack of the whole block, leaves setup at zero or
  above, and moves no port register further than before (or 45 ps) from
  its clock's mean;
- the stage stops with an error where a driver is already LVT, where no
  swap raises a hold miss, or where setup or hold end under their margins.

No wire changes, so the flow makes the final report and the GDS again and
nothing is routed. On the sixth run's database the stage stopped, as it
should, on the net of ``load_slew16791``::

    eco_vt: net net16790 (325.9 ps) is driven by HB1xp67_ASAP7_75t_L, which has no faster cell of its size

Its first versions on the seventh run stopped on the hold endpoint (the
candidates were tried from the root first, and a cell turned down once was
not tried again after other swaps); the stage as committed gives::

    [INFO FLW-0970] Before: worst setup slack 24.1 ps, worst hold slack -3.0 ps
    [INFO FLW-0973] Net net10216 (329.1 ps): place10217 BUFx5_ASAP7_75t_R to BUFx5_ASAP7_75t_L
    [INFO FLW-0975] After the slew swaps: worst setup slack 40.0 ps, worst hold slack -3.0 ps
    [INFO FLW-0966] Port registers up to 49.1 ps from the mean
    [INFO FLW-0967] Hold at segment[3]...mask_bits[14]/SI: delaybuf_26_core_clk BUFx8 R to L, worst hold -3.0 to 0.4 ps
    [INFO FLW-0967] Hold at u_signature_compare.signature_word[11]/SI: clkbuf_leaf_30_core_clk_regs BUFx8 R to L, worst hold 0.4 to 1.8 ps
    [INFO FLW-0967] Hold at segment[3]...mask_bits[14]/SI: clkbuf_1_0__f_segment[3]...gated_clk BUFx8 R to L, worst hold 1.8 to 4.3 ps
    [INFO FLW-0969] After: worst setup slack 40.0 ps, worst hold slack 4.3 ps
    [INFO FLW-0983] Port registers: earliest -28.4 ps, latest 48.2 ps from the mean

(The FLW-0967 lines are shortened here.) Four cells changed Vt; the stage
took about 3 minutes at 2 threads.

The final report of the variant, made again (``FLOW_VARIANT=eco do-6_report
do-gds``, 12 minutes), gives setup +40.0 ps and hold +14.5 ps at the slow
corner, hold +4.3 ps at the fast one. The whole ``signoff run`` of the
variant (``--record``, 28 minutes, ``runs/signoff.csv``), made with an empty
pending list, ended::

    SIGNOFF PASS lbist_ctrl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- setup +40.0 ps at SS (``u_packet_engine.log_select[0]`` to
  ``u_signature_compare.signature_word[43]``); hold +19.6 ps at SS, +14.9
  at TT and +4.3 at FF (``misr_unit[4].u_misr.group[0].bits[7]`` to the
  scan input of ``u_signature_compare.signature_word[11]``);
- slew: no pin over, worst 308.6 ps at SS, 296.8 at TT, 305.3 at FF; no
  capacitance miss (worst 10.9 fF against 23.04);
- port skew 48.2 ps at SS, 36.2 at TT, 32.7 at FF against 55.6; clock pin
  slew 39.5 ps at TT against 60;
- static drop 1.25% on VDD and 1.11% on VSS; power 104.2 mW; routing, DRC,
  LVS, equivalence, gate-level simulation, crossings and the rest pass.

The project's own checks (``make checks`` on the variant's netlist and
database) passed: no SLVT cell, RVT 97.3% of 40,409 logic cells, reset,
scan shift through all 27 chains, utilization 52.0%, pin order and layers.

Not done
--------

The whole flow was not rebuilt from a clean checkout through the ECO and Vt
stages in one run: the seventh run started from the second routed design
that the committed flow makes (the clock tree stage as at ``40c5c38``), and
the Vt stage ran, as committed, on the seventh run's final report. The
whole-block route moves hold by several picoseconds against the ECO stage's
own timer (12 ps margin: +2.4 ps at FF after the sixth run, -3.0 ps after
the seventh), so a rebuild can end with other few-picosecond misses, which
the Vt stage repairs only where a swap on a capture clock path or a driver
serves; otherwise it stops with an error.
