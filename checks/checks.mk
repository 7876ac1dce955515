# Project checks on the final design, and each one failing on its bad input

CHECKS_DB ?= $(HANDOFF)/6_final.odb
CHECKS_NETLIST ?= $(HANDOFF)/6_final.v
CHECKS_PIN_ORDER ?= flow/pin_order.txt
CHECKS_RTL ?= $(SEED_FLUSH_SRC)/rtl
CHECKS_WORK := $(BUILD)/checks
CHECKS_BAD := $(CHECKS_WORK)/bad
CHECKS_OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# Commands
check_vt_mix = VT_NETLIST=$(1) VT_DB=$(2) $(CHECKS_OPENROAD) checks/vt_mix.tcl
check_reset_x = FLOW_HOME=$(FLOW_HOME) checks/reset_x.sh $(1) $(2)
check_reset_domain = FLOW_HOME=$(FLOW_HOME) tclsh checks/reset_domain.tcl $(1) $(2)
check_scan_shift = FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) checks/scan_shift.sh $(1) $(2) $(3)
check_final_layout = LAYOUT_DB=$(1) PIN_ORDER=$(2) $(CHECKS_OPENROAD) checks/final_layout.tcl
write_netlist = NETLIST_DB=$(1) NETLIST_OUT=$(2) $(CHECKS_OPENROAD) checks/write_netlist.tcl

.PHONY: checks checks-bad check-vt-mix check-reset-x check-reset-domain check-reset-domain-bad check-scan-shift check-final-layout

# A netlist of an earlier stage, for a check before the final database exists
# (CHECKS_NETLIST=$(BUILD)/checks/3_place.v CHECKS_DB=$(RESULTS)/3_place.odb)
$(CHECKS_WORK)/%.v: $(RESULTS)/%.odb
	$(call write_netlist,$<,$@)

# Every check runs, and the target fails if any of them failed.
checks: port-close-src $(filter $(CHECKS_WORK)/%,$(CHECKS_NETLIST))
	@failed=""; \
	echo "== Vt mix of $(CHECKS_NETLIST)"; \
	$(call check_vt_mix,$(CHECKS_NETLIST),$(CHECKS_DB)) || failed="$$failed vt_mix"; \
	echo "== Reset of $(CHECKS_RTL) in four states"; \
	$(call check_reset_x,$(CHECKS_WORK)/reset_x,$(CHECKS_RTL)) || failed="$$failed reset_x"; \
	echo "== Reset domains of $(CHECKS_RTL)"; \
	$(call check_reset_domain,$(CHECKS_WORK)/reset_domain,$(CHECKS_RTL)) || failed="$$failed reset_domain"; \
	echo "== Scan shift through every chain of $(CHECKS_NETLIST)"; \
	$(call check_scan_shift,$(CHECKS_WORK)/scan_shift,$(CHECKS_NETLIST),$(CHECKS_DB)) || failed="$$failed scan_shift"; \
	echo "== Utilization, pins and signal layers of $(CHECKS_DB)"; \
	$(call check_final_layout,$(CHECKS_DB),$(CHECKS_PIN_ORDER)) || failed="$$failed final_layout"; \
	if [ -n "$$failed" ]; then echo "checks: FAIL:$$failed"; exit 1; fi; \
	echo "checks: PASS"

check-vt-mix: $(filter $(CHECKS_WORK)/%,$(CHECKS_NETLIST))
	$(call check_vt_mix,$(CHECKS_NETLIST),$(CHECKS_DB))

check-reset-x: port-close-src
	$(call check_reset_x,$(CHECKS_WORK)/reset_x,$(CHECKS_RTL))

check-reset-domain: port-close-src
	$(call check_reset_domain,$(CHECKS_WORK)/reset_domain,$(CHECKS_RTL))

