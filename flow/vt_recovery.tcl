# ==============================================================================
# vt_recovery.tcl
# Leakage recovery through slower threshold twins
# ==============================================================================

# Cells off the clock network go one threshold slower where setup allows:
# SLVT to LVT, LVT to RVT. A twin has the same footprint and pins, so
# swapMaster leaves every wire and adds no cell. The resizer's own swap
# (repair_timing -sequence vt_swap) is not used, because on runF it removed
# the detailed wires of the nets on the cells that it swapped.

# ------------------------------------------------------------------------------
# RVT views
# ------------------------------------------------------------------------------

# A database or session from before RVT entered the flow's lists lacks its
# masters and views. They are read here from the kit's files of the same
# dates, and the corner sessions started later read them from the same
# variables.
proc vt_recovery_views { } {
  set db [ord::get_db]
  if { [$db findMaster BUFx2_ASAP7_75t_R] eq "NULL" } {
    read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
  }
  if { [$db findMaster BUFx2_ASAP7_75t_R] eq "NULL" } {
    utl::error FLW 850 "The RVT LEF gave no RVT masters."
  }
  set scenes [sta::scenes]
  foreach {corner variable} {slow SLOW_LIB_FILES typical TC_NLDM_LIB_FILES fast FAST_LIB_FILES} {
    if { ![info exists ::env($variable)] } {
      continue
    }
    set files $::env($variable)
    foreach file $files {
      if { ![regsub {_LVT_} [file tail $file] _RVT_ tail] } {
        continue
      }
      set rvt [file join [file dirname $file] $tail]
      if { $rvt in $::env($variable) } {
        continue
      }
      if { ![file exists $rvt] } {
        utl::error FLW 851 "No RVT view $rvt beside $file."
      }
      if { $corner in $scenes } {
        read_liberty -corner $corner $rvt
      }
      lappend ::env($variable) $rvt
    }
  }
}

# ------------------------------------------------------------------------------
# Twins and swaps
# ------------------------------------------------------------------------------

