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
# The tree stage runs it first, on the placement estimate, so that clock
# slew is met in the tree and the registers' latency is set before the port
# registers' spread is balanced and hold is repaired. After routing it runs
# again for what the routed wires add.
#
# A buffer in series behind the leaf's driver adds its own delay to the
# registers that it takes. Where port registers are among them, the buffer
# is fed from the net above the leaf's driver, beside that driver, if the
# driver is a buffer: the registers then have a driver and a short wire in
# place of a driver and a long wire, and their latency stays about where it
# was. In a trial of the tree stage with every buffer in series, lane group
# 7 of the output stage held registers from -12 to +70 ps of the mean behind
# one clock gate, and balancing the gate left its early registers at
# -58.8 ps (slow corner), beyond the 47.15 ps window; on a second build of
# eea0948, a leaf buffer added in series after the first route put 36 ps on
# the packet FIFO's lane group 7 input registers, and their input hold then
# missed at FF. With every buffer of the tree stage fed from above, the
# added branches slowed the upper nets, and ungated port registers reached
# +45.5 ps. So the tree stage buffers only the nets that hold port
# registers (port_nets_only 1), all fed from above, and the stage after
# routing buffers every net (port_nets_only 0), feeding from above those
# that hold port registers. port_instances is a dict of the port registers'
# instance names.
# Returns the names of the buffers added; ::clock_sink_changed_nets collects
# the names of the nets that the buffers changed.
set ::clock_sink_changed_nets {}
proc clock_sink_buffer { block limit_ps prefix port_instances port_nets_only } {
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
    set name ${prefix}_$index
    set port_count 0
    foreach pin $pins {
      if { [dict exists $port_instances [get_full_name [$pin instance]]] } {
        incr port_count
      }
    }
    if { $port_nets_only && $port_count == 0 } {
      continue
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    # insert_buffer may append a number to the names that it is given, so the
    # new net and buffer are found from a load pin
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set buffer ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set buffer [$iterm getInst]
      }
    }
    if { $buffer eq "" || [[$buffer getMaster] getName] ne $buffer_cell } {
      utl::error FLW 994 "No $buffer_cell drives [get_full_name [lindex $pins 0]] after insert_buffer."
    }
    set name [$buffer getName]
    $net setSigType CLOCK
    set fed "from $net_name"
    if { $port_count > 0 } {
      set leaf_driver ""
      foreach iterm [[$block findNet $net_name] getITerms] {
        if { [$iterm isOutputSignal] } {
          set leaf_driver [$iterm getInst]
        }
      }
      if { $leaf_driver ne "" && [string match BUF* [[$leaf_driver getMaster] getName]] } {
        set upper [[$leaf_driver findITerm A] getNet]
        [$buffer findITerm A] connect $upper
        set fed "from [$upper getName], beside [$leaf_driver getName]"
      }
    }
    utl::info FLW 993 [format "Clock net %s: %d registers (%d port registers) at up to %.1f ps get %s, fed %s." \
                         $net_name $count $port_count $worst $name $fed]
    lappend added $name
    lappend ::clock_sink_changed_nets $net_name [$net getName] [[[$buffer findITerm A] getNet] getName]
  }
  return $added
}
