# lbist_ctrl: platform, implementation flow, checks and sign-off

# Jobs for the sign-off command and the project's checks
NUM_CORES ?= 8
# Threads of the flow's stages. Global placement, the clock tree, global and
# detailed routing and the ECO route give results that depend on the thread
# count, so it is fixed here: every recorded run used 14 threads on a machine
# of 15 cores.
FLOW_THREADS := 14
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

PLATFORM_DIR := $(BUILD)/platform/asap7
WORK := $(BUILD)/orfs
RESULTS := $(WORK)/results/asap7/lbist_ctrl/base
# The ECO stage's variant of the routed database of the frozen RTL, and the
# design that is handed over: the ECO of the fabric pins on it, and the ECO
# of the seed queue's flush on that
FINAL := $(WORK)/results/asap7/lbist_ctrl/eco
HANDOFF := $(WORK)/results/asap7/lbist_ctrl/seed_flush
LOGS := $(WORK)/logs/asap7/lbist_ctrl/base

# The platform's config.mk sets DONT_USE_CELLS with '=', so the list is passed
# on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS's stage rules are not safe in parallel, so its make runs one job even
# when CI runs the flow beside the bench.
ORFS := $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(WORK) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: all platform synth floorplan place place-global cts route final gds picture picture-overview picture-cts views \
	signoff eco eco-route-test ci ci-function ci-flow ci-abstract early check-floorplan check-floorplan-bad pin-order model-test clean

all: place

# Platform without SLVT
platform: $(PLATFORM_DIR)/config.mk

$(PLATFORM_DIR)/config.mk: flow/scripts/platform.tcl
	tclsh flow/scripts/platform.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR)

# North pin order
pin-order:
	tclsh flow/scripts/pin_order.tcl flow/pin_order.txt

# Flow stages
# Each target makes its own ORFS stage, and ORFS makes the earlier ones that
# are missing or out of date. Every stage leaves its database in $(RESULTS).
synth: platform
	$(ORFS) synth

floorplan: platform
	$(ORFS) floorplan

place-global: platform
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place: platform
	$(ORFS) place

cts: platform
	$(ORFS) cts

route: platform
	$(ORFS) route

# The finish stage fills the rows, writes the final report and streams the GDS.
final: platform
	$(ORFS) finish

gds: platform
	$(ORFS) gds

# Layout picture of the whole block, about 1,000 pixels wide
picture: eco-seed-flush
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(HANDOFF) PICTURE=runs/layout.png \
		openroad -no_init -no_splash -exit flow/scripts/picture.tcl

# The whole block without its signal wires: macros, placed cells and pins
picture-overview: eco-seed-flush
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(HANDOFF) PICTURE=runs/overview.png PICTURE_ROUTING=0 \
		openroad -no_init -no_splash -exit flow/scripts/picture.tcl

# The same picture after the clock tree
picture-cts: cts
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(RESULTS)/4_cts.odb PICTURE=runs/lbist_ctrl_cts.png \
		openroad -no_init -no_splash -exit flow/scripts/picture.tcl

# Hand-off views (make views)
-include flow/views.mk

# Sign-off of the hand-off database in both modes with the ECO's
# configuration, then the project's own checks on the same database, netlist
# and patched RTL. The views are made first, because sign-off compares the
# committed ones with them.
SIGNOFF_OUT ?= $(BUILD)/signoff/lbist_ctrl_seed_flush
SIGNOFF_ARGS ?=

signoff: views seed-flush-src seed-flush-synth
	signoff run signoff/lbist_ctrl_seed_flush.toml -D build=$(BUILD) -D variant=seed_flush -j $(NUM_CORES) \
		--out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory checks BUILD=$(BUILD) \
		CHECKS_DB=$(HANDOFF)/6_final.odb CHECKS_NETLIST=$(HANDOFF)/6_final.v CHECKS_RTL=$(SEED_FLUSH_SRC)/rtl
	status=0; $(MAKE) --no-print-directory views-compare BUILD=$(BUILD) || status=$$?; \
	$(MAKE) --no-print-directory views-compare-bad views-table-bad views-load-bad BUILD=$(BUILD) || exit 1; \
	if [ $$status -ne 0 ]; then \
		grep -q "^views_compare " signoff/pending || exit 1; \
		echo "views-compare: OPEN, its miss stands in signoff/pending (row views_compare)"; \
	fi

