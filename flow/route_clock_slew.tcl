# ==============================================================================
# route_clock_slew.tcl
# Clock leaf drivers upsized where their sinks' slew is high
# ==============================================================================

# Sign-off holds clock pins to 60 ps of slew at TT. On runD three sinks of one
# leaf net, a BUFx8 with 15 flip-flops, read 79 ps there after the final
# route; the tree builder sizes leaves for the estimate before routing. Each
# leaf driver whose worst sink reads over the limit at the slow corner goes
# up one size. Returns the names of the drivers changed.
proc clock_leaf_upsize { block limit_ps } {
  set next_size {
    BUFx4_ASAP7_75t_L  BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L  BUFx12_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  }
  set worst [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew <= $limit_ps } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set name [[$driver getInst] getName]
      if { ![dict exists $worst $name] || [dict get $worst $name] < $slew } {
        dict set worst $name $slew
      }
    }
  }
  set changed {}
  dict for {name slew} $worst {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if { ![dict exists $next_size $master] } {
      utl::warn FLW 991 [format "Clock driver %s (%s): sinks at %.1f ps, no larger size." $name $master $slew]
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
    utl::info FLW 990 [format "Clock driver %s: sinks at %.1f ps, %s to %s." $name $slew $master [dict get $next_size $master]]
    lappend changed $name
  }
  return $changed
}