proc vt_recovery_pins_of { master } {
  lsort [lmap mterm [$master getMTerms] {
    set box [$mterm getBBox]
    list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

# The next slower master of the same size and pins, or ""
proc vt_recovery_twin { master } {
  set name [$master getName]
  if { [dict exists $::vt_recovery(twins) $name] } {
    return [dict get $::vt_recovery(twins) $name]
  }
  set twin ""
  if { [regexp {^(.+)_ASAP7_75t_(SL|L)$} $name -> base vt] } {
    set slower [dict get {SL L L R} $vt]
    # The kit's FF view of these RVT cells has other timing groups than its
    # SS view (STA-1111 on reading both), so they stay LVT.
    if { $slower ne "R" || ![regexp {^(XOR2|XNOR2|HA)} $base] } {
      set found [[ord::get_db] findMaster ${base}_ASAP7_75t_$slower]
      if { $found ne "NULL" && [$found getWidth] == [$master getWidth] \
           && [$found getHeight] == [$master getHeight] \
           && [vt_recovery_pins_of $found] eq [vt_recovery_pins_of $master] \
           && [llength [get_lib_cells -quiet */${base}_ASAP7_75t_$slower]] > 0 } {
        set twin $found
      }
    }
  }
  dict set ::vt_recovery(twins) $name $twin
  return $twin
}

# Back to the master before this band, or to the original one. A cell that
# a repair sends back is held there.
proc vt_recovery_undo { inst { to_original 0 } { hold 1 } } {
  if { $to_original } {
    set master [dict get $::vt_recovery(original) $inst]
    dict unset ::vt_recovery(original) $inst
  } else {
    set master [dict get $::vt_recovery(batch) $inst]
    dict unset ::vt_recovery(batch) $inst
  }
  $inst swapMaster $master
  if { $hold } {
    dict set ::vt_recovery(held) $inst 1
  }
}

# Worst setup slack through a cell (ps): its outputs, and a register's data
# inputs, where its own setup time counts
proc vt_recovery_slack { inst } {
  set worst 1e30
  foreach pin [dict get $::vt_recovery(cells) $inst pins] {
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc vt_recovery_registers { } {
  set registers [dict create]
  foreach inst [all_registers -cells] {
    dict set registers [sta::sta_to_db_inst $inst] 1
  }
  return $registers
}

# Class of a cell (physical, macro, clock, flop, hold or comb) and the pins
# that its slack is read on. A register stays off the clock network by its
# outputs alone, since its clock pin is a clock pin.
proc vt_recovery_class { sta_inst registers } {
  set inst [sta::sta_to_db_inst $sta_inst]
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    return {macro {}}
  }
  if { [$master getType] ne "CORE" || [regexp {^(TIE|TAP|FILL|DECAP)} $name] } {
    return {physical {}}
  }
  set register [dict exists $registers $inst]
  set clock [string match ICG* $name]
  set read {}
  foreach pin [get_pins -of_objects $sta_inst] {
    set direction [get_property $pin direction]
    if { [sta::is_clock $pin] && (!$register || $direction eq "output") } {
      set clock 1
    }
    if { $direction eq "output" || ($register && [get_property $pin lib_pin_name] in {D SI}) } {
      lappend read $pin
    }
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      set clock 1
    }
  }
  if { $clock } {
    return {clock {}}
  }
  if { $register } {
    return [list flop $read]
  }
  if { [regexp {^(hold|eco)} [$inst getName]] || [string match HB* $name] } {
    return [list hold $read]
  }
  return [list comb $read]
}

# Leakage (W) at a corner by {class threshold}
proc vt_recovery_leakage { corner } {
  set registers [vt_recovery_registers]
  set scene [sta::find_scene $corner]
  set leakage [dict create]
  foreach sta_inst [get_cells *] {
    set class [lindex [vt_recovery_class $sta_inst $registers] 0]
    if { $class eq "physical" } {
      continue
    }
    set vt macro
    regexp {_ASAP7_75t_([A-Z]+)$} [get_property $sta_inst ref_name] -> vt
    set key [list $class $vt]
    set watts [lindex [sta::instance_power $sta_inst $scene] 2]
    if { [dict exists $leakage $key] } {
      set watts [expr {$watts + [dict get $leakage $key]}]
    }
    dict set leakage $key $watts
  }
  return $leakage
}

# ------------------------------------------------------------------------------
# Cells near a path
# ------------------------------------------------------------------------------

# Cells of a path end that are in the dict named by pool: the cells on the
# path with their stage delay (ps), and the neighbours, which load its nets
# or share a clock net with its registers. A path's points start at the
# launching register's output, so its clock net is added here: on runS, a
# scan shift path between two registers of u_lookup.meta_e4 lost 0.5 ps of
# hold at FF when the launching register's neighbours on the leaf were
# swapped, which lightened the leaf and clocked it earlier.
proc vt_recovery_path_cells { path_end pool } {
  set on_path [dict create]
  set near [dict create]
  set nets {}
  set registers {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { ![$pin is_top_level_port] } {
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] && $previous ne "" && [dict exists $::vt_recovery($pool) $inst] } {
        dict set on_path $inst [expr {max(0.0, $arrival - $previous)}]
      }
      if { [$iterm getNet] ne "NULL" } {
        lappend nets [$iterm getNet]
      }
      if { $previous eq "" } {
        lappend registers [$pin instance]
      }
    }
    set previous $arrival
  }
  set end_pin [$path_end pin]
  if { ![$end_pin is_top_level_port] } {
    set end_inst [[sta::sta_to_db_pin $end_pin] getInst]
    if { [dict exists $::vt_recovery($pool) $end_inst] && ![dict exists $on_path $end_inst] } {
      dict set on_path $end_inst 0.0
    }
    lappend registers [$end_pin instance]
  }
  foreach register $registers {
    foreach pin [get_pins -of_objects $register] {
      if { [sta::is_clock $pin] && [get_property $pin direction] eq "input" } {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if { $net ne "NULL" } {
          lappend nets $net
        }
      }
    }
  }
  foreach net [lsort -unique $nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [dict exists $::vt_recovery($pool) $inst] && ![dict exists $on_path $inst] } {
        dict set near $inst 1
      }
    }
  }
  return [list $on_path [dict keys $near]]
}

# ------------------------------------------------------------------------------
# Checks after a band
# ------------------------------------------------------------------------------