# Sign-off of the frozen RTL's layout after the ECO stage, which the ECO of
# the fabric pins starts from
SIGNOFF_FROZEN_OUT ?= $(BUILD)/signoff/lbist_ctrl
SIGNOFF_FROZEN_ARGS ?=

.PHONY: signoff-frozen

signoff-frozen: eco
	signoff run signoff/lbist_ctrl.toml -D build=$(BUILD) -D variant=eco -j $(NUM_CORES) \
		--out $(SIGNOFF_FROZEN_OUT) $(SIGNOFF_FROZEN_ARGS)

# ECO of the fabric pins
# eco/port_close.patch closes fabric_rx_ready and fabric_tx_valid on the
# synchronous fabric reset, with the port logic behind them, and adds its
# bench cases. Make applies it to a copy of the RTL and the bench, which the
# ECO's sign-off reads, and synthesizes that copy for the logic comparison.
# The netlist edit on the ECO variant's database is eco_port_close.tcl. Its
# sign-off (signoff/lbist_ctrl_port_close.toml) was last run at commit
# 3aea204; the hand-off database is now the ECO of the seed queue's flush,
# made on this one.
PORT_CLOSE := $(WORK)/results/asap7/lbist_ctrl/port_close
PORT_CLOSE_WORK := $(BUILD)/port_close
PORT_CLOSE_SRC := $(PORT_CLOSE_WORK)/src
PORT_CLOSE_SYNTH := $(WORK)/results/asap7/lbist_ctrl/port_close_synth

.PHONY: eco-port-close port-close-src port-close-synth bench

eco-port-close: eco
	$(MAKE) --no-print-directory $(PORT_CLOSE)/6_final.gds

$(PORT_CLOSE)/6_final.gds: $(FINAL)/6_final.odb flow/scripts/eco_port_close.tcl flow/scripts/eco_route.tcl
	rm -rf $(PORT_CLOSE) $(PORT_CLOSE_WORK)/route_*
	mkdir -p $(PORT_CLOSE_WORK)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_port_close.tcl RUN_LOG_NAME_STEM=6_eco_port_close \
		PORT_CLOSE_WORK=$(abspath $(PORT_CLOSE_WORK))
	$(ORFS) FLOW_VARIANT=port_close do-6_report do-gds

port-close-src: $(PORT_CLOSE_SRC)/design.json

$(PORT_CLOSE_SRC)/design.json: eco/port_close.patch design.json $(wildcard rtl/* tb/* tb/*/*)
	rm -rf $(PORT_CLOSE_SRC)
	mkdir -p $(PORT_CLOSE_SRC)
	cp -r rtl tb $(PORT_CLOSE_SRC)/
	cp design.json $(PORT_CLOSE_SRC)/design.frozen.json
	patch -s -d $(PORT_CLOSE_SRC) -p1 < eco/port_close.patch
	python3 flow/scripts/eco_design.py $(PORT_CLOSE_SRC)/design.frozen.json $(PORT_CLOSE_SRC) > $@

# ECO of the seed queue's flush
# eco/seed_flush.patch, applied after eco/port_close.patch, empties the seed
# queue from the run control's stop in place of the abort request. The
# netlist edit on the port_close database is eco_seed_flush.tcl.
SEED_FLUSH := $(WORK)/results/asap7/lbist_ctrl/seed_flush
SEED_FLUSH_WORK := $(BUILD)/seed_flush
SEED_FLUSH_SRC := $(SEED_FLUSH_WORK)/src
SEED_FLUSH_SYNTH := $(WORK)/results/asap7/lbist_ctrl/seed_flush_synth

.PHONY: eco-seed-flush seed-flush-src seed-flush-synth

eco-seed-flush: eco-port-close
	$(MAKE) --no-print-directory $(SEED_FLUSH)/6_final.gds

$(SEED_FLUSH)/6_final.gds: $(PORT_CLOSE)/6_final.odb flow/scripts/eco_seed_flush.tcl flow/scripts/eco_route.tcl
	rm -rf $(SEED_FLUSH) $(SEED_FLUSH_WORK)/route_*
	mkdir -p $(SEED_FLUSH_WORK)
	$(ORFS) FLOW_VARIANT=port_close run RUN_SCRIPT=flow/scripts/eco_seed_flush.tcl RUN_LOG_NAME_STEM=6_eco_seed_flush \
		SEED_FLUSH_WORK=$(abspath $(SEED_FLUSH_WORK))
	$(ORFS) FLOW_VARIANT=seed_flush do-6_report do-gds

