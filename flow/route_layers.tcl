# ==============================================================================
# route_layers.tcl
# Global routing layers and capacity
# ==============================================================================

set_routing_layers -signal M2-M7

# The tree runs on M4 and M5, where the clock wire estimate was made
set_routing_layers -clock M4-M5

# ------------------------------------------------------------------------------
# Capacity held back for the detailed router
# ------------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M7 0.25
