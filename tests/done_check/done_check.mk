# The bench's done report check, seen to fail on one forced bad report

DONE_CHECK_BUILD_DIR ?= $(if $(BUILD_DIR),$(BUILD_DIR),$(CURDIR)/build)/done_check
DONE_CHECK_TEST ?= registers
DONE_CHECK_JOBS ?= 4
DONE_CHECK_PERIOD_NS ?= 1.17647
DONE_CHECK_MESSAGE := cluster 9: done report with no header claimed since the reset and not yet reported

.PHONY: bench-done-check

# The bench is built as the sign-off builds it, with a model of the kit's
# clock gate in place of the one that the sign-off derives from Liberty. The
# target passes only when the run fails, and with the check's message.
bench-done-check:
	@for tool in verilator python3 make; do \
	  command -v $$tool >/dev/null || { echo "bench-done-check: $$tool not found"; exit 1; }; \
	done
	@rm -rf $(DONE_CHECK_BUILD_DIR)
	@mkdir -p $(DONE_CHECK_BUILD_DIR)
	@files=$$(python3 -c 'import json; print(" ".join(json.load(open("designs/dupion_pdu.json"))["files"]))'); \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(DONE_CHECK_JOBS) --top-module dupion_pdu_tb -Itb \
	  --Mdir $(DONE_CHECK_BUILD_DIR)/obj -o bench \
	  tests/done_check/clock_gate_model.sv sim/fakeram7_64x256.v sim/fakeregfile_128x64.v $$files tb/dupion_pdu_tb.sv \
	  > $(DONE_CHECK_BUILD_DIR)/build.log 2>&1 \
	  || { echo "bench-done-check: FAIL, the bench did not build, see $(DONE_CHECK_BUILD_DIR)/build.log"; exit 1; }
	@$(DONE_CHECK_BUILD_DIR)/obj/bench +test=$(DONE_CHECK_TEST) +inject_bad_done +period_ns=$(DONE_CHECK_PERIOD_NS) \
	  > $(DONE_CHECK_BUILD_DIR)/run.log 2>&1; \
	log=$(DONE_CHECK_BUILD_DIR)/run.log; \
	if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log; then \
	  echo "bench-done-check: FAIL, the run with +inject_bad_done did not fail, see $$log"; exit 1; \
	fi; \
	if ! grep -q '$(DONE_CHECK_MESSAGE)' $$log; then \
	  echo "bench-done-check: FAIL, the run failed without the check's message, see $$log"; exit 1; \
	fi; \
	grep -m 1 '$(DONE_CHECK_MESSAGE)' $$log; \
	grep '^BENCH FAIL' $$log; \
	echo "bench-done-check: the check failed the run as expected"
