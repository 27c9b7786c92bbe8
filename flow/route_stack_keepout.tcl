# ==============================================================================
# route_stack_keepout.tcl
# V1 keep-outs around the supply stacks while routing
# ==============================================================================

# The deck wants 30 nm corner to corner between two V1 cuts without an M2
# end-cap (V1.S.3), and the technology LEF gives the router 18 nm. Signal
# V1s therefore landed diagonally beside the supply stacks' V1 arrays. While
# the router runs, each array is covered by a V1 blockage 22 nm larger all
# round, so that a cut set against the blockage's corner lies at least 31 nm
# from the array's corner. With 15 nm (21 nm diagonally), runE still had 16
# V1.S.3 markers, every one beside a VSS stack. The blockages are removed
# again before the database is finished, so no view carries them.
proc ::stack_keepout_add { } {
  set block  [ord::get_db_block]
  set v1     [[ord::get_db_tech] findLayer V1]
  set margin [ord::microns_to_dbu 0.022]
  set count  0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          continue
        }
        set via [$sbox getBlockVia]
        if { $via eq "NULL" } {
          set via [$sbox getTechVia]
        }
        if { [[$via getBottomLayer] getName] ne "M1" } {
          continue
        }
        set obstruction [odb::dbObstruction_create $block $v1 \
          [expr {[$sbox xMin] - $margin}] [expr {[$sbox yMin] - $margin}] \
          [expr {[$sbox xMax] + $margin}] [expr {[$sbox yMax] + $margin}]]
        incr count
      }
    }
  }
  utl::info FLW 990 "Stack keep-outs: $count V1 blockages."
}

proc ::stack_keepout_remove { } {
  set block [ord::get_db_block]
  set count 0
  foreach obstruction [$block getObstructions] {
    if { [[[$obstruction getBBox] getTechLayer] getName] eq "V1" } {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  utl::info FLW 991 "Stack keep-outs: $count V1 blockages removed."
}
