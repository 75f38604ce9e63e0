# Estimator partition
export DESIGN_NAME = nre_estimator

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export VERILOG_FILES = $(RTL_DIR)/nre_pkg.sv \
                       $(sort $(wildcard $(RTL_DIR)/nre_estimator*.sv)) \
                       $(RTL_DIR)/nre_clock_gate.sv
