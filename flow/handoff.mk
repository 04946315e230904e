# ==============================================================================
# handoff.mk : hand-off views of both levels and their manifest
# ==============================================================================

HANDOFF_DIR    ?= $(FLOW_ROOT)/build/handoff
HANDOFF_TIMING ?= $(CHECKS_BUILD)/flat_timing

# ------------------------------------------------------------------------------
# Top views
# ------------------------------------------------------------------------------

# Views come from the final top (the ECO stage's results, which sign-off
# reads), one corner to a session, each with the
# partition's view of its corner. The database is no prerequisite, so that
# the views never start the flow.
TOP_VIEWS       = $(TOP_WORK)/views
TOP_VIEW_FILES  = $(addprefix $(TOP_VIEWS)/chubut_dm,_slow.lib _typical.lib _fast.lib .lef .v .sdc _shift.sdc)
TOP_VIEW_INPUTS = $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.spef $(filter %.lib,$(PART_VIEW_FILES))
TOP_VIEW_RUN    = $(TOP_ECO_ORFS) RUN_SCRIPT=$(TOP_DIR_SCRIPTS)/write_views.tcl VIEW_DIR=$(TOP_VIEWS)

.PHONY: top-views handoff

top-views:
	@for file in $(TOP_VIEW_INPUTS); do \
	  test -s $$file || { echo "FAIL: $$file is missing or empty"; exit 1; }; done
	rm -f $(TOP_VIEWS)/chubut_dm*
	$(TOP_VIEW_RUN) CORNERS=slow RUN_LOG_NAME_STEM=views_slow run
	$(TOP_VIEW_RUN) CORNERS=typical RUN_LOG_NAME_STEM=views_typical run
	$(TOP_VIEW_RUN) CORNERS=fast RUN_LOG_NAME_STEM=views_fast run
	@for view in $(TOP_VIEW_FILES); do \
	  test -s $$view || { echo "FAIL: $$view was not written"; exit 1; }; done

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# Each entry is the file in the hand-off, its source and the target that made
# the source, or checkout for a committed file. There is one SPEF a level, the
# final report's, because the kit has one extraction rule set, and the flat
# timing reads the same files.
HANDOFF_ITEMS = \
  odb/dm_partition.odb              $(PART_RESULTS)/6_final.odb                 part-final \
  odb/chubut_dm.odb                 $(TOP_ECO_RESULTS)/6_final.odb              top-eco \
  gds/dm_partition.gds              $(PART_RESULTS)/6_final.gds                 part-final \
  gds/chubut_dm.gds                 $(TOP_ECO_RESULTS)/6_final.gds              top-eco \
  lef/dm_partition.lef              $(PART_VIEWS)/dm_partition.lef              part-abstract \
  lef/chubut_dm.lef                 $(TOP_VIEWS)/chubut_dm.lef                  top-views \
  lib/dm_partition_slow.lib         $(PART_VIEWS)/dm_partition_slow.lib         part-abstract \
  lib/dm_partition_typical.lib      $(PART_VIEWS)/dm_partition_typical.lib      part-abstract \
  lib/dm_partition_fast.lib         $(PART_VIEWS)/dm_partition_fast.lib         part-abstract \
  lib/chubut_dm_slow.lib            $(TOP_VIEWS)/chubut_dm_slow.lib             top-views \
  lib/chubut_dm_typical.lib         $(TOP_VIEWS)/chubut_dm_typical.lib          top-views \
  lib/chubut_dm_fast.lib            $(TOP_VIEWS)/chubut_dm_fast.lib             top-views \
  netlist/dm_partition.v            $(PART_VIEWS)/dm_partition.v                part-abstract \
  netlist/chubut_dm.v               $(TOP_VIEWS)/chubut_dm.v                    top-views \
  spef/dm_partition.spef            $(PART_RESULTS)/6_final.spef                part-final \
  spef/chubut_dm.spef               $(TOP_ECO_RESULTS)/6_final.spef             top-eco \
  sdc/dm_partition.sdc              $(PART_VIEWS)/dm_partition.sdc              part-abstract \
  sdc/dm_partition_shift.sdc        $(PART_VIEWS)/dm_partition_shift.sdc        part-abstract \
  sdc/chubut_dm.sdc                 $(TOP_VIEWS)/chubut_dm.sdc                  top-views \
  sdc/chubut_dm_shift.sdc           $(TOP_VIEWS)/chubut_dm_shift.sdc            top-views \
  pins/dm_partition_pin_groups.tcl  $(FLOW_ROOT)/flow/partition/pin_groups.tcl  checkout

# $(call HANDOFF_AFTER,file,source,target) fails when the file is older than
# what it was made from.
HANDOFF_AFTER = test ! $(2) -nt $(1) || { echo "FAIL: $(1) is older than $(2), run make $(3)"; exit 1; }

HANDOFF_MANIFEST = $(HANDOFF_DIR)/MANIFEST.txt

