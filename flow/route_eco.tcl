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

# The fill stage bars no cell, so RVT is barred here from the resizer's
# swaps and repairs
set_dont_use [get_lib_cells */*_ASAP7_75t_R]

set exit_hold_ps     $::env(ROUTE_ECO_EXIT_HOLD_PS)
set exit_setup_ps    $::env(ROUTE_ECO_EXIT_SETUP_PS)
set max_rounds       $::env(ROUTE_ECO_ROUNDS)

# Repair margins are the exit margins plus what one route may move an
# endpoint near the margin that the round did not touch. The incremental
# route keeps the wires of untouched nets, and the route from the guides
# moves them all, so each has an allowance of its own. The configured
# movement holds until the stage has measured it on a route of that kind;
# the larger of the two is taken from then on.
set ::move_ps [dict create \
  incremental [dict create setup $::env(ROUTE_ECO_MOVE_SETUP_PS)      hold $::env(ROUTE_ECO_MOVE_HOLD_PS)] \
  full        [dict create setup $::env(ROUTE_ECO_FULL_MOVE_SETUP_PS) hold $::env(ROUTE_ECO_FULL_MOVE_HOLD_PS)]]
if { $::env(ROUTE_ECO_ROUTE) ni {incremental full} } {
  utl::error FLW 899 "ROUTE_ECO_ROUTE is $::env(ROUTE_ECO_ROUTE), not incremental or full."
}

# ------------------------------------------------------------------------------
# Extraction and timing of a routed database
# ------------------------------------------------------------------------------

# Runs route_eco_extract.tcl on the named database in RESULTS_DIR, reads its
# SPEF at the slow and fast corners of this session and returns its summary
# as a dict: worst {corner side} slack, misses {side corner} {pin slack ...},
# clock_slew {pin slew ...}.
proc eco_check { odb_name label } {
  set spef      $::env(RESULTS_DIR)/5_3_eco_$label.spef
  set summary   $::env(REPORTS_DIR)/5_3_eco_$label.timing
  set endpoints $::env(REPORTS_DIR)/5_3_eco_$label.endpoints
  set script    [file join $::flow_dir route_eco_extract.tcl]
  file delete $spef
  foreach corner {slow typical fast} {
    file delete $summary.$corner $endpoints.$corner
  }
  set ::env(ROUTE_ECO_ODB)       $odb_name
  set ::env(ROUTE_ECO_SPEF)      $spef
  set ::env(ROUTE_ECO_SUMMARY)   $summary
  set ::env(ROUTE_ECO_ENDPOINTS) $endpoints

  # Extraction, then the three corners side by side
  set ::env(ROUTE_ECO_CORNER) ""
  set log $::env(LOG_DIR)/5_3_route_eco_extract_$label.log
  if { [catch { exec [info nameofexecutable] -no_init -threads $::env(NUM_CORES) \
                  -exit $script >& $log } message] } {
    utl::error FLW 997 "The extraction session failed ($log): $message"
  }
  if { ![file exists $spef] } {
    utl::error FLW 998 "The extraction session wrote no SPEF ($log)."
  }
  eco_time_corners $script $label $summary $endpoints
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::eco_last_spef $spef
  set result [eco_read_timing $summary $endpoints]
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

# The three corners side by side, in sessions of their own
proc eco_time_corners { script label summary endpoints } {
  set threads [expr {max(1, $::env(NUM_CORES) / 3)}]
  set jobs {}
  foreach corner {slow typical fast} {
    set corner_log $::env(LOG_DIR)/5_3_route_eco_time_${label}_$corner.log
    lappend jobs "ROUTE_ECO_CORNER=$corner [info nameofexecutable] -no_init -threads $threads -exit $script > $corner_log 2>&1 & pids=\"\$pids \$!\""
  }
  set command "pids=''; [join $jobs {; }]; status=0; for pid in \$pids; do wait \$pid || status=1; done; exit \$status"
  if { [catch { exec bash -c $command } message] } {
    utl::error FLW 884 "A timing session failed ($::env(LOG_DIR)/5_3_route_eco_time_${label}_*.log): $message"
  }
  unset ::env(ROUTE_ECO_CORNER)
  foreach corner {slow typical fast} {
    if { ![file exists $summary.$corner] || ![file exists $endpoints.$corner] } {
      utl::error FLW 883 "The timing session at $corner wrote no summary or endpoint list."
    }
  }
}

# Summary and endpoint lists of the three corner sessions, as eco_check returns them
proc eco_read_timing { summary endpoints } {
  set result [dict create worst {} misses {} clock_slew {} endpoints {}]
  set slacks [dict create]
  foreach file_corner {slow typical fast} {
    set in [open $endpoints.$file_corner]
    while { [gets $in line] >= 0 } {
      if { [scan $line "%s %s %s %f" corner side pin slack] != 4 } {
        utl::error FLW 898 "Unparsed line in $endpoints.$file_corner: $line"
      }
      dict set slacks [list $corner $side] $pin $slack
    }
    close $in
  }
  if { [dict size $slacks] != 6 } {
    utl::error FLW 897 "The endpoint list $endpoints lacks a corner: [dict keys $slacks]"
  }
  dict set result endpoints $slacks
  set misses [dict create]
  foreach file_corner {slow typical fast} {
    set in [open $summary.$file_corner]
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
          utl::error FLW 957 "Unparsed line in $summary.$file_corner: $line"
        }
      }
    }
    close $in
  }
  dict set result misses $misses
  if { [dict size [dict get $result worst]] != 6 } {
    utl::error FLW 958 "The timing summary $summary lacks a corner: [dict get $result worst]"
  }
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

proc eco_exit_check { result max_rounds exit_setup_ps exit_hold_ps } {
  if { ![eco_closed $result] } {
    foreach key [dict keys [dict get $result misses]] {
      foreach {pin slack} [lrange [dict get $result misses $key] 0 9] {
        utl::warn FLW 949 "Left after round $max_rounds: $key at $pin, $slack ps."
      }
    }
    utl::error FLW 950 "Setup or hold is under the exit margins (setup $exit_setup_ps ps, hold $exit_hold_ps ps) after $max_rounds rounds."
  }
}

# ------------------------------------------------------------------------------
# Movement between two routes
# ------------------------------------------------------------------------------

proc eco_percentile { sorted fraction } {
  set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted $index]
}

# Change of each endpoint's slack from one route to the next, at each corner
# and side, apart for the endpoints in the fan-out of a changed cell. Logs
# the median, 99th and 99.9th percentile and maximum of its size, and the
# largest loss, over all endpoints and over those that were within
# ROUTE_ECO_MOVE_WINDOW_PS of slack on the earlier route. Returns the
# largest loss of the untouched endpoints in that window: the scan enable
# pins, hundreds of ps from any margin, moved by up to 30 ps in runM, and
# the delay cells of a round sit at its margin, so it is the largest move
# near the margin that a round must survive, not a percentile.
proc eco_movement { before after changed label } {
  set measured [dict create]
  set window $::env(ROUTE_ECO_MOVE_WINDOW_PS)
  foreach key [dict keys [dict get $after endpoints]] {
    lassign $key corner side
    set old_slacks [dict get $before endpoints $key]
    foreach group {all near} {
      foreach class {untouched changed} {
        set deltas($group,$class) {}
      }
    }
    dict for {pin slack} [dict get $after endpoints $key] {
      if { ![dict exists $old_slacks $pin] } {
        continue
      }
      set old_slack [dict get $old_slacks $pin]
      set delta [expr {$slack - $old_slack}]
      set class [expr {[dict exists $changed $pin] ? "changed" : "untouched"}]
      lappend deltas(all,$class) $delta
      if { $old_slack < $window } {
        lappend deltas(near,$class) $delta
      }
    }
    foreach group {all near} {
      foreach class {untouched changed} {
        set count [llength $deltas($group,$class)]
        if { $count == 0 } {
          utl::info FLW 894 "Movement $label, $corner $side, $group, $class: no endpoints."
          continue
        }
        set sizes [lsort -real [lmap delta $deltas($group,$class) { expr {abs($delta)} }]]
        set loss [expr {max(0.0, -[tcl::mathfunc::min {*}$deltas($group,$class)])}]
        utl::info FLW 893 [format "Movement %s, %s %s, %s, %s: %d endpoints, |change| median %.2f, p99 %.2f, p99.9 %.2f, max %.2f ps; largest loss %.2f ps." \
                             $label $corner $side $group $class $count [eco_percentile $sizes 0.5] \
                             [eco_percentile $sizes 0.99] [eco_percentile $sizes 0.999] \
                             [lindex $sizes end] $loss]
        if { $group eq "near" && $class eq "untouched" } {
          dict set measured $key $loss
        }
      }
    }
  }
  return $measured
}

# ------------------------------------------------------------------------------
# Wires split at a worker edge
# ------------------------------------------------------------------------------

# The router cuts wires at the edges of its workers, which lie on gcell
# lines, and can leave a wire there as two collinear segments that meet with
# one end truncated. A router in a later session reads a truncated end inside
# a pin of the same net as a connection to that pin, and a worker that holds
# the end but none of the pin's access points stops with DRT-1231. On runS's
# first route four such ends lie inside the M2 bars of SI and SE pins. Each
# pair is joined into one segment over the same metal before every route of
# this stage, so the net keeps its wire and its parasitics.

# Items of a wire, one path each: seg layer type rule x1 y1 ext1 x2 y2 ext2
# (ext -1 for the default extension), via layer type rule x y via opcode,
# rect layer type rule x y dx1 dy1 dx2 dy2. Empty for a wire with shorts,
# virtual wires, terminals or mask colors, which the router does not write.
proc eco_wire_items { wire } {
  # The decoder's getRect and getViaColor return what Tcl cannot read, so
  # patch offsets and via colors are taken from the opcodes
  set rects {}
  set length [$wire length]
  for { set index 0 } { $index < $length } { incr index } {
    set opcode [expr {[$wire getOpcode $index] & 31}]
    if { $opcode == 14 } {
      lappend rects [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]
    } elseif { $opcode == 17 || ($opcode == 16 && [$wire getData $index] != 0) } {
      return {}
    }
  }

  set items {}
  set rect_index 0
  set previous ""
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set code [$decoder next]] != 12 } {
    switch $code {
      0 - 1 {
        set layer    [$decoder getLayer]
        set type     [$decoder getWireType]
        set rule     ""
        set previous ""
      }
      4 - 5 {
        if { [$decoder getColor] ne "NULL" } {
          return {}
        }
        if { $code == 4 } {
          lassign [$decoder getPoint] x y
          set ext -1
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if { $previous ne "" && [lrange $previous 0 1] ne [list $x $y] } {
          lappend items [list seg $layer $type $rule {*}$previous $x $y $ext]
        }
        set previous [list $x $y $ext]
      }
      6 - 7 {
        if { $previous eq "" } {
          return {}
        }
        set via [expr {$code == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend items [list via $layer $type $rule {*}[lrange $previous 0 1] $via $code]
        set bottom [$via getBottomLayer]
        set layer  [expr {$layer eq $bottom ? [$via getTopLayer] : $bottom}]
        lset previous 2 -1
      }
      8 {
        if { $previous eq "" || $rect_index >= [llength $rects] } {
          return {}
        }
        lappend items [list rect $layer $type $rule {*}[lrange $previous 0 1] \
                         {*}[lindex $rects $rect_index]]
        incr rect_index
      }
      11 {
        set rule [$decoder getRule]
      }
      default {
        return {}
      }
    }
  }
  return $items
}

proc eco_write_wire { net items } {
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach item $items {
    lassign $item kind layer type rule
    if { $rule eq "" } {
      $encoder newPath $layer $type
    } else {
      $encoder newPath $layer $type $rule
    }
    switch $kind {
      seg {
        foreach {x y ext} [lrange $item 4 9] {
          # Three arguments give the extension; the property form takes two
          if { $ext < 0 } {
            $encoder addPoint $x $y
          } else {
            $encoder addPoint $x $y $ext
          }
        }
      }
      via {
        lassign [lrange $item 4 end] x y via code
        $encoder addPoint $x $y
        if { $code == 6 } {
          $encoder addVia $via
        } else {
          $encoder addTechVia $via
        }
      }
      rect {
        lassign [lrange $item 4 end] x y dx1 dy1 dx2 dy2
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
}

# Joins each pair of collinear segments of a wire that meet end to end on a
# gcell line with a truncated end there. Returns the joined items and the
# count of joins, or an empty list where a join would change the metal.
proc eco_join_items { items } {
  set joins 0
  while { 1 } {
    array unset ends
    set index 0
    foreach item $items {
      if { [lindex $item 0] eq "seg" } {
        lassign $item kind layer type rule x1 y1 ext1 x2 y2 ext2
        set direction [expr {$y1 == $y2 ? "x" : "y"}]
        lappend ends($layer,$direction,$x1,$y1) [list $index 1]
        lappend ends($layer,$direction,$x2,$y2) [list $index 2]
      }
      incr index
    }
    set joined 0
    foreach key [array names ends] {
      lassign [split $key ,] layer direction x y
      if { [llength $ends($key)] != 2 } {
        continue
      }
      set coordinate [expr {$direction eq "x" ? $x : $y}]
      if { ![info exists ::eco_gcell_line($direction,$coordinate)] } {
        continue
      }
      lassign $ends($key) first second
      lassign $first first_index first_end
      lassign $second second_index second_end
      set first_item  [lindex $items $first_index]
      set second_item [lindex $items $second_index]
      if { $first_index == $second_index || [lrange $first_item 1 3] ne [lrange $second_item 1 3] } {
        continue
      }

      # Far end and the extension at the meeting point of each segment
      set axis [expr {$direction eq "x" ? 0 : 1}]
      set segments {}
      foreach item [list $first_item $second_item] end [list $first_end $second_end] {
        set near [lrange $item [expr {$end == 1 ? 4 : 7}] [expr {$end == 1 ? 6 : 9}]]
        set far  [lrange $item [expr {$end == 1 ? 7 : 4}] [expr {$end == 1 ? 9 : 6}]]
        lappend segments [list $near $far]
      }
      lassign $segments first_segment second_segment
      if { [lindex $first_segment 0 2] != 0 && [lindex $second_segment 0 2] != 0 } {
        continue
      }
      set first_far  [lindex $first_segment 1 $axis]
      set second_far [lindex $second_segment 1 $axis]
      if { ($first_far - $coordinate) * ($second_far - $coordinate) >= 0 } {
        continue
      }
      if { $first_far > $coordinate } {
        lassign [list $first_segment $second_segment] second_segment first_segment
      }

      # The joined segment must cover exactly the metal of the two
      set rule [lindex $first_item 3]
      set half [expr {([expr {$rule eq "" ? [$layer getWidth] : [$rule getWidth]}]) / 2}]
      lassign [lmap segment [list $first_segment $second_segment] {
        lmap point $segment { expr {[lindex $point 2] < 0 ? $half : [lindex $point 2]} }
      }] low_extents high_extents
      lassign $low_extents low_near low_far
      lassign $high_extents high_near high_far
      set low_end  [expr {[lindex $first_segment 1 $axis] - $low_far}]
      set high_end [expr {[lindex $second_segment 1 $axis] + $high_far}]
      if { $low_end > $coordinate - $high_near || $high_end < $coordinate + $low_near } {
        return {}
      }
      set joined_item [list seg {*}[lrange $first_item 1 3] {*}[lindex $first_segment 1] \
                         {*}[lindex $second_segment 1]]
      set items [lreplace $items $first_index $first_index $joined_item]
      set items [lreplace $items $second_index $second_index]
      incr joins
      set joined 1
      break
    }
    if { !$joined } {
      return [list $items $joins]
    }
  }
}

# Joins the splits of every routed signal net. A net whose wire cannot be
# rebuilt loses its wire and is routed with the changed nets.
proc eco_join_splits { block label } {
  set grid [$block getGCellGrid]
  array unset ::eco_gcell_line
  foreach x [$grid getGridX] {
    set ::eco_gcell_line(x,$x) 1
  }
  foreach y [$grid getGridY] {
    set ::eco_gcell_line(y,$y) 1
  }
  set joins 0
  set joined_nets {}
  set unrouted_nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire eq "NULL" } {
      continue
    }

    # A truncated end on a gcell line, in either axis
    set candidate 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while { [set code [$decoder next]] != 12 } {
      if { $code == 5 } {
        lassign [$decoder getPoint_ext] x y ext
        if { $ext == 0 && ([info exists ::eco_gcell_line(x,$x)] || [info exists ::eco_gcell_line(y,$y)]) } {
          set candidate 1
          break
        }
      }
    }
    if { !$candidate } {
      continue
    }

    set items [eco_wire_items $wire]
    set result [expr {[llength $items] ? [eco_join_items $items] : {}}]
    if { [llength $result] == 0 } {
      odb::dbWire_destroy $wire
      lappend unrouted_nets [$net getName]
      continue
    }
    lassign $result joined_items count
    if { $count == 0 } {
      continue
    }
    eco_write_wire $net $joined_items
    if { [eco_wire_items [$net getWire]] ne $joined_items } {
      utl::error FLW 871 "The joined wire of [$net getName] does not read back as written."
    }
    incr joins $count
    lappend joined_nets [$net getName]
  }
  utl::info FLW 870 "$label: $joins split wire ends joined on [llength $joined_nets] nets ([join $joined_nets { }]); [llength $unrouted_nets] nets unrouted instead ([join $unrouted_nets { }])."
  return $unrouted_nets
}

# ------------------------------------------------------------------------------
# Cells and nets that a round changes
# ------------------------------------------------------------------------------

# Cells by name with their footprint and place, to find what the repairs
# changed. LVT, SLVT and RVT cells share a footprint.
proc cell_snapshot { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(L|SL|R)$} $master {} footprint
    dict set cells [$inst getName] [list $footprint {*}[$inst getLocation] $master]
  }
  return $cells
}

proc eco_slvt_share { block } {
  set slvt 0
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" } {
      continue
    }
    incr total
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  return [format "%d of %d (%.2f%%)" $slvt $total [expr {100.0 * $slvt / max(1, $total)}]]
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

# The router, in a session of its own, reads back the wires that it keeps,
# so their splits are joined before each route
proc eco_detailed_route { block route_args label } {
  eco_join_splits $block $label
  set start [clock seconds]
  detailed_route {*}$route_args
  utl::info FLW 872 [format "%s: detailed route took %.1f min, %d router violations." $label \
                       [expr {([clock seconds] - $start) / 60.0}] [drt::detailed_route_num_drvs]]
}

# Endpoints that a round's edits can move, for the movement figures: those
# in the fan-out of the driver of each net on a changed or swapped cell,
# and the data pins of the registers clocked through such a net.
proc eco_changed_endpoints { block cell_names } {
  set drivers [dict create]
  set clock_drivers [dict create]
  set ports [dict create]
  foreach name $cell_names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      set clock_net 0
      foreach net_iterm [$net getITerms] {
        if { [[$net_iterm getMTerm] getSigType] eq "CLOCK" && [$net_iterm isInputSignal] } {
          set clock_net 1
        }
      }
      foreach net_iterm [$net getITerms] {
        if { [$net_iterm isOutputSignal] } {
          set driver [[$net_iterm getInst] getName]/[[$net_iterm getMTerm] getName]
          dict set drivers $driver 1
          if { $clock_net } {
            dict set clock_drivers $driver 1
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "INPUT" } {
          dict set ports [$bterm getName] 1
        }
      }
    }
  }

  # Names go to get_pins one at a time: in a list, the escapes of bracketed
  # names came out doubled, and runS's round 1 found none of over 1,000
  # such drivers (STA-0363), so their endpoints were counted as untouched
  set from [dict create]
  foreach {names command} [list [dict keys $drivers] get_pins [dict keys $ports] get_ports] {
    foreach name $names {
      set object [$command -quiet $name]
      if { [llength $object] != 1 } {
        utl::error FLW 869 "No timing object for $name, a driver of a changed net."
      }
      dict set from $name $object
    }
  }
  set endpoints [dict create]
  if { [dict size $from] == 0 } {
    return $endpoints
  }
  foreach pin [get_fanout -from [dict values $from] -endpoints_only -flat] {
    dict set endpoints [get_full_name $pin] 1
  }
  if { [dict size $clock_drivers] > 0 } {
    set register_clocks [dict create]
    foreach pin [all_registers -clock_pins] {
      dict set register_clocks [get_full_name $pin] 1
    }
    set clock_from [lmap name [dict keys $clock_drivers] { dict get $from $name }]
    foreach pin [get_fanout -from $clock_from -flat] {
      if { [dict exists $register_clocks [get_full_name $pin]] } {
        foreach data_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
          dict set endpoints [get_full_name $data_pin] 1
        }
      }
    }
  }
  return $endpoints
}

# Places the changed cells, with every other cell locked, removes the wires
# of the changed nets and routes them again. Returns the number of cells
# changed.
proc eco_place_and_route { block cells_before fixed_cells changed_nets_name round } {
  upvar $changed_nets_name changed_nets
  # Threshold swaps keep the footprint, so they need no placement, but
  # they count as changed for the movement figures
  set changed_cells {}
  set swapped_cells {}
  dict for {name cell} [cell_snapshot $block] {
    if { ![dict exists $cells_before $name] || [lrange [dict get $cells_before $name] 0 2] ne [lrange $cell 0 2] } {
      lappend changed_cells $name
    } elseif { [lindex [dict get $cells_before $name] 3] ne [lindex $cell 3] } {
      lappend swapped_cells $name
    }
  }
  utl::info FLW 986 "Round $round: cells added or changed: [llength $changed_cells]; threshold swaps: [llength $swapped_cells]."

  set ::eco_changed_endpoints [eco_changed_endpoints $block [concat $changed_cells $swapped_cells]]
  set out [open $::env(REPORTS_DIR)/5_3_eco_round$round.changed w]
  puts $out [join [dict keys $::eco_changed_endpoints] \n]
  close $out
  utl::info FLW 890 "Round $round: [dict size $::eco_changed_endpoints] endpoints in the fan-out of the changed cells."
  if { [llength $changed_cells] == 0 && [dict size $changed_nets] == 0 } {
    foreach inst $fixed_cells {
      $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    return [llength $swapped_cells]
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
  set out [open $::env(REPORTS_DIR)/5_3_eco_round$round.nets w]
  puts $out [join [dict keys $changed_nets] \n]
  close $out
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc_$round.rpt -verbose 1 \
                    -droute_end_iter $::env(ROUTE_ECO_END_ITERATION)]
  # ROUTE_ECO_ROUTE = full routes the whole block again from its guides in
  # each round, in place of the incremental route of the changed nets
  set ::eco_route_kind $::env(ROUTE_ECO_ROUTE)
  if { $::eco_route_kind eq "full" } {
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
  }
  stack_keepout_remove
  source [file join $::flow_dir route_detail_setup.tcl]

  # Should the router still stop on a pin without access point, the wires
  # of that pin's net are removed too and the route is run again.
  set extra_nets [dict create]
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { eco_detailed_route $block $route_args "Round $round, attempt $attempt" } message]
    set route_log [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    set stuck [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if { [llength $stuck] == 0 || $attempt >= $::env(ROUTE_ECO_MAX_ATTEMPTS) } {
      utl::error FLW 925 "The route of round $round stopped (attempt $attempt): $message"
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
    eco_detailed_route $block $route_args "Round $round, marker attempt $marker_attempt"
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
    set ::eco_route_kind full
    # The pass limit of the first route, where the flow sets one
    set full_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc_$round.rpt -verbose 1]
    if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
      lappend full_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    eco_detailed_route $block $full_args "Round $round, route from the guides"
    set markers [drt::detailed_route_num_drvs]
    utl::info FLW 989 "Round $round: $markers router violations after the route from the guides."
  }
  if { $markers > 0 } {
    utl::error FLW 969 "The route of round $round ended with $markers router violations ($::env(REPORTS_DIR)/5_route_eco_drc_$round.rpt)."
  }
  if { [repair_antennas] } {
    eco_detailed_route $block $route_args "Round $round, after antenna repair"
    set markers [drt::detailed_route_num_drvs]
    if { $markers > 0 } {
      utl::error FLW 947 "The route after antenna repair in round $round ended with $markers router violations."
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log
  if { ![design_is_routed] } {
    utl::error FLW 982 "Nets are left unrouted after round $round."
  }
  return [expr {[llength $changed_cells] + [llength $swapped_cells]}]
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
# the setup slack of that pin can take it: the cell's own delay at SS plus
# the setup exit margin and the setup movement. Where the pin has no room,
# the cell goes on the short path's own branch, at the last input pin back
# along that path whose setup slack can take it, so that the long path into
# the endpoint is not delayed.

proc eco_branch_pin { pin reserve_ps } {
  set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 \
                          -endpoint_path_count 1] 0]
  if { $path_end eq "" } {
    return ""
  }
  # The points run from the startpoint to the endpoint, without the clock path
  set path_pins [lmap point [get_property $path_end points] { get_property $point pin }]
  for { set index [expr {[llength $path_pins] - 2}] } { $index > 0 } { incr index -1 } {
    set candidate [lindex $path_pins $index]
    if { [$candidate is_top_level_port] || [get_property $candidate direction] ne "input" } {
      continue
    }
    if { [get_property $candidate slack_max] >= $reserve_ps } {
      return $candidate
    }
  }
  return ""
}

set ::eco_hold_added 0
set ::eco_hold_skipped [dict create]
set ::eco_hold_branches [dict create]
proc eco_hold_repair { block changed_nets_name margin_ps reserve_ps } {
  upvar $changed_nets_name changed_nets
  set hold_cell HB1xp67_ASAP7_75t_L
  unset_dont_use [get_lib_cells */$hold_cell]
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
      if { [dict exists $seen $pin_name] } {
        continue
      }
      dict set seen $pin_name 1
      set setup_slack [get_property $pin slack_max]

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
        if { $driver eq "" || $setup_slack < $reserve_ps } {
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

      set target $pin
      if { $setup_slack < $reserve_ps } {
        set target [eco_branch_pin $pin $reserve_ps]
        if { $target eq "" } {
          dict set ::eco_hold_skipped $pin_name $setup_slack
          continue
        }
        set target_name [get_full_name $target]
        if { [dict exists $seen $target_name] } {
          continue
        }
        dict set seen $target_name 1
        dict lappend ::eco_hold_branches $pin_name $target_name
        utl::info FLW 891 [format "No room at %s (setup %.1f ps): delay cell at %s (setup %.1f ps)." \
                             $pin_name $setup_slack $target_name [get_property $target slack_max]]
      }
      set iterm [sta::sta_to_db_pin $target]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        utl::warn FLW 988 "No database pin for [get_full_name $target]."
        dict set ::eco_hold_skipped $pin_name $setup_slack
        continue
      }
      set old_net [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      incr ::eco_hold_added
      insert_buffer -buffer_cell $hold_cell -load_pins [list $target] \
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
set routes {}
set previous $result
while { ![eco_closed $result] } {
  incr round
  if { $round > $max_rounds } {
    break
  }
  set route_kind       $::env(ROUTE_ECO_ROUTE)
  set setup_margin_ps  [expr {$exit_setup_ps + [dict get $::move_ps $route_kind setup]}]
  set hold_margin_ps   [expr {$exit_hold_ps + [dict get $::move_ps $route_kind hold]}]
  set delay_reserve_ps [expr {$::env(ROUTE_ECO_DELAY_CELL_PS) + $setup_margin_ps}]
  utl::info FLW 889 [format "Round %d: setup repaired to %.2f ps, hold to %.2f ps for the %s route; delay cells only where setup is %.2f ps or more." \
                       $round $setup_margin_ps $hold_margin_ps $route_kind $delay_reserve_ps]
  set cells_before [cell_snapshot $block]
  # The global router follows every cell change from here on. Without it,
  # its database callback crashed in the first swap (signal 11 in
  # addDirtyNet).
  global_route -start_incremental
  set fixed_cells [eco_lock_cells $block]
  set changed_nets [dict create]

  # Setup by threshold swap: LVT and SLVT cells share footprint and pins
  repair_timing -setup -sequence vt_swap -setup_margin $setup_margin_ps -repair_tns 100 -skip_last_gasp
  utl::info FLW 888 [format "Round %d: worst setup after the swaps %.2f ps; SLVT cells %s." $round \
                       [sta::time_sta_ui [sta::worst_slack_cmd max]] [eco_slvt_share $block]]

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

  set inserted [eco_hold_repair $block changed_nets $hold_margin_ps $delay_reserve_ps]
  lappend delay_cells $inserted
  utl::info FLW 980 "Round $round: $inserted delay cells."
  if { [eco_place_and_route $block $cells_before $fixed_cells changed_nets $round] == 0 } {
    # Nothing left that a delay cell or a swap can mend
    utl::warn FLW 955 "Round $round changed no cell."
    break
  }
  write_db $::env(RESULTS_DIR)/5_3_eco_round$round.odb
  set result [eco_check 5_3_eco_round$round.odb round$round]

  # Margins for the next round from what this route moved. A round whose
  # route fell back to the guides was repaired for a smaller movement than
  # that route makes: its misses go to the next round, which repairs them
  # on that route, and its movement counts against the full route only.
  lappend routes $::eco_route_kind
  if { $::eco_route_kind ne $route_kind } {
    utl::warn FLW 873 "Round $round was repaired for the $route_kind route and fell back to the route from the guides (FLW-0979); its misses are repaired on that route in the next round."
  }
  # The incremental route keeps its allowance: what it moves comes from
  # coupling to the nets that the round rerouted, so it shrinks with the
  # round's edits, and an endpoint that it pushes under the exit margin is
  # repaired in the next round on that route. Raised to the largest loss,
  # the allowance would multiply the next round's edits.
  set measured [eco_movement $previous $result $::eco_changed_endpoints round$round]
  dict for {key size} $measured {
    lassign $key corner side
    if { $::eco_route_kind eq "full" && $size > [dict get $::move_ps full $side] } {
      dict set ::move_ps full $side $size
    }
  }
  utl::info FLW 887 [format "Round %d (%s route): movement allowed from here on: incremental setup %.2f ps, hold %.2f ps; full setup %.2f ps, hold %.2f ps." \
                       $round $::eco_route_kind \
                       [dict get $::move_ps incremental setup] [dict get $::move_ps incremental hold] \
                       [dict get $::move_ps full setup] [dict get $::move_ps full hold]]
  set previous $result
}

# A pin that had no room once and still misses is left without a fix
set unmended 0
dict for {pin_name slack} $::eco_hold_skipped {
  set hold ""
  foreach corner {slow typical fast} {
    set slacks [dict get $result endpoints [list $corner hold]]
    if { [dict exists $slacks $pin_name] && ($hold eq "" || [dict get $slacks $pin_name] < $hold) } {
      set hold [dict get $slacks $pin_name]
    }
  }
  if { $hold ne "" && $hold < $exit_hold_ps } {
    incr unmended
    utl::warn FLW 981 "No delay cell at $pin_name: setup slack [format %.1f $slack] ps, hold [format %.2f $hold] ps."
  } else {
    utl::info FLW 886 "No delay cell at $pin_name in some pass (setup slack [format %.1f $slack] ps); its hold is now $hold ps."
  }
}
dict for {pin_name targets} $::eco_hold_branches {
  utl::info FLW 885 "Delay cells for $pin_name on its short path's branch: $targets."
}
utl::info FLW 983 "Delay cells by round: $delay_cells; [dict size $::eco_hold_branches] pins mended on their branch; $unmended pins left without a fix."
utl::info FLW 874 "Routes by round: [expr {[llength $routes] ? [join $routes {, }] : {none}}]."
utl::info FLW 987 "Hold buffers and delay cells after the repair: [hold_cell_count $block]."
eco_exit_check $result $max_rounds $exit_setup_ps $exit_hold_ps
utl::info FLW 954 "Post-route closure met in $round rounds: every endpoint at or over $exit_setup_ps ps of setup and $exit_hold_ps ps of hold at SS, TT and FF."

# No extraction follows in this session, for the patch shapes' sake
# (route_eco_extract.tcl). The final report extracts after the database and
# the DEF have been written.
