# ==============================================================================
# route_eco_extract.tcl
# Routed parasitics and one corner's timing, in sessions of their own
# ==============================================================================

# The post-route stage (route_eco.tcl) starts this in other openroad
# processes after each route: once with ROUTE_ECO_CORNER unset, to extract,
# and then once for each of SS, TT and FF, to time the database on that SPEF.
# extract_parasitics rewrites the wires that it reads and drops the router's
# patch shapes: on runD the final DEF, and so the GDS, came out without any
# of them. The stage keeps its routed wires, so it must not extract in its
# own session; it reads the SPEF that the first session writes.
#
# Each corner is timed alone, on the SDC as committed and read after the
# SPEF, as sign-off does. The port budgets count from the register nearest
# the mean clock arrival (at_mean_arrival), which the flow's own SDC fixed at
# the tree stage on unrouted wires. With that pin, hold at FF on input-port
# paths read about 0.9 ps better in the flow than at sign-off (runK).
#
# Inputs: ROUTE_ECO_ODB (a database in RESULTS_DIR), ROUTE_ECO_SPEF,
# ROUTE_ECO_CORNER, ROUTE_ECO_SUMMARY and ROUTE_ECO_ENDPOINTS (written with
# the corner's name appended), ROUTE_ECO_EXIT_HOLD_PS,
# ROUTE_ECO_EXIT_SETUP_PS, ROUTE_ECO_CLOCK_SLEW_PS and RUSE_ISH_SDC.

source $::env(SCRIPTS_DIR)/load.tcl

if { ![info exists ::env(ROUTE_ECO_CORNER)] || $::env(ROUTE_ECO_CORNER) eq "" } {
  load_design $::env(ROUTE_ECO_ODB) 5_1_grt.sdc

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ROUTE_ECO_SPEF).tmp
  file rename -force $::env(ROUTE_ECO_SPEF).tmp $::env(ROUTE_ECO_SPEF)
  file delete $::env(DESIGN_NAME).totCap
  utl::info FLW 996 "Routed parasitics of $::env(ROUTE_ECO_ODB) written to $::env(ROUTE_ECO_SPEF)."
  exit
}

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------

# read_liberty.tcl unsets a global named corner
set timing_corner $::env(ROUTE_ECO_CORNER)
switch $timing_corner {
  slow    { set libraries $::env(SLOW_LIB_FILES) }
  typical { set libraries "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)" }
  fast    { set libraries $::env(FAST_LIB_FILES) }
}
set ::env(CORNERS) $timing_corner
set ::env([string toupper $timing_corner]_LIB_FILES) $libraries
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ROUTE_ECO_ODB)

# A cell without a model at this corner drops out of the timing without a
# word. With the typical list cut to LVT and SLVT, the RVT test database
# (runS's final database with 360 cells moved to RVT) lost 364 endpoints
# and read setup at TT 9.06 ps instead of 177.27 ps.
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ni {CORE_SPACER CORE_WELLTAP} } {
    dict set masters [$master getName] 1
  }
}
set unmodelled [dict create]
foreach name [dict keys $masters] {
  if { [llength [get_lib_cells -quiet */$name]] == 0 } {
    dict set unmodelled $name 1
  }
}
if { [dict size $unmodelled] > 0 } {
  utl::error FLW 892 "[dict size $unmodelled] masters have no Liberty model at $timing_corner,\
    such as [join [lrange [lsort [dict keys $unmodelled]] 0 4] {, }]."
}

read_spef $::env(ROUTE_ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RUSE_ISH_SDC)
set_propagated_clock [all_clocks]

set summary_file   $::env(ROUTE_ECO_SUMMARY).$timing_corner
set endpoints_file $::env(ROUTE_ECO_ENDPOINTS).$timing_corner
set summary   [open $summary_file.tmp w]
set endpoints [open $endpoints_file.tmp w]
foreach {side delay limit} [list setup max $::env(ROUTE_ECO_EXIT_SETUP_PS) \
                                 hold  min $::env(ROUTE_ECO_EXIT_HOLD_PS)] {
  set worst ""
  set paths [find_timing_paths -path_delay $delay -slack_max 1e6 \
               -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    set pin_name [get_full_name [$path pin]]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
    puts $endpoints [format "%s %s %s %.3f" $timing_corner $side $pin_name $slack]
    if { $slack < $limit } {
      puts $summary [list $side $timing_corner $pin_name [format %.3f $slack]]
    }
  }
  if { $worst eq "" } {
    utl::error FLW 940 "No $side path was found at the $timing_corner corner."
  }
  puts $summary [list worst $timing_corner $side [format %.3f $worst]]
}
if { $timing_corner eq "slow" } {
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew > $::env(ROUTE_ECO_CLOCK_SLEW_PS) } {
      puts $summary [list clock_slew [get_full_name $pin] [format %.1f $slew]]
    }
  }
}
close $endpoints
close $summary
file rename -force $endpoints_file.tmp $endpoints_file
file rename -force $summary_file.tmp $summary_file
utl::info FLW 999 "Timing at $timing_corner of $::env(ROUTE_ECO_ODB) written to $summary_file."