# Setup: each endpoint at or above the margin, or where it was if below
proc vt_recovery_setup_misses { corner margin_ps } {
  set misses {}
  foreach path_end [find_timing_paths -path_delay max -corner $corner -slack_max $margin_ps \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set floor $margin_ps
    if { [dict exists $::vt_recovery(setup_floor) $pin] } {
      set floor [dict get $::vt_recovery(setup_floor) $pin]
    }
    if { [sta::time_sta_ui [$path_end slack]] < $floor - 0.005 } {
      lappend misses $pin $floor
    }
  }
  return $misses
}

# Hold: no endpoint under the window loses more than the tolerance, at any
# corner of the session
proc vt_recovery_hold_misses { window_ps tolerance_ps } {
  set misses {}
  foreach corner [sta::scenes] {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $window_ps \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      set key [list $corner [$path_end pin]]
      set before $window_ps
      if { [dict exists $::vt_recovery(hold_before) $key] } {
        set before [expr {min($window_ps, [dict get $::vt_recovery(hold_before) $key])}]
      }
      if { [sta::time_sta_ui [$path_end slack]] < $before - $tolerance_ps } {
        lappend misses [list $corner [$path_end pin] [expr {$before - $tolerance_ps}] \
                          [sta::time_sta_ui [$path_end slack]]]
      }
    }
  }
  return $misses
}

# Slew: every pin at or under the limit, or no worse than it was
proc vt_recovery_slew_misses { limit_ps } {
  set misses {}
  foreach pin $::vt_recovery(all_pins) {
    set slew [get_property $pin slew_max]
    if { $slew <= $limit_ps } {
      continue
    }
    if { ![dict exists $::vt_recovery(slew_before) $pin] \
         || $slew > [dict get $::vt_recovery(slew_before) $pin] + 0.1 } {
      lappend misses $pin
    }
  }
  return $misses
}

