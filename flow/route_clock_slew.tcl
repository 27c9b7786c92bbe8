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
# +45.5 ps. So clusters that hold port registers are fed from above, and
# the others go in series. The tree stage buffers every net, in passes until
# none is over its limit: on runH it buffered only the nets that held port
# registers, and the stage after routing then put 14 buffers on the nets
# left, one of them in series on seven registers of header FIFO entry 3
# whose scan chain neighbours stayed on the net above; hold had been
# repaired against the placement estimate of the new net, and word[27]/SI
# missed by 6.4 ps at FF at sign-off. On runH's placement estimate and
# routed parasitics the clock pin slews agreed (correlation 0.97, median
# ratio 1.00), and every pin over 45 ps after routing was over 35 ps on the
# estimate. port_instances is a dict of the port registers' instance names.
# The registers over the limit on one net are split into clusters, west to
# east, of at most CLUSTER_PINS registers within CLUSTER_SPAN_UM of half
# perimeter, and each cluster gets a buffer of its own. On runH's tree
# stage one buffer for all of a net's registers left 19 registers of
# tree_sink_buffer_3 over 35 um at 59.7 ps after routing.
# Returns the names of the buffers added; ::clock_sink_changed_nets collects
# the names of the nets that the buffers changed.
set ::clock_sink_changed_nets {}
set ::clock_sink_index 0
proc clock_sink_clusters { pins max_pins max_span } {
  set items {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend items [list $x $y $pin]
  }
  set clusters {}
  set cluster {}
  foreach item [lsort -integer -index 0 $items] {
    lassign $item x y pin
    if { [llength $cluster] > 0 } {
      set xs [concat [lmap c $cluster { lindex $c 0 }] $x]
      set ys [concat [lmap c $cluster { lindex $c 1 }] $y]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if { [llength $cluster] >= $max_pins || $span > $max_span } {
        lappend clusters $cluster
        set cluster {}
      }
    }
    lappend cluster $item
  }
  if { [llength $cluster] > 0 } {
    lappend clusters $cluster
  }
  return $clusters
}

proc clock_sink_buffer { block limit_ps prefix port_instances } {
  set max_pins 12
  set max_span [ord::microns_to_dbu 30.0]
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
  set upsizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  dict for {net_name net_pins} $by_net {
    # The leaf's driver, before any buffer of this net is added
    set leaf_driver ""
    foreach iterm [[$block findNet $net_name] getITerms] {
      if { [$iterm isOutputSignal] } {
        set leaf_driver [$iterm getInst]
      }
    }
    # A net that an earlier pass made is over the limit because its buffer
    # is too weak for its cluster: in the first trial of these passes, a
    # second BUFx4 in series behind one for 12 registers read the same 36 to
    # 45 ps, pass after pass. Such a buffer is sized up instead.
    if { $leaf_driver ne "" && [string match *_sink_buffer_* [$leaf_driver getName]] } {
      set master [[$leaf_driver getMaster] getName]
      if { [dict exists $upsizes $master] } {
        set bigger [dict get $upsizes $master]
        $leaf_driver swapMaster [[ord::get_db] findMaster $bigger]
        utl::info FLW 936 [format "Clock net %s: %d registers at up to %.1f ps; %s sized up from %s to %s." \
                             $net_name [llength $net_pins] \
                             [tcl::mathfunc::max {*}[lmap pin $net_pins { get_property $pin slew_max }]] \
                             [$leaf_driver getName] $master $bigger]
        lappend added [$leaf_driver getName]
        continue
      }
    }
    foreach cluster [clock_sink_clusters $net_pins $max_pins $max_span] {
      set pins [lmap item $cluster { lindex $item 2 }]
      set x_sum 0
      set y_sum 0
      set worst 0.0
      set port_count 0
      foreach item $cluster {
        lassign $item x y pin
        incr x_sum $x
        incr y_sum $y
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        if { [dict exists $port_instances [get_full_name [$pin instance]]] } {
          incr port_count
        }
      }
      set count [llength $pins]
      set x [ord::dbu_to_microns [expr {$x_sum / $count}]]
      set y [ord::dbu_to_microns [expr {$y_sum / $count}]]
      set name ${prefix}_[incr ::clock_sink_index]
      # A BUFx4 gave 36 to 45 ps at the slow corner on 12 registers
      set buffer_cell [expr {$count > 6 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      # insert_buffer may append a number to the names that it is given, so
      # the new net and buffer are found from a load pin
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
      if { $port_count > 0 && $leaf_driver ne "" \
           && [string match BUF* [[$leaf_driver getMaster] getName]] } {
        set upper [[$leaf_driver findITerm A] getNet]
        [$buffer findITerm A] connect $upper
        set fed "from [$upper getName], beside [$leaf_driver getName]"
      }
      utl::info FLW 993 [format "Clock net %s: %d registers (%d port registers) at up to %.1f ps get %s, fed %s." \
                           $net_name $count $port_count $worst $name $fed]
      lappend added $name
      lappend ::clock_sink_changed_nets $net_name [$net getName] [[[$buffer findITerm A] getNet] getName]
    }
  }
  return $added
}
