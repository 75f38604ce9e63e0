# Lane partition
export DESIGN_NAME = nre_lane

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# Mapped to the clock period rather than for the least delay
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth/synth.tcl

export VERILOG_FILES = $(RTL_DIR)/nre_pkg.sv \
                       $(sort $(wildcard $(RTL_DIR)/nre_lane*.sv)) \
                       $(RTL_DIR)/nre_sram_256x128.sv \
                       $(RTL_DIR)/nre_sram_256x64.sv \
                       $(RTL_DIR)/nre_clock_gate.sv

# SRAMs stay macros
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib
