# ==============================================================================
# config.mk : ORFS configuration of dm_partition
# ==============================================================================

export PROJECT_ROOT           ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/common/asap7.mk

export DESIGN_NAME            = dm_partition
export DESIGN_NICKNAME        = dm_partition
export PART_DIR               = $(FLOW_DIR)/partition

export VERILOG_FILES          ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                                $(sort $(wildcard $(PROJECT_ROOT)/rtl/partition/*.sv))
export SDC_FILE               = $(PART_DIR)/dm_partition_flow.sdc
export PART_FLOW_SDC          = $(PART_DIR)/dm_partition_flow.sdc
export ADDITIONAL_LEFS        = $(MACRO_LEF)
export ADDITIONAL_LIBS        = $(MACRO_LIB)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Two banks and the channel between them set the height, 54% utilization of
# the rows sets the width. The documents derive both.
export DIE_AREA               = 0 0 193.86 92.34
export CORE_AREA              = 1.08 1.08 192.78 91.26

export MACRO_ROWS_HALO_X      = 2
export MACRO_ROWS_HALO_Y      = 1
export MACRO_PLACE_HALO       = 2 1
export MACRO_PLACEMENT_TCL    = $(PART_DIR)/macro_place.tcl
export IO_CONSTRAINTS         = $(PART_DIR)/pins.tcl
export PDN_TCL                = $(PART_DIR)/pdn.tcl

export MAX_ROUTING_LAYER      = M6

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export PRE_GLOBAL_PLACE_TCL   = $(PART_DIR)/port_cells.tcl
export POST_GLOBAL_PLACE_TCL  = $(PART_DIR)/post_global_place.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export PRE_CTS_TCL            = $(PART_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PART_DIR)/post_cts.tcl
