# pdu_group stages from the synthesized netlist to the placed database

.PHONY: floorplan-pdu_group gpl-pdu_group place-pdu_group check-floorplan-pdu_group

GROUP_DIR := $(BUILD_DIR)/pdu_group
GROUP_OPENROAD := $(shell openroad -version 2>&1 | tail -1)
GROUP_SCRIPTS := $(FLOW_DIR)/common/libraries.tcl $(FLOW_DIR)/pdu_group/settings.tcl \
	$(PROJECT_DIR)/constraints/pdu_group.sdc $(FLOW_DIR)/pdu_group/stages.mk
GROUP_ENV = OUT_DIR=$(GROUP_DIR) NETLIST=$(GROUP_DIR)/1_synth.v \
	SDC=$(PROJECT_DIR)/constraints/pdu_group.sdc

# $(call group_openroad,SCRIPT,LOG)
group_openroad = $(GROUP_ENV) openroad -exit -no_init -threads $(NUM_CORES) -log $(GROUP_DIR)/logs/$(2).log \
	$(FLOW_DIR)/pdu_group/$(1) > /dev/null 2>&1 || { tail -20 $(GROUP_DIR)/logs/$(2).log; exit 1; }

$(eval $(call content_stamp,$(GROUP_DIR)/floorplan.stamp,$(GROUP_SCRIPTS) $(FLOW_DIR)/pdu_group/floorplan.tcl,$(FLOW_HOME) $(GROUP_OPENROAD)))
$(eval $(call content_stamp,$(GROUP_DIR)/place.stamp,$(GROUP_SCRIPTS) $(FLOW_DIR)/pdu_group/place.tcl $(FLOW_DIR)/common/scan.tcl $(FLOW_DIR)/common/checks.tcl,$(FLOW_HOME) $(GROUP_OPENROAD)))

$(GROUP_DIR)/2_floorplan.odb: $(GROUP_DIR)/floorplan.stamp $(GROUP_DIR)/1_synth.v
	mkdir -p $(GROUP_DIR)/logs
	$(call group_openroad,floorplan.tcl,2_floorplan)

# CI stops after global placement and stitching, which writes 3_1_gpl.odb.
$(GROUP_DIR)/3_1_gpl.odb: $(GROUP_DIR)/place.stamp $(GROUP_DIR)/2_floorplan.odb
	mkdir -p $(GROUP_DIR)/logs
	STOP_AFTER=gpl $(call group_openroad,place.tcl,3_1_gpl)

$(GROUP_DIR)/3_place.odb: $(GROUP_DIR)/place.stamp $(GROUP_DIR)/2_floorplan.odb
	mkdir -p $(GROUP_DIR)/logs
	QT_QPA_PLATFORM=offscreen $(call group_openroad,place.tcl,3_place)

floorplan-pdu_group: $(GROUP_DIR)/2_floorplan.odb
gpl-pdu_group: $(GROUP_DIR)/3_1_gpl.odb
place-pdu_group: $(GROUP_DIR)/3_place.odb

# Floorplan and scan rules on the placed database, or CHECK_DB
CHECK_DB ?= $(GROUP_DIR)/3_place.odb
check-floorplan-pdu_group:
	cd $(PROJECT_DIR) && openroad -python -exit scripts/check_floorplan.py --db $(CHECK_DB) --level pdu_group
