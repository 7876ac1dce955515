Runs
====

==================  ==================  ========  ===  ==========  ========  ========  ==============
Run                 Stage reached       WNS (ps)  TNS  Hold        Overflow  DRC       Cell area
==================  ==================  ========  ===  ==========  ========  ========  ==============
Stand-in netlist    detailed placement  n/a       n/a  n/a         n/a       n/a       4,198 um2 (GP)
Full RTL, first     floorplan (SDC)     n/a       n/a  n/a         n/a       n/a       n/a
Full RTL            detailed placement  +116.6    0    1 endpoint  n/a       n/a       5,765 um2
CI, empty build     global placement    n/a       n/a  n/a         n/a       n/a       5,746 um2 (GP)
27 chains           detailed placement  +38.3     0    n/a         n/a       n/a       n/a
Tree, first         clock tree          n/a       n/a  -59.3 ps    n/a       n/a       n/a
Tree, second        global route        +6.4      0    +9.3 ps     0         n/a       24,648 um2
Tree, second        detailed route,     n/a       n/a  n/a         0         26,906    n/a
                    first pass only
M5 grid feed        detailed route,     +52.7     0    +4.0 ps     0         13,668    n/a
(old RTL)           first pass only
Second review RTL   global route        +49.5     0    +10.0 ps    0         n/a       24,555 um2
Second review RTL   sign-off            +49.5     0    -1.3 ps     0         0         6,206 um2
ECO, second run     repair only; route  +49.5     0    +5.1 ps     n/a       n/a       n/a
                    stopped at 20%
Fourth grid, port   clock tree          +111.6    0    +8.3 ps     n/a       n/a       n/a
balance
Fourth grid, port   global route        +30.3     0    +9.4 ps     0         n/a       24,601 um2
balance
Fourth grid, port   detailed route      n/a       n/a  n/a         0         0         n/a
balance
ECO, third run      repair; route       +12.8     0    +8.0 ps     n/a       1,465     n/a
                    stopped (DRT-1231)
ECO, fourth run     repair; route       +39.3     0    +12.0 ps    n/a       2,518     n/a
                    stopped in pass 2
ECO, fifth run      final report        +20.2     0    +3.0 ps     0         0         24,633 um2
ECO, fifth run      sign-off            +20.2     0    +3.0 ps     0         0         6,284 um2
ECO, sixth run      final report        +48.5     0    +2.4 ps     0         0         n/a
ECO, sixth run      sign-off            +48.5     0    +2.4 ps     0         0         6,284 um2
ECO, seventh run    final report        +24.1     0    -3.0 ps     0         0         24,636 um2
ECO, seventh run    sign-off            +24.1     0    -3.0 ps     0         0         6,286 um2
Vt stage            final report        +40.0     0    +4.3 ps     0         0         24,636 um2
Vt stage            sign-off            +40.0     0    +4.3 ps     0         0         6,286 um2
Clean rebuild,      clock tree          +34.0     0    +8.9 ps     n/a       n/a       n/a
a09e6fb
Clean rebuild,      global route        -10.6     -11  +16.6 ps    0         n/a       n/a
a09e6fb
Clean rebuild,      final report        -30.1     n/a  +6.8 ps     0         0         24,793 um2
a09e6fb
Second clean        global route        +47.8     0    +16.6 ps    0         n/a       n/a
rebuild, eedb133
Second clean        ECO stage, before   +28.3     n/a  +5.7 ps     n/a       0         n/a
rebuild, eedb133    swaps
Second clean        ECO stage, after    +28.3     n/a  +5.7 ps     n/a       n/a       n/a
rebuild, 3d0ee8c    16 swaps, no route
Second clean        sign-off            +28.3     0    +5.7 ps     0         0         6,442 um2
rebuild, 3d0ee8c
Third clean         global route        +38.1     0    +19.9 ps    0         n/a       n/a
rebuild, e5d3817
Third clean         final report        -1.7      n/a  +1.7 ps     0         0         25,173 um2
rebuild, e5d3817
Third clean         ECO stage, after    +39.4     n/a  +1.7 ps     n/a       n/a       n/a
rebuild, 0df5a03    22 swaps
Third clean         sign-off            +39.4     0    +1.7 ps     0         0         n/a
rebuild, c0a809c
Hold margin 32 ps   global route,       n/a       n/a  +10.0 ps    n/a       n/a       n/a
trial               stopped in hold
                    repair