seed-flush-src: $(SEED_FLUSH_SRC)/design.json

$(SEED_FLUSH_SRC)/design.json: eco/port_close.patch eco/seed_flush.patch design.json $(wildcard rtl/* tb/* tb/*/*)
	rm -rf $(SEED_FLUSH_SRC)
	mkdir -p $(SEED_FLUSH_SRC)
	cp -r rtl tb $(SEED_FLUSH_SRC)/
	cp design.json $(SEED_FLUSH_SRC)/design.frozen.json
	patch -s -d $(SEED_FLUSH_SRC) -p1 < eco/port_close.patch
	patch -s -d $(SEED_FLUSH_SRC) -p1 < eco/seed_flush.patch
	python3 flow/scripts/eco_design.py $(SEED_FLUSH_SRC)/design.frozen.json $(SEED_FLUSH_SRC) > $@

seed-flush-synth: $(SEED_FLUSH_SYNTH)/1_2_yosys.v

$(SEED_FLUSH_SYNTH)/1_2_yosys.v: $(SEED_FLUSH_SRC)/design.json
	$(ORFS) FLOW_VARIANT=seed_flush_synth VERILOG_FILES="$(sort $(patsubst rtl/%,$(SEED_FLUSH_SRC)/rtl/%,$(wildcard rtl/*.sv)))" \
		VERILOG_INCLUDE_DIRS=$(SEED_FLUSH_SRC)/rtl synth

# The hand-off copy's own runs, the sign-off runs with the abort sweep and the
# internal bench beside them
bench: seed-flush-src
	$(SEED_FLUSH_SRC)/tb/run.sh

# The hand-off bench's fabric_reset run with one-cycle fabric resets, shorter
# than the interface allows, must fail in the trials of the shortest reset:
# the read offered as fabric_rst_n rises is lost, and a word of an abandoned
# response moves after the rise.
BENCH_BAD := $(abspath $(BUILD))/bench_reset_length_bad

.PHONY: bench-reset-length-bad

bench-reset-length-bad: seed-flush-src
	rm -rf $(BENCH_BAD)
	if BENCH_BUILD=$(BENCH_BAD) TESTS=fabric_reset BENCH_PLUSARGS=+fabric_reset_cycles=1 \
		$(SEED_FLUSH_SRC)/tb/run.sh; then exit 1; fi
	grep -m 1 "1-cycle fabric reset .*: the read offered as fabric_rst_n rose was not answered" \
		$(BENCH_BAD)/run.fabric_reset.log
	grep -m 1 "1-cycle fabric reset .*: the first response word after fabric_rst_n rose is" \
		$(BENCH_BAD)/run.fabric_reset.log
	grep -m 1 "fabric_rst_n low for 2.500 ns, shorter than 3 fabric_clk cycles" $(BENCH_BAD)/run.fabric_reset.log

port-close-synth: $(PORT_CLOSE_SYNTH)/1_2_yosys.v

$(PORT_CLOSE_SYNTH)/1_2_yosys.v: $(PORT_CLOSE_SRC)/design.json
	$(ORFS) FLOW_VARIANT=port_close_synth VERILOG_FILES="$(sort $(patsubst rtl/%,$(PORT_CLOSE_SRC)/rtl/%,$(wildcard rtl/*.sv)))" \
		VERILOG_INCLUDE_DIRS=$(PORT_CLOSE_SRC)/rtl synth

