# ==============================================================================
# final_eco.tcl
# Threshold swaps on the routed and filled design: the last setup and hold
# misses, without a new route
# ==============================================================================

# The post-route stage meets setup and hold against the first route and then
# routes the block again, which moves a few paths. On runE's final database,
# OpenROAD's extraction gave the same worst slacks as sign-off (-7.00 ps setup
# at the slow corner, -2.08 ps hold at the fast one), so the misses left after
# that route are read here and mended by swaps between LVT and SLVT cells,
# which share footprint and pins. No wire changes, so the route stands.
#
# Runs as the final report's PRE hook, ahead of the final database and DEF.

set block [ord::get_db_block]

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
set_propagated_clock [all_clocks]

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
# crashed at the first swap (signal 11 in addDirtyNet). A swap changes no
# pin, so it reroutes nothing.
global_route -start_incremental

# ------------------------------------------------------------------------------
# Setup: LVT to SLVT on the failing paths
# ------------------------------------------------------------------------------

set setup_margin_ps 4.0
set hold_target_ps  1.5

if { $setup_before < $setup_margin_ps } {
  repair_timing -setup -sequence vt_swap -setup_margin $setup_margin_ps \
    -repair_tns 100 -skip_last_gasp
}

# ------------------------------------------------------------------------------
# Hold: SLVT to LVT on the data path, or an earlier capture clock
# ------------------------------------------------------------------------------

# For each endpoint under the target, in this order:
#  1. an SLVT cell of the data path goes to LVT;
#  2. the LVT buffer that drives the capturing register's clock pin goes to
#     SLVT, which clocks that register (and the others on its leaf) a few ps
#     earlier; not where the leaf clocks a port register.
# A swap stays only if the endpoint gains, the worst setup slack stays at or
# above the margin (or where it was), and the hold misses of the block sum to
# less than before.

proc final_eco_flavor { inst vt } {
  set master [[$inst getMaster] getName]
  if { ![regsub {_ASAP7_75t_(L|SL)$} $master "_ASAP7_75t_$vt" twin] || $twin eq $master } {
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
proc final_eco_try { inst twin end_pin setup_floor } {
  set old [$inst getMaster]
  set slack_before [get_property $end_pin slack_min]
  set sum_before   [final_eco_hold_sum]
  $inst swapMaster $twin
  set slack_after [get_property $end_pin slack_min]
  set setup_after [final_eco_worst max]
  set sum_after   [final_eco_hold_sum]
  if { $slack_after > $slack_before && $setup_after >= $setup_floor \
       && $sum_after >= $sum_before } {
    utl::info FLW 913 [format "Hold at %s: %s %s to %s, %.2f to %.2f ps." \
                         [get_full_name $end_pin] [$inst getName] [$old getName] \
                         [$twin getName] $slack_before $slack_after]
    return 1
  }
  $inst swapMaster $old
  return 0
}

# Port registers are held to the mean clock arrival, so the leaf buffers that
# clock them keep their timing. The list is made as the tree stage makes it
# (cts_prepare.tcl): registers that a data input reaches or that reach a
# data output through logic alone, the scan chain ends included.
proc final_eco_port_leaves { } {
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
  set leaves [dict create]
  foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                      [get_fanin -to $data_outputs -startpoints_only -flat]] {
    if { [$pin is_top_level_port] } {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set clock_iterm [$inst findITerm CLK]
    if { $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" } {
      continue
    }
    foreach iterm [[$clock_iterm getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        dict set leaves [[$iterm getInst] getName] 1
      }
    }
  }
  return $leaves
}
set port_leaves [final_eco_port_leaves]
utl::info FLW 919 "Leaf buffers that clock port registers: [dict size $port_leaves]."

set setup_floor [expr {min($setup_margin_ps, [final_eco_worst max])}]
set tried [dict create]
set swaps 0
for { set round 1 } { $round <= 6 } { incr round } {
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
        lappend candidates [list $inst $twin]
      }
    }
    # The capture clock's driver
    set end_inst [[sta::sta_to_db_pin $end_pin] getInst]
    set clock_iterm [$end_inst findITerm CLK]
    if { $clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL" } {
      foreach iterm [[$clock_iterm getNet] getITerms] {
        set driver [$iterm getInst]
        if { [$iterm isOutputSignal] && ![dict exists $tried [$driver getName]] \
             && ![dict exists $port_leaves [$driver getName]] \
             && [string match BUF* [[$driver getMaster] getName]] } {
          set twin [final_eco_flavor $driver SL]
          if { $twin ne "" } {
            lappend candidates [list $driver $twin]
          }
        }
      }
    }
    foreach candidate $candidates {
      lassign $candidate inst twin
      dict set tried [$inst getName] 1
      if { [final_eco_try $inst $twin $end_pin $setup_floor] } {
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

global_route -end_incremental

lassign [final_eco_report "After the threshold swaps"] setup_after hold_after
foreach path [find_timing_paths -path_delay min -slack_max 0 \
                -group_path_count 50 -endpoint_path_count 1] {
  utl::warn FLW 916 [format "Hold miss left at %s: %.2f ps." \
                       [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
}
foreach path [find_timing_paths -path_delay max -slack_max 0 \
                -group_path_count 50 -endpoint_path_count 1] {
  utl::warn FLW 917 [format "Setup miss left at %s: %.2f ps." \
                       [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
}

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
