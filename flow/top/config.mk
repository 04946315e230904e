# ==============================================================================
# config.mk : ORFS configuration of chubut_dm
# ==============================================================================

export PROJECT_ROOT        ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/common/asap7.mk

export DESIGN_NAME          = chubut_dm
export DESIGN_NICKNAME      = chubut_dm
export TOP_DIR              = $(FLOW_DIR)/top

export VERILOG_FILES       ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                              $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE             = $(TOP_DIR)/chubut_dm.sdc

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------

# The partition is a macro here. Its RTL stays out of synthesis, which takes
# the cell from the slow view instead.
export PART_VIEWS          ?= $(PROJECT_ROOT)/build/flow/partition/views
export ADDITIONAL_LEFS      = $(PART_VIEWS)/dm_partition.lef
export ADDITIONAL_LIBS      = $(PART_VIEWS)/dm_partition_slow.lib
export BLOCK_SLOW_VIEWS     = $(PART_VIEWS)/dm_partition_slow.lib
export BLOCK_FAST_VIEWS     = $(PART_VIEWS)/dm_partition_fast.lib
export PART_GDS            ?= $(PROJECT_ROOT)/build/flow/partition/results/asap7/dm_partition/base/6_final.gds
export ADDITIONAL_GDS       = $(PART_GDS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Two partition columns, the spine between them and a margin for the ports
# set the width, the west column with the keep-out gap sets the height.
export DIE_AREA             = 0 0 449.82 444.42
export CORE_AREA            = 1.08 1.08 448.74 443.34

export MACRO_ROWS_HALO_X    = 1
export MACRO_ROWS_HALO_Y    = 1
export MACRO_PLACE_HALO     = 1 1
export MACRO_PLACEMENT_TCL  = $(TOP_DIR)/partition_place.tcl
export PDN_TCL              = $(TOP_DIR)/pdn.tcl

export MAX_ROUTING_LAYER    = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY        = 0.60

# Scan chains are stitched by location once the cells have places, and
# repair then buffers their long wires.
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan_stitch.tcl

# The flow leaves scan_en and test_mode free in the SDC, so that hold is
# repaired on the chains as well.
export FLOW_SCAN_PATHS_TIMED = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Port budgets follow the tree, so the SDC is read again after it and timing
# is repaired there rather than by the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC              = $(SDC_FILE)
export PRE_CTS_TCL          = $(TOP_DIR)/pre_cts.tcl
export POST_CTS_TCL         = $(TOP_DIR)/post_cts.tcl

# report_checks from axi_clk_en, which gates the clock ahead of the
# reference pin, never ends, so the stock metrics are left out and each
# stage is reported by its own script.
export SKIP_REPORT_METRICS  = 1

# ------------------------------------------------------------------------------
# Routing and finish
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_rc.tcl
