# ==============================================================================
# route_eco.tcl
# Setup and hold closure on the routed design, in rounds timed on their own
# routing
# ==============================================================================

# Each round repairs on the extracted parasitics of the last route, places
# only the cells that it changed, routes again (the whole block from its
# guides, or with ROUTE_ECO_ROUTE = incremental the changed nets alone), and
# has the new wires extracted and timed at SS, TT and FF in a second session
# (route_eco_extract.tcl). The stage ends when every endpoint meets the exit
# margins at all three corners, and stops with an error if one misses after
# the last round, or if a route leaves a router violation.
#
# On runH the stage repaired once against wires that it had not routed yet
# (the new clock nets on their placement estimate), routed, and passed on
# what it had: hold at FF came out at -6.4 ps at sign-off, and the route
# left 711 router violations, which nothing checked.

set block [ord::get_db_block]
set ::flow_dir [file dirname [file normalize [info script]]]
set flow_dir $::flow_dir
source [file join $flow_dir route_stack_keepout.tcl]
source [file join $flow_dir route_clock_slew.tcl]
source [file join $flow_dir port_registers.tcl]

set repair_margin_ps $::env(ROUTE_ECO_HOLD_MARGIN_PS)
set exit_hold_ps     $::env(ROUTE_ECO_EXIT_HOLD_PS)
set exit_setup_ps    $::env(ROUTE_ECO_EXIT_SETUP_PS)
set max_rounds       $::env(ROUTE_ECO_ROUNDS)

# ------------------------------------------------------------------------------
# Extraction and timing of a routed database
# ------------------------------------------------------------------------------