handoff:
	@for file in $(addprefix $(PART_RESULTS)/6_final,.odb .gds .spef .v) \
	             $(addprefix $(TOP_ECO_RESULTS)/6_final,.odb .gds .spef) $(PART_VIEW_FILES) \
	             $(addprefix $(PART_VIEWS)/dm_partition,.v .sdc _shift.sdc); do \
	  test -s $$file || { echo "FAIL: $$file is missing or empty"; exit 1; }; done
	@ls $(HANDOFF_TIMING)/*.rpt > /dev/null 2>&1 || \
	  { echo "FAIL: no flat timing report in $(HANDOFF_TIMING), run make flat-timing"; exit 1; }

	@$(call HANDOFF_AFTER,$(PART_RESULTS)/6_final.gds,$(PART_RESULTS)/6_final.odb,part-final)
	@$(call HANDOFF_AFTER,$(TOP_ECO_RESULTS)/6_final.gds,$(TOP_ECO_RESULTS)/6_final.odb,top-eco)
	@$(call HANDOFF_AFTER,$(PART_VIEWS)/dm_partition_slow.lib,$(PART_RESULTS)/6_final.odb,part-abstract)
	@cmp -s $(PART_VIEWS)/dm_partition.v $(PART_RESULTS)/6_final.v || \
	  { echo "FAIL: the partition views were not written from 6_final.odb, run make part-abstract"; exit 1; }
	@for sdc in dm_partition.sdc dm_partition_shift.sdc; do \
	  cmp -s $(PART_VIEWS)/$$sdc $(FLOW_ROOT)/flow/partition/$$sdc || \
	    { echo "FAIL: the partition views were written with another $$sdc, run make part-abstract"; exit 1; }; done
	@for report in $(HANDOFF_TIMING)/*.rpt; do \
	  for source in $(PART_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.odb; do \
	    $(call HANDOFF_AFTER,$$report,$$source,flat-timing); done; done

	$(MAKE) --no-print-directory -C $(FLOW_ROOT) top-views
	@$(MAKE) --no-print-directory -C $(FLOW_ROOT) lib-compare || \
	  { echo "FAIL: make lib-compare failed, so the views are not handed off"; exit 1; }
	@$(MAKE) --no-print-directory -C $(FLOW_ROOT) part-compare || \
	  { echo "FAIL: make part-compare failed, so the views are not handed off"; exit 1; }

	rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/timing
	@set -- $(HANDOFF_ITEMS); \
	while [ $$# -gt 0 ]; do \
	  mkdir -p $(HANDOFF_DIR)/$$(dirname $$1); \
	  cp $$2 $(HANDOFF_DIR)/$$1 || exit 1; \
	  echo "$$1 $$2 $$3" >> $(HANDOFF_DIR)/.sources; \
	  shift 3; \
	done
	@for report in $(HANDOFF_TIMING)/*.rpt $(HANDOFF_TIMING)/boundary.txt; do \
	  test -e $$report || continue; \
	  cp $$report $(HANDOFF_DIR)/timing/ || exit 1; \
	  echo "timing/$$(basename $$report) $$report flat-timing" >> $(HANDOFF_DIR)/.sources; \
	done
	@for table in $(CHECKS_LIB_DIR)/*_table.txt; do \
	  test -s $$table || { echo "FAIL: no lib-compare table in $(CHECKS_LIB_DIR)"; exit 1; }; \
	  cp $$table $(HANDOFF_DIR)/timing/lib_compare_$$(basename $$table) || exit 1; \
	  echo "timing/lib_compare_$$(basename $$table) $$table lib-compare" >> $(HANDOFF_DIR)/.sources; \
	done

	@commit=$$(git -C $(FLOW_ROOT) rev-parse HEAD) || { echo "FAIL: no git commit for the manifest"; exit 1; }; \
	test -z "$$(git -C $(FLOW_ROOT) status --porcelain)" || commit=$$commit-dirty; \
	{ echo "Chubut-DM hand-off"; \
	  echo; \
	  echo "commit   $$commit"; \
	  echo "written  $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo; \
	  printf '%-32s  %-64s  %-18s  %s\n' file sha256 "made by" source; \
	  while read file source target; do \
	    test -s $(HANDOFF_DIR)/$$file || { echo "FAIL: $$file is empty" >&2; exit 1; }; \
	    test $$target = checkout || target="make $$target"; \
	    printf '%-32s  %-64s  %-18s  %s\n' $$file $$(sha256sum < $(HANDOFF_DIR)/$$file | cut -c1-64) \
	      "$$target" $${source#$(FLOW_ROOT)/}; \
	  done < $(HANDOFF_DIR)/.sources; \
	  echo; \
	  echo "The SPEF of each level serves SS, TT and FF, since the kit has one extraction rule set."; \
	} > $(HANDOFF_MANIFEST).new
	@echo "hand-off of $$(wc -l < $(HANDOFF_DIR)/.sources) files in $(HANDOFF_DIR)"
	@rm $(HANDOFF_DIR)/.sources
	@mv $(HANDOFF_MANIFEST).new $(HANDOFF_MANIFEST)
