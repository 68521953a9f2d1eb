# Scan shift simulation through every chain of each level's netlist

SCAN_BUILD_DIR ?= $(if $(BUILD_DIR),$(BUILD_DIR),$(CURDIR)/build)
SCAN_STAGE ?= final
SCAN_DB := $(if $(filter placed,$(SCAN_STAGE)),3_place.odb,6_final.odb)

.PHONY: scan-pdu_group scan-dupion_pdu

# The flow stages rebuild a database first when their inputs changed
scan-pdu_group: $(SCAN_BUILD_DIR)/pdu_group/$(SCAN_DB)
	scripts/scan_shift.sh group $(SCAN_STAGE)

scan-dupion_pdu: $(SCAN_BUILD_DIR)/pdu_group/$(SCAN_DB) $(SCAN_BUILD_DIR)/dupion_pdu/$(SCAN_DB)
	scripts/scan_shift.sh top $(SCAN_STAGE)
