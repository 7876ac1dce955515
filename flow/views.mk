# Hand-off views of lbist_ctrl, included by the Makefile

# The views are written from one routed database: the hand-off database of
# the ECO of the seed queue's flush, or any other folder of an ORFS result
# given as VIEWS_DB_DIR.
# Each corner's model is written in a session with only that corner loaded,
# because with several corners the fast model gets the slow clock-to-output.
# Each corner then gets a late and an early model whose tables hold the
# block's own derated figures over the range of views_range.tcl
# (views_table_model.tcl).
VIEWS_DB_DIR ?= $(HANDOFF)
VIEWS ?= $(BUILD)/views
VIEWS_LOGS = $(VIEWS)/logs
VIEWS_THREADS ?= 4
VIEWS_JOBS ?= 12
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_STA = sta -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_ENV = VIEWS_DB_DIR=$(VIEWS_DB_DIR) VIEWS_DIR=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR)
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(corner)_late $(corner)_early)

# Runs a step with its log, and shows the log's end when it fails
views_step = $(2) > $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -30 $(VIEWS_LOGS)/$(1).log; echo "views: step $(1) failed"; exit 1; }

# Views made as prerequisites are kept.
.SECONDARY: $(VIEWS)/lbist_ctrl.v $(VIEWS)/lbist_ctrl.lef $(VIEWS_MODELS:%=$(VIEWS)/lbist_ctrl_%.lib) \
	$(VIEWS_MODES:%=$(VIEWS)/lbist_ctrl_%.sdc) $(VIEWS_CORNERS:%=$(VIEWS)/work/model_%.lib) \
	$(foreach corner,$(VIEWS_CORNERS),$(foreach part,$(VIEWS_PARTS),$(VIEWS)/work/points/$(corner)_$(part).done) \
		$(VIEWS)/work/points/first_$(corner)_late.lib $(VIEWS)/work/points/first_$(corner)_early.lib \
		$(VIEWS)/work/points/margin_$(corner).done)

.PHONY: views views-from-db views-commit views-check-lef-bad views-compare views-compare-bad views-order-check \
	views-order-bad views-compare-cases views-table-bad views-read-bad views-range-bad views-range-committed views-load-bad

views: eco-seed-flush
	$(MAKE) --no-print-directory views-from-db BUILD=$(BUILD)

# Every view is made again, VIEWS_JOBS sessions at a time.
views-from-db:
	test -s $(VIEWS_DB_DIR)/6_final.odb
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS_LOGS)
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) $(VIEWS_LOGS)/views.done
	ls -l $(VIEWS)

$(VIEWS_LOGS)/views.done: $(VIEWS_LOGS)/lef_check.log $(VIEWS_MODES:%=$(VIEWS_LOGS)/sdc_check_%.log) \
		$(VIEWS_MODELS:%=$(VIEWS_LOGS)/read_%.log) $(VIEWS)/lbist_ctrl.gds $(VIEWS)/pin_order.txt
	echo "views of $(VIEWS_DB_DIR)" > $@

# Layout, netlist and north pin order
$(VIEWS)/lbist_ctrl.gds:
	$(call views_step,copy_gds,cp -v $(VIEWS_DB_DIR)/6_final.gds $@)

$(VIEWS)/lbist_ctrl.v:
	$(call views_step,copy_netlist,cp -v $(VIEWS_DB_DIR)/6_final.v $@)

$(VIEWS)/pin_order.txt:
	$(call views_step,copy_pin_order,cp -v flow/pin_order.txt $@)

# LEF abstract and its check against the pin order
$(VIEWS)/lbist_ctrl.lef:
	$(call views_step,lef,$(VIEWS_ENV) $(VIEWS_OPENROAD) flow/scripts/views_lef.tcl)

$(VIEWS_LOGS)/lef_check.log: $(VIEWS)/lbist_ctrl.lef
	tclsh flow/scripts/views_check_lef.tcl $< flow/pin_order.txt > $@ 2>&1 || { cat $@; exit 1; }

# Parasitics and the written timing model of each corner, without derates
$(VIEWS)/work/model_%.lib:
	$(call views_step,corner_$*,VIEWS_CORNER=$* $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/scripts/views.tcl)

