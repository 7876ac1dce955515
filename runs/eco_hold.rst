Hold ECO on the release 1.0 database
====================================

Release 1.0 signed off with hold slack of +1.7 ps at FF, against the
specification's margin of +5 ps for flat timing in the tile (section
"Sign-off margins"). The hold ECO (``make signoff-hold``,
``flow/scripts/eco_hold.tcl``) mends the released database without
touching the flow that made it: it reads the ECO variant's ``6_final.odb``
and the parasitics that sign-off extracted from it at FF and SS, puts a
delay cell beside each endpoint that is under +5 ps at FF in either mode,
and routes only the changed nets, with every other wire held
(``route_changed_nets``, ``runs/eco_route.rst``). The result is the flow
variant ``hold``, signed off with ``signoff/lbist_ctrl_hold.toml``.

The run below was made in the build folder of a clean ``make signoff`` of
commit 49e6e0a (fresh clone, empty build folder, 2026-12-22 14:35 to 16:59
UTC, 14 threads). That run stopped at sign-off on the order of the FF
model's timing groups (``runs/views.rst``). With the order fixed, ``make
signoff`` of commit 15239ac in the same build folder rebuilt the views,
signed off release 1.0 (SIGNOFF PASS, 30 checks), ran ``make checks``
(PASS) and went on into the hold ECO, the ECO's views and its sign-off.
The flow stages were not run again: they were up to date.

Endpoints
---------

Sign-off's parasitics (``parasitics/FF.spef`` and ``SS.spef``) were read in
one session per corner and mode, with the mode's constraints as sign-off
reads them. Twelve endpoints were under +8 ps at FF, the same in ``func``
and ``shift``, and three under +5 ps:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold at FF before
     - Setup at SS before
     - Hold at FF after
   * - ``u_seed_queue.group[7].tail_bits[13]``, SI
     - +1.73 ps
     - +875.8 ps
     - +24.59 ps
   * - ``misr_unit[6].u_misr.group[0].bits[3]``, D
     - +3.51 ps
     - +508.0 ps
     - +16.39 ps
   * - ``misr_unit[6].u_misr.group[0].bits[6]``, D
     - +4.61 ps
     - +529.6 ps
     - +17.32 ps
   * - ``misr_unit[6].u_misr.group[0].bits[10]``, D (not changed)
     - +5.24 ps
     - +529.4 ps
     - +5.19 ps

The delay cell is ``HB1xp67_ASAP7_75t_R``, about 12 ps at FF and 25 to
30 ps at SS at these loads. Every endpoint had hundreds of picoseconds of
setup slack, so the stage's setup floor (+25 ps after the cell's delay)
never bound.

Placement and route
-------------------

The fill was removed, each cell was inserted at its load's origin, and
``detailed_placement`` moved only the three new cells (every other cell
locked), by 0.5 um at most. The check after legalization found no existing
cell moved, resized or removed. ``route_changed_nets`` then routed the six
changed nets::

    [INFO FLW-0701] 3 delay cells added, 6 nets to route
    [INFO FLW-0741] Routing 6 changed nets, every other wire held
    [INFO FLW-0742] Markers by pass: 5, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1
    [WARNING FLW-0703] Route 1: markers with held nets _02103_, which are routed again
    [INFO FLW-0741] Routing 7 changed nets, every other wire held
    [INFO FLW-0742] Markers by pass: 4, 0
    [INFO FLW-0749] Check in a new session: 0 markers on the changed nets, 0 shorts
    [INFO FLW-0743] Routed 7 nets in 68.5 s (markers by pass 4, 0), every other net's wires unchanged

The one marker of the first route was a short on M2 between the input net
of ``hold_eco_2`` and the held net ``_02103_``, whose M2 wire runs over the
site where the cell was legalized, so the pin had no clear access. The stage
routes such a held net again with the changed nets. The first route took
1 min 32 s, the second 62 s; the whole stage, timing included, 4 min. Every
other net's DEF record was compared before and after, and none changed.
The rows were then filled again (703,830 fill cells against 703,990).
The kit has no antenna rules, so the antenna step found nothing to repair.

Result
------

The ECO's sign-off (``signoff run signoff/lbist_ctrl_hold.toml -D
variant=hold``) read the figures below. Its first run in ``make signoff``
printed SIGNOFF FAIL on one item only: the configuration listed
``hold_eco_*`` and ``FILLER*`` under ``frozen.except``, and the check
found no change that needed them (the delay cells are buffers, which the
logic comparison allows, and fill is not a start cell it compares). With
the exception taken out, the second run, with ``--record``, printed
SIGNOFF PASS (30 checks passed, frozen and goals among them, in 16 min 55 s). The "after" column of the table above is from the first
run's FF parasitics, read the same way as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Hold ECO
   * - Hold at FF, worst
     - +1.7 ps
     - +5.2 ps (``misr_unit[6]`` group 0 bit 10, not changed)
   * - Hold at TT, worst
     - +4.3 ps
     - +6.5 ps
   * - Hold at SS, worst
     - +7.0 ps
     - +6.9 ps
   * - Setup at SS, worst
     - +39.4 ps
     - +39.4 ps
   * - Port skew at SS
     - 47.2 ps
     - 47.2 ps
   * - Slew, worst (SS, TT, FF)
     - 275.5, 218.1, 217.7 ps
     - 275.5, 218.1, 217.7 ps
   * - Clock pin slew at TT
     - 41.6 ps
     - 41.6 ps
   * - Power
     - 104.91 mW
     - 104.91 mW
   * - ``frozen``: cells added, removed, resized, moved
     - n/a
     - 3, 0, 0, 0
   * - ``frozen``: nets rerouted
     - n/a
     - 7

