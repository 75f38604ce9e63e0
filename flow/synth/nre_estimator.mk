# Estimator partition
export DESIGN_NAME = nre_estimator

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# Mapped to the clock period rather than for the least delay
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth/synth.tcl

export VERILOG_FILES = $(RTL_DIR)/nre_pkg.sv \
                       $(sort $(wildcard $(RTL_DIR)/nre_estimator*.sv)) \
                       $(RTL_DIR)/nre_clock_gate.sv