# Late and early models of each corner
# The routed block is timed with its SPEF and its SDC's derates at every
# table point of views_range.tcl (a transition on every data and reset
# input, a load on every output, a transition on both clock pins), in
# VIEWS_PARTS sessions a corner, each with a share of the loads. Each
# clock-to-output, output transition, setup and hold table of the written
# model is then written anew from those figures, with margins from the
# SDC's own point (views_table_model.tcl). A session fails where an
# output's late clock-to-output or transition does not grow with its load.
# The order of the timing groups under a pin that write_timing_model gives
# changes from run to run, so every model is then put in a fixed order.
VIEWS_POINTS = $(VIEWS)/work/points
VIEWS_PARTS := 0 1 2 3

define views_points_rule
$(VIEWS_POINTS)/$(1)_$(2).done: $(VIEWS)/lbist_ctrl_func.sdc $(VIEWS)/lbist_ctrl.v $(VIEWS)/work/model_$(1).lib
	mkdir -p $(VIEWS_POINTS)/$(1)
	$$(call views_step,points_$(1)_$(2),COMPARE_SIDE=block COMPARE_CORNER=$(1) COMPARE_POINTS=table \
		COMPARE_PART=$(2)/$(words $(VIEWS_PARTS)) COMPARE_DIR=$(VIEWS_POINTS)/$(1) $(VIEWS_ENV) $(VIEWS_STA) \
		flow/scripts/views_compare.tcl)
	touch $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(foreach part,$(VIEWS_PARTS),$(eval $(call views_points_rule,$(corner),$(part)))))

# Models without margins, timed as the tile reads them at the points of the
# margins; the final models take their margins from that
# (views_table_model.tcl).
$(VIEWS_POINTS)/first_%_late.lib $(VIEWS_POINTS)/first_%_early.lib: $(foreach part,$(VIEWS_PARTS),$(VIEWS_POINTS)/%_$(part).done)
	$(call views_step,first_table_$*,tclsh flow/scripts/views_table_model.tcl $* $(VIEWS)/work/model_$*.lib \
		$(VIEWS_POINTS)/$* $(VIEWS_POINTS)/first_$*_late.lib $(VIEWS_POINTS)/first_$*_early.lib)

$(VIEWS_POINTS)/margin_%.done: $(VIEWS_POINTS)/first_%_late.lib $(VIEWS_POINTS)/first_%_early.lib
	$(call views_step,margin_points_$*,COMPARE_SIDE=tile COMPARE_CORNER=$* COMPARE_POINTS=margin COMPARE_DIR=$(VIEWS_POINTS)/margin_$* \
		COMPARE_LATE=$(VIEWS_POINTS)/first_$*_late.lib COMPARE_EARLY=$(VIEWS_POINTS)/first_$*_early.lib $(VIEWS_ENV) \
		$(VIEWS_STA) flow/scripts/views_compare.tcl)
	touch $@

$(VIEWS)/lbist_ctrl_%_late.lib $(VIEWS)/lbist_ctrl_%_early.lib: $(VIEWS_POINTS)/margin_%.done
	$(call views_step,table_$*,tclsh flow/scripts/views_table_model.tcl $* $(VIEWS)/work/model_$*.lib $(VIEWS_POINTS)/$* \
		$(VIEWS_POINTS)/late_$*.lib $(VIEWS_POINTS)/early_$*.lib $(VIEWS_POINTS)/margin_$*)
	$(call views_step,order_$*_late,tclsh flow/scripts/views_order_liberty.tcl $(VIEWS_POINTS)/late_$*.lib \
		$(VIEWS)/lbist_ctrl_$*_late.lib)
	$(call views_step,order_$*_early,tclsh flow/scripts/views_order_liberty.tcl $(VIEWS_POINTS)/early_$*.lib \
		$(VIEWS)/lbist_ctrl_$*_early.lib)

# Each model read alone in a fresh sta session: any warning or error fails.
views_read_check = VIEWS_MODEL=$(1) $(VIEWS_STA) flow/scripts/views_read_model.tcl > $(2) 2>&1 \
	&& ! grep -E -i "warning|error" $(2) && grep "^views_read_model: read " $(2)

# Each model must also carry the range: max_transition on every input,
# max_capacitance on every output, and tables on the range's points.
$(VIEWS_LOGS)/read_%.log: $(VIEWS)/lbist_ctrl_%.lib
	$(call views_read_check,$<,$@) || { cat $@; exit 1; }
	tclsh flow/scripts/views_range_check.tcl $< >> $@ 2>&1 || { cat $@; exit 1; }

