# lbist_ctrl

`lbist_ctrl` is the logic self-test controller of one compute tile of a data-center AI accelerator. It loads the tile's 1,024 scan chains with pseudo-random patterns from a 128-bit reseedable PRPG, has the tile's clock controller capture each pattern, and compacts the responses into 16 MISRs of 64 bits while a per-chain mask, changed at exact shift cycles by a schedule in SRAM, blocks unknown values. After each interval the signatures are compared with golden ones and mismatching MISRs are logged. A test fabric drives it through packets on a 64-bit valid/ready stream. The block is implemented flat on ASAP7 without the SLVT cells, at 900 MHz, with 14 SRAM macros.

![lbist_ctrl routed: the twelve mask and golden macros along the south edge, the schedule macros above the second golden macro, the chain pins along the north edge, the fabric pins on the west edge](runs/layout.png)

## Targets and results

The figures come from the last whole sign-off run (`runs/signoff.csv`, `runs/eco.rst`, seventh run and Vt stage): the second routed design (`runs/second_routed_pass.rst`, flow of commit `40c5c38`) after the ECO stage and the Vt stage of commit `f4a9da1`, on the RTL of commit `76770f8`, with extracted parasitics. That design printed SIGNOFF PASS. The flow has changed since (commit `a09e6fb`, `runs/closure.rst`), and its clean rebuild has not reached sign-off yet (see Status). Setup is at SS (0.63 V), hold at every corner, IR drop at TT with the workload's activity. The SRAMs have a typical timing view only, so paths through them are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.111 ns, 33 ps uncertainty, 5% OCV, +20 ps margin | +40.0 ps at SS | sign-off |
| Hold, every corner | 8 ps uncertainty, +5 ps margin at FF | +4.3 ps at FF (margin missed), +14.9 at TT, +19.6 at SS | sign-off |
| Port skew at port registers | 5% of the period (55.6 ps) | 48.2 ps at SS, 36.2 at TT, 32.7 at FF | sign-off |
| Clock pin slew | 60 ps at TT | 39.5 ps | sign-off |
| Slew | 320 ps, 95% margin (304 ps) | 308.6 ps at SS (margin missed), 296.8 at TT, 305.3 at FF | sign-off |
| Capacitance | Liberty's limits | 10.9 fF at most, against 23.04 | sign-off |
| Static IR drop | 3% per rail | 1.25% VDD, 1.11% VSS | sign-off |
| DRC | no class beyond a stock block's | passes | sign-off |
| Routing | no marker | 0 markers | sign-off, runs/eco.rst |
| Die area | at most 49,500 um2 | 49,425 um2 | floorplan |
| Shift rate | 921.6 Gb/s each way | 921.7 Gb/s | bench run `workload` |
| SLVT instances | 0, buffers included | 0 | checks/vt_mix.tcl on the final netlist |
| RVT share | at least 30% of cells | 97.3% of 40,409 logic cells | checks/vt_mix.tcl on the final netlist |
| Starting utilization | 50% | 51% at detailed placement, 52% at global route and after the ECO | flow logs, checks/final_layout.tcl |
| Size | about 48,000 instances | 30,795 cells at synthesis | sign-off |
| Power | | 104.2 mW with 3 mW for each SRAM | sign-off |
| Chain bit to MISR | at most 5 cycles | 2 cycles | doc/specification.rst |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | sign-off |

The margins of setup, hold and slew are the specification's own (section "Sign-off margins"), not sign-off limits. The two that the last sign-off run missed stand in `signoff/pending`.

## Status

The RTL is frozen at commit `76770f8`. Later RTL changes need a reason from a report, a review row or a failing test. The routed block has a die of 338.364 x 146.07 um (49,425 um2) with the core at (2.16, 2.16) to (336.204, 143.91), and its outline is the rectangle of the die.

Closed:

