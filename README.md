# lbist_ctrl

`lbist_ctrl` is the logic self-test controller of one compute tile of a data-center AI accelerator. It loads the tile's 1,024 scan chains with pseudo-random patterns from a 128-bit reseedable PRPG, has the tile's clock controller capture each pattern, and compacts the responses into 16 MISRs of 64 bits while a per-chain mask, changed at exact shift cycles by a schedule in SRAM, blocks unknown values. After each interval the signatures are compared with golden ones and mismatching MISRs are logged. A test fabric drives it through packets on a 64-bit valid/ready stream. The block is implemented flat on ASAP7 without the SLVT cells, at 900 MHz, with 14 SRAM macros.

![lbist_ctrl after the ECO stage of the second clean rebuild, signal wires hidden: the twelve mask and golden macros along the south edge (outlined), the two schedule macros above the second golden macro, the standard cells in grey, the chain pins along the north edge, the fabric pins on the west edge and the scan pins on the south edge](runs/overview.png)

The same layout with its signal wires is `runs/layout.png`.

## Targets and results

The figures come from the last whole sign-off run (`runs/clean_rebuild.rst`, section "Second clean rebuild"; `runs/signoff.csv`): the route stage of a clean rebuild of commit `eedb133` from a fresh clone, then, in the same build folder, the ECO stage, the Vt stage, the views and sign-off of commit `3d0ee8c` by `make signoff SIGNOFF_ARGS=--record`, 14 threads. That run printed **SIGNOFF FAIL**: 26 checks passed and electrical failed on one pin (333.7 ps at SS against 320), which stands in `signoff/pending`. The design is therefore not signed off. The last design that printed SIGNOFF PASS is the second routed design of flow `40c5c38` after the ECO and Vt stages of commit `f4a9da1` (`runs/eco.rst`), which missed the specification's hold and slew margins. Setup is at SS (0.63 V), hold at every corner, IR drop at TT with the workload's activity. The SRAMs have a typical timing view only, so paths through them are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.111 ns, 33 ps uncertainty, 5% OCV, +20 ps margin | +28.3 ps at SS | sign-off |
| Hold, every corner | 8 ps uncertainty, +5 ps margin at FF | +5.7 ps at FF, +9.3 at TT, +16.2 at SS | sign-off |
| Port skew at port registers | 5% of the period (55.6 ps) | 44.4 ps at SS, 36.9 at TT, 33.2 at FF | sign-off |
| Clock pin slew | 60 ps at TT | 44.2 ps | sign-off |
| Slew | 320 ps, 95% margin (304 ps) | **333.7 ps at SS (fails)**, 311.8 at TT (margin missed), 300.0 at FF, all on `place13380/A` | sign-off |
| Capacitance | Liberty's limits | 11.8 fF at most, against 23.04 | sign-off |
| Static IR drop | 3% per rail | 1.14% VDD, 1.27% VSS | sign-off |
| DRC | no class beyond a stock block's | passes | sign-off |
| Routing | no marker | 0 markers, 0 opens, 0 shorts | sign-off |
| LVS | metal traced to the cells' pins | passes | sign-off |
| Die area | at most 49,500 um2 | 49,425 um2 | sign-off goal |
| Shift rate | 921.6 Gb/s each way | 921.7 Gb/s | sign-off bench |
| SLVT instances | 0, buffers included | 0 of 765,705 standard cells | checks/vt_mix.tcl on the final netlist and database |
| RVT share | at least 30% of cells | 97.3% of 42,220 logic cells | checks/vt_mix.tcl on the final netlist |
| Starting utilization | 50% | 52.4% on the routed layout | checks/final_layout.tcl |
| Size | about 48,000 instances | 42,220 logic cells in the final netlist (28,786 in sign-off's count, buffers and ties aside), 30,795 at synthesis | checks/vt_mix.tcl, sign-off |
| Power | | 104.4 mW with 3 mW for each SRAM | sign-off |
| Chain bit to MISR | at most 5 cycles | 2 cycles | doc/specification.rst |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 26 checks passed, electrical failed | sign-off |

The margins of setup, hold and slew are the specification's own (section "Sign-off margins"), not sign-off limits. Setup and hold meet theirs; slew misses its margin at SS and TT (`signoff/pending`).

## Status

The RTL is frozen at commit `76770f8`. Later RTL changes need a reason from a report, a review row or a failing test. The routed block has a die of 338.364 x 146.07 um (49,425 um2) with the core at (2.16, 2.16) to (336.204, 143.91), and its outline is the rectangle of the die.

Closed:

- The specification, the interface and the design review table (R1 to R19), with a run or check named for every finding.
- The reference model and its tests, and the RTL at full size with 16 MISRs.
- The testbench: twelve runs pass, 29 of 30 and 19 of 20 mutants are caught, and the coverage check passes in the sign-off run and runs in CI.
- Constraints by mode, floorplan, grid, scan (27 chains), clock tree, routing with no marker, fill and GDS.
- The power grid: static drop 1.14% on VDD and 1.27% on VSS in the last sign-off run, against 3% (`runs/clean_rebuild.rst`).
- Sign-off of the second routed design after the ECO and Vt stages of commit `f4a9da1`: the whole `signoff run` of the ECO variant, in both modes at SS, TT and FF, printed SIGNOFF PASS with 28 checks passed, among them slack, electrical, clocks, gate-level simulation, equivalence, crossings, structure, placement, macros, grid, routing, IR, DRC, power, LVS (metal traced to the cells' pins), corners, parasitics, constraints and exceptions.
- The cause of each class of sign-off miss on that design, measured between its global-route estimates and its extracted parasitics, and a fix in the stage that makes it (`runs/closure.rst`): slew and fanout limits under the sign-off limits from placement on, a repair after global route with margins from the measured steps, and extra hold at the scan inputs. In the clean rebuild of that flow, the route stage's own output met the hold margin at FF (+6.8 ps) and had 4 pins over the slew limit instead of 60.
- Hand-off view scripts (`make views`, `runs/views.rst`), tested on the route stage's database of the earlier flow: LEF abstract, timing models at SS, TT and FF, SPEF, netlist, SDC for each mode, the model against the block within 4 ps, and the integration notes (`doc/integration.rst`).

Open:

- The closure is not done: no clean `make signoff` from a fresh clone has printed SIGNOFF PASS with the current flow. The second clean rebuild (`make signoff SIGNOFF_ARGS=--record` from a fresh clone of `eedb133`, 14 threads) reached its ECO stage in 4 h 12 min (synthesis to global route 1 h 20 min, detailed route 2 h 44 min with 0 markers, final report 12 min). On the extracted parasitics its route stage's own output read setup +28.3 ps, hold +5.7 ps, 38 pins over 304 ps and port registers within 63.3 ps of the mean; the first clean rebuild had read -30.1 ps, +6.8 ps, 43 pins (473.1 ps at worst) and 62.2 ps. The setup repair after hold repair and the scan-input delay cells beside their loads did what they were for (`runs/clean_rebuild.rst`).
- The ECO stage's 16 LVT swaps met setup, hold and port skew but left 2 pins over 304 ps. Its route of the 2 changed nets walked the whole die, with every net's guides and again with the changed nets' guides alone (40% of the first pass in 16 min 37 s, 508 markers), so both runs were stopped, and the stage now ends after its swaps unless `ECO_ROUTE=1` (commit `3d0ee8c`). `make signoff` then redid the ECO stage and everything after it in the same clone and build folder, and sign-off failed on the one pin `place13380/A`: 333.7 ps at SS, at the far end of a net with 39 fF of wire from an LVT BUFx5 whose own output slew is 120 ps. The project's own checks ran on the same database afterwards by `make checks` (see the record), because `make signoff` stops when sign-off fails.
- Next: the cause of that pin lies in the repair after global route, which reads the long net under 290 ps. A trial of a maximum wire length of 100 um there (`repair_design -max_wire_length`, not committed) put in 1,232 and 350 buffers in the two electrical repairs, against 84 and 2, and left setup +38.1 ps and hold +12.3 ps on the global-route estimate (+47.8 and +16.6 without it; `runs/clean_rebuild.rst`); it was not routed, so its effect on the routed slews is not known. Then a clean rebuild from a fresh clone, started at the beginning of a session, since one takes about 4 h 40 min to sign-off.
- The committed views in `views/`, their `[[rebuilt]]` comparison, the release run and its record wait for a signed-off database. The views of the current database (not signed off) give the clock insertion delays in `doc/integration.rst`.
- The SRAMs have a typical timing view only, so paths through them are estimates.

The block has one level, so its flat timing is its own timing and needs no separate flat run.

## Tools

The project needs the installed `signoff` command (the sign-off tool; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog 13, OpenROAD, KLayout, Python 3 with NumPy and pytest, and GNU make.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's tests, `signoff run signoff/lbist_ctrl.toml --only lock,design,bench,mutants,coverage`, and beside it the flow through global placement with `signoff run --early`, the floorplan check and its bad inputs |
| `tb/run.sh` | Builds the bench with Verilator and runs its twelve runs |
| `make place` | Synthesis, floorplan, power grid, scan, placement and repair |
| `make cts` | Clock tree with the SRAMs hung on the register tree, and repair at both corners |
| `make final` | Routing, fill and GDS |
| `make picture-overview` | The picture above (macros, placed cells and pins, no signal wires), from the final database of the ECO variant |
| `make picture` | The same with the signal wires (`runs/layout.png`) |
| `make eco` | The ECO stage on the routed database, on its extracted parasitics: same-size LVT swaps for setup, slew and port skew first, then, with `ECO_ROUTE=1` only, a buffer repair and a route of the changed nets for what is still under the specification's margins (nothing when the routed design needs nothing), written as the flow variant `eco`, then the Vt stage on its final report |
| `make views` | GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC for `func` and `shift`, in `build/views/` (`runs/views.rst`) |
| `make views-commit` | Copies the LEF abstract and the three timing models into `views/` |
| `make views-compare` | The timing models against the routed block at SS and FF |
| `make signoff` | Rebuilds to GDS through the ECO stage, makes the views, runs the whole sign-off on the ECO variant and then, if it does not fail, the project's own checks (`make checks`); `SIGNOFF_ARGS=--record` records its figures |

`build/` holds everything that is built. A clean checkout rebuilds from the repository and the installed tools. Every flow stage runs at 14 threads (`FLOW_THREADS` in the Makefile), because placement, the clock tree and routing give results that depend on the thread count; `NUM_CORES` (8 by default) sets only the jobs of the sign-off command and the checks. CI runs the flow through global placement at 8 threads.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench, SRAM models and the vectors from the model |
| `model/` | Reference model in Python with its tests |
| `flow/` | ORFS settings, Tcl hooks, constraints, the view scripts and the north pin order |
| `views/` | The LEF abstract and timing models that `make views-commit` copies from the signed-off database (not yet made) |
| `checks/` | The project's own checks: Vt mix, four-state reset, scan shift, routed layout |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table and records |
