Clock tree and global route
===========================

The committed RTL (27 scan chains) ran from an empty build folder through
placement with ``make place``, then through the clock tree and global
routing with the project's hooks: ``pre_cts.tcl`` (clock wires estimated on
M5, clock gates moved to the centre of their registers, SRAM clock pins
taken off the clock net), the tree of RVT buffers (``BUFx4``, ``BUFx8``,
``BUFx12``), and ``post_cts.tcl`` (SRAM clock pins hung on the nearest
register leaf, the SDC read again against the built tree, repair at both
corners, detailed placement). Placement gave +38.3 ps of setup slack at the
slow corner with ideal clocks, and a weighted congestion of 1.58 at the end
of global placement.

First clock tree
----------------

The tree builder put the 288 clock gates on a tree of their own, apart from
the 2,696 ungated registers::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 288 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2696 sinks.

The gates' tree arrives about 300 ps before the registers' leaves, so a leaf
that drives clock gates is no place for an SRAM. Our first leaf search took
any buffer that drove a sequential cell, and five of the 14 SRAMs landed on
the gates' tree. With the SRAMs' 50 ps of hold on every input, hold repair
then stopped::

    [INFO RSZ-0046] Found 4322 endpoints with hold violations.
        final |       1 |    8658 |            0 |    +2.6% | -59.277 | -6848.916 | ...
    [ERROR RSZ-0060] Max buffer count reached.

Fix
---

The leaf search in ``post_cts.tcl`` now accepts only a buffer that drives
flip-flops, and the SRAMs all hang on leaves of the register tree, 3.7 to
59.3 um from their clock pins. The hold repair after the tree may use the
RVT delay cells (``HB1xp67`` to ``HB4xp67``), which the platform bars along
with the other weak cells; they are barred again right after it. The buffer
limit of that repair is 40% and the hold margin 10 ps.

==============================  ==============  ==============
After the tree                  First           Second
==============================  ==============  ==============
Hold endpoints before repair    4,322           2,435
Worst hold before repair        -131.2 ps       -179.0 ps
Hold buffers                    8,658 (failed)  3,286
Worst hold after repair         -59.3 ps        +9.0 ps
Worst setup after repair        n/a             +1.7 ps
==============================  ==============  ==============

The stage took 17 minutes, of which about 10 went into reading the SDC again
after the tree. Each scan port's input or output delay asks for the mean
clock arrival afresh, which walks every register's clock pin (some 110 times).

Skew
----

The tree is unbalanced between gated and ungated registers. At the slow
corner with placement parasitics and derates, ``report_clock_skew`` gave::

    651.77 source latency segment[7].u_segment.misr_enable$_DFF_P_/CLK ^
   -337.00 target latency misr_unit[14].u_misr.group[0].u_gate.u_icg/CLK ^
    347.77 setup skew

The latest register and the earliest clock gate set that figure. Without
derates, the register leaves lie as follows (slow corner, placement
parasitics, before repair):

===================================  =======  ============  ======
Clock pins                           Count    Range (ps)    Median
===================================  =======  ============  ======
Clock gates                          288      257 to 377    349
Gated registers                      3,584    366 to 479    447
Chain drive registers (gated)        1,024    398 to 455    448
Chain capture registers (ungated)    1,025    450 to 496    468
===================================  =======  ============  ======

The chain registers span about 100 ps, so the port skew limit at sign-off is
at risk.

Global route
------------

A trial global route of the placed design, before the tree, with the
platform's adjustment of 0.25 on M2 to M7, ended with no overflow after its
rip-up passes, at 24% of the capacity. The global route after the tree, with
the same settings written out in ``pre_global_route.tcl``, also ended with
none::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              823329        204443           24.83%             0 /  0 /  0
    M3              903081        321334           35.58%             0 /  0 /  0
    M4              829079        210640           25.41%             0 /  0 /  0
    M5              860594        249255           28.96%             0 /  0 /  0
    M6              905992        202581           22.36%             0 /  0 /  0
    M7              751129         97331           12.96%             0 /  0 /  0

The congestion dump at the fifth rip-up pass shows where the placer's
congestion came from. It held 340 global cells over capacity by one track,
281 of them vertical, between 40 and 140 um from the south edge and in the
west half of the block (233 of them west of x = 160 um). The nets through
them were mostly the golden macros' write data (59), which the packet engine
at the west end sends to all four golden macros, the mask macros' read data
going north to the chain band (49), and hold buffers' nets. The north band
itself was not among them. Since the router cleared every cell, we left
placement, pin layers and adjustments as they were.

The stage's repair added 143 buffers for slew and 141 hold buffers, and
ended at +6.4 ps of setup and +9.3 ps of hold at the slow corner, with no
slew, capacitance or fanout violation.

===============================  ==========  ==========  ==========
Stage                            Setup (ps)  Hold (ps)   Overflow
===============================  ==========  ==========  ==========
Detailed placement (ideal)       +38.3       n/a         n/a
Clock tree, after repair         +1.7        +9.0        n/a
Global route, after repair       +6.4        +9.3        0
===============================  ==========  ==========  ==========

Not checked
-----------

The setup slack after the tree rests on placement parasitics and the
SRAMs' typical-only view, so it is an estimate. The port skew and the clock
slew have not been measured against the sign-off limits yet.

Detailed route
--------------

Detailed routing of the globally routed database ran with eight threads. Its
first pass took 55 minutes and 26 GB and ended with::

    [INFO DRT-0199]   Number of violations = 26906.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    319      0    152      0     59      0    114      0
    EOL                  0    556      0    283      0    107      0    183      0     54      0    116
    Metal Spacing       18    366      0   1379      0    284      0   1025      0   1139      0    386
    Recheck             16   4258      0   2589      0    597      0    138      0     63      0      8
    Short                0   1465     65   5368     24    280     25    247     19    196     80    191
    eolKeepOut           0   3375      0    454      0    426      0    198      0    255      0     29

The second pass reached 10% in ten minutes, so the route would have needed
hours more, and we stopped it. Most markers sit on M2 and M3, where global
routing had asked for 25% and 36% of the tracks with the platform's
adjustment of 0.25. The next route raises the adjustment of M2 and M3 at
global routing, so that fewer nets start in those layers, and is judged on the
first pass's count.

Reading the SDC after the tree
------------------------------

Reading ``lbist_ctrl.sdc`` against the built tree took about ten minutes,
because each of the 54 scan ports asked for its own mean clock arrival.
They now share the reference of their clock, computed once, and the read
takes 11 s on the same database. ``make early`` passes with the change.

The same read shows the fabric chains' ``scan_in`` ports timed against
``core_clk`` once hold buffers sit on their nets, because the search for the
first register of a chain follows at most one buffer. It needs a deeper
search before the shift mode is signed off.

The search now follows buffers and delay cells for up to 32 steps. On the
globally routed database of this record it finds ``fabric_clk`` for
``scan_in[0]``, ``scan_in[1]``, ``scan_out[0]`` and ``scan_out[1]``, the
ends of the two fabric chains, and ``core_clk`` for the other 50 scan ports.
