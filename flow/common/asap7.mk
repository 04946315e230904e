# ==============================================================================
# asap7.mk : ASAP7 settings shared by partition and top
# ==============================================================================

export PLATFORM              = asap7
export FLOW_DIR              = $(PROJECT_ROOT)/flow
export COMMON_DIR            = $(FLOW_DIR)/common

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT          = LVT SLVT
export CORNER                = WC

export MACRO_LEF             = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export MACRO_LIB             = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The typical corner serves only the partition's typical view.
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(MACRO_LIB) $(BLOCK_SLOW_VIEWS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(MACRO_LIB) $(BLOCK_FAST_VIEWS)
export TYPICAL_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(MACRO_LIB)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND    = slang
export SYNTH_ARGS            = -noabc
export ADDER_MAP_FILE        =
export SYNTH_INSBUF          = 0

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export POST_FLOORPLAN_TCL    = $(COMMON_DIR)/scan_swap.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/connect_supplies.tcl
export POST_RESIZE_TCL       = $(COMMON_DIR)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/connect_supplies.tcl
export HOLD_SLACK_MARGIN     = 10

# Repair works on estimated wires. A routed net ran 7% over the 320 ps slew
# limit after repair had passed it, so repair keeps a margin.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 10