# The read check must fail on a model with a timing group without related_pin.
views-read-bad:
	mkdir -p $(VIEWS_LOGS)/bad
	$(call views_read_check,tests/cases/liberty_no_related_pin.lib,$(VIEWS_LOGS)/bad/read.log); test $$? -ne 0
	grep -i "warning" $(VIEWS_LOGS)/bad/read.log

# Constraints of each mode, then each read alone in sta. Any warning from
# the SDC on fails the check, but for the note that the functional clocks
# have no common period.
$(VIEWS)/lbist_ctrl_%.sdc: $(VIEWS_CORNERS:%=$(VIEWS)/work/model_%.lib)
	$(call views_step,sdc_$*,VIEWS_MODE=$* $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/scripts/views_sdc.tcl)

$(VIEWS_LOGS)/sdc_check_%.log: $(VIEWS)/lbist_ctrl_%.sdc $(VIEWS)/lbist_ctrl.v
	VIEWS_MODE=$* $(VIEWS_ENV) $(VIEWS_STA) flow/scripts/views_sdc_check.tcl > $@ 2>&1 || { tail -30 $@; exit 1; }
	! sed -n '/^views_sdc_check: reading/,$$p' $@ | grep -E "^(Warning|Error)|\[(WARNING|ERROR)" \
		| grep -v "No common period was found between clocks"

# The LEF check must fail on an abstract with two north pins swapped and an
# obstruction on M9.
views-check-lef-bad:
	mkdir -p $(VIEWS_LOGS)/bad
	sed -e 's/chain_return\[700\]/SWAPPED/g; s/chain_drive\[701\]/chain_return[700]/g; s/SWAPPED/chain_drive[701]/g' \
		-e 's/^    LAYER M8 ;/    LAYER M9 ;/' $(VIEWS)/lbist_ctrl.lef > $(VIEWS_LOGS)/bad/lbist_ctrl.lef
	tclsh flow/scripts/views_check_lef.tcl $(VIEWS_LOGS)/bad/lbist_ctrl.lef flow/pin_order.txt \
		> $(VIEWS_LOGS)/bad/lef_check.log 2>&1; test $$? -ne 0
	grep "^FAIL: north pin 1404 from the west is chain_drive\[701\], the order has chain_return\[700\]" $(VIEWS_LOGS)/bad/lef_check.log
	grep "^FAIL: an obstruction on M9" $(VIEWS_LOGS)/bad/lef_check.log

# Fixed order of the models
# The committed TT late model with the two timing groups of core_rst_n
# swapped must be ordered into exactly the bytes of the committed model
# ordered, and each committed model must already be in that order.
VIEWS_ORDER = $(VIEWS_LOGS)/order
VIEWS_ORDER_DIR ?= views

views-order-check:
	rm -rf $(VIEWS_ORDER)
	mkdir -p $(VIEWS_ORDER)
	tclsh flow/scripts/views_swap_timing.tcl $(VIEWS_ORDER_DIR)/lbist_ctrl_TT_late.lib core_rst_n $(VIEWS_ORDER)/swapped_TT.lib
	! cmp -s $(VIEWS_ORDER_DIR)/lbist_ctrl_TT_late.lib $(VIEWS_ORDER)/swapped_TT.lib
	tclsh flow/scripts/views_order_liberty.tcl $(VIEWS_ORDER)/swapped_TT.lib $(VIEWS_ORDER)/swapped_TT_ordered.lib
	for model in $(VIEWS_MODELS); do \
		tclsh flow/scripts/views_order_liberty.tcl $(VIEWS_ORDER_DIR)/lbist_ctrl_$$model.lib $(VIEWS_ORDER)/lbist_ctrl_$$model.lib \
			&& cmp $(VIEWS_ORDER_DIR)/lbist_ctrl_$$model.lib $(VIEWS_ORDER)/lbist_ctrl_$$model.lib || exit 1; \
	done
	cmp $(VIEWS_ORDER)/lbist_ctrl_TT_late.lib $(VIEWS_ORDER)/swapped_TT_ordered.lib
	@echo "views-order-check: PASS"

