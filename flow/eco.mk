# ECO rounds on routed databases: the top's repair round, and the kit update from the frozen final databases, after backend.mk

.PHONY: eco-dupion_pdu eco-kit eco-kit-pdu_group finish-kit-pdu_group eco-kit-dupion_pdu views-kit-pdu_group

ECO_SCRIPTS := $(FLOW_DIR)/common/eco.tcl $(FLOW_DIR)/eco.mk

# Top repair round
# The repair round on the routed top writes 5_3_eco.odb, routed again from
# its guides when the repair edited anything, and stops on setup or hold
# misses or on a partition clocked more than 40 ps late. Router markers are
# reported and left to sign-off's routing check, as after the route stage.
$(eval $(call content_stamp,$(TOP_DIR)/eco.stamp,$(TOP_BACKEND_SCRIPTS) $(ECO_SCRIPTS) $(FLOW_DIR)/dupion_pdu/eco.tcl,$(FLOW_HOME) $(OPENROAD_TOOL)))

$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/eco.stamp $(TOP_DIR)/5_route.odb $(TOP_VIEWS) $(VIEW_DIR)/pdu_group_typical.lib
	mkdir -p $(TOP_DIR)/logs
	$(call top_openroad,eco.tcl,5_3_eco)

eco-dupion_pdu: $(TOP_DIR)/5_3_eco.odb

# Kit update
# A build of its own under build/eco, from each level's frozen final
# database. The frozen databases are read, never made: their contents go
# into the stamps, so that no rule of the frozen design runs.
KIT_DIR := $(BUILD_DIR)/eco/kit
KIT_GROUP_DIR := $(BUILD_DIR)/eco/pdu_group
KIT_TOP_DIR := $(BUILD_DIR)/eco/dupion_pdu
KIT_VIEW_DIR := $(KIT_GROUP_DIR)/views
FROZEN_GROUP_DB ?= $(GROUP_DIR)/6_final.odb
FROZEN_TOP_DB ?= $(TOP_DIR)/6_final.odb
KIT_FILES := $(KIT_DIR)/dont_use.tcl $(KIT_DIR)/banned_cells.txt $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules
KIT_SOURCES := $(PROJECT_DIR)/scripts/kit_update.py $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_*)

$(eval $(call content_stamp,$(KIT_DIR)/kit.stamp,$(KIT_SOURCES),$(FLOW_HOME)))

$(KIT_DIR)/dont_use.tcl: $(KIT_DIR)/kit.stamp
	python3 $(PROJECT_DIR)/scripts/kit_update.py --platform $(FLOW_HOME)/platforms/asap7 --out $(KIT_DIR) \
		> $(KIT_DIR)/kit_update.log 2>&1 || { tail -20 $(KIT_DIR)/kit_update.log; exit 1; }

$(KIT_DIR)/banned_cells.txt $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules: $(KIT_DIR)/dont_use.tcl

# $(call kit_openroad,LEVEL,ENV)
kit_openroad = $(2) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(NUM_CORES) \
	-log $(BUILD_DIR)/eco/$(1)/logs/5_3_eco.log $(FLOW_DIR)/$(1)/kit_eco.tcl > $(BUILD_DIR)/eco/$(1)/logs/5_3_eco.out 2>&1 \
	|| { rm -f $@; tail -30 $(BUILD_DIR)/eco/$(1)/logs/5_3_eco.out; exit 1; }

# $(call count_banned,DB,REPORT)
# The count exits non-zero while any banned instance remains. Before the
# swap that is the expected answer, so only a count that could not run
# fails there; after it, the count must pass.
count_banned = cd $(PROJECT_DIR) && openroad -python -exit scripts/count_banned.py --db $(1) \
	--banned $(KIT_DIR)/banned_cells.txt > $(2) 2>&1
banned_counted = grep -q '^count_banned [^:]*: FAIL ([0-9]* banned instances' $(1)

KIT_GROUP_ENV = OUT_DIR=$(KIT_GROUP_DIR) IN_DB=$(FROZEN_GROUP_DB) KIT_DIR=$(KIT_DIR) \
	SDC=$(PROJECT_DIR)/constraints/pdu_group.sdc
KIT_TOP_ENV = OUT_DIR=$(KIT_TOP_DIR) IN_DB=$(FROZEN_TOP_DB) KIT_DIR=$(KIT_DIR) VIEW_DIR=$(KIT_VIEW_DIR) \
	SDC=$(PROJECT_DIR)/constraints/dupion_pdu.sdc

$(eval $(call content_stamp,$(KIT_GROUP_DIR)/kit_eco.stamp,$(BACKEND_SCRIPTS) $(ECO_SCRIPTS) $(FLOW_DIR)/pdu_group/kit_eco.tcl $(FROZEN_GROUP_DB),$(FLOW_HOME) $(GROUP_OPENROAD)))
$(eval $(call content_stamp,$(KIT_TOP_DIR)/kit_eco.stamp,$(TOP_BACKEND_SCRIPTS) $(ECO_SCRIPTS) $(FLOW_DIR)/dupion_pdu/kit_eco.tcl $(FROZEN_TOP_DB),$(FLOW_HOME) $(OPENROAD_TOOL)))

