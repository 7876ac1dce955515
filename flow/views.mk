# Hand-off views of lbist_ctrl, included by the Makefile

# Hand-off views: GDS, LEF abstract, Liberty and SPEF for each corner, the
# final netlist, the constraints and the north pin order. Each corner has a
# session of its own, so no corner's figures leak into another's model.
VIEWS := $(BUILD)/views

views: eco
	mkdir -p $(VIEWS)
	cp $(FINAL)/6_final.gds $(VIEWS)/lbist_ctrl.gds
	cp $(FINAL)/6_final.v $(VIEWS)/lbist_ctrl.v
	cp flow/constraints/func.sdc flow/constraints/shift.sdc flow/constraints/interfaces.sdc \
		flow/pin_order.txt $(VIEWS)/
	for corner in SS TT FF; do \
		VIEW_CORNER=$$corner RESULTS_DIR=$(FINAL) VIEWS_DIR=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/views.tcl \
		> $(LOGS)/views_$$corner.log 2>&1 || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	ls -l $(VIEWS)

