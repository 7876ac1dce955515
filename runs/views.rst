Hand-off views and the model against the block
===============================================

The views and the table below come from the stand-in database: the routed
design of the base flow, ``build/orfs/results/asap7/lbist_ctrl/base/6_final.odb``
(routed and filled, no ECO or Vt stage). It is not the signed-off design, so
the views built from it were not committed, and the table must be made again
on the final database of the ECO variant.

What was run
------------

All runs used 4 threads a session and two sessions at a time::

    make views-from-db VIEWS_DB_DIR=build/orfs/results/asap7/lbist_ctrl/base VIEWS=<folder>
    make views-compare VIEWS=<folder>
    make views-compare-bad VIEWS=<folder>
    make views-check-lef-bad VIEWS=<folder>

``views-from-db`` is the recipe of ``make views`` without its ``eco``
prerequisite. ``make views`` itself was not run, because its prerequisite
rebuilds the ECO variant. A whole build of the views took about 8 minutes
(8 min 3 s for the second), and the comparison 38 s.

What the first builds showed
----------------------------

The first build's check of the ``shift`` SDC failed in ``check_setup``::

    Warning: There are 6656 unconstrained endpoints.
      chain_drive[0]
      chain_drive[1000]

The kit's ``ICGx1`` has the condition ``(ENA) + (!ENA * SE)`` on its falling
``CLK`` to ``GCLK`` arc. With ``scan_en`` held at 1, OpenSTA passes no rising
edge through the gate, so every gated register, the chain drive flops among
them, was unclocked. The views steps now read copies of the SEQ libraries
without that condition, as the sign-off tool does. Both SDCs then read clean.

The first comparison put every model's late clock-to-output 12 to 14 ps after
the block's at SS and 5 to 6 ps after it at FF, with setup and hold equal.
With no load at the tile, the model gave the block's figure with 4 fF. The
model keeps the delay to each output as timed in its session, where the
SDC's ``set_load 4`` still applied, and adds the tile's load through the last
driver's table, so the 4 fF was counted twice. The models are now written
with no load on the outputs.

==================  =======================  ====================  ====================
Port                Figure                   SS, model - block     FF, model - block
==================  =======================  ====================  ====================
``chain_drive[0]``  clock to output, late    +13.0 ps, now -0.8    +5.4 ps, now -0.7
``capture_req``     clock to output, late    +13.0 ps, now -2.8    +5.4 ps, now -2.8
``scan_out[0]``     clock to output, late    +12.9 ps, now -3.5    +5.3 ps, now -3.3
==================  =======================  ====================  ====================

Model against block
-------------------

``flow/scripts/views_compare.tcl`` times a few ports of each group twice at
SS and at FF, one corner a session: the block (final netlist, SPEF and the
written ``func`` SDC without driving cells, as the model was written) and the
model (a wrapper of the one cell, with the SDC's clocks, case analysis and
loads). Each port gets a delay of 0 at its clock's edge and the clock no
uncertainty, so an output's figure is its arrival after the edge at the
block's clock pin, and an input's figures are its setup and hold times. The
compared figures are without derates, which is how ``write_timing_model``
writes the model. The OCV columns repeat each figure with the SDC's 5%
derates, which in the model's session reach only its delay arcs.

The table fails on a late clock-to-output, setup or hold that differs by more
than 4 ps. All figures are in picoseconds.

