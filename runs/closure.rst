Closure at the cause
====================

The second routed design (``runs/second_routed_pass.rst``) met its repair
targets at global route and then missed hold, setup and slew at sign-off.
Each class was traced on that design, by timing its global-route database
(``5_1_grt.odb``, global-route parasitics, the flow's written SDC) against
its routed database with the extracted parasitics of its final report
(``6_final.spef`` for both corners, the flow SDC read again so that the port
budgets count from the routed tree's mean arrival, as sign-off does). The
scripts were OpenSTA sessions of the flow's ``run`` target and wrote nothing
to the databases. On the routed database they gave the sign-off run's worst
hold within 1.1 ps (-12.6 ps at FF against -12.1, -24.3 at SS against
-23.2).

Hold
----

Hold endpoints under 60 ps in either view, by group, with the change from
the global-route estimate to the extracted parasitics:

==========================  =========  ================  ===============  ===============
Group                       Endpoints  FF, median (ps)   FF, worst (ps)   SS, worst (ps)
==========================  =========  ================  ===============  ===============
Chain hops to scan inputs   7,770      -0.7              -18.1            -29.1
Register to register data   3,771      -1.2              -17.4            -29.0
Register to SRAM inputs     708        -1.8              -22.9            n/a
Ports to port registers     1,547      -2.4              -13.1            -16.8
Scan inputs to chain heads  27         -11.9             -40.0            -58.5
==========================  =========  ================  ===============  ===============

Three causes were found, and the layer RC of ``layer_rc.tcl`` is not one of
them:

- The global route reads short nets high. On every tenth signal net of the
  design, nets that the global route put under 1 fF of wire had 0.60 of that
  after extraction, nets of 1 to 3 fF had 0.87, and nets over 10 fF had
  0.99. Clock nets had 0.77 overall. A path through a chain of hold buffers
  is a chain of short nets, so it looks slower at global route than it is,
  and the SRAM inputs, with the longest hold chains, lost the most.
- The written SDC keeps the port reference register that the clock tree
  stage chose. Choosing it again on the global-route parasitics moved every
  scan input's hold by -3.2 ps at FF and -6.6 ps at SS.
- The scan inputs' paths start at a port net that the global route read at
  about twice its extracted capacitance (11.6 fF against 6.2 on
  ``scan_in[17]``), and end at chain heads on gated MISR leaves whose clock
  arrives later than the reference register's after routing. On the worst
  one, the port driver lost 8.3 ps, its hold buffer 5.2 ps and the clock
  skew 10.9 ps at FF.

The estimate cannot be corrected by layer, because long nets already agree.
The flow's repair after global route (``flow/scripts/post_global_route.tcl``)
now repairs hold to 20 ps, which covers every group's worst step at FF but
the SRAM inputs', and puts delay cells after the port buffer of each scan
input until its hold is 65 ps at both corners. The ECO stage repairs what
the extracted parasitics still show.

Setup
-----

The log read path lost 88.8 ps on its worst endpoint
(``u_signature_compare.signature_word[34]``: +75.3 ps at global route,
-13.5 ps extracted), against a median of -13.3 ps over the 128 endpoints
under 150 ps in both views. About 60 ps of it lay in the data path: the
``place9915`` buffer drives 68 loads, and its far branch took 12.5 ps more
wire delay after routing, while the ``OR3x1`` at the end of the log mux
drove 20.3 fF where the global route had read 14.4 fF. The rest was clock
skew, 18.5 ps worse between the launch and capture leaves, and 6 ps less
reconvergence credit. The flow now limits fanout to 32 from placement on,
which splits nets like that of ``place9915``, and repairs setup to 60 ps
after global route.

Slew
----

The route stage's output had 60 pins over the 320 ps limit (378.1 ps at
SS) where the repair after global route had left none, because that repair
worked to the limit itself. Later a net of 68 loads on a ``BUFx5`` and one
of 93 loads on a ``BUFx6f`` sat at 321 to 329 ps after the ECO stage. The
flow SDC now sets a maximum transition of 290 ps and a maximum fanout of 32,
which placement, the clock tree stage and the repair after global route
repair to. Slew-repair buffers that come out as ``HB1xp67`` delay cells
become ``BUFx2`` of the same Vt after each repair.

Port skew and clock pin slew
----------------------------

Both were closed in the clock tree stage and are left as they were.

The clean rebuild
-----------------

The flow of commit ``a09e6fb`` carries these changes, and its clean rebuild
(``runs/clean_rebuild.rst``) gave at global route, before and after the
repair of ``post_global_route.tcl``, with global-route parasitics:

==================================  ===========  ===========
Figure                              Before       After
==================================  ===========  ===========
Worst setup slack                   -48.7 ps     -10.6 ps
Worst hold slack                    -66.5 ps     +16.6 ps
Pins over 290 ps                    117          0
Worst slew                          408.8 ps     under 290 ps
Hold endpoints under 20 ps          2,258        0 at the repair's end
Delay cells at scan inputs          0            18 (one a port)
==================================  ===========  ===========

The clock tree stage had read setup at +34.0 ps and hold at +8.9 ps on
placement parasitics, so the step to global route cost 83 ps of setup and
75 ps of hold before any repair. The repair's setup step reached +34.5 ps,
and the hold repair that followed then took one endpoint
(``u_signature_compare.log_word[1]``, on the log read path) to -10.6 ps:
the log words' D pins carry both the log read path and short hold paths,
so a hold buffer there delays both. The hold repair is the stage's longest
step (about 25 minutes of its 41).

The route stage's own output, before the ECO stage (final report of the
base variant, extracted parasitics for each corner, ``6_finish.rpt``):

