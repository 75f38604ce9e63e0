# ORFS synthesis settings shared by the three levels

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_DIR     := $(PROJECT_DIR)/rtl
KIT_DIR     := $(FLOW_HOME)/platforms/asap7

export PLATFORM           = asap7
export SYNTH_HDL_FRONTEND = slang
export WORK_HOME          = $(PROJECT_DIR)/build/synth/$(DESIGN_NAME)

# Corner and threshold voltages
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Every flop is mapped from the LVT library, so registers and the clock tree stay LVT.
export DFF_LIB_FILE = $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Mapping
# The kit's adder map (FAx1, HAxp5) and the ABC pass inside synth are too slow for
# 1.111 ns at this size, so both are left out and ABC maps the whole netlist once.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# ABC script of the partitions, which flow/synth/synth.tcl runs
export SYNTH_ABC_SCRIPT = $(PROJECT_DIR)/flow/synth/abc_target.script

export SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).func.sdc
