# ORFS settings of lbist_ctrl, read from the repository's root

# Design
export DESIGN_NAME = lbist_ctrl
export PLATFORM = asap7
export PLATFORM_DIR ?= build/platform/asap7
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export VERILOG_INCLUDE_DIRS = rtl
export SDC_FILE = flow/constraints/lbist_ctrl.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Libraries
# RVT comes first, so flops, clock buffers and hold buffers are RVT.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = flow/scripts/layer_rc.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# Floorplan
# The macro row sets the core width (6,186 sites), and the height (525 rows)
# gives 50% utilization at global placement after the first synthesis. The
# 2.16 um margin keeps the core's south edge on the grid where rows and M4
# tracks meet, so the macros can stand flush with it.
export DIE_AREA = 0 0 338.364 146.07
export CORE_AREA = 2.16 2.16 336.204 143.91
export FOOTPRINT_TCL = flow/scripts/pins.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/scripts/pdn.tcl
export POST_PDN_TCL = flow/scripts/check_grid.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl

# Clock tree and repair
# The tree is built of RVT buffers. Timing repair runs in the POST_CTS hook,
# after the SDC is read again against the built tree.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export PRE_CTS_TCL = flow/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Setup is repaired to 30 ps, as room for the step from estimated to
# extracted parasitics.
export SETUP_SLACK_MARGIN = 30
export CTS_SNAPSHOTS = 1

# Routing
# The repair after global route is the flow's own hook. Its margins cover
# the measured step from the global route's estimates to the extracted
# parasitics of the routed design (runs/closure.rst): setup lost up to 44 ps
# on the log read path, hold a few picoseconds on most paths and up to 23 ps
# on register paths and up to 58 ps on the scan inputs.
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/pre_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/scripts/post_global_route.tcl
export GRT_SETUP_MARGIN = 60
export GRT_HOLD_MARGIN = 20
export GRT_SCAN_HOLD_MARGIN = 65
# Nets longer than this (um) are split by the electrical repairs after
# global route, whose estimates read a long wire's far-end slew low.
export GRT_MAX_WIRE_LENGTH = 100

# Fill and final report
# Plain RVT fillers only, because decaps placed after routing can break the
# spacing to wires already routed.
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
export POST_FINAL_REPORT_TCL = flow/scripts/final_report.tcl
