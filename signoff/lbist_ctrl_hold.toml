# Hold ECO of lbist_ctrl (release 1.1): release 1.0's configuration, with the
# ECO variant's database (-D variant=hold), its frozen start and its views
include = "signoff/lbist_ctrl.toml"
name = "lbist_ctrl_hold"

# The ECO starts from release 1.0's signed-off database. Its delay cells
# are buffers beside the loads, which the logic comparison allows, and no
# start cell may move, so nothing needs an exception.
[frozen]
start = "$build/orfs/results/asap7/lbist_ctrl/eco/6_final.odb"
keep = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]

# The specification's sign-off margins (section "Sign-off margins")
[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.020

# Hand-off views of the ECO database
[[rebuilt]]
committed = "views/hold/lbist_ctrl.lef"
built = "$build/views_hold/lbist_ctrl.lef"

[[rebuilt]]
committed = "views/hold/lbist_ctrl_*.lib"
built = "$build/views_hold/lbist_ctrl_*.lib"
