# ==============================================================================
# top.mk : top-level flow stages and checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

TOP_RTL        ?= $(filter $(FLOW_ROOT)/rtl/common/% $(FLOW_ROOT)/rtl/top/%,$(RTL_FILES))
TOP_WORK       ?= $(FLOW_BUILD)/top
TOP_RESULTS     = $(TOP_WORK)/results/asap7/chubut_dm/base
TOP_CONFIG      = $(FLOW_ROOT)/flow/top/config.mk
PART_GDS_FILE  ?= $(PART_WORK)/results/asap7/dm_partition/base/6_final.gds
TOP_ORFS        = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) VERILOG_FILES="$(TOP_RTL)" \
                    PART_VIEWS=$(PART_VIEWS) PART_GDS=$(PART_GDS_FILE)

TOP_DIR_SCRIPTS = $(FLOW_ROOT)/flow/top
TOP_SETTINGS    = $(TOP_CONFIG) $(FLOW_ROOT)/flow/common/asap7.mk
TOP_SETTINGS_ORDER = $(FLOW_ROOT)/flow/common/asap7.mk $(TOP_CONFIG)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# Each stage depends on a stamp of the content of its scripts and settings,
# which is rewritten only when that content changes, so a fresh checkout or
# a touched file does not start the flow again. Comment lines of scripts and
# settings are left out of the stamp.
TOP_STAMPS      = $(TOP_WORK)/stamps

# Synthesis and the floorplan take the partition's size and pins from its
# LEF. Its timing steers the timing-driven placement, the tree and every
# repair, so the Liberty views count from placement on.
TOP_STAGE_synth     = $(TOP_RTL) $(FLOW_ROOT)/flow/top/chubut_dm.sdc $(TOP_SETTINGS) $(PART_VIEWS)/dm_partition.lef
TOP_STAGE_floorplan = $(TOP_DIR_SCRIPTS)/partition_place.tcl $(TOP_DIR_SCRIPTS)/pins.tcl \
                      $(TOP_DIR_SCRIPTS)/pdn.tcl $(FLOW_ROOT)/flow/common/scan_swap.tcl
TOP_STAGE_place     = $(TOP_DIR_SCRIPTS)/pre_global_place.tcl $(TOP_DIR_SCRIPTS)/scan_stitch.tcl $(FLOW_ROOT)/flow/common/connect_supplies.tcl \
                      $(filter %.lib,$(PART_VIEW_FILES))
TOP_STAGE_cts       = $(TOP_DIR_SCRIPTS)/pre_cts.tcl $(TOP_DIR_SCRIPTS)/post_cts.tcl $(TOP_DIR_SCRIPTS)/clock_balance.tcl $(filter %.lib,$(PART_VIEW_FILES))
TOP_STAGE_grt       =
TOP_STAGE_route     =
TOP_STAGE_final     = $(TOP_DIR_SCRIPTS)/final_rc.tcl
TOP_STAGE_gds       = $(PART_GDS_FILE)

.PHONY: top-stamps-force
$(TOP_STAMPS)/%.sha1: top-stamps-force
	@mkdir -p $(TOP_STAMPS)
	@for file in $(TOP_STAGE_$*); do \
	  test -r $$file || { echo "FAIL: $$file is missing" >&2; exit 1; }; \
	  case $$file in \
	    *.tcl|*.mk|*.sdc) grep -v '^[[:space:]]*#' $$file | sha1sum ;; \
	    *) sha1sum < $$file ;; \
	  esac; \
	done > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-place top-report top-cts top-grt top-route top-final top-gds \
        top-clock-report check-floorplan-top

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/place_report.txt
top-report: $(TOP_WORK)/place_report.txt
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds
top-gds: $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sha1
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan.sha1
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.sha1
	$(TOP_ORFS) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts.sha1
	$(TOP_ORFS) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/grt.sha1
	$(TOP_ORFS) do-grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAMPS)/route.sha1
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The partition's GDS is merged into the top's, so a new partition layout
# needs only a new stream.
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/final.sha1
	$(TOP_ORFS) do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_STAMPS)/gds.sha1
	$(TOP_ORFS) do-gds

