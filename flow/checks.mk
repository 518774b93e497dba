# Project checks that the sign-off command does not make, run by make signoff

FLOW_BUILD   ?= build/flow
CHECKS_BUILD ?= build/checks
CHECK_VT_DB     ?= 6_final.odb
CHECK_CHAINS_DB ?= 6_final.odb

checks_openroad = FLOW_BUILD=$(abspath $(FLOW_BUILD)) QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 2

.PHONY: checks check-four-state check-four-state-bad check-vt check-vt-bad check-chains check-chains-bad \
        check-scan-shift check-scan-shift-bad check-floorplan-final

checks: check-four-state check-four-state-bad check-vt check-vt-bad check-chains check-chains-bad \
        check-scan-shift check-scan-shift-bad check-floorplan-final

# floorplan, utilization and layer targets on the routed database
check-floorplan-final: $(FLOW_BUILD)/6_final.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) floorplan-check FLOW_CHECK_DB=6_final.odb

# four-state simulation through reset
check-four-state:
	FOUR_STATE_BUILD=$(CHECKS_BUILD)/four_state scripts/four_state.sh

# Without its reset the write-back result stage leaves dma_wb_valid unknown. The check
# must fail, and name that output.
check-four-state-bad:
	mkdir -p $(CHECKS_BUILD)
	FOUR_STATE_BUILD=$(CHECKS_BUILD)/four_state_bad scripts/four_state.sh tests/cases/writeback_no_reset.patch \
	    > $(CHECKS_BUILD)/four_state_bad.log 2>&1; test $$? -ne 0
	grep "four_state: dma_wb_valid unknown from" $(CHECKS_BUILD)/four_state_bad.log
	grep "four_state: FAIL, .* control outputs unknown after reset:.* dma_wb_valid" $(CHECKS_BUILD)/four_state_bad.log

# threshold mix
check-vt: $(FLOW_BUILD)/$(CHECK_VT_DB)
	FLOW_DB=$(CHECK_VT_DB) $(checks_openroad) scripts/check_vt.tcl

# The case moves cells to SLVT until they are 40% of the count.
check-vt-bad: $(FLOW_BUILD)/$(CHECK_VT_DB)
	mkdir -p $(CHECKS_BUILD)
	FLOW_DB=$(CHECK_VT_DB) FLOW_CASE=tests/cases/slvt_swap.tcl $(checks_openroad) scripts/check_vt.tcl \
	    > $(CHECKS_BUILD)/check_vt_bad.log 2>&1; test $$? -ne 0
	grep "check_vt: FAIL, SLVT is 40.0% of" $(CHECKS_BUILD)/check_vt_bad.log

# scan chains
check-chains: $(FLOW_BUILD)/$(CHECK_CHAINS_DB)
	FLOW_DB=$(CHECK_CHAINS_DB) $(checks_openroad) scripts/check_chains.tcl

# One SI pin is opened, which breaks its chain and leaves the rest of that chain loose.
check-chains-bad: $(FLOW_BUILD)/$(CHECK_CHAINS_DB)
	mkdir -p $(CHECKS_BUILD)
	FLOW_DB=$(CHECK_CHAINS_DB) FLOW_CASE=tests/cases/open_scan_input.tcl $(checks_openroad) scripts/check_chains.tcl \
	    > $(CHECKS_BUILD)/check_chains_bad.log 2>&1; test $$? -ne 0
	grep "check_chains: FAIL  chain [0-9]* broken after [0-9]* flops" $(CHECKS_BUILD)/check_chains_bad.log
	grep "check_chains: FAIL  [0-9]* scan flops on no chain" $(CHECKS_BUILD)/check_chains_bad.log

# scan shift through every chain of the netlist
SCAN_SHIFT_NETLIST ?= $(FLOW_BUILD)/6_final.v

check-scan-shift: $(SCAN_SHIFT_NETLIST)
	SCAN_SHIFT_BUILD=$(CHECKS_BUILD)/scan_shift scripts/scan_shift.sh $(SCAN_SHIFT_NETLIST)

# One scan flop has its SI pin tied low, so its chain shifts a constant. The check must
# fail and name that chain.
check-scan-shift-bad: $(SCAN_SHIFT_NETLIST)
	mkdir -p $(CHECKS_BUILD)/scan_shift_bad
	SCAN_SHIFT_BUILD=$(CHECKS_BUILD)/scan_shift_bad scripts/scan_shift.sh $(SCAN_SHIFT_NETLIST) tests/cases/tied_scan_input.py \
	    > $(CHECKS_BUILD)/scan_shift_bad/check.log 2>&1; test $$? -ne 0
	grep "scan_shift: *[0-9]* *- *- FAIL, stuck at [01]$$" $(CHECKS_BUILD)/scan_shift_bad/check.log
	grep "scan_shift: FAIL, 1 of 16 chains do not shift, chain [0-9]*$$" $(CHECKS_BUILD)/scan_shift_bad/check.log
