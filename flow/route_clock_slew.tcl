# ==============================================================================
# route_clock_slew.tcl
# Buffers for registers that hang far out on a clock tree's upper nets
# ==============================================================================

# Sign-off holds clock pins to 60 ps of slew at TT. On runE's final database
# with sign-off's parasitics, every register over it sat on a net of the
# tree's upper levels, which the tree builder had spread over up to 100 um:
# u_packet_fifo.g_entry[4].word[248] (73.6 ps) shares the net of a BUFx12
# with 14 leaf buffers across 99.7 x 17.0 um, and the g_select, g_input and
# g_main registers over the limit sit on such nets too. The driver's own slew
# there is 14 to 38 ps: the rest is made in the wire. Upsizing five of these
# drivers after the first route (BUFx8 to BUFx12) left the worst pin at
# 73.6 ps. Here the registers over the limit on a net get a buffer of their
# own, placed at their centroid, so that their pins are driven over a few um
# of wire. The buffer adds about 15 ps of latency to them, which the hold and
# setup repairs that follow see.
#
# limit_ps is read at the slow corner. Where the wire makes the slew, TT
# reads little below it: on runE's final database word[248] read 84.6 ps at
# the slow corner and 73.6 ps at TT.
# Returns the names of the buffers added.
proc clock_sink_buffer { block limit_ps } {
  set buffer_cell BUFx4_ASAP7_75t_L
  set by_net [dict create]
  foreach pin [all_registers -clock_pins] {
    if { [get_property $pin slew_max] <= $limit_ps } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    dict lappend by_net [[$iterm getNet] getName] $pin
  }

  set added {}
  set index 0
  dict for {net_name pins} $by_net {
    set x_sum 0
    set y_sum 0
    set worst 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      incr x_sum $x
      incr y_sum $y
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set count [llength $pins]
    set x [ord::dbu_to_microns [expr {$x_sum / $count}]]
    set y [ord::dbu_to_microns [expr {$y_sum / $count}]]
    incr index
    set name clock_sink_buffer_$index
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    set net [$block findNet ${name}_net]
    if { $net ne "NULL" } {
      $net setSigType CLOCK
    }
    utl::info FLW 993 [format "Clock net %s: %d registers at up to %.1f ps get %s." \
                         $net_name $count $worst $name]
    lappend added $name
  }
  return $added
}