$(TOP_WORK)/place_report.txt: $(TOP_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/common/place_report.tcl
	$(TOP_ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/common/place_report.tcl PLACE_REPORT=$@ run

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Reports read a database but never build one, so that a report started
# beside a running flow cannot start the flow a second time in its folder.
TOP_NEEDS = @test -f $(1) || { echo "FAIL: $(1) is missing"; exit 1; }

# ------------------------------------------------------------------------------
# Clock balance
# ------------------------------------------------------------------------------

# One session a corner, since with both loaded a generated clock's latency
# mixes them.
# TOP_CLOCK_VARIANT=eco reads the ECO stage's results, which sign-off reads.
TOP_CLOCK_STAGE   ?= 4_cts
TOP_CLOCK_VARIANT ?= base
TOP_CLOCK_REPORTS ?= $(TOP_WORK)
TOP_CLOCK_LOG     ?= clock
TOP_CLOCK_RUN      = $(TOP_ORFS) FLOW_VARIANT=$(TOP_CLOCK_VARIANT) RUN_SCRIPT=$(TOP_DIR_SCRIPTS)/clock_report.tcl \
                       CLOCK_STAGE=$(TOP_CLOCK_STAGE)

# Both corners run and print their reports; the target fails when either
# corner is over the 30 ps limit or gave no report.
top-clock-report:
	$(call TOP_NEEDS,$(TOP_WORK)/results/asap7/chubut_dm/$(TOP_CLOCK_VARIANT)/$(TOP_CLOCK_STAGE).odb)
	failed=0; \
	for corner in slow fast; do \
	  report=$(TOP_CLOCK_REPORTS)/clock_$(TOP_CLOCK_STAGE)_$$corner.txt; rm -f $$report; \
	  $(TOP_CLOCK_RUN) CORNERS=$$corner CLOCK_REPORT=$$report RUN_LOG_NAME_STEM=$(TOP_CLOCK_LOG)_$$corner run || failed=1; \
	  if [ -s $$report ]; then cat $$report; else echo "FAIL: no clock report at $$corner"; failed=1; fi; \
	done; \
	exit $$failed

# Delay from axi_rst_n to s_axi_bvalid and s_axi_rvalid through the AXI
# synchronizer's asynchronous clear, at each corner, on the ECO stage's final
# top: a measurement with no limit (integration notes, Section 6.3).
.PHONY: top-reset-valids

TOP_RESET_RUN = $(TOP_ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(TOP_DIR_SCRIPTS)/reset_valids.tcl RESET_STAGE=6_final

top-reset-valids:
	$(call TOP_NEEDS,$(TOP_ECO_RESULTS)/6_final.odb)
	for run in slow:0 slow:1 fast:1; do \
	  corner=$${run%:*}; arcs=$${run#*:}; \
	  report=$(TOP_WORK)/reset_valids_$${corner}_$$arcs.txt; rm -f $$report; \
	  $(TOP_RESET_RUN) CORNERS=$$corner RESET_CLEAR_ARCS=$$arcs RESET_REPORT=$$report \
	    RUN_LOG_NAME_STEM=reset_valids_$${corner}_$$arcs run || exit 1; \
	  test -s $$report || { echo "FAIL: no report at $$corner"; exit 1; }; \
	  cat $$report; \
	done

# The balance checks on a bad input: a partition view whose registers stand
# 60 ps later. The clock report and the ECO's final balance step must both
# fail on the final top.
.PHONY: test-clock-balance

TOP_BAD_VIEW_DIR = $(FLOW_BUILD)/tests/clock_balance

test-clock-balance:
	$(call TOP_NEEDS,$(TOP_ECO_RESULTS)/6_final.odb)
	mkdir -p $(TOP_BAD_VIEW_DIR)
	python3 $(CASES)/clock_balance_late_view.py $(PART_VIEWS)/dm_partition_slow.lib $(TOP_BAD_VIEW_DIR)/late_slow.lib
	python3 $(CASES)/clock_balance_late_view.py $(PART_VIEWS)/dm_partition_fast.lib $(TOP_BAD_VIEW_DIR)/late_fast.lib
	! $(MAKE) --no-print-directory top-clock-report TOP_CLOCK_STAGE=6_final TOP_CLOCK_VARIANT=eco \
	  TOP_CLOCK_REPORTS=$(TOP_BAD_VIEW_DIR) TOP_CLOCK_LOG=test_clock BLOCK_SLOW_VIEWS=$(TOP_BAD_VIEW_DIR)/late_slow.lib \
	  BLOCK_FAST_VIEWS=$(TOP_BAD_VIEW_DIR)/late_fast.lib > $(TOP_BAD_VIEW_DIR)/clock_report.log 2>&1
	grep -q "^FAIL: worst offset of a partition" $(TOP_BAD_VIEW_DIR)/clock_6_final_slow.txt
	grep -q "^FAIL: worst offset of a partition" $(TOP_BAD_VIEW_DIR)/clock_6_final_fast.txt
	grep -q "FLW-0994" $(TOP_BAD_VIEW_DIR)/clock_report.log
	! $(TOP_ECO_ORFS) RUN_SCRIPT=$(TOP_DIR_SCRIPTS)/eco.tcl ECO_REPORT=$(TOP_BAD_VIEW_DIR)/eco.rpt \
	  BLOCK_SLOW_VIEWS=$(TOP_BAD_VIEW_DIR)/late_slow.lib BLOCK_FAST_VIEWS=$(TOP_BAD_VIEW_DIR)/late_fast.lib \
	  ECO_STEP=balance ECO_LABEL=final ECO_INPUT=$(TOP_ECO_RESULTS)/6_final.odb \
	  ECO_SPEF=$(TOP_ECO_RESULTS)/6_final.spef ECO_BALANCE_LIMIT=$(TOP_ECO_BALANCE_LIMIT) \
	  RUN_LOG_NAME_STEM=test_balance_final run > $(TOP_BAD_VIEW_DIR)/eco_balance.log 2>&1
	grep -q "balance final    FAIL: worst offset" $(TOP_BAD_VIEW_DIR)/eco.rpt
	grep -q "FLW-0993" $(TOP_BAD_VIEW_DIR)/eco_balance.log
	@echo "both clock balance checks failed on the late view"

check-floorplan-top: $(TOP_RESULTS)/3_place.odb
	env CHECK_LEVEL=top CHECK_DB=$< CHECK_SETTINGS="$(TOP_SETTINGS_ORDER)" $(FLOORPLAN_CHECK)

.PHONY: test-checks-top

test-checks-top: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(FLOW_BUILD)/tests
	env GOOD_DB=$< BAD_DB=$(FLOW_BUILD)/tests/moved_partition.odb $(OPENROAD) $(CASES)/floorplan_top_moved_partition.tcl
	! env CHECK_LEVEL=top CHECK_DB=$(FLOW_BUILD)/tests/moved_partition.odb CHECK_SETTINGS="$(TOP_SETTINGS_ORDER)" \
	  $(FLOORPLAN_CHECK) > $(FLOW_BUILD)/tests/moved_partition.log 2>&1
	grep -q "FAIL: channel of 14.18 um between u_part_e3 and u_part_e4" $(FLOW_BUILD)/tests/moved_partition.log
	grep -q "FAIL: u_part_w1 is R0, the plan has MY" $(FLOW_BUILD)/tests/moved_partition.log
	@echo "every bad top input was caught"
# ------------------------------------------------------------------------------
# Bump feed points
# ------------------------------------------------------------------------------

# Writes the [power] table of signoff/chubut_dm.toml from the final grid.
# The table in the configuration must equal it.
TOP_BUMPS = $(TOP_WORK)/bumps/power.toml

.PHONY: top-bumps

top-bumps:
	$(call TOP_NEEDS,$(TOP_RESULTS)/6_final.odb)
	mkdir -p $(dir $(TOP_BUMPS))
	env BUMP_DB=$(TOP_RESULTS)/6_final.odb BUMP_TOML=$(TOP_BUMPS) $(OPENROAD) $(TOP_DIR_SCRIPTS)/bump_sources.tcl
	sed -n '/^\[power\]/,$$p' $(FLOW_ROOT)/signoff/chubut_dm.toml | diff -q - $(TOP_BUMPS)

# ------------------------------------------------------------------------------
# Stage reports
# ------------------------------------------------------------------------------

# make top-stage-report REPORT_STAGE=5_1_grt
REPORT_STAGE ?= 4_cts

.PHONY: top-stage-report

top-stage-report:
	$(call TOP_NEEDS,$(TOP_RESULTS)/$(REPORT_STAGE).odb)
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_DIR_SCRIPTS)/stage_report.tcl REPORT_STAGE=$(REPORT_STAGE) \
	  STAGE_REPORT=$(TOP_WORK)/report_$(REPORT_STAGE).txt RUN_LOG_NAME_STEM=report_$(REPORT_STAGE) run
	cat $(TOP_WORK)/report_$(REPORT_STAGE).txt

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------

# make top-picture PICTURE_STAGE=5_1_grt writes runs/img/top_<stage>.png
PICTURE_STAGE ?= 6_final

.PHONY: top-picture

top-picture:
	$(call TOP_NEEDS,$(TOP_RESULTS)/$(PICTURE_STAGE).odb)
	env PICTURE_DB=$(TOP_RESULTS)/$(PICTURE_STAGE).odb PICTURE_CSV=$(TOP_WORK)/picture_$(PICTURE_STAGE).csv \
	  $(OPENROAD) $(TOP_DIR_SCRIPTS)/picture_dump.tcl
	$(PYTHON_EXE) $(TOP_DIR_SCRIPTS)/picture_draw.py $(TOP_WORK)/picture_$(PICTURE_STAGE).csv \
	  $(FLOW_ROOT)/runs/img/top_$(PICTURE_STAGE).png

# ------------------------------------------------------------------------------
# Timing ECO
# ------------------------------------------------------------------------------

# The ECO repairs the routed top in a flow variant of its own, so the base
# stays as routed and sign-off reads eco/6_final.odb and eco/6_final.gds.
# Like the reports, it never builds the base. Its stamp fails while the
# routed top is missing, and make signoff runs top-final first.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/chubut_dm/eco
TOP_ECO_OBJECTS = $(TOP_WORK)/objects/asap7/chubut_dm/eco
TOP_ECO_REPORTS = $(TOP_WORK)/reports/asap7/chubut_dm/eco
TOP_ECO_REPORT  = $(TOP_ECO_REPORTS)/eco.rpt
TOP_ECO_SPEF    = $(TOP_ECO_OBJECTS)/routed.spef
TOP_ECO_ORFS    = $(TOP_ORFS) FLOW_VARIANT=eco
TOP_ECO_RUN     = $(TOP_ECO_ORFS) RUN_SCRIPT=$(TOP_DIR_SCRIPTS)/eco.tcl \
                    ECO_REPORT=$(TOP_ECO_REPORT).new ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW)

# Clock pin slew limit at the typical corner in ps, the specification's for
# ASAP7.
TOP_ECO_CLOCK_SLEW = 60

# The routed balance acts on a partition whose registers are more than this
# many ps off the hub registers' mean at SS or FF, which leaves 10 ps of the
# 30 ps limit to the repair passes and the router.
TOP_ECO_BALANCE_MARGIN = 20

# The specification's balance target in ps, against which the final balance
# report fails the stage.
TOP_ECO_BALANCE_LIMIT = 30

# Repair passes as mode:corner:actions, in this order. Clock pins come first,
# since their repeaters move the latencies that the other passes repair
# against. Setup at SS is repaired again last, after the fast corner's hold
# buffers.
TOP_ECO_PASSES  = func:typical:clock func:slow:design,setup,hold shift:slow:setup,hold \
                  func:fast:hold shift:fast:hold func:slow:setup
TOP_ECO_VIEWS   = func:slow func:fast func:typical shift:slow shift:fast shift:typical

# With nothing to repair, the routed top's results are the ECO's.
TOP_ECO_COPIES  = 6_final.odb 6_final.sdc 6_final.spef 6_final.def 6_final.v 6_final.gds

TOP_STAGE_eco   = $(TOP_DIR_SCRIPTS)/eco.tcl $(TOP_DIR_SCRIPTS)/chubut_dm.sdc \
                  $(TOP_DIR_SCRIPTS)/chubut_dm_shift.sdc $(filter %.lib,$(PART_VIEW_FILES)) \
                  $(TOP_RESULTS)/6_final.odb

# $(call TOP_ECO_FIGURES,label,database,spef) adds a line of figures for
# each mode and corner to the report.
TOP_ECO_FIGURES = for view in $(TOP_ECO_VIEWS); do \
                    $(TOP_ECO_RUN) ECO_STEP=report ECO_LABEL=$(1) ECO_MODE=$${view%:*} CORNERS=$${view\#*:} \
                      ECO_INPUT=$(2) ECO_SPEF=$(3) RUN_LOG_NAME_STEM=eco_$(1)_$${view/:/_} run || exit 1; \
                  done

.PHONY: top-eco

top-eco: $(TOP_ECO_REPORT)

$(TOP_ECO_REPORT): $(TOP_STAMPS)/eco.sha1
	rm -rf $(TOP_ECO_RESULTS) $(TOP_ECO_OBJECTS) $(TOP_ECO_REPORTS)
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_OBJECTS) $(TOP_ECO_REPORTS)
	$(TOP_ECO_RUN) ECO_STEP=extract ECO_INPUT=$(TOP_RESULTS)/6_final.odb ECO_SPEF=$(TOP_ECO_SPEF) \
	  RUN_LOG_NAME_STEM=eco_extract run
	$(call TOP_ECO_FIGURES,before,$(TOP_RESULTS)/6_final.odb,$(TOP_ECO_SPEF))
	$(TOP_ECO_RUN) ECO_STEP=balance ECO_LABEL=routed ECO_INPUT=$(TOP_RESULTS)/6_final.odb \
	  ECO_SPEF=$(TOP_ECO_SPEF) ECO_OUTPUT=$(TOP_ECO_OBJECTS)/7_balance.odb \
	  ECO_BALANCE_MARGIN=$(TOP_ECO_BALANCE_MARGIN) RUN_LOG_NAME_STEM=eco_balance run
	input=$(TOP_RESULTS)/6_final.odb; spef=$(TOP_ECO_SPEF); \
	if [ -f $(TOP_ECO_OBJECTS)/7_balance.odb ]; then \
	  $(TOP_ECO_RUN) ECO_STEP=route ECO_INPUT=$(TOP_ECO_OBJECTS)/7_balance.odb \
	    ECO_OUTPUT=$(TOP_ECO_OBJECTS)/7_balanced.odb RUN_LOG_NAME_STEM=eco_balance_route run || exit 1; \
	  input=$(TOP_ECO_OBJECTS)/7_balanced.odb; spef=$(TOP_ECO_OBJECTS)/balanced.spef; \
	  $(TOP_ECO_RUN) ECO_STEP=extract ECO_INPUT=$$input ECO_SPEF=$$spef \
	    RUN_LOG_NAME_STEM=eco_balance_extract run || exit 1; \
	  $(TOP_ECO_RUN) ECO_STEP=balance ECO_LABEL=balanced ECO_INPUT=$$input ECO_SPEF=$$spef \
	    RUN_LOG_NAME_STEM=eco_balance_after run || exit 1; \
	fi; \
	balanced=$$input; pass=0; \
	for item in $(TOP_ECO_PASSES); do \
	  pass=$$((pass + 1)); \
	  IFS=: read mode corner actions <<< "$$item"; \
	  $(TOP_ECO_RUN) ECO_STEP=repair ECO_MODE=$$mode CORNERS=$$corner ECO_ACTIONS="$${actions//,/ }" \
	    ECO_INPUT=$$input ECO_OUTPUT=$(TOP_ECO_OBJECTS)/7_repair_$$pass.odb ECO_SPEF=$$spef \
	    RUN_LOG_NAME_STEM=eco_repair_$$pass run || exit 1; \
	  input=$(TOP_ECO_OBJECTS)/7_repair_$$pass.odb; \
	done; \
	$(TOP_ECO_RUN) ECO_STEP=route ECO_INPUT=$$input ECO_OUTPUT=$(TOP_ECO_RESULTS)/7_eco.odb \
	  RUN_LOG_NAME_STEM=eco_route run || exit 1; \
	if [ ! -f $(TOP_ECO_RESULTS)/7_eco.odb ] && [ $$balanced != $(TOP_RESULTS)/6_final.odb ]; then \
	  cp $$balanced $(TOP_ECO_RESULTS)/7_eco.odb; \
	fi
	if [ -f $(TOP_ECO_RESULTS)/7_eco.odb ]; then \
	  cp $(TOP_ECO_RESULTS)/7_eco.odb $(TOP_ECO_RESULTS)/6_1_fill.odb && \
	  cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc && \
	  cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_final.sdc && \
	  $(TOP_ECO_ORFS) do-6_report do-gds; \
	else \
	  for file in $(TOP_ECO_COPIES); do cp $(TOP_RESULTS)/$$file $(TOP_ECO_RESULTS)/$$file || exit 1; done; \
	  echo "copy    nothing was repaired, so the ECO results are copies of the routed top" >> $(TOP_ECO_REPORT).new; \
	fi
	$(call TOP_ECO_FIGURES,after,$(TOP_ECO_RESULTS)/6_final.odb,$(TOP_ECO_RESULTS)/6_final.spef)
	$(TOP_ECO_RUN) ECO_STEP=balance ECO_LABEL=final ECO_INPUT=$(TOP_ECO_RESULTS)/6_final.odb \
	  ECO_SPEF=$(TOP_ECO_RESULTS)/6_final.spef ECO_BALANCE_LIMIT=$(TOP_ECO_BALANCE_LIMIT) \
	  RUN_LOG_NAME_STEM=eco_balance_final run
	mv $(TOP_ECO_REPORT).new $@
	cat $@
