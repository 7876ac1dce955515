Integration notes for lbist_ctrl
================================

This note is for the engineer who places ``lbist_ctrl`` in the compute tile.
The block is hardened flat and handed over as layout and views. Its ports,
packets, registers and reset behaviour are in *Interface of lbist_ctrl*, and
the reasons behind the floorplan and the budgets are in *Specification of
lbist_ctrl*.

The block is handed over as release 1.1: the database of the hold ECO
(flow variant ``hold``), which is release 1.0's signed-off database with
three delay cells added and seven nets routed again (run record "Hold ECO
on the release 1.0 database"). Its views are committed in ``views/hold/``.
Release 1.0's views stay in ``views/``. The ECO's figures below are from its
sign-off run in the build folder of the rebuild of commit 49e6e0a
(2026-12-22); one clean ``make signoff`` of commit 99acd62 through the ECO
made the same netlists, DEF files and views and the same sign-off figures
again (run record "Hold ECO on the release 1.0 database", section "Clean
run through the ECO"). Every other figure was measured on release 1.0's database,
which the ECO left unchanged but for those cells and nets: first on the
ECO variant of the third clean rebuild, whose sign-off run of commit
c0a809c printed SIGNOFF PASS (run record "Clean rebuild of the closure
flow", section "Third clean rebuild"), and the fourth clean rebuild (commit
db0bdf5) and the rebuild of commit 49e6e0a made the same netlist and
figures again. The clock arrivals below are from the logs of ``make views``
on the third clean rebuild.

Hand-off views
--------------

``make views`` writes every view from one routed database, by default the
ECO variant's, into ``build/views/``. The LEF abstract and the three timing
models are also committed in ``views/`` by ``make views-commit``, and
sign-off checks that they equal the ones just built. ``make views-hold``
writes the same views from the hold ECO's database into
``build/views_hold/``, and its LEF abstract and timing models are committed
in ``views/hold/``. These are the hand-off views. The abstract equals
release 1.0's byte for byte, and the models differ from release 1.0's by
0.35 ps at most.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Mode
     - Notes
   * - Layout
     - ``lbist_ctrl.gds``
     - all
     - all
     - Standard cells merged, the SRAMs as the kit's abstracts
   * - Abstract
     - ``lbist_ctrl.lef``
     - all
     - all
     - Signal pins as placed, supply pins on M9, M1 to M8 obstructed
   * - Timing model
     - ``lbist_ctrl_SS.lib``
     - SS, 0.63 V, 100 C
     - ``func``
     - One corner's libraries in the session, no port driving cell, clock
       source latency 0
   * - Timing model
     - ``lbist_ctrl_TT.lib``
     - TT, 0.70 V, 25 C
     - ``func``
     - As above
   * - Timing model
     - ``lbist_ctrl_FF.lib``
     - FF, 0.77 V, 0 C
     - ``func``
     - As above
   * - Netlist
     - ``lbist_ctrl.v``
     - all
     - all
     - Flat, with the scan chains stitched
   * - Parasitics
     - ``lbist_ctrl_SS.spef``, ``lbist_ctrl_TT.spef``, ``lbist_ctrl_FF.spef``
     - one each
     - all
     - ASAP7 has one set of extraction rules, so the three files hold the
       same values
   * - Constraints
     - ``lbist_ctrl_func.sdc``
     - all
     - ``func``
     - Written against the routed clock tree, reads without any helper
   * - Constraints
     - ``lbist_ctrl_shift.sdc``
     - all
     - ``shift``
     - As above
   * - North pin order
     - ``pin_order.txt``
     - all
     - all
     - Copy of ``flow/pin_order.txt``

``write_timing_model`` keeps the setup and hold checks of an input in a
map keyed by the address of each clock edge, so the timing groups of a pin
that reaches both clocks (``core_rst_n``) came out in either order from one
build to the next. ``make views`` therefore sorts the groups of every pin by
``related_pin``, then ``timing_type``, and the pins of a bus by index, and
changes nothing else, so two builds from one database give the same bytes.

``make views`` fails if any step fails. Its own checks are that the
abstract's pins follow the pin order and the edges below, with supply on M9
only, and that each SDC reads in a fresh ``sta`` session with the netlist,
the libraries and the SPEF of all three corners, with ``check_setup`` clean.
Read the SPEF after the SDC: OpenSTA times a load that is set after the SPEF
wrongly until the SPEF is read again.

The kit's clock gate (``ICGx1``) has a condition on its falling arc that a
gate held open does not meet, so OpenSTA passes no rising edge through it
when ``scan_en`` is 1. In ``shift`` every gated register is then
unclocked (6,656 unconstrained endpoints, counted on the route stage's database of
the earlier flow). The views were
written and checked with a copy of the kit's SEQ libraries without that
condition, as sign-off reads them, and the tile needs the same for its own
timing in ``shift``.

The timing models
~~~~~~~~~~~~~~~~~

A tile that is timed on the models must add the figures below to its own
checks on the paths through the block's ports, or it can pass where the
block fails. The models carry no OCV, because OpenSTA's
``write_timing_model`` sets the derates aside. The tile's 5% derate then
reaches the model's delay arcs but not its setup and hold constraints, so
these read better than the block's own derated checks. A model also has
one clock-to-output value per edge, the late one, which the tile takes for
hold as well.

``make views-compare`` times every port twice at SS and FF: on the model,
read with the derates of the block's SDC as the tile reads it, and on the
routed block with its own derated checks. For each port group the table
gives the largest amount by which the model is better than the block. For
setup this is the setup time of an input or the late clock-to-output of an
output, and for hold the hold time of an input or the early clock-to-output
of an output. The tile must add that figure to the setup or hold
requirement of every path through the group's ports, and 0 means that the
model is not optimistic. The figures are from the ECO variant of the
rebuild of commit 49e6e0a, built 2026-12-22, whose models equal the
committed ones byte for byte (run record "Hand-off views and the model
against the block", section "Figures per port group"). ``make
views-compare`` on the hold ECO's views (``views/hold/``, the hand-off)
gave the same figure for every group, and the same 19 scan outputs over
its tolerance, two of them 0.1 ps apart from release 1.0's (run record
"Hold ECO on the release 1.0 database"). All figures are in picoseconds.

.. list-table::
   :header-rows: 1

   * - Port group
     - Direction
     - Clock
     - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``chain_drive``
     - out
     - ``core_clk``
     - 1,024
     - 1.2
     - 24.4
     - 1.1
     - 11.5
   * - ``chain_return``
     - in
     - ``core_clk``
     - 1,024
     - 35.4
     - 33.5
     - 18.6
     - 18.1
   * - ``capture_req``
     - out
     - ``core_clk``
     - 1
     - 2.7
     - 17.3
     - 2.9
     - 7.8
   * - ``capture_ack``
     - in
     - ``core_clk``
     - 1
     - 30.7
     - 29.9
     - 16.4
     - 16.2
   * - ``fabric_rx_data``
     - in
     - ``fabric_clk``
     - 64
     - 12.2
     - 12.5
     - 6.5
     - 7.0
   * - ``fabric_rx_last``
     - in
     - ``fabric_clk``
     - 1
     - 17.3
     - 11.9
     - 9.0
     - 6.6
   * - ``fabric_rx_valid``
     - in
     - ``fabric_clk``
     - 1
     - 37.9
     - 14.5
     - 19.2
     - 7.7
   * - ``fabric_rx_ready``
     - out
     - ``fabric_clk``
     - 1
     - 0.5
     - 79.1
     - 0.5
     - 37.4
   * - ``fabric_tx_data``
     - out
     - ``fabric_clk``
     - 64
     - 2.8
     - 19.2
     - 2.4
     - 7.9
   * - ``fabric_tx_last``
     - out
     - ``fabric_clk``
     - 1
     - 0.9
     - 14.1
     - 0.9
     - 6.3
   * - ``fabric_tx_valid``
     - out
     - ``fabric_clk``
     - 1
     - 0.5
     - 34.4
     - 0.5
     - 17.5
   * - ``fabric_tx_ready``
     - in
     - ``fabric_clk``
     - 1
     - 43.3
     - 13.1
     - 21.9
     - 6.8
   * - ``scan_in``
     - in
     - ``fabric_clk``
     - 2
     - 18.4
     - 18.5
     - 9.2
     - 9.3
   * - ``scan_in``
     - in
     - ``core_clk``
     - 25
     - 39.3
     - 39.8
     - 20.8
     - 20.5
   * - ``scan_out``
     - out
     - ``fabric_clk``
     - 2
     - 2.4
     - 15.4
     - 2.1
     - 6.3
   * - ``scan_out``
     - out
     - ``core_clk``
     - 25
     - 5.6
     - 23.2
     - 6.4
     - 10.5
   * - ``core_rst_n``
     - in
     - ``core_clk``
     - 1
     - 395.4
     - none
     - 227.2
     - none
   * - ``core_rst_n``
     - in
     - ``fabric_clk``
     - 1
     - 144.6
     - none
     - 80.6
     - none
   * - ``fabric_rst_n``
     - in
     - ``fabric_clk``
     - 1
     - 136.2
     - none
     - 75.6
     - none

Most of these figures are the derate on the block's own clock and data
paths, which the model's constraints leave out. The hold figures of the
outputs are mostly the early clock-to-output that the model does not hold,
the largest on ``fabric_rx_ready`` and ``fabric_tx_valid``, which are fed
from several registers. Without derates, setup and hold agree exactly at
every input, and the late clock-to-output is 0.2 to 6.1 ps early in the
model. The largest of these are on the scan outputs. The model adds the
tile's load through the last driver's table only, so it leaves out the
resistance of the wire between that driver and the pin. On
``scan_out[11]`` at FF, with 4 fF, the block gives 378.7 ps and the model
372.7 ps, of which the load adds only 1.2 ps.

The reset inputs are bounded inside the block by one core period without
clock latency, and they have no hold check. The model writes their checks
against its clock pins with the block's clock latency taken off. A tile
that bounds the path to a reset pin in the same way must therefore add the
figures in the table, which are close to the block's clock latency.

Hold at the tile on the block's ports can also come from flat timing (the
netlist, SPEF and SDC above).

Pins and placement in the tile
------------------------------

The die is 338.364 x 146.07 um. Its outline is one rectangle, and the core
is inset 2.16 um on every side.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Order
   * - North
     - M5
     - 2,050: ``chain_drive`` and ``chain_return`` of 1,024 chains,
       ``capture_req``, ``capture_ack``
     - ``pin_order.txt``, west to east: drive and return of chain 0, then
       alternating up to chain 511, then ``capture_req`` and
       ``capture_ack``, then chains 512 to 1,023. Spread evenly over the
       core width, about 163 nm apart.
   * - West
     - M4
     - 136: the fabric stream with ``fabric_clk`` and ``fabric_rst_n``
     - South to north from above the west mask macro: ``fabric_rx_data[0]``
       to ``[63]``, ``fabric_rx_last``, ``fabric_rx_valid``,
       ``fabric_rx_ready``, ``fabric_clk``, ``fabric_rst_n``,
       ``fabric_tx_ready``, ``fabric_tx_valid``, ``fabric_tx_last``,
       ``fabric_tx_data[0]`` to ``[63]``
   * - South
     - M5
     - ``core_rst_n``, ``core_clk``, ``scan_en`` at the middle, and a
       ``scan_in``, ``scan_out`` pair for each chain
     - ``core_clk`` at x = 169.2 um. Chain c's pair stands under the
       c-th equal strip of the core, chain 0 at the west end.
   * - East
     -
     - none
     -

Signal pins are 24 nm wide and 192 nm deep. The block must sit with its
north edge facing the tile's scan chain row, so that every chain net is a
short vertical run.

``make check-abstract-route`` places the committed abstract 21.6 um inside a
small top and routes 62 nets from buffers and ports outside it to 31 of its
pins, on all three pin edges and on M2 to M7 only. The pins include four
neighbours at the middle of the north row (``chain_return[511]``,
``capture_req``, ``capture_ack``, ``chain_drive[512]``), and two of the nets
turn a corner of the block. On commit a8fd3b0 (2026-12-22, 2 threads) the
route ended with 0 markers and every net joined to all its pins, in 64 s.
Routing over the block on M9 was not tried.

Clocks and port budgets
-----------------------

``core_clk`` (900 MHz) and ``fabric_clk`` (400 MHz) are asynchronous. Every
crossing inside the block is bounded by a ``set_max_delay
-ignore_clock_latency`` of one core period with a hold false path, so the
tile needs no exception of its own for the block. In ``shift`` both clocks
run at 100 MHz and ``scan_en`` is 1.

The clock arrival at the block's registers, from an ideal edge at the clock
pin, with the 5% derates, is below (``make views`` on that database, logs of
the corner steps). The mean is taken midway between
early and late at each register, as in the port budgets.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - ``core_clk``
     - SS
     - 325.2
     - 420.9
     - 537.7
   * - ``core_clk``
     - TT
     - 232.8
     - 302.8
     - 392.6
   * - ``core_clk``
     - FF
     - 178.7
     - 234.2
     - 309.5
   * - ``fabric_clk``
     - SS
     - 122.2
     - 138.6
     - 157.6
   * - ``fabric_clk``
     - TT
     - 87.2
     - 98.9
     - 113.2
   * - ``fabric_clk``
     - FF
     - 67.4
     - 76.5
     - 88.0

The port budgets (chain drive 445 ps output delay, chain return 500 ps input
delay, capture handshake 555 ps each way, fabric stream 1.25 ns each way)
count from the clock edge as it arrives at the block's registers on average.
The written SDC names the register nearest that mean at all three corners as
the ``-reference_pin`` of every port delay. For example, ``chain_return[c]``
must be stable at the pin 500 ps after the edge reaches that register, which
at SS is 421 ps after the edge at ``core_clk``. The tile's chain registers
meet the budgets when the tile's tree delivers ``core_clk`` to the block's
pin earlier than to those registers by the block's mean, 421 ps at SS,
303 ps at TT and 234 ps at FF, within the usual skew. The block's port
registers stay within 5% of the period of that mean at every corner
(port skew 47.2 ps at SS, 36.6 ps at TT and 29.8 ps at FF in that
sign-off run, against 55.6 ps).

Hold margin for flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing of the tile reads the block's own hold paths 4 to 6 ps worse
than the block timed alone. The specification's section "Sign-off margins"
therefore asks for hold slack of at least +5 ps at FF, beyond the 8 ps
uncertainty, on the block. Release 1.0 left +1.7 ps at FF. The hold ECO
put a delay cell before the three endpoints under +5 ps, and its sign-off
run reads:

.. list-table::
   :header-rows: 1

   * - Corner
     - Hold slack, release 1.0
     - Hold slack, hold ECO
     - Above the +5 ps margin
   * - FF
     - +1.7 ps
     - +5.2 ps
     - 0.2 ps
   * - TT
     - +4.3 ps
     - +6.5 ps
     - 1.5 ps
   * - SS
     - +7.0 ps
     - +6.9 ps
     - 1.9 ps

The worst path at FF is now a MISR bit of ``misr_unit[6]`` (group 0, bit
10, +5.2 ps in both modes), which the ECO did not touch. A flat hold run of
the tile must still include the block, and a miss there of more than the
margin above is the block's to repair.

Scan chains
-----------

The block's own registers form 27 chains, stitched by location after global
placement, each on one clock, so no chain needs a lockup latch. Every scan
flop is ``SDFHx1``, whose only output is ``QN``, so each flop inverts and a
chain with an odd number of inversions returns its input inverted.
``scan_en`` is shared by all chains. Counted on the signed-off netlist by
``make checks``:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Ports
   * - 0 and 1
     - ``fabric_clk``
     - 306, 305
     - ``scan_in[0:1]``, ``scan_out[0:1]``
   * - 2 to 26
     - ``core_clk``
     - 291 or 292
     - ``scan_in[2:26]``, ``scan_out[2:26]``

In all, 7,894 flops are in the chains (``checks/scan_chains.tcl``). Chains 0, 3, 6, 9, 12, 16, 19, 22 and 25 return their input as
it was shifted in, and the others return it inverted. The scan ports are timed in ``func``
with a fifth of the core period (222 ps) and in ``shift`` with 2 ns, each
against the clock of the register at its end of the chain.

Resets
------

Both reset ports are asynchronous and active low, and each is synchronized
inside the block in its own domain. They may be asserted at any time, in
any order and for any length. A reset of the fabric domain alone never
stops a test run. After a core reset the block waits until ``capture_ack``
has been low for 64 core cycles before phase 0 of the next run, so the
tile's clock controller must answer a request within that time. The reset
ports carry a ``set_max_delay`` of one core period and no hold check.

Supply and power
----------------

The block's supply pins are its M9 straps, 1.6 um wide over the full core
height: 20 for VDD and 20 for VSS, with two shorter pieces of each net over
the schedule macros. The block fills M8 with horizontal VDD and VSS straps
of 1.6 um every 5.4 um across the whole core, so the abstract obstructs M8
and the tile routes nothing over the block there. On M9 the tile may route
over the block between the supply straps. The tile's grid joins the block
by landing its own straps on the M9 pins.

The static drop limit is 3% per rail, which at TT (0.7 V) is 21 mV, and the
block's and the tile's drops add. The sign-off run of the signed-off
database read the block's own drop as 1.14% (8.0 mV) on VDD and 1.23%
(8.6 mV) on VSS, at TT with the workload's activity and 3 mW for each SRAM,
fed at every M9 strap. The block therefore takes 38% of the VDD limit and
41% of the VSS limit, and leaves 1.86% (13.0 mV) and 1.77% (12.4 mV) for
the tile's grid down to the block's straps.

SRAM timing
-----------

The 14 SRAM macros have a typical Liberty view only, which is used at every
corner with a 10% derate (``set_timing_derate -cell_delay`` on the macro
cells) in place of corner views. Every figure of a path through an SRAM
(the mask load, the golden compare and the schedule read) is therefore an
estimate. No port path of the block passes through an SRAM, because every
port is registered at the pin, so the models' port figures do not rest on
the SRAM view.
