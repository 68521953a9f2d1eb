# Proofs of the arbiter's slot credits, the partition's done reports and
# dispatch, and the header path's claims, each also on a planted fault

FORMAL_BUILD_DIR ?= $(if $(BUILD_DIR),$(BUILD_DIR),$(CURDIR)/build)
FORMAL_DIR := $(FORMAL_BUILD_DIR)/formal
FORMAL_TIMEOUT ?= 3600
FORMAL_SBY ?= sby

.PHONY: formal-credit formal-done formal-dispatch formal-claim formal

# $(call formal_proof,NAME,RTL FILE,FAILING ASSERTION)
# Both runs read the sources relative to the checkout, so sby starts here.
# The proof must end in PASS, and the copy with the planted fault must end in
# FAIL on the named assertion. Any other end fails the target, a timeout
# included. GNU patch refuses an output path through the build link, so the
# faulty copy is written from standard output.
define formal_proof
formal-$(1):
	@for tool in $$(FORMAL_SBY) yosys yosys-smtbmc z3 patch timeout; do \
	  command -v $$$$tool >/dev/null || { echo "formal-$(1): $$$$tool not found"; exit 1; }; \
	done
	@rm -rf $$(FORMAL_DIR)/$(1)_proof $$(FORMAL_DIR)/$(1)_fault $$(FORMAL_DIR)/$(1)_fault_rtl
	@rm -f $$(FORMAL_DIR)/$(1)_proof.log $$(FORMAL_DIR)/$(1)_fault.log
	@mkdir -p $$(FORMAL_DIR)/$(1)_fault_rtl
	patch --quiet --output=- $(2) tests/formal/$(1)_fault.patch > $$(FORMAL_DIR)/$(1)_fault_rtl/$$(notdir $(2))
	@start=$$$$(date +%s); \
	timeout $$(FORMAL_TIMEOUT) $$(FORMAL_SBY) -f -j 2 --prefix $$(FORMAL_DIR)/$(1) tests/formal/$(1).sby proof \
	  > $$(FORMAL_DIR)/$(1)_proof.log 2>&1; \
	status=$$$$?; \
	end=$$$$(date +%s); \
	if [ $$$$status -eq 124 ]; then \
	  echo "formal-$(1) proof: FAIL, stopped after $$(FORMAL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$$$status -ne 0 ] || ! grep -q '^PASS ' $$(FORMAL_DIR)/$(1)_proof/status 2>/dev/null \
	  || ! grep -q 'DONE (PASS, rc=0)' $$(FORMAL_DIR)/$(1)_proof.log; then \
	  echo "formal-$(1) proof: FAIL (exit $$$$status), see $$(FORMAL_DIR)/$(1)_proof.log"; exit 1; \
	fi; \
	echo "formal-$(1) proof: pass, wall $$$$((end - start)) s"
	@start=$$$$(date +%s); \
	FORMAL_FAULT_DIR=$$(FORMAL_DIR)/$(1)_fault_rtl \
	  timeout $$(FORMAL_TIMEOUT) $$(FORMAL_SBY) -f -j 2 --prefix $$(FORMAL_DIR)/$(1) tests/formal/$(1).sby fault \
	  > $$(FORMAL_DIR)/$(1)_fault.log 2>&1; \
	status=$$$$?; \
	end=$$$$(date +%s); \
	if [ $$$$status -eq 124 ]; then \
	  echo "formal-$(1) fault: FAIL, stopped after $$(FORMAL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$$$status -ne 2 ] || ! grep -q '^FAIL ' $$(FORMAL_DIR)/$(1)_fault/status 2>/dev/null \
	  || ! grep -q 'DONE (FAIL, rc=2)' $$(FORMAL_DIR)/$(1)_fault.log \
	  || ! grep -q 'Assert failed in $(3)' $$(FORMAL_DIR)/$(1)_fault.log; then \
	  echo "formal-$(1) fault: FAIL, the planted fault was not found (exit $$$$status), see $$(FORMAL_DIR)/$(1)_fault.log"; exit 1; \
	fi; \
	echo "formal-$(1) fault: found as expected, wall $$$$((end - start)) s"
endef

# A done report that returns no credit
$(eval $(call formal_proof,credit,rtl/top/pdu_arbiter.sv,pdu_arbiter_credit: g_bank\[[0-9]\]\.credit_total))

# A done report sent with beat 1, one edge before its beat 2
$(eval $(call formal_proof,done,rtl/group/pdu_group_writer.sv,pdu_group_done: g_cluster\[[0-7]\]\.done_beat))

# Beats loaded into the port of the next position in the bank
$(eval $(call formal_proof,dispatch,rtl/group/pdu_group.sv,pdu_group_dispatch: g_cluster\[[0-7]\]\.beat_has_header))

# The header bus's partition select taken one stage early
$(eval $(call formal_proof,claim,rtl/top/pdu_header_path.sv,pdu_header_claim: g_partition\[[0-3]\]\.claim_partition))

formal: formal-credit formal-done formal-dispatch formal-claim
