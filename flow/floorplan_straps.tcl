# ==============================================================================
# floorplan_straps.tcl
# M6 straps and M7 supply pins after pdngen
# ==============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set m7    [$tech findLayer M7]

# ------------------------------------------------------------------------------
# M6 straps
# ------------------------------------------------------------------------------

# pdngen will not run a rail stack through an M6 strap, not even one of the
# same net, so it reports the rail under every M6 strap as unconnected. The M6
# straps are therefore drawn here, after pdngen, each centred on a rail of its
# own net above the macro row. The stacks of that rail land in the strap and
# tie it to every M7 strap of the net. The rails of the other net lie 0.27 um
# away, which leaves 0.099 um from their landing pads to a 0.288 um strap.
#
# Rows alternate VSS and VDD rails from the core's south edge (row 0 is R0,
# VSS at its foot). VDD straps sit on rows 48j + 11 and VSS straps on rows
# 48j + 34, so the straps repeat every 12.96 um per net and stay under 15% of
# the M6 tracks together with the landing pads.
set m6 [$tech findLayer M6]
set m6_width [ord::microns_to_dbu 0.288]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set m6_period 48
set m6_rows {VDD 11 VSS 34}

set macro_top [$core yMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set m6_floor [expr {$macro_top + [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)] + $m6_width}]

foreach {net_name first_row} $m6_rows {
  set net [$block findNet $net_name]
  set rails {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M1" } {
        dict set rails [expr {([$sbox yMin] + [$sbox yMax]) / 2}] 1
      }
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set straps 0
  for { set row $first_row } { 1 } { incr row $m6_period } {
    set y [expr {[$core yMin] + $row * $row_height}]
    if { $y + $m6_width / 2 > [$core yMax] } {
      break
    }
    if { $y < $m6_floor } {
      continue
    }
    if { ![dict exists $rails $y] } {
      utl::error FLW 942 "Row $row has no $net_name rail for an M6 strap."
    }
    odb::dbSBox_create $swire $m6 [$core xMin] [expr {$y - $m6_width / 2}] \
      [$core xMax] [expr {$y + $m6_width / 2}] STRIPE
    incr straps
  }
  puts "Grid: $straps M6 straps on $net_name"
}

# ------------------------------------------------------------------------------
# Second VSS strap over the profile SRAMs
# ------------------------------------------------------------------------------

