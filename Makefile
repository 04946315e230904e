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
include flow/handoff.mk
include scripts/Makefile.checks

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels to GDS with the partition's views, then the sign-off command on
# each level and the project's own checks, the comparisons of both levels'
# views against flat timing among them. Every step runs even when one
# before it fails, and the target fails when any of them did.
SIGNOFF_OUT ?= build/signoff

# Thread counts of the recorded sign-off runs. Placement and routing repeat
# exactly only at a fixed count, so each level keeps the count of its run.
PART_THREADS ?= 8
TOP_THREADS  ?= 10

signoff:
	$(MAKE) part-final part-abstract FLOW_THREADS=$(PART_THREADS)
	$(MAKE) top-final top-eco FLOW_THREADS=$(TOP_THREADS)
	failed=0; \
	signoff run signoff/dm_partition.toml --out $(SIGNOFF_OUT)/dm_partition || failed=1; \
	signoff run signoff/chubut_dm.toml --out $(SIGNOFF_OUT)/chubut_dm || failed=1; \
	$(MAKE) -k checks check-floorplan-part transit top-clock-report TOP_CLOCK_STAGE=6_final \
	  TOP_CLOCK_VARIANT=eco top-views lib-compare part-compare || failed=1; \
	exit $$failed

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	scripts/ci.sh
