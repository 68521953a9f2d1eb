# Synthesis of the cluster-group partition
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = pdu_group
export DESIGN_NICKNAME = pdu_group

# Sources
# PDU_PKG lets a trial synthesis read a copy of the package with another
# QUEUE_DEPTH.
PDU_PKG ?= $(PROJECT_DIR)/rtl/common/pdu_pkg.sv
export VERILOG_FILES = $(PDU_PKG) \
	$(sort $(filter-out %/pdu_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
	$(sort $(wildcard $(PROJECT_DIR)/rtl/group/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/pdu_group.sdc
export SYNTH_HDL_FRONTEND = slang

include $(PROJECT_DIR)/flow/synth/common.mk

# Macros
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