SS corner (stand-in)::

    Port                 Figure                      Block    Model Difference  Block OCV  Model OCV
    chain_drive[0]       clock to output, late       584.6    583.7       -0.8      613.8      612.9
    chain_drive[0]       clock to output, early      555.5    576.2      +20.7      527.7      547.4
    chain_drive[511]     clock to output, late       579.2    578.7       -0.5      608.1      607.6
    chain_drive[511]     clock to output, early      552.1    575.3      +23.1      524.5      546.5
    chain_drive[1023]    clock to output, late       587.7    587.3       -0.4      617.1      616.6
    chain_drive[1023]    clock to output, early      558.2    579.5      +21.2      530.3      550.5
    chain_return[0]      setup                      -133.8   -133.8       +0.0      -98.7     -133.8
    chain_return[0]      hold                        212.5    212.5       +0.0      245.6      212.5
    chain_return[512]    setup                      -241.9   -241.9       +0.0     -213.9     -241.9
    chain_return[512]    hold                        293.8    293.8       +0.0      320.9      293.8
    chain_return[1023]   setup                      -229.5   -229.5       +0.0     -202.6     -229.5
    chain_return[1023]   hold                        285.1    285.1       +0.0      311.1      285.1
    capture_req          clock to output, late       588.6    585.9       -2.8      618.1      615.2
    capture_req          clock to output, early      556.0    576.1      +20.1      528.2      547.3
    capture_ack          setup                      -152.5   -152.5       +0.0     -120.2     -152.5
    capture_ack          hold                        205.0    205.0       +0.0      236.6      205.0
    fabric_rx_data[0]    setup                       -15.9    -15.9       +0.0       -5.3      -15.9
    fabric_rx_data[0]    hold                         69.2     69.2       +0.0       80.3       69.2
    fabric_rx_valid      setup                       559.8    559.8       +0.0      599.7      559.8
    fabric_rx_valid      hold                        -11.6    -11.6       +0.0        3.4      -11.6
    fabric_tx_ready      setup                       635.0    635.0       +0.0      678.2      635.0
    fabric_tx_ready      hold                         17.8     17.8       +0.0       31.5       17.8
    fabric_rx_ready      clock to output, late       404.0    403.3       -0.7      424.2      423.5
    fabric_rx_ready      clock to output, early      313.5    394.9      +81.5      297.8      375.2
    fabric_tx_data[63]   clock to output, late       333.1    330.4       -2.7      349.8      346.9
    fabric_tx_data[63]   clock to output, early      304.0    319.4      +15.4      288.8      303.4
    fabric_tx_valid      clock to output, late       388.5    388.0       -0.6      407.9      407.4
    fabric_tx_valid      clock to output, early      313.5    371.8      +58.3      297.8      353.2
    scan_in[0]           setup                       -16.7    -16.7       +0.0       -6.8      -16.7
    scan_in[0]           hold                         78.5     78.5       +0.0       88.6       78.5
    scan_in[26]          setup                      -207.0   -207.0       +0.0     -179.1     -207.0
    scan_in[26]          hold                        260.9    260.9       +0.0      289.5      260.9
    scan_out[0]          clock to output, late       327.1    323.6       -3.5      343.5      339.8
    scan_out[0]          clock to output, early      305.5    319.7      +14.2      290.2      303.7
    scan_out[26]         clock to output, late       602.3    599.9       -2.3      632.4      629.9
    scan_out[26]         clock to output, early      583.2    598.5      +15.2      554.1      568.6

FF corner (stand-in)::

    Port                 Figure                      Block    Model Difference  Block OCV  Model OCV
    chain_drive[0]       clock to output, late       304.8    304.0       -0.7      320.0      319.2
    chain_drive[0]       clock to output, early      293.5    303.2       +9.7      278.9      288.0
    chain_drive[511]     clock to output, late       306.7    306.2       -0.5      322.0      321.5
    chain_drive[511]     clock to output, early      294.9    305.4      +10.5      280.2      290.2
    chain_drive[1023]    clock to output, late       311.9    311.5       -0.4      327.5      327.1
    chain_drive[1023]    clock to output, early      300.5    310.8      +10.3      285.4      295.2
    chain_return[0]      setup                      -109.5   -109.5       +0.0      -91.1     -109.5
    chain_return[0]      hold                        141.8    141.8       +0.0      159.9      141.8
    chain_return[512]    setup                      -147.8   -147.8       +0.0     -133.0     -147.8
    chain_return[512]    hold                        171.6    171.6       +0.0      186.7      171.6
    chain_return[1023]   setup                      -148.9   -148.9       +0.0     -134.5     -148.9
    chain_return[1023]   hold                        172.3    172.3       +0.0      186.6      172.3
    capture_req          clock to output, late       317.9    315.1       -2.8      333.8      330.9
    capture_req          clock to output, early      304.4    313.4       +9.0      289.2      297.8
    capture_ack          setup                      -112.9   -112.9       +0.0      -95.6     -112.9
    capture_ack          hold                        139.4    139.4       +0.0      156.5      139.4
    fabric_rx_data[0]    setup                       -13.3    -13.3       +0.0       -7.6      -13.3
    fabric_rx_data[0]    hold                         38.5     38.5       +0.0       44.6       38.5
    fabric_rx_valid      setup                       283.2    283.2       +0.0      303.6      283.2
    fabric_rx_valid      hold                         -2.0     -2.0       +0.0        5.9       -2.0
    fabric_tx_ready      setup                       329.2    329.2       +0.0      352.1      329.2
    fabric_tx_ready      hold                         13.3     13.3       +0.0       20.3       13.3
    fabric_rx_ready      clock to output, late       198.6    197.9       -0.6      208.5      207.8
    fabric_rx_ready      clock to output, early      160.1    196.8      +36.7      152.1      187.0
    fabric_tx_data[63]   clock to output, late       167.8    165.2       -2.6      176.2      173.5
    fabric_tx_data[63]   clock to output, early      158.5    163.7       +5.2      150.5      155.5
    fabric_tx_valid      clock to output, late       191.8    191.2       -0.5      201.3      200.8
    fabric_tx_valid      clock to output, early      160.1    185.0      +24.9      152.1      175.8
    scan_in[0]           setup                       -20.2    -20.2       +0.0      -15.0      -20.2
    scan_in[0]           hold                         45.2     45.2       +0.0       50.6       45.2
    scan_in[26]          setup                      -125.0   -125.0       +0.0     -110.4     -125.0
    scan_in[26]          hold                        152.6    152.6       +0.0      167.5      152.6
    scan_out[0]          clock to output, late       166.8    163.6       -3.3      175.2      171.8
    scan_out[0]          clock to output, early      157.6    162.2       +4.7      149.7      154.1
    scan_out[26]         clock to output, late       311.3    309.4       -1.9      326.9      324.8
    scan_out[26]         clock to output, early      302.7    309.1       +6.4      287.6      293.7

