# ==============================================================================
# route_eco_extract.tcl
# Routed parasitics of the first route, in a session of its own
# ==============================================================================

# The post-route stage (route_eco.tcl) starts this in a second openroad
# process with its own environment. extract_parasitics rewrites the wires
# that it reads and drops the router's patch shapes: on runD the final DEF,
# and so the GDS, came out without any of them. The stage keeps the routed
# wires and routes only the nets that it changes, so it must not extract in
# its own session; it reads the SPEF that this session writes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ROUTE_ECO_SPEF)
file delete $::env(DESIGN_NAME).totCap
utl::info FLW 996 "Routed parasitics of 5_2_route.odb written to $::env(ROUTE_ECO_SPEF)."
