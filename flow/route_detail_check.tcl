# ==============================================================================
# route_detail_check.tcl
# The first route ends clean
# ==============================================================================

# The router writes its database whatever markers it leaves, and ORFS checks
# only that every net is routed. A route that ends with markers stops here.
set route_markers [drt::detailed_route_num_drvs]
utl::info FLW 938 "First route: $route_markers router violations."
if { $route_markers > 0 } {
  utl::error FLW 939 "The first route ended with $route_markers router violations ($::env(REPORTS_DIR)/5_route_drc.rpt)."
}
