# ==============================================================================
# cts_prepare.tcl
# SRAM clock pins held off the tree builder
# ==============================================================================

source [file join [file dirname [info script]] place_wire_rc.tcl]

# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers that they talk to. Their clock pins leave core_clk
# here and join the register tree's nearest leaf after it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if { $net eq "NULL" || [$net getName] ne "core_clk" } {
    utl::error FLW 961 "SRAM [$inst getName] is not clocked by core_clk."
  }
  $clock_pin disconnect
  lappend ::sram_clock_pins $clock_pin
}
utl::info FLW 962 "Held [llength $::sram_clock_pins] SRAM clock pins off the tree."