# The order step must fail on a model whose braces do not balance, and on
# one with a timing group without related_pin, and write nothing.
views-order-bad:
	rm -rf $(VIEWS_ORDER)/bad
	mkdir -p $(VIEWS_ORDER)/bad
	tclsh flow/scripts/views_order_liberty.tcl tests/cases/liberty_unbalanced.lib $(VIEWS_ORDER)/bad/unbalanced.lib \
		> $(VIEWS_ORDER)/bad/unbalanced.log 2>&1; test $$? -ne 0
	grep "^FAIL: tests/cases/liberty_unbalanced.lib line 2: group library (unbalanced) is not closed" \
		$(VIEWS_ORDER)/bad/unbalanced.log
	tclsh flow/scripts/views_order_liberty.tcl tests/cases/liberty_no_related_pin.lib $(VIEWS_ORDER)/bad/no_related_pin.lib \
		> $(VIEWS_ORDER)/bad/no_related_pin.log 2>&1; test $$? -ne 0
	grep "^FAIL: tests/cases/liberty_no_related_pin.lib line 18: a timing group of pin data has no related_pin" \
		$(VIEWS_ORDER)/bad/no_related_pin.log
	test ! -e $(VIEWS_ORDER)/bad/unbalanced.lib
	test ! -e $(VIEWS_ORDER)/bad/no_related_pin.lib

# Committed views: the abstract and the six models, each with its header
# line. They must come from the signed-off database, since sign-off compares
# them with the views that make views builds.
VIEWS_COMMITTED := lbist_ctrl.lef $(VIEWS_MODELS:%=lbist_ctrl_%.lib)

# VIEWS_COMMIT_DIR=views/hold with VIEWS=build/views_hold commits the hold
# ECO's views.
VIEWS_COMMIT_DIR ?= views

views-commit:
	test -s $(VIEWS_LOGS)/views.done
	mkdir -p $(VIEWS_COMMIT_DIR)
	cp $(VIEWS_COMMITTED:%=$(VIEWS)/%) $(VIEWS_COMMIT_DIR)/

# Model against block
# At SS and FF the routed block's own derated figures (netlist, SPEF and the
# written func SDC with its derates) stand against the corner's late and
# early models read as the integration notes tell the tile: read_liberty
# -max for the late model and -min for the early one, the SDC's derates as
# the tile's own, and a derate of 1.0 on the block's instance. Both sides
# are timed at every point of the check in views_range.tcl: each table
# point, the points halfway between neighbouring points, and the SDC's
# driving cells and loads with 16 fF loads, INVx1 drivers or both. At every
# point, port and edge, the late and early clock-to-output and output
# transition of an output, the setup and hold time of an input, and a
# reset's figure against its bound at each clock may be better in the
# model by VIEWS_COMPARE_BETTER and worse by VIEWS_COMPARE_WORSE at most;
# the table gives both for each port group. Each side of a corner runs in
# VIEWS_COMPARE_PARTS sessions, each with a share of the loads.
VIEWS_COMPARE = $(VIEWS)/compare
VIEWS_COMPARE_CORNERS := SS FF
VIEWS_COMPARE_PARTS := 0 1 2 3 4 5
VIEWS_COMPARE_BETTER ?= 1
VIEWS_COMPARE_WORSE ?= 10
VIEWS_COMPARE_JOBS ?= 14
VIEWS_COMPARE_DONE = $(foreach corner,$(VIEWS_COMPARE_CORNERS),$(foreach part,$(VIEWS_COMPARE_PARTS),\
	$(VIEWS_COMPARE)/block_$(corner)_$(part).done $(VIEWS_COMPARE)/tile_$(corner)_$(part).done))
views_compare_table = tclsh flow/scripts/views_compare_table.tcl $(VIEWS_COMPARE_BETTER) $(VIEWS_COMPARE_WORSE)
views_compare_count = $$(echo 'source flow/scripts/views_range.tcl; puts [llength [views_compare_points]]' | tclsh)

# One side of one corner, one share of the points: side, corner, part,
# folder, and for the tile the late and early models
views_compare_side = COMPARE_SIDE=$(1) COMPARE_CORNER=$(2) COMPARE_POINTS=compare \
	COMPARE_PART=$(3)/$(words $(VIEWS_COMPARE_PARTS)) COMPARE_DIR=$(4) COMPARE_LATE=$(5) COMPARE_EARLY=$(6) \
	$(VIEWS_ENV) $(VIEWS_STA) flow/scripts/views_compare.tcl

views-compare:
	rm -rf $(VIEWS_COMPARE)
	mkdir -p $(VIEWS_COMPARE)/points
	$(MAKE) --no-print-directory -j $(VIEWS_COMPARE_JOBS) $(VIEWS_COMPARE)/table.txt

