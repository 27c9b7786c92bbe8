# ==============================================================================
# route_global_setup.tcl
# Layer capacity for the global route
# ==============================================================================

source [file join [file dirname [info script]] route_layers.tcl]

# ------------------------------------------------------------------------------
# Cell mirroring
# ------------------------------------------------------------------------------

# optimize_mirroring takes nets of equal length in address order and keeps
# the first of two cells that gain the same. Nets made after multi-threaded
# steps land at addresses that change from run to run: two builds of one
# tree-stage input mirrored different buffers of one delay chain, and global
# route then inserted 169 or 168 repair buffers. Mirroring therefore runs only
# on a database just loaded, whose nets keep fixed relative addresses.
optimize_mirroring

# ------------------------------------------------------------------------------
# Layer capacity
# ------------------------------------------------------------------------------

# M2 and M3 carry the pin access of every cell. The first detailed route left
# most of its violations there (end-of-line and corner spacing, shorts) while
# the global route used only a third of their tracks, so more of their
# capacity is held back here. The placer keeps the flat 0.25 of the
# floorplan, so that cells are not spread further.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
