# ==============================================================================
# flow_stops.tcl
# One stop of the late stages on its damaged input
# ==============================================================================

# STOP names the stop (FLW number). The flow's procs are taken from their
# files as they stand, and only their top-level proc blocks are evaluated,
# so that no stage runs.

foreach name {STOP BAD_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FLOW_STOPS FAIL $name is not set"
    exit 1
  }
}
set stop $::env(STOP)
set bad  $::env(BAD_DIR)
set ::flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set ::final_eco_flow_dir $::flow_dir

proc load_procs { name } {
  set in [open [file join $::flow_dir $name]]
  set chunk ""
  set count 0
  while { [gets $in line] >= 0 } {
    append chunk $line \n
    if { ![info complete $chunk] } {
      continue
    }
    if { [regexp {^\s*proc\s} $chunk] } {
      uplevel #0 $chunk
      incr count
    }
    set chunk ""
  }
  close $in
  if { $count == 0 || $chunk ne "" } {
    puts "FLOW_STOPS FAIL no procs read from $name"
    exit 1
  }
}

foreach name {route_eco.tcl final_eco.tcl vt_recovery.tcl} {
  load_procs $name
}

# Corner session inputs, as eco_check sets them
proc session_inputs { odb label } {
  set ::env(ROUTE_ECO_ODB)       $odb
  set ::env(ROUTE_ECO_SPEF)      $::env(RESULTS_DIR)/5_3_eco_$label.spef
  set ::env(ROUTE_ECO_SUMMARY)   $::env(REPORTS_DIR)/5_3_eco_$label.timing
  set ::env(ROUTE_ECO_ENDPOINTS) $::env(REPORTS_DIR)/5_3_eco_$label.endpoints
  set ::env(ROUTE_ECO_CORNER)    ""
}

proc read_database { path } {
  if { ![file exists $path] } {
    puts "FLOW_STOPS FAIL $path does not exist"
    exit 1
  }
  read_db $path
}

# A signal net with a wire and more than one pin loses it
proc remove_one_wire { } {
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1 } {
      puts "Wire of [$net getName] removed."
      odb::dbWire_destroy [$net getWire]
      return
    }
  }
  puts "FLOW_STOPS FAIL no routed signal net"
  exit 1
}

# The verdict's corner sessions, as their summary lists would give them
proc summary_verdict { odb label } {
  return [final_eco_read_timing $::env(BAD_DIR)/stray_miss.timing]
}

switch $stop {
  899 {
    source [file join $::flow_dir route_eco.tcl]
  }
  997 {
    eco_check truncated.odb stop_997
  }
  998 - 883 {
    set ::env(PLATFORM_TCL) $bad/exit_hook.tcl
    if { $stop == 998 } {
      eco_check fill.odb stop_998
    } else {
      session_inputs fill.odb stop_883
      eco_time_corners [file join $::flow_dir route_eco_extract.tcl] stop_883 \
        $::env(ROUTE_ECO_SUMMARY) $::env(ROUTE_ECO_ENDPOINTS)
    }
  }
  884 {
    session_inputs truncated.odb stop_884
    eco_time_corners [file join $::flow_dir route_eco_extract.tcl] stop_884 \
      $::env(ROUTE_ECO_SUMMARY) $::env(ROUTE_ECO_ENDPOINTS)
  }
  898 { eco_read_timing $bad/short_endpoint.timing $bad/short_endpoint.endpoints }
  897 { eco_read_timing $bad/fast_endpoints_lost.timing $bad/fast_endpoints_lost.endpoints }
  957 { eco_read_timing $bad/unknown_summary.timing $bad/unknown_summary.endpoints }
  958 { eco_read_timing $bad/fast_worst_lost.timing $bad/fast_worst_lost.endpoints }
  950 {
    eco_exit_check [eco_read_timing $bad/first_route.timing $bad/first_route.endpoints] \
      $::env(ROUTE_ECO_ROUNDS) $::env(ROUTE_ECO_EXIT_SETUP_PS) $::env(ROUTE_ECO_EXIT_HOLD_PS)
  }
  869 {
    read_database $bad/pattern_names.odb
    set in [open $bad/pattern_names.txt]
    set load [string trim [read $in]]
    close $in
    eco_changed_endpoints [ord::get_db_block] [list $load]
  }
  892 - 940 {
    set ::env(ROUTE_ECO_CORNER)    slow
    set ::env(ROUTE_ECO_SUMMARY)   $::env(REPORTS_DIR)/5_3_eco_stop_$stop.timing
    set ::env(ROUTE_ECO_ENDPOINTS) $::env(REPORTS_DIR)/5_3_eco_stop_$stop.endpoints
    if { $stop == 892 } {
      # The slow list without its RVT Liberty
      set ::env(ROUTE_ECO_ODB) rvt_cells.odb
      set ::env(SLOW_LIB_FILES) [lsearch -all -inline -not $::env(SLOW_LIB_FILES) *_RVT_*]
    } else {
      set ::env(ROUTE_ECO_ODB)  fill.odb
      set ::env(ROUTE_ECO_SPEF) $::env(FILL_SPEF)
      set ::env(RUSE_ISH_SDC)   $bad/clocks_without_ports.sdc
    }
    source [file join $::flow_dir route_eco_extract.tcl]
  }
  910 {
    set ::env(OPENROAD_EXE) /bin/true
    final_eco_extract
  }
  880 { final_eco_corners truncated.odb stop_880 }
  879 { final_eco_read_timing $bad/fast_summary_lost.timing }
  878 { final_eco_read_timing $bad/unknown_final_line.timing }
  877 { final_eco_read_timing $bad/typical_worst_lost.timing }
  956 { final_eco_met [final_eco_read_timing $bad/hold_under_one.timing] }
  909 {
    read_database $::env(FILL_ODB)
    remove_one_wire
    final_eco_wires_kept
  }
  857 {
    read_database $::env(FILL_ODB)
    set before [vt_recovery_unwired_nets]
    remove_one_wire
    vt_recovery_wires_kept $before
  }
  850 {
    read_lef $::env(TECH_LEF)
    set ::env(PLATFORM_DIR) $bad/platform_lvt_as_rvt
    vt_recovery_views
  }
  851 {
    read_lef $::env(TECH_LEF)
    set ::env(SLOW_LIB_FILES) [glob $bad/lvt_alone/*]
    vt_recovery_views
  }
  860 { vt_recovery_endpoints fast_list_lost }
  861 { vt_recovery_endpoints slack_not_number }
  863 {
    read_database $::env(PLACED_ODB)
    vt_recovery_verdict summary_verdict stop_863.odb "" 2.0 25.0 0.5
  }
  default {
    puts "FLOW_STOPS FAIL no demo for FLW-$stop"
    exit 1
  }
}
puts "FLOW_STOPS PASS FLW-$stop did not stop the session"
