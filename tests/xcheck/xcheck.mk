# Four-state reset check in Icarus, on the RTL and on the synthesized netlists

XCHECK_BUILD_DIR ?= $(if $(BUILD_DIR),$(BUILD_DIR),$(CURDIR)/build)
XCHECK_TOP_NETLIST := $(XCHECK_BUILD_DIR)/dupion_pdu/1_synth.v
XCHECK_GROUP_NETLIST := $(XCHECK_BUILD_DIR)/pdu_group/1_synth.v

.PHONY: xcheck-rtl xcheck-netlist

xcheck-rtl:
	scripts/xcheck.sh rtl

# The synthesis stages rebuild the netlists first when their inputs changed
xcheck-netlist: $(XCHECK_TOP_NETLIST) $(XCHECK_GROUP_NETLIST)
	XCHECK_TOP_NETLIST=$(XCHECK_TOP_NETLIST) XCHECK_GROUP_NETLIST=$(XCHECK_GROUP_NETLIST) \
		scripts/xcheck.sh netlist