# Each 8.36 um profile SRAM lies under a single VSS strap, which carried all
# of its current to the south edge and gave the block's worst VSS drop. A
# second strap is added over each, from the south edge to the macro's top,
# with copies of the first strap's stacks onto the macro's M4 pins. It sits
# midway between two straps, on the side away from the macro's pins.
set vss [$block findNet VSS]
set m7_pitch_dbu [ord::microns_to_dbu $::env(M7_STRAP_PITCH)]
set edge_margin  [ord::microns_to_dbu 0.5]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_256x32" } {
    continue
  }
  set box [$inst getBBox]
  set pin_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      set pin_x [expr {$pin_x + ([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
      incr pins
    }
  }
  set pin_x [expr {$pin_x / $pins}]

  # The first strap and the stacks on it
  # The grid generator also fills out the stacks' M5 and M6 pads with
  # patches, without which those layers bend at every stack.
  set strap ""
  set stacks {}
  set patches {}
  foreach swire [$vss getSWires] {
    foreach sbox [$swire getWires] {
      set centre [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      if { $centre <= [$box xMin] || $centre >= [$box xMax] } {
        continue
      }
      set inside [expr {[$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]}]
      if { ![$sbox isVia] && [$sbox getTechLayer] eq $m7 } {
        set strap $sbox
      } elseif { [$sbox isVia] && $inside } {
        lappend stacks $sbox
      } elseif { $inside && [[$sbox getTechLayer] getName] in {M5 M6} } {
        lappend patches $sbox
      }
    }
  }
  if { $strap eq "" || [llength $stacks] == 0 } {
    utl::error FLW 943 "No VSS strap with stacks over [$inst getName]."
  }

  set strap_centre [expr {([$strap xMin] + [$strap xMax]) / 2}]
  set best ""
  foreach shift [list [expr {-$m7_pitch_dbu / 4}] [expr {$m7_pitch_dbu / 4}]] {
    set centre [expr {$strap_centre + $shift}]
    if { $centre - [$strap getDX] / 2 - $edge_margin < [$box xMin] ||
         $centre + [$strap getDX] / 2 + $edge_margin > [$box xMax] } {
      continue
    }
    if { $best eq "" || abs($centre - $pin_x) > abs($best + $strap_centre - $pin_x) } {
      set best $shift
    }
  }
  if { $best eq "" } {
    utl::error FLW 944 "No room for a second VSS strap over [$inst getName]."
  }

  set swire [odb::dbSWire_create $vss ROUTED]
  odb::dbSBox_create $swire $m7 [expr {[$strap xMin] + $best}] [$die yMin] \
    [expr {[$strap xMax] + $best}] [$box yMax] STRIPE
  foreach stack $stacks {
    lassign [$stack getViaXY] x y
    set via [$stack getBlockVia]
    if { $via eq "NULL" } {
      odb::dbSBox_create $swire [$stack getTechVia] [expr {$x + $best}] $y STRIPE
    } else {
      odb::dbSBox_create $swire $via [expr {$x + $best}] $y STRIPE
    }
  }
  foreach patch $patches {
    if { [$patch xMin] < [$strap xMin] || [$patch xMax] > [$strap xMax] } {
      continue
    }
    odb::dbSBox_create $swire [$patch getTechLayer] [expr {[$patch xMin] + $best}] [$patch yMin] \
      [expr {[$patch xMax] + $best}] [$patch yMax] [$patch getWireShapeType]
  }
  puts [format "Grid: second VSS strap over %s at x %.3f um, %d vias, %d patches" [$inst getName] \
    [ord::dbu_to_microns [expr {$strap_centre + $best}]] [llength $stacks] [llength $patches]]
}

# ------------------------------------------------------------------------------
# M2 end-caps of the rail cuts
# ------------------------------------------------------------------------------

# The deck wants 30 nm corner to corner between two V1 cuts when neither has
# an M2 end-cap of more than 5 nm (V1.S.3), and 27 nm when one of them has one
# (V1.S.4). pdngen draws each stack's V1 pair with M2 2 nm past the outer cut
# edges (5 nm with the V2 pad), which the deck does not count as an end-cap.
# Scan flip-flops (SDFHx1) draw a V1 27 nm above the VSS rail, so wherever
# one sat a few nm beside a stack's outer cut, the pair broke V1.S.3 (all six
# markers of the last full run). With 8 nm of M2 past the outer edges, the
# stack cuts count as end-capped and V1.S.4 holds at 27 nm. Only the M2 pad
# grows; the cuts, and therefore the grid's resistance, are unchanged.
set cap_dbu [ord::microns_to_dbu 0.008]
set cap_vias {}
foreach via [$block getVias] {
  if { ![$via hasParams] } {
    continue
  }
  set params [$via getViaParams]
  if { [[$params getCutLayer] getName] ne "V1" } {
    continue
  }
  if { [$params getXTopEnclosure] < $cap_dbu } {
    $params setXTopEnclosure $cap_dbu
    $via setViaParams $params
  }
  lappend cap_vias [$via getName]
}
if { [llength $cap_vias] == 0 } {
  utl::error FLW 946 "No V1 via in the grid's stacks."
}
# A via sbox keeps the bounding box of the via it was made with, so every one
# is drawn anew.
set redrawn 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set old {}
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] && [$sbox getBlockVia] ne "NULL" &&
           [[$sbox getBlockVia] getName] in $cap_vias } {
        lappend old $sbox
      }
    }
    foreach sbox $old {
      lassign [$sbox getViaXY] x y
      set via  [$sbox getBlockVia]
      set type [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $via $x $y $type
      incr redrawn
    }
  }
}
puts [format "Grid: M2 end-caps of %.3f um on %s, %d stack vias redrawn" \
  [ord::dbu_to_microns $cap_dbu] [join $cap_vias ", "] $redrawn]

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

# The chip grid feeds the block only on M7, at both ends of every strap. A pin
# is a strap's last micron inside the die.
set pin_length [ord::microns_to_dbu 1.0]
set die_y0 [$die yMin]
set die_y1 [$die yMax]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set pins 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] || [$sbox getTechLayer] ne $m7 } {
        continue
      }
      if { [$sbox yMin] <= $die_y0 } {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m7 [$sbox xMin] $die_y0 [$sbox xMax] [expr {$die_y0 + $pin_length}]
        $bpin setPlacementStatus FIRM
        incr pins
      }
      if { [$sbox yMax] >= $die_y1 } {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m7 [$sbox xMin] [expr {$die_y1 - $pin_length}] [$sbox xMax] $die_y1
        $bpin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  puts "Grid: $net_name has $pins M7 pins on the north and south edges"
}
