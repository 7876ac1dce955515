Integration notes for lbist_ctrl
================================

This note is for the engineer who places ``lbist_ctrl`` in the compute tile.
The block is hardened flat and handed over as layout and views. Its ports,
packets, registers and reset behaviour are in *Interface of lbist_ctrl*, and
the reasons behind the floorplan and the budgets are in *Specification of
lbist_ctrl*.

Hand-off views
--------------

``make views`` writes every view into ``build/views/`` from the routed
database. None of them is committed, because each is rebuilt from the
repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``lbist_ctrl.gds``
     - Standard cells merged, the SRAM macros as the kit's abstracts
   * - Abstract
     - ``lbist_ctrl.lef``
     - Signal pins on M5 (north and south) and M4 (west), supply pins on the M9 straps
   * - Timing models
     - ``lbist_ctrl_SS.lib``, ``lbist_ctrl_FF.lib``
     - One session per corner, from constraints without a driving cell
   * - Netlist
     - ``lbist_ctrl.v``
     - With the scan chains stitched
   * - Parasitics
     - ``lbist_ctrl_SS.spef``, ``lbist_ctrl_FF.spef``
     - Extracted from the routed layout
   * - Constraints
     - ``func.sdc``, ``shift.sdc``, ``interfaces.sdc``
     - Copies of ``flow/constraints/``

Pins and placement in the tile
------------------------------

The 2,050 pins of the north edge follow the tile's own order, which is kept in
``flow/pin_order.txt``: drive and return of chain 0 at the west end, alternating
up to chain 511, then ``capture_req`` and ``capture_ack``, then chains 512 to
1,023. The block must sit with its north edge facing the tile's scan chain
row, so that every chain net is a short vertical run. The fabric stream enters
on the west edge. The clocks, the core reset, ``scan_en`` and the controller's
own scan ports are on the south edge, with ``core_clk`` near the middle.

Signals use M1 to M7 inside the block. The block's grid fills M8 with
VDD and VSS straps of 1.6 um every 5.4 um across the whole core, so the tile
routes nothing over the block on M8. On M9 the tile may route over the block
only between the block's own supply straps, which are the block's supply
pins.

Clocks and constraints
----------------------

``core_clk`` (900 MHz) and ``fabric_clk`` (400 MHz) are asynchronous. Every
crossing inside the block is bounded by a ``set_max_delay -ignore_clock_latency``
of one core period with a hold false path, so the tile needs no exception of
its own for the block. In ``shift`` both clocks run at 100 MHz and ``scan_en``
is 1. The port budgets (chain drive 445 ps output delay, chain return 500 ps
input delay, capture handshake 555 ps, fabric stream 1.25 ns) are counted from
the mean clock arrival at the block's registers, so the tile's clock tree
must deliver ``core_clk`` to the block's clock pin with the latency that the
tile's own chain registers see, within the usual skew budget.

Resets
------

Both reset ports are asynchronous and active low. They may be asserted at any
time, in any order and for any length. A reset of the fabric domain alone never
stops a test run. After a core reset the block waits until ``capture_ack`` has
been low for 64 core cycles before it raises a new capture request, so the
tile's clock controller must answer a request within that time.

Supply and power
----------------

The block draws its supply from the tile's grid through its M9 straps. The
static drop limit of 3% per rail is shared with the tile, since the two drops
add, so the tile's own share of the drop must be planned with the block's
figure: 1.25% on VDD and 1.11% on VSS at TT with the workload's activity, fed
at every M9 strap, in the sign-off run of the design after its ECO and Vt
stages (``runs/eco.rst``, seventh run and Vt stage).
