# Implementation part of the sign-off configurations of lbist_ctrl, shared by
# the frozen layout and its ECOs
include = "signoff/lbist_ctrl.limits.toml"

# Each tool's time-out is tripled: a flat block of about 60,000 cells with 14
# SRAMs reads its constraints slowly at every mode and corner.
patience = 3

# The build folder, so that a working copy's own build can be judged
# (-D build=...), and the flow variant (-D variant=eco for the ECO database)
[vars]
build = "build"
variant = "base"

[files]
odb = "$build/orfs/results/asap7/lbist_ctrl/$variant/6_final.odb"
gds = "$build/orfs/results/asap7/lbist_ctrl/$variant/6_final.gds"

# Power for the drop analysis: the functional workload at the typical corner
[power]
mode = "func"

# Modes: each reads its clocks, then the common port, derate and crossing constraints
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc", "flow/constraints/interfaces.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc", "flow/constraints/interfaces.sdc"]

# The functional budgets hold in shift mode too, and the scan ports get a fifth
# of the core period in both modes (2 ns in shift, 0.222 ns in func).
[[timing.port]]
name = "chain_drive*"
modes = ["shift"]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "chain_return*"
modes = ["shift"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "capture_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fabric_rx_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fabric_tx_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.222]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.222]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The copy of the platform without SLVT cells, built by 'make platform'
[platform]
lef = [
    "$build/platform/asap7/lef/asap7_tech_1x_201209.lef",
    "$build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "$build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
]
gds = [
    "$build/platform/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
    "$build/platform/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
]

[[corner]]
name = "SS"
role = "slow"
lib = [
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
]

[[corner]]
name = "TT"
role = "typical"
lib = [
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
]

[[corner]]
name = "FF"
role = "fast"
lib = [
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
    "$build/platform/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
]

# SRAMs: typical Liberty only, used at every corner, and our own models
[[macro]]
name = "fakeram7_256x32"
lef = "$build/platform/asap7/lef/fakeram7_256x32.lef"
lib = { slow = "$build/platform/asap7/lib/NLDM/fakeram7_256x32.lib", typical = "$build/platform/asap7/lib/NLDM/fakeram7_256x32.lib", fast = "$build/platform/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["tb/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "$build/platform/asap7/lef/fakeram_256x128.lef"
lib = { slow = "$build/platform/asap7/lib/NLDM/fakeram_256x128.lib", typical = "$build/platform/asap7/lib/NLDM/fakeram_256x128.lib", fast = "$build/platform/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$build/platform/asap7/lef/fakeram7_64x256.lef"
lib = { slow = "$build/platform/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "$build/platform/asap7/lib/NLDM/fakeram7_64x256.lib", fast = "$build/platform/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/sram/fakeram7_64x256.sv"]

# Scan is swapped in and stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Clock domain crossings
# The reset ports' entry stands in each configuration, since the ECO changes
# what the fabric reset synchronizer feeds.
[[crossing]]
scheme = "synchroniser"
from = ["*write_gray*", "*read_gray*", "*read_binary[3]"]
gated_by = ["u_reset_control.core_request", "u_reset_control.u_acknowledge_sync.q", "u_reset_control.fabric_fifo_clear"]
reason = "Gray pointers of the receive and transmit FIFOs, each bit through a sync_cell that the FIFO clear of its own domain resets; the core side's clear is the AND of core_request and the synchronised acknowledge, which synthesis folds into the stages' logic, and the fabric side's is its fabric_fifo_clear register; synthesis merges the top Gray bit with the top binary bit of the read count, so that register carries the binary name"

[[crossing]]
scheme = "synchroniser"
from = ["*core_request*", "*fabric_request*", "u_reset_control.fabric_fifo_clear"]
reason = "FIFO reset request and acknowledge, held until answered, each through a sync_cell; the fabric side's acknowledge is its FIFO clear register"

[[crossing]]
scheme = "qualified"
from = ["*storage*"]
reason = "FIFO words, read through the read pointer's mux only after the covering write pointer has crossed"