proc vt_recovery_unwired_nets { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" \
         && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Every signal net keeps its wires
proc vt_recovery_wires_kept { unwired_before } {
  set lost {}
  foreach name [vt_recovery_unwired_nets] {
    if { $name ni $unwired_before } {
      lappend lost $name
    }
  }
  foreach name [lrange $lost 0 19] {
    utl::warn FLW 856 "Net $name has no wires after the threshold recovery."
  }
  if { [llength $lost] > 0 } {
    utl::error FLW 857 "[llength $lost] nets lost their wires in the threshold recovery."
  }
}

# ------------------------------------------------------------------------------
# Repairs within a band
# ------------------------------------------------------------------------------

# An undone swap gets back about a fifth of its cell's stage delay, and a
# little of the next stage's through the slew.
set ::vt_recovery_undo_gain 0.25

# Undoes the band's swaps on the worst paths of endpoints under their floor,
# the cheapest in leakage per ps first, until each endpoint is met. Each
# repair returns the number of misses left.
proc vt_recovery_repair_setup { corner margin_ps } {
  for { set round 1 } { $round <= 6 } { incr round } {
    set misses [vt_recovery_setup_misses $corner $margin_ps]
    if { [llength $misses] == 0 } {
      return 0
    }
    foreach {pin floor} $misses {
      for { set attempt 1 } { $attempt <= 40 } { incr attempt } {
        set path_end [lindex [find_timing_paths -to $pin -path_delay max -corner $corner \
                                -group_path_count 1 -endpoint_path_count 1] 0]
        if { $path_end eq "" } {
          break
        }
        set deficit [expr {$floor - [sta::time_sta_ui [$path_end slack]]}]
        if { $deficit <= 0.005 } {
          break
        }
        lassign [vt_recovery_path_cells $path_end batch] on_path near
        if { [dict size $on_path] == 0 } {
          if { [llength $near] == 0 } {
            break
          }
          foreach inst $near {
            vt_recovery_undo $inst
          }
          continue
        }
        set ranked {}
        dict for {inst stage} $on_path {
          set gain [expr {$::vt_recovery_undo_gain * $stage}]
          lappend ranked [list $inst $gain [expr {[dict get $::vt_recovery(leakage) $inst] / max($gain, 0.1)}]]
        }
        set gained 0.0
        foreach item [lsort -real -index 2 $ranked] {
          lassign $item inst gain
          vt_recovery_undo $inst
          set gained [expr {$gained + $gain}]
          if { $gained >= $deficit } {
            break
          }
        }
      }
    }
  }
  return [expr {[llength [vt_recovery_setup_misses $corner $margin_ps]] / 2}]
}

# Hold misses are few and come from neighbours as well (a lighter load, an
# earlier clock on a shared net), so every band swap near the path goes
# back. A miss that no nearby swap explains is searched for by halves.
proc vt_recovery_repair_hold { window_ps tolerance_ps } {
  for { set round 1 } { $round <= 4 } { incr round } {
    set misses [vt_recovery_hold_misses $window_ps $tolerance_ps]
    if { [llength $misses] == 0 } {
      return 0
    }
    # A path end is freed by the next path search, so each miss gets a
    # search of its own, and the cells are all taken before the first undo
    set suspects {}
    foreach miss $misses {
      lassign $miss corner pin
      set path_end [lindex [find_timing_paths -to $pin -path_delay min -corner $corner \
                              -group_path_count 1 -endpoint_path_count 1] 0]
      if { $path_end eq "" } {
        continue
      }
      lassign [vt_recovery_path_cells $path_end batch] on_path near
      lappend suspects {*}[dict keys $on_path] {*}$near
    }
    set undone 0
    foreach inst [lsort -unique $suspects] {
      if { [dict exists $::vt_recovery(batch) $inst] } {
        vt_recovery_undo $inst
        incr undone
      }
    }
    if { $undone == 0 } {
      foreach miss $misses {
        lassign $miss corner pin limit
        incr undone [vt_recovery_bisect_hold $corner $pin $limit]
      }
    }
    if { $undone == 0 } {
      break
    }
  }
  return [llength [vt_recovery_hold_misses $window_ps $tolerance_ps]]
}

proc vt_recovery_hold_at { corner pin } {
  set path_end [lindex [find_timing_paths -to $pin -path_delay min -corner $corner \
                          -group_path_count 1 -endpoint_path_count 1] 0]
  return [sta::time_sta_ui [$path_end slack]]
}

# Finds the band swap whose undo gains most hold at pin, by halves, and
# undoes it; again while the pin misses and an undo still gains, up to 16
# swaps. Returns the number undone.
proc vt_recovery_hold_without { corner pin cells } {
  set saved [dict create]
  foreach inst $cells {
    dict set saved $inst [$inst getMaster]
    $inst swapMaster [dict get $::vt_recovery(batch) $inst]
  }
  set slack [vt_recovery_hold_at $corner $pin]
  dict for {inst master} $saved {
    $inst swapMaster $master
  }
  return $slack
}

proc vt_recovery_bisect_hold { corner pin limit } {
  set undone 0
  set slack [vt_recovery_hold_at $corner $pin]
  while { $undone < 16 && $slack < $limit } {
    set suspects [dict keys $::vt_recovery(batch)]
    while { [llength $suspects] > 1 } {
      set split [expr {[llength $suspects] / 2}]
      set first [lrange $suspects 0 [expr {$split - 1}]]
      set second [lrange $suspects $split end]
      if { [vt_recovery_hold_without $corner $pin $first] \
             >= [vt_recovery_hold_without $corner $pin $second] } {
        set suspects $first
      } else {
        set suspects $second
      }
    }
    if { [llength $suspects] == 0 \
         || [vt_recovery_hold_without $corner $pin $suspects] <= $slack + 0.001 } {
      break
    }
    vt_recovery_undo [lindex $suspects 0]
    incr undone
    set slack [vt_recovery_hold_at $corner $pin]
  }
  return $undone
}

# A pin's slew follows its net's driver and, through the input slews, the
# drivers up to three levels above.
proc vt_recovery_repair_slew { limit_ps } {
  for { set round 1 } { $round <= 4 } { incr round } {
    set misses [vt_recovery_slew_misses $limit_ps]
    if { [llength $misses] == 0 } {
      return 0
    }
    set nets {}
    foreach pin $misses {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if { $net ne "NULL" } {
        lappend nets $net
      }
    }
    set suspects {}
    for { set level 0 } { $level < 4 } { incr level } {
      set above {}
      foreach net [lsort -unique $nets] {
        foreach iterm [$net getITerms] {
          if { ![$iterm isOutputSignal] } {
            continue
          }
          set driver [$iterm getInst]
          lappend suspects $driver
          foreach input [$driver getITerms] {
            if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
              lappend above [$input getNet]
            }
          }
        }
      }
      set nets $above
    }
    set undone 0
    foreach inst [lsort -unique $suspects] {
      if { [dict exists $::vt_recovery(batch) $inst] } {
        vt_recovery_undo $inst
        incr undone
      }
    }
    if { $undone == 0 } {
      break
    }
  }
  return [llength [vt_recovery_slew_misses $limit_ps]]
}