# The reset-domain check needs only the RTL, so its bad inputs also run in CI:
# the frozen RTL, whose fabric pin gates take the cleared synchronizer output,
# and a copy of it whose receive FIFO also opens on that output.
check-reset-domain-bad:
	mkdir -p $(CHECKS_BAD)
	$(call check_reset_domain,$(CHECKS_BAD)/reset_domain_frozen,rtl) > $(CHECKS_BAD)/reset_domain_frozen.log 2>&1; test $$? -ne 0
	grep "^FAIL: fabric_rst_n reaches output fabric_rx_ready through u_reset_control.u_fabric_port_reset.released" \
		$(CHECKS_BAD)/reset_domain_frozen.log
	grep "^FAIL: fabric_rst_n reaches output fabric_tx_valid through u_reset_control.u_fabric_port_reset.released" \
		$(CHECKS_BAD)/reset_domain_frozen.log
	rm -rf $(CHECKS_BAD)/reset_domain_rtl
	mkdir -p $(CHECKS_BAD)/reset_domain_rtl
	cp rtl/*.sv rtl/*.svh $(CHECKS_BAD)/reset_domain_rtl/
	patch -s -d $(CHECKS_BAD)/reset_domain_rtl -p1 < tests/cases/reset_domain_bad.patch
	$(call check_reset_domain,$(CHECKS_BAD)/reset_domain,$(CHECKS_BAD)/reset_domain_rtl) > $(CHECKS_BAD)/reset_domain.log 2>&1; test $$? -ne 0
	grep "^FAIL: fabric_rst_n reaches u_rx_fifo.write_binary D through u_reset_control.u_fabric_port_reset.released" $(CHECKS_BAD)/reset_domain.log
	grep "^FAIL: fabric_rst_n reaches u_rx_fifo.storage WR_EN through u_reset_control.u_fabric_port_reset.released" $(CHECKS_BAD)/reset_domain.log

check-scan-shift: $(filter $(CHECKS_WORK)/%,$(CHECKS_NETLIST))
	$(call check_scan_shift,$(CHECKS_WORK)/scan_shift,$(CHECKS_NETLIST),$(CHECKS_DB))

check-final-layout:
	$(call check_final_layout,$(CHECKS_DB),$(CHECKS_PIN_ORDER))

# Each check must fail on its bad input, and for the stated reason. The bad
# inputs are made from the checked database, or from a copy of the RTL.
checks-bad: port-close-src
	rm -rf $(CHECKS_BAD)
	mkdir -p $(CHECKS_BAD)

	# Vt mix: three SLVT buffers, and LVT for every other logic cell that has a twin
	BAD_SOURCE_DB=$(CHECKS_DB) BAD_DB=$(CHECKS_BAD)/vt_mix.odb FLOW_HOME=$(FLOW_HOME) \
		$(CHECKS_OPENROAD) tests/cases/vt_mix_bad.tcl > $(CHECKS_BAD)/vt_mix_make.log 2>&1
	$(call write_netlist,$(CHECKS_BAD)/vt_mix.odb,$(CHECKS_BAD)/vt_mix.v) >> $(CHECKS_BAD)/vt_mix_make.log 2>&1
	$(call check_vt_mix,$(CHECKS_BAD)/vt_mix.v,$(CHECKS_BAD)/vt_mix.odb) > $(CHECKS_BAD)/vt_mix.log 2>&1; test $$? -ne 0
	grep "^FAIL: 3 SLVT instances" $(CHECKS_BAD)/vt_mix.log
	grep "^FAIL: RVT share .* is below 30%" $(CHECKS_BAD)/vt_mix.log

	# Reset: the transmit port's last flag without its reset
	mkdir -p $(CHECKS_BAD)/reset_x_rtl
	cp $(CHECKS_RTL)/*.sv $(CHECKS_RTL)/*.svh $(CHECKS_BAD)/reset_x_rtl/
	patch -s -d $(CHECKS_BAD)/reset_x_rtl -p1 < tests/cases/reset_x_tx_last.patch
	$(call check_reset_x,$(CHECKS_BAD)/reset_x,$(CHECKS_BAD)/reset_x_rtl) > $(CHECKS_BAD)/reset_x.log 2>&1; test $$? -ne 0
	grep "^FAIL: fabric_tx_last is X or Z" $(CHECKS_BAD)/reset_x.log

	# Reset domains: the receive FIFO's write side opened by the cleared synchronizer output
	$(MAKE) --no-print-directory check-reset-domain-bad BUILD=$(BUILD)

	# Scan shift: one flop's scan enable tied low in chain 3, chain 6 cut
	BAD_SOURCE_DB=$(CHECKS_DB) BAD_DB=$(CHECKS_BAD)/scan_shift.odb \
		$(CHECKS_OPENROAD) tests/cases/scan_shift_bad.tcl > $(CHECKS_BAD)/scan_shift_make.log 2>&1
	$(call write_netlist,$(CHECKS_BAD)/scan_shift.odb,$(CHECKS_BAD)/scan_shift.v) >> $(CHECKS_BAD)/scan_shift_make.log 2>&1
	$(call check_scan_shift,$(CHECKS_BAD)/scan_shift,$(CHECKS_BAD)/scan_shift.v,$(CHECKS_BAD)/scan_shift.odb) \
		> $(CHECKS_BAD)/scan_shift.log 2>&1; test $$? -ne 0
	grep "^FAIL: chain 6 breaks after 9 flops" $(CHECKS_BAD)/scan_shift.log
	grep "^FAIL: chain 3 .* wrong bits" $(CHECKS_BAD)/scan_shift.log

	# Final layout: two north pins swapped, a fabric pin on the south edge, a signal wire on M8
	BAD_SOURCE_DB=$(CHECKS_DB) BAD_DB=$(CHECKS_BAD)/final_layout.odb \
		$(CHECKS_OPENROAD) tests/cases/final_layout_bad.tcl > $(CHECKS_BAD)/final_layout_make.log 2>&1
	$(call check_final_layout,$(CHECKS_BAD)/final_layout.odb,$(CHECKS_PIN_ORDER)) > $(CHECKS_BAD)/final_layout.log 2>&1; test $$? -ne 0
	grep "^FAIL: north pin 1402 from the west is chain_return\[700\]" $(CHECKS_BAD)/final_layout.log
	grep "^FAIL: fabric_tx_last is on the south side" $(CHECKS_BAD)/final_layout.log
	grep "^FAIL: signal_on_m8 has a shape on M8" $(CHECKS_BAD)/final_layout.log

	@echo "checks-bad: every check failed on its bad input"
