# ==============================================================================
# partition.mk : partition flow stages, views and checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

RTL_FILES      := $(addprefix $(FLOW_ROOT)/,$(filter %.sv,$(shell cat $(FLOW_ROOT)/rtl/files.f)))
PART_RTL       ?= $(filter $(FLOW_ROOT)/rtl/common/% $(FLOW_ROOT)/rtl/partition/%,$(RTL_FILES))
PART_WORK      ?= $(FLOW_BUILD)/partition
PART_RESULTS    = $(PART_WORK)/results/asap7/dm_partition/base
PART_CONFIG     = $(FLOW_ROOT)/flow/partition/config.mk
PART_ORFS       = $(ORFS) DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) VERILOG_FILES="$(PART_RTL)"

PART_SETTINGS   = $(PART_CONFIG) $(FLOW_ROOT)/flow/common/asap7.mk
PART_SDC        = $(FLOW_ROOT)/flow/partition/dm_partition.sdc \
                  $(FLOW_ROOT)/flow/partition/dm_partition_flow.sdc
PART_FLOORPLAN  = $(FLOW_ROOT)/flow/partition/macro_place.tcl \
                  $(FLOW_ROOT)/flow/partition/pins.tcl \
                  $(FLOW_ROOT)/flow/partition/pdn.tcl \
                  $(FLOW_ROOT)/flow/common/scan_swap.tcl

# ------------------------------------------------------------------------------
# Stage stamps
# ------------------------------------------------------------------------------

# A stage is redone when the content of its RTL, scripts or settings changes,
# never for a new date or a new checkout folder alone. Each stamp holds the
# checksums of that content, without file names or comment lines of scripts
# and settings, and is rewritten only when one differs. The stages from
# placement on also follow the stage before them.
PART_STAMPS       = $(PART_WORK)/stamps
PART_STAGE_synth  = $(PART_RTL) $(PART_SDC) $(PART_SETTINGS)
PART_STAGE_floorplan = $(PART_FLOORPLAN)
PART_STAGE_place  = $(PART_SETTINGS) $(PART_SDC) $(FLOW_ROOT)/flow/common/scan_stitch.tcl \
                    $(FLOW_ROOT)/flow/common/connect_supplies.tcl \
                    $(FLOW_ROOT)/flow/partition/port_cells.tcl \
                    $(FLOW_ROOT)/flow/partition/post_global_place.tcl
PART_STAGE_cts    = $(PART_SETTINGS) $(PART_SDC) $(FLOW_ROOT)/flow/partition/pre_cts.tcl \
                    $(FLOW_ROOT)/flow/partition/post_cts.tcl $(FLOW_ROOT)/flow/partition/scan_reorder.tcl
PART_STAGE_route  = $(PART_SETTINGS) $(PART_SDC) $(FLOW_ROOT)/flow/partition/dm_partition_shift.sdc \
                    $(FLOW_ROOT)/flow/partition/eco.tcl $(FLOW_ROOT)/flow/top/eco.tcl
PART_STAGE_final  = $(PART_SETTINGS)
PART_STAGE_views  = $(FLOW_ROOT)/flow/partition/write_views.tcl $(FLOW_ROOT)/flow/common/liberty_views.tcl $(PART_SDC)

.PHONY: part-stamp-always

$(PART_STAMPS)/%.sha1: part-stamp-always
	@mkdir -p $(@D)
	@for file in $(PART_STAGE_$*); do \
	  test -r $$file || { echo "FAIL: $$file is missing" >&2; exit 1; }; \
	  case $$file in \
	    *.tcl|*.mk|*.sdc) grep -v '^[[:space:]]*#' $$file | sha1sum ;; \
	    *) sha1sum < $$file ;; \
	  esac; \
	done > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: part-synth part-floorplan part-place part-report part-cts part-route part-final part-abstract

