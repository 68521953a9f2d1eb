# Dupion-PDU build
#
# make test       what CI runs (README: Testing)
# make signoff    every level from RTL to GDS, then the sign-off runs, the
#                 kit update's ECO of both levels and its spare cells (release
#                 1.1), each with its sign-off runs
# make release    the release bars on the signed-off layouts
# make handoff    hand-off views of both levels: frozen, kit update and 1.1
# make model      protocol model checks (outside CI)
# make formal-credit  the arbiter's slot credit proof (outside CI)
# make formal-done    the partition's done report proof (outside CI)
# make formal-dispatch  the partition's dispatch proof (outside CI)
# make formal-claim   the header path's claim proof (outside CI)
# make formal         all four

SHELL := /bin/bash
.DEFAULT_GOAL := test

include flow/flow.mk
# The stage scripts find the platform through the environment.
export FLOW_HOME

# The finishing scripts merge GDS with KLayout's Python module: the EDA
# tools' Python first, then the first python3 on the PATH that imports it.
ifeq ($(origin PYTHON_EXE),undefined)
PYTHON_EXE := $(shell for python in /opt/eda/bin/python3 $$(type -ap python3); do \
	"$$python" -c 'import klayout.db' 2>/dev/null && { echo "$$python"; break; }; done)
endif
export PYTHON_EXE
-include flow/pdu_group/stages.mk
-include flow/dupion_pdu/stages.mk
-include murphi/model.mk
-include tests/xcheck/xcheck.mk
-include flow/pdu_group/backend.mk
-include flow/dupion_pdu/backend.mk
-include flow/eco.mk
-include flow/release.mk
-include flow/spare.mk
-include tests/scan/scan.mk
-include tests/flat/flat.mk
-include tests/targets/targets.mk
-include tests/formal/formal.mk
-include tests/done_check/done_check.mk

.PHONY: test bench early check-floorplan signoff signoff-driver-check spare-markers-check release

# Function of both levels: lock, design, testbench and mutants
bench:
	signoff run signoff/pdu_group.toml --only lock,design,bench,mutants,coverage --out build/signoff/function-pdu_group
	signoff run signoff/dupion_pdu.toml --only lock,design,bench,mutants,coverage --out build/signoff/function-dupion_pdu

test:
	scripts/ci_test.sh

# Every level to GDS, then the sign-off runs and the project's own checks,
# the kit update's ECO and the spare cells of release 1.1, each with its
# sign-off (scripts/signoff_build.sh). The kit update starts from the frozen
# final databases whatever their sign-off said, so a frozen miss is reported
# at the end. SIGNOFF_FROM=top or SIGNOFF_FROM=last takes an earlier run up
# again in the same build folder, keeping the steps that passed while their
# inputs are unchanged (see the script).
signoff:
	scripts/signoff_build.sh

# The restart points of make signoff, on stub tools (seconds)
signoff-driver-check:
	tests/signoff_driver/run.sh

# The top spare stage's router-report reader on good and bad reports
# (seconds)
spare-markers-check:
	tests/spare_markers/run.sh

# Release bars on the layouts that make signoff built and signed off, once
# its runs/signoff.csv is committed: a release run compares the figures with
# that record and fails on any open item.
RELEASE_CORES ?= 14
release:
	status=0; \
	for config in pdu_group dupion_pdu pdu_group_eco dupion_pdu_eco pdu_group_spare dupion_pdu_spare; do \
		signoff run signoff/$$config.toml --release -j $(RELEASE_CORES) --out build/signoff/release-$$config \
			|| status=1; \
	done; \
	exit $$status