# One table a corner, side by side, then both in one
$(VIEWS_COMPARE)/table.txt: $(VIEWS_COMPARE_CORNERS:%=$(VIEWS_COMPARE)/table_%.txt)
	cat $^ > $@
	cat $(VIEWS_COMPARE_CORNERS:%=$(VIEWS_COMPARE)/table_%.log)

$(VIEWS_COMPARE)/table_%.txt: $(VIEWS_COMPARE_DONE)
	for side in block model; do \
		count=$$(ls $(VIEWS_COMPARE)/points/$${side}_$*_*.txt | wc -l); \
		test $$count -eq $(views_compare_count) || { echo "views-compare: $$count $$side files at $*"; exit 1; }; \
	done
	$(views_compare_table) $@ $(VIEWS_COMPARE)/points/block_$*_*.txt $(VIEWS_COMPARE)/points/model_$*_*.txt \
		> $(VIEWS_COMPARE)/table_$*.log 2>&1 || { cat $(VIEWS_COMPARE)/table_$*.log; exit 1; }

$(VIEWS_COMPARE)/block_%.done:
	$(call views_compare_side,block,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(VIEWS_COMPARE)/points) \
		> $(VIEWS_COMPARE)/block_$*.log 2>&1 || { tail -30 $(VIEWS_COMPARE)/block_$*.log; exit 1; }
	touch $@

$(VIEWS_COMPARE)/tile_%.done:
	$(call views_compare_side,tile,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(VIEWS_COMPARE)/points,$(VIEWS)/lbist_ctrl_$(word 1,$(subst _, ,$*))_late.lib,$(VIEWS)/lbist_ctrl_$(word 1,$(subst _, ,$*))_early.lib) \
		> $(VIEWS_COMPARE)/tile_$*.log 2>&1 || { tail -30 $(VIEWS_COMPARE)/tile_$*.log; exit 1; }
	touch $@

# The table on small hand-written figures must give the expected table, and
# fail on a late clock-to-output 5 ps early, on an early clock-to-output
# replaced by the late one, on a hold time 11 ps high, on a missing figure
# and on a point that only the block has.
VIEWS_COMPARE_CASES = $(VIEWS_LOGS)/compare_cases

views-compare-cases:
	rm -rf $(VIEWS_COMPARE_CASES)
	mkdir -p $(VIEWS_COMPARE_CASES)
	$(views_compare_table) $(VIEWS_COMPARE_CASES)/table.txt tests/cases/compare_table/block_SS*.txt \
		tests/cases/compare_table/model_SS*.txt > $(VIEWS_COMPARE_CASES)/table.log 2>&1 \
		|| { cat $(VIEWS_COMPARE_CASES)/table.log; exit 1; }
	diff tests/cases/compare_table/table.txt $(VIEWS_COMPARE_CASES)/table.txt
	$(views_compare_table) $(VIEWS_COMPARE_CASES)/bad_table.txt tests/cases/compare_table/block_SS.txt \
		tests/cases/compare_table_bad/model_SS.txt > $(VIEWS_COMPARE_CASES)/bad_table.log 2>&1; test $$? -ne 0
	grep "^FAIL: SS chain_drive\[1\] clock to output, late rise: model 563.3 ps, block 568.3 ps, model better by 5.0 ps, over 1 ps" \
		$(VIEWS_COMPARE_CASES)/bad_table.log
	grep "^FAIL: SS chain_drive\[0\] clock to output, early fall: model 598.7 ps, block 514.3 ps, model better by 84.4 ps, over 1 ps" \
		$(VIEWS_COMPARE_CASES)/bad_table.log
	grep "^FAIL: SS scan_in\[0\] hold rise: model 26.9 ps, block 15.9 ps, model worse by 11.0 ps, over 10 ps" \
		$(VIEWS_COMPARE_CASES)/bad_table.log
	grep "^FAIL: SS chain_return\[0\] hold fall: a figure is missing" $(VIEWS_COMPARE_CASES)/bad_table.log
	$(views_compare_table) $(VIEWS_COMPARE_CASES)/bad_point.txt tests/cases/compare_table/block_SS*.txt \
		tests/cases/compare_table/model_SS.txt > $(VIEWS_COMPARE_CASES)/bad_point.log 2>&1; test $$? -ne 0
	grep "^FAIL: no model figures at SS d1_c0" $(VIEWS_COMPARE_CASES)/bad_point.log
	@echo "views-compare-cases: PASS"