# On placement estimates a swapped cell's nets lose their parasitics and
# time as bare pins, far too fast, so they are estimated again before each
# reading. Routed parasitics stay on the nets through a swap.
set ::vt_recovery_estimate 0
proc vt_recovery_refresh { } {
  if { $::vt_recovery_estimate } {
    estimate_parasitics -placement
  }
}

# A repair can undo what an earlier one needed (a slew undo that speeds a
# hold path up), so the three run in turn until none finds a miss. Returns
# the misses left by check.
proc vt_recovery_repair { corner margin_ps hold_window hold_tolerance slew_limit cap_floor } {
  for { set cycle 1 } { $cycle <= 3 } { incr cycle } {
    vt_recovery_refresh
    vt_recovery_repair_setup $corner $margin_ps
    vt_recovery_repair_hold $hold_window $hold_tolerance
    vt_recovery_repair_slew $slew_limit
    vt_recovery_refresh
    set left [dict create \
                setup       [expr {[llength [vt_recovery_setup_misses $corner $margin_ps]] / 2}] \
                hold        [llength [vt_recovery_hold_misses $hold_window $hold_tolerance]] \
                slew        [llength [vt_recovery_slew_misses $slew_limit]] \
                capacitance [expr {[sta::max_capacitance_check_slack_limit] < $cap_floor - 1e-6}]]
    if { [tcl::mathop::+ {*}[dict values $left]] == 0 } {
      break
    }
  }
  set ::vt_recovery(first_misses) {}
  if { [tcl::mathop::+ {*}[dict values $left]] == 0 } {
    return $left
  }
  set ::vt_recovery(first_misses) [concat \
    [lmap {pin floor} [lrange [vt_recovery_setup_misses $corner $margin_ps] 0 3] { get_full_name $pin }] \
    [lmap miss [lrange [vt_recovery_hold_misses $hold_window $hold_tolerance] 0 1] {
      lassign $miss corner pin limit slack
      format "%s at %s %.2f ps" [get_full_name $pin] $corner $slack
    }] \
    [lmap pin [lrange [vt_recovery_slew_misses $slew_limit] 0 1] { get_full_name $pin }]]
  return $left
}

# ------------------------------------------------------------------------------
# Recovery
# ------------------------------------------------------------------------------

