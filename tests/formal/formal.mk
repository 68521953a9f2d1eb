# Slot credit proof of the arbiter, and the same proof on a planted fault

FORMAL_BUILD_DIR ?= $(if $(BUILD_DIR),$(BUILD_DIR),$(CURDIR)/build)
FORMAL_DIR := $(FORMAL_BUILD_DIR)/formal
FORMAL_TIMEOUT ?= 3600
FORMAL_SBY ?= sby

.PHONY: formal-credit

# Both runs read the sources relative to the checkout, so sby starts here.
# The proof must end in PASS, and the copy with a done report that returns
# no credit must end in FAIL on the credit total. Any other end fails the
# target, a timeout included. GNU patch refuses an output path through the
# build link, so the faulty copy is written from standard output.
formal-credit:
	@for tool in $(FORMAL_SBY) yosys yosys-smtbmc z3 patch timeout; do \
	  command -v $$tool >/dev/null || { echo "formal-credit: $$tool not found"; exit 1; }; \
	done
	@rm -rf $(FORMAL_DIR)/credit_proof $(FORMAL_DIR)/credit_fault $(FORMAL_DIR)/fault
	@rm -f $(FORMAL_DIR)/credit_proof.log $(FORMAL_DIR)/credit_fault.log
	@mkdir -p $(FORMAL_DIR)/fault
	patch --quiet --output=- rtl/top/pdu_arbiter.sv tests/formal/credit_fault.patch > $(FORMAL_DIR)/fault/pdu_arbiter.sv
	@start=$$(date +%s); \
	timeout $(FORMAL_TIMEOUT) $(FORMAL_SBY) -f -j 2 --prefix $(FORMAL_DIR)/credit tests/formal/credit.sby proof \
	  > $(FORMAL_DIR)/credit_proof.log 2>&1; \
	status=$$?; \
	end=$$(date +%s); \
	if [ $$status -eq 124 ]; then \
	  echo "formal-credit proof: FAIL, stopped after $(FORMAL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS ' $(FORMAL_DIR)/credit_proof/status 2>/dev/null \
	  || ! grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/credit_proof.log; then \
	  echo "formal-credit proof: FAIL (exit $$status), see $(FORMAL_DIR)/credit_proof.log"; exit 1; \
	fi; \
	echo "formal-credit proof: pass, wall $$((end - start)) s"
	@start=$$(date +%s); \
	FORMAL_FAULT_DIR=$(FORMAL_DIR)/fault \
	  timeout $(FORMAL_TIMEOUT) $(FORMAL_SBY) -f -j 2 --prefix $(FORMAL_DIR)/credit tests/formal/credit.sby fault \
	  > $(FORMAL_DIR)/credit_fault.log 2>&1; \
	status=$$?; \
	end=$$(date +%s); \
	if [ $$status -eq 124 ]; then \
	  echo "formal-credit fault: FAIL, stopped after $(FORMAL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 2 ] || ! grep -q '^FAIL ' $(FORMAL_DIR)/credit_fault/status 2>/dev/null \
	  || ! grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/credit_fault.log \
	  || ! grep -q 'Assert failed in pdu_arbiter_credit: g_bank\[[0-9]\]\.credit_total' $(FORMAL_DIR)/credit_fault.log; then \
	  echo "formal-credit fault: FAIL, the planted fault was not found (exit $$status), see $(FORMAL_DIR)/credit_fault.log"; exit 1; \
	fi; \
	echo "formal-credit fault: found as expected, wall $$((end - start)) s"

# Done reports of the partition against its beats 2, and the same proof on a
# planted fault

.PHONY: formal-done

# Both runs read the sources relative to the checkout, so sby starts here.
# The proof must end in PASS, and the copy whose writer reports at beat 1
# must end in FAIL on a cluster's done_beat. Any other end fails the target,
# a timeout included.
formal-done:
	@for tool in $(FORMAL_SBY) yosys yosys-smtbmc z3 patch timeout; do \
	  command -v $$tool >/dev/null || { echo "formal-done: $$tool not found"; exit 1; }; \
	done
	@rm -rf $(FORMAL_DIR)/done_proof $(FORMAL_DIR)/done_fault $(FORMAL_DIR)/done_fault_rtl
	@rm -f $(FORMAL_DIR)/done_proof.log $(FORMAL_DIR)/done_fault.log
	@mkdir -p $(FORMAL_DIR)/done_fault_rtl
	patch --quiet --output=- rtl/group/pdu_group_writer.sv tests/formal/done_fault.patch > $(FORMAL_DIR)/done_fault_rtl/pdu_group_writer.sv
	@start=$$(date +%s); \
	timeout $(FORMAL_TIMEOUT) $(FORMAL_SBY) -f -j 2 --prefix $(FORMAL_DIR)/done tests/formal/done.sby proof \
	  > $(FORMAL_DIR)/done_proof.log 2>&1; \
	status=$$?; \
	end=$$(date +%s); \
	if [ $$status -eq 124 ]; then \
	  echo "formal-done proof: FAIL, stopped after $(FORMAL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS ' $(FORMAL_DIR)/done_proof/status 2>/dev/null \
	  || ! grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/done_proof.log; then \
	  echo "formal-done proof: FAIL (exit $$status), see $(FORMAL_DIR)/done_proof.log"; exit 1; \
	fi; \
	echo "formal-done proof: pass, wall $$((end - start)) s"
	@start=$$(date +%s); \
	FORMAL_FAULT_DIR=$(FORMAL_DIR)/done_fault_rtl \
	  timeout $(FORMAL_TIMEOUT) $(FORMAL_SBY) -f -j 2 --prefix $(FORMAL_DIR)/done tests/formal/done.sby fault \
	  > $(FORMAL_DIR)/done_fault.log 2>&1; \
	status=$$?; \
	end=$$(date +%s); \
	if [ $$status -eq 124 ]; then \
	  echo "formal-done fault: FAIL, stopped after $(FORMAL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 2 ] || ! grep -q '^FAIL ' $(FORMAL_DIR)/done_fault/status 2>/dev/null \
	  || ! grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/done_fault.log \
	  || ! grep -q 'Assert failed in pdu_group_done: g_cluster\[[0-7]\]\.done_beat' $(FORMAL_DIR)/done_fault.log; then \
	  echo "formal-done fault: FAIL, the planted fault was not found (exit $$status), see $(FORMAL_DIR)/done_fault.log"; exit 1; \
	fi; \
	echo "formal-done fault: found as expected, wall $$((end - start)) s"
