# ==============================================================================
# cts_prepare.tcl
# Port registers listed, SRAM clocks held off the tree
# ==============================================================================

source [file join [file dirname [info script]] place_wire_rc.tcl]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Registers that a data input reaches, or that reach a data output, through
# logic alone. The supply ports are left out, since a fan-in search from VSS
# crashes OpenSTA (signal 11). The chains' first and last flip-flops count,
# since they meet scan_in and scan_out: on runD, with them left out, a chain
# head behind a late clock gate lay 65.6 ps from the mean at sign-off.
set excluded {^(core_clk|fab_clk|core_rst_n|fab_rst_n|scan_mode|scan_en)$}
set data_inputs {}
set data_outputs {}
foreach port [get_ports *] {
  if { [regexp $excluded [get_name $port]] } {
    continue
  }
  switch [get_property $port direction] {
    input  { lappend data_inputs $port }
    output { lappend data_outputs $port }
  }
}
set ::port_register_instances [dict create]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                    [get_fanin -to $data_outputs -startpoints_only -flat]] {
  if { ![$pin is_top_level_port] } {
    dict set ::port_register_instances [get_full_name [$pin instance]] 1
  }
}
utl::info FLW 967 "Listed [dict size $::port_register_instances] port registers."

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers that they talk to. Their clock pins leave core_clk
# here and join the register tree's nearest leaf after it is built.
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
#
# scan_mode gets a buffer here too. The floorplan's port buffering skips an
# input under case analysis, and on runD the port drove its 21 loads across
# the strip unbuffered, at 424 ps of slew at sign-off against 320: the
# repairs cannot rebuffer a net that a port drives. Behind a buffer, the
# repair after global routing can.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core_box [$block getCoreArea]
set buffered 0

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match {scan_in\[*} $name] && ![string match {scan_out\[*} $name] \
       && $name ne "scan_mode" } {
    continue
  }
  # Names without brackets: an instance named after the port bit was written
  # escaped to the netlist and SPEF and then not found by name again
  set plain  [string map {\[ _ \] {}} $name]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block $port_buffer ${plain}_buffer]
  set inner  [odb::dbNet_create $block ${plain}_buffered]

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
