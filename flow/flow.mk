# Flow targets for qcc, included by the top Makefile and run from the project root

FLOW_BUILD   ?= build/flow
FLOW_THREADS ?= 4
FLOW_RTL     ?= $(sort $(wildcard rtl/*.v))
FLOW_VT      := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)
FLOW_ORFS    := $(abspath $(FLOW_BUILD))/orfs
FLOW_SYNTH   := $(FLOW_ORFS)/results/asap7/qcc/base
FLOW_MODES   := func shift capture mbist
FLOW_MAKE    := $(MAKE) -f $(firstword $(MAKEFILE_LIST))

# The platform sets DONT_USE_CELLS with '=', so the list goes on ORFS's command line.
# DFFHQx4 has no scan twin, which leaves the flops on DFFHQN.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

flow_openroad = FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_VT='$(FLOW_VT)' QT_QPA_PLATFORM=offscreen \
    openroad -no_init -exit -threads $(FLOW_THREADS)

.PHONY: synth floorplan scan pdn place ci-flow flow-timing floorplan-check floorplan-check-target floorplan-check-shifted floorplan-check-oversized

# synthesis
synth: $(FLOW_BUILD)/1_synth.v

$(FLOW_BUILD)/1_synth.v: $(FLOW_RTL) flow/config.mk flow/synth_hook.tcl constraints/func.sdc
	mkdir -p $(FLOW_BUILD)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_ORFS) \
	    NUM_CORES=$(FLOW_THREADS) VERILOG_FILES='$(abspath $(FLOW_RTL))' \
	    DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_SYNTH)/1_2_yosys.v
	cp $(FLOW_ORFS)/reports/asap7/qcc/base/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt
	sed '/^ *(\* init = [^*]* \*)$$/d' $(FLOW_SYNTH)/1_2_yosys.v > $@

# cells by unit, from a second synthesis that keeps the hierarchy; the flat netlist that
# the flow places merges logic across units and comes out smaller
.PHONY: unit-size
unit-size: $(FLOW_BUILD)/unit_size.txt

$(FLOW_BUILD)/unit_size.txt: $(FLOW_RTL) flow/config.mk flow/synth_hook.tcl scripts/unit_size.py
	mkdir -p $(FLOW_BUILD)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_ORFS)_units \
	    NUM_CORES=$(FLOW_THREADS) VERILOG_FILES='$(abspath $(FLOW_RTL))' \
	    DONT_USE_CELLS='$(FLOW_DONT_USE)' SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	    $(FLOW_ORFS)_units/results/asap7/qcc/base/1_2_yosys.v
	python3 scripts/unit_size.py $(FLOW_ORFS)_units/reports/asap7/qcc/base/synth_stat.txt > $@

# OpenROAD stages, each from the database of the one before
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/2_scan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
place: $(FLOW_BUILD)/4_place.odb

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/libraries.tcl
	$(flow_openroad) -log $(FLOW_BUILD)/2_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/2_scan.odb: $(FLOW_BUILD)/2_floorplan.odb flow/scan_swap.tcl
	$(flow_openroad) -log $(FLOW_BUILD)/2_scan.log flow/scan_swap.tcl

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/2_scan.odb flow/pdn.tcl
	$(flow_openroad) -log $(FLOW_BUILD)/2_pdn.log flow/pdn.tcl

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/2_pdn.odb flow/place.tcl flow/libraries.tcl $(wildcard constraints/*.sdc)
	$(flow_openroad) -log $(FLOW_BUILD)/4_place.log flow/place.tcl
	$(FLOW_MAKE) flow-timing FLOW_DB=4_place.odb

# slack of every mode on a placed database, with the constraint gate
FLOW_DB ?= 4_place.odb
flow-timing:
	mkdir -p $(FLOW_BUILD)/reports
	for mode in $(FLOW_MODES); do \
	    FLOW_MODE=$$mode FLOW_DB=$(FLOW_DB) $(flow_openroad) \
	        -log $(FLOW_BUILD)/reports/$(basename $(FLOW_DB))_$$mode.rpt flow/timing.tcl || exit 1; \
	done

# CI: the flow through global placement, which is the database that CI's early sign-off
# run reads, then the constraint gate in every mode and the floorplan check.
ci-flow: $(FLOW_BUILD)/3_place.odb
	$(FLOW_MAKE) flow-timing FLOW_DB=3_place.odb
	$(FLOW_MAKE) floorplan-check FLOW_CHECK_DB=3_place.odb

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/2_pdn.odb flow/place.tcl flow/libraries.tcl $(wildcard constraints/*.sdc)
	FLOW_STOP=global $(flow_openroad) -log $(FLOW_BUILD)/3_place.log flow/place.tcl
	cp $(FLOW_BUILD)/3_global.odb $@

FLOW_CHECK_DB ?= 3_place.odb
FLOW_CHECK_LOG = $(FLOW_BUILD)/floorplan_check_$(basename $(FLOW_CHECK_DB)).log

# The design misses the starting utilization target in the outline fixed at the RTL freeze.
# That item alone may fail, and only while signoff/pending lists it.
floorplan-check: $(FLOW_BUILD)/$(FLOW_CHECK_DB)
	FLOW_DB=$(FLOW_CHECK_DB) $(flow_openroad) scripts/check_floorplan.tcl > $(FLOW_CHECK_LOG) 2>&1 \
	    || { grep -q "check_floorplan: 1 failed" $(FLOW_CHECK_LOG) \
	         && grep -q "^FAIL  starting utilization" $(FLOW_CHECK_LOG) \
	         && grep -q "^floorplan-utilization " signoff/pending; } \
	    || { cat $(FLOW_CHECK_LOG); exit 1; }
	cat $(FLOW_CHECK_LOG)
	if grep -q "^FAIL" $(FLOW_CHECK_LOG); then echo "floorplan check: starting utilization missed, listed in signoff/pending"; fi

# With the core raised to the target utilization, every item must pass.
floorplan-check-target: $(FLOW_BUILD)/$(FLOW_CHECK_DB)
	FLOW_DB=$(FLOW_CHECK_DB) FLOW_CASE=tests/cases/core_at_target.tcl $(flow_openroad) \
	    scripts/check_floorplan.tcl > $(FLOW_BUILD)/floorplan_check_target.log 2>&1 \
	    || { cat $(FLOW_BUILD)/floorplan_check_target.log; exit 1; }
	grep "ok    starting utilization 53.0%" $(FLOW_BUILD)/floorplan_check_target.log

# The shifted macro moves u_way1 by 12 nm, off its M4 tracks, in the core at the target
# utilization. The check must fail, and on that item, not on a crash or another item.
floorplan-check-shifted: $(FLOW_BUILD)/$(FLOW_CHECK_DB)
	FLOW_DB=$(FLOW_CHECK_DB) FLOW_CASE="tests/cases/core_at_target.tcl tests/cases/shifted_macro.tcl" \
	    $(flow_openroad) scripts/check_floorplan.tcl > $(FLOW_BUILD)/floorplan_check_shifted.log 2>&1; test $$? -ne 0
	grep "FAIL  u_way1.u_ram signal pins on M4 tracks" $(FLOW_BUILD)/floorplan_check_shifted.log
	grep "check_floorplan: 1 failed" $(FLOW_BUILD)/floorplan_check_shifted.log

# The oversized core is 20 um taller, below the target. The check must fail on the
# starting utilization alone.
floorplan-check-oversized: $(FLOW_BUILD)/$(FLOW_CHECK_DB)
	FLOW_DB=$(FLOW_CHECK_DB) FLOW_CASE=tests/cases/oversized_core.tcl $(flow_openroad) \
	    scripts/check_floorplan.tcl > $(FLOW_BUILD)/floorplan_check_oversized.log 2>&1; test $$? -ne 0
	grep "FAIL  starting utilization 4" $(FLOW_BUILD)/floorplan_check_oversized.log
	grep "check_floorplan: 1 failed" $(FLOW_BUILD)/floorplan_check_oversized.log

# Stages after placement run on eight threads. Repair and routing depend on the thread
# count, so it is fixed here rather than taken from the machine.
FLOW_BACKEND_THREADS := 8
backend_openroad = FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_VT='$(FLOW_VT)' QT_QPA_PLATFORM=offscreen \
    openroad -no_init -exit -threads $(FLOW_BACKEND_THREADS)

.PHONY: stitch cts global-route route gds flow-timing-built

stitch: $(FLOW_BUILD)/4_stitch.odb
cts: $(FLOW_BUILD)/5_cts.odb
global-route: $(FLOW_BUILD)/5_global_route.odb
route: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/4_stitch.odb: $(FLOW_BUILD)/4_place.odb flow/scan_stitch.tcl
	$(backend_openroad) -log $(FLOW_BUILD)/4_stitch.log flow/scan_stitch.tcl

$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/4_stitch.odb flow/cts.tcl flow/port_hold.tcl flow/scan_order.tcl flow/hold_groups.tcl $(wildcard constraints/*.sdc)
	$(backend_openroad) -log $(FLOW_BUILD)/5_cts.log flow/cts.tcl
	$(FLOW_MAKE) flow-timing-built FLOW_DB=5_cts.odb

$(FLOW_BUILD)/5_global_route.odb: $(FLOW_BUILD)/5_cts.odb flow/global_route.tcl flow/port_hold.tcl
	$(backend_openroad) -log $(FLOW_BUILD)/5_global_route.log flow/global_route.tcl

# Detailed routing runs on 14 threads, fixed for the same reason.
FLOW_ROUTE_THREADS := 14
route_openroad = FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_VT='$(FLOW_VT)' QT_QPA_PLATFORM=offscreen \
    openroad -no_init -exit -threads $(FLOW_ROUTE_THREADS)

$(FLOW_BUILD)/6_route.odb: $(FLOW_BUILD)/5_global_route.odb flow/route.tcl
	$(route_openroad) -log $(FLOW_BUILD)/6_route.log flow/route.tcl

# Timing ECO on the routed database: the paths left after routing are repaired on
# extracted wires and only the touched nets are routed again.
$(FLOW_BUILD)/6_eco.odb: $(FLOW_BUILD)/6_route.odb flow/eco.tcl flow/port_hold.tcl
	$(route_openroad) -log $(FLOW_BUILD)/6_eco.log flow/eco.tcl

# Slew ECO: a driver whose routed net is over the kit's slew limit takes a stronger cell,
# which is placed with every other cell locked, and its nets are routed again.
$(FLOW_BUILD)/6_slew.odb: $(FLOW_BUILD)/6_eco.odb flow/eco_slew.tcl
	$(route_openroad) -log $(FLOW_BUILD)/6_slew.log flow/eco_slew.tcl

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_slew.odb flow/final.tcl
	$(backend_openroad) -log $(FLOW_BUILD)/6_final.log flow/final.tcl
	$(FLOW_MAKE) flow-timing-built FLOW_DB=6_final.odb

$(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.odb
	test -f $@

# slack of every mode with the clock trees propagated
flow-timing-built:
	mkdir -p $(FLOW_BUILD)/reports
	for mode in $(FLOW_MODES); do \
	    FLOW_MODE=$$mode FLOW_DB=$(FLOW_DB) $(flow_openroad) \
	        -log $(FLOW_BUILD)/reports/$(basename $(FLOW_DB))_$$mode.rpt flow/timing_built.tcl || exit 1; \
	done

# GDS
# The technology file is written next to the DEF, because KLayout reads the LEF paths in
# a .lyt from the DEF's folder and drops every via without them. The fakeram macros have
# no layout in the kit and stay empty cells.
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_GDS_CELLS := $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLOW_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_128x64,$(FLOW_PLATFORM)/lef/$(macro).lef)

gds: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	    --output $(FLOW_BUILD)/6_final.lyt --lef-files $(FLOW_LEFS) --reference-dir $(abspath $(FLOW_BUILD))
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=qcc \
	    -rd in_def=$(abspath $(FLOW_BUILD))/6_final.def -rd in_files="$(FLOW_GDS_CELLS)" \
	    -rd seal_file="" -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(FLOW_BUILD))/6_final.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_BUILD)/6_gds.log; \
	    test $${PIPESTATUS[0]} -eq 0

# hold buffers by the endpoints they serve, on any saved stage
FLOW_HOLD_DB ?= 6_final.odb
.PHONY: hold-groups
hold-groups:
	FLOW_DB=$(FLOW_HOLD_DB) $(flow_openroad) scripts/hold_groups.tcl
