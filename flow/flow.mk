# Flow stages, included by the top-level Makefile

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR := $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

.PHONY: FORCE synth-pdu_group synth-dupion_pdu

# Content stamps
# $(call content_stamp,STAMP,FILES,SETTINGS) writes a rule for STAMP that
# holds the sha256 of FILES (names and contents) and of SETTINGS. The stamp is
# checked on every run but rewritten only when that sum changes, so a stage
# that depends on it reruns when its inputs change and not when they are
# merely touched. A missing input fails the stamp.
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@{ printf '%s\n' $$(call stamp_quote,$(3)) && sha256sum $(2); } > $$@.list
	@sha256sum < $$@.list > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$@: inputs changed"; fi
endef
stamp_quote = '$(subst ','\'',$(1))'

# Synthesis
# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin, so flops must map to DFFHQN, which the scan
# stage swaps for SDFH. RVT is read only for the instantiated clock gates and
# the ports' driving cell, so the mapper is kept off it.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

# The top's netlist holds pdu_group as a black box, which has no LEF until the
# partition is hardened, so its ORFS run stops before the database is written.
SYNTH_GOAL_pdu_group = synth
SYNTH_GOAL_dupion_pdu = $(BUILD_DIR)/dupion_pdu/orfs/results/asap7/dupion_pdu/base/1_2_yosys.v
SYNTH_TOOLS = $(shell yosys -V 2>&1 | head -1) $(shell openroad -version 2>&1 | tail -1)
SYNTH_RTL_pdu_group = $(wildcard $(PROJECT_DIR)/rtl/common/*.sv $(PROJECT_DIR)/rtl/group/*.sv)
SYNTH_RTL_dupion_pdu = $(wildcard $(PROJECT_DIR)/rtl/*/*.sv)

# $(call synth_stage,LEVEL)
synth_inputs = $(SYNTH_RTL_$(1)) $(PROJECT_DIR)/constraints/$(1).sdc \
	$(FLOW_DIR)/synth/$(1).mk $(FLOW_DIR)/synth/common.mk $(wildcard $(FLOW_DIR)/synth/*.tcl) \
	$(FLOW_DIR)/flow.mk
synth_settings = $(FLOW_HOME) $(SYNTH_DONT_USE) $(SYNTH_TOOLS)

define synth_stage
$(call content_stamp,$(BUILD_DIR)/$(1)/synth.stamp,$(call synth_inputs,$(1)),$(synth_settings))

$(BUILD_DIR)/$(1)/1_synth.v: $(BUILD_DIR)/$(1)/synth.stamp
	rm -rf $(BUILD_DIR)/$(1)/orfs
	mkdir -p $(BUILD_DIR)/$(1)/orfs
	$(MAKE) -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(FLOW_DIR)/synth/$(1).mk \
		WORK_HOME=$(BUILD_DIR)/$(1)/orfs \
		NUM_CORES=$(NUM_CORES) \
		DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
		$(SYNTH_GOAL_$(1)) > $(BUILD_DIR)/$(1)/orfs/make.log 2>&1 \
		|| { tail -30 $(BUILD_DIR)/$(1)/orfs/make.log; exit 1; }
	cp $(PROJECT_DIR)/constraints/$(1).sdc $(BUILD_DIR)/$(1)/1_synth.sdc
	cp $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@.tmp
	mv $$@.tmp $$@

synth-$(1): $(BUILD_DIR)/$(1)/1_synth.v
endef

$(eval $(call synth_stage,pdu_group))
$(eval $(call synth_stage,dupion_pdu))
