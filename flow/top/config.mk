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
export PART_VIEWS          ?= $(PROJECT_ROOT)/build/flow/partition/abstract
export ADDITIONAL_LEFS      = $(PART_VIEWS)/dm_partition.lef
export ADDITIONAL_LIBS      = $(PART_VIEWS)/dm_partition_slow.lib
export BLOCK_SLOW_VIEWS     = $(PART_VIEWS)/dm_partition_slow.lib
export BLOCK_FAST_VIEWS     = $(PART_VIEWS)/dm_partition_fast.lib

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
