Integration notes for lbist_ctrl
================================

This note is for the engineer who places ``lbist_ctrl`` in the compute tile.
The block is hardened flat and handed over as layout and views. Its ports,
packets, registers and reset behaviour are in *Interface of lbist_ctrl*, and
the reasons behind the floorplan and the budgets are in *Specification of
lbist_ctrl*.

The block is handed over as release 1.2: the database of the hold ECO
(flow variant ``hold``), which is release 1.0's signed-off database with
three delay cells added and seven nets routed again (run record "Hold ECO
on the release 1.0 database"). Release 1.2 keeps that database and gives
it late and early timing models that carry the block's derated timing
(below). Its views are committed in ``views/hold/``. Release 1.0's views,
made again by the same steps, stay in ``views/``. The ECO's figures below are from its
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
ECO variant's, into ``build/views/``. The LEF abstract and the six timing
models are also committed in ``views/`` by ``make views-commit``, and
sign-off checks that they equal the ones just built. ``make views-hold``
writes the same views from the hold ECO's database into
``build/views_hold/``, and its LEF abstract and timing models are committed
in ``views/hold/``. These are the hand-off views. The abstract equals
release 1.0's byte for byte, and the models differ from release 1.0's by
0.34 ps at most.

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
   * - Timing models
     - ``lbist_ctrl_SS_late.lib``, ``lbist_ctrl_SS_early.lib``
     - SS, 0.63 V, 100 C
     - ``func``
     - Late and early model with the block's derated figures (below);
       clock source latency 0
   * - Timing models
     - ``lbist_ctrl_TT_late.lib``, ``lbist_ctrl_TT_early.lib``
     - TT, 0.70 V, 25 C
     - ``func``
     - As above
   * - Timing models
     - ``lbist_ctrl_FF_late.lib``, ``lbist_ctrl_FF_early.lib``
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

Each corner has a late and an early model, ``lbist_ctrl_<corner>_late.lib``
(library ``lbist_ctrl_<corner>_late``) and ``lbist_ctrl_<corner>_early.lib``
(library ``lbist_ctrl_<corner>_early``), each with the one cell
``lbist_ctrl``. They carry the block's own derated timing: the block's SDC
derates its cells and nets by 5% (early 0.95, late 1.05) and the SRAMs by
10%, and every clock-to-output, setup and hold figure of the models is the
one that those derates give on the routed block. The late model holds the
late clock-to-output of each output, the early model the early one, taken
from the earliest path; their setup and hold constraints are equal.

At each corner the tile reads both models beside its own libraries of that
corner, and sets a derate of 1.0 on the block's instance after its own
derates, so that its derates reach the wires and cells around the block but
not the block's figures a second time. With the instance named ``u_lbist``,
at SS:

.. code-block:: tcl

   # The tile's own libraries of the SS corner first
   read_liberty -max views/hold/lbist_ctrl_SS_late.lib
   read_liberty -min views/hold/lbist_ctrl_SS_early.lib
   # ... read_verilog, link_design, the tile's SDC with its own
   # set_timing_derate, and propagated clocks ...
   foreach type {-cell_delay -cell_check} {
       set_timing_derate $type -early 1.0 [get_cells u_lbist]
       set_timing_derate $type -late 1.0 [get_cells u_lbist]
   }

At TT and FF the file names change to ``_TT_`` and ``_FF_``. Read so, the
models need no figure added to any path through the block's ports.

The reset inputs are bounded inside the block by one core period without
clock latency, and they have no hold check. The models' setup groups of
``core_rst_n`` (at ``core_clk`` and at ``fabric_clk``) and of
``fabric_rst_n`` (at ``fabric_clk``) hold the block's figure against that
bound. The tile times the path to a reset pin as the block's SDC does:
``set_max_delay -ignore_clock_latency 1111`` from the reset's source, and
``set_false_path -hold`` on it, so that the clock's arrival at the block's
clock pins is left out.

Other points for the tile:

- The figures hold at the block SDC's port conditions, which are the
  interface's: inputs driven by ``BUFx2_ASAP7_75t_R`` and outputs loaded
  with 4 fF. An output's tables follow the last driver's table without
  derate for other loads, and leave out the resistance of the wire from
  that driver to the pin. The setup and hold constraints are single values,
  so they do not follow a slower input slew. A probe at SS (run record
  "Hand-off views and the model against the block", section "Away from the
  SDC's port conditions") found the models better than the block for setup
  by up to 17.6 ps with 16 fF on every output (``scan_out``) and up to
  21.9 ps with ``INVx1`` drivers on every input (``scan_in``), and later by
  up to 1.5 ps in early clock-to-output at 16 fF. A tile that loads the
  block's outputs with more than 4 fF or drives its inputs more weakly
  than a ``BUFx2`` times those ports flat (netlist, SPEF and SDC above).
- The clock pins' ``max_clock_tree_path`` and ``min_clock_tree_path``
  groups are as ``write_timing_model`` wrote them, without derates. With
  propagated clocks they do not change any port's figure. With ideal clocks
  OpenSTA takes them off the clock-to-output, as for any macro's internal
  clock latency.
- The models hold the ``func`` mode. The scan ports' figures are those of
  ``func``, which times them at a fifth of the core period.

``make views`` makes the models in steps. ``write_timing_model`` writes a
model without derates, because it sets the derates aside: read with the
tile's derates, release 1.1's models were better than the block by up to
43.3 ps of setup and 79.1 ps of hold at SS, and the tile had to add a
figure for each port group. The routed block is then
timed at every port and edge with its netlist, SPEF and the written
``func`` SDC with its derates, driving cells and loads, and the written
model is timed the same way as the tile reads it. Each table of a
clock-to-output, setup or hold group is moved by the difference between
the two for its port, edge and clock: the late figure into the late model,
the early figure into the early one. A missing figure on either side stops
the step.

``make views-compare`` then reads each corner's two models at SS and FF as
above, with the SDC's derates standing for the tile's own, and compares
every port's figures with the block's derated ones at each edge: the late
and early clock-to-output of each output, the setup and hold time of each
input, and each reset's figure against its bound at both clocks. It fails
where the model is better than the block by more than 1 ps or worse by more
than 10 ps. On the hand-off models (``views/hold/``) and on release
1.0's, in the clean run of commit f9720f6, the largest difference at SS
and at FF in any port group was 0.01 ps, from rounding (run record
"Hand-off views and the model against the block", section "Models that
carry the block's derated timing"). All figures are in picoseconds.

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
