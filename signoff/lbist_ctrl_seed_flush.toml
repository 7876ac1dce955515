# Sign-off of lbist_ctrl after the ECO of the seed queue's flush
# (eco/port_close.patch and eco/seed_flush.patch on the frozen RTL and bench,
# flow/scripts/eco_seed_flush.tcl on the port_close database)
include = "signoff/lbist_ctrl.common.toml"
name = "lbist_ctrl_seed_flush"
design = "$build/seed_flush/src/design.json"

[files]
synth = "$build/orfs/results/asap7/lbist_ctrl/seed_flush_synth/1_2_yosys.v"

# Only the synchronizers' own flops may take the raw resets, so that a path
# from either port into other logic is reported as a crossing of its own.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
to = ["u_reset_control.u_core_reset_sync.first_stage", "u_reset_control.u_core_reset_fabric_sync.first_stage", "u_reset_control.u_fabric_port_reset.first_stage", "u_reset_control.u_fabric_port_reset.released"]
reason = "asynchronous reset ports: core_rst_n is sampled by sync_cell first stages in both domains; fabric_rst_n clears both flops of one reset_sync, whose output feeds only the sync_cell after it"

# The ECO starts from the signed-off database of the ECO of the fabric pins.
# It adds one OR2 in front of the seed queue's flush, and no other cell
# leaves its place.
[frozen]
start = "$build/orfs/results/asap7/lbist_ctrl/port_close/6_final.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]

# The specification's sign-off margins (section "Sign-off margins"), and the
# size of the change
[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

# Hand-off views: the committed LEF abstract and timing models (make
# views-commit) equal the ones that make views has just built from the
# ECO's database.
[[rebuilt]]
committed = "views/lbist_ctrl.lef"
built = "$build/views/lbist_ctrl.lef"

[[rebuilt]]
committed = "views/lbist_ctrl_*.lib"
built = "$build/views/lbist_ctrl_*.lib"
