# ==============================================================================
# final_eco.tcl
# Threshold swaps on the routed and filled design: the last setup and hold
# misses, without a new route
# ==============================================================================

# The post-route stage meets setup and hold against the first route and then
# routes the block again, which moves a few paths. On runE's final database,
# OpenROAD's extraction gave the same worst slacks as sign-off (-7.00 ps setup
# at the slow corner, -2.08 ps hold at the fast one), so the misses left after
# that route are read here and mended by swaps between threshold twins
# (LVT, SLVT and RVT share footprint and pins). No wire changes, so the route
# stands.
#
# Runs as the final report's PRE hook, ahead of the final database and DEF.
#
# The block's verdict after the swaps is taken one corner a session, at SS,
# TT and FF on the committed SDC read after the SPEF (route_eco_extract.tcl,
# as the post-route stage and sign-off time it), and not from this session.

set block [ord::get_db_block]
set ::final_eco_flow_dir [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Parasitics of the routed design
# ------------------------------------------------------------------------------

# Extraction in this session would drop the router's patch shapes from the
# wires that are written after this hook, so it runs in a session of its own
# on the same database.
proc final_eco_extract { } {
  set spef   $::env(RESULTS_DIR)/6_eco.spef
  set script $::env(OBJECTS_DIR)/final_eco_extract.tcl
  set out [open $script w]
  puts $out "read_db $::env(RESULTS_DIR)/6_1_fill.odb"
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $out "write_spef $spef"
  close $out
  file delete $spef
  exec $::env(OPENROAD_EXE) -no_splash -exit -threads $::env(NUM_CORES) $script \
    >@ stdout 2>@ stderr
  file delete [file join [pwd] $::env(DESIGN_NAME).totCap]
  if { ![file exists $spef] } {
    utl::error FLW 910 "The extraction session wrote no $spef."
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

final_eco_extract

# The flow's SDC (6_1_fill.sdc) keeps the port budgets' reference registers
# (at_mean_arrival) where the tree stage chose them, on unrouted wires. On
# runQ's final database this session read hold at FF -0.96 ps on
# u_packet_fifo.g_input[0].group_data[28] with it, where one-corner sessions
# on the committed SDC read +2.14 ps, the post-route stage's own figure. The
# SDC is read again here after the SPEF for the swaps. With both corners
# loaded, at_mean_arrival takes the register nearest the mean at both, which
# read +3.91 ps on the same pin, so this session is not the verdict either.
set ::clock_tree_built 1
read_sdc $::env(RUSE_ISH_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# One session a corner
# ------------------------------------------------------------------------------

# Times the named database in RESULTS_DIR on 6_eco.spef at SS, TT and FF, one
# openroad process each, side by side, and returns a dict: worst {corner
# side} slack, misses {pin side corner slack ...} under 1 ps. The swaps change
# no wire, so the SPEF serves a swapped database too.
proc final_eco_corners { odb_name label } {
  set summary   $::env(REPORTS_DIR)/6_eco_$label.timing
  set endpoints $::env(REPORTS_DIR)/6_eco_$label.endpoints
  set script    [file join $::final_eco_flow_dir route_eco_extract.tcl]
  foreach corner {slow typical fast} {
    file delete $summary.$corner $endpoints.$corner
  }
  set saved [dict create]
  foreach {name value} [list ROUTE_ECO_ODB $odb_name \
                             ROUTE_ECO_SPEF $::env(RESULTS_DIR)/6_eco.spef \
                             ROUTE_ECO_SUMMARY $summary ROUTE_ECO_ENDPOINTS $endpoints \
                             ROUTE_ECO_EXIT_SETUP_PS 1.0 ROUTE_ECO_EXIT_HOLD_PS 1.0] {
    if { [info exists ::env($name)] } {
      dict set saved $name $::env($name)
    }
    set ::env($name) $value
  }
  set threads [expr {max(1, $::env(NUM_CORES) / 3)}]
  set jobs {}
  foreach corner {slow typical fast} {
    set corner_log $::env(LOG_DIR)/6_eco_time_${label}_$corner.log
    lappend jobs "ROUTE_ECO_CORNER=$corner [info nameofexecutable] -no_init -threads $threads -exit $script > $corner_log 2>&1 & pids=\"\$pids \$!\""
  }
  set command "pids=''; [join $jobs {; }]; status=0; for pid in \$pids; do wait \$pid || status=1; done; exit \$status"
  set failed [catch { exec bash -c $command } message]
  foreach name {ROUTE_ECO_ODB ROUTE_ECO_SPEF ROUTE_ECO_SUMMARY ROUTE_ECO_ENDPOINTS \
                ROUTE_ECO_EXIT_SETUP_PS ROUTE_ECO_EXIT_HOLD_PS} {
    if { [dict exists $saved $name] } {
      set ::env($name) [dict get $saved $name]
    } else {
      unset ::env($name)
    }
  }
  if { $failed } {
    utl::error FLW 880 "A timing session failed ($::env(LOG_DIR)/6_eco_time_${label}_*.log): $message"
  }
  set result [final_eco_read_timing $summary]
  foreach corner {slow typical fast} {
    utl::info FLW 882 [format "%s, %s (one session a corner): worst setup %.2f ps, worst hold %.2f ps." \
                         $label $corner [dict get $result worst [list $corner setup]] \
                         [dict get $result worst [list $corner hold]]]
  }
  return $result
}

proc final_eco_read_timing { summary } {
  set result [dict create worst {} misses {}]
  foreach corner {slow typical fast} {
    if { ![file exists $summary.$corner] } {
      utl::error FLW 879 "The timing session at $corner wrote no summary ($summary.$corner)."
    }
    set in [open $summary.$corner]
    while { [gets $in line] >= 0 } {
      switch [lindex $line 0] {
        worst {
          lassign $line kind line_corner side slack
          dict set result worst [list $line_corner $side] $slack
        }
        setup - hold {
          lassign $line side line_corner pin slack
          dict lappend result misses $pin $side $line_corner $slack
        }
        clock_slew {
        }
        default {
          utl::error FLW 878 "Unparsed line in $summary.$corner: $line"
        }
      }
    }
    close $in
  }
  if { [dict size [dict get $result worst]] != 6 } {
    utl::error FLW 877 "The timing summaries $summary.* lack a corner: [dict get $result worst]"
  }
  return $result
}

# Worst setup and hold over the three corners
proc final_eco_corner_worst { result } {
  set setup ""
  set hold ""
  dict for {key slack} [dict get $result worst] {
    lassign $key corner side
    if { $side eq "setup" && ($setup eq "" || $slack < $setup) } {
      set setup $slack
    }
    if { $side eq "hold" && ($hold eq "" || $slack < $hold) } {
      set hold $slack
    }
  }
  return [list $setup $hold]
}

set corners_before [final_eco_corners 6_1_fill.odb before]

# Slacks in ps, the SDC's unit
proc final_eco_worst { side } {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

proc final_eco_report { label } {
  set setup [final_eco_worst max]
  set hold  [final_eco_worst min]
  set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  utl::info FLW 912 [format "%s: worst setup %.2f ps, TNS %.2f ps, worst hold %.2f ps." \
                       $label $setup $tns $hold]
  return [list $setup $hold]
}

lassign [final_eco_report "Before the threshold swaps"] setup_before hold_before

# The global router follows the swaps. Without it, its database callback
# crashed at the first swap (signal 11 in addDirtyNet). The incremental
# route is never ended here: on runF, ending it removed the detailed wires
# of the 11 nets on the swapped cells, which a swap leaves as they were.
global_route -start_incremental

# ------------------------------------------------------------------------------
# Setup: LVT to SLVT, and RVT back to LVT, on the failing paths
# ------------------------------------------------------------------------------

set setup_margin_ps 4.0
set hold_target_ps  1.5

# ------------------------------------------------------------------------------
# Hold: SLVT to LVT on the data path, or an earlier capture clock
# ------------------------------------------------------------------------------

# For each endpoint under the target, in this order:
#  1. an SLVT cell of the data path goes to LVT;
#  2. an LVT buffer or clock gate of the capturing register's clock path,
#     from the register up (eight cells at most), goes to SLVT, which clocks
#     that register and the others below the cell a few ps earlier.
# A swap stays only if the endpoint gains, the worst setup slack stays at or
# above the margin (or where it was), and the hold misses of the block sum to
# less than before, and for a clock-side swap, the port registers' spread
# allows it.

proc final_eco_flavor { inst vt } {
  set master [[$inst getMaster] getName]
  if { ![regsub {_ASAP7_75t_(L|SL|R)$} $master "_ASAP7_75t_$vt" twin] || $twin eq $master } {
    return ""
  }
  return [[ord::get_db] findMaster $twin]
}

proc final_eco_hold_sum { } {
  set sum 0.0
  foreach path [find_timing_paths -path_delay min -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set sum [expr {$sum + [sta::time_sta_ui [$path slack]]}]
  }
  return $sum
}

# Swaps inst to twin and keeps it if the checks above allow. Returns 1 if kept.
proc final_eco_try { inst twin end_pin setup_floor clock_side } {
  set old [$inst getMaster]
  set slack_before  [get_property $end_pin slack_min]
  set sum_before    [final_eco_hold_sum]
  set spread_before [final_eco_port_spread $::final_eco_port_pins]
  $inst swapMaster $twin
  set slack_after [get_property $end_pin slack_min]
  set setup_after [final_eco_worst max]
  set sum_after   [final_eco_hold_sum]
  set spread_ok 1
  if { $clock_side } {
    set spread_after [final_eco_port_spread $::final_eco_port_pins]
    set spread_ok [expr {$spread_after <= max(44.0, $spread_before)}]
  }
  if { $slack_after > $slack_before && $setup_after >= $setup_floor \
       && $sum_after >= $sum_before && $spread_ok } {
    utl::info FLW 913 [format "Hold at %s: %s %s to %s, %.2f to %.2f ps." \
                         [get_full_name $end_pin] [$inst getName] [$old getName] \
                         [$twin getName] $slack_before $slack_after]
    return 1
  }
  $inst swapMaster $old
  return 0
}

# Port registers are held to the mean clock arrival (47.15 ps at sign-off), so
# a clock-side swap stays only if their spread stays within 44 ps, or within
# what it was. The list is made as the tree stage makes it (cts_prepare.tcl):
# registers that a data input reaches or that reach a data output through
# logic alone, the scan chain ends included. The arrivals are the latest of
# the two corners, which is the slow one on this tree.
proc final_eco_port_clock_pins { } {
  set excluded {^(core_clk|fab_clk|core_rst_n|fab_rst_n|scan_mode|scan_en)$}
  set data_inputs {}
  set data_outputs {}
  set block [ord::get_db_block]
  foreach port [get_ports *] {
    if { [regexp $excluded [get_name $port]] } {
      continue
    }
    # A fan-in search from a supply port crashes OpenSTA (signal 11)
    set bterm [$block findBTerm [get_name $port]]
    if { $bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    switch [get_property $port direction] {
      input  { lappend data_inputs $port }
      output { lappend data_outputs $port }
    }
  }
  set pins [dict create]
  foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                      [get_fanin -to $data_outputs -startpoints_only -flat]] {
    if { [$pin is_top_level_port] } {
      continue
    }
    # Flip-flops only; a clock gate's enable is an endpoint too
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if { ![string match *DFF* [$master getName]] && ![string match SDF* [$master getName]] } {
      continue
    }
    foreach clock_pin [get_pins -of_objects [$pin instance]] {
      if { [get_property $clock_pin lib_pin_name] eq "CLK" \
           && [get_name [get_property $clock_pin clocks]] eq "core_clk" } {
        dict set pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $pins]
}

proc final_eco_port_spread { clock_pins } {
  set arrivals [lmap pin $clock_pins { get_property $pin arrival_max_rise }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [expr {max([tcl::mathfunc::max {*}$arrivals] - $mean, \
                    $mean - [tcl::mathfunc::min {*}$arrivals])}]
}

set port_clock_pins [final_eco_port_clock_pins]
set ::final_eco_port_pins $port_clock_pins
utl::info FLW 919 [format "Port registers: %d, %.1f ps from the mean clock arrival." \
                     [llength $port_clock_pins] [final_eco_port_spread $port_clock_pins]]

# The resizer's own swap (repair_timing -sequence vt_swap) removed the
# detailed wires of the nets on the cells that it swapped (seven nets on
# runF), so the swaps are made here one by one, as for hold. A swap stays if
# its endpoint gains and the hold misses of the block sum to no more.
proc final_eco_data_cells { path } {
  set cells {}
  foreach pin [[$path path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" } {
      continue
    }
    set inst [$iterm getInst]
    set out_net ""
    foreach other [$inst getITerms] {
      if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
        set out_net [$other getNet]
      }
    }
    if { $out_net ne "" && [$out_net getSigType] ne "CLOCK" } {
      lappend cells $inst
    }
  }
  return [lsort -unique $cells]
}

set setup_swaps 0
set setup_tried [dict create]
for { set round 1 } { $round <= 6 } { incr round } {
  set ends [find_timing_paths -path_delay max -slack_max $setup_margin_ps \
              -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  set gained 0
  foreach end_pin [lmap path $ends { $path pin }] cells [lmap path $ends { final_eco_data_cells $path }] {
    foreach inst $cells {
      if { [get_property $end_pin slack_max] >= $setup_margin_ps } {
        break
      }
      if { [dict exists $setup_tried [$inst getName]] } {
        continue
      }
      # A cell that threshold recovery moved to RVT goes back to LVT
      switch -glob -- [[$inst getMaster] getName] {
        *_L     { set twin [final_eco_flavor $inst SL] }
        *_R     { set twin [final_eco_flavor $inst L] }
        default { continue }
      }
      if { $twin eq "" } {
        continue
      }
      dict set setup_tried [$inst getName] 1
      set old [$inst getMaster]
      set slack_before [get_property $end_pin slack_max]
      set sum_before   [final_eco_hold_sum]
      $inst swapMaster $twin
      set slack_after [get_property $end_pin slack_max]
      if { $slack_after > $slack_before && [final_eco_hold_sum] >= $sum_before } {
        utl::info FLW 906 [format "Setup at %s: %s %s to %s, %.2f to %.2f ps." \
                             [get_full_name $end_pin] [$inst getName] [$old getName] \
                             [$twin getName] $slack_before $slack_after]
        incr setup_swaps
        incr gained
      } else {
        $inst swapMaster $old
      }
    }
  }
  if { $gained == 0 } {
    break
  }
}
utl::info FLW 920 "Threshold swaps kept for setup: $setup_swaps."

set setup_floor [expr {min($setup_margin_ps, [final_eco_worst max])}]
set tried [dict create]
set swaps 0
for { set round 1 } { $round <= 6 } { incr round } {
  # A swap turned down in one round may be taken in the next, once others
  # have moved the port registers' spread or the hold misses
  set tried [dict create]
  set ends [find_timing_paths -path_delay min -slack_max $hold_target_ps \
              -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  set end_pins [lmap path $ends { $path pin }]
  # Database instances, since their names differ from STA's by escapes
  set data_cells [lmap path $ends {
    lmap pin [[$path path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" } {
        continue
      }
      $iterm getInst
    }
  }]
  set gained 0
  foreach end_pin $end_pins cells $data_cells {
    if { [$end_pin is_top_level_port] } {
      continue
    }
    set candidates {}
    foreach inst [lsort -unique $cells] {
      if { [dict exists $tried [$inst getName]] } {
        continue
      }
      set out_net ""
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
          set out_net [$iterm getNet]
        }
      }
      if { $out_net eq "" || [$out_net getSigType] eq "CLOCK" } {
        continue
      }
      set twin [final_eco_flavor $inst L]
      if { $twin ne "" && [string match *_SL [[$inst getMaster] getName]] } {
        lappend candidates [list $inst $twin 0]
      }
    }
    # The capture clock's buffers and clock gates, from the register up
    set end_inst [[sta::sta_to_db_pin $end_pin] getInst]
    set clock_iterm [$end_inst findITerm CLK]
    set level 0
    while { $clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL" && $level < 8 } {
      set driver ""
      foreach iterm [[$clock_iterm getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" } {
        break
      }
      set driver_master [[$driver getMaster] getName]
      if { [string match BUF* $driver_master] } {
        set clock_iterm [$driver findITerm A]
      } elseif { [string match ICG* $driver_master] } {
        set clock_iterm [$driver findITerm CLK]
      } else {
        break
      }
      set twin [final_eco_flavor $driver SL]
      if { $twin ne "" && [string match *_L $driver_master] && ![dict exists $tried [$driver getName]] } {
        lappend candidates [list $driver $twin 1]
      }
      incr level
    }
    foreach candidate $candidates {
      lassign $candidate inst twin clock_side
      dict set tried [$inst getName] 1
      if { [final_eco_try $inst $twin $end_pin $setup_floor $clock_side] } {
        incr swaps
        incr gained
      }
      if { [get_property $end_pin slack_min] >= $hold_target_ps } {
        break
      }
    }
  }
  utl::info FLW 914 "Hold round $round: $gained swaps kept."
  if { $gained == 0 } {
    break
  }
}
utl::info FLW 915 "Threshold swaps kept for hold: $swaps."

# Every signal net keeps its wires
proc final_eco_wires_kept { } {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      utl::warn FLW 907 "Net [$net getName] has no wires after the swaps."
      incr unrouted
    }
  }
  if { $unrouted > 0 } {
    utl::error FLW 909 "$unrouted nets lost their wires in the threshold swaps."
  }
}

final_eco_wires_kept

lassign [final_eco_report "After the threshold swaps (this session)"] setup_after hold_after
utl::info FLW 908 [format "Port registers %.1f ps from the mean clock arrival after the swaps." \
                     [final_eco_port_spread $port_clock_pins]]
foreach path [find_timing_paths -path_delay min -slack_max 0 \
                -group_path_count 50 -endpoint_path_count 1] {
  utl::warn FLW 916 [format "Hold miss left at %s: %.2f ps (this session)." \
                       [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
}
foreach path [find_timing_paths -path_delay max -slack_max 0 \
                -group_path_count 50 -endpoint_path_count 1] {
  utl::warn FLW 917 [format "Setup miss left at %s: %.2f ps (this session)." \
                       [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
}
# ------------------------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------------------------

# What setup leaves over goes to slower twins, each band judged one session
# a corner against the reading before the swaps (vt_recovery.tcl).
source [file join $::final_eco_flow_dir vt_recovery.tcl]
set recovered [vt_recovery $::env(VT_RECOVERY_FINAL_MARGIN_PS) -verdict final_eco_corners \
                 -verdict_odb 6_eco_recovered.odb -before before]
set recovered_swaps [tcl::mathop::+ 0 {*}[dict values $recovered]]

# ------------------------------------------------------------------------------
# Port register spread
# ------------------------------------------------------------------------------

# The tree stage balances the port registers on the placement estimate, and
# the routed clock wires can leave one behind its leaf buffer later than the
# rest: in runX (7641441) u_packet_fifo.g_input[7].g_last.group_last read
# 45.2 ps after the mean here and 47.6 ps at sign-off, over the 47.15 ps
# limit. The buffer that drives such a register's clock pin goes to SLVT,
# which clocks it earlier, if every port register on that net is after the
# mean. The verdict below times the result one session a corner. This
# session's reading ran 2.4 ps under sign-off's on runX, so the stage stops
# if the spread is still over FINAL_PORT_SPREAD_MAX_PS.
proc final_eco_port_repair { clock_pins target } {
  set arrivals [dict create]
  foreach pin $clock_pins {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set swaps 0
  foreach pin $clock_pins {
    set late [expr {[dict get $arrivals [get_full_name $pin]] - $mean}]
    if { $late <= $target } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver ""
    set all_late 1
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] eq "OUTPUT" } {
        set driver [$iterm getInst]
      } else {
        set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if { [dict exists $arrivals $load] && [dict get $arrivals $load] <= $mean } {
          set all_late 0
        }
      }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || !$all_late } {
      utl::warn FLW 842 [format "Port register %s is %.1f ps after the mean, and its clock driver cannot go faster." \
                           [get_full_name $pin] $late]
      continue
    }
    set twin [final_eco_flavor $driver SL]
    if { $twin eq "" } {
      continue
    }
    set old [[$driver getMaster] getName]
    $driver swapMaster $twin
    incr swaps
    utl::info FLW 843 [format "Port register %s %.1f ps after the mean: %s %s to %s, now %.1f ps." \
                         [get_full_name $pin] $late [$driver getName] $old [$twin getName] \
                         [expr {[get_property $pin arrival_max_rise] - $mean}]]
  }
  return $swaps
}

set port_swaps [final_eco_port_repair $port_clock_pins $::env(FINAL_PORT_SPREAD_TARGET_PS)]
set port_spread [final_eco_port_spread $port_clock_pins]
utl::info FLW 840 [format "Port registers %.1f ps from the mean clock arrival after %d clock buffer swaps." \
                     $port_spread $port_swaps]
if { $port_spread > $::env(FINAL_PORT_SPREAD_MAX_PS) } {
  utl::error FLW 841 [format "Port registers %.1f ps from the mean clock arrival, over %.1f ps." \
                        $port_spread $::env(FINAL_PORT_SPREAD_MAX_PS)]
}
set recovered_swaps [expr {$recovered_swaps + $port_swaps}]

# The filler matches each cell's threshold implant, so the fill goes in
# again around the swapped cells
if { $recovered_swaps > 0 } {
  remove_fillers
  filler_placement $::env(VT_RECOVERY_FILL_CELLS)
  check_placement -verbose
  global_connect
}

# The verdict, one session a corner: on the database as it came if no swap
# was kept, else on a copy of the swapped one
if { $setup_swaps + $swaps + $recovered_swaps == 0 } {
  set corners_after $corners_before
} else {
  write_db $::env(RESULTS_DIR)/6_eco_swapped.odb
  set corners_after [final_eco_corners 6_eco_swapped.odb after]
}
foreach {pin side corner slack} [dict get $corners_after misses] {
  utl::warn FLW 881 [format "%s miss at %s, %s (one session a corner): %.2f ps." \
                       [string totitle $side] $corner $pin $slack]
}
# The post-route stage has met its exit margins on the same wires, so a miss
# here means that the two stages disagree, and the block is not handed on.
proc final_eco_met { result } {
  lassign [final_eco_corner_worst $result] setup_after hold_after
  if { $setup_after < 1.0 || $hold_after < 1.0 } {
    utl::error FLW 956 [format "Setup %.2f ps or hold %.2f ps is under 1 ps after the final stage (one session a corner)." \
                          $setup_after $hold_after]
  }
  utl::info FLW 876 [format "Final stage met: worst setup %.2f ps and worst hold %.2f ps over SS, TT and FF (one session a corner)." \
                       $setup_after $hold_after]
}

final_eco_met $corners_after

# Slew and load limits, and clock pins against sign-off's 60 ps at TT (about
# 76 ps at the slow corner), for the record; a swap cannot mend these.
report_check_types -max_slew -max_capacitance -violators
set clock_over 0
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max] > 76.0 } {
    incr clock_over
  }
}
utl::info FLW 918 "Clock pins over 76 ps at the slow corner: $clock_over."
