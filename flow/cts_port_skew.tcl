# ==============================================================================
# cts_port_skew.tcl
# Port registers drawn to the mean clock arrival
# ==============================================================================

# The tree builder balances gated branches coarsely. On the first full tree
# the metadata input registers lay 74 ps after the mean arrival, behind their
# clock gate and four delay buffers, and the packet input registers 59 ps
# before it. Sign-off allows port registers 5% of the period. Each round
# moves every clock gate whose port registers lie more than the target from
# the mean and off centre by more than a buffer's delay, towards the side
# where they are further off: up past the buffer that feeds it, or behind one
# more buffer. A gate is never moved back, which
# would only undo a move, and registers without a gate are left to the port
# skew check. Moving the leaves one by one was tried and diverged, because a
# leaf taken up the tree drives its registers over a longer wire.
set block [ord::get_db_block]
set target_ps 30.0
set step_ps 20.0
if { ![info exists ::port_register_instances] } {
  utl::error FLW 975 "The port registers were not listed before the tree."
}
set port_instances $::port_register_instances

# The arrival measure is the one that the SDC's port budgets use
if { [info commands ::clock_arrival::measure] eq "" } {
  source /opt/signoff/sdc.tcl
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# The clock gate nearest to a clock pin on its way to the root
proc gate_above { pin } {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while { $net ne "NULL" } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return $inst
    }
    if { ![string match BUF* $master] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set moves 0
set directions [dict create]

foreach clock_name {core_clk fab_clk} {
  for { set round 0 } { $round < 10 } { incr round } {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock_name] name pins means

    # Earliest and latest port register of each gate over the corners
    set groups [dict create]
    set ungated 0
    set early_ps 0.0
    set late_ps 0.0
    dict for {pin corners} $pins {
      if { ![dict exists $port_instances [get_full_name [$pin instance]]] } {
        continue
      }
      set gate [gate_above $pin]
      dict for {corner arrival} $corners {
        set offset [sta::time_sta_ui [expr {$arrival - [dict get $means $corner]}]]
        set early_ps [expr {min($early_ps, $offset)}]
        set late_ps [expr {max($late_ps, $offset)}]
        if { $gate eq "" } {
          if { abs($offset) > $target_ps } {
            incr ungated
          }
          continue
        }
        set key [$gate getName]
        if { [dict exists $groups $key] } {
          lassign [dict get $groups $key] low high
          dict set groups $key [list [expr {min($low, $offset)}] [expr {max($high, $offset)}]]
        } else {
          dict set groups $key [list $offset $offset]
        }
      }
    }
    utl::info FLW 971 [format "%s round %d: port registers from %.1f to %.1f ps of the mean" \
      $clock_name $round $early_ps $late_ps]
    if { $ungated > 0 } {
      utl::warn FLW 972 "$clock_name: $ungated port register arrivals off by more than $target_ps ps have no clock gate above them."
    }

    set moved 0
    dict for {gate_name range} $groups {
      lassign $range low high
      if { $high <= $target_ps && $low >= -$target_ps } {
        continue
      }
      # A move shifts the group by about one buffer, so a group that is
      # nearly centred already stays where it is.
      if { abs($high + $low) < $step_ps } {
        continue
      }
      set direction [expr {$high > -$low ? "late" : "early"}]
      if { [dict exists $directions $gate_name] && [dict get $directions $gate_name] ne $direction } {
        continue
      }
      dict set directions $gate_name $direction
      set gate [$block findInst $gate_name]
      set gate_clock [$gate findITerm CLK]
      set feed [$gate_clock getNet]

      if { $direction eq "late" } {
        set driver [net_driver $feed]
        if { $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
          continue
        }
        set buffer [$driver getInst]
        set buffer_name [$buffer getName]
        $gate_clock connect [[$buffer findITerm A] getNet]
        if { [llength [$feed getITerms]] == 1 } {
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $feed
        }
        utl::info FLW 973 [format "%s, port registers %.1f to %.1f ps: moved above %s." $gate_name $low $high $buffer_name]
      } else {
        set buffer [odb::dbInst_create $block $delay_master port_skew_buffer_$moves]
        set net [odb::dbNet_create $block port_skew_net_$moves]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $gate_clock connect $net
        lassign [$gate getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        utl::info FLW 977 [format "%s, port registers %.1f to %.1f ps: behind %s." $gate_name $low $high [$buffer getName]]
      }
      incr moved
      incr moves
    }
    if { $moved == 0 } {
      break
    }
  }
}
utl::info FLW 974 "Moved clock gates $moves times to draw the port registers to the mean."