# Hold ECO on a signed-off database
# Delay cells go in at the endpoints under ECO_HOLD_TARGET of hold at FF, in
# either mode, on the parasitics of the sign-off run above; only their nets
# are routed. The ECO is signed off with its own configuration and checked.
# The present layout meets the hold margin without it, so neither make
# signoff nor CI runs it. It was last run as a whole at commit b7a62a7, on
# the earlier layout whose views are in views/hold. Since then its scripts
# share the loader, the legalization and the route retry with the clock leaf
# step of the ECO stage; of them only the hold timing session has been run
# again.
HOLD := $(WORK)/results/asap7/lbist_ctrl/hold
HOLD_WORK := $(BUILD)/eco_hold
HOLD_VIEWS := $(BUILD)/views_hold
SIGNOFF_HOLD_OUT ?= $(BUILD)/signoff/lbist_ctrl_hold
SIGNOFF_HOLD_ARGS ?=
ECO_HOLD_TARGET ?= 5
ECO_HOLD_SETUP_FLOOR ?= 25
HOLD_TIMING = HOLD_DB=$(FINAL)/6_final.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -no_init -no_splash -exit -threads 4 flow/scripts/eco_hold_timing.tcl

.PHONY: signoff-hold eco-hold views-hold ci-views

signoff-hold: views-hold
	signoff run signoff/lbist_ctrl_hold.toml -D build=$(BUILD) -D variant=hold -j $(NUM_CORES) \
		--out $(SIGNOFF_HOLD_OUT) $(SIGNOFF_HOLD_ARGS)
	$(MAKE) --no-print-directory checks BUILD=$(BUILD) \
		CHECKS_DB=$(HOLD)/6_final.odb CHECKS_NETLIST=$(HOLD)/6_final.v
	$(MAKE) --no-print-directory views-compare views-compare-bad views-table-bad BUILD=$(BUILD) VIEWS=$(HOLD_VIEWS)

views-hold: eco-hold
	$(MAKE) --no-print-directory views-from-db BUILD=$(BUILD) VIEWS_DB_DIR=$(HOLD) VIEWS=$(HOLD_VIEWS)

eco-hold: $(HOLD)/6_final.gds

$(HOLD)/6_final.gds: $(FINAL)/6_final.odb $(SIGNOFF_FROZEN_OUT)/parasitics/FF.spef $(SIGNOFF_FROZEN_OUT)/parasitics/SS.spef \
		flow/scripts/eco_hold.tcl flow/scripts/eco_hold_timing.tcl flow/scripts/eco_timing_load.tcl flow/scripts/eco_route.tcl
	rm -rf $(HOLD_WORK) $(HOLD)
	mkdir -p $(HOLD_WORK)
	$(MAKE) --no-print-directory -j 2 $(HOLD_WORK)/hold_FF_func.txt $(HOLD_WORK)/hold_FF_shift.txt
	cat $(HOLD_WORK)/hold_FF_func.txt $(HOLD_WORK)/hold_FF_shift.txt > $(HOLD_WORK)/endpoints.txt
	$(MAKE) --no-print-directory -j 2 $(HOLD_WORK)/setup_SS_func.txt $(HOLD_WORK)/setup_SS_shift.txt
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco_hold \
		HOLD_WORK=$(abspath $(HOLD_WORK)) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_HOLD_SETUP_FLOOR=$(ECO_HOLD_SETUP_FLOOR)
	$(ORFS) FLOW_VARIANT=hold do-6_report do-gds

$(HOLD_WORK)/hold_FF_%.txt:
	HOLD_CHECK=hold HOLD_CORNER=FF HOLD_MODE=$* HOLD_BELOW=$(ECO_HOLD_TARGET) \
		HOLD_SPEF=$(SIGNOFF_FROZEN_OUT)/parasitics/FF.spef HOLD_OUT=$@ $(HOLD_TIMING) > $(HOLD_WORK)/hold_FF_$*.log 2>&1 \
		|| { tail -20 $(HOLD_WORK)/hold_FF_$*.log; exit 1; }

$(HOLD_WORK)/setup_SS_%.txt:
	HOLD_CHECK=setup HOLD_CORNER=SS HOLD_MODE=$* HOLD_ENDPOINTS=$(HOLD_WORK)/endpoints.txt \
		HOLD_SPEF=$(SIGNOFF_FROZEN_OUT)/parasitics/SS.spef HOLD_OUT=$@ $(HOLD_TIMING) > $(HOLD_WORK)/setup_SS_$*.log 2>&1 \
		|| { tail -20 $(HOLD_WORK)/setup_SS_$*.log; exit 1; }

