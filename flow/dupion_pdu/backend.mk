# dupion_pdu stages from the placed database to GDS, after stages.mk

.PHONY: cts-dupion_pdu route-dupion_pdu finish-dupion_pdu

TOP_BACKEND_SCRIPTS := $(TOP_SCRIPTS) $(FLOW_DIR)/dupion_pdu/reports.tcl \
	$(FLOW_DIR)/pdu_group/reports.tcl $(FLOW_DIR)/dupion_pdu/backend.mk
TOP_VIEWS := $(VIEW_DIR)/pdu_group.lef $(VIEW_DIR)/pdu_group_slow.lib $(VIEW_DIR)/pdu_group_fast.lib

# $(call top_openroad,SCRIPT,LOG)
# The console goes to a file of its own, because openroad's -log misses a
# Tcl error that ends the run. A failed stage leaves no target behind.
top_openroad = $(TOP_ENV) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(NUM_CORES) \
	-log $(TOP_DIR)/logs/$(2).log $(FLOW_DIR)/dupion_pdu/$(1) > $(TOP_DIR)/logs/$(2).out 2>&1 \
	|| { rm -f $@; tail -30 $(TOP_DIR)/logs/$(2).out; exit 1; }

$(eval $(call content_stamp,$(TOP_DIR)/cts.stamp,$(TOP_BACKEND_SCRIPTS) $(FLOW_DIR)/dupion_pdu/cts.tcl,$(FLOW_HOME) $(OPENROAD_TOOL)))
$(eval $(call content_stamp,$(TOP_DIR)/route.stamp,$(TOP_BACKEND_SCRIPTS) $(FLOW_DIR)/dupion_pdu/route.tcl,$(FLOW_HOME) $(OPENROAD_TOOL)))
$(eval $(call content_stamp,$(TOP_DIR)/finish.stamp,$(TOP_BACKEND_SCRIPTS) $(FLOW_DIR)/dupion_pdu/finish.tcl,$(FLOW_HOME) $(OPENROAD_TOOL) $(shell klayout -v 2>&1)))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/cts.stamp $(TOP_DIR)/3_place.odb $(TOP_VIEWS)
	mkdir -p $(TOP_DIR)/logs
	$(call top_openroad,cts.tcl,4_cts)

# Detailed routing stops after a set number of passes and writes 5_route.odb
# with any markers left, which sign-off's routing check then lists.
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/route.stamp $(TOP_DIR)/4_cts.odb
	mkdir -p $(TOP_DIR)/logs
	rm -f $(TOP_DIR)/5_1_grt.odb
	$(call top_openroad,route.tcl,5_route)

# The GDS merges the partition's own, which its finishing stage writes with
# its 6_final.odb.
$(TOP_DIR)/6_final.odb: $(TOP_DIR)/finish.stamp $(TOP_DIR)/5_3_eco.odb $(BUILD_DIR)/pdu_group/6_final.odb
	mkdir -p $(TOP_DIR)/logs
	rm -f $(TOP_DIR)/6_final.gds
	$(call top_openroad,finish.tcl,6_final)

cts-dupion_pdu: $(TOP_DIR)/4_cts.odb
route-dupion_pdu: $(TOP_DIR)/5_route.odb
finish-dupion_pdu: $(TOP_DIR)/6_final.odb
