# ==============================================================================
# route_eco_extract.tcl
# Routed parasitics and three-corner timing of a routed database, in a
# session of its own
# ==============================================================================

# The post-route stage (route_eco.tcl) starts this in a second openroad
# process after each route. extract_parasitics rewrites the wires that it
# reads and drops the router's patch shapes: on runD the final DEF, and so
# the GDS, came out without any of them. The stage keeps the routed wires
# and routes only the nets that it changes, so it must not extract in its
# own session; it reads the SPEF that this session writes.
#
# This session also times the database on that SPEF at the three corners
# that sign-off judges, SS, TT and FF: the flow itself loads only the slow
# and fast ones. It writes the worst setup and hold slack of each corner,
# the endpoints under the stage's exit margins, and the clock pins over the
# stage's clock slew limit, as Tcl lists, one a line, to ROUTE_ECO_SUMMARY.
#
# Inputs: ROUTE_ECO_ODB (a database in RESULTS_DIR), ROUTE_ECO_SPEF,
# ROUTE_ECO_SUMMARY, ROUTE_ECO_EXIT_HOLD_PS, ROUTE_ECO_EXIT_SETUP_PS and
# ROUTE_ECO_CLOCK_SLEW_PS.

set ::env(CORNERS) "slow typical fast"
set ::env(TYPICAL_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_ECO_ODB) 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ROUTE_ECO_SPEF)
file delete $::env(DESIGN_NAME).totCap
utl::info FLW 996 "Routed parasitics of $::env(ROUTE_ECO_ODB) written to $::env(ROUTE_ECO_SPEF)."

# One extraction serves every corner, since ASAP7 has one set of rules. The
# SPEF is read for each corner by name: one read left the fast corner's
# hold a few ps off.
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(ROUTE_ECO_SPEF)
}
set_propagated_clock [all_clocks]

set summary [open $::env(ROUTE_ECO_SUMMARY).tmp w]
foreach corner {slow typical fast} {
  foreach {side delay limit} [list setup max $::env(ROUTE_ECO_EXIT_SETUP_PS) \
                                   hold  min $::env(ROUTE_ECO_EXIT_HOLD_PS)] {
    set worst ""
    foreach path [find_timing_paths -corner $corner -path_delay $delay \
                    -group_path_count 1 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$path slack]]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
    if { $worst eq "" } {
      utl::error FLW 940 "No $side path was found at the $corner corner."
    }
    puts $summary [list worst $corner $side [format %.3f $worst]]
    foreach path [find_timing_paths -corner $corner -path_delay $delay -slack_max $limit \
                    -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] {
      puts $summary [list $side $corner [get_full_name [$path pin]] \
                       [format %.3f [sta::time_sta_ui [$path slack]]]]
    }
  }
}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if { $slew > $::env(ROUTE_ECO_CLOCK_SLEW_PS) } {
    puts $summary [list clock_slew [get_full_name $pin] [format %.1f $slew]]
  }
}
close $summary
file rename -force $::env(ROUTE_ECO_SUMMARY).tmp $::env(ROUTE_ECO_SUMMARY)
utl::info FLW 999 "Timing summary of $::env(ROUTE_ECO_ODB) written to $::env(ROUTE_ECO_SUMMARY)."