# ECO on the routed database, against its extracted parasitics: first cells
# become LVT cells of the same size for setup, slew and port skew (no wire
# changes). A clock leaf with register clock pins over ECO_CLOCK_LIMIT at TT
# (95% of sign-off's 60 ps), in either mode, then gets its buffer moved to
# its loads, and the buffer's two nets are routed with every other wire held.
# Then only what is still under the specification's sign-off margins (hold
# +5 ps at FF, setup +20 ps at SS, slew 95% of the limit of ECO_SLEW_LIMIT)
# gets a port register, setup, hold or electrical repair, and a route of the
# changed nets, when ECO_ROUTE is 1. With nothing to do it passes the routed
# database on unchanged. It writes the filled database of the flow variant
# eco, whose final report the flow then makes. On that report's extracted
# parasitics the drivers of nets still near the slew limit, and capture
# clock cells of hold misses, become LVT cells of the same size, and the
# final report and the GDS are made again.
ECO_HOLD_MARGIN ?= 8
ECO_SETUP_MARGIN ?= 25
ECO_CLOCK_LIMIT ?= 57
ECO_SLEW_LIMIT ?= 320
ECO_SLEW_MARGIN ?= 5
ECO_VT_SLEW_MARGIN ?= 5
ECO_VT_HOLD_MARGIN ?= 5
# The buffer repair and the route of the changed nets after the swaps are
# off: on this design that route walks the whole die for hours
# (runs/clean_rebuild.rst). ECO_ROUTE=1 turns them on.
ECO_ROUTE ?= 0
ECO_CLOCK := $(WORK)/eco_clock
ECO_CLOCK_PINS := $(ECO_CLOCK)/clock_TT_func.txt $(ECO_CLOCK)/clock_TT_shift.txt

eco: final
	$(MAKE) --no-print-directory $(FINAL)/6_final.gds

$(FINAL)/6_final.gds: $(RESULTS)/6_final.odb $(ECO_CLOCK_PINS) flow/scripts/eco.tcl flow/scripts/eco_swaps.tcl \
		flow/scripts/repair_common.tcl flow/scripts/eco_vt.tcl flow/scripts/eco_clock_leaves.tcl flow/scripts/eco_route.tcl
	$(ORFS) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) \
		ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_VT_HOLD_MARGIN=$(ECO_VT_HOLD_MARGIN) ECO_ROUTE=$(ECO_ROUTE) \
		ECO_CLOCK_PINS="$(abspath $(ECO_CLOCK_PINS))"
	$(ORFS) FLOW_VARIANT=eco do-6_report
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt \
		ECO_VT_SLEW_MARGIN=$(ECO_VT_SLEW_MARGIN) ECO_VT_HOLD_MARGIN=$(ECO_VT_HOLD_MARGIN)
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	$(MAKE) --no-print-directory $(ECO_CLOCK)/after_TT_func.txt $(ECO_CLOCK)/after_TT_shift.txt

# Register clock pins over ECO_CLOCK_LIMIT at TT, before the ECO (clock_*)
# and after it (after_*), each on its database's extracted parasitics
ECO_CLOCK_TIMING = PLATFORM_DIR=$(PLATFORM_DIR) ECO_CLOCK_CORNER=TT ECO_CLOCK_LIMIT=$(ECO_CLOCK_LIMIT) \
	openroad -no_init -no_splash -exit -threads 4 flow/scripts/eco_clock_timing.tcl

$(ECO_CLOCK)/clock_TT_%.txt: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/scripts/eco_clock_timing.tcl flow/scripts/eco_timing_load.tcl
	mkdir -p $(ECO_CLOCK)
	ECO_CLOCK_DB=$(RESULTS)/6_final.odb ECO_CLOCK_SPEF=$(RESULTS)/6_final.spef ECO_CLOCK_MODE=$* ECO_CLOCK_OUT=$@ \
		$(ECO_CLOCK_TIMING) > $(ECO_CLOCK)/clock_TT_$*.log 2>&1 || { tail -20 $(ECO_CLOCK)/clock_TT_$*.log; exit 1; }
	tail -1 $(ECO_CLOCK)/clock_TT_$*.log

