# Flat timing of dupion_pdu with its four pdu_group placements

FLAT_BUILD_DIR ?= $(if $(BUILD_DIR),$(BUILD_DIR),$(CURDIR)/build)

.PHONY: flat-timing flat-timing-estimate

# Sign-off's own layout and parasitics when present, else the flow's final
# databases. Either way the script fails when an input is missing.
flat-timing:
	FLAT_BUILD_DIR=$(FLAT_BUILD_DIR) scripts/flat_timing.sh

# Estimated parasitics on the latest placed databases, before routing
flat-timing-estimate:
	FLAT_BUILD_DIR=$(FLAT_BUILD_DIR) FLAT_SOURCE=estimate scripts/flat_timing.sh
