Power grid: rails fed through M5
=================================

The first detailed route (see the clock tree and route record) left 26,906
markers after its first pass, 5,368 of them shorts on M3, and took 55 minutes
and 26 GB for that pass alone. We looked for the cause in the grid before
touching the router's settings.

Cause
-----

The grid joined the M2 rails straight to the 1.6 um M9 straps. ``pdngen``
builds each such joint as a stack of vias whose landing pads on M3 to M8 are
as wide as the strap, so every rail under every strap carried a bar about
1.5 um long on each of those layers. A count of the grid's shapes on the
floorplan database gave::

    VDD M3 count 6976 area 321.4 example 1.5x0.028
    VDD M7 count 9862 area 627.7 example 1.514x0.054

The bars lie 0.54 um apart under each of the 44 straps, so on the vertical
layers M3, M5 and M7 the columns under the straps, about a fifth of the
block's width, were closed to signals, and cells under them reached their
pins from M2 alone.

Fix
---

``flow/scripts/pdn.tcl`` now puts an M5 strap of 0.12 um under each M9 strap,
joins the rails to it, and joins M5 to the M8 straps and M8 to M9 where they
cross. The M8 straps are part of the first pass again, because M5 now picks
up the rails. The M3 pads shrank to 0.08 um::

    VDD M3 count 10785 area 29.8 example 0.08x0.034

One row pair between golden 1 and the schedule macros above it had rails that
no M5 strap reached, and ``pdngen`` stopped::

    [WARNING PDN-0178] Remaining channel (109.5120, 50.1120) - (149.8820, 50.6880) on M5 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The schedule macros now stand on the next 2.16 um grid line above golden 1,
inside its halo, so no row is left between them. ``check_power_grid`` finds
both nets connected, and the grid step takes about a minute.

Results
-------

The same netlist (commit ``a02f23f``) ran from the floorplan to the first
pass of detailed routing with the new grid, in a work tree of its own.

============================  ==============  ==============
Stage                         Stacks to M9    M5 straps
============================  ==============  ==============
Placement, setup (ideal)      +38.3 ps        +107.5 ps
After the tree, setup / hold  +1.7 / +9.0 ps  +109.2 / +8.5 ps
Global route, M3 usage        35.6%           30.8%
Global route, setup / hold    +6.4 / +9.3 ps  +52.7 / +4.0 ps
First routing pass, markers   26,906          13,668
First routing pass, time      55 min          41 min
============================  ==============  ==============

The second run shared the machine with other jobs, so its time is an upper
bound. The markers left after the first pass are mostly on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    Metal Spacing       26      0    345      0    529      0    280
    Recheck             13      0   2406      0   1511      0    391
    Short                0      1   1327     63    320      4    217
    eolKeepOut           0      0   3153      0    414      0    353

Not checked
-----------

Static IR drop has not been computed for the new grid. The rails now reach
M9 through 0.12 um M5 straps and the M8 crossings, so the drop is higher than
with the direct stacks; the sign-off run gives the figure.
