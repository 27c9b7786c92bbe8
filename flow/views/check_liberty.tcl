# ==============================================================================
# check_liberty.tcl
# Slow and fast timing models compared arc by arc
# ==============================================================================

source [file join [file dirname [info script]] files.tcl]

set design  $::env(DESIGN_NAME)
set period  943
set corners {slow fast}

# ------------------------------------------------------------------------------
# One instance of the model at both corners
# ------------------------------------------------------------------------------

# Both models name their cell after the block, so they are read as the two
# corners of one library rather than as two libraries.
define_corners {*}$corners
foreach corner $corners {
  set lib_file [file join $::env(VIEWS_DIR) ${design}_$corner.lib]
  need_file $lib_file
  read_liberty -corner $corner $lib_file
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
# Arcs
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
foreach corner $corners {
  dict set arcs $corner setup  [expr {$period - [worst_slack -to $block_pin -scenes $corner -path_delay max]}]
  dict set arcs $corner hold   [expr {-[worst_slack -to $block_pin -scenes $corner -path_delay min]}]
  dict set arcs $corner output [expr {$period - [worst_slack -to [get_ports out] -scenes $corner -path_delay max]}]
}

foreach corner $corners {
  report_checks -to [get_ports out] -scenes $corner
}

puts ""
puts [format "%-38s %9s %9s" "arc (ps)" slow fast]
foreach {name label} {
  setup  "pkt_in_tdata\[0\] setup to core_clk"
  hold   "pkt_in_tdata\[0\] hold to core_clk"
  output "core_clk to pkt_out_tvalid"
} {
  puts [format "%-38s %9.1f %9.1f" $label [dict get $arcs slow $name] [dict get $arcs fast $name]]
}

# A fast model written with the slow corner also loaded keeps the slow
# clock-to-output, so the fast one must come out well below it.
set slow_output [dict get $arcs slow output]
set fast_output [dict get $arcs fast output]
if { $slow_output <= 0 || $fast_output > 0.85 * $slow_output } {
  error "fast clock-to-output [format %.1f $fast_output] ps is not clearly below the slow [format %.1f $slow_output] ps"
}
puts "Liberty check passed: fast clock-to-output is [format %.0f [expr {100.0 * $fast_output / $slow_output}]]% of slow"