The table ended::

    views_compare_table: PASS, every late clock-to-output, setup and hold figure within 4 ps

Differences over a few picoseconds
----------------------------------

Setup and hold agree to 0.1 ps on every input. The late clock-to-output is
0.4 to 3.5 ps early in the model. The model re-times each output's last
driver on a lumped load, which leaves out the resistance of the wire between
that driver and the pin, and the 4 fF load then comes out early by up to
3.5 ps on the longest of these wires (``scan_out[0]``, at SS). The
tolerance is 4 ps to cover this, and the model is that much optimistic for
setup at the tile.

The early clock-to-output is not modelled. ``write_timing_model`` writes one
arc per output and edge, with the late arrival, so the block's early figure
is 20 to 23 ps below the model's on the chain and handshake pins at SS (9 to
11 ps at FF). Outputs fed by logic from several registers differ more, up to
82 ps on ``fabric_rx_ready`` at SS. The tile's hold checks on the block's
outputs must come from flat timing, or allow for these figures.

The models carry no OCV. With the tile's 5% derate on the model's cells, the
delay arcs follow the block's derated figures to within 3.7 ps. The setup
and hold constraints are not derated, so they read better than the block's
own derated checks, by up to 43 ps for setup (``fabric_tx_ready``) and
33 ps for hold (``chain_return[0]``) at SS, and by up to 23 ps and 18 ps at
FF.

Failing on bad inputs
---------------------

``make views-compare-bad`` writes a copy of the SS model whose
``chain_drive[0]`` rise table is 10 ps later, times it, and builds the table
against the block's figures of the last comparison. The table failed as
required::

    FAIL: SS chain_drive[0] clock to output, late: model 593.7 ps, block 584.6 ps, 9.2 ps apart, over 4 ps
    views_compare_table: 1 figures over 4 ps or missing

``make views-check-lef-bad`` swaps ``chain_return[700]`` and
``chain_drive[701]`` in a copy of the abstract and moves its M8 obstruction
to M9. The LEF check failed as required::

    FAIL: north pin 1404 from the west is chain_drive[701], the order has chain_return[700]
    FAIL: an obstruction on M9
    FAIL: M8 is not obstructed over the whole outline

Two builds from one database
----------------------------

Sign-off compares committed views with the built ones: the LEF word for word,
the Liberty files within 1% or 0.5 ps with their ``date`` and ``comment``
left out. The header line of each generated file names the make target and
script and holds no date or path. Two builds from the stand-in database
(the second and the third) were compared with ``cmp``:

- ``lbist_ctrl.lef``, the three models, both SDC files, the netlist, the
  GDS and the pin order are byte for byte the same;
- the three SPEF files differ only in the ``*DATE`` line that
  ``write_spef`` writes. They are not committed.

The committed views will therefore equal a later build from the same
database, and sign-off's check of them stands or falls with the database.

Not done
--------

- The views and the table were not made on the final database, which did
  not exist yet. Both must be made again there, and the abstract and models
  committed with ``make views-commit`` only then.
- ``make views`` itself, with its ``eco`` prerequisite, was not run.
- The sign-off check of the committed views (``[[rebuilt]]``) was not run,
  because no views are committed yet.
- The comparison covers the ``func`` mode only, the mode the models are
  written in. The ``shift`` SDC was read and checked, but no model of it
  exists.

On the second clean rebuild
---------------------------

