# ==============================================================================
# floorplan_wrong_layer.mk : bad partition settings, signals up to M7
# ==============================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
