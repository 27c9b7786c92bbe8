# ==============================================================================
# check_layout.tcl
# Track share, SLVT share and port register skew
# ==============================================================================
#
# openroad -no_init -threads 4 -exit scripts/check_layout.tcl, with LAYOUT_ODB
# and CHECK (tracks, slvt or port_skew) in the environment. tracks also writes
# its table to TRACK_REPORT when that is set. port_skew also takes
# PLATFORM_DIR, SDC, CORNER (slow or fast) and SPEF. Without SPEF the
# parasitics are estimated from placement. Every run ends in one PASS or FAIL
# line, and a run that cannot measure fails.

proc fail { message } {
  puts "$::check_name FAIL $message"
  exit 1
}

proc require_file { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
  if { ![file isfile $::env($name)] } {
    fail "$name $::env($name) does not exist"
  }
  return $::env($name)
}

set check_names {tracks TRACK_SHARE slvt SLVT_SHARE port_skew PORT_SKEW}
set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : ""}]
if { ![dict exists $check_names $check] } {
  set check_name CHECK_LAYOUT
  fail "CHECK must be one of [join [dict keys $check_names] {, }], not '$check'"
}
set check_name [dict get $check_names $check]

if { [catch { read_db [require_file LAYOUT_ODB] } message] } {
  fail "cannot read $::env(LAYOUT_ODB): $message"
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set layout_name [file tail $::env(LAYOUT_ODB)]

# ------------------------------------------------------------------------------
# Grid track share
# ------------------------------------------------------------------------------

# Tracks lost over the core: along each routing track, the length within
# wiring spacing of a VDD or VSS shape on the layer, over the track length in
# the core. The shapes are sorted into rails (followpins), pads (the via
# stacks' landings and the fill patches that the grid generator adds to them)
# and straps (every other supply wire). Returns the share in percent of
# each kind alone and of all together, in which a length that two kinds block
# counts once, and the number of shapes of each kind.
proc track_share { layer_name } {
  global block tech core
  set layer [$tech findLayer $layer_name]
  if { $layer eq "NULL" } {
    fail "layer $layer_name is not in the technology"
  }
  set grid [$block findTrackGrid $layer]
  if { $grid eq "NULL" } {
    fail "layer $layer_name has no track grid"
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set half_width [expr {[$layer getWidth] / 2}]
  set wide_spacing [ord::microns_to_dbu 0.072]
  set spacing [$layer getSpacing]

  if { $horizontal } {
    set tracks [lsort -integer -unique [$grid getGridY]]
    set low [$core yMin]
    set high [$core yMax]
    set start [$core xMin]
    set end [$core xMax]
  } else {
    set tracks [lsort -integer -unique [$grid getGridX]]
    set low [$core xMin]
    set high [$core xMax]
    set start [$core yMin]
    set end [$core yMax]
  }
  set tracks [lmap t $tracks { expr {$t >= $low && $t <= $high ? $t : [continue]} }]
  set track_count [llength $tracks]
  if { $track_count < 2 } {
    fail "layer $layer_name has fewer than two tracks over the core"
  }
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set first [lindex $tracks 0]

  # Each shape blocks a run of tracks over one interval along them. An event
  # opens the interval at the first track of the run and closes it after
  # the last.
  set events [dict create rails {} straps {} pads {}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if { $net eq "NULL" } {
      fail "supply net $net_name is not in the database"
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
          set kind pads
          set via [$sbox getTechVia]
          if { $via eq "NULL" } {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] via_x via_y
          set boxes {}
          foreach via_box [$via getBoxes] {
            if { [$via_box getTechLayer] eq $layer } {
              lappend boxes [list [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
                [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
            }
          }
        } elseif { [$sbox getTechLayer] eq $layer } {
          switch -- [$sbox getWireShapeType] {
            FOLLOWPIN { set kind rails }
            DRCFILL   { set kind pads }
            default   { set kind straps }
          }
          set boxes [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
        } else {
          continue
        }
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          set gap [expr {min($x1 - $x0, $y1 - $y0) > 2 * $half_width ? $wide_spacing : $spacing}]
          if { $horizontal } {
            lassign [list $y0 $y1 $x0 $x1] across0 across1 along0 along1
          } else {
            lassign [list $x0 $x1 $y0 $y1] across0 across1 along0 along1
          }
          set reach [expr {$gap + $half_width}]
          set index0 [expr {max(0, int(floor(double($across0 - $reach - $first) / $pitch)) + 1)}]
          set index1 [expr {min($track_count - 1, int(ceil(double($across1 + $reach - $first) / $pitch)) - 1)}]
          set along0 [expr {max($start, $along0 - $gap)}]
          set along1 [expr {min($end, $along1 + $gap)}]
          if { $index0 > $index1 || $along0 >= $along1 } {
            continue
          }
          dict lappend events $kind [list $index0 1 $along0 $along1] [list [expr {$index1 + 1}] -1 $along0 $along1]
        }
      }
    }
  }

  set result {}
  set all {}
  foreach kind {rails straps pads} {
    set kind_events [dict get $events $kind]
    dict set result ${kind}_shapes [expr {[llength $kind_events] / 2}]
    dict set result $kind [expr {100.0 * [blocked_length $kind_events] / ($track_count * double($end - $start))}]
    lappend all {*}$kind_events
  }
  dict set result total [expr {100.0 * [blocked_length $all] / ($track_count * double($end - $start))}]
  dict set result shapes [expr {[llength $all] / 2}]
  dict set result tracks $track_count
  dict set result pitch $pitch
  dict set result direction [expr {$horizontal ? "horizontal" : "vertical"}]
  return $result
}

# Sum over all tracks of the length that the open intervals cover. The
# positions along the tracks are cut into segments at every interval end,
# and a count of open intervals on each segment gives the covered length.
proc blocked_length { events } {
  if { ![llength $events] } {
    return 0
  }
  set ends {}
  foreach event $events {
    lappend ends [lindex $event 2] [lindex $event 3]
  }
  set ends [lsort -integer -unique $ends]
  set index 0
  foreach position $ends {
    set segment($position) $index
    incr index
  }
  set counts [lrepeat [llength $ends] 0]

  set covered 0
  set blocked 0
  set previous 0
  foreach event [lsort -integer -index 0 $events] {
    lassign $event track step along0 along1
    set blocked [expr {$blocked + $covered * ($track - $previous)}]
    set previous $track
    for { set i $segment($along0) } { $i < $segment($along1) } { incr i } {
      set count [expr {[lindex $counts $i] + $step}]
      lset counts $i $count
      if { $count == 1 && $step == 1 } {
        incr covered [expr {[lindex $ends [expr {$i + 1}]] - [lindex $ends $i]}]
      } elseif { $count == 0 } {
        incr covered [expr {[lindex $ends $i] - [lindex $ends [expr {$i + 1}]]}]
      }
    }
  }
  return $blocked
}

if { $check eq "tracks" } {
  set limits {M6 15.0 M7 25.0}
  set lines {}
  lappend lines [format "%-5s %-10s %8s %7s %7s %8s %8s %8s %8s %8s  %s" \
    Layer Direction "Pitch um" Tracks Shapes "Rails %" "Straps %" "Pads %" "Total %" "Limit %" Result]
  set figures {}
  set over {}
  foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set share [track_share $layer_name]
    set total [dict get $share total]
    set limit "-"
    set result ""
    if { [dict exists $limits $layer_name] } {
      set limit [format %.1f [dict get $limits $layer_name]]
      set result pass
      if { [dict get $share shapes] == 0 } {
        fail "$layout_name: no VDD or VSS shape on $layer_name, nothing measured"
      }
      lappend figures [format "%s %.2f%% (limit %.0f%%)" $layer_name $total $limit]
      if { $total > $limit } {
        set result FAIL
        lappend over $layer_name
      }
    }
    lappend lines [format "%-5s %-10s %8.3f %7d %7d %8.2f %8.2f %8.2f %8.2f %8s  %s" \
      $layer_name [dict get $share direction] [ord::dbu_to_microns [dict get $share pitch]] \
      [dict get $share tracks] [dict get $share shapes] [dict get $share rails] \
      [dict get $share straps] [dict get $share pads] $total $limit $result]
  }
  puts [join $lines "\n"]

  # The report is written before the verdict, so a failing run leaves it too
  if { [info exists ::env(TRACK_REPORT)] && $::env(TRACK_REPORT) ne "" } {
    set channel [open $::env(TRACK_REPORT) w]
    puts $channel "# =============================================================================="
    puts $channel "# [file tail $::env(TRACK_REPORT)]"
    puts $channel "# Generated by scripts/check_layout.tcl (CHECK=tracks)"
    puts $channel "# =============================================================================="
    puts $channel ""
    set shown $::env(LAYOUT_ODB)
    if { [string first "[pwd]/" $shown] == 0 } {
      set shown [string range $shown [string length "[pwd]/"] end]
    }
    puts $channel "Database  $shown"
    puts $channel [format "Core      %.3f %.3f %.3f %.3f um" \
      [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
      [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
    puts $channel ""
    puts $channel "Share of the track length over the core that lies within wiring spacing of"
    puts $channel "a VDD or VSS shape. Rails are the followpins, pads the landings of the via"
    puts $channel "stacks with the fill patches that the grid generator adds to them, straps"
    puts $channel "every other supply wire. Each kind is given alone, and the total counts a"
    puts $channel "length that two kinds block once."
    puts $channel ""
    puts $channel [join $lines "\n"]
    puts $channel ""
    puts $channel [expr {[llength $over] ? "Result    FAIL, over the limit on [join $over {, }]" : "Result    pass"}]
    close $channel
    puts "report written to $::env(TRACK_REPORT)"
  }

  if { [llength $over] } {
    fail "$layout_name: [join $figures {, }]; over the limit on [join $over {, }]"
  }
  puts "$check_name PASS $layout_name: [join $figures {, }]"
  exit 0
}

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

# Fill, decap and tap cells are physical only and are left out of the count.
# ASAP7 gives its decap cells the class CORE SPACER, as it does the fillers.
if { $check eq "slvt" } {
  set limit 35.0
  set cells 0
  set slvt 0
  set rvt 0
  set physical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    set name [$master getName]
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
         || [regexp {^(FILLER|DECAP|TAPCELL)} $name] } {
      incr physical
      continue
    }
    incr cells
    if { [string match *_SL $name] } {
      incr slvt
    } elseif { [string match *_R $name] } {
      incr rvt
    }
  }
  if { $cells == 0 } {
    fail "$layout_name: no standard cell found, nothing measured"
  }
  set share [expr {100.0 * $slvt / $cells}]
  set figure [format "%d SLVT of %d standard cells (%d RVT), %.2f%% (limit %.0f%%), %d fill, decap and tap cells not counted" \
    $slvt $cells $rvt $share $limit $physical]
  if { $share > $limit } {
    fail "$layout_name: $figure"
  }
  puts "$check_name PASS $layout_name: $figure"
  exit 0
}

# ------------------------------------------------------------------------------
# Port register skew
# ------------------------------------------------------------------------------

# Libraries of one corner
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set corner_tags {slow SS fast FF}
if { ![dict exists $corner_tags $corner] } {
  fail "CORNER must be slow or fast, not '$corner'"
}
if { ![info exists ::env(PLATFORM_DIR)] || ![file isdirectory $::env(PLATFORM_DIR)] } {
  fail "PLATFORM_DIR is not set or is no folder"
}
set platform $::env(PLATFORM_DIR)
set sdc [require_file SDC]
set spef ""
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  set spef [require_file SPEF]
}

# The files of each threshold are named by release as the platform names
# them, since the kit has the RVT SIMPLE file at FF under two names (211120
# and 250407), which a pattern would read twice.
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set libraries {}
foreach threshold {LVT SLVT RVT} {
  foreach {group release} $releases {
    lappend libraries {*}[glob -nocomplain \
      $platform/lib/NLDM/asap7sc7p5t_${group}_${threshold}_[dict get $corner_tags $corner]_nldm_$release.lib*]
  }
}
if { [llength $libraries] == 0 } {
  fail "no standard cell Liberty file of corner $corner in $platform/lib/NLDM"
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib
foreach library $libraries {
  if { [catch { read_liberty $library } message] } {
    fail "cannot read $library: $message"
  }
}

# A cell without a timing model would leave the clock paths unseen, so every
# master in use other than fill, decap and tap cells must have one.
set modelled   [dict create]
set unmodelled [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
       || [regexp {^(FILLER|DECAP|TAPCELL)} $name] } {
    continue
  }
  if { ![dict exists $modelled $name] } {
    dict set modelled $name [expr {[llength [get_lib_cells -quiet */$name]] > 0}]
  }
  if { ![dict get $modelled $name] } {
    dict incr unmodelled $name
  }
}
if { [dict size $unmodelled] > 0 } {
  set cells [tcl::mathop::+ {*}[dict values $unmodelled]]
  fail "$layout_name: $cells cells of [dict size $unmodelled] masters have no Liberty model at $corner,\
    such as [join [lrange [lsort [dict keys $unmodelled]] 0 4] {, }]"
}
puts "[llength $libraries] Liberty files of corner $corner model every cell in use"

# The SDC measures the mean arrival while it is read. scan_en is held low, as
# in the sign-off.
if { ![info exists ::env(SIGNOFF_MODE)] } {
  set ::env(SIGNOFF_MODE) func
}
set ::clock_tree_built 1
if { [catch { read_sdc $sdc } message] } {
  fail "cannot read $sdc: $message"
}
if { [info commands ::clock_arrival::measure] eq "" } {
  fail "$sdc does not source the clock arrival procedures"
}

# The placement estimate needs the clocks of the SDC, so it follows it
if { $spef ne "" } {
  if { [catch { read_spef $spef } message] } {
    fail "cannot read $spef: $message"
  }
  set parasitics "SPEF [file tail $spef]"
} else {
  source $platform/setRC.tcl
  source [file join [file dirname [info script]] .. flow place_wire_rc.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

# Port registers: those that an input reaches, or that reach an output,
# through logic alone. Clocks, resets and the two scan controls, which are
# constant in this mode, do not count. The chains' first and last
# flip-flops do: they meet scan_in and scan_out, and sign-off counts them.
set excluded {^(core_clk|fab_clk|core_rst_n|fab_rst_n|scan_mode|scan_en)$}
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if { ![regexp $excluded [get_name $port]] } {
    lappend inputs $port
  }
}
set outputs {}
foreach port [get_ports -filter "direction == output" *] {
  if { ![regexp $excluded [get_name $port]] } {
    lappend outputs $port
  }
}
if { ![llength $inputs] || ![llength $outputs] } {
  fail "no data input or output port found"
}
set port_instances [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                    [get_fanin -to $outputs -startpoints_only -flat]] {
  if { [$pin is_top_level_port] } {
    continue
  }
  dict set port_instances [get_full_name [$pin instance]] 1
}

# The clocks have no source latency, so the mean arrival over all registers
# is the insertion delay. The SRAMs are left out, as in the mean that the
# port budgets of the SDC count from.
puts "$layout_name, corner $corner, $parasitics"
puts [format "%-8s %9s %12s %9s %9s %9s %9s %9s" \
  clock registers "insertion ps" "port regs" "min ps" "max ps" "worst ps" "limit ps"]

set misses {}
set summary {}
foreach clock_name {core_clk fab_clk} {
  if { [get_clocks -quiet $clock_name] eq "" } {
    fail "clock $clock_name is not defined by $sdc"
  }
  lassign [::clock_arrival::measure $clock_name] name pins means
  if { [dict size $pins] == 0 || [dict size $means] != 1 } {
    fail "no register latency measured on $clock_name"
  }
  set mean [sta::time_sta_ui [lindex [dict values $means] 0]]

  set latencies {}
  dict for {pin corners} $pins {
    set instance [get_full_name [$pin instance]]
    if { [dict exists $port_instances $instance] } {
      lappend latencies [list [sta::time_sta_ui [lindex [dict values $corners] 0]] [get_full_name $pin]]
    }
  }
  if { ![llength $latencies] } {
    fail "no port register found on $clock_name"
  }
  set latencies [lsort -real -index 0 $latencies]
  set early [lindex $latencies 0 0]
  set late  [lindex $latencies end 0]
  set worst_pin [lindex $latencies [expr {$mean - $early > $late - $mean ? 0 : "end"}] 1]
  set worst [expr {max($mean - $early, $late - $mean)}]

  # A register passes within either bound, so the larger one is the limit
  set period [get_property [get_clocks $clock_name] period]
  set limit [expr {max(0.05 * $period, 30.0)}]

  puts [format "%-8s %9d %12.1f %9d %9.1f %9.1f %9.1f %9.1f" \
    $clock_name [dict size $pins] $mean [llength $latencies] $early $late $worst $limit]
  puts "         farthest from the mean: $worst_pin"
  lappend summary [format "%s %.1f ps (limit %.1f ps)" $clock_name $worst $limit]
  if { $worst > $limit } {
    lappend misses $clock_name
  }
}

if { [llength $misses] } {
  fail "$layout_name, $corner: port registers off the mean by [join $summary {, }]; over the limit on [join $misses {, }]"
}
puts "$check_name PASS $layout_name, $corner: port registers off the mean by [join $summary {, }]"
exit 0
