# ==============================================================================
# cts_finish_sram.tcl
# SRAM clock pins onto the register tree
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins on register leaves
# ------------------------------------------------------------------------------

# A leaf is a net of the core_clk tree that reaches flip-flops without a
# clock gate in between. The walk follows buffers down from the port, and each
# SRAM joins the leaf whose driver is nearest its clock pin.
proc leaf_drivers { block } {
  set found {}
  set pending [list [[$block findBTerm core_clk] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [$iterm isOutputSignal] } {
        set driver $inst
      } elseif { [string match BUF* $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } elseif { [regexp {^(SDF|DFF)} $master] } {
        incr flops
      }
    }
    if { $driver ne "" && $flops > 0 } {
      lappend found [list $driver $net]
    }
  }
  return $found
}

set leaves [leaf_drivers $block]
if { [llength $leaves] == 0 } {
  utl::error FLW 963 "No leaf of the core_clk tree reaches a flip-flop."
}

# An SRAM clock pin straight on a leaf slowed that leaf by 90 ps, and a buffer
# on the net above it slowed the whole branch. Each SRAM gets a buffer of its
# own beside its clock pin, fed from the leaf with the nearest flip-flop, so
# it is clocked one buffer after its neighbours.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set buffer_gap [ord::microns_to_dbu 2.0]
set sram_index 0
foreach clock_pin $::sram_clock_pins {
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf driver net
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found sink_x sink_y
      set distance [expr {abs($sink_x - $pin_x) + abs($sink_y - $pin_y)}]
      if { $best eq "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
  }
  set parent $best
  set sram [$clock_pin getInst]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$sram_index]
  set net [odb::dbNet_create $block clknet_sram_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] - $buffer_gap}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 964 "[$sram getName] clocked by clkbuf_sram_$sram_index from [$parent getName]."
  incr sram_index
}

# Supply pins of the new buffers
global_connect