# Bad models against the block's figures of the last views-compare, at SS,
# each timed as the tile reads it at every point of the check:
#   point     the late model's setup table of chain_return[0], rise, 15 ps
#             lower at point d3_c3 only: chain_return must read over 1 ps
#             better, worst at chain_return[0] at d3_c3, and every other
#             group exactly as in the good table. The table prints only its
#             first 60 failures, so it is judged by its group rows.
#   slope     every output's clock-to-output tables with the written
#             model's slope over the load, through the block's figure at
#             4 fF (release 1.2's method): the table must fail at the
#             probe's 16 fF
# and the range check must fail on the built SS late model without its
# max_capacitance lines.
VIEWS_COMPARE_BAD = $(VIEWS_COMPARE)/bad

views-compare-bad:
	test -s $(VIEWS_COMPARE)/table_SS.txt
	rm -rf $(VIEWS_COMPARE_BAD)
	mkdir -p $(VIEWS_COMPARE_BAD)/point $(VIEWS_COMPARE_BAD)/slope
	tclsh tests/cases/views_bad/bad_model.tcl point $(VIEWS)/lbist_ctrl_SS_late.lib $(VIEWS)/work/model_SS.lib \
		$(VIEWS_COMPARE_BAD)/point/late_SS.lib
	tclsh tests/cases/views_bad/bad_model.tcl slope $(VIEWS)/lbist_ctrl_SS_late.lib $(VIEWS)/work/model_SS.lib \
		$(VIEWS_COMPARE_BAD)/slope/late_SS.lib
	for case in point slope; do \
		for part in $(VIEWS_COMPARE_PARTS); do \
			$(call views_compare_side,tile,SS,$$part,$(VIEWS_COMPARE_BAD)/$$case,$(VIEWS_COMPARE_BAD)/$$case/late_SS.lib,$(VIEWS)/lbist_ctrl_SS_early.lib) \
				> $(VIEWS_COMPARE_BAD)/$$case/tile_$$part.log 2>&1 & \
		done; \
		wait; \
	done
	for case in point slope; do \
		{ $(views_compare_table) $(VIEWS_COMPARE_BAD)/$$case/table.txt $(VIEWS_COMPARE)/points/block_SS_*.txt \
			$(VIEWS_COMPARE_BAD)/$$case/model_SS_*.txt > $(VIEWS_COMPARE_BAD)/$$case/table.log 2>&1; \
			echo $$? > $(VIEWS_COMPARE_BAD)/$$case/table.status; } & \
	done; \
	wait
	for case in point slope; do \
		test "$$(cat $(VIEWS_COMPARE_BAD)/$$case/table.status)" = 1 || exit 1; \
	done
	awk '/^=====/ {rule++; next} rule == 1' $(VIEWS_COMPARE)/table_SS.txt | grep -v "^chain_return " \
		> $(VIEWS_COMPARE_BAD)/point/good_rows.txt
	awk '/^=====/ {rule++; next} rule == 1' $(VIEWS_COMPARE_BAD)/point/table.txt > $(VIEWS_COMPARE_BAD)/point/rows.txt
	grep -v "^chain_return " $(VIEWS_COMPARE_BAD)/point/rows.txt | cmp - $(VIEWS_COMPARE_BAD)/point/good_rows.txt
	grep "^chain_return  *core_clk " $(VIEWS_COMPARE_BAD)/point/rows.txt | awk '{ exit !($$4 > 1) }'
	grep "chain_return at core_clk, setup: most better at chain_return\[0\] at point d3_c3," \
		$(VIEWS_COMPARE_BAD)/point/table.txt
	grep "^FAIL: SS buf_16ff .* clock to output, late .* model better by" $(VIEWS_COMPARE_BAD)/slope/table.log
	grep -v "max_capacitance" $(VIEWS)/lbist_ctrl_SS_late.lib > $(VIEWS_COMPARE_BAD)/no_max_capacitance_SS.lib
	tclsh flow/scripts/views_range_check.tcl $(VIEWS_COMPARE_BAD)/no_max_capacitance_SS.lib \
		> $(VIEWS_COMPARE_BAD)/range.log 2>&1; test $$? -ne 0
	grep "^FAIL: .*: output chain_drive\[[0-9]*\] has no max_capacitance" $(VIEWS_COMPARE_BAD)/range.log
	grep "^views_range_check: 1119 failures" $(VIEWS_COMPARE_BAD)/range.log
	@echo "views-compare-bad: PASS, chain_return $$(grep '^chain_return ' $(VIEWS_COMPARE_BAD)/point/rows.txt \
		| awk '{print $$4}') ps better in setup with one point 15 ps optimistic,\
		$$(grep '^views_compare_table: .* figures outside' $(VIEWS_COMPARE_BAD)/slope/table.log) with the written slope"

