# ==============================================================================
# route_eco.tcl
# Setup and hold repair on the routed design
# ==============================================================================

set block [ord::get_db_block]
set ::flow_dir [file dirname [file normalize [info script]]]
set flow_dir $::flow_dir
source [file join $flow_dir route_stack_keepout.tcl]

# ------------------------------------------------------------------------------
# Routed parasitics
# ------------------------------------------------------------------------------

# One extraction serves both corners, since ASAP7 has one set of rules. It
# runs in a second process (route_eco_extract.tcl), since it would drop the
# router's patch shapes from the wires that this stage keeps. The SPEF is
# read for each corner by name, because one read left the fast corner's hold
# a few ps off.
proc extract_routed { block } {
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  set log $::env(LOG_DIR)/5_3_route_eco_extract.log
  file delete $spef
  set ::env(ROUTE_ECO_SPEF) $spef
  set script [file join $::flow_dir route_eco_extract.tcl]
  if { [catch { exec [info nameofexecutable] -no_init -threads $::env(NUM_CORES) \
                  -exit $script >& $log } message] } {
    utl::error FLW 997 "The extraction session failed ($log): $message"
  }
  if { ![file exists $spef] } {
    utl::error FLW 998 "The extraction session wrote no SPEF ($log)."
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
extract_routed $block
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells by name with their footprint and place, to find what the repairs
# changed. LVT and SLVT cells share a footprint.
proc cell_snapshot { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {} footprint
    dict set cells [$inst getName] [list $footprint {*}[$inst getLocation]]
  }
  return $cells
}

proc hold_cell_count { block } {
  set count 0
  foreach inst [$block getInsts] {
    if { [string match {hold*} [$inst getName]] || [string match {HB*} [[$inst getMaster] getName]] } {
      incr count
    }
  }
  return $count
}

set cells_before [cell_snapshot $block]
utl::info FLW 984 "Hold buffers and delay cells before the repair: [hold_cell_count $block]."

# The global router follows every cell change from here on. Without it, its
# database callback crashed in the first swap (signal 11 in addDirtyNet).
global_route -start_incremental

set fixed_cells {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend fixed_cells $inst
  }
}

# ------------------------------------------------------------------------------
# Clock pins far out on the tree's upper nets
# ------------------------------------------------------------------------------

# Sign-off holds clock pins to 60 ps at TT. A wire-made slew reads about as
# high at TT as at the slow corner, so the limit here is 50 ps at the slow
# corner. The tree stage has buffered the registers over 40 ps on the
# placement estimate; what the routed wires add is buffered here. Port
# registers behind such a buffer are fed from the net above their leaf's
# driver, so that their latency stays where the tree stage set it
# (route_clock_slew.tcl). The new nets get the placement estimate until
# they are routed.
source [file join $flow_dir route_clock_slew.tcl]
source [file join $flow_dir port_registers.tcl]
set port_instances [port_register_list]
set clock_buffers [clock_sink_buffer $block 50.0 clock_sink_buffer $port_instances 0]
utl::info FLW 992 "Clock sink buffers added: [llength $clock_buffers]."
if { [llength $clock_buffers] > 0 } {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco.spef
  }
}
set changed_nets [dict create]
foreach net_name $::clock_sink_changed_nets {
  dict set changed_nets $net_name 1
}

# ------------------------------------------------------------------------------
# Setup by threshold swap
# ------------------------------------------------------------------------------

# LVT and SLVT cells share footprint and pins, so a swap changes no wire
repair_timing -setup -sequence vt_swap -setup_margin 0 -repair_tns 100 -skip_last_gasp

# ------------------------------------------------------------------------------
# Slew and capacitance on routed parasitics
# ------------------------------------------------------------------------------

# No repair runs after global routing otherwise, and the routed wires of
# some long nets gave slews over the limit at the slow corner. The resizer
# cannot take the routed parasitics here, and the global routes of a few
# nets no longer reach all their pins (RSZ-0074), so it works on the
# placement estimate with a margin. The routed parasitics are then read
# again for the hold repair.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco.spef
}

# ------------------------------------------------------------------------------
# Hold by delay cells at the failing pins
# ------------------------------------------------------------------------------

# Stock hold repair splits the driver's loads, and on a QN that feeds both the
# next SI and setup-critical logic it kept adding buffers that changed
# nothing. Here a delay cell goes in front of each failing pin alone, where
# the setup slack of that pin can take it.
set hold_cell HB1xp67_ASAP7_75t_L
set hold_master [[ord::get_db] findMaster $hold_cell]
unset_dont_use [get_lib_cells */$hold_cell]
# Only the nets that the repairs change are routed again, so the routed
# parasitics hold for every other net. The margin covers the new cells' own
# short nets, which are timed on the placement estimate until they are
# routed, and the threshold swaps of the final stage take what is left.
set hold_margin_ps $::env(ROUTE_ECO_HOLD_MARGIN_PS)
set setup_reserve_ps 40.0

