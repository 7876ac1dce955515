# lbist_ctrl

`lbist_ctrl` is the logic self-test controller of one compute tile of a data-center AI accelerator. It loads the tile's 1,024 scan chains with pseudo-random patterns from a 128-bit reseedable PRPG, has the tile's clock controller capture each pattern, and compacts the responses into 16 MISRs of 64 bits while a per-chain mask, changed at exact shift cycles by a schedule in SRAM, blocks unknown values. After each interval the signatures are compared with golden ones and mismatching MISRs are logged. A test fabric drives it through packets on a 64-bit valid/ready stream. The block is implemented flat on ASAP7 without the SLVT cells, at 900 MHz, with 14 SRAM macros.

![lbist_ctrl as handed over (the frozen RTL of commit `940854f` after the ECO stage, the ECO of the fabric pins and the ECO of the seed queue's flush), signal wires hidden: the twelve mask and golden macros along the south edge (outlined), the two schedule macros above the second golden macro, the standard cells in grey, the chain pins along the north edge, the fabric pins on the west edge and the scan pins on the south edge](runs/overview.png)

The same layout with its signal wires is `runs/layout.png`.

**The hand-off database is signed off.** It is the layout of the frozen RTL (commit `940854f`) after the flow's ECO stage, the ECO of the fabric pins (`eco/port_close.patch`, `runs/port_close.rst`) and the ECO of the seed queue's flush (`eco/seed_flush.patch`, `runs/seed_flush.rst`). `make signoff SIGNOFF_ARGS=--record` of commit `31c3638`, in a build folder whose flow began empty at 2026-12-25 23:47 UTC (commit `2af8bed`, the same flow inputs), printed SIGNOFF PASS with 30 checks passed, then `checks: PASS`, ran every bad input of the views, and ended with `views-compare: OPEN` and exit status 0 (Status). CI (`.ci/run` in a fresh clone with an empty HOME) passed on commit `0bb1ef4` in 6 min 39 s, and on commit `6237b8d` before it. The comparison of the timing models with the block (`make views-compare`) is open: figures between table loads are up to 2.63 ps at SS and 6.49 ps at FF better than the block (see Open).

## Targets and results

The figures were recorded by `make signoff SIGNOFF_ARGS=--record` of commit `31c3638` (`signoff run signoff/lbist_ctrl_seed_flush.toml -D variant=seed_flush --record` on the hand-off database, 2026-12-26 02:09 to 02:26 UTC, `runs/signoff.csv`, rows `lbist_ctrl_seed_flush`). They equal the rows of the ECO of the fabric pins (`lbist_ctrl_port_close`, last written by `make signoff` of commit `3aea204`) but for setup slack (+34.702 ps against +34.717), wire length (706,787 um against 706,779), cell area (6,782.09 um2 against 6,782) and the cells of the synthesized patched RTL (30,829 against 30,896). The rows of `checks/vt_mix.tcl` come from `make checks` in the same run. Setup is at SS (0.63 V), hold at every corner, IR drop at TT with the workload's activity. The SRAMs have a typical timing view only, so paths through them are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.111 ns, 33 ps uncertainty, 5% OCV, +20 ps margin | +34.7 ps at SS | sign-off |
| Hold, every corner | 8 ps uncertainty, +5 ps margin at FF | +7.0 ps at FF, +12.5 at TT, +8.9 at SS | sign-off |
| Port skew at port registers | 5% of the period (55.6 ps) | 44.0 ps at SS, 32.1 at TT, 28.5 at FF | sign-off |
| Clock pin slew | 60 ps at TT | 47.1 ps | sign-off |
| Slew | 320 ps, 95% margin (304 ps) | 275.4 ps at SS, 208.0 at TT, 190.8 at FF | sign-off |
| Capacitance | Liberty's limits | 10.1 fF at most, against 23.04 | sign-off |
| Static IR drop | 3% per rail | 1.15% VDD, 1.09% VSS | sign-off |
| DRC | no class beyond a stock block's | passes | sign-off |
| Routing | no marker | 0 markers, 0 opens, 0 shorts | sign-off |
| LVS | metal traced to the cells' pins | passes | sign-off |
| Die area | at most 49,500 um2 | 49,425 um2 | sign-off goal |
| Shift rate | 921.6 Gb/s each way | 921.7 Gb/s | sign-off bench |
| SLVT instances | 0, buffers included | 0 of 754,004 standard cells | checks/vt_mix.tcl on the final netlist and database |
| RVT share | at least 30% of cells | 96.0% of 43,591 logic cells | checks/vt_mix.tcl on the final netlist |
| Starting utilization | 50% | 53.1% on the routed layout | sign-off |
| Size | about 48,000 instances | 43,591 logic cells in the final netlist (28,817 in sign-off's count of the synthesized patched RTL, buffers and ties aside) | checks/vt_mix.tcl, sign-off |
| Power | | 104.7 mW with 3 mW for each SRAM | sign-off |
| Chain bit to MISR | at most 5 cycles | 2 cycles | doc/specification.rst |
| Hand-off views | committed views equal each new build | 7 of 7 equal (LEF abstract and six models) | sign-off (rebuilt) |
| Timing models against the block | at every port and edge, at SS and FF, read as the integration notes say: at most 1 ps better and 10 ps worse than the block's derated figures | **open**: 3,471 figures at SS and 26,182 at FF out of bounds, every one an output transition or late clock to output better than the block, almost all halfway between two table loads; worst `chain_drive`, 2.63 ps of transition and 1.44 ps of clock to output better at SS (6.49 and 4.46 at FF); setup, hold and the resets' bound within 1 ps; nothing more than 8.67 ps worse. The earlier models missed by 2.66 and 1.46 ps at SS (6.90 and 4.52 at FF) on `chain_drive` | make views-compare |
| ECO of the fabric pins | the patch's logic, no other cell moved | 1 cell added, 2 removed, 0 moved or resized, 6 nets routed again with every other wire held | sign-off of commit `3aea204` (frozen, goals) |
| ECO of the seed queue's flush | the patch's logic, no other cell moved | 1 cell added (an OR2), 0 removed, moved or resized, 4 nets routed again with every other wire held; equal to the synthesized patched RTL | sign-off (equiv, frozen, goals) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks passed, frozen, rebuilt and goals among them; not applicable: antenna, levels, faults, and record when recording) | sign-off |

The margins of setup, hold and slew are the specification's own (section "Sign-off margins"), not sign-off limits. All three are met on this layout.

## Status

The RTL is frozen at commit `940854f`, and `make` rebuilds its layout. Changes to it are ECOs: a patch in `eco/` that make applies to a copy of the RTL and the bench, a script on the frozen layout's database, and a sign-off configuration of their own with the same limits, a `[frozen]` table and their own goals. The routed block has a die of 338.364 x 146.07 um (49,425 um2) with the core at (2.16, 2.16) to (336.204, 143.91), and its outline is the rectangle of the die.

Closed:

- The specification, the interface (with the phase shifter taps as a document of its own, *Phase shifter taps of lbist_ctrl*) and the design review table (R1 to R24), with a run or check named for every finding.
- The reference model and its tests, and the RTL at full size with 16 MISRs.
- Two RTL defects repaired in the frozen RTL, each with a test that fails on the earlier RTL and passes now (`runs/rtl_repair.rst`): an abort after a one-cycle phase dropped `capture_req` without an acknowledge (`handshake`, `abort_sweep`), and `fabric_rst_n`'s asynchronous edge reached the FIFO pointers, storage enables, transmit slot and discard flag (`fabric_reset_edge`, and the own reset-domain check `checks/reset_domain.tcl` in `make checks` and CI).
- A word offered as `fabric_rst_n` falls was taken although `fabric_rx_ready` had already refused it, so an ABORT or START that never moved was carried out, and a sender that was not reset had its word carried out twice. The ECO of the fabric pins closes `fabric_rx_ready` and `fabric_tx_valid` on the synchronous fabric reset with the port logic behind them. The `fabric_reset` run of the sign-off bench offers words at three offsets of the fall and fails on the frozen RTL with 1,164 errors, and the reset-domain check now lets no reset reach an output and fails on the frozen RTL (`runs/port_close.rst`).
- A fabric reset of one or two cycles could end before the fabric port closed, so a read offered as `fabric_rst_n` rose was lost and a word of an abandoned response moved after the rise. The interface now requires `fabric_rst_n` low for at least three `fabric_clk` cycles, which covers the port's close at every phase of the fall, so the layout is unchanged. The `fabric_reset` run tries the shortest reset at five phases of the fall with a read offered as the reset ends, idle and with responses waiting, and the bench fails on any shorter fabric reset. With one-cycle resets the run fails on the patched RTL (`make bench-reset-length-bad`, in CI; `runs/fabric_reset_length.rst`).
- The timing models of `chain_drive`. The sessions that time the block at the table points kept the figures of an earlier load on 48 outputs. They now find every delay again after each load, and fail where any output's clock to output or transition does not rise with the load (`make views-load-bad` shows it).
- An abort that met the end of a run emptied the seed queue although the run ended done, so `STATUS` read done with the next run's seed lost. The ECO of the seed queue's flush empties the queue from the run control's stop, at the edge that sets `aborted`. The `abort_end` sweep (at the end of `seed_queue` in the sign-off bench, and alone in `tb/run.sh`) moves an abort at each core cycle from 15 before the run's last shift edge to 6 after it and fails on the RTL before the ECO with 9 errors (`runs/seed_flush.rst`).
- The testbench on the patched copy: the twelve sign-off runs pass, 29 of 30 and 19 of 20 mutants are caught, and the coverage check passes. `make bench` runs 15 tests, all passing.
- Constraints by mode, floorplan, grid, scan (27 chains), clock tree, routing with no marker, fill and GDS, and the clock pin slew at TT (the ECO stage's clock leaf step, `runs/rtl_repair.rst`, section "Clock leaf at TT").
- Every sign-off check on the hand-off database, crossings among them with the reset entry limited to the synchronizers' own flops, and `make checks` (Vt mix, four-state reset, reset domains, scan shift, routed layout) with every check failing on its bad input (`make checks-bad`).
- `make signoff` of commit `3e0c270` in the clone of the earlier clean run, 2026-12-24 18:58 UTC on, with nothing edited in the clone: SIGNOFF PASS (30 checks passed, record 19 of 19 and rebuilt 7 of 7 among them; lock is not applicable outside the project folder) and `checks: PASS`, then `make views-compare` with the same 3,471 and 26,182 figures out of bounds as the first build (tables equal byte for byte), `views-compare-bad`, `views-table-bad` and `views-load-bad` passing, and `views-compare: OPEN`, exit status 0, at 21:04 UTC. The clone's build folder held the earlier clean run's flow, which began empty at commit `5a7fab7` (flow inputs of `940854f`), and the clone ran `make eco-port-close` at commit `73a94c7` before the run. It was brought to commits `59f392c` and `80fa3ed` during `make views-compare`, which mend the bad inputs of `views-compare-bad` that the run had not yet read. Its hand-off DEF and netlist and its seven views equal those of the first build byte for byte (`runs/port_close.rst`, section "Clean run").
- `make signoff SIGNOFF_ARGS=--record` of commit `3aea204` in the build folder of the frozen layout, 2026-12-24 22:21 UTC on, with the bench of the shortest fabric reset: views equal to the committed ones, SIGNOFF PASS (30 checks passed, 29 of 30 and 19 of 20 mutants caught), every recorded figure written again unchanged, `checks: PASS`, `make views-compare` with the same tables as the clean run byte for byte, its bad inputs passing, and `views-compare: OPEN` with exit status 0 at 00:55 UTC (`runs/fabric_reset_length.rst`, section "Sign-off").
- `make signoff SIGNOFF_ARGS=--record` of commit `31c3638`, 2026-12-26 01:49 to 02:58 UTC, in a build folder whose flow began empty at 2026-12-25 23:47 UTC with the flow inputs of `940854f` (commit `2af8bed`, through `make eco-port-close`): the ECO of the seed queue's flush, views equal to the committed ones (rebuilt 7 of 7), SIGNOFF PASS (30 checks passed, equiv, frozen and goals among them, 29 of 30 and 19 of 20 mutants caught), `checks: PASS`, `make views-compare` with the same 3,471 and 26,182 figures out of bounds and the same worst figures as on the `port_close` database, its bad inputs passing, and `views-compare: OPEN` with exit status 0 (`runs/seed_flush.rst`, section "Sign-off"). An earlier `make signoff` of commit `6237b8d` in the same folder stopped in the ECO script.
- Releases 1.0 to 1.2 on the earlier layout, each signed off from a clean run (sections below).

Open:

- The timing models against the block. `make views-compare` on the hand-off database finds 3,471 figures at SS and 26,182 at FF out of bounds, every one an output transition or late clock to output better in the model than in the block, at points between two table loads, where OpenSTA's effective capacitance steps. The worst is `chain_drive`, 2.63 ps of transition at SS and 6.49 ps at FF, no more than the earlier models' miss. The integration notes give the figures that the tile adds for each group, and `make signoff` ends with `views-compare: OPEN` for it. The rest of the release 1.3 work on the models' range is deferred (`signoff/pending`, row `views_compare`; `doc/integration.rst`, section "Hand-off views").
- The third cycle of the shortest fabric reset covers a first `fabric_clk` edge that comes too close to the fall for the reset synchronizer. Simulation never shows that case, so the bench's trials pass with two-cycle resets too (all its errors are then the length check's), and the third cycle rests on the synchronizer's structure alone.
- The `abort_end` sweep sees the controller only at its ports, so which of its aborts reached the run control in the last shift cycle, during the last compare or after the run had ended rests on the pipeline's timing, measured once with probes on the run control in a build that is not kept (`runs/seed_flush.rst`).
- The bench cases of the fabric reset never see a word that moved during the reset and was then dropped: on the patched RTL every moved word was carried out, so the check's "dropped" branch has not run.
- The sign-off crossing check does not follow a reset through an asynchronous clear (reset-domain crossings are outside what it judges), so the own reset-domain check stands in for it.
- The hold ECO is no longer part of `make signoff` or CI. Its scripts stay in the tree. It was last run as a whole at commit `b7a62a7`, on the earlier layout, and `views/hold/` holds its views of that layout. Of its scripts only the hold timing session has been run since they were shared with the ECO stage's clock leaf step.
- The SRAMs have a typical timing view only, so paths through them are estimates.

The block has one level, so its flat timing is its own timing and needs no separate flat run.

The release sections below belong to the earlier layout, before the RTL repair.

## Release 1.2

Release 1.2 is the commit that records its clean run in this section; its design, flow, views and sign-off configurations are those of commit `f9720f6`, and the commits after it change records and notes only. It keeps release 1.1's RTL, constraints, flow stages and both databases, and changes only the timing models, their comparison with the block and the notes.

- What changed from 1.1: `make views` writes a late and an early model per corner (`lbist_ctrl_<corner>_late.lib`, `lbist_ctrl_<corner>_early.lib`) in place of one, each carrying the block's derated figures at the SDC's driving cells and loads, and reads each alone in a fresh `sta` session, where any warning fails; `make views-compare` reads them as the tile does and holds every port and edge at SS and FF to 1 ps better and 10 ps worse than the block's derated figures, and runs in `make signoff` on both databases with its bad inputs; the adder table is gone from the integration notes; `signoff/pending` is empty. Release 1.0's committed models were made again by the same steps (`views/`), and so were the ECO's (`views/hold/`); the LEF abstracts are unchanged.
- Clean run: `make signoff` from a fresh clone of commit `f9720f6` with an empty build folder, no `--record` and nothing run or edited in the clone, 2026-12-22 23:50 to 2026-12-23 02:50 UTC (3 h 0 min; flow stages at 14 threads, sign-off jobs at 8). Release 1.0: **SIGNOFF PASS** (30 checks passed, lock, rebuilt and record among them; not applicable: frozen, antenna, levels, faults), `checks: PASS`, `make views-compare` passes (0.01 ps at most), and its bad inputs fail as required. The ECO: the same three delay cells and seven nets routed again with 0 markers (69.1 s), then **SIGNOFF PASS** (31 checks passed, lock, rebuilt, frozen, goals and record among them, every recorded figure equal; not applicable: antenna, levels, faults), `checks: PASS` and `make views-compare` passing on the ECO's database (`runs/views.rst`, section "Models that carry the block's derated timing"). The built models equal the committed ones byte for byte.
- Release bars: `signoff run signoff/lbist_ctrl_hold.toml -D variant=hold --release` on the clean run's build folder, from the same clone: **SIGNOFF PASS** (2026-12-23 02:51 to 03:07 UTC; 31 checks passed, lock, rebuilt, frozen, goals and record among them, every recorded figure equal; not applicable: antenna, levels, faults).
- Hand-off: the ECO's database (flow variant `hold`), its LEF abstract and its late and early timing models at SS, TT and FF in `views/hold/`, which sign-off compares with each new build; `make views-hold` writes the GDS, netlist, SPEF, SDC and pin order from it; the notes for the tile, with the commands that read the models, are in `doc/integration.rst`.

## Release 1.1

Release 1.1 is the commit that records its clean run in this section; its design, flow, views and sign-off configurations are those of commit `2696fed`, and the commits after it change records and notes only. It keeps release 1.0's RTL, constraints, flow stages and sign-off configuration, and adds the hold ECO on release 1.0's signed-off database.

- What changed from 1.0: the hold ECO (`make signoff-hold`: `flow/scripts/eco_hold.tcl`, `eco_hold_timing.tcl` and `eco_route.tcl`, its configuration `signoff/lbist_ctrl_hold.toml` with `[frozen]` and the specification's setup and hold margins as goals), which `make signoff` runs after release 1.0's sign-off and checks; the timing models put in a fixed order by `make views` (release 1.0's committed models reordered, no value changed); the model-against-block table at every port with the figure that the tile must add for each port group; the route of the LEF abstract in a small top, in CI.
- Clean run: `make signoff` from a fresh clone of commit `99acd62` with an empty build folder, no `--record` and nothing run or edited in the clone, 2026-12-22 19:49 to 22:37 UTC (2 h 48 min; flow stages at 14 threads, sign-off jobs at 8). Release 1.0: **SIGNOFF PASS** (30 checks passed, lock, rebuilt and record among them; not applicable: frozen, antenna, levels, faults), `checks: PASS`. The ECO: the same three endpoints, three delay cells and seven nets routed again with 0 markers, then **SIGNOFF PASS** (31 checks passed, lock, rebuilt, frozen, goals and record among them, every recorded figure equal; not applicable: antenna, levels, faults) and `checks: PASS` on the ECO's netlist and database (`runs/eco_hold.rst`, section "Clean run through the ECO").
- Release bars: `signoff run signoff/lbist_ctrl_hold.toml -D variant=hold --release` on the clean run's build folder, from the same clone (22:44 to 22:59 UTC): **SIGNOFF PASS** (31 checks passed, lock, rebuilt, frozen, goals and record among them, every recorded figure equal; not applicable: antenna, levels, faults).
- Earlier run: the figures were first recorded by `make signoff SIGNOFF_HOLD_ARGS=--record` of commit `15239ac` in the build folder of a clean run of commit `49e6e0a`, whose first sign-off of the ECO failed on `frozen` alone (an exception that matched no change, then taken out), and whose release run from commit `2696fed` printed SIGNOFF PASS with 31 checks (`runs/eco_hold.rst`).
- Hand-off: the ECO's database (flow variant `hold`), its LEF abstract and timing models at SS, TT and FF in `views/hold/` (replaced in release 1.2 by the late and early models), which sign-off compared with each new build; `make views-hold` writes the GDS, netlist, SPEF, SDC and pin order from it; the notes for the tile are in `doc/integration.rst`.

## Release 1.0

Release 1.0 is commit `49e6e0a`. Its RTL, constraints, flow scripts, views and sign-off configuration are those of commit `db0bdf5`; the commits between them change records, notes and pictures only. Release 1.1 later reordered the timing groups of its committed models without changing a value.

- Clean run: `make signoff SIGNOFF_ARGS=--record` from a fresh clone of `db0bdf5` with an empty build folder, started 2026-12-21 23:28 UTC and ended 2026-12-22 04:20 UTC (4 h 52 min), with nothing run or edited in that clone. Verdict **SIGNOFF PASS** (28 checks passed; not applicable: lock, which the clone outside the project folder cannot compare, frozen, antenna, levels, faults, record), then `checks: PASS` (`runs/clean_rebuild.rst`, section "Fourth clean rebuild").
- Release bars: `signoff run signoff/lbist_ctrl.toml -D variant=eco --release`, from a fresh clone of `db0bdf5`, on the clean run's own build folder: **SIGNOFF PASS** (29 checks passed, the record check among them, every recorded figure equal; not applicable: lock, frozen, antenna, levels, faults). An earlier release run on the third clean rebuild's build folder, whose netlist, databases and GDS the clean run made again byte for byte, printed the same (`runs/clean_rebuild.rst`, section "Release run").
- Hand-off: the LEF abstract and the timing models at SS, TT and FF in `views/`, which sign-off compares with each new build; `make views` writes the GDS, the netlist, the SPEF of each corner, the SDC of `func` and `shift` and the north pin order from the signed-off database; the notes for the tile are in `doc/integration.rst`.
- A later clean `make signoff` of the release commit `49e6e0a` (fresh clone, empty build folder, no `--record`, 2026-12-22 05:10 to 10:09 UTC, 14 threads) printed **SIGNOFF FAIL**: 29 checks passed, every recorded figure equal, and `rebuilt` failed on `views/lbist_ctrl_TT.lib`, whose two timing groups of `core_rst_n` (related to `core_clk` and to `fabric_clk`) came out in the other order with the same values. `make checks` passed on that database. The timing model writer's output order is not fixed, so a clean rebuild of release 1.0 does not sign off every time; the views are now put in a fixed order by a step of their own (see Release 1.1).
- Closed: every target in the table above but one, and every sign-off check.
- Open: the specification's hold margin at FF (+1.7 ps against +5 ps). It is the specification's own margin for flat timing in the tile, not a sign-off limit, so the release bars pass with it; it stands in `signoff/pending` and under Status, with its cause and the attempts made. The SRAMs' timing is an estimate from a typical view.

## Tools

The project needs the installed `signoff` command (the sign-off tool; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog 13, OpenROAD with OpenSTA (`sta`), KLayout, Tcl (`tclsh`), Python 3 with NumPy and pytest, and GNU make.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's tests, `signoff run signoff/lbist_ctrl_seed_flush.toml --only lock,design,bench,mutants,coverage` on the patched copy of the RTL and bench, and beside it the flow through global placement with `signoff run --early`, the floorplan check and its bad inputs, and the route of the LEF abstract with its bad inputs, and the reset-domain check on the patched RTL with its bad inputs, and `make bench-reset-length-bad`; then the views' checks that need no database (`make ci-views`: the model-against-block table on hand-written figures, the order of the committed models in `views/`, the read check's bad input, and the range check on a hand-written model, with and without `max_capacitance`, and on every model in `views/`) |
| `make bench` | Applies `eco/port_close.patch` and then `eco/seed_flush.patch` to a copy of `rtl/` and `tb/` (`make seed-flush-src`, in `build/seed_flush/src/`) and runs that copy's `tb/run.sh`: the twelve sign-off runs, the abort sweep and the sweep of an abort over the end of a run (`abort_end`, also run at the end of `seed_queue`) alone, and `fabric_reset_edge`, a bench of its own that forces flops inside the design and so stays out of the sign-off bench. `tb/run.sh` in the tree runs the same on the frozen RTL and bench |
| `make bench-reset-length-bad` | Runs `fabric_reset` of the patched bench with one-cycle fabric resets (`+fabric_reset_cycles=1` through `BENCH_PLUSARGS`), shorter than the interface allows, and passes only if it fails with the lost read, the word of an abandoned response and the length check |
| `make place` | Synthesis, floorplan, power grid, scan, placement and repair |
| `make cts` | Clock tree with the SRAMs hung on the register tree, and repair at both corners |
| `make final` | Routing, fill and GDS |
| `make picture-overview` | The picture above (macros, placed cells and pins, no signal wires), from the hand-off database |
| `make picture` | The same with the signal wires (`runs/layout.png`) |
| `make eco` | The ECO stage on the routed database, on its extracted parasitics: same-size LVT swaps for setup, slew and port skew first; then the buffer of each clock leaf with register clock pins over 57 ps at TT (a timing session of each mode, before and after the stage, in `build/orfs/eco_clock/`) moved to its loads and its two nets routed with every other wire held; then, with `ECO_ROUTE=1` only, a buffer repair and a route of the changed nets for what is still under the specification's margins (nothing when the routed design needs nothing), written as the flow variant `eco`, then the Vt stage on its final report |
| `make eco-port-close` | The ECO of the fabric pins on the `eco` variant (`flow/scripts/eco_port_close.tcl`): the pin gate of `fabric_rx_ready` removed and that of `fabric_tx_valid` made an AND2, the changed nets routed with every other wire held, written as the flow variant `port_close` with its final report and GDS. `make port-close-src` and `make port-close-synth` make and synthesize its patched copy, which `signoff/lbist_ctrl_port_close.toml` reads (last run at commit `3aea204`) |
| `make eco-seed-flush` | The ECO of the seed queue's flush on the `port_close` variant (`flow/scripts/eco_seed_flush.tcl`): an OR2 of the run control's STOP and `stop_wait` registers takes over the seed queue's flush from the abort register, the changed nets routed with every other wire held, written as the flow variant `seed_flush`, the hand-off database, with its final report and GDS. `make seed-flush-synth` synthesizes the patched copy for the logic comparison |
| `make views` | From the hand-off database: GDS, LEF abstract, a late and an early timing model at SS, TT and FF whose tables hold the block's derated timing at every point of a range of input transitions and output loads, netlist, SPEF and SDC for `func` and `shift`, in `build/views/` (`runs/views.rst`). Every session that times the block at the table points fails if an output's late clock to output or transition does not rise with its load (`make views-load-bad` shows it failing) |
| `make views-commit` | Copies the LEF abstract and the six timing models into `views/` |
| `make views-compare` | The timing models, read as the integration notes tell the tile, against the routed block's own derated figures at SS and FF at every port and edge, at 739 points a corner over the models' range (every table point, the points halfway between them, and three conditions away from the table); fails where a model is more than 1 ps better or 10 ps worse (`make views-compare-bad`, `views-table-bad`, `views-read-bad`, `views-range-bad` and `views-compare-cases` show the checks failing on bad inputs) |
| `make check-abstract-route` | Places the committed LEF abstract in a small top and routes nets to pins of every group on M2 to M7; fails on any marker of the router or any net whose wire does not join its pins (`make check-abstract-route-bad` shows it failing) |
| `make signoff` | Rebuilds the frozen RTL's layout to GDS through the ECO stage, runs the ECO of the fabric pins and the ECO of the seed queue's flush, makes the views, runs the whole sign-off of the hand-off database with `signoff/lbist_ctrl_seed_flush.toml` and then, if it does not fail, the project's own checks (`make checks`, on the patched RTL) and `make views-compare` with its bad inputs; `SIGNOFF_ARGS=--record` records its figures. `make signoff-frozen` signs off the frozen RTL's layout with `signoff/lbist_ctrl.toml` |
| `make signoff-hold` | The hold ECO on the signed-off database (`make eco-hold`, flow variant `hold`), its views (`make views-hold`, `build/views_hold/`), its sign-off with `signoff/lbist_ctrl_hold.toml`, and `make checks` and `make views-compare` on it. The present layout meets the hold margin without it, so neither `make signoff` nor CI runs it; it was last run as a whole at commit `b7a62a7`, on the earlier layout whose views are in `views/hold/` |
| `make eco-route-test` | The route of changed nets with every other wire held, on the flow's small example design, with two bad inputs that must fail |

`build/` holds everything that is built. A clean checkout rebuilds from the repository and the installed tools. Every flow stage runs at 14 threads (`FLOW_THREADS` in the Makefile), because placement, the clock tree and routing give results that depend on the thread count; `NUM_CORES` (8 by default) sets only the jobs of the sign-off command and the checks. CI runs the flow through global placement at 8 threads.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, frozen at commit `940854f` |
| `eco/` | The RTL and bench patch of the ECO of the fabric pins, and the RTL patch of the ECO of the seed queue's flush, applied after it |
| `tb/` | Testbench, SRAM models and the vectors from the model |
| `model/` | Reference model in Python with its tests |
| `flow/` | ORFS settings, Tcl hooks, constraints, the view scripts and the north pin order |
| `views/` | The hand-off database's LEF abstract and late and early timing models, which sign-off compares with a new build (`[[rebuilt]]`); `views/hold/` holds the hold ECO's views of the earlier layout |
| `checks/` | The project's own checks: Vt mix, four-state reset, reset domains, scan shift, routed layout |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table and records |
