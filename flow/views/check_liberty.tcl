# ==============================================================================
# check_liberty.tcl
# Timing models per corner, pins, arcs and delays
# ==============================================================================

source [file join [file dirname [info script]] files.tcl]

set design      $::env(DESIGN_NAME)
set liberty_dir $::env(VIEWS_LIBERTY_DIR)
set period      943

# Corner, voltage and temperature of the cell libraries at each corner
set corners {
  slow    {SS 0.63 100}
  typical {TT 0.7  25}
  fast    {FF 0.77 0}
}

# ------------------------------------------------------------------------------
# Ports of the netlist
# ------------------------------------------------------------------------------

set netlist_file $::env(VIEWS_NETLIST)
need_file $netlist_file
set stream [open $netlist_file]
set header ""
while { [gets $stream line] >= 0 && ![string match "*);*" $line] } {
}
while { [gets $stream line] >= 0 && [regexp {^\s*(input|output|inout)\s} $line] } {
  append header $line "\n"
}
close $stream

set ports {}
foreach {all direction width name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\S+);} $header] {
  if { $width eq "" } {
    dict set ports $name $direction
  } else {
    for { set bit 0 } { $bit <= $width } { incr bit } {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}
if { [dict size $ports] == 0 } {
  error "no port declaration found in $netlist_file"
}
puts "netlist: [dict size $ports] ports"

# ------------------------------------------------------------------------------
# Pins and arcs of each model
# ------------------------------------------------------------------------------

# The text is read for the library header, the pins and the timing types of
# their arcs. A pin group holds its timing groups and no other pin, and a bit
# of a bus takes the bus direction unless it gives its own.
dict for {corner values} $corners {
  lassign $values label voltage temperature
  set lib_file [file join $liberty_dir ${design}_$corner.lib]
  need_file $lib_file
  set stream [open $lib_file]
  set text [read $stream]
  close $stream

  if { ![regexp -line "^library \\(${design}_$corner\\)" $text] } {
    error "$lib_file is not the library ${design}_$corner"
  }
  if { ![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text -> nom_voltage] ||
       ![regexp -line {^\s*nom_temperature\s*:\s*([0-9.-]+);} $text -> nom_temperature] } {
    error "$lib_file gives no nominal voltage or temperature"
  }
  if { $nom_voltage != $voltage || $nom_temperature != $temperature } {
    error "$corner is written at $nom_voltage V and $nom_temperature C, not $label ($voltage V, $temperature C)"
  }

  set pins {}
  set arcs {}
  set pin ""
  set bus_direction ""
  foreach line [split $text "\n"] {
    if { [regexp {^\s*bus\s*\(} $line] } {
      set pin ""
      set bus_direction ""
    } elseif { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin] } {
      dict set pins $pin $bus_direction
    } elseif { [regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction] } {
      if { $pin eq "" } {
        set bus_direction $direction
      } else {
        dict set pins $pin $direction
      }
    } elseif { $pin ne "" && [regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type] } {
      dict lappend arcs $type $pin
    }
  }

  # The model writer gives the supplies as plain pins without arcs
  foreach name {VDD VSS} {
    if { ![dict exists $pins $name] } {
      error "$lib_file has no $name pin"
    }
    dict for {type arc_pins} $arcs {
      if { $name in $arc_pins } {
        error "$lib_file has a $type arc on $name"
      }
    }
    dict unset pins $name
  }

  set mismatches 0
  dict for {name direction} $ports {
    if { ![dict exists $pins $name] } {
      puts "$corner: port $name has no pin"
      incr mismatches
    } elseif { [dict get $pins $name] ne $direction } {
      puts "$corner: pin $name is [dict get $pins $name], port is $direction"
      incr mismatches
    }
  }
  foreach name [dict keys $pins] {
    if { ![dict exists $ports $name] } {
      puts "$corner: pin $name has no port"
      incr mismatches
    }
  }
  if { $mismatches > 0 } {
    error "$mismatches pin mismatches between $lib_file and $netlist_file"
  }

  set counts {}
  foreach type {setup_rising hold_rising rising_edge} {
    set count [expr {[dict exists $arcs $type] ? [llength [dict get $arcs $type]] : 0}]
    if { $count == 0 } {
      error "$corner has no $type arc"
    }
    dict set counts $type $count
  }
  dict set corner_arcs $corner $arcs
  puts [format "%-8s %s %4.2f V %5.1f C  %4d signal pins  %4d setup  %4d hold  %4d clock-to-output arcs" \
    $corner $label $nom_voltage $nom_temperature [dict size $pins] \
    [dict get $counts setup_rising] [dict get $counts hold_rising] [dict get $counts rising_edge]]
}

# Every corner must carry the same arcs as the slow one
set reference [dict get $corner_arcs slow]
foreach corner [dict keys $corners] {
  set arcs [dict get $corner_arcs $corner]
  foreach type [lsort -unique [concat [dict keys $reference] [dict keys $arcs]]] {
    set expected [expr {[dict exists $reference $type] ? [lsort [dict get $reference $type]] : {}}]
    set found    [expr {[dict exists $arcs $type] ? [lsort [dict get $arcs $type]] : {}}]
    if { $found ne $expected } {
      error "$corner has [llength $found] $type arcs where slow has [llength $expected]"
    }
  }
}

# ------------------------------------------------------------------------------
# One instance of the model at every corner
# ------------------------------------------------------------------------------

# The models all name their cell after the block, so they are read as the
# corners of one library rather than as separate libraries.
define_corners {*}[dict keys $corners]
dict for {corner values} $corners {
  read_liberty -corner $corner [file join $liberty_dir ${design}_$corner.lib]
}

set wrapper_file [file join $::env(VIEWS_WORK) views_check.v]
set stream [open $wrapper_file w]
puts $stream "module views_check (input clock, input data, output out);"
puts $stream "endmodule"
close $stream

read_verilog $wrapper_file
link_design views_check
make_instance block ${design}_slow/$design
connect_pin clock block/core_clk
connect_pin data  block/pkt_in_tdata\[0\]
connect_pin out   block/pkt_out_tvalid

# The clock is propagated, so that the arcs include the model's clock tree
# delay as the top will see it.
create_clock -name core_clk -period $period [get_ports clock]
set_propagated_clock [all_clocks]
set_input_delay  0 -clock core_clk [get_ports data]
set_output_delay 0 -clock core_clk [get_ports out]
set_load 4 [get_ports out]

# ------------------------------------------------------------------------------
# Delays
# ------------------------------------------------------------------------------

# With no input or output delay, the slacks give the model's own setup, hold
# and clock-to-output times.
proc worst_slack { args } {
  set path_end [lindex [find_timing_paths {*}$args] 0]
  if { $path_end eq "" } {
    error "no timed path for $args"
  }
  return [get_property $path_end slack]
}

set block_pin block/pkt_in_tdata\[0\]
foreach corner [dict keys $corners] {
  dict set delays $corner setup  [expr {$period - [worst_slack -to $block_pin -scenes $corner -path_delay max]}]
  dict set delays $corner hold   [expr {-[worst_slack -to $block_pin -scenes $corner -path_delay min]}]
  dict set delays $corner output [expr {$period - [worst_slack -to [get_ports out] -scenes $corner -path_delay max]}]
}

puts ""
puts [format "%-38s %9s %9s %9s" "arc (ps)" slow typical fast]
foreach {name label} {
  setup  "pkt_in_tdata\[0\] setup to core_clk"
  hold   "pkt_in_tdata\[0\] hold to core_clk"
  output "core_clk to pkt_out_tvalid"
} {
  puts [format "%-38s %9.1f %9.1f %9.1f" $label \
    [dict get $delays slow $name] [dict get $delays typical $name] [dict get $delays fast $name]]
}

# A model written with another corner also loaded keeps that corner's
# clock-to-output, so each faster corner must come out well below the slower.
set slow_output    [dict get $delays slow output]
set typical_output [dict get $delays typical output]
set fast_output    [dict get $delays fast output]
if { $slow_output <= 0 || $typical_output > 0.95 * $slow_output || $fast_output > 0.95 * $typical_output } {
  error [format "clock-to-output %.1f, %.1f and %.1f ps does not fall from slow to typical to fast" \
    $slow_output $typical_output $fast_output]
}
puts [format "Liberty check passed: clock-to-output %.0f%% (typical) and %.0f%% (fast) of slow" \
  [expr {100.0 * $typical_output / $slow_output}] [expr {100.0 * $fast_output / $slow_output}]]
