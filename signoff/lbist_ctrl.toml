# Sign-off of lbist_ctrl as laid out from the frozen RTL
include = "signoff/lbist_ctrl.common.toml"
design = "design.json"

[files]
synth = "$build/orfs/results/asap7/lbist_ctrl/base/1_2_yosys.v"

# Only the synchronizers' own flops may take the raw resets, so that a path
# from either port into other logic is reported as a crossing of its own.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
to = ["u_reset_control.u_core_reset_sync.first_stage", "u_reset_control.u_core_reset_fabric_sync.first_stage", "u_reset_control.u_fabric_port_reset.first_stage", "u_reset_control.u_fabric_port_reset.released"]
reason = "asynchronous reset ports: core_rst_n is sampled by sync_cell first stages in both domains; fabric_rst_n clears both flops of one reset_sync, whose output feeds only the sync_cell after it and the pin gates of fabric_rx_ready and fabric_tx_valid"