# The table step must fail and write nothing where a point's figures lack
# a port: the SS table points with the chain_drive[0] lines taken out of
# point d2_c5.
views-table-bad:
	test -s $(VIEWS_POINTS)/SS/block_SS_d2_c5.txt
	rm -rf $(VIEWS_POINTS)/bad
	mkdir -p $(VIEWS_POINTS)/bad/SS
	cp $(VIEWS_POINTS)/SS/block_SS_*.txt $(VIEWS_POINTS)/bad/SS/
	grep -v '^chain_drive\[0\] ' $(VIEWS_POINTS)/SS/block_SS_d2_c5.txt > $(VIEWS_POINTS)/bad/SS/block_SS_d2_c5.txt
	tclsh flow/scripts/views_table_model.tcl SS $(VIEWS)/work/model_SS.lib $(VIEWS_POINTS)/bad/SS \
		$(VIEWS_POINTS)/bad/late_SS.lib $(VIEWS_POINTS)/bad/early_SS.lib > $(VIEWS_POINTS)/bad/table.log 2>&1; \
		test $$? -ne 0
	grep "^FAIL: chain_drive\[0\] .* has no block figure at point d2_c5" $(VIEWS_POINTS)/bad/table.log
	test ! -e $(VIEWS_POINTS)/bad/late_SS.lib
	test ! -e $(VIEWS_POINTS)/bad/early_SS.lib
	@echo "views-table-bad: PASS"

# The block's session must fail where an output does not follow the load:
# the first SS table session with COMPARE_FIND_DELAYS=0, which leaves out
# the full delay calculation after each new load. On the layout of the
# clock leaf ECO every output then keeps the figures of the first load, and
# the session must stop at the first point of the second load without
# writing it.
VIEWS_LOAD_BAD = $(VIEWS_POINTS)/load_bad

views-load-bad:
	test -s $(VIEWS)/lbist_ctrl_SS.spef
	rm -rf $(VIEWS_LOAD_BAD)
	mkdir -p $(VIEWS_LOAD_BAD)
	COMPARE_FIND_DELAYS=0 COMPARE_SIDE=block COMPARE_CORNER=SS COMPARE_POINTS=table \
		COMPARE_PART=0/$(words $(VIEWS_PARTS)) COMPARE_DIR=$(VIEWS_LOAD_BAD) $(VIEWS_ENV) $(VIEWS_STA) \
		flow/scripts/views_compare.tcl > $(VIEWS_LOAD_BAD)/points.log 2>&1; test $$? -ne 0
	grep "^FAIL: point d3_c0: .* late rise is .* at 11.52 fF, and .* at 1.44 fF (point d0_c0), so it does not follow" \
		$(VIEWS_LOAD_BAD)/points.log
	grep "^FAIL: point d3_c0: .* outputs do not follow the load from 1.44 fF to 11.52 fF" $(VIEWS_LOAD_BAD)/points.log
	test -s $(VIEWS_LOAD_BAD)/block_SS_d0_c10.txt
	test ! -e $(VIEWS_LOAD_BAD)/block_SS_d3_c0.txt
	@echo "views-load-bad: PASS, $$(grep '^FAIL: point d3_c0: .* outputs do not follow' $(VIEWS_LOAD_BAD)/points.log \
		| sed 's/^FAIL: point d3_c0: //; s/, first .*//')"

# Every committed model of the present layout must carry the range.
views-range-committed:
	for model in $(VIEWS_MODELS); do \
		tclsh flow/scripts/views_range_check.tcl views/lbist_ctrl_$$model.lib || exit 1; \
	done

# The range check must fail on a small hand-written model without
# max_capacitance, and pass on the same model with it.
views-range-bad:
	mkdir -p $(VIEWS_LOGS)/bad
	tclsh flow/scripts/views_range_check.tcl tests/cases/views_bad/range_good.lib
	tclsh flow/scripts/views_range_check.tcl tests/cases/views_bad/no_max_capacitance.lib \
		> $(VIEWS_LOGS)/bad/range_case.log 2>&1; test $$? -ne 0
	grep "^FAIL: tests/cases/views_bad/no_max_capacitance.lib: output data_out has no max_capacitance" \
		$(VIEWS_LOGS)/bad/range_case.log
	@echo "views-range-bad: PASS"

