# Kit-update top finish, the kit update's sign-off, and the hand-off views of both builds, after eco.mk

.PHONY: finish-kit-dupion_pdu signoff-eco handoff handoff-frozen handoff-eco

# Kit update, top finish
# The frozen build's finishing script, on the kit update's top ECO. It
# merges the kit update's partition GDS from the folder beside it.
$(KIT_TOP_DIR)/6_final.odb: $(TOP_DIR)/finish.stamp $(KIT_TOP_DIR)/5_3_eco.odb $(KIT_GROUP_DIR)/6_final.odb $(KIT_VIEWS)
	mkdir -p $(KIT_TOP_DIR)/logs
	rm -f $(KIT_TOP_DIR)/6_final.gds
	OUT_DIR=$(KIT_TOP_DIR) VIEW_DIR=$(KIT_VIEW_DIR) SDC=$(PROJECT_DIR)/constraints/dupion_pdu.sdc \
		ROUTER_DRC=$(KIT_TOP_DIR)/reports/kit_eco.drc.rpt \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(NUM_CORES) \
		-log $(KIT_TOP_DIR)/logs/6_final.log $(FLOW_DIR)/dupion_pdu/finish.tcl > $(KIT_TOP_DIR)/logs/6_final.out 2>&1 \
		|| { rm -f $@; tail -30 $(KIT_TOP_DIR)/logs/6_final.out; exit 1; }

finish-kit-dupion_pdu: $(KIT_TOP_DIR)/6_final.odb

# Kit update, sign-off of both levels and the own checks on its layouts
signoff-eco: finish-kit-pdu_group finish-kit-dupion_pdu
	scripts/signoff_eco.sh

# Hand-off views
# One folder a build and level, with GDS, LEF, Liberty of each corner,
# netlist, SPEF and SDC of each mode, and a list of what is there. The
# top's Liberty is written against the same build's partition views.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SCRIPT := $(FLOW_DIR)/common/handoff.tcl

# $(call handoff_view,LEVEL,FOLDER,DB,VIEW,SETTINGS)
handoff_view = LEVEL=$(1) HANDOFF_OUT=$(2) ODB=$(3) HANDOFF_VIEW=$(4) NUM_CORES=$(NUM_CORES) \
	SDC=$(PROJECT_DIR)/constraints/$(1).sdc SDC_DIR=$(PROJECT_DIR)/constraints $(5) \
	openroad -exit -no_init -threads $(NUM_CORES) -log $(2)/logs/$(4)$(6).log $(HANDOFF_SCRIPT) > /dev/null 2>&1 \
	|| { tail -20 $(2)/logs/$(4)$(6).log; exit 1; }

# $(call handoff_level,BUILD,LEVEL,SOURCE,RULES,PARTITION)
define handoff_level
$(HANDOFF_DIR)/$(1)/$(2)/MANIFEST: $(HANDOFF_SCRIPT) $(FLOW_DIR)/release.mk $(3)/6_final.odb \
		$(if $(5),$(HANDOFF_DIR)/$(1)/$(5)/MANIFEST)
	rm -rf $(HANDOFF_DIR)/$(1)/$(2)
	mkdir -p $(HANDOFF_DIR)/$(1)/$(2)/logs
	cp $(3)/6_final.gds $(HANDOFF_DIR)/$(1)/$(2)/$(2).gds
	cp $(3)/6_final.v $(HANDOFF_DIR)/$(1)/$(2)/$(2).v
	$$(call handoff_view,$(2),$(HANDOFF_DIR)/$(1)/$(2),$(3)/6_final.odb,spef,RULES=$(4))
	$$(foreach corner,$(HANDOFF_CORNERS),ln $(HANDOFF_DIR)/$(1)/$(2)/$(2).spef $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$$(corner).spef;)
	$$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_view,$(2),$(HANDOFF_DIR)/$(1)/$(2),$(3)/6_final.odb,liberty,CORNER=$$(corner) $(if $(5),PARTITION_HANDOFF=$(HANDOFF_DIR)/$(1)/$(5)),_$$(corner));)
	$$(foreach mode,$(HANDOFF_MODES),$$(call handoff_view,$(2),$(HANDOFF_DIR)/$(1)/$(2),$(3)/6_final.odb,sdc,MODE=$$(mode) $(if $(5),PARTITION_HANDOFF=$(HANDOFF_DIR)/$(1)/$(5)),_$$(mode));)
	$$(call handoff_view,$(2),$(HANDOFF_DIR)/$(1)/$(2),$(3)/6_final.odb,lef,$(if $(5),PARTITION_HANDOFF=$(HANDOFF_DIR)/$(1)/$(5)))
	rm $(HANDOFF_DIR)/$(1)/$(2)/$(2).spef
	scripts/handoff_manifest.sh $(HANDOFF_DIR)/$(1)/$(2) $(2) $(1) $(4) > $$@.tmp
	mv $$@.tmp $$@
endef

$(eval $(call handoff_level,frozen,pdu_group,$(GROUP_DIR),$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules,))
$(eval $(call handoff_level,frozen,dupion_pdu,$(TOP_DIR),$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules,pdu_group))
$(eval $(call handoff_level,eco,pdu_group,$(KIT_GROUP_DIR),$(KIT_DIR)/rcx_patterns.rules,))
$(eval $(call handoff_level,eco,dupion_pdu,$(KIT_TOP_DIR),$(KIT_DIR)/rcx_patterns.rules,pdu_group))

handoff-frozen: $(HANDOFF_DIR)/frozen/pdu_group/MANIFEST $(HANDOFF_DIR)/frozen/dupion_pdu/MANIFEST
handoff-eco: $(HANDOFF_DIR)/eco/pdu_group/MANIFEST $(HANDOFF_DIR)/eco/dupion_pdu/MANIFEST
handoff: handoff-frozen handoff-eco
