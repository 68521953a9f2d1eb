# pdu_group stages from the placed database to GDS, after stages.mk

.PHONY: cts-pdu_group route-pdu_group eco-pdu_group finish-pdu_group

BACKEND_SCRIPTS := $(FLOW_DIR)/common/libraries.tcl $(FLOW_DIR)/pdu_group/settings.tcl \
	$(FLOW_DIR)/pdu_group/reports.tcl $(PROJECT_DIR)/constraints/pdu_group.sdc \
	$(FLOW_DIR)/pdu_group/backend.mk

# $(call backend_openroad,SCRIPT,LOG)
# openroad's -log misses a Tcl error that ends the run, so the console goes
# to a file of its own, which is shown when the stage fails. A failed stage
# leaves no target behind, since finish writes the database before the GDS.
backend_openroad = $(GROUP_ENV) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(NUM_CORES) \
	-log $(GROUP_DIR)/logs/$(2).log $(FLOW_DIR)/pdu_group/$(1) > $(GROUP_DIR)/logs/$(2).out 2>&1 \
	|| { rm -f $@; tail -30 $(GROUP_DIR)/logs/$(2).out; exit 1; }

$(eval $(call content_stamp,$(GROUP_DIR)/cts.stamp,$(BACKEND_SCRIPTS) $(FLOW_DIR)/pdu_group/cts.tcl,$(FLOW_HOME) $(GROUP_OPENROAD)))
$(eval $(call content_stamp,$(GROUP_DIR)/route.stamp,$(BACKEND_SCRIPTS) $(FLOW_DIR)/pdu_group/route.tcl,$(FLOW_HOME) $(GROUP_OPENROAD)))
$(eval $(call content_stamp,$(GROUP_DIR)/eco.stamp,$(BACKEND_SCRIPTS) $(FLOW_DIR)/pdu_group/eco.tcl,$(FLOW_HOME) $(GROUP_OPENROAD)))
$(eval $(call content_stamp,$(GROUP_DIR)/finish.stamp,$(BACKEND_SCRIPTS) $(FLOW_DIR)/pdu_group/finish.tcl,$(FLOW_HOME) $(GROUP_OPENROAD) $(shell klayout -v 2>&1)))

$(GROUP_DIR)/4_cts.odb: $(GROUP_DIR)/cts.stamp $(GROUP_DIR)/3_place.odb
	mkdir -p $(GROUP_DIR)/logs
	$(call backend_openroad,cts.tcl,4_cts)

# Detailed routing writes 5_route.odb only when the router's check is clean.
$(GROUP_DIR)/5_route.odb: $(GROUP_DIR)/route.stamp $(GROUP_DIR)/4_cts.odb
	mkdir -p $(GROUP_DIR)/logs
	rm -f $(GROUP_DIR)/5_1_grt.odb
	$(call backend_openroad,route.tcl,5_route)

# The repair round on the routed database writes 5_3_eco.odb only when
# extracted timing and design rules are clean at both corners.
$(GROUP_DIR)/5_3_eco.odb: $(GROUP_DIR)/eco.stamp $(GROUP_DIR)/5_route.odb
	mkdir -p $(GROUP_DIR)/logs
	$(call backend_openroad,eco.tcl,5_3_eco)

$(GROUP_DIR)/6_final.odb: $(GROUP_DIR)/finish.stamp $(GROUP_DIR)/5_3_eco.odb
	mkdir -p $(GROUP_DIR)/logs
	rm -f $(GROUP_DIR)/6_final.gds
	$(call backend_openroad,finish.tcl,6_final)

cts-pdu_group: $(GROUP_DIR)/4_cts.odb
route-pdu_group: $(GROUP_DIR)/5_route.odb
eco-pdu_group: $(GROUP_DIR)/5_3_eco.odb
finish-pdu_group: $(GROUP_DIR)/6_final.odb
