Integration notes for lbist_ctrl
================================

This note is for the engineer who places ``lbist_ctrl`` in the compute tile.
The block is hardened flat and handed over as layout and views. Its ports,
packets, registers and reset behaviour are in *Interface of lbist_ctrl*, and
the reasons behind the floorplan and the budgets are in *Specification of
lbist_ctrl*.

The block is handed over as the layout of the RTL of commit 940854f after
the ECO variant of the flow (11 cells swapped to LVT of the same size and one
clock leaf buffer moved to its flops on the routed database), the ECO of the
fabric pins, which closes ``fabric_rx_ready`` and ``fabric_tx_valid`` on the
synchronous fabric reset (flow variant ``port_close``, run record "ECO of the
fabric pins and the timing models' loads"), and the ECO of the seed queue's
flush, which empties the seed queue only when an abort stops a run (flow
variant ``seed_flush``), with its views committed in ``views/``. It is signed
off with the last ECO's configuration (run record "ECO of the seed queue's
flush"). That layout meets the specification's hold margin at FF
without the hold ECO, so the hold ECO's database and its views in
``views/hold/`` belong to the earlier layout of releases 1.0 to 1.2 and are
not handed over. Figures marked as from the earlier layout were measured on
release 1.0's database and its hold ECO (run records "Clean rebuild of the
closure flow" and "Hold ECO on the release 1.0 database") and were not
measured again. The timing models are written by release 1.3's steps.

The committed timing models are within 1 ps of the block in setup, hold
and the resets' bound over their range. A few output groups are better than
the block by more than 1 ps in output transition and late clock to output,
between table loads, and the tile adds those figures (section "Model against
block").

Hand-off views
--------------

``make views`` writes every view from one routed database, by default the
ECO variant's, into ``build/views/``. The LEF abstract and the six timing
models are also committed in ``views/`` by ``make views-commit``, and
sign-off checks that they equal the ones just built. These are the
hand-off views. The abstract equals the earlier layout's byte for byte,
since the floorplan, pins and grid are unchanged.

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
10%, and every clock-to-output, output transition, setup and hold table of
the models holds the figures that those derates give on the routed block,
at each point of the range below. The late model holds the late
clock-to-output and transition of each output, the early model the early
ones, taken from the earliest path; their setup and hold constraints are
equal.

At each corner the tile reads both models beside its own libraries of that
corner, and sets a derate of 1.0 on the block's instance after its own
derates, so that its derates reach the wires and cells around the block but
not the block's figures a second time. With the instance named ``u_lbist``,
at SS:

.. code-block:: tcl

   # The tile's own libraries of the SS corner first
   read_liberty -max views/lbist_ctrl_SS_late.lib
   read_liberty -min views/lbist_ctrl_SS_early.lib
   # ... read_verilog, link_design, the tile's SDC with its own
   # set_timing_derate, and propagated clocks ...
   foreach type {-cell_delay -cell_check} {
       set_timing_derate $type -early 1.0 [get_cells u_lbist]
       set_timing_derate $type -late 1.0 [get_cells u_lbist]
   }

At TT and FF the file names change to ``_TT_`` and ``_FF_``. Read so, the
models need no figure added to any path through the block's ports, within
the range below.

Range of the timing models
^^^^^^^^^^^^^^^^^^^^^^^^^^

The models hold over the following conditions at the block's pins. Each
limit is written into the models, so that the tile's timing and electrical
checks flag a pin beyond it: ``max_transition`` on every input pin and
``max_capacitance`` on every output pin.

.. list-table::
   :header-rows: 1

   * - Pin
     - From
     - To
     - Table points
   * - Data and reset inputs, transition at the pin
     - 2.5 ps
     - 320 ps (``max_transition``)
     - 2.5, 5, 10, 20, 40, 60, 80, 120, 160, 240, 320 ps
   * - ``core_clk`` and ``fabric_clk``, transition at the pin
     - 2.5 ps
     - 320 ps (``max_transition``)
     - as for the inputs
   * - Outputs, load
     - 1.44 fF
     - each output's ``max_capacitance`` (below), at most 92.16 fF
     - 1.44, 2.88, 5.76, then every 5.76 fF from 11.52 to 92.16 fF

How each end was set:

- Fastest input transition: the fastest that any buffer or inverter of the
  kit gives at the first point of its own tables at FF is 3.94 ps
  (``INVx3_ASAP7_75t_L``, falling; 4.63 ps at TT and 5.93 ps at SS, by
  ``flow/scripts/views_fastest_transition.py`` on the platform's Liberty
  files). The first point, 2.5 ps, lies below anything that the tile can
  present.
- Slowest input and clock transition: the slew limit of 320 ps, which the
  specification names for every pin (section "Sign-off margins"; the
  block's own margin is 95% of it). The clock pins get the same limit,
  since the specification gives them no other at the block's pins; the
  block's SDC drives them with ``BUFx2_ASAP7_75t_R``, whose transition lies
  inside the range.
- Smallest load: 1.44 fF, the first point of the load index of the model
  that ``write_timing_model`` writes, which is the kit's own.
- Largest load: the load at which the block's own late output transition
  reaches 320 ps at any clock transition of the range, found on the table
  points (linear between the two points around it) and at most 92.16 fF,
  the last point. It is each output's ``max_capacitance`` and differs by
  corner:

.. list-table:: ``max_capacitance`` per output group (fF, the smallest and largest of the group)
   :header-rows: 1

   * - Group
     - Ports
     - SS
     - TT
     - FF
   * - ``chain_drive``
     - 1,024
     - 34.05 to 41.75
     - 55.63 to 66.68
     - 78.36 to 92.16
   * - ``scan_out``
     - 27
     - 22.72 to 72.28
     - 38.82 to 80.15
     - 42.47 to 85.29
   * - ``fabric_tx_data``
     - 64
     - 27.80 to 41.69
     - 41.51 to 66.08
     - 52.20 to 92.16
   * - ``fabric_tx_last``
     - 1
     - 37.96
     - 60.08
     - 84.70
   * - ``fabric_tx_valid``
     - 1
     - 39.66
     - 63.73
     - 92.16
   * - ``fabric_rx_ready``
     - 1
     - 39.80
     - 63.60
     - 91.71
   * - ``capture_req``
     - 1
     - 24.66
     - 37.28
     - 46.54

The tile's timing reads the ``max_capacitance`` of the library of the
corner it times, so a load that passes at FF can be flagged at SS. These
figures are from the models of the route stage's database of a rebuild of
commit 5aa687a (run record "Hand-off views and the model against the
block", section "Models that hold over a range"); the committed models
carry their own, made the same way.

How the tables are made
^^^^^^^^^^^^^^^^^^^^^^^

``write_timing_model`` writes each corner's model without derates and at
one clock transition (``flow/scripts/views.tcl``). ``make views`` keeps its
pins, timing groups and input capacitances and writes every table of a
clock-to-output, output transition, setup or hold group anew from the
routed block (``flow/scripts/views_table_model.tcl``). The block is timed
with its netlist, SPEF and the written ``func`` SDC with its derates, in
four ``sta`` sessions a corner, each with a share of the loads
(``flow/scripts/views_compare.tcl``). At each of 198 points it sets one
transition on every data and reset input, one on both clock pins and one
load on every output, and writes every port's derated late and early
figures:

- clock-to-output and output transition tables (``cell_rise``,
  ``cell_fall``, ``rise_transition``, ``fall_transition``), indexed by the
  clock pin's transition and the output's load, the late figure into the
  late model and the early one into the early model;
- setup and hold tables (``rise_constraint``, ``fall_constraint``), indexed
  by the clock pin's transition and the input's transition;
- the resets' setup tables, which hold each reset's figure against its
  bound at both clocks.

An output's capacitance in the models is 0, since the block's figures at
each load already hold its own wire from the last driver to the pin.

Margins
^^^^^^^

An input pin of the models is a lumped capacitance, so the tile's driver
is slower into it than into the block's wire and first cells, and the tile
times the model's arcs from a slower transition than the block sees at the
same driver. At the SDC's own point (``BUFx2_ASAP7_75t_R`` on every input
and 4 fF) and with ``INVx1_ASAP7_75t_R`` on every data and reset input, the
models without margins were better than the block by up to 6.38 ps at SS.
``make views`` therefore times the models without margins as the tile
reads them at those two points, and where a figure is better in the model
than in the block it adds the larger of the two differences to every
table of that port, figure and edge: a late clock-to-output, setup, hold
or bound table is raised by it, an early clock-to-output table lowered.
Transition tables get none. The largest margin per port group:

=======================  ===========================  =====  =====
Group                    Figure                       SS     FF
=======================  ===========================  =====  =====
``scan_in``              setup                        6.38   4.93
``scan_out``             clock to output, early       6.33   5.14
``chain_drive``          clock to output, early       6.32   5.09
``chain_return``         setup                        5.62   4.95
``capture_req``          clock to output, early       5.49   4.96
``capture_ack``          setup                        5.21   4.03
``fabric_rx_data``       hold                         5.14   4.95
``fabric_tx_data``       clock to output, early       2.71   1.98
``fabric_rx_data``       setup                        2.64   1.62
=======================  ===========================  =====  =====

The other groups' margins are under 2.8 ps. The figures are from the same
run as the table above.

Model against block
^^^^^^^^^^^^^^^^^^^

``make views-compare`` reads each corner's two models at SS and FF as
above, with the SDC's derates standing for the tile's own, and compares
every port's figures with the block's derated ones at every table point,
at one point halfway between each pair of neighbouring points on each
axis and on both, and at three conditions away from the table: 16 fF on
every output with the SDC's ``BUFx2_ASAP7_75t_R`` drivers, ``INVx1_ASAP7_75t_R``
on every data and reset input with 4 fF, and both. That is 739 points a
corner. At each point and for every port and edge it compares the late and
early clock-to-output and late and early transition of each output, the
setup and hold time of each input, and each reset's figure against its
bound at both clocks. It fails where the model is better than the block by
more than 1 ps or worse by more than 10 ps. Figures of an output at a
point where the block's own transition reaches 320 ps lie beyond that
output's ``max_capacitance`` and are not compared.

The grid of table points is denser than the kit's doubling steps, because
a point halfway between doubling steps was up to 3.0 ps better in the
model than in the block, and between 11.52 fF steps up to 6.8 ps at FF
near an output's ``max_capacitance`` (run record "Hand-off views and the
model against the block", section "Models that hold over a range"). The
margins above close the rest at the driver points.

The first run of this check over the whole range, on the route stage's
database of a rebuild of commit 5aa687a (the ``base`` variant, before the
ECO stage's swaps and the hold ECO's three cells; run record "Hand-off
views and the model against the block", section "Models that hold over a
range"), did not pass: 3,449 figures at SS and 25,506 at FF were better in
the model than in the block by more than 1 ps, every one an output's
transition or late clock-to-output at a point between two load points. No
figure was worse than the block by more than 10 ps. Per port group, the
most that the model was better than the block (timing: setup, hold, late
and early clock-to-output and the resets' bound; slew: the output
transitions) and the most that it was worse, in ps:

=====================  ===================  =====  ======  ======  ======  ======  ======  ======
Group                  Clock                Ports  SS      SS      SS      FF      FF      FF
                                                   better  better  worse   better  better  worse
                                                   timing  slew            timing  slew
=====================  ===================  =====  ======  ======  ======  ======  ======  ======
``capture_ack``        core_clk                 1    0.69       -    5.83    0.46       -    4.46
``capture_req``        core_clk                 1    0.78    0.53    6.18    0.49    0.18    5.38
``core_rst_n``         core_clk, bound          1    0.72       -    3.82    0.36       -    3.10
``core_rst_n``         fabric_clk, bound        1    0.72       -    3.82    0.35       -    3.11
``fabric_rst_n``       fabric_clk, bound        1    0.01       -    0.14    0.01       -    0.08
``fabric_rx_last``     fabric_clk               1    0.64       -    2.58    0.32       -    2.12
``fabric_rx_ready``    fabric_clk               1    0.54    0.36    3.09    0.44    0.24    2.30
``fabric_rx_valid``    fabric_clk               1    0.40       -    3.08    0.37       -    2.19
``fabric_tx_last``     fabric_clk               1    0.51    0.44    3.04    0.65    0.40    2.46
``fabric_tx_ready``    fabric_clk               1    0.40       -    3.09    0.38       -    2.21
``fabric_tx_valid``    fabric_clk               1    0.51    0.38    3.04    0.41    0.23    2.25
``chain_drive``        core_clk              1024    1.46    2.66    7.65    4.52    6.90    9.15
``chain_return``       core_clk              1024    0.82       -    6.20    0.52       -    5.30
``fabric_rx_data``     fabric_clk              64    0.74       -    5.55    0.42       -    5.20
``fabric_tx_data``     fabric_clk              64    0.67    1.28    3.21    2.72    3.70    4.35
``scan_in``            fabric_clk               2    0.53       -    3.17    0.47       -    2.23
``scan_in``            core_clk                25    0.71       -    6.91    0.48       -    5.29
``scan_out``           fabric_clk               2    0.48    0.49    3.08    0.52    0.28    2.50
``scan_out``           core_clk                25    0.80    1.52    7.02    0.63    0.77    5.59
=====================  ===================  =====  ======  ======  ======  ======  ======  ======

So setup, hold and the resets' bound hold within 1 ps everywhere in the
range, and at the probe's three conditions setup is within 0.01 ps of the
block (it was up to 21.9 ps better with release 1.2's models). What is
still open is the interpolation of the output tables between load points
where the block's figure steps up, because OpenSTA's effective
capacitance of the output net stops being reduced at some load (run
record, as above): ``chain_drive`` (output transition up to 2.66 ps better
at SS and 6.90 ps at FF, late clock-to-output 1.46 and 4.52 ps),
``fabric_tx_data`` (1.28 and 3.70 ps of transition, 0.67 and 2.72 ps of
late clock-to-output) and ``scan_out`` at ``core_clk`` (1.52 and 0.77 ps of
transition). Until that is closed, the tile adds those figures to the late
clock-to-output and the output transitions of those groups, or times them
flat (netlist, SPEF and SDC above); the other groups need nothing added.

On the hand-off database the check found 3,471 figures at SS and 26,182
at FF out of bounds, all of the same kind, and nothing worse than the block
by more than 8.67 ps. The groups that are better than the block by more
than 1 ps, whose figures the tile adds to their late clock-to-output and
output transition, or which it times flat:

=====================  ===================  ======  ======  ======  ======
Group                  Clock                SS      SS      FF      FF
                                            better  better  better  better
                                            timing  slew    timing  slew
=====================  ===================  ======  ======  ======  ======
``chain_drive``        core_clk               1.44    2.63    4.46    6.49
``fabric_rx_ready``    fabric_clk             0.59    0.82    1.84    2.36
``fabric_tx_valid``    fabric_clk             1.41    2.24    1.33    1.49
``fabric_tx_data``     fabric_clk             1.30    1.77    1.21    3.57
``scan_out``           core_clk               0.88    1.73    0.64    0.81
=====================  ===================  ======  ======  ======  ======

Every other group is within 1 ps better. These figures come from ``make
views-compare`` on the ``seed_flush`` database (run record "ECO of the seed
queue's flush"), and equal those on the ``port_close`` database before it.

All figures are in picoseconds.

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
(port skew 44.0 ps at SS, 32.1 ps at TT and 28.5 ps at FF in the present
layout's sign-off run, against 55.6 ps). The mean arrivals above are from
the earlier layout; the present one's are 498 ps at SS, 346 ps at TT and
259 ps at FF.

Hold margin for flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing of the tile reads the block's own hold paths 4 to 6 ps worse
than the block timed alone. The specification's section "Sign-off margins"
therefore asks for hold slack of at least +5 ps at FF, beyond the 8 ps
uncertainty, on the block. The present layout's sign-off run reads:

.. list-table::
   :header-rows: 1

   * - Corner
     - Hold slack
     - Above the +5 ps margin
   * - FF
     - +7.0 ps
     - 2.0 ps
   * - TT
     - +12.5 ps
     - 7.5 ps
   * - SS
     - +8.9 ps
     - 3.9 ps

A flat hold run of the tile must still include the block, and a miss there
of more than the margin above is the block's to repair.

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
inside the block in its own domain. They may be asserted at any time and in
any order, ``core_rst_n`` for at least one ``core_clk`` cycle and
``fabric_rst_n`` for at least three ``fabric_clk`` cycles. A reset of the
fabric domain alone never stops a test run. ``fabric_rx_ready`` and
``fabric_tx_valid`` are low from the third ``fabric_clk`` edge after
``fabric_rst_n`` falls, or from the fourth if the first edge comes too close
to the fall, so a fabric reset of the shortest length ends with both low. They
are driven from registers of the fabric domain, so no path runs from
``fabric_rst_n`` to an output. After a core reset the block waits until ``capture_ack``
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