- The specification, the interface and the design review table (R1 to R19), with a run or check named for every finding.
- The reference model and its tests, and the RTL at full size with 16 MISRs.
- The testbench: twelve runs pass, 29 of 30 and 19 of 20 mutants are caught, and the coverage check passes in the sign-off run and runs in CI.
- Constraints by mode, floorplan, grid, scan (27 chains), clock tree, routing with no marker, fill and GDS.
- The power grid: static drop 1.25% and 1.11% after the ECO, as on the second routed design (runs/power_grid_fourth_pass.rst).
- Sign-off of the second routed design after the ECO and Vt stages of commit `f4a9da1`: the whole `signoff run` of the ECO variant, in both modes at SS, TT and FF, printed SIGNOFF PASS with 28 checks passed, among them slack, electrical, clocks, gate-level simulation, equivalence, crossings, structure, placement, macros, grid, routing, IR, DRC, power, LVS (metal traced to the cells' pins), corners, parasitics, constraints and exceptions.
- The cause of each class of sign-off miss on that design, measured between its global-route estimates and its extracted parasitics, and a fix in the stage that makes it (`runs/closure.rst`): slew and fanout limits under the sign-off limits from placement on, a repair after global route with margins from the measured steps, and extra hold at the scan inputs. In the clean rebuild of that flow, the route stage's own output met the hold margin at FF (+6.8 ps) and had 4 pins over the slew limit instead of 60.
- Hand-off view scripts (`make views`, `runs/views.rst`), tested on the route stage's database of the earlier flow: LEF abstract, timing models at SS, TT and FF, SPEF, netlist, SDC for each mode, the model against the block within 4 ps, and the integration notes (`doc/integration.rst`).

Open:

- The clean rebuild of commit `a09e6fb` (`make signoff SIGNOFF_ARGS=--record` from a fresh clone, 14 threads) has no sign-off verdict. It reached the ECO stage in 3 h 37 min. The stage's route of its 179 changed nets walked the whole die in each pass, as in the third and fourth ECO runs, stopped in its third pass on a pin without an access point (`DRT-1231`) and started again, and the run was stopped after 5 h 16 min because it could not end within the session (`runs/clean_rebuild.rst`). The route of changed nets is therefore not yet a working ECO route on this design.
- A whole sign-off run of that rebuild's route-stage output (before any ECO) failed on setup (-30.1 ps at SS on the log read path, `u_signature_compare.log_word[1]`), port skew (62.2 ps at SS against 55.6) and slew (4 pins, 473.1 ps at SS behind the scan-input delay cell `grt_scan_hold_18`); hold passed at every corner (+6.8 ps at FF), and so did routing, DRC, LVS and IR drop (`runs/clean_rebuild.rst`). The hold buffers on the log words' D pins cost that setup after global route.
- A trial ECO by threshold voltage alone on that output (the script `flow/scripts/eco_vt_trial.tcl` of commit bb556d3, whose loops are now the first part of the ECO stage in `flow/scripts/eco_swaps.tcl`; 30 same-size LVT swaps, no wire change) was judged by a whole sign-off run, which failed only on electrical: three pins stay over 320 ps (384.6 ps) on the net of that delay cell, while setup (+31.4 ps at SS), hold (+6.6 ps at FF), port skew (44.8 ps) and every other check passed (`runs/clean_rebuild.rst`).
- Next, in this order: an ECO stage that swaps Vt first and routes only what is left, against the sign-off slew limit rather than the flow SDC's 290 ps; scan-input delay cells that do not drive the long net to the chain head; a setup repair after the hold repair at global route; then a clean rebuild.
- The specification's margins on the last signed-off design: hold +4.3 ps at FF against +5, slew 308.6 ps at SS against 304 (`signoff/pending`).
- The committed views in `views/` and their `[[rebuilt]]` comparison wait for the signed-off database of the new flow, and so do the release run and its record.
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
| `make signoff` | Rebuilds to GDS through the ECO stage, makes the views, runs the whole sign-off on the ECO variant and the project's own checks; `SIGNOFF_ARGS=--record` records its figures |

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