Hold at SS fell by 0.02 ps (+6.96 to +6.94 ps), and the worst
FF endpoint that was left alone (+5.24 ps before) reads +5.19 ps, so the
margin at FF is now 0.19 ps above the specification's. ``make checks`` on
the ECO's netlist and database printed ``checks: PASS``.

Views
-----

``make views-hold`` wrote the ECO's views in 5 min, and they were committed
in ``views/hold/``. The LEF abstract equals release 1.0's byte for byte; the
timing models differ by 0.35 ps at most. ``make views-compare`` on them (4
min 10 s) gave the same figure per port group as on release 1.0's models,
and failed on the same 19 scan outputs (late clock-to-output up to 5.4 ps
early at SS and 6.1 ps at FF, against 4 ps), which ``signoff/pending``
lists.

Release run
-----------

``signoff run signoff/lbist_ctrl_hold.toml -D variant=hold --release`` from
commit 2696fed on the same build folder printed SIGNOFF PASS with 31 checks
passed (lock, record, frozen and goals among them; not applicable: antenna,
levels, faults) in 15 min.

Clean run through the ECO
-------------------------

``make signoff`` from a fresh clone of commit 99acd62 (whose design,
flow, views and configurations are those of 2696fed), with an empty build
folder, no ``--record`` and nothing run or edited in the clone, ran from
2026-12-22 19:49 to 22:37 UTC (2 h 48 min, flow stages at 14 threads,
sign-off at 8). Times from the results' dates:

======================================  ===========
Step                                    Ended (UTC)
======================================  ===========
Route stage, ``base/6_final.odb``       21:20
ECO stage (LVT swaps) and GDS           21:43
Views of release 1.0                    21:48
Release 1.0 sign-off                    22:04
``make checks``, then hold timing       22:06
Hold ECO, route of changed nets         22:10
Hold ECO's report and GDS               22:16
ECO's views                             22:20
ECO's sign-off                          22:36
``make checks`` on the ECO              22:37
======================================  ===========

- Release 1.0's configuration: SIGNOFF PASS, 30 checks passed (lock,
  rebuilt and record among them); not applicable: frozen, antenna,
  levels, faults. ``checks: PASS``.
- The hold ECO found the same three endpoints (1.73, 3.51 and 4.61 ps at
  FF in both modes), added the same three cells, and routed 6 nets, then 7
  with the held net ``_02103_`` (markers by pass 5, 1, ..., 1, then 4, 0;
  the stage's log reads "Routed 7 nets in 93.3 s", against 68.5 s in the
  run above; the cause of the difference was not looked into). A check in
  a new session
  found 0 markers and 0 shorts on the changed nets.
- The ECO's configuration: SIGNOFF PASS, 31 checks passed (lock, rebuilt,
  frozen, goals and record among them, every recorded figure equal);
  not applicable: antenna, levels, faults. ``checks: PASS``.
- Figures: hold +5.19 ps at FF, +6.53 at TT, +6.94 at SS; setup +39.4 ps
  at SS; slew 275.5 ps at SS, 218.1 at TT, 217.7 at FF; port skew 47.2 ps
  at SS; ``frozen``: 3 cells added, 0 removed, resized or moved, 7 nets
  rerouted. The committed views of release 1.0 and of the ECO
  (``views/hold/``) equalled the rebuilt ones (``rebuilt``).

The verdict lines of that run's log, in order::

    SIGNOFF PASS lbist_ctrl: 30 passed; not applicable: frozen, antenna, levels, faults
    checks: PASS
    SIGNOFF PASS lbist_ctrl_hold: 31 passed; not applicable: antenna, levels, faults
    checks: PASS

The netlists and DEF files of the route stage, the ECO stage and the hold
ECO equal those of the run above byte for byte. The ``.odb`` files from
global route on differ in a few hundred bytes while their DEF files are
equal. The SDC that the clock tree stage writes groups the cells of its
exceptions in another order: a one-off script (not committed), which
expanded each exception into its from-to pairs of cells and was seen to
find 1,270 differing pairs after one cell name was changed in a copy,
found the same 8,447,150 pairs in both. Neither difference changed a
written layout or netlist.

``signoff run signoff/lbist_ctrl_hold.toml -D variant=hold --release`` on
the clean run's build folder, from the same clone with its own ``--out``
(22:44 to 22:59 UTC, 8 threads), then printed SIGNOFF PASS with 31 checks
passed (lock, rebuilt, frozen, goals and record among them, every recorded
figure equal; not applicable: antenna, levels, faults).

What was not run
----------------

Placing the new cells away from held M2 wires was not tried; the
stage instead routes the one blocking net again.