part-synth: $(PART_RESULTS)/1_synth.odb
part-floorplan: $(PART_RESULTS)/2_floorplan.odb
part-place: $(PART_RESULTS)/3_place.odb $(PART_WORK)/place_report.txt
part-report: $(PART_WORK)/place_report.txt
part-cts: $(PART_RESULTS)/4_cts.odb
part-route: $(PART_RESULTS)/5_route.odb
part-final: $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.gds

# Sign-off reads the netlist under the stage's name, 1_synth.v.
$(PART_RESULTS)/1_synth.odb: $(PART_STAMPS)/synth.sha1
	$(PART_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(PART_RESULTS)/1_2_yosys.v $(PART_RESULTS)/1_synth.v

$(PART_RESULTS)/2_floorplan.odb: $(PART_RESULTS)/1_synth.odb $(PART_STAMPS)/floorplan.sha1
	$(PART_ORFS) do-floorplan

$(PART_RESULTS)/3_place.odb: $(PART_RESULTS)/2_floorplan.odb $(PART_STAMPS)/place.sha1
	$(PART_ORFS) do-place

$(PART_WORK)/place_report.txt: $(PART_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/common/place_report.tcl
	$(PART_ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/common/place_report.tcl \
	  PLACE_REPORT=$@ run

$(PART_RESULTS)/4_cts.odb: $(PART_RESULTS)/3_place.odb $(PART_STAMPS)/cts.sha1
	$(PART_ORFS) do-cts

# The routed partition then goes through the hold ECO below, and its result
# is 5_route.odb, which the final stage reads. The flow's own routed database
# stays as 5_4_routed.odb. A failed ECO leaves no 5_route.odb behind.
$(PART_RESULTS)/5_route.odb: $(PART_RESULTS)/4_cts.odb $(PART_STAMPS)/route.sha1
	rm -f $@ $(PART_RESULTS)/5_4_routed.odb
	$(PART_ORFS) do-route
	mv $@ $(PART_RESULTS)/5_4_routed.odb
	$(PART_ECO_STEPS)
	cp $(PART_ECO_RESULT) $@

# ------------------------------------------------------------------------------
# Hold ECO of the routed partition
# ------------------------------------------------------------------------------

# flow/partition/eco.tcl gives the reason. One mode at FF a session repairs
# hold below the margin on the extracted wires, then the changed cells are
# legalised and routed again, and the result is extracted and timed again in
# both modes at FF and SS. The report is $(PART_ECO_REPORT). part-eco runs
# the ECO again on the routed database as it stands.
PART_ECO_OBJECTS = $(PART_WORK)/objects/asap7/dm_partition/eco
PART_ECO_REPORT  = $(PART_WORK)/reports/asap7/dm_partition/eco/eco.rpt
PART_ECO_RESULT  = $(PART_ECO_OBJECTS)/5_5_eco.odb
PART_ECO_ORFS    = $(PART_ORFS) FLOW_VARIANT=eco ECO_REPORT=$(PART_ECO_REPORT).new \
                     ECO_HOLD_MARGIN=$(PART_ECO_HOLD_MARGIN) ECO_CLOCK_SLEW=60
PART_ECO_OWN     = $(PART_ECO_ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/partition/eco.tcl
PART_ECO_COMMON  = $(PART_ECO_ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/top/eco.tcl

# Hold slack in ps below which an endpoint is repaired: the 5 ps kept for
# flat timing, and 3 ps for the new wires and the neighbours that the router
# moves.
PART_ECO_HOLD_MARGIN = 8

define PART_ECO_STEPS
rm -rf $(PART_ECO_OBJECTS) $(dir $(PART_ECO_REPORT))
	mkdir -p $(PART_ECO_OBJECTS) $(dir $(PART_ECO_REPORT))
	echo "Partition hold ECO, margin $(PART_ECO_HOLD_MARGIN) ps" > $(PART_ECO_REPORT).new
	$(PART_ECO_COMMON) ECO_STEP=extract ECO_INPUT=$(PART_RESULTS)/5_4_routed.odb \
	  ECO_SPEF=$(PART_ECO_OBJECTS)/routed.spef RUN_LOG_NAME_STEM=eco_extract run
	$(PART_ECO_OWN) ECO_STEP=repair ECO_MODE=func CORNERS=fast ECO_INPUT=$(PART_RESULTS)/5_4_routed.odb \
	  ECO_OUTPUT=$(PART_ECO_OBJECTS)/5_4_repair_1.odb ECO_SPEF=$(PART_ECO_OBJECTS)/routed.spef \
	  RUN_LOG_NAME_STEM=eco_repair_func run
	$(PART_ECO_OWN) ECO_STEP=repair ECO_MODE=shift CORNERS=fast ECO_INPUT=$(PART_ECO_OBJECTS)/5_4_repair_1.odb \
	  ECO_OUTPUT=$(PART_ECO_OBJECTS)/5_4_repair_2.odb ECO_SPEF=$(PART_ECO_OBJECTS)/routed.spef \
	  RUN_LOG_NAME_STEM=eco_repair_shift run
	$(PART_ECO_COMMON) ECO_STEP=route ECO_INPUT=$(PART_ECO_OBJECTS)/5_4_repair_2.odb \
	  ECO_OUTPUT=$(PART_ECO_RESULT) RUN_LOG_NAME_STEM=eco_route run
	test -f $(PART_ECO_RESULT) || cp $(PART_RESULTS)/5_4_routed.odb $(PART_ECO_RESULT)
	$(PART_ECO_COMMON) ECO_STEP=extract ECO_INPUT=$(PART_ECO_RESULT) \
	  ECO_SPEF=$(PART_ECO_OBJECTS)/eco.spef RUN_LOG_NAME_STEM=eco_extract_after run
	for view in func:fast shift:fast func:slow shift:slow; do \
	  $(PART_ECO_OWN) ECO_STEP=report ECO_LABEL=after ECO_MODE=$${view%:*} CORNERS=$${view#*:} \
	    ECO_INPUT=$(PART_ECO_RESULT) ECO_SPEF=$(PART_ECO_OBJECTS)/eco.spef \
	    RUN_LOG_NAME_STEM=eco_after_$${view%:*}_$${view#*:} run || exit 1; \
	done
	mv $(PART_ECO_REPORT).new $(PART_ECO_REPORT)
	cat $(PART_ECO_REPORT)
endef

.PHONY: part-eco

part-eco:
	$(PART_ECO_STEPS)

$(PART_RESULTS)/6_final.odb: $(PART_RESULTS)/5_route.odb $(PART_STAMPS)/final.sha1
	$(PART_ORFS) do-finish

$(PART_RESULTS)/6_final.gds: $(PART_RESULTS)/6_final.odb
	$(PART_ORFS) do-gds

# ------------------------------------------------------------------------------
# Partition checks in CI
# ------------------------------------------------------------------------------

# CI runs every partition step through global placement afresh, whatever is
# in the work area, then holds the database to both SDCs.
CI_DB           = $(PART_RESULTS)/3_3_place_gp.odb
CI_CHECK        = $(PART_ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/common/ci_checks.tcl CHECK_DB=$(CI_DB)

.PHONY: ci-part-gpl ci-part-checks

ci-part-gpl:
	$(PART_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(PART_RESULTS)/1_2_yosys.v $(PART_RESULTS)/1_synth.v
	$(PART_ORFS) do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) -f $(FLOW_MAKEFILE) ci-part-checks

ci-part-checks:
	$(CI_CHECK) CHECK_SDC=$(FLOW_ROOT)/flow/partition/dm_partition.sdc RUN_LOG_NAME_STEM=ci_func run
	$(CI_CHECK) CHECK_SDC=$(FLOW_ROOT)/flow/partition/dm_partition_shift.sdc RUN_LOG_NAME_STEM=ci_shift run

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

FLOORPLAN_CHECK     = $(OPENROAD) $(FLOW_ROOT)/scripts/check_floorplan.tcl
PART_SETTINGS_ORDER = $(FLOW_ROOT)/flow/common/asap7.mk $(PART_CONFIG)
CASES               = $(FLOW_ROOT)/tests/cases

.PHONY: check-floorplan check-floorplan-part check-floorplan-self-test test-checks

# CI holds the database of its own run to the floorplan, and shows that each
# bad input is caught.
check-floorplan:
	env CHECK_LEVEL=partition CHECK_DB=$(CI_DB) CHECK_SETTINGS="$(PART_SETTINGS_ORDER)" $(FLOORPLAN_CHECK)

check-floorplan-self-test: test-checks

# The partition's own check reads the final database unless told otherwise.
PART_CHECK_STAGE   ?= 6_final

check-floorplan-part: $(PART_RESULTS)/$(PART_CHECK_STAGE).odb
	env CHECK_LEVEL=partition CHECK_DB=$< CHECK_SETTINGS="$(PART_SETTINGS_ORDER)" $(FLOORPLAN_CHECK)

# Each bad input must make its check fail, and fail for the planted fault.
test-checks: $(CI_DB)
	mkdir -p $(FLOW_BUILD)/tests
	! env CHECK_LEVEL=partition CHECK_DB=$< \
	  CHECK_SETTINGS="$(PART_SETTINGS_ORDER) $(CASES)/floorplan_wrong_layer.mk" \
	  $(FLOORPLAN_CHECK) > $(FLOW_BUILD)/tests/wrong_layer.log 2>&1
	grep -q "FAIL: MAX_ROUTING_LAYER is M7" $(FLOW_BUILD)/tests/wrong_layer.log
	env GOOD_DB=$< BAD_DB=$(FLOW_BUILD)/tests/moved_pin.odb $(OPENROAD) $(CASES)/floorplan_moved_pin.tcl
	! env CHECK_LEVEL=partition CHECK_DB=$(FLOW_BUILD)/tests/moved_pin.odb CHECK_SETTINGS="$(PART_SETTINGS_ORDER)" \
	  $(FLOORPLAN_CHECK) > $(FLOW_BUILD)/tests/moved_pin.log 2>&1
	grep -q "FAIL: pin idx_valid on the north edge" $(FLOW_BUILD)/tests/moved_pin.log
	grep -q "FAIL: pin idx_valid on M5, the match_index group is on M4" $(FLOW_BUILD)/tests/moved_pin.log
	grep -q "FAIL: pin idx_valid at y .* outside the match_index span" $(FLOW_BUILD)/tests/moved_pin.log
	env GOOD_DB=$< BAD_DB=$(FLOW_BUILD)/tests/swapped_pins.odb $(OPENROAD) $(CASES)/floorplan_swapped_pins.tcl
	! env CHECK_LEVEL=partition CHECK_DB=$(FLOW_BUILD)/tests/swapped_pins.odb CHECK_SETTINGS="$(PART_SETTINGS_ORDER)" \
	  $(FLOORPLAN_CHECK) > $(FLOW_BUILD)/tests/swapped_pins.log 2>&1
	grep -q "FAIL: pin order breaks at clk, number 1 from the north, where the table has idx_valid" $(FLOW_BUILD)/tests/swapped_pins.log
	! grep -q "FAIL: pin .* on the .* edge" $(FLOW_BUILD)/tests/swapped_pins.log
	env GOOD_DB=$< BAD_DB=$(FLOW_BUILD)/tests/far_port_cell.odb $(OPENROAD) $(CASES)/floorplan_far_port_cell.tcl
	! env CHECK_LEVEL=partition CHECK_DB=$(FLOW_BUILD)/tests/far_port_cell.odb CHECK_SETTINGS="$(PART_SETTINGS_ORDER)" \
	  $(FLOORPLAN_CHECK) > $(FLOW_BUILD)/tests/far_port_cell.log 2>&1
	grep -q "FAIL: first cell .* of port idx_data\[18\] is 8[0-9].[0-9] um from its pin, above 15 um" $(FLOW_BUILD)/tests/far_port_cell.log
	! $(PART_ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/common/ci_checks.tcl CHECK_DB=$< \
	  CHECK_SDC=$(CASES)/sdc_unmatched_port.sdc RUN_LOG_NAME_STEM=ci_bad_sdc run \
	  > $(FLOW_BUILD)/tests/unmatched_port.log 2>&1
	grep -q "FAIL: .*port 'idx_ready' not found" $(FLOW_BUILD)/tests/unmatched_port.log
	@echo "every bad input was caught"

# ------------------------------------------------------------------------------
# Partition views for the top
# ------------------------------------------------------------------------------

# Views come from the routed partition, one corner to a session. The slow
# session extracts the SPEF that the other two read, so it comes first.
PART_VIEW_SOURCE ?= 6_final
PART_VIEWS        = $(PART_WORK)/views
PART_VIEW_FILES   = $(PART_VIEWS)/dm_partition.lef $(PART_VIEWS)/dm_partition_slow.lib \
                    $(PART_VIEWS)/dm_partition_typical.lib $(PART_VIEWS)/dm_partition_fast.lib
PART_VIEW_RUN     = $(PART_ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/partition/write_views.tcl \
                      VIEW_SOURCE=$(PART_VIEW_SOURCE) VIEW_DIR=$(PART_VIEWS)

part-abstract: $(PART_VIEW_FILES)

$(PART_VIEW_FILES) &: $(PART_RESULTS)/$(PART_VIEW_SOURCE).odb $(PART_STAMPS)/views.sha1
	rm -f $(PART_VIEWS)/dm_partition*
	$(PART_VIEW_RUN) CORNERS=slow RUN_LOG_NAME_STEM=views_slow run
	$(PART_VIEW_RUN) CORNERS=typical RUN_LOG_NAME_STEM=views_typical run
	$(PART_VIEW_RUN) CORNERS=fast RUN_LOG_NAME_STEM=views_fast run
	@for view in $(PART_VIEW_FILES) $(PART_VIEWS)/dm_partition.v $(PART_VIEWS)/dm_partition.sdc; do \
	  test -s $$view || { echo "FAIL: $$view was not written"; exit 1; }; done

# ------------------------------------------------------------------------------
# Clock tree report
# ------------------------------------------------------------------------------

# Insertion delay and skew of the routed tree, one corner to a session, read
# with the SPEF of the views. The views are no prerequisite, so that the
# report never starts the flow.
PART_CLOCK_REPORT = $(PART_ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/common/clock_report.tcl \
                      CLOCK_REPORT_DB=$(PART_RESULTS)/6_final.odb \
                      CLOCK_REPORT_SPEF=$(PART_VIEWS)/dm_partition.spef \
                      CLOCK_REPORT_SDC=$(FLOW_ROOT)/flow/partition/dm_partition.sdc

.PHONY: part-clock-report

part-clock-report:
	@test -s $(PART_VIEWS)/dm_partition.spef || { echo "FAIL: $(PART_VIEWS)/dm_partition.spef is missing"; exit 1; }
	$(PART_CLOCK_REPORT) CORNERS=slow CLOCK_REPORT_FILE=$(PART_WORK)/clock_report_slow.txt \
	  RUN_LOG_NAME_STEM=clock_report_slow run
	$(PART_CLOCK_REPORT) CORNERS=fast CLOCK_REPORT_FILE=$(PART_WORK)/clock_report_fast.txt \
	  RUN_LOG_NAME_STEM=clock_report_fast run
	@for corner in slow fast; do \
	  test -s $(PART_WORK)/clock_report_$$corner.txt || { echo "FAIL: no clock report at $$corner"; exit 1; }; \
	  cat $(PART_WORK)/clock_report_$$corner.txt; done
