# ==============================================================================
# cts_prepare.tcl
# Port registers listed, SRAM clocks held off the tree
# ==============================================================================

source [file join [file dirname [info script]] place_wire_rc.tcl]

# Cell mirroring on the nets as loaded (route_global_setup.tcl)
optimize_mirroring

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] port_registers.tcl]
set ::port_register_instances [port_register_list]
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
# the strip unbuffered, at 424 ps of slew at sign-off against 320.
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
utl::info FLW 965 "Buffered $buffered scan ports."

# ------------------------------------------------------------------------------
# scan_mode buffer tree
# ------------------------------------------------------------------------------

# The repair after global routing did not rebuffer scan_mode behind its port
# buffer either: on runE one BUFx2 drove the 21 loads, spread over 186 um, at
# 455 ps of slew against 320. The loads are taken from west to east in
# clusters of at most six within 40 um, each driven by a BUFx4 at its
# centroid. The detailed placement of this stage legalizes the buffers.
set mode_net      [$block findNet scan_mode_buffered]
set tree_buffer   [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set cluster_loads 6
set cluster_span  [ord::microns_to_dbu 40]

set loads {}
foreach iterm [$mode_net getITerms] {
  if { [$iterm isInputSignal] } {
    set box [[$iterm getInst] getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
}

set clusters {}
set cluster {}
foreach load [lsort -integer -index 0 [lsort -integer -index 1 $loads]] {
  if { [llength $cluster] == $cluster_loads \
       || ([llength $cluster] && [lindex $load 0] - [lindex $cluster 0 0] > $cluster_span) } {
    lappend clusters $cluster
    set cluster {}
  }
  lappend cluster $load
}
lappend clusters $cluster

set index 0
foreach cluster $clusters {
  set buffer [odb::dbInst_create $block $tree_buffer scan_mode_tree_$index]
  set net    [odb::dbNet_create $block scan_mode_tree_net_$index]
  set x_sum 0
  set y_sum 0
  foreach load $cluster {
    lassign $load x y iterm
    $iterm connect $net
    incr x_sum $x
    incr y_sum $y
  }
  [$buffer findITerm A] connect $mode_net
  [$buffer findITerm Y] connect $net

  set count [llength $cluster]
  set x [expr {$x_sum / $count - [$tree_buffer getWidth] / 2}]
  set y [expr {$y_sum / $count - [$tree_buffer getHeight] / 2}]
  set x [expr {min(max($x, [$core_box xMin]), [$core_box xMax] - [$tree_buffer getWidth])}]
  set y [expr {min(max($y, [$core_box yMin]), [$core_box yMax] - [$tree_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
utl::info FLW 968 "Split [llength $loads] scan_mode loads over $index buffers."

# The port buffer still drives 180 um of wire to the cluster buffers. A BUFx8
# brings their input slew from 368 to 226 ps in the placement estimate, and
# larger sizes gain little more, since the wire's own RC dominates.
[$block findInst scan_mode_buffer] swapMaster [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

global_connect
