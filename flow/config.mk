# ORFS settings for synthesis of qcc

export DESIGN_NAME     = qcc
export DESIGN_NICKNAME = qcc
export PLATFORM        = asap7

export PROJECT_DIR ?= $(realpath $(dir $(DESIGN_CONFIG))/..)
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE       = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# synthesis at the slow corner
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176

# The stock adder map (FAx1, HAxp5) and the default ABC pass give slow carry chains at
# this size, so adders are left to the generic mapping and ABC runs once, at the end.
# State registers keep the RTL's encoding, so that the proof against the RTL pairs them
# by name.
# Register arrays map one register per row and unreset registers are not folded to
# constants, so that the proof against the RTL pairs every register (flow/synth_hook.tcl).
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_hook.tcl
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm

# The first threshold named gives the flops and clock buffers. SLVT must stay at or
# under 32% of the cells, which the floorplan check holds on the placed design.
export ASAP7_USE_VT = LVT RVT SLVT