====================  ==========================  ==========================
Figure                Second routed design        Clean rebuild
====================  ==========================  ==========================
Setup at SS           -13.5 ps (log read path)    -30.1 ps (log read path)
Hold at FF            -12.1 ps (scan input)       +6.8 ps (chain hop)
Hold at SS            -23.2 ps (scan input)       +15.9 ps
Pins over 320 ps      60 (378.1 ps)               4 (473.1 ps)
Pins over 304 ps      n/a                         43
Port registers        93.9 ps late (sign-off)     62.2 ps late (ECO stage's
                                                  own measure)
Route                 1 h 54 min, 0 markers       2 h 18 min, 0 markers
====================  ==========================  ==========================

Hold is closed at the route stage with the specification's margin at FF,
and the scan inputs no longer bind. Setup got worse on the same log read
endpoint family: -10.6 ps at global route and -30.1 ps after routing, a
step of 19.5 ps, so the cause lies in the hold buffers on the log words' D
pins rather than in the estimate. The worst slew is behind one of the new
scan-input delay cells (``grt_scan_hold_18``, an ``HB2xp67`` placed at the
port buffer and driving the long net to the chain head of
``u_rx_fifo.storage[2][37]``), which the repair after global route read
under 290 ps. The late port registers lie on the gated leaves of
``segment[2].u_segment.group[1]`` and ``group[4]``.

A whole sign-off run of that output (``runs/clean_rebuild.rst``) agreed
with these figures to the tenth of a picosecond, and found port skew at
62.2 ps at SS (5 of 2,100 port registers over 55.6 ps), so port skew did
not stay closed from the tree to the routed design.

Hold at FF on the third clean rebuild
-------------------------------------

