# ==============================================================================
# route_layers.tcl
# Global routing layers and capacity
# ==============================================================================

set_routing_layers -signal M2-M7

# Clock nets keep off M2 and M3, where the cell pins crowd. M4 to M7 are
# open to them, because with M4 and M5 alone and the tree's double spacing,
# global routing needed 25 minutes of extra iterations.
set_routing_layers -clock M4-M7

# ------------------------------------------------------------------------------
# Capacity held back for the detailed router
# ------------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M7 0.25
