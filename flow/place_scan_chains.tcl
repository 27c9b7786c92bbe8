# ==============================================================================
# place_scan_chains.tcl
# Scan chains stitched by location after global placement
# ==============================================================================

# Chains 0 to 14 take the core_clk flip-flops in vertical strips from west
# to east. Within a strip the flip-flops are taken by clock branch, one clock
# gate after another, and each branch snakes through the strip in bands of
# rows. Chained by location alone, the shift path crossed between gated
# branches at most stages, and each crossing needed hold buffers for the skew
# between branches. Chain 15 takes the fab_clk flip-flops. SDFH has only QN,
# so each chain inverts at every stage; the shift check accounts for it. The
# last flip-flop of a chain is never a synchronizer's first stage.

set block [ord::get_db_block]
set core_chains 15
set band_height [ord::microns_to_dbu 4.32]

# ------------------------------------------------------------------------------
# Clock domain of each scan flip-flop
# ------------------------------------------------------------------------------

# Before the tree a clock pin hangs on its port, on a clock gate, or on
# buffers that the flow added; walk back to the port.
proc clock_root { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set input ""
    foreach iterm [$driver getITerms] {
      set name [[$iterm getMTerm] getName]
      if { $name in {CLK A} && [$iterm getNet] ne "NULL" } {
        set input [$iterm getNet]
      }
    }
    if { $input eq "" } {
      return ""
    }
    set net $input
  }
  return ""
}

# The clock gate that drives a clock pin, through any buffers, or the root
proc clock_branch { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return root
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if { [[$iterm getMTerm] getName] eq "A" && [$iterm getNet] ne "NULL" } {
        set input [$iterm getNet]
      }
    }
    if { $input eq "" } {
      return root
    }
    set net $input
  }
  return root
}

set domains [dict create core_clk {} fab_clk {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [clock_root $clock_net]
  if { ![dict exists $domains $root] } {
    utl::error FLW 951 "Scan flip-flop [$inst getName] is clocked from '$root'."
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $x $y $inst [clock_branch $clock_net]]
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Bands of rows, alternately west to east and back
proc snake { flops band_height } {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  # lsort is stable, so sorting by position and then by band keeps the
  # position order within each band
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Branches in the order of their mean position along the strip, so that a
# chain still runs from west to east
proc by_branch { flops band_height } {
  set branches [dict create]
  foreach flop $flops {
    dict lappend branches [lindex $flop 3] $flop
  }
  set keyed {}
  dict for {branch members} $branches {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 0]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $branch]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered {*}[snake [dict get $branches [lindex $entry 1]] $band_height]
  }
  return [list $ordered [dict size $branches]]
}

set chains {}
set core_flops [lsort -integer -index 0 [dict get $domains core_clk]]
set total [llength $core_flops]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr {$chain * $total / $core_chains}]
  set last  [expr {($chain + 1) * $total / $core_chains - 1}]
  lassign [by_branch [lrange $core_flops $first $last] $band_height] ordered branches
  lappend chains $ordered
  puts [format "Scan: chain %2d takes %3d clock branches" $chain $branches]
}
lappend chains [lindex [by_branch [dict get $domains fab_clk] $band_height] 0]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 952 "Port $name not found."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  if { [llength $chain] < 2 } {
    utl::error FLW 953 "Scan chain $index has [llength $chain] flip-flops."
  }

  # A synchronizer's first stage must not end a chain
  set tail [lindex $chain end]
  if { [string match *sync.stage_first* [$tail getName]] } {
    set chain [linsert [lrange $chain 0 end-1] end-1 $tail]
  }

  [[lindex $chain 0] findITerm SI] connect [port_net $block "scan_in\[$index\]"]
  for { set k 1 } { $k < [llength $chain] } { incr k } {
    set previous [[lindex $chain [expr {$k - 1}]] findITerm QN]
    [[lindex $chain $k] findITerm SI] connect [$previous getNet]
  }

  # The scan output leaves its tie cell for the chain's last stage
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old_net [$bterm getNet]
  $bterm connect [[[lindex $chain end] findITerm QN] getNet]
  if { $old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if { ![string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }

  puts [format "Scan: chain %2d, %4d flip-flops, %s to %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# The buffers that timing-driven placement added join the supplies here
global_connect
