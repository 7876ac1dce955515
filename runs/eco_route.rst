Route of an ECO's changed nets with every other wire held
=========================================================

An ECO on the routed block changes a few nets, and only those may get new
wires. ``route_changed_nets`` (``flow/scripts/eco_route.tcl``) routes a list
of nets in an openroad session that holds the ECO'd block, with the new
cells placed and legal. It needs no global route from the caller, and
destroys what is left of the listed nets' wires itself::

    source flow/scripts/eco_route.tcl
    route_changed_nets $nets $scratch_folder M2-M7

The proc writes the block as a database and a DEF to the scratch folder and
starts a second openroad session with the same thread count. There, every
net that is not in the list becomes a special net whose shapes, read from
the DEF, are special wires. The router takes special wires as fixed shapes
of their nets, keeps clear of them, never moves them, and reports no marker
between two of them. The listed nets are then routed globally and in detail
(20 passes at most), and that session writes its DEF. Back in the first
session the proc copies the listed nets' wiring from that DEF into the
block, as the DEF reader would, and then fails with an error if

- the scratch route ends with a marker (the error names the held nets in
  the markers),
- a listed net with two pins or more has no wires,
- a listed net's wiring in the block differs from the router's,
- ``check_drc``, in new sessions on the spliced database, finds a short on
  a listed net (other markers that it finds there are listed as warnings,
  see below),
- a listed net breaks an antenna rule after three rounds of diodes, or
- the DEF record of any other net differs from its record before the
  route, or a net outside the list has no wires.

It logs the nets, the markers after each pass and its wall time. The block
is then ready for ``filler_placement``.

Why the router is not run on the block itself
---------------------------------------------

On this block the detailed route of a few changed nets walked the whole die
for 35 to 49 minutes a pass at 14 threads, with 2,000 to 3,500 markers, and
stopped on a pin without an access point on a net that the ECO had not
touched (``runs/eco.rst``, ``runs/clean_rebuild.rst``). The ECO stage has
therefore not routed since. Two cheaper ways were checked first on ORFS's
asap7 gcd:

- A net marked special (``$net setSpecial``) with its regular wires left in
  place is not an obstacle. The router reads only the special wires of a
  special net, and its write-back destroyed the regular wires too: after a
  route of 16 changed nets, none of the 423 other nets that had wires had
  any left.
- ``check_drc`` on a freshly read routed database already shows markers
  that the route stage's router did not report: 5 on gcd's
  ``6_final.odb`` (an M2 corner spacing between two nets, and M3 spacing and
  end-of-line markers within one net), where the route stage ended at 0.
  The block's own count is in the last section.

Wire type ``FIXED`` was not tried. The ECO notes of the sign-off command
record that it does not keep the router from moving a net.

What had to change on the way
-----------------------------

From the database (rather than from a DEF) the scratch router crashed at
its end, in the write-back of access points
(``drt::io::Writer::updateDbAccessPoints``, signal 11). Clearing every
pin's stored access points before the route cured it.

The route guides that the route stage left on the held nets stopped the
router (``DRT-0218 Guide is not connected to design``), so they are cleared
in the scratch session.