# margin_ps is the setup margin at the slow corner. Endpoints already under
# it may lose -setup_tolerance ps. -estimate marks a session on placement
# estimates, and -verdict names the command of the one-corner readings.
# Returns a dict of the swaps kept, {from to class} -> count.
proc vt_recovery { margin_ps args } {
  sta::parse_key_args vt_recovery args \
    keys {-corner -hold_window -hold_tolerance -setup_tolerance -bands -verdict -verdict_odb -before} \
    flags {-estimate}
  set corner         slow
  set hold_window    25.0
  set hold_tolerance 0.5
  set setup_tolerance 0.0
  set bands          {400 250 160 110 80 60 45 35 27 20 15 11 8 6}
  foreach {key name} {-corner corner -hold_window hold_window -hold_tolerance hold_tolerance \
                       -setup_tolerance setup_tolerance -bands bands} {
    if { [info exists keys($key)] } {
      set $name $keys($key)
    }
  }
  set started [clock seconds]
  set ::vt_recovery_estimate [info exists flags(-estimate)]
  vt_recovery_views

  array unset ::vt_recovery
  array set ::vt_recovery {twins {} cells {} original {} batch {} held {} leakage {} \
                           setup_floor {} hold_before {} slew_before {} all_pins {} first_misses {}}

  # Candidates. The port budgets count from the clock arrival at the
  # reference registers of at_mean_arrival, so no register on their clock
  # nets is swapped: a lighter leaf would move every port path with it.
  set registers [vt_recovery_registers]
  set reference_cells [dict create]
  if { [array exists ::clock_arrival::chosen] } {
    foreach pin [lsort -unique [lmap {key pin} [array get ::clock_arrival::chosen] { set pin }]] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if { $net ne "NULL" } {
        foreach iterm [$net getITerms] {
          dict set reference_cells [$iterm getInst] 1
        }
      }
    }
  }
  set skipped [dict create clock 0 physical 0 macro 0 reference 0 twinless 0]
  foreach sta_inst [get_cells *] {
    lappend ::vt_recovery(all_pins) {*}[get_pins -of_objects $sta_inst]
    lassign [vt_recovery_class $sta_inst $registers] class read
    set inst [sta::sta_to_db_inst $sta_inst]
    if { $class in {clock physical macro} } {
      dict incr skipped $class
    } elseif { [dict exists $reference_cells $inst] } {
      dict incr skipped reference
    } elseif { [vt_recovery_twin [$inst getMaster]] eq "" } {
      dict incr skipped twinless
    } else {
      dict set ::vt_recovery(cells) $inst [dict create sta $sta_inst pins $read class $class]
    }
  }
  utl::info FLW 852 [format "Threshold recovery: %d candidates; %d clock network, %d physical, %d macro, %d on reference clock nets and %d without a twin left alone." \
                       [dict size $::vt_recovery(cells)] [dict get $skipped clock] \
                       [dict get $skipped physical] [dict get $skipped macro] \
                       [dict get $skipped reference] [dict get $skipped twinless]]

  # Starting figures
  foreach path_end [find_timing_paths -path_delay max -corner $corner -slack_max $margin_ps \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set ::vt_recovery(setup_floor) [$path_end pin] \
      [expr {[sta::time_sta_ui [$path_end slack]] - $setup_tolerance}]
  }
  foreach scene [sta::scenes] {
    foreach path_end [find_timing_paths -path_delay min -corner $scene -slack_max $hold_window \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      dict set ::vt_recovery(hold_before) [list $scene [$path_end pin]] [sta::time_sta_ui [$path_end slack]]
    }
  }
  set slew_limit [expr {[sta::max_slew_check_limit] * (100.0 - $::env(SLEW_MARGIN)) / 100.0}]
  foreach pin $::vt_recovery(all_pins) {
    set slew [get_property $pin slew_max]
    if { $slew > $slew_limit } {
      dict set ::vt_recovery(slew_before) $pin $slew
    }
  }
  set cap_floor [expr {min($::env(CAP_MARGIN) / 100.0, [sta::max_capacitance_check_slack_limit])}]
  set unwired_before [vt_recovery_unwired_nets]
  utl::info FLW 853 [format "Before: setup %.2f ps at %s, %d endpoints under %.1f ps; %d pins over %.0f ps of slew." \
                       [sta::time_sta_ui [sta::worst_slack_cmd max]] $corner \
                       [dict size $::vt_recovery(setup_floor)] $margin_ps \
                       [dict size $::vt_recovery(slew_before)] $slew_limit]

  # Bands of slack, the largest first
  set scene [sta::find_scene $corner]
  foreach offset $bands {
    set threshold [expr {$margin_ps + $offset}]
    for { set attempt 1 } { $attempt <= 3 } { incr attempt } {
      set ::vt_recovery(batch) {}
      # Slacks are all read before the first swap, since a read after a swap
      # waits for the timing update.
      set chosen {}
      dict for {inst record} $::vt_recovery(cells) {
        if { [dict exists $::vt_recovery(held) $inst] } {
          continue
        }
        set twin [vt_recovery_twin [$inst getMaster]]
        set slack [vt_recovery_slack $inst]
        if { $twin ne "" && $slack >= $threshold } {
          lappend chosen [list $inst $twin $slack]
        }
      }
      # A retry takes the half of the band with the most slack; the rest
      # stays free for the next band.
      set chosen [lsort -real -decreasing -index 2 $chosen]
      set chosen [lrange $chosen 0 [expr {([llength $chosen] >> ($attempt - 1)) - 1}]]
      foreach item $chosen {
        set inst [lindex $item 0]
        dict set ::vt_recovery(leakage) $inst [lindex [sta::instance_power [dict get $::vt_recovery(cells) $inst sta] $scene] 2]
      }
      foreach item $chosen {
        lassign $item inst twin
        dict set ::vt_recovery(batch) $inst [$inst getMaster]
        $inst swapMaster $twin
      }
      set tried [dict size $::vt_recovery(batch)]
      if { $tried == 0 } {
        break
      }
      set left [vt_recovery_repair $corner $margin_ps $hold_window $hold_tolerance $slew_limit $cap_floor]
      set missed [tcl::mathop::+ {*}[dict values $left]]
      if { $missed == 0 } {
        break
      }

      # Where only setup misses are left, the band's swaps in the fan-in of
      # those endpoints go back and stay there, which usually leaves the
      # rest of the band met
      if { [dict get $left setup] == $missed } {
        set cone 0
        foreach {pin floor} [vt_recovery_setup_misses $corner $margin_ps] {
          foreach sta_inst [get_fanin -to [list $pin] -flat -only_cells] {
            set inst [sta::sta_to_db_inst $sta_inst]
            if { [dict exists $::vt_recovery(batch) $inst] } {
              vt_recovery_undo $inst
              incr cone
            }
          }
        }
        set left [vt_recovery_repair $corner $margin_ps $hold_window $hold_tolerance $slew_limit $cap_floor]
        set missed [tcl::mathop::+ {*}[dict values $left]]
        utl::info FLW 867 [format "Band %.0f ps, attempt %d: %d swaps in the fan-in of the setup misses undone; misses left (%s)." \
                             $threshold $attempt $cone $left]
        if { $missed == 0 } {
          break
        }
      }
      # What the repairs sent back stays held. The rest of the band is
      # undone, which restores the state that the last band left met.
      utl::warn FLW 854 [format "Band %.0f ps, attempt %d: misses left after the repairs (%s; %s); %d swaps undone." \
                           $threshold $attempt $left $::vt_recovery(first_misses) [dict size $::vt_recovery(batch)]]
      foreach inst [dict keys $::vt_recovery(batch)] {
        vt_recovery_undo $inst 0 0
      }
      vt_recovery_refresh
    }
    dict for {inst master} $::vt_recovery(batch) {
      if { ![dict exists $::vt_recovery(original) $inst] } {
        dict set ::vt_recovery(original) $inst $master
      }
    }
    utl::info FLW 855 [format "Band %.0f ps: %d swaps tried, %d kept; setup %.2f ps, hold %.2f ps (%.0f s)." \
                         $threshold $tried [dict size $::vt_recovery(batch)] \
                         [sta::time_sta_ui [sta::worst_slack_cmd max]] \
                         [sta::time_sta_ui [sta::worst_slack_cmd min]] \
                         [expr {[clock seconds] - $started}]]
  }
  set ::vt_recovery(batch) {}

  # The verdict, one session a corner, on a copy of the swapped database
  if { [info exists keys(-verdict)] } {
    set odb 6_vt_recovery.odb
    if { [info exists keys(-verdict_odb)] } {
      set odb $keys(-verdict_odb)
    }
    vt_recovery_verdict $keys(-verdict) $odb \
      [expr {[info exists keys(-before)] ? $keys(-before) : ""}] $margin_ps $hold_window $hold_tolerance
  }

  vt_recovery_wires_kept $unwired_before

  set kept [dict create]
  dict for {inst master} $::vt_recovery(original) {
    set from [regsub {.*_ASAP7_75t_} [$master getName] {}]
    set to [regsub {.*_ASAP7_75t_} [[$inst getMaster] getName] {}]
    dict incr kept [list $from $to [dict get $::vt_recovery(cells) $inst class]]
  }
  dict for {key count} $kept {
    lassign $key from to class
    utl::info FLW 858 [format "Threshold recovery kept %d %s cells from %s to %s." $count $class $from $to]
  }
  utl::info FLW 859 [format "Threshold recovery: %d swaps kept, setup %.2f ps at %s, %.0f s." \
                       [dict size $::vt_recovery(original)] \
                       [sta::time_sta_ui [sta::worst_slack_cmd max]] $corner \
                       [expr {[clock seconds] - $started}]]
  return $kept
}

