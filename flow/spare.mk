# Spare cells of release 1.1, on the kit update's final databases, after release.mk

.PHONY: spare-pdu_group finish-spare-pdu_group views-spare-pdu_group spare-dupion_pdu finish-spare-dupion_pdu \
	spare handoff-spare

# A build of its own under build/spare. The kit update's final databases are
# read, never made, as the kit update reads the frozen ones: their contents
# go into the stamps, so that no rule of release 1.0 runs from here.
SPARE_GROUP_DIR := $(BUILD_DIR)/spare/pdu_group
SPARE_TOP_DIR := $(BUILD_DIR)/spare/dupion_pdu
SPARE_VIEW_DIR := $(SPARE_GROUP_DIR)/views
KIT_GROUP_DB ?= $(KIT_GROUP_DIR)/6_final.odb
KIT_TOP_DB ?= $(KIT_TOP_DIR)/6_final.odb
SPARE_SCRIPTS := $(FLOW_DIR)/common/spare.tcl $(FLOW_DIR)/common/spare_finish.tcl $(ECO_SCRIPTS) $(FLOW_DIR)/spare.mk

# $(call spare_openroad,LEVEL,ENV)
spare_openroad = $(2) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(NUM_CORES) \
	-log $(BUILD_DIR)/spare/$(1)/logs/5_3_eco.log $(FLOW_DIR)/$(1)/spare.tcl > $(BUILD_DIR)/spare/$(1)/logs/5_3_eco.out 2>&1 \
	|| { rm -f $@; tail -30 $(BUILD_DIR)/spare/$(1)/logs/5_3_eco.out; exit 1; }

SPARE_GROUP_ENV = OUT_DIR=$(SPARE_GROUP_DIR) IN_DB=$(KIT_GROUP_DB) KIT_DIR=$(KIT_DIR) \
	SDC=$(PROJECT_DIR)/constraints/pdu_group.sdc
SPARE_TOP_ENV = OUT_DIR=$(SPARE_TOP_DIR) IN_DB=$(KIT_TOP_DB) KIT_DIR=$(KIT_DIR) VIEW_DIR=$(SPARE_VIEW_DIR) \
	SDC=$(PROJECT_DIR)/constraints/dupion_pdu.sdc

$(eval $(call content_stamp,$(SPARE_GROUP_DIR)/spare.stamp,$(BACKEND_SCRIPTS) $(SPARE_SCRIPTS) \
	$(FLOW_DIR)/pdu_group/spare.tcl $(FLOW_DIR)/pdu_group/spare_settings.tcl $(KIT_GROUP_DB) $(KIT_FILES),$(FLOW_HOME) $(GROUP_OPENROAD)))
$(eval $(call content_stamp,$(SPARE_TOP_DIR)/spare.stamp,$(TOP_BACKEND_SCRIPTS) $(SPARE_SCRIPTS) \
	$(FLOW_DIR)/dupion_pdu/spare.tcl $(FLOW_DIR)/dupion_pdu/spare_settings.tcl $(KIT_TOP_DB) $(KIT_FILES),$(FLOW_HOME) $(OPENROAD_TOOL)))

# Partition
$(SPARE_GROUP_DIR)/5_3_eco.odb: $(SPARE_GROUP_DIR)/spare.stamp
	mkdir -p $(SPARE_GROUP_DIR)/logs
	$(call spare_openroad,pdu_group,$(SPARE_GROUP_ENV))

# The frozen build's finishing script, as for the kit update, with spare
# flops out of its clock tree report (spare_finish.tcl)
$(SPARE_GROUP_DIR)/6_final.odb: $(GROUP_DIR)/finish.stamp $(SPARE_GROUP_DIR)/5_3_eco.odb
	rm -f $(SPARE_GROUP_DIR)/6_final.gds
	LEVEL=pdu_group OUT_DIR=$(SPARE_GROUP_DIR) SDC=$(PROJECT_DIR)/constraints/pdu_group.sdc QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -threads $(NUM_CORES) -log $(SPARE_GROUP_DIR)/logs/6_final.log \
		$(FLOW_DIR)/common/spare_finish.tcl > $(SPARE_GROUP_DIR)/logs/6_final.out 2>&1 \
		|| { rm -f $@; tail -30 $(SPARE_GROUP_DIR)/logs/6_final.out; exit 1; }