``check_drc`` in the session where the ECO was made, after a first
``check_drc`` there, kept the connections that it had read first and
reported 43 markers on the 16 new nets, 21 of them shorts between a
register's old and new data net at its D pin. The same spliced block in a
new session gave none, so the check runs in sessions of its own. One
``check_drc`` of the whole routed block took over 27 GB in its first 2
minutes and was stopped, and each further check in a session adds to its
memory (20 GB after 22 checks of one net's area each). The check now covers
tiles of 20 um that hold a wire of a changed net, ten tiles a session.

The clock nets carry a non-default rule of twice the layer's spacing, which
the checker applies to their wires but which a special net loses. In the
scratch session the held shapes of such a net (its tapered pin paths
excepted) grow by the rule's spacing less the layer's, so new wires keep
the rule's distance.

A patch whose sides are both an odd number of nanometres can't be a
special wire (odb returns none), so such a patch grows by 1 nm. There were
none on gcd or on the routed block.

Test on gcd
-----------

``make eco-route-test`` builds ORFS's asap7 gcd at 2 threads in its own
folder, removes the fillers, puts 7 ``BUFx2_ASAP7_75t_R`` before the D pins
of registers spread over the die, legalizes them with every other cell
locked, destroys the 14 changed nets' wires, routes them with
``route_changed_nets`` and places the fillers. A whole-die ``check_drc``
of the block as read and of the result, each in its own session, must give
the same markers. Then two bad inputs must fail: a new buffer under a
blockage on every routing layer, and a held net cut after the route and
checked again. Its run on the committed scripts (5 min 2 s with the gcd
build)::

    [INFO FLW-0740] 434 nets held as special nets, 5642 shapes (0 patches grown by 1 nm)
    [INFO FLW-0742] Markers by pass: 0
    [INFO FLW-0751] check_drc of 1 tiles in 1 sessions
    [INFO FLW-0749] Check in a new session: 0 markers on the changed nets, 0 shorts
    [INFO FLW-0743] Routed 14 nets in 4.9 s (markers by pass 0), every other net's wires unchanged
    eco_route: 5 markers on the whole die as read, 5 after the ECO
    Error: eco_buffers.tcl, 86 route_changed_nets: 3 markers left after the route (...), held nets in them: ctrl.state.out[2]
    Error: eco_buffers.tcl, 101 route_changed_nets: wires of 1 held nets changed: _001_

==========================  =====  ======================  =========  ================
Run on gcd                  Nets   Markers by pass         Route      Result
==========================  =====  ======================  =========  ================
7 buffers                   14     0                       4.9 s      pass
7 buffers, blocked buffer   14     3, 4, 3 ... 3           2 min 31   fails (markers)
                                   (13 passes)
7 buffers, held net cut     14     0                       5.2 s      fails (held net)
6 buffers                   12     0                       5.3 s      pass
5, 8 or 10 buffers          10-20  8, 5, 1 ... 4           about      fails (markers,
                                   (13 passes)             1 min      ``net122``)
20 buffers                  40     8, 1, 1 ... 4           1 min 3    fails (markers,
                                   (13 passes)                        ``net122``)
20 buffers, ``net122``      41     5, 3, 0                 9.8 s      pass
added
==========================  =====  ======================  =========  ================

The route column is the proc's own time, or the scratch router's where the
proc failed on its markers. The last four rows ran before the check after
the splice took its present form; their routes were the same.

With 5, 8, 10 or 20 buffers among gcd's 35 registers (the core is 65%
full), the legalizer put one buffer under an M2 wire of ``net122``, and its
output pin had no way out that kept 18 nm from that wire (a marker 8 nm
wide stayed). The route failed as it should and named ``net122``. Given in
the list as well (``ECO_RELEASE=net122`` in the test), that net was routed
again with the new ones, clean. So where a held wire blocks a new pin, the
caller adds that net and routes again, and it then counts as changed. The
legalizer knows nothing of the wires above a free site, so the test's good
run uses 7 buffers, which avoid that site.

The routed block
----------------

The database was the routed block of the clean rebuild that ended its route
stage at 16:12 UTC (0 markers after five passes, 46 minutes at 14 threads),
its ``6_final.odb`` copied to a scratch folder. Every run below used 8
threads.

``check_drc`` in 36 tiles of 40 um, in five sessions (5.2 to 8.4 GB each,
about 5 minutes in all), found 562 markers on that ``6_final.odb`` and the
same 562 on the route stage's ``5_2_route.odb``, where the router had ended
at 0. So the markers of a block read again come from the router's own
written wires, not from the fill, the final report or extraction.

======================  =======
Markers as read         Count
======================  =======
End-of-line             410
Metal spacing           91
Corner spacing          48
Minimum width           12
Short (net and SRAM)    1
Within one net          504
On M1, M2, M3           2, 183, 180
On M4, M5, M6           55, 135, 7
======================  =======

