First routed design and its sign-off
====================================

The RTL of commit ``76770f8`` (the fixes of the second review) ran from an
empty build folder to GDS with the flow of commit ``673863c``: the grid fed
through M5 straps, a setup margin of 30 ps in every repair, and the hooks as
before. The same flow is committed unchanged since, apart from the ECO stage.

Flow
----

============================  ==========  ==========  ==================
Stage                         Setup (ps)  Hold (ps)   Other
============================  ==========  ==========  ==================
Detailed placement (ideal)    +11.5       n/a         51% utilization
Clock tree, margin 0          +1.0        +8.9        log read path
Clock tree, margin 30 ps      +52.1       +8.9
Global route                  +49.5       +10.0       0 overflow
Detailed route                n/a         n/a         0 markers
============================  ==========  ==========  ==================

With the stock setup margin of zero, the repair after the tree stopped at
+1.0 ps on the log read path (``u_packet_engine.log_select[1]`` through a
fan-out of 64 log words), whose launching scan flop drove 16 fF at a 259 ps
slew. With ``SETUP_SLACK_MARGIN = 30`` the same stage ends at +52.1 ps.

Global routing needed eight of its extra rip-up passes and ended with no
overflow, at 22% of the capacity (M3 30.2%). Detailed routing ran with 14
threads and took 1 h 52 min, with a peak of 28.7 GB::

    [INFO DRT-0199]   Number of violations = 14422.   (pass 0, 29 min)
    [INFO DRT-0199]   Number of violations = 1445.    (pass 1)
    [INFO DRT-0199]   Number of violations = 771.     (pass 2)
    [INFO DRT-0199]   Number of violations = 14.      (pass 3)
    [INFO DRT-0199]   Number of violations = 0.       (pass 6)

The last markers were an M3 spacing fault between a VSS stack pad and a
signal at (315.8, 65.85) and an M2 end-of-line fault beside a clock gate's
output, both cleared in the stubborn-tile pass.

Sign-off
--------

``signoff run signoff/lbist_ctrl.toml --record`` on this database took 27
minutes at 12 cores and wrote ``runs/signoff.csv``. The verdict was SIGNOFF
FAIL. The checks that failed only because ``signoff/pending`` still listed
them as not run (gatesim, equiv, rtl, structure, placement, macros, grid,
routing, antenna, power, lvs, corners, parasitics, record) passed on their
items, and their rows are gone. The real misses:

===========  =============================================  ==================
Check        Miss                                           Cause
===========  =============================================  ==================
slack        hold -1.3 ps at FF, two scan inputs            hold repair margin
electrical   45 pins over 320 ps slew at SS (366.7 ps)      repair at route
electrical   scan_in[15], [16], [18], [21] without buffer   hold repair
clocks       port skew 82.5 ps at SS (limit 55.6 ps)        gated drive groups
clocks       clock pin slew 122.3 ps at TT on 9 pins        spread leaves
ir           5.97% on VDD, 4.23% on VSS (limit 3%)          M5 feed above
                                                            golden macros
drc          M6.W.2 (64), M7.W.2 (196)                      grid via pads
crossings    three crossings unlisted, sync clears          configuration
===========  =============================================  ==================

The main figures: setup +49.5 ps at SS, 104.0 mW, 6,206 um2 of cells in a
core of 47,351 um2, 698,643 um of wire, 30,795 cells at synthesis.

Port skew
~~~~~~~~~

The earliest port register is a drive flop behind a clock gate::

    port_skew/func/SS/core_clk: 0.082521 ns (at most 0.05555),
    segment[7].u_segment.group[7].drive_bits[0]$_DFF_P_/CLK at 0.4222, mean 0.5047;
    55 of 2100 port registers over

The tree builder balances the gated drive groups against the ungated capture
flops only coarsely. A buffer in each early gated branch, added after the
tree and before repair, is the planned fix.

Static IR drop
~~~~~~~~~~~~~~

The flow's own analysis at SS gave 9.44% on VDD at the same spot as sign-off,
``u_rx_fifo.storage[6][9]`` at (60.56, 86.13). Above golden 0 the rows from
x = 44.8 to 63.4 um are fed by one VDD strap at 44.8 um, because regular
straps are kept off the golden macros, and the M8 straps over the macro row
are cut into pieces by the macro grids, so the M5 straps there reach M8 only
at y = 98.56 um. Rebuilding the grid on this placement with extra M5 pairs
over the golden macros lowered the flow's figure to 3.99% on VDD, but left
VSS at 10.7%, so that version was not committed. A grid whose M8 straps cross
the macro row, so that every M5 strap meets M8 every 21.6 um, is the next
step.

Via pads
~~~~~~~~

The stacks from the 0.12 um M5 straps to the 1.6 um M8 straps leave a
0.12 x 1.6 um pad on M6, and the SRAM stacks from M4 to M9 a 1.5 um pad on
M7. Both exceed the kit's 640 nm maximum width. The cut arrays of those
connections need a limit on their rows or columns.

Project checks
--------------

``make checks`` on the final netlist and database passed: no SLVT among
770,087 cells (RVT 97.4% of logic cells), no unknown control output after
reset, all 27 chains shifted 128 bits, 51.9% utilization, the 2,050 north
pins in order and every signal on M7 or below.