The third clean rebuild's route stage (``runs/clean_rebuild.rst``, section
"Third clean rebuild") came out at +1.7 ps at FF, where its repair after
global route had left every hold endpoint at +19.9 ps or more. Its
global-route database (``5_1_grt.odb``, the global route's parasitics)
and its routed database (``6_final.odb`` of the base variant, with the
extracted SPEF at each corner) were timed again in OpenROAD with the
flow's written constraints and both corners loaded, endpoints under 60 ps
in either view. The step from the estimate to the extracted parasitics,
by group:

==========================  =========  =========  ==========  ===========  ===========
Group                       Endpoints  FF median  FF worst    FF worst     SS worst
                            at FF      step (ps)  step (ps)   routed (ps)  routed (ps)
==========================  =========  =========  ==========  ===========  ===========
Chain hops to scan inputs   7,027      -0.7       -23.7       +1.7         +26.1
Register to register data   3,736      -2.0       -26.9       +3.5         +8.8
Register to SRAM inputs     520        -2.3       -22.7       +10.4        over 60
Ports to port registers     1,500      +4.3       -12.4       +22.1        +57.7
Scan inputs to chain heads  11         -6.5       -16.3       +30.7        over 60
==========================  =========  =========  ==========  ===========  ===========

The two worst endpoints at FF, taken apart stage by stage:

- A mask bit into a MISR bit (``segment[3]`` group 0 ``mask_bits[3]`` to
  ``misr_unit[6]`` group 0 ``bits[3]``, ``func``): +26.8 ps at global
  route, +3.5 ps routed. The data path took 1.2 ps less and the
  reconvergence credit 1.9 ps less. The other 20.2 ps are the clock tree:
  the launch clock arrived 49.4 ps earlier than estimated and the capture
  clock only 29.2 ps earlier. Below the root buffer, where the two branches
  part, the launch branch (seven buffers, the mask group's clock gate and
  its two gated buffers) lost 26.7 ps to the extraction, and the capture
  branch 4.7 ps, with its two delay buffers ``delaybuf_37`` and
  ``delaybuf_36`` (21 and 15 fF of load) 3.7 ps slower than estimated.
- The chain hop into ``u_seed_queue.group[7].tail_bits[13]``: +21.2 ps at
  global route, +1.7 ps routed. The clock branches gave 9.6 ps of the
  19.5 ps, the launch register's clock-to-QN 5.4 ps (its net to the scan
  input read high at global route), the wire to the scan input 1.1 ps and
  the reconvergence credit 3.4 ps.

The cause is the one found on the second routed design, now in the clock
tree: the global route reads short nets high and long nets about right
or a little low. A branch of short clock hops is read much slower than it
will route, a branch with long nets only a little, so two registers whose clocks part
near the root can lose 20 ps of hold between the estimate and the routed
design. OpenROAD's estimate has one resistance and capacitance for each
layer and none for each net, so it cannot be corrected there. What the
flow can set is the margin that its repair after global route works to:
the worst step at FF was 26.9 ps, so +5 ps at FF after routing needs a
margin of 32 ps against the present 20.

Trial of a 32 ps margin at global route (2026-12-21, 23:36 to 00:54 UTC):
the global route stage of the committed flow with ``GRT_HOLD_MARGIN = 32``,
run from a copy of the clone on the third clean rebuild's clock tree
database, at 14 threads, beside the fourth clean rebuild. Its first hold
repair found 7,169 endpoints under the margin, against 2,300 at 20 ps in
the third rebuild. In both, the repair's worst endpoint stopped at
+10.0 ps (the scan input of ``segment[0]`` group 6 ``mask_bits[10]``)
while it added and removed buffers elsewhere. The third rebuild's repair
stayed there for about 2,100 iterations and then reached its margin
(38 hold buffers kept, 0.9% more area). The trial was still there after
3,800 iterations and 1 h 18 min, with 1.5% more area, and was stopped; its
detailed route was not run, so what the 32 ps margin gives after routing
is not known. The hold repair's time, not its buffer count, is what the
larger margin costs here.

Not closed
----------

- Hold margin at FF: +1.7 ps on the third clean rebuild against +5 ps. Tried: the
  repair after global route to 20 ps (which met the margin in the first two
  clean rebuilds, +6.8 and +5.7 ps, and not in the third), LVT swaps on the
  capture clock path in the Vt stage (no swap raised the worst endpoint:
  each one clocked other registers earlier too), and a 32 ps margin at
  global route (above, stopped before converging). Three endpoints are
  under +5 ps at FF on the route stage's output, so three hold buffers
  would close it on the routed database; the ECO stage's route of changed
  nets is what stops that (``runs/clean_rebuild.rst``).

- Setup: the log words' D pins need their setup repair after the hold
  repair, or hold buffers placed on the short branch only. Not yet run.
- Slew: a scan-input delay cell at the port buffer drives the whole net to
  the chain head. The delay should sit at the chain head's end of the net,
  or the slew repair should see the net routed. Not yet run.
- Port skew: 62.2 ps after routing against 39.8 ps at the tree, in the
  stage's own measure, on the gated leaves of ``segment[2]``. Where the
  step comes from was not looked into.
- The ECO stage's route of changed nets walks the whole die, so the stage
  takes hours (``runs/clean_rebuild.rst``); the Vt trial there shows that
  this output needs one new route at most.