Fourth clean        global route        +38.1     0    +19.9 ps    0         n/a       n/a
rebuild, db0bdf5
Fourth clean        final report        -1.7      n/a  +1.7 ps     0         0         25,173 um2
rebuild, db0bdf5
Fourth clean        ECO stage, after    +39.4     n/a  +1.7 ps     n/a       n/a       n/a
rebuild, db0bdf5    22 swaps
Fourth clean        sign-off            +39.4     0    +1.7 ps     0         0         6,823 um2
rebuild, db0bdf5
Release run,        sign-off            +39.4     0    +1.7 ps     0         0         6,823 um2
db0bdf5             (--release)
ECO route trial,    route of 44 nets,   n/a       n/a  n/a         n/a       0         n/a
20 buffers          others held
Rebuild, 49e6e0a    sign-off            +39.4     0    +1.7 ps     0         0         6,823 um2
Rebuild, 49e6e0a,   sign-off            +39.4     0    +1.7 ps     0         0         6,823 um2
views ordered
Hold ECO, 15239ac   route of 7 nets,    n/a       n/a  n/a         n/a       0         n/a
                    others held
Hold ECO, 15239ac   sign-off            +39.4     0    +5.2 ps     0         0         6,823 um2
Clean run through   sign-off            +39.4     0    +1.7 ps     0         0         6,823 um2
the ECO, 99acd62
Clean run through   route of 7 nets,    n/a       n/a  n/a         n/a       0         n/a
the ECO, 99acd62    others held
Clean run through   sign-off of the     +39.4     0    +5.2 ps     0         0         6,823 um2
the ECO, 99acd62    hold ECO
Release run,        sign-off of the     +39.4     0    +5.2 ps     0         0         6,823 um2
99acd62             hold ECO
                    (--release)
Clean run,          sign-off            +39.4     0    +1.7 ps     0         0         6,823 um2
f9720f6
Clean run,          route of 7 nets,    n/a       n/a  n/a         n/a       0         n/a
f9720f6             others held
Clean run,          sign-off of the     +39.4     0    +5.2 ps     0         0         6,823 um2
f9720f6             hold ECO
Release run,        sign-off of the     +39.4     0    +5.2 ps     0         0         6,823 um2
f9720f6             hold ECO
                    (--release)
RTL repair,         clock tree          +64.8     0    +8.5 ps     n/a       n/a       n/a
940854f
RTL repair,         global route        +59.4     0    +20.0 ps    0         n/a       n/a
940854f
RTL repair,         ECO stage, after    +34.7     n/a  +7.0 ps     n/a       0         n/a
940854f             11 swaps, no route
RTL repair,         sign-off (FAIL:     +34.7     0    +7.0 ps     0         0         6,782 um2
940854f             clock pin slew)
Clock leaf move,    ECO stage, route    n/a       n/a  n/a         n/a       0         n/a
2a3c6b9             of 2 nets, others
                    held
Clock leaf move,    sign-off (FAIL:     +34.7     0    +7.0 ps     0         0         6,782 um2
2a3c6b9             stale pending row)
Clean run,          sign-off            +34.7     0    +7.0 ps     0         0         6,782 um2
8e7d729
Fabric pins ECO,    final report        +34.7     0    n/a         n/a       0         n/a
73a94c7             (5 nets routed,
                    others held)
Fabric pins ECO,    sign-off            +34.7     0    +7.0 ps     0         0         6,782 um2
64d311f
Fabric pins ECO,    sign-off            +34.7     0    +7.0 ps     0         0         6,782 um2
clean, 3e0c270
Rebuild, 2af8bed    final report of     +34.7     0    n/a         n/a       0         n/a
                    the fabric pins ECO
Seed flush ECO,     stopped before the  n/a       n/a  n/a         n/a       n/a       n/a
6237b8d             edit (hold buffer)
Seed flush ECO,     final report (4     +34.7     0    n/a         n/a       0         n/a
31c3638             nets routed,
                    others held)
Seed flush ECO,     sign-off            +34.7     0    +7.0 ps     0         0         6,782 um2
31c3638
==================  ==================  ========  ===  ==========  ========  ========  ==============