set added 0
set skipped {}
for { set round 1 } { $round <= 4 } { incr round } {
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin_ps \
               -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
  # The paths go stale at the first edit, so their pins are taken first
  set failing_pins [lmap path $paths { $path pin }]
  set inserted 0
  set seen [dict create]
  foreach pin $failing_pins {
    set pin_name [get_full_name $pin]
    if { [dict exists $skipped $pin_name] || [dict exists $seen $pin_name] } {
      continue
    }
    dict set seen $pin_name 1
    set setup_slack [get_property $pin slack_max]
    if { $setup_slack < $setup_reserve_ps } {
      dict set skipped $pin_name $setup_slack
      continue
    }

    # An output port gets its delay cell on the net from the port buffer
    if { [$pin is_top_level_port] } {
      set bterm [$block findBTerm $pin_name]
      set old_net [$bterm getNet]
      set driver ""
      foreach iterm [$old_net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver eq "" } {
        dict set skipped $pin_name $setup_slack
        continue
      }
      lassign [$driver getAvgXY] found x y
      incr added
      insert_buffer -buffer_cell $hold_cell -net [get_nets [$old_net getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_$added -net_name eco_hold_net_$added
      dict set changed_nets [$old_net getName] 1
      incr inserted
      continue
    }

    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      utl::warn FLW 988 "No database pin for $pin_name."
      dict set skipped $pin_name $setup_slack
      continue
    }
    set old_net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    incr added
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    dict set changed_nets [$old_net getName] 1
    dict set changed_nets [[$iterm getNet] getName] 1
    incr inserted
  }
  utl::info FLW 980 "Hold round $round: $inserted delay cells."
  if { $inserted == 0 } {
    break
  }
}
set_dont_use [get_lib_cells */$hold_cell]
dict for {pin_name slack} $skipped {
  utl::warn FLW 981 "Hold miss left at $pin_name: setup slack [format %.1f $slack] ps."
}

# ------------------------------------------------------------------------------
# Placement and routing of the new cells
# ------------------------------------------------------------------------------

set changed_cells {}
dict for {name cell} [cell_snapshot $block] {
  if { ![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell } {
    lappend changed_cells $name
  }
}
utl::info FLW 986 "Cells added or changed by the repairs: [llength $changed_cells]."

if { [llength $changed_cells] > 0 } {
  foreach name $changed_cells {
    set inst [$block findInst $name]
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $fixed_cells {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # The old nets lost a pin and the new ones have none yet. Nets on cells
  # that repair_design added or resized, and on the legalized cells, are
  # routed again too. Every other wire stays as the first route left it.
  foreach name $changed_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set changed_nets [$net getName] 1
      }
    }
  }
  # The router, in a session of its own, stops on SE pins of nets that no
  # edit touched (DRT-1231, no access point) once a repair nearby makes it
  # rip such a net up: twice in runE's trial, and twice in the first build
  # of this stage, each attempt costing a quarter of an hour. A net whose
  # wires were removed routed cleanly in the next attempt. So every net that
  # reaches an SE pin, the scan enable tree, is routed again with the
  # changed nets.
  set enable_nets 0
  foreach inst [$block getInsts] {
    set enable_pin [$inst findITerm SE]
    if { $enable_pin eq "NULL" || ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    set net [$enable_pin getNet]
    if { $net ne "NULL" && ![dict exists $changed_nets [$net getName]] } {
      dict set changed_nets [$net getName] 1
      incr enable_nets
    }
  }
  utl::info FLW 929 "Scan enable nets routed again with the changed nets: $enable_nets."

  set unrouted 0
  dict for {net_name flag} $changed_nets {
    # A net that a repair removed has no wire left to remove
    set net [$block findNet $net_name]
    if { $net eq "NULL" } {
      utl::warn FLW 924 "Changed net $net_name is no longer in the database."
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  utl::info FLW 985 "Nets changed by the repairs: [dict size $changed_nets], wires removed from $unrouted of them."
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
  if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  stack_keepout_remove
  source [file join $flow_dir route_detail_setup.tcl]
  orfs_write_db $::env(RESULTS_DIR)/5_3_eco_placed.odb

  # Should the router still stop on a pin without access point, the wires
  # of that pin's net are removed too and the route is run again.
  set extra_nets [dict create]
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { detailed_route {*}$route_args } message]
    set route_log [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    set stuck [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if { [llength $stuck] == 0 || $attempt >= $::env(ROUTE_ECO_MAX_ATTEMPTS) } {
      utl::error FLW 925 "The incremental route stopped (attempt $attempt): $message"
    }
    foreach {match pin_name} $stuck {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if { $inst eq "NULL" } {
        utl::error FLW 926 "No instance for the pin $pin_name that stopped the route."
      }
      set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      dict set extra_nets [$net getName] 1
      utl::warn FLW 927 "Route attempt $attempt stopped on $pin_name: the wires of [$net getName] are removed too."
    }
  }
  utl::info FLW 928 "Incremental route done in $attempt attempts; [dict size $extra_nets] untouched nets were routed again for pin access."
  if { [repair_antennas] } {
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  if { ![design_is_routed] } {
    utl::error FLW 982 "Nets are left unrouted after the repair."
  }
} else {
  foreach inst $fixed_cells {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
}
utl::info FLW 983 "Added $added delay cells, left [dict size $skipped] hold misses."
utl::info FLW 987 "Hold buffers and delay cells after the repair: [hold_cell_count $block]."

# No extraction follows the last route here, for the patch shapes' sake
# (route_eco_extract.tcl). The final report extracts after the database and
# the DEF have been written.
