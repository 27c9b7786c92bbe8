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

# ------------------------------------------------------------------------------
# Scan port buffers
# ------------------------------------------------------------------------------

# The scan ports come with the chains, after the floorplan buffered the other
# ports. Unbuffered, scan_in drove the chain's first SI pin straight from the
# port, where hold repair cannot add delay: in the first run it spent 3,800
# buffers on one such pin and stopped at its buffer limit.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core_box [$block getCoreArea]
set buffered 0

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match {scan_in\[*} $name] && ![string match {scan_out\[*} $name] } {
    continue
  }
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block $port_buffer ${name}_buffer]
  set inner  [odb::dbNet_create $block [string map {\[ _ \] {}} $name]_buffered]

  # The port keeps its net, and with it the net's name. A scan_out port
  # moved to a new net left its name on the inner net, and the written
  # netlist then drove the port bit twice.
  foreach iterm [$port_net getITerms] {
    $iterm connect $inner
  }
  if { [$bterm getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $port_net
  }

  set pin_box [$bterm getBBox]
  set x [expr {min(max([$pin_box xMin], [$core_box xMin]), [$core_box xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core_box yMin]), [$core_box yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
global_connect
utl::info FLW 965 "Buffered $buffered scan ports."