$(KIT_GROUP_DIR)/5_3_eco.odb: $(KIT_GROUP_DIR)/kit_eco.stamp $(KIT_FILES)
	mkdir -p $(KIT_GROUP_DIR)/logs $(KIT_GROUP_DIR)/reports
	$(call count_banned,$(FROZEN_GROUP_DB),$(KIT_GROUP_DIR)/reports/banned_before.txt) \
		|| $(call banned_counted,$(KIT_GROUP_DIR)/reports/banned_before.txt) \
		|| { cat $(KIT_GROUP_DIR)/reports/banned_before.txt; exit 1; }
	$(call kit_openroad,pdu_group,$(KIT_GROUP_ENV))
	$(call count_banned,$@,$(KIT_GROUP_DIR)/reports/banned_after.txt) \
		|| { rm -f $@; cat $(KIT_GROUP_DIR)/reports/banned_after.txt; exit 1; }

# Finish of the kit update's partition with the frozen build's finishing
# script: database, DEF, netlist, GDS and picture
$(KIT_GROUP_DIR)/6_final.odb: $(GROUP_DIR)/finish.stamp $(KIT_GROUP_DIR)/5_3_eco.odb
	mkdir -p $(KIT_GROUP_DIR)/logs
	rm -f $(KIT_GROUP_DIR)/6_final.gds
	OUT_DIR=$(KIT_GROUP_DIR) SDC=$(PROJECT_DIR)/constraints/pdu_group.sdc QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -threads $(NUM_CORES) -log $(KIT_GROUP_DIR)/logs/6_final.log \
		$(FLOW_DIR)/pdu_group/finish.tcl > $(KIT_GROUP_DIR)/logs/6_final.out 2>&1 \
		|| { rm -f $@; tail -30 $(KIT_GROUP_DIR)/logs/6_final.out; exit 1; }

finish-kit-pdu_group: $(KIT_GROUP_DIR)/6_final.odb

# Partition views of the kit update, as in stages.mk, from its 5_3_eco.odb
# and the SPEF that the kit update extracted with the raised rules beside it
$(eval $(call content_stamp,$(KIT_VIEW_DIR)/views.stamp,$(VIEW_SCRIPTS),$(FLOW_HOME) $(OPENROAD_TOOL)))

$(KIT_VIEW_DIR)/pdu_group.lef: $(KIT_VIEW_DIR)/views.stamp $(KIT_GROUP_DIR)/5_3_eco.odb
	mkdir -p $(KIT_VIEW_DIR)
	grep -v '^[[:space:]]*set_driving_cell' $(PROJECT_DIR)/constraints/pdu_group.sdc > $(KIT_VIEW_DIR)/pdu_group.sdc
	for corner in $(VIEW_CORNERS); do \
		CORNER=$$corner VIEW_DIR=$(KIT_VIEW_DIR) ODB=$(KIT_GROUP_DIR)/5_3_eco.odb VIEW_SDC=$(KIT_VIEW_DIR)/pdu_group.sdc \
		openroad -exit -no_init -threads $(NUM_CORES) -log $(KIT_VIEW_DIR)/$$corner.log \
			$(FLOW_DIR)/common/views.tcl > /dev/null 2>&1 \
			|| { tail -20 $(KIT_VIEW_DIR)/$$corner.log; exit 1; }; \
	done
	touch $@

KIT_VIEWS := $(KIT_VIEW_DIR)/pdu_group.lef $(foreach corner,$(VIEW_CORNERS),$(KIT_VIEW_DIR)/pdu_group_$(corner).lib)
$(filter %.lib,$(KIT_VIEWS)): $(KIT_VIEW_DIR)/pdu_group.lef

$(KIT_TOP_DIR)/5_3_eco.odb: $(KIT_TOP_DIR)/kit_eco.stamp $(KIT_FILES) $(KIT_VIEWS)
	mkdir -p $(KIT_TOP_DIR)/logs $(KIT_TOP_DIR)/reports
	$(call count_banned,$(FROZEN_TOP_DB),$(KIT_TOP_DIR)/reports/banned_before.txt) \
		|| $(call banned_counted,$(KIT_TOP_DIR)/reports/banned_before.txt) \
		|| { cat $(KIT_TOP_DIR)/reports/banned_before.txt; exit 1; }
	$(call kit_openroad,dupion_pdu,$(KIT_TOP_ENV))
	$(call count_banned,$@,$(KIT_TOP_DIR)/reports/banned_after.txt) \
		|| { rm -f $@; cat $(KIT_TOP_DIR)/reports/banned_after.txt; exit 1; }

eco-kit-pdu_group: $(KIT_GROUP_DIR)/5_3_eco.odb
views-kit-pdu_group: $(KIT_VIEW_DIR)/pdu_group.lef
eco-kit-dupion_pdu: $(KIT_TOP_DIR)/5_3_eco.odb
eco-kit: eco-kit-pdu_group eco-kit-dupion_pdu