# ------------------------------------------------------------------------------
# Verdict, one session a corner
# ------------------------------------------------------------------------------

# command is called as "command odb label" and returns the dict of
# final_eco_corners. Its endpoint files are compared with those of the
# reading labelled before, if one is named: hold under the window may lose
# no more than the tolerance, setup must stay at the margin or where it was.
# The swaps near each miss go back to their original masters, and the
# reading is repeated.
proc vt_recovery_endpoints { label } {
  set slacks [dict create]
  foreach corner {slow typical fast} {
    set file $::env(REPORTS_DIR)/6_eco_$label.endpoints.$corner
    if { ![file exists $file] } {
      utl::error FLW 860 "The corner session wrote no endpoint list $file."
    }
    set in [open $file]
    while { [gets $in line] >= 0 } {
      if { [llength $line] != 4 || ![string is double -strict [lindex $line 3]] } {
        utl::error FLW 861 "Unparsed line in $file: $line"
      }
      lassign $line line_corner side pin slack
      dict set slacks [list $line_corner $side $pin] $slack
    }
    close $in
  }
  return $slacks
}

proc vt_recovery_verdict { command odb before margin_ps hold_window hold_tolerance } {
  if { $before ne "" } {
    set slacks_before [vt_recovery_endpoints $before]
  }
  for { set round 1 } { $round <= 4 } { incr round } {
    write_db $::env(RESULTS_DIR)/$odb
    set label vt_recovery_$round
    set result [{*}$command $odb $label]
    set misses [dict create]
    foreach {pin side corner slack} [dict get $result misses] {
      dict set misses [list $pin $side] [list $corner $slack]
    }
    if { $before ne "" } {
      dict for {key slack} [vt_recovery_endpoints $label] {
        lassign $key corner side pin
        if { ![dict exists $slacks_before $key] } {
          continue
        }
        set was [dict get $slacks_before $key]
        if { $side eq "hold" } {
          set fails [expr {$slack < min($was, $hold_window) - $hold_tolerance}]
        } else {
          set fails [expr {$slack < min($was, $margin_ps) - 0.005}]
        }
        if { $fails } {
          dict set misses [list $pin $side] [list $corner $slack]
        }
      }
    }
    if { [dict size $misses] == 0 } {
      utl::info FLW 862 "Threshold recovery verdict $round: no miss at SS, TT or FF."
      return $result
    }
    set undone 0
    dict for {key value} $misses {
      lassign $key name side
      lassign $value corner slack
      set pin [sta::find_pin $name]
      if { $pin eq "NULL" || $pin eq "" } {
        set pin [get_ports -quiet $name]
      }
      if { $pin eq "" } {
        utl::error FLW 863 "Missed endpoint $name is not in this session."
      }
      set delay [expr {$side eq "setup" ? "max" : "min"}]
      set suspects {}
      foreach path_end [find_timing_paths -to $pin -path_delay $delay \
                          -group_path_count 4 -endpoint_path_count 4] {
        lassign [vt_recovery_path_cells $path_end original] on_path near
        lappend suspects {*}[dict keys $on_path] {*}$near
      }
      set count 0
      foreach inst [lsort -unique $suspects] {
        if { [dict exists $::vt_recovery(original) $inst] } {
          vt_recovery_undo $inst 1
          incr count
        }
      }
      utl::info FLW 864 [format "Verdict %d: %s %s at %s %.2f ps, %d swaps undone." \
                           $round [string totitle $side] $name $corner $slack $count]
      incr undone $count
    }
    if { $undone == 0 } {
      utl::warn FLW 865 "Threshold recovery verdict $round: [dict size $misses] misses with no swap near them."
      return $result
    }
  }
  utl::warn FLW 866 "Threshold recovery: misses left after four corner readings; the last undos were not read again."
  return $result
}