# Abstract in a tile
# The committed abstract is placed in a small top with 21.6 um of routing
# space on every side, and nets to pins of every group on its north, west
# and south edges are routed on M2 to M7, the tile's signal layers. The
# check fails on any marker of the router and on any net whose wire does not
# join all its pins.
ABSTRACT_LEF ?= views/lbist_ctrl.lef
ABSTRACT_ROUTE = $(BUILD)/abstract_route
ABSTRACT_ROUTE_OPENROAD = openroad -no_init -no_splash -exit -threads 2
abstract_route = PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_LEF=$(1) ROUTE_DIR=$(2) \
	$(ABSTRACT_ROUTE_OPENROAD) tests/cases/abstract_route/abstract_route.tcl > $(2).log 2>&1
check_abstract_route = ROUTE_DIR=$(1) $(ABSTRACT_ROUTE_OPENROAD) tests/check_abstract_route.tcl

.PHONY: check-abstract-route check-abstract-route-bad

check-abstract-route: platform
	rm -rf $(ABSTRACT_ROUTE)/clean $(ABSTRACT_ROUTE)/clean.log
	mkdir -p $(ABSTRACT_ROUTE)
	$(call abstract_route,$(ABSTRACT_LEF),$(ABSTRACT_ROUTE)/clean) || { tail -30 $(ABSTRACT_ROUTE)/clean.log; exit 1; }
	grep "^abstract_route: " $(ABSTRACT_ROUTE)/clean.log
	$(call check_abstract_route,$(ABSTRACT_ROUTE)/clean)

# The route must fail on an abstract with chain_return[511] moved 5 um into
# the block, under the obstructions. The check must fail on the routed
# database with one net's wire given to another net and a short added, and
# on that database without its report.
check-abstract-route-bad: platform
	test -s $(ABSTRACT_ROUTE)/clean/abstract_route.odb
	rm -rf $(ABSTRACT_ROUTE)/bad
	mkdir -p $(ABSTRACT_ROUTE)/bad
	sed '/PIN chain_return\[511\]$$/,/END chain_return\[511\]/s/145\.878 \(.*\) 146\.07 ;/140.878 \1 141.07 ;/' \
		$(ABSTRACT_LEF) > $(ABSTRACT_ROUTE)/bad/lbist_ctrl.lef
	! cmp -s $(ABSTRACT_LEF) $(ABSTRACT_ROUTE)/bad/lbist_ctrl.lef
	$(call abstract_route,$(ABSTRACT_ROUTE)/bad/lbist_ctrl.lef,$(ABSTRACT_ROUTE)/bad/pin_inside); test $$? -ne 0
	grep "No access point for block/chain_return\[511\]" $(ABSTRACT_ROUTE)/bad/pin_inside.log
	ROUTE_DIR=$(ABSTRACT_ROUTE)/clean BAD_DIR=$(ABSTRACT_ROUTE)/bad/wire_moved \
		$(ABSTRACT_ROUTE_OPENROAD) tests/cases/abstract_route/routed_bad.tcl > $(ABSTRACT_ROUTE)/bad/wire_moved_make.log 2>&1
	$(call check_abstract_route,$(ABSTRACT_ROUTE)/bad/wire_moved) > $(ABSTRACT_ROUTE)/bad/wire_moved.log 2>&1; test $$? -ne 0
	grep "^FAIL: 1 markers in " $(ABSTRACT_ROUTE)/bad/wire_moved.log
	grep "^FAIL: net block_chain_return\[0\] does not join block/chain_return\[0\]" $(ABSTRACT_ROUTE)/bad/wire_moved.log
	grep "^FAIL: net block_chain_return\[511\] has no wire" $(ABSTRACT_ROUTE)/bad/wire_moved.log
	mkdir -p $(ABSTRACT_ROUTE)/bad/no_report
	cp $(ABSTRACT_ROUTE)/bad/wire_moved/abstract_route.odb $(ABSTRACT_ROUTE)/bad/no_report/
	$(call check_abstract_route,$(ABSTRACT_ROUTE)/bad/no_report) > $(ABSTRACT_ROUTE)/bad/no_report.log 2>&1; test $$? -ne 0
	grep "^FAIL: the router wrote no report" $(ABSTRACT_ROUTE)/bad/no_report.log
