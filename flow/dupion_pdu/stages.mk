# dupion_pdu stages, and the partition's views that the top reads

.PHONY: views-pdu_group floorplan-dupion_pdu place-dupion_pdu check-floorplan-dupion_pdu

TOP_DIR := $(BUILD_DIR)/dupion_pdu
VIEW_DIR := $(BUILD_DIR)/pdu_group/views
OPENROAD_TOOL = $(shell openroad -version 2>&1 | tail -1)

# Partition views
# Each corner runs in a session of its own. The timing model is written from
# the partition's SDC without set_driving_cell.
# The views come from the partition's latest database with a clock tree:
# 4_cts until 6_final exists, or the stage given on the command line. The top
# balances its tree to the latency in the slow view, so a top built on 4_cts
# views must be rebuilt once the partition is finished.
PARTITION_VIEW_STAGE ?= $(if $(wildcard $(BUILD_DIR)/pdu_group/6_final.odb),6_final,4_cts)
VIEW_SOURCE := $(BUILD_DIR)/pdu_group/$(PARTITION_VIEW_STAGE).odb
VIEW_CORNERS := slow fast typical
VIEW_SCRIPTS := $(FLOW_DIR)/common/views.tcl $(FLOW_DIR)/common/libraries.tcl \
	$(PROJECT_DIR)/constraints/pdu_group.sdc $(FLOW_DIR)/dupion_pdu/stages.mk

$(eval $(call content_stamp,$(VIEW_DIR)/views.stamp,$(VIEW_SCRIPTS),$(FLOW_HOME) $(OPENROAD_TOOL) $(PARTITION_VIEW_STAGE)))

$(VIEW_DIR)/pdu_group.lef: $(VIEW_DIR)/views.stamp $(VIEW_SOURCE)
	mkdir -p $(VIEW_DIR)
	grep -v '^[[:space:]]*set_driving_cell' $(PROJECT_DIR)/constraints/pdu_group.sdc > $(VIEW_DIR)/pdu_group.sdc
	for corner in $(VIEW_CORNERS); do \
		CORNER=$$corner VIEW_DIR=$(VIEW_DIR) ODB=$(VIEW_SOURCE) VIEW_SDC=$(VIEW_DIR)/pdu_group.sdc \
		openroad -exit -no_init -threads $(NUM_CORES) -log $(VIEW_DIR)/$$corner.log \
			$(FLOW_DIR)/common/views.tcl > /dev/null 2>&1 \
			|| { tail -20 $(VIEW_DIR)/$$corner.log; exit 1; }; \
	done
	touch $@

$(VIEW_DIR)/pdu_group_slow.lib $(VIEW_DIR)/pdu_group_fast.lib $(VIEW_DIR)/pdu_group_typical.lib: $(VIEW_DIR)/pdu_group.lef

views-pdu_group: $(VIEW_DIR)/pdu_group.lef

# Top stages
TOP_SCRIPTS := $(FLOW_DIR)/common/libraries.tcl $(FLOW_DIR)/dupion_pdu/settings.tcl \
	$(PROJECT_DIR)/constraints/dupion_pdu.sdc $(FLOW_DIR)/dupion_pdu/stages.mk
TOP_ENV = OUT_DIR=$(TOP_DIR) VIEW_DIR=$(VIEW_DIR) NETLIST=$(TOP_DIR)/1_synth.v \
	SDC=$(PROJECT_DIR)/constraints/dupion_pdu.sdc

$(eval $(call content_stamp,$(TOP_DIR)/floorplan.stamp,$(TOP_SCRIPTS) $(FLOW_DIR)/dupion_pdu/floorplan.tcl $(FLOW_DIR)/dupion_pdu/grid.tcl,$(FLOW_HOME) $(OPENROAD_TOOL)))
$(eval $(call content_stamp,$(TOP_DIR)/place.stamp,$(TOP_SCRIPTS) $(FLOW_DIR)/dupion_pdu/place.tcl $(FLOW_DIR)/common/scan.tcl,$(FLOW_HOME) $(OPENROAD_TOOL)))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.stamp $(TOP_DIR)/1_synth.v $(VIEW_DIR)/pdu_group.lef
	mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) openroad -exit -no_init -threads $(NUM_CORES) -log $(TOP_DIR)/logs/2_floorplan.log \
		$(FLOW_DIR)/dupion_pdu/floorplan.tcl > /dev/null 2>&1 \
		|| { tail -20 $(TOP_DIR)/logs/2_floorplan.log; exit 1; }

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/place.stamp $(TOP_DIR)/2_floorplan.odb
	mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(NUM_CORES) \
		-log $(TOP_DIR)/logs/3_place.log $(FLOW_DIR)/dupion_pdu/place.tcl > /dev/null 2>&1 \
		|| { tail -20 $(TOP_DIR)/logs/3_place.log; exit 1; }

$(TOP_DIR)/3_1_gpl.odb: $(TOP_DIR)/3_place.odb

floorplan-dupion_pdu: $(TOP_DIR)/2_floorplan.odb
place-dupion_pdu: $(TOP_DIR)/3_place.odb

# Floorplan and scan rules on the placed top, or TOP_CHECK_DB
TOP_CHECK_DB ?= $(TOP_DIR)/3_place.odb
check-floorplan-dupion_pdu:
	cd $(PROJECT_DIR) && openroad -python -exit scripts/check_floorplan.py --db $(TOP_CHECK_DB) --level dupion_pdu
