Integration notes for lbist_ctrl
================================

This note is for the engineer who places ``lbist_ctrl`` in the compute tile.
The block is hardened flat and handed over as layout and views. Its ports,
packets, registers and reset behaviour are in *Interface of lbist_ctrl*, and
the reasons behind the floorplan and the budgets are in *Specification of
lbist_ctrl*.

The figures below were measured on the ECO variant of the third clean
rebuild (route stage of commit e5d3817, ECO stage and later of commit
0df5a03), whose sign-off run of commit c0a809c printed SIGNOFF PASS (run
record "Clean rebuild of the closure flow", section "Third clean
rebuild"). The fourth clean rebuild, the clean run of release 1.0 (commit
db0bdf5, same record, section "Fourth clean rebuild"), made the same
netlist and databases again and printed SIGNOFF PASS with the same
figures. The views committed in ``views/`` were made from that database by
``make views``, and the clock arrivals below are from the logs of that
``make views``.

Hand-off views
--------------

``make views`` writes every view from one routed database, by default the
ECO variant's, into ``build/views/``. The LEF abstract and the three timing
models are also committed in ``views/`` by ``make views-commit``, and
sign-off checks that they equal the ones just built.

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

The committed models were compared with the routed block they came from,
at SS and FF (run record "Hand-off views and the model against the block",
section "Committed views: the third clean rebuild"). Setup and hold agree
to 0.1 ps and the late clock-to-output to 2.8 ps, but three points matter
for the tile.

- The models carry no OCV, because OpenSTA's ``write_timing_model`` sets the
  derates aside. The tile's own 5% derate on the model's cells brings its
  delay arcs to the block's derated figures. Setup and hold constraints are
  not derated, so they read better than the block's own derated checks, by
  up to 43 ps for setup and 31 ps for hold at SS (22 ps and 17 ps at FF).
- A model has one clock-to-output value per edge, the late one. The block's
  early clock-to-output is 18 to 23 ps lower on the chain and handshake pins
  at SS (8 to 11 ps at FF), 36 ps lower on ``fabric_tx_valid`` and 83 ps
  lower on ``fabric_rx_ready`` (19 ps and 39 ps at FF).
- The output tables start from the block with no load, and the tile's load
  is added through the last driver. That leaves out the wire between that
  driver and the pin, so the model's late clock-to-output is up to 2.8 ps
  early.

Hold at the tile on the block's ports must therefore come from flat timing
(the netlist, SPEF and SDC above), or allow for these figures.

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
uncertainty, on the block. The signed-off database misses that margin: its
sign-off run left +1.7 ps at FF, +4.3 ps at TT and +7.0 ps at SS. The worst
path at FF is a chain hop, a mask bit of segment 3 into the scan input of a
seed queue register (+1.7 ps in both modes), and the next is a mask bit
into a MISR bit in ``func`` (+3.5 ps). Flat timing of the tile can
therefore show hold misses of up to 4.3 ps at FF inside the block. The miss
is listed as open in ``signoff/pending`` and in the README; the tile's
flat hold run must include the block, and any miss it shows there is the
block's to repair.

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