The sign-off rows are whole ``signoff run`` results at SS for setup and FF
for hold, with extracted parasitics; their cell area excludes the SRAMs.
The first (``Second review RTL``) is recorded in ``runs/first_signoff.rst``;
its DRC column counts the router's markers, and the kit's deck found M6.W.2
and M7.W.2 faults on the grid's via pads. The last (``Vt stage``,
``runs/eco.rst``) printed SIGNOFF PASS; its figures stood in
``runs/signoff.csv`` until the second clean rebuild's run replaced them. The clean rebuild rows (``runs/clean_rebuild.rst``)
come from the stage logs of the flow of commit ``a09e6fb`` rebuilt from a
fresh clone; its final report row is the route stage's own output before
the ECO stage. The second clean rebuild's rows come from the same record:
the route stage of commit ``eedb133`` from a fresh clone, its ECO stage's
own figures on the extracted parasitics, and the whole sign-off run after
the ECO stage, Vt stage and views of commit ``3d0ee8c`` in the same build
folder, which printed SIGNOFF FAIL on one pin's slew (333.7 ps at SS) and
wrote ``runs/signoff.csv``. The ECO rows before it give
the stage's own timing after its repair, with wire-load estimates on the
changed nets, and the router's markers where its route stopped.
The third clean rebuild's rows come from the route stage of commit
``e5d3817`` from a fresh clone and the ECO stage and sign-off of commits
``0df5a03`` and ``c0a809c`` in the same build folder. The hold margin trial
(``runs/closure.rst``, section "Hold at FF on the third clean rebuild")
gives the worst hold slack where its repair was stopped. The fourth clean
rebuild's rows come from one ``make signoff SIGNOFF_ARGS=--record`` in a
fresh clone of commit ``db0bdf5`` with nothing edited, which made the
third rebuild's databases again and printed SIGNOFF PASS; it is the clean
run of release 1.0, and its release run (``--release``) also printed
SIGNOFF PASS (``runs/clean_rebuild.rst``, sections "Fourth clean rebuild"
and "Release run").

The ECO route trial (``runs/eco_route.rst``) routed the nets of 20 dummy
buffers on a clean rebuild's routed block with every other wire held; its
DRC column is the router's count, and a check of the block read again
listed one corner spacing marker on the new wires.

Slack is at the slow corner. Up to detailed placement the clocks are ideal
and the parasitics come from placement; from the clock tree on the clocks
are propagated, with global-route parasitics at global route. The hold
figure counts endpoints below zero at either corner in the flow's report, or
gives the worst hold slack of both corners where the clocks are propagated.
The first tree stopped in hold repair (see the clock tree record). Cell area
from global route on includes the SRAMs' Liberty area.

The rows of commit 49e6e0a and of the hold ECO (``runs/eco_hold.rst``) come
from one build folder: a clean ``make signoff`` of commit ``49e6e0a`` from
a fresh clone, which printed SIGNOFF FAIL only on the order of the FF
model's timing groups, then ``make signoff`` of commit ``15239ac`` there,
which rebuilt the views in a fixed order, printed SIGNOFF PASS for release
1.0, and made and signed off the hold ECO. Its ECO row is the stage's own
route; the sign-off row is the second run of the ECO's configuration, after
an exception that matched no change was taken out of it.

The rows of commit 99acd62 come from one ``make signoff`` from a fresh
clone with an empty build folder and no ``--record``, which signed off
release 1.0, made the hold ECO and signed it off (``runs/eco_hold.rst``,
section "Clean run through the ECO"); the release run used the same build
folder.

The rows of commit f9720f6 come from one ``make signoff`` from a fresh
clone with an empty build folder and no ``--record``, the clean run of
release 1.2, which also made the late and early timing models of both
databases and passed ``make views-compare`` on each (``runs/views.rst``,
section "Models that carry the block's derated timing"); the release run
used the same build folder.

The rows of commit 940854f come from one build of its flow inputs in an
empty build folder, then ``make views`` and ``signoff run --record`` in the
same folder, not from a clean ``make signoff`` (run record "RTL repair of
the capture handshake and the fabric reset").

The rows of commit 2a3c6b9 come from the same build folder as those of
commit 940854f: its ECO stage ran again with the clock leaf step, then
``make views`` and ``signoff run --record``. The row of commit
8e7d729 comes from ``make signoff`` in a fresh clone that began with an
empty build folder, whose flow was restarted once from its global route
database, with no ``--record`` (run record "RTL repair of the capture
handshake and the fabric reset", section "Clean run").

The rows of the ECO of the fabric pins come from the build folder of the
frozen layout (the ECO at commit 73a94c7, then ``make views`` and ``signoff
run --record``, recorded in commit 64d311f), and from ``make signoff`` of
commit 3e0c270 in the clone of the earlier clean run, with no ``--record``
(run record "ECO of the fabric pins and the timing models' loads").

``make signoff SIGNOFF_ARGS=--record`` of commit 3aea204, whose bench tries
the shortest fabric reset, ran in the same build folder on the same database
and wrote the same figures again, so the rows of the ECO of the fabric pins
are unchanged (run record "Shortest fabric reset").

The rows of the ECO of the seed queue's flush come from one build folder that
began empty on 2026-12-25: the flow of commit 2af8bed through the ECO of the
fabric pins (``make eco-port-close``), then ``make signoff
SIGNOFF_ARGS=--record`` of commit 6237b8d, which stopped in the ECO script,
and of commit 31c3638, which ran to its end (run record "ECO of the seed
queue's flush").
