# ============================================================================
# Makefile  Build, test and sign-off of Chubut-DM
# ============================================================================

SHELL        := /bin/bash
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_THREADS ?= 8
export TMPDIR := /tmp

.PHONY: all help model-check model-check-bad bench unit transit transit-self-test ci signoff

all: signoff

help:
	@echo "make bench          testbench runs on the RTL"
	@echo "make model-check    reference model check (and its deliberate failure)"
	@echo "make ci             what CI runs"
	@echo "make signoff        both levels to GDS, then the sign-off command and own scripts"

# ----------------------------------------------------------------------------
# Model and testbench
# ----------------------------------------------------------------------------

model-check:
	model/run_check.sh

model-check-bad:
	! model/run_check.sh --bad-table

bench:
	tb/run.sh

unit:
	tests/unit/partition/run.sh

# ----------------------------------------------------------------------------
# Own structural checks
# ----------------------------------------------------------------------------

transit:
	python3 scripts/transit.py

transit-self-test:
	python3 scripts/transit.py --self-test

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

include flow/Makefile.flow
include scripts/Makefile.checks

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	scripts/ci.sh