``make views`` (inside ``make signoff``) and then ``make views-compare`` ran on
the ECO variant of the second clean rebuild (route stage of commit eedb133,
ECO stage and later of commit 3d0ee8c; run record "Clean rebuild of the
closure flow"), which is not signed off: its sign-off run failed on one
pin's slew. Its views were therefore not committed either. The comparison,
2026-12-21, 4 threads a session::

    SS corner
    
    Port                 Figure                      Block    Model Difference  Block OCV  Model OCV
    ==================== ======================== ======== ======== ========== ========== ==========
    chain_drive[0]       clock to output, late       575.7    574.9       -0.8      604.5      603.6
    chain_drive[0]       clock to output, early      546.7    569.8      +23.1      519.4      541.4
    chain_drive[511]     clock to output, late       563.2    563.0       -0.2      591.4      591.1
    chain_drive[511]     clock to output, early      536.2    559.3      +23.1      509.4      531.4
    chain_drive[1023]    clock to output, late       566.9    566.4       -0.4      595.2      594.8
    chain_drive[1023]    clock to output, early      542.8    563.0      +20.1      515.7      534.8
    chain_return[0]      setup                      -150.2   -150.2       +0.0     -116.4     -150.2
    chain_return[0]      hold                        232.7    232.7       +0.0      264.4      232.7
    chain_return[512]    setup                      -223.6   -223.6       +0.0     -197.3     -223.6
    chain_return[512]    hold                        277.8    277.8       +0.0      303.1      277.8
    chain_return[1023]   setup                      -232.6   -232.6       +0.0     -205.6     -232.6
    chain_return[1023]   hold                        286.7    286.7       +0.0      312.8      286.7
    capture_req          clock to output, late       598.5    596.1       -2.4      628.4      625.9
    capture_req          clock to output, early      565.5    583.9      +18.4      537.2      554.7
    capture_ack          setup                      -149.3   -149.3       +0.0     -118.0     -149.3
    capture_ack          hold                        203.0    203.0       +0.0      233.5      203.0
    fabric_rx_data[0]    setup                       -16.6    -16.6       +0.0       -5.5      -16.6
    fabric_rx_data[0]    hold                         70.4     70.4       +0.0       82.0       70.4
    fabric_rx_valid      setup                       522.3    522.3       +0.0      560.3      522.3
    fabric_rx_valid      hold                         -6.0     -6.0       +0.0        8.7       -6.0
    fabric_tx_ready      setup                       620.1    620.1       +0.0      663.2      620.1
    fabric_tx_ready      hold                         28.9     28.9       +0.0       42.0       28.9
    fabric_rx_ready      clock to output, late       395.3    394.8       -0.5      415.0      414.5
    fabric_rx_ready      clock to output, early      310.7    393.6      +82.8      295.2      373.9
    fabric_tx_data[63]   clock to output, late       319.5    317.2       -2.3      335.5      333.1
    fabric_tx_data[63]   clock to output, early      290.8    309.0      +18.2      276.3      293.5
    fabric_tx_valid      clock to output, late       357.2    356.7       -0.5      375.1      374.6
    fabric_tx_valid      clock to output, early      312.3    348.5      +36.2      296.7      331.1
    scan_in[0]           setup                        32.3     32.3       +0.0       45.6       32.3
    scan_in[0]           hold                         18.8     18.8       +0.0       32.3       18.8
    scan_in[26]          setup                      -167.8   -167.8       +0.0     -136.8     -167.8
    scan_in[26]          hold                        229.2    229.2       +0.0      260.7      229.2
    scan_out[0]          clock to output, late       332.4    330.4       -1.9      349.0      347.0
    scan_out[0]          clock to output, early      308.9    325.1      +16.2      293.5      308.9
    scan_out[26]         clock to output, late       606.1    604.0       -2.1      636.4      634.2
    scan_out[26]         clock to output, early      584.5    603.2      +18.7      555.3      573.0
    ==================== ======================== ======== ======== ========== ========== ==========
    
    FF corner
    
    Port                 Figure                      Block    Model Difference  Block OCV  Model OCV
    ==================== ======================== ======== ======== ========== ========== ==========
    chain_drive[0]       clock to output, late       308.2    307.4       -0.8      323.6      322.8
    chain_drive[0]       clock to output, early      296.1    306.7      +10.6      281.3      291.4
    chain_drive[511]     clock to output, late       298.5    298.3       -0.2      313.4      313.2
    chain_drive[511]     clock to output, early      286.7    297.7      +11.0      272.4      282.9
    chain_drive[1023]    clock to output, late       296.6    296.2       -0.4      311.4      311.0
    chain_drive[1023]    clock to output, early      285.9    295.4       +9.5      271.6      280.6
    chain_return[0]      setup                      -114.4   -114.4       +0.0      -96.8     -114.4
    chain_return[0]      hold                        145.9    145.9       +0.0      163.1      145.9
    chain_return[512]    setup                      -141.4   -141.4       +0.0     -127.5     -141.4
    chain_return[512]    hold                        163.3    163.3       +0.0      177.5      163.3
    chain_return[1023]   setup                      -149.5   -149.5       +0.0     -135.1     -149.5
    chain_return[1023]   hold                        171.7    171.7       +0.0      186.3      171.7
    capture_req          clock to output, late       323.1    320.5       -2.6      339.2      336.5
    capture_req          clock to output, early      310.0    318.4       +8.5      294.5      302.5
    capture_ack          setup                      -108.7   -108.7       +0.0      -92.0     -108.7
    capture_ack          hold                        134.9    134.9       +0.0      151.3      134.9
    fabric_rx_data[0]    setup                       -13.7    -13.7       +0.0       -7.6      -13.7
    fabric_rx_data[0]    hold                         39.3     39.3       +0.0       45.7       39.3
    fabric_rx_valid      setup                       256.9    256.9       +0.0      276.1      256.9
    fabric_rx_valid      hold                          2.3      2.3       +0.0       10.0        2.3
    fabric_tx_ready      setup                       306.3    306.3       +0.0      328.0      306.3
    fabric_tx_ready      hold                         21.5     21.5       +0.0       28.2       21.5
    fabric_rx_ready      clock to output, late       199.0    198.5       -0.5      208.9      208.4
    fabric_rx_ready      clock to output, early      158.5    197.7      +39.2      150.6      187.8
    fabric_tx_data[63]   clock to output, late       160.8    158.9       -1.9      168.9      166.8
    fabric_tx_data[63]   clock to output, early      150.8    157.9       +7.1      143.3      150.0
    fabric_tx_valid      clock to output, late       179.5    179.0       -0.5      188.5      187.9
    fabric_tx_valid      clock to output, early      159.2    177.7      +18.5      151.2      168.8
    scan_in[0]           setup                         4.0      4.0       +0.0       10.9        4.0
    scan_in[0]           hold                         19.5     19.5       +0.0       26.5       19.5
    scan_in[26]          setup                      -112.8   -112.8       +0.0      -96.5     -112.8
    scan_in[26]          hold                        144.0    144.0       +0.0      160.7      144.0
    scan_out[0]          clock to output, late       168.9    167.2       -1.7      177.3      175.6
    scan_out[0]          clock to output, early      158.9    165.5       +6.7      150.9      157.2
    scan_out[26]         clock to output, late       320.1    318.4       -1.8      336.1      334.3
    scan_out[26]         clock to output, early      309.7    317.8       +8.1      294.2      301.9
    ==================== ======================== ======== ======== ========== ========== ==========
    
    views_compare_table: PASS, every late clock-to-output, setup and hold figure within 4 ps

The early clock-to-output differences have the cause given above (the
model writes one arc per output and edge, with the late arrival); every
late clock-to-output, setup and hold figure is within 4 ps.

Committed views: the third clean rebuild
----------------------------------------

``views/`` holds the LEF abstract and the three timing models that
``make views`` built from the ECO variant of the third clean rebuild
(``runs/clean_rebuild.rst``, section "Third clean rebuild": route stage of
commit e5d3817, ECO stage and later of commit 0df5a03), copied by
``make views-commit`` and committed in c0a809c. Each names its generator
in its first line. ``signoff/lbist_ctrl.toml`` lists them under
``[[rebuilt]]``, so every whole sign-off run compares them with the views
that ``make signoff`` has just built. In the sign-off run of c0a809c on
that database, whose ``make signoff`` had made the views once more, the
check printed::

    PASS  rebuilt      4 of 4 items passed, 6 s

``make views-compare`` on the same database (with the views in a folder
of their own, beside that sign-off run, 22:33 to 22:41 UTC) printed the
table below. As on the second clean rebuild, every late clock-to-output,
setup and hold figure of the model is within 4 ps of the block's, and the
early clock-to-output differences have the cause given above::

    SS corner

    Port                 Figure                      Block    Model Difference  Block OCV  Model OCV
    ==================== ======================== ======== ======== ========== ========== ==========
    chain_drive[0]       clock to output, late       577.8    577.0       -0.8      606.7      605.8
    chain_drive[0]       clock to output, early      549.0    572.1      +23.1      521.5      543.5
    chain_drive[511]     clock to output, late       568.3    568.0       -0.2      596.7      596.5
    chain_drive[511]     clock to output, early      541.4    564.4      +23.1      514.3      536.2
    chain_drive[1023]    clock to output, late       567.6    567.2       -0.4      596.0      595.5
    chain_drive[1023]    clock to output, early      543.5    563.7      +20.2      516.4      535.5
    chain_return[0]      setup                      -134.1   -134.1       +0.0     -101.1     -134.1
    chain_return[0]      hold                        216.1    216.1       +0.0      247.0      216.1
    chain_return[512]    setup                      -216.5   -216.5       +0.0     -190.6     -216.5
    chain_return[512]    hold                        270.6    270.6       +0.0      295.6      270.6
    chain_return[1023]   setup                      -223.3   -223.3       +0.0     -196.8     -223.3
    chain_return[1023]   hold                        277.7    277.7       +0.0      303.3      277.7
    capture_req          clock to output, late       590.8    588.2       -2.6      620.3      617.6
    capture_req          clock to output, early      557.7    575.8      +18.2      529.8      547.0
    capture_ack          setup                      -145.2   -145.2       +0.0     -114.4     -145.2
    capture_ack          hold                        199.4    199.4       +0.0      229.3      199.4
    fabric_rx_data[0]    setup                       -15.4    -15.4       +0.0       -4.4      -15.4
    fabric_rx_data[0]    hold                         70.5     70.5       +0.0       81.9       70.5
    fabric_rx_valid      setup                       522.9    522.9       +0.0      560.8      522.9
    fabric_rx_valid      hold                         -6.2     -6.2       +0.0        8.3       -6.2
    fabric_tx_ready      setup                       626.4    626.4       +0.0      669.7      626.4
    fabric_tx_ready      hold                         26.5     26.5       +0.0       39.6       26.5
    fabric_rx_ready      clock to output, late       394.9    394.4       -0.5      414.6      414.1
    fabric_rx_ready      clock to output, early      309.9    393.2      +83.3      294.4      373.6
    fabric_tx_data[63]   clock to output, late       318.1    315.7       -2.3      333.9      331.5
    fabric_tx_data[63]   clock to output, early      289.1    307.5      +18.3      274.7      292.1
    fabric_tx_valid      clock to output, late       356.4    355.9       -0.5      374.3      373.7
    fabric_tx_valid      clock to output, early      311.5    347.7      +36.2      295.9      330.3
    scan_in[0]           setup                        49.8     49.8       +0.0       63.8       49.8
    scan_in[0]           hold                          1.6      1.6       +0.0       15.9        1.6
    scan_in[26]          setup                      -174.3   -174.3       +0.0     -143.9     -174.3
    scan_in[26]          hold                        236.1    236.1       +0.0      265.7      236.1
    scan_out[0]          clock to output, late       331.8    329.9       -1.9      348.4      346.4
    scan_out[0]          clock to output, early      308.4    324.6      +16.2      293.0      308.4
    scan_out[26]         clock to output, late       600.3    598.2       -2.1      630.3      628.1
    scan_out[26]         clock to output, early      578.8    597.6      +18.8      549.9      567.7
    ==================== ======================== ======== ======== ========== ========== ==========

    FF corner

    Port                 Figure                      Block    Model Difference  Block OCV  Model OCV
    ==================== ======================== ======== ======== ========== ========== ==========
    chain_drive[0]       clock to output, late       310.2    309.4       -0.8      325.7      324.9
    chain_drive[0]       clock to output, early      298.1    308.7      +10.6      283.1      293.2
    chain_drive[511]     clock to output, late       302.3    302.1       -0.2      317.4      317.2
    chain_drive[511]     clock to output, early      290.3    301.5      +11.2      275.8      286.4
    chain_drive[1023]    clock to output, late       297.8    297.4       -0.4      312.7      312.2
    chain_drive[1023]    clock to output, early      287.2    296.6       +9.4      272.8      281.8
    chain_return[0]      setup                      -110.2   -110.2       +0.0      -92.8     -110.2
    chain_return[0]      hold                        141.6    141.6       +0.0      158.5      141.6
    chain_return[512]    setup                      -139.6   -139.6       +0.0     -125.7     -139.6
    chain_return[512]    hold                        161.3    161.3       +0.0      175.5      161.3
    chain_return[1023]   setup                      -146.4   -146.4       +0.0     -132.1     -146.4
    chain_return[1023]   hold                        168.4    168.4       +0.0      182.8      168.4
    capture_req          clock to output, late       320.6    317.8       -2.8      336.7      333.7
    capture_req          clock to output, early      307.6    315.8       +8.2      292.2      300.0
    capture_ack          setup                      -107.7   -107.7       +0.0      -91.3     -107.7
    capture_ack          hold                        133.9    133.9       +0.0      150.1      133.9
    fabric_rx_data[0]    setup                       -13.5    -13.5       +0.0       -7.5      -13.5
    fabric_rx_data[0]    hold                         39.6     39.6       +0.0       45.9       39.6
    fabric_rx_valid      setup                       258.8    258.8       +0.0      278.0      258.8
    fabric_rx_valid      hold                          1.8      1.8       +0.0        9.5        1.8
    fabric_tx_ready      setup                       310.4    310.4       +0.0      332.3      310.4
    fabric_tx_ready      hold                         20.4     20.4       +0.0       27.1       20.4
    fabric_rx_ready      clock to output, late       198.7    198.2       -0.5      208.6      208.1
    fabric_rx_ready      clock to output, early      158.1    197.4      +39.3      150.2      187.6
    fabric_tx_data[63]   clock to output, late       159.9    158.0       -1.9      167.9      165.9
    fabric_tx_data[63]   clock to output, early      150.0    157.1       +7.1      142.5      149.2
    fabric_tx_valid      clock to output, late       179.1    178.6       -0.5      188.0      187.5
    fabric_tx_valid      clock to output, early      158.8    177.2      +18.5      150.8      168.4
    scan_in[0]           setup                        20.8     20.8       +0.0       28.5       20.8
    scan_in[0]           hold                          3.1      3.1       +0.0       10.9        3.1
    scan_in[26]          setup                      -115.8   -115.8       +0.0      -99.7     -115.8
    scan_in[26]          hold                        146.8    146.8       +0.0      163.2      146.8
    scan_out[0]          clock to output, late       168.6    166.9       -1.7      177.0      175.2
    scan_out[0]          clock to output, early      158.6    165.2       +6.7      150.6      157.0
    scan_out[26]         clock to output, late       317.2    315.5       -1.7      333.1      331.3
    scan_out[26]         clock to output, early      306.8    314.9       +8.2      291.4      299.2
    ==================== ======================== ======== ======== ========== ========== ==========

    views_compare_table: PASS, every late clock-to-output, setup and hold figure within 4 ps

Views in a fixed order
----------------------

A clean rebuild of the flow of release 1.0 wrote ``lbist_ctrl_TT.lib`` with
the two timing groups of ``core_rst_n`` (``related_pin`` ``core_clk`` and
``fabric_clk``) in the other order, with the same values. The SS and FF
models and the abstract were byte for byte the same. OpenSTA's
``write_timing_model`` collects the setup and hold margins of an input in a
``std::map`` keyed by a pointer to each clock edge, so the groups of a pin
that reaches both clocks come out in the order of two heap addresses. The
views script has no hold on that order, so the fix is a step of its own:
``flow/scripts/views_order_liberty.tcl`` runs on every written model in
``make views``. It sorts the timing and ``internal_power`` groups of each
pin by ``related_pin``, ``timing_type``, ``timing_sense`` and ``when``, and
the pins of each bus by index in the bus's own direction, and copies every
other line as it is. It fails, and writes nothing, on a model that it
cannot read.

What was run:

- The step on the three committed models of release 1.0. Each changed in
  three places, 36 lines each, with no value changed: the
  ``min_clock_tree_path`` and ``max_clock_tree_path`` groups of
  ``core_clk`` and ``fabric_clk`` and the two groups of ``core_rst_n``. The
  committed models are now the ordered ones.
- ``make views-order-check``: the committed TT model with the two groups of
  ``core_rst_n`` swapped is ordered into exactly the bytes of the committed
  model, and each committed model is already in order. It passed.
- ``make views-order-bad``: the step fails on a model whose library group
  is not closed and on one with a setup group without ``related_pin``
  (hand-written, in ``tests/cases/``), with::

      FAIL: tests/cases/liberty_unbalanced.lib line 2: group library (unbalanced) is not closed
      FAIL: tests/cases/liberty_no_related_pin.lib line 18: a timing group of pin data has no related_pin
- ``make views-from-db`` on the ECO variant of the rebuild of commit
  49e6e0a (built 2026-12-22), twice, into two folders of its own, with one
  thread a session and two sessions at a time. The builds took 4 min 18 s
  and 4 min 25 s. The abstract, the three models, both SDC files, the
  netlist, the GDS and the pin order of the two builds are byte for byte
  the same, and so are the models before the order step. The SPEF files
  differ only in their ``*DATE`` line, as before. The abstract and the three
  models equal the committed ones byte for byte.

The order step was needed on that database too. Before the step, the TT
model of the first build had the groups of ``core_rst_n`` in the order
``core_clk``, ``fabric_clk``, and the FF model the other way round. The
rebuild's own ``make views``, of the flow of commit 49e6e0a without the
step, wrote them the other way round in both, and its sign-off run failed
on the committed FF model::

    FAIL  rebuilt      3 of 4 items passed, 2 s
            fail views/lbist_ctrl_FF.lib: 6 entries differ from build/views/lbist_ctrl_FF.lib: lbist_ctrl/core_rst_n/timing/related_pin (fabric_clk against core_clk), ...

Put through the order step, that build's three models equal the ones above
byte for byte.

Figures per port group
----------------------

The comparison now times every port with a clock in the written ``func``
SDC (2,240 ports at each corner) and no longer a few of each group. Each
model is read with the SDC's derates, as the tile reads it, and with the
port-only exceptions of the SDC, so that the resets are bounded by one
core period without clock latency on both sides. For each group of ports
(name and clock), the table gives the largest amount by which the model
so read is better than the block's own derated figure: the setup time of
an input or the late clock-to-output of an output for setup, the hold time
of an input or the early clock-to-output of an output for hold. That is
the figure the tile must add. The bare figures are still held to 4 ps.

``make views-compare-cases`` first ran the table on small hand-written
figures (``tests/cases/compare_table/``). It gave the expected table, whose
group figures were worked out by hand, and failed as required on a late
clock-to-output 10 ps off and on a missing figure::

    FAIL: SS chain_drive[1] clock to output, late: model 578.5 ps, block 568.3 ps, 10.2 ps apart, over 4 ps
    FAIL: SS chain_return[0] hold: a figure is missing

``make views-compare`` on the first build's views took 6 min 48 s with one
thread a session (380 s for the block at FF, 384 s at SS) and printed::

    SS corner: what the tile must add to paths through each port group

    Group                Clock                 Ports Setup (ps) Set by                Hold (ps) Set by
    ==================== ==================== ====== ========== ==================== ========== ====================
    capture_ack          core_clk                  1       30.7 capture_ack                29.9 capture_ack
    capture_req          core_clk                  1        2.7 capture_req                17.3 capture_req
    core_rst_n           core_clk, bound           1      395.4 core_rst_n             no check -
    core_rst_n           fabric_clk, bound         1      144.6 core_rst_n             no check -
    fabric_rst_n         fabric_clk, bound         1      136.2 fabric_rst_n           no check -
    fabric_rx_last       fabric_clk                1       17.3 fabric_rx_last             11.9 fabric_rx_last
    fabric_rx_ready      fabric_clk                1        0.5 fabric_rx_ready            79.1 fabric_rx_ready
    fabric_rx_valid      fabric_clk                1       37.9 fabric_rx_valid            14.5 fabric_rx_valid
    fabric_tx_last       fabric_clk                1        0.9 fabric_tx_last             14.1 fabric_tx_last
    fabric_tx_ready      fabric_clk                1       43.3 fabric_tx_ready            13.1 fabric_tx_ready
    fabric_tx_valid      fabric_clk                1        0.5 fabric_tx_valid            34.4 fabric_tx_valid
    chain_drive          core_clk               1024        1.2 chain_drive[6]             24.4 chain_drive[342]
    chain_return         core_clk               1024       35.4 chain_return[289]          33.5 chain_return[289]
    fabric_rx_data       fabric_clk               64       12.2 fabric_rx_data[36]         12.5 fabric_rx_data[36]
    fabric_tx_data       fabric_clk               64        2.8 fabric_tx_data[58]         19.2 fabric_tx_data[24]
    scan_in              fabric_clk                2       18.4 scan_in[1]                 18.5 scan_in[1]
    scan_in              core_clk                 25       39.3 scan_in[5]                 39.8 scan_in[5]
    scan_out             fabric_clk                2        2.4 scan_out[1]                15.4 scan_out[0]
    scan_out             core_clk                 25        5.6 scan_out[11]               23.2 scan_out[8]
    ==================== ==================== ====== ========== ==================== ========== ====================

    FF corner: what the tile must add to paths through each port group

    Group                Clock                 Ports Setup (ps) Set by                Hold (ps) Set by
    ==================== ==================== ====== ========== ==================== ========== ====================
    capture_ack          core_clk                  1       16.4 capture_ack                16.2 capture_ack
    capture_req          core_clk                  1        2.9 capture_req                 7.8 capture_req
    core_rst_n           core_clk, bound           1      227.2 core_rst_n             no check -
    core_rst_n           fabric_clk, bound         1       80.6 core_rst_n             no check -
    fabric_rst_n         fabric_clk, bound         1       75.6 fabric_rst_n           no check -
    fabric_rx_last       fabric_clk                1        9.0 fabric_rx_last              6.6 fabric_rx_last
    fabric_rx_ready      fabric_clk                1        0.5 fabric_rx_ready            37.4 fabric_rx_ready
    fabric_rx_valid      fabric_clk                1       19.2 fabric_rx_valid             7.7 fabric_rx_valid
    fabric_tx_last       fabric_clk                1        0.9 fabric_tx_last              6.3 fabric_tx_last
    fabric_tx_ready      fabric_clk                1       21.9 fabric_tx_ready             6.8 fabric_tx_ready
    fabric_tx_valid      fabric_clk                1        0.5 fabric_tx_valid            17.5 fabric_tx_valid
    chain_drive          core_clk               1024        1.1 chain_drive[6]             11.5 chain_drive[335]
    chain_return         core_clk               1024       18.6 chain_return[289]          18.1 chain_return[289]
    fabric_rx_data       fabric_clk               64        6.5 fabric_rx_data[21]          7.0 fabric_rx_data[21]
    fabric_tx_data       fabric_clk               64        2.4 fabric_tx_data[60]          7.9 fabric_tx_data[0]
    scan_in              fabric_clk                2        9.2 scan_in[1]                  9.3 scan_in[1]
    scan_in              core_clk                 25       20.8 scan_in[5]                 20.5 scan_in[5]
    scan_out             fabric_clk                2        2.1 scan_out[1]                 6.3 scan_out[0]
    scan_out             core_clk                 25        6.4 scan_out[11]               10.5 scan_out[5]
    ==================== ==================== ====== ========== ==================== ========== ====================

    views_compare_table: 19 figures over 4 ps or missing

The table failed. On the scan outputs of the core chains, which the
earlier comparison did not sample, the model's late clock-to-output is up
to 5.4 ps early at SS (7 ports over 4 ps) and 6.1 ps at FF (12 ports), for
example::

    FAIL: SS scan_out[11] clock to output, late: model 687.3 ps, block 692.6 ps, 5.4 ps apart, over 4 ps
    FAIL: FF scan_out[11] clock to output, late: model 372.7 ps, block 378.7 ps, 6.1 ps apart, over 4 ps

This is the cause recorded above for ``scan_out[0]``: the model adds the
tile's load through the last driver's table and leaves out the resistance
of the wire between that driver and the pin. On ``scan_out[11]`` at FF the
model's figure rises by 1.2 ps from no load to 4 fF, and the block's is
6 ps higher. The table's figure for ``scan_out`` at ``core_clk`` covers
it (5.6 ps at SS, 6.4 ps at FF), but the model stays outside the 4 ps
tolerance on these ports. Setup and hold of every input agree exactly
without derates.

The reset figures are close to the block's clock latency (395.4 ps at SS
for ``core_rst_n`` at ``core_clk``, against a mean clock arrival of
420.9 ps at the registers in that build's log). The model writes the reset's check against the clock
pin with the latency taken off, while the block's own bound leaves the
latency out.

``make views-compare-bad`` still failed as required, with
``FAIL: SS chain_drive[0] clock to output, late: model 587.0 ps, block
577.8 ps, 9.2 ps apart, over 4 ps`` among its failures, and
``make views-check-lef-bad`` failed as required on the new abstract.

Not done
~~~~~~~~

- No model was written that is itself no more optimistic than the block's
  derated checks. The constraints could take the block's derated figures,
  but the early clock-to-output cannot be held beside the late one in one
  arc, so the tile's figures stay.
- The scan outputs' late clock-to-output, up to 6.1 ps early, is open, and
  ``make views-compare`` fails on it.
- ``make views`` and sign-off were not run on this branch.