Only 2 are on M1, so the 500 M1 and 950 M2 spacing markers of the earlier
ECO runs (``runs/eco.rst``) are not what reading the block again gives on
this rebuild's database. They came with the router's changes to the held
wires, which this method no longer allows.

The dummy ECO put 20 ``BUFx2_ASAP7_75t_R`` before the D pins of registers
spread along the block, 40 changed nets::

    [INFO FLW-0740] 46415 nets held as special nets, 985515 shapes (0 patches grown by 1 nm)
    [INFO FLW-0742] Markers by pass: 49, 9, 5, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4
    Error: eco_buffers.tcl, 86 route_changed_nets: 4 markers left after the route (...), held nets in them: _00098_, _00992_, _27033_, net10306

The four markers were M2 shorts between a new buffer's output net and a
held M2 wire over that buffer, as on gcd. With those four nets added to the
list (``ECO_RELEASE``)::

    [INFO FLW-0741] Routing 44 changed nets, every other wire held
    [INFO FLW-0742] Markers by pass: 78, 5, 1, 0
    [INFO FLW-0751] check_drc of 33 tiles in 4 sessions
    [INFO FLW-0749] Check in a new session: 1 markers on the changed nets, 0 shorts
    [WARNING FLW-0752] Marker after reading the block again: Corner Spacing (net:net12369 net:eco_net_920903) at (97.9790, 103.7340) - (97.9870, 103.7520) on Layer M2
    [INFO FLW-0743] Routed 44 nets in 408.4 s (markers by pass 78, 5, 1, 0), every other net's wires unchanged

===========================  =====  ===================  ========  =======  ===================
Run on the routed block      Nets   Markers by pass      Time      Memory   Result
===========================  =====  ===================  ========  =======  ===================
20 buffers                   40     49, 9, 5, 4 and 10   6 min 36  11.2 GB  fails, 4 held nets
                                    passes more at 4                        in M2 shorts
20 buffers, 4 nets added     44     78, 5, 1, 0          6 min 48  8.0 GB   pass, 1 marker
                                                                            listed
===========================  =====  ===================  ========  =======  ===================

Time is the proc's own in the second run and the whole session's in the
first (the scratch router alone took 5 min 45 s there). Memory is the
largest process, the scratch session's router in both. In the second run
the scratch session took 3.5 minutes (the router 2 min 41 s, its first
pass over the whole die 47 s in the first run), the check 3 minutes and the
comparison of the held nets 15 s.

The marker left is a corner spacing between two changed nets, the register's
old data net and the new buffer's output. Its corner is the right edge of a
``VIA23`` enclosure (x = 97.979 um) where two M2 segments of the old net
meet. The segments run on past it at the same width, so the merged M2 shape
has no corner there, and the router saw none. An earlier version
of the proc routed the nets of such a marker again, with the rest held,
three times: the router placed them the same way each time and the check
found the same marker. Markers of this kind are therefore listed, not
fatal, and the method rests on the router's own count, as the route stage
does.

The same tiled ``check_drc`` of the whole ECO'd block (before its fill was
placed again, 5.2 to 8.4 GB a session) found 563 markers: the 562 of the
block as read, each the same, and this one.

Not done or not checked
-----------------------

- The antenna branch has not run. The kit's LEFs carry no antenna rules and
  no diode cell, so ``check_antennas`` finds nothing and ``repair_antennas``
  has nothing to place.
- The legalizer knows nothing of the wires above a free site: 4 of 20
  buffers on the block, and one on gcd, came to lie under a held M2 wire,
  and those nets had to be added to the list. An ECO placement that avoids
  such sites would keep them held.
- Whether the sign-off deck flags the corner spacing marker above was not
  checked: no GDS was made of the ECO'd block, and no timing was run on it.
- The ECO stage (``flow/scripts/eco.tcl``) still routes with the router on
  the whole block when ``ECO_ROUTE`` is 1; it does not call this proc yet.
