# Top level, with the partitions as black boxes
export DESIGN_NAME = nre_top

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# slang still resolves the modules inside a black box, so the partitions' whole
# RTL and the SRAMs' Liberty are read, though none of it is synthesized here.
export VERILOG_FILES = $(RTL_DIR)/nre_pkg.sv \
                       $(sort $(filter-out $(RTL_DIR)/nre_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_BLACKBOXES = nre_lane nre_estimator
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib

# ORFS builds a database after synthesis, which needs the partitions' abstracts
export ADDITIONAL_LEFS = $(PROJECT_DIR)/build/nre_lane/nre_lane.lef $(PROJECT_DIR)/build/nre_estimator/nre_estimator.lef

export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth/blackbox_parameters.tcl
