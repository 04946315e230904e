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
TOP_ORFS        = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) VERILOG_FILES="$(TOP_RTL)" \
                    PART_VIEWS=$(PART_VIEWS)

TOP_SETTINGS    = $(TOP_CONFIG) $(FLOW_ROOT)/flow/common/asap7.mk
TOP_FLOORPLAN   = $(FLOW_ROOT)/flow/top/partition_place.tcl \
                  $(FLOW_ROOT)/flow/top/pins.tcl \
                  $(FLOW_ROOT)/flow/top/pdn.tcl \
                  $(FLOW_ROOT)/flow/common/scan_swap.tcl
TOP_SETTINGS_ORDER = $(FLOW_ROOT)/flow/common/asap7.mk $(TOP_CONFIG)

.PHONY: top-synth top-floorplan top-place top-report check-floorplan-top

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/place_report.txt
top-report: $(TOP_WORK)/place_report.txt

$(TOP_RESULTS)/1_synth.odb: $(TOP_RTL) $(FLOW_ROOT)/flow/top/chubut_dm.sdc $(TOP_SETTINGS) $(PART_VIEW_FILES)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN)
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) do-place

$(TOP_WORK)/place_report.txt: $(TOP_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/common/place_report.tcl
	$(TOP_ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/common/place_report.tcl PLACE_REPORT=$@ run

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
