# ==============================================================================
# report_placed.tcl
# Utilization, slack, grid track share and static IR
# ==============================================================================

# Usage: openroad -exit flow/scripts/report_placed.tcl, with the flow's
# variables in the environment, PLACED_ODB naming the database and
# REPORT_DIR the folder for the voltage maps.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. place_wire_rc.tcl]
estimate_parasitics -placement

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
file mkdir $::env(REPORT_DIR)

proc um { value } {
  return [ord::dbu_to_microns $value]
}

# ------------------------------------------------------------------------------
# Cells and utilization
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set cells 0
set slvt  0
set rvt   0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  } elseif { [string match *_ASAP7_75t_R [$master getName]] } {
    incr rvt
  }
  if { [regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]] } {
    incr flops
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

puts [format "Core          %.2f x %.2f um, %.0f um2" [um [$core dx]] [um [$core dy]] $core_area]
puts [format "Cells         %d (%d flip-flops), %.0f um2" $cells $flops $cell_area]
puts [format "Macros        %.0f um2" $macro_area]
puts [format "Utilization   %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "SLVT          %.1f%% of cells" [expr {100.0 * $slvt / $cells}]]
puts [format "RVT           %.1f%% of cells" [expr {100.0 * $rvt / $cells}]]

# ------------------------------------------------------------------------------
# Slack at the slow corner
# ------------------------------------------------------------------------------

foreach clock {core_clk fab_clk} {
  set paths [find_timing_paths -path_group $clock -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group $clock -corner slow -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  puts [format "Slow %-8s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" \
    $clock $wns $tns [llength $paths]]
}

# ------------------------------------------------------------------------------
# Track share of the grid
# ------------------------------------------------------------------------------

# Tracks lost over the core: along each routing track, the length within
# wiring spacing of a VDD or VSS shape on the layer (straps, via landing pads,
# pins), over the track length in the core.
proc track_share { layer_name } {
  global block tech core
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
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
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set first [lindex $tracks 0]

  set blocked [dict create]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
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
          set index0 [expr {int(ceil(double($across0 - $reach - $first) / $pitch))}]
          set index1 [expr {int(floor(double($across1 + $reach - $first) / $pitch))}]
          for { set index $index0 } { $index <= $index1 } { incr index } {
            set track [expr {$first + $index * $pitch}]
            if { $track <= $across0 - $reach || $track >= $across1 + $reach } {
              continue
            }
            dict lappend blocked $index [list [expr {max($start, $along0 - $gap)}] [expr {min($end, $along1 + $gap)}]]
          }
        }
      }
    }
  }

  set lost 0
  dict for {index intervals} $blocked {
    if { $index < 0 || $index >= [llength $tracks] } {
      continue
    }
    set reach_end -1
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval a b
      if { $b <= $a } {
        continue
      }
      if { $a > $reach_end } {
        set lost [expr {$lost + $b - $a}]
        set reach_end $b
      } elseif { $b > $reach_end } {
        set lost [expr {$lost + $b - $reach_end}]
        set reach_end $b
      }
    }
  }
  return [expr {100.0 * $lost / ([llength $tracks] * double($end - $start))}]
}

puts [format "Track share   M6 %.1f%% (limit 15%%), M7 %.1f%% (limit 25%%)" \
  [track_share M6] [track_share M7]]

# ------------------------------------------------------------------------------
# Static IR drop
# ------------------------------------------------------------------------------

# A cell whose supply pins are on no net draws no current in the analysis.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr floating
    }
  }
}
if { $floating } {
  utl::error FLW 935 "$floating supply pins are on no net, so their current would be left out."
}

# Logic power is a vectorless estimate before the clock tree, with 0.2
# toggles a cycle on the data inputs. Scan enable, scan inputs and the resets
# hold still in function mode, so they get no activity. The SRAM figures are
# planning estimates, since the typical-only Liberty has no power tables.
set_power_activity -input -activity 0.2
set_power_activity -input_ports [get_ports {scan_en scan_in* core_rst_n fab_rst_n}] -activity 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64  { set_pdnsim_inst_power -inst [$inst getName] -power 2.5e-3 -corner slow }
    fakeram7_256x32 { set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3 -corner slow }
  }
}
report_power -corner slow

set supply $::env(WC_VOLTAGE)
foreach net_name {VDD VSS} {
  set voltage_file $::env(REPORT_DIR)/ir_${net_name}.csv
  analyze_power_grid -net $net_name -corner slow -voltage_file $voltage_file
  set worst 0.0
  set channel [open $voltage_file r]
  gets $channel
  while { [gets $channel line] >= 0 } {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $channel
  puts [format "IR drop %-4s %.2f mV, %.2f%% of %.2f V (limit 3%%, vectorless power)" \
    $net_name [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply]
}
