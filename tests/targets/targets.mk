# Bump feed points of the top's IR analysis, and the SLVT share of each level

TARGETS_BUILD_DIR ?= $(if $(BUILD_DIR),$(BUILD_DIR),$(CURDIR)/build)
TARGETS_FLOW_HOME ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)

.PHONY: bump-sources slvt-share

# Latest database of a level, the final one once it exists. The flow stages
# rebuild it first when their inputs changed.
latest_db = $(firstword $(wildcard $(addprefix $(TARGETS_BUILD_DIR)/$(1)/,6_final.odb 5_route.odb 4_cts.odb)) \
	$(TARGETS_BUILD_DIR)/$(1)/3_place.odb)

# Bumps
BUMP_DB ?= $(call latest_db,dupion_pdu)

bump-sources: $(BUMP_DB)
	openroad -python -exit scripts/bump_sources.py --db $(BUMP_DB) --out signoff/dupion_pdu.power.toml

# SLVT share
SLVT_DBS ?= $(call latest_db,pdu_group) $(call latest_db,dupion_pdu)
SLVT_LIMIT_PCT ?= 32

slvt-share: $(SLVT_DBS)
	FLOW_HOME=$(TARGETS_FLOW_HOME) openroad -python -exit scripts/slvt_share.py --limit $(SLVT_LIMIT_PCT) $(SLVT_DBS)