# Runs route_eco_extract.tcl on the named database in RESULTS_DIR, reads its
# SPEF at the slow and fast corners of this session and returns its summary
# as a dict: worst {corner side} slack, misses {side corner} {pin slack ...},
# clock_slew {pin slew ...}.
proc eco_check { odb_name label } {
  set spef    $::env(RESULTS_DIR)/5_3_eco_$label.spef
  set summary $::env(REPORTS_DIR)/5_3_eco_$label.timing
  set log     $::env(LOG_DIR)/5_3_route_eco_extract_$label.log
  file delete $spef $summary
  set ::env(ROUTE_ECO_ODB)     $odb_name
  set ::env(ROUTE_ECO_SPEF)    $spef
  set ::env(ROUTE_ECO_SUMMARY) $summary
  set script [file join $::flow_dir route_eco_extract.tcl]
  if { [catch { exec [info nameofexecutable] -no_init -threads $::env(NUM_CORES) \
                  -exit $script >& $log } message] } {
    utl::error FLW 997 "The extraction session failed ($log): $message"
  }
  if { ![file exists $spef] || ![file exists $summary] } {
    utl::error FLW 998 "The extraction session wrote no SPEF or timing summary ($log)."
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::eco_last_spef $spef
  set result [dict create worst {} misses {} clock_slew {}]
  set misses [dict create]
  set in [open $summary]
  while { [gets $in line] >= 0 } {
    set kind [lindex $line 0]
    switch $kind {
      worst {
        lassign $line kind corner side slack
        dict set result worst [list $corner $side] $slack
      }
      setup - hold {
        lassign $line side corner pin slack
        dict lappend misses [list $side $corner] $pin $slack
      }
      clock_slew {
        lassign $line kind pin slew
        dict lappend result clock_slew $pin $slew
      }
      default {
        utl::error FLW 957 "Unparsed line in $summary: $line"
      }
    }
  }
  close $in
  dict set result misses $misses
  if { [dict size [dict get $result worst]] != 6 } {
    utl::error FLW 958 "The timing summary $summary lacks a corner: [dict get $result worst]"
  }
  foreach corner {slow typical fast} {
    set counts {}
    foreach side {setup hold} {
      if { [dict exists $result misses [list $side $corner]] } {
        lappend counts [expr {[llength [dict get $result misses [list $side $corner]]] / 2}]
      } else {
        lappend counts 0
      }
    }
    utl::info FLW 959 [format "%s, %s: worst setup %.2f ps, worst hold %.2f ps; %d setup and %d hold endpoints under %.1f and %.1f ps." \
                         $label $corner [dict get $result worst [list $corner setup]] \
                         [dict get $result worst [list $corner hold]] {*}$counts \
                         $::env(ROUTE_ECO_EXIT_SETUP_PS) $::env(ROUTE_ECO_EXIT_HOLD_PS)]
  }
  utl::info FLW 960 "$label: [expr {[llength [dict get $result clock_slew]] / 2}] clock pins over $::env(ROUTE_ECO_CLOCK_SLEW_PS) ps."
  set_propagated_clock [all_clocks]
  return $result
}

proc eco_closed { result } {
  if { [llength [dict get $result clock_slew]] > 0 } {
    return 0
  }
  foreach corner {slow typical fast} {
    if { [dict get $result worst [list $corner setup]] < $::env(ROUTE_ECO_EXIT_SETUP_PS) \
         || [dict get $result worst [list $corner hold]] < $::env(ROUTE_ECO_EXIT_HOLD_PS) } {
      return 0
    }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Cells and nets that a round changes
# ------------------------------------------------------------------------------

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

# Places the changed cells, with every other cell locked, removes the wires
# of the changed nets and routes them again. Returns the number of cells
# changed.
proc eco_place_and_route { block cells_before fixed_cells changed_nets_name round } {
  upvar $changed_nets_name changed_nets
  set changed_cells {}
  dict for {name cell} [cell_snapshot $block] {
    if { ![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell } {
      lappend changed_cells $name
    }
  }
  utl::info FLW 986 "Round $round: cells added or changed: [llength $changed_cells]."
  if { [llength $changed_cells] == 0 && [dict size $changed_nets] == 0 } {
    foreach inst $fixed_cells {
      $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    return 0
  }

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
  # that a repair added or resized, and on the legalized cells, are routed
  # again too. Every other wire stays as the last route left it.
  foreach name $changed_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set changed_nets [$net getName] 1
      }
    }
  }
  # The router, in a session of its own, stopped on SE pins of nets that no
  # edit touched (DRT-1231, no access point) once a repair nearby made it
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
  utl::info FLW 929 "Round $round: scan enable nets routed again with the changed nets: $enable_nets."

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
  utl::info FLW 985 "Round $round: nets changed: [dict size $changed_nets], wires removed from $unrouted of them."
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc_$round.rpt -verbose 1 \
                    -droute_end_iter $::env(ROUTE_ECO_END_ITERATION)]
  # ROUTE_ECO_ROUTE = full routes the whole block again from its guides in
  # each round, in place of the incremental route of the changed nets
  if { $::env(ROUTE_ECO_ROUTE) eq "full" } {
    set removed 0
    foreach net [$block getNets] {
      if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    utl::info FLW 900 "Round $round: the wires of all $removed signal nets are removed; the block is routed again from its guides."
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc_$round.rpt -verbose 1]
    if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
      lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
  } elseif { $::env(ROUTE_ECO_ROUTE) ne "incremental" } {
    utl::error FLW 899 "ROUTE_ECO_ROUTE is $::env(ROUTE_ECO_ROUTE), not incremental or full."
  }
  stack_keepout_remove
  source [file join $::flow_dir route_detail_setup.tcl]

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
      utl::error FLW 925 "The incremental route of round $round stopped (attempt $attempt): $message"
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
  set markers [drt::detailed_route_num_drvs]
  utl::info FLW 928 "Round $round: route done in $attempt attempts with $markers router violations; [dict size $extra_nets] untouched nets were routed again for pin access."

  # A router in this session holds the wires that it did not route as they
  # are, and on runH it left 711 markers that no pass touched (each pass
  # after the fourth took no time): every one lay between such wires, pins
  # and the rails, on nets that the first route had left clean. The signal
  # nets that such a marker names are therefore routed again in this
  # session, so that this router places them by its own view, and the route
  # is run again, up to ROUTE_ECO_MARKER_ATTEMPTS times.
  for { set marker_attempt 1 } { $markers > 0 && $marker_attempt <= $::env(ROUTE_ECO_MARKER_ATTEMPTS) } \
      { incr marker_attempt } {
    set report $::env(REPORTS_DIR)/5_route_eco_drc_$round.rpt
    if { ![file exists $report] } {
      utl::error FLW 970 "The router left $markers violations and no report ($report)."
    }
    set in [open $report]
    set text [read $in]
    close $in
    file copy -force $report $report.$marker_attempt
    set marker_nets [dict create]
    foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
      # Names keep their escapes, so the line is split on blanks, not as a list
      foreach source [regexp -all -inline {\S+} $sources] {
        if { [string match net:* $source] } {
          set net [$block findNet [string range $source 4 end]]
          if { $net ne "NULL" && ![$net isSpecial] } {
            dict set marker_nets [$net getName] 1
          }
        }
      }
    }
    if { [dict size $marker_nets] == 0 } {
      break
    }
    dict for {net_name flag} $marker_nets {
      set net [$block findNet $net_name]
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::warn FLW 976 "Round $round: $markers router violations left; the [dict size $marker_nets] signal nets that they name are routed again (attempt $marker_attempt)."
    detailed_route {*}$route_args
    set markers [drt::detailed_route_num_drvs]
    utl::info FLW 978 "Round $round: $markers router violations after marker attempt $marker_attempt."
  }
  # Should markers still stand, every signal wire is removed and the block
  # is routed again from its guides, as the first route was, in this
  # session. In runJ's first round the markers stood at 295 after the
  # seventh pass of the incremental route and its retry, and no pass
  # after that changed them.
  if { $markers > 0 && $::env(ROUTE_ECO_FULL_REROUTE) } {
    set removed 0
    foreach net [$block getNets] {
      if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    utl::warn FLW 979 "Round $round: $markers router violations left; the wires of all $removed signal nets are removed and the block is routed again from its guides."
    # The pass limit of the first route, where the flow sets one
    set full_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc_$round.rpt -verbose 1]
    if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
      lappend full_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    detailed_route {*}$full_args
    set markers [drt::detailed_route_num_drvs]
    utl::info FLW 989 "Round $round: $markers router violations after the route from the guides."
  }
  if { $markers > 0 } {
    utl::error FLW 969 "The incremental route of round $round ended with $markers router violations ($::env(REPORTS_DIR)/5_route_eco_drc_$round.rpt)."
  }
  if { [repair_antennas] } {
    detailed_route {*}$route_args
    set markers [drt::detailed_route_num_drvs]
    if { $markers > 0 } {
      utl::error FLW 947 "The route after antenna repair in round $round ended with $markers router violations."
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log
  if { ![design_is_routed] } {
    utl::error FLW 982 "Nets are left unrouted after round $round."
  }
  return [llength $changed_cells]
}

# Locks every placed cell, for a round's edits, and returns them
proc eco_lock_cells { block } {
  set fixed_cells {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend fixed_cells $inst
    }
  }
  return $fixed_cells
}

# ------------------------------------------------------------------------------
# Hold by delay cells at the failing pins
# ------------------------------------------------------------------------------

# Stock hold repair splits the driver's loads, and on a QN that feeds both the
# next SI and setup-critical logic it kept adding buffers that changed
# nothing. Here a delay cell goes in front of each failing pin alone, where
# the setup slack of that pin can take it. Returns the count of cells added.
set ::eco_hold_added 0
set ::eco_hold_skipped [dict create]
proc eco_hold_repair { block changed_nets_name margin_ps } {
  upvar $changed_nets_name changed_nets
  set hold_cell HB1xp67_ASAP7_75t_L
  unset_dont_use [get_lib_cells */$hold_cell]
  set setup_reserve_ps 40.0
  set inserted 0
  # The delay cells' own short nets are timed on the placement estimate
  # until they are routed, so a few passes follow each other here; the next
  # round judges them on their routes.
  for { set pass 1 } { $pass <= 4 } { incr pass } {
    set paths [find_timing_paths -path_delay min -slack_max $margin_ps \
                 -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
    # The paths go stale at the first edit, so their pins are taken first
    set failing_pins [lmap path $paths { $path pin }]
    set pass_inserted 0
    set seen [dict create]
    foreach pin $failing_pins {
      set pin_name [get_full_name $pin]
      if { [dict exists $::eco_hold_skipped $pin_name] || [dict exists $seen $pin_name] } {
        continue
      }
      dict set seen $pin_name 1
      set setup_slack [get_property $pin slack_max]
      if { $setup_slack < $setup_reserve_ps } {
        dict set ::eco_hold_skipped $pin_name $setup_slack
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
          dict set ::eco_hold_skipped $pin_name $setup_slack
          continue
        }
        lassign [$driver getAvgXY] found x y
        incr ::eco_hold_added
        insert_buffer -buffer_cell $hold_cell -net [get_nets [$old_net getName]] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name eco_hold_$::eco_hold_added -net_name eco_hold_net_$::eco_hold_added
        dict set changed_nets [$old_net getName] 1
        incr pass_inserted
        continue
      }

      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        utl::warn FLW 988 "No database pin for $pin_name."
        dict set ::eco_hold_skipped $pin_name $setup_slack
        continue
      }
      set old_net [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      incr ::eco_hold_added
      insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_$::eco_hold_added -net_name eco_hold_net_$::eco_hold_added
      dict set changed_nets [$old_net getName] 1
      dict set changed_nets [[$iterm getNet] getName] 1
      incr pass_inserted
    }
    incr inserted $pass_inserted
    if { $pass_inserted == 0 } {
      break
    }
  }
  set_dont_use [get_lib_cells */$hold_cell]
  return $inserted
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

utl::info FLW 984 "Hold buffers and delay cells before the repair: [hold_cell_count $block]."
set result [eco_check 5_2_route.odb route]

# Clock pins over the limit on the first route. The tree stage meets clock
# slew on the placement estimate, so none is expected. Should one remain,
# its buffer goes in and is routed and extracted in a round of its own,
# before any hold repair, so that hold is never repaired against a clock
# net that has not been routed.
set clock_buffers {}
if { [llength [dict get $result clock_slew]] > 0 } {
  set cells_before [cell_snapshot $block]
  global_route -start_incremental
  set fixed_cells [eco_lock_cells $block]
  set clock_buffers [clock_sink_buffer $block $::env(ROUTE_ECO_CLOCK_SLEW_PS) clock_sink_buffer \
                       [port_register_list]]
  set changed_nets [dict create]
  foreach net_name $::clock_sink_changed_nets {
    dict set changed_nets $net_name 1
  }
  eco_place_and_route $block $cells_before $fixed_cells changed_nets clock
  write_db $::env(RESULTS_DIR)/5_3_eco_clock.odb
  set result [eco_check 5_3_eco_clock.odb clock]
  if { [llength [dict get $result clock_slew]] > 0 } {
    utl::error FLW 948 "Clock pins are over $::env(ROUTE_ECO_CLOCK_SLEW_PS) ps after the clock buffers: [dict get $result clock_slew]"
  }
}
utl::info FLW 992 "Clock sink buffers added after routing: [llength $clock_buffers]."

set round 0
set delay_cells {}
while { ![eco_closed $result] } {
  incr round
  if { $round > $max_rounds } {
    break
  }
  set cells_before [cell_snapshot $block]
  # The global router follows every cell change from here on. Without it,
  # its database callback crashed in the first swap (signal 11 in
  # addDirtyNet).
  global_route -start_incremental
  set fixed_cells [eco_lock_cells $block]
  set changed_nets [dict create]

  # Setup by threshold swap: LVT and SLVT cells share footprint and pins
  repair_timing -setup -sequence vt_swap -setup_margin $exit_setup_ps -repair_tns 100 -skip_last_gasp

  if { $round == 1 } {
    # Slew and capacitance. The resizer cannot take the routed parasitics
    # here, and the global routes of a few nets no longer reach all their
    # pins (RSZ-0074), so it works on the placement estimate with a margin.
    # The routed parasitics are then read again for the hold repair.
    estimate_parasitics -placement
    repair_design -slew_margin 20 -cap_margin 20
    foreach corner {slow fast} {
      read_spef -corner $corner $::eco_last_spef
    }
  }

  set inserted [eco_hold_repair $block changed_nets $repair_margin_ps]
  lappend delay_cells $inserted
  utl::info FLW 980 "Round $round: $inserted delay cells."
  if { [eco_place_and_route $block $cells_before $fixed_cells changed_nets $round] == 0 } {
    # Nothing left that a delay cell or a swap can mend
    utl::warn FLW 955 "Round $round changed no cell."
    break
  }
  write_db $::env(RESULTS_DIR)/5_3_eco_round$round.odb
  set result [eco_check 5_3_eco_round$round.odb round$round]
}

dict for {pin_name slack} $::eco_hold_skipped {
  utl::warn FLW 981 "No delay cell at $pin_name: setup slack [format %.1f $slack] ps."
}
utl::info FLW 983 "Delay cells by round: $delay_cells; [dict size $::eco_hold_skipped] pins had no room for one."
utl::info FLW 987 "Hold buffers and delay cells after the repair: [hold_cell_count $block]."
if { ![eco_closed $result] } {
  foreach key [dict keys [dict get $result misses]] {
    foreach {pin slack} [lrange [dict get $result misses $key] 0 9] {
      utl::warn FLW 949 "Left after round $max_rounds: $key at $pin, $slack ps."
    }
  }
  utl::error FLW 950 "Setup or hold is under the exit margins (setup $exit_setup_ps ps, hold $exit_hold_ps ps) after $max_rounds rounds."
}
utl::info FLW 954 "Post-route closure met in $round rounds: every endpoint at or over $exit_setup_ps ps of setup and $exit_hold_ps ps of hold at SS, TT and FF."

# No extraction follows in this session, for the patch shapes' sake
# (route_eco_extract.tcl). The final report extracts after the database and
# the DEF have been written.