# Partition views, as the kit update's, from the spare database and the SPEF
# at the raised capacitance beside it
$(eval $(call content_stamp,$(SPARE_VIEW_DIR)/views.stamp,$(VIEW_SCRIPTS),$(FLOW_HOME) $(OPENROAD_TOOL)))

$(SPARE_VIEW_DIR)/pdu_group.lef: $(SPARE_VIEW_DIR)/views.stamp $(SPARE_GROUP_DIR)/5_3_eco.odb
	mkdir -p $(SPARE_VIEW_DIR)
	grep -v '^[[:space:]]*set_driving_cell' $(PROJECT_DIR)/constraints/pdu_group.sdc > $(SPARE_VIEW_DIR)/pdu_group.sdc
	for corner in $(VIEW_CORNERS); do \
		CORNER=$$corner VIEW_DIR=$(SPARE_VIEW_DIR) ODB=$(SPARE_GROUP_DIR)/5_3_eco.odb VIEW_SDC=$(SPARE_VIEW_DIR)/pdu_group.sdc \
		openroad -exit -no_init -threads $(NUM_CORES) -log $(SPARE_VIEW_DIR)/$$corner.log \
			$(FLOW_DIR)/common/views.tcl > /dev/null 2>&1 \
			|| { tail -20 $(SPARE_VIEW_DIR)/$$corner.log; exit 1; }; \
	done
	touch $@

SPARE_VIEWS := $(SPARE_VIEW_DIR)/pdu_group.lef $(foreach corner,$(VIEW_CORNERS),$(SPARE_VIEW_DIR)/pdu_group_$(corner).lib)
$(filter %.lib,$(SPARE_VIEWS)): $(SPARE_VIEW_DIR)/pdu_group.lef

# Top, against the spare partition's views
$(SPARE_TOP_DIR)/5_3_eco.odb: $(SPARE_TOP_DIR)/spare.stamp $(SPARE_VIEWS)
	mkdir -p $(SPARE_TOP_DIR)/logs
	$(call spare_openroad,dupion_pdu,$(SPARE_TOP_ENV))

# The frozen build's finishing script. It merges the spare partition's GDS
# from the folder beside it.
$(SPARE_TOP_DIR)/6_final.odb: $(TOP_DIR)/finish.stamp $(SPARE_TOP_DIR)/5_3_eco.odb $(SPARE_GROUP_DIR)/6_final.odb $(SPARE_VIEWS)
	rm -f $(SPARE_TOP_DIR)/6_final.gds
	LEVEL=dupion_pdu OUT_DIR=$(SPARE_TOP_DIR) VIEW_DIR=$(SPARE_VIEW_DIR) SDC=$(PROJECT_DIR)/constraints/dupion_pdu.sdc \
		ROUTER_DRC=$(SPARE_TOP_DIR)/reports/spare.drc.rpt \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(NUM_CORES) \
		-log $(SPARE_TOP_DIR)/logs/6_final.log $(FLOW_DIR)/common/spare_finish.tcl > $(SPARE_TOP_DIR)/logs/6_final.out 2>&1 \
		|| { rm -f $@; tail -30 $(SPARE_TOP_DIR)/logs/6_final.out; exit 1; }

spare-pdu_group: $(SPARE_GROUP_DIR)/5_3_eco.odb
finish-spare-pdu_group: $(SPARE_GROUP_DIR)/6_final.odb
views-spare-pdu_group: $(SPARE_VIEW_DIR)/pdu_group.lef
spare-dupion_pdu: $(SPARE_TOP_DIR)/5_3_eco.odb
finish-spare-dupion_pdu: $(SPARE_TOP_DIR)/6_final.odb
spare: finish-spare-pdu_group views-spare-pdu_group finish-spare-dupion_pdu

# Hand-off views of release 1.1
$(eval $(call handoff_level,spare,pdu_group,$(SPARE_GROUP_DIR),$(KIT_DIR)/rcx_patterns.rules,))
$(eval $(call handoff_level,spare,dupion_pdu,$(SPARE_TOP_DIR),$(KIT_DIR)/rcx_patterns.rules,pdu_group))

handoff-spare: $(HANDOFF_DIR)/spare/pdu_group/MANIFEST $(HANDOFF_DIR)/spare/dupion_pdu/MANIFEST
handoff: handoff-spare
