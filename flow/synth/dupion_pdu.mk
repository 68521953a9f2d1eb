# Synthesis of the top level, with pdu_group as a black box
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = dupion_pdu
export DESIGN_NICKNAME = dupion_pdu

# Sources
# The partition is hardened on its own and read later through its LEF and
# Liberty views, so only its port list is kept here. Its units are still
# read, because the front end elaborates a black box's body.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/common/pdu_pkg.sv \
	$(sort $(filter-out %/pdu_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
	$(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)) \
	$(sort $(wildcard $(PROJECT_DIR)/rtl/group/*.sv))
export SYNTH_BLACKBOXES = pdu_group
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth/partition_black_box.tcl
export SDC_FILE = $(PROJECT_DIR)/constraints/dupion_pdu.sdc
export SYNTH_HDL_FRONTEND = slang

include $(PROJECT_DIR)/flow/synth/common.mk

# Macros
# The header SRAM's view is read only so that the partition's body
# elaborates. No instance of it is left in this netlist.
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