$(ECO_CLOCK)/after_TT_%.txt: $(FINAL)/6_final.odb $(FINAL)/6_final.spef flow/scripts/eco_clock_timing.tcl flow/scripts/eco_timing_load.tcl
	mkdir -p $(ECO_CLOCK)
	ECO_CLOCK_DB=$(FINAL)/6_final.odb ECO_CLOCK_SPEF=$(FINAL)/6_final.spef ECO_CLOCK_MODE=$* ECO_CLOCK_OUT=$@ \
		$(ECO_CLOCK_TIMING) > $(ECO_CLOCK)/after_TT_$*.log 2>&1 || { tail -20 $(ECO_CLOCK)/after_TT_$*.log; exit 1; }
	tail -1 $(ECO_CLOCK)/after_TT_$*.log

# Route of an ECO's changed nets with every other wire held
# (flow/scripts/eco_route.tcl), on ORFS's asap7 gcd in a build folder of its
# own: one ECO of buffers that must pass, and two bad inputs that must fail.
eco-route-test:
	tests/cases/eco_route/run.sh $(BUILD)/eco_route

# CI: the model, the bench with its coverage and mutants, and beside them the
# flow through global placement with the sign-off tool's early checks and the
# floorplan check on the placed database, and the route of the committed LEF
# abstract in a small top. The function checks, the flow and the route run
# side by side, four cores, eight and two.
ci: platform
	$(MAKE) --no-print-directory -j 3 ci-function ci-flow ci-abstract BUILD=$(BUILD) FLOW_THREADS=8
	$(MAKE) --no-print-directory ci-views BUILD=$(BUILD)

# The views' own checks that need no routed database: the model-against-block
# table on hand-written figures, the range check on a hand-written model and
# on the committed models, and the order of the committed models.
ci-views:
	$(MAKE) --no-print-directory views-compare-cases views-order-bad views-read-bad views-range-bad views-range-committed \
		BUILD=$(BUILD)
	$(MAKE) --no-print-directory views-order-check BUILD=$(BUILD) VIEWS_ORDER_DIR=views

ci-function: model-test platform seed-flush-src
	signoff run signoff/lbist_ctrl_seed_flush.toml -D build=$(BUILD) -j 4 \
		--out $(BUILD)/signoff/lbist_ctrl_seed_flush.function --only lock,design,bench,mutants,coverage
	$(MAKE) --no-print-directory check-reset-domain check-reset-domain-bad bench-reset-length-bad BUILD=$(BUILD) \
		CHECKS_RTL=$(SEED_FLUSH_SRC)/rtl

ci-flow: place-global
	$(MAKE) --no-print-directory early check-floorplan check-floorplan-bad BUILD=$(BUILD)

ci-abstract: platform
	$(MAKE) --no-print-directory check-abstract-route BUILD=$(BUILD)
	$(MAKE) --no-print-directory check-abstract-route-bad BUILD=$(BUILD)

model-test:
	python3 -m pytest -q model
	python3 model/gen_vectors.py --check tests/cases/workload.json

early:
	signoff run signoff/lbist_ctrl.toml -D build=$(BUILD) -j $(NUM_CORES) \
		--out $(BUILD)/signoff/lbist_ctrl.early --early $(RESULTS)/3_3_place_gp.odb

check-floorplan:
	FLOORPLAN_DB=$(RESULTS)/3_3_place_gp.odb FLOW_CONFIG=flow/config.mk PIN_ORDER=flow/pin_order.txt \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) tests/check_floorplan.tcl

# The check must fail on each stored bad input, and for the stated reason: a
# north order with two pins swapped, and settings that route signals on M9.
check-floorplan-bad:
	FLOORPLAN_DB=$(RESULTS)/3_3_place_gp.odb FLOW_CONFIG=flow/config.mk \
		PIN_ORDER=tests/cases/swapped_pin_order.txt \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) tests/check_floorplan.tcl \
		> $(LOGS)/check_floorplan_swapped.log 2>&1; test $$? -ne 0
	grep "FAIL: north pin 1402" $(LOGS)/check_floorplan_swapped.log
	FLOORPLAN_DB=$(RESULTS)/3_3_place_gp.odb FLOW_CONFIG="flow/config.mk tests/cases/signal_layers_to_m9.mk" \
		PIN_ORDER=flow/pin_order.txt \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) tests/check_floorplan.tcl \
		> $(LOGS)/check_floorplan_layers.log 2>&1; test $$? -ne 0
	grep "FAIL: signal routing layers are M2 to M9" $(LOGS)/check_floorplan_layers.log

-include checks/checks.mk

clean:
	rm -rf $(WORK) $(PLATFORM_DIR)
