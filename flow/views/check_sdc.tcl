# ==============================================================================
# check_sdc.tcl
# Resolved constraints read alone on the netlist
# ==============================================================================

source [file join [file dirname [info script]] files.tcl]

set sdc_file     $::env(VIEWS_RESOLVED_SDC)
set netlist_file $::env(VIEWS_NETLIST)
set mode         $::env(VIEWS_MODE)
set design       $::env(DESIGN_NAME)
need_file $sdc_file
need_file $netlist_file

# Clock periods of each mode, in ps
set periods {
  func  {core_clk 943   fab_clk 2500}
  shift {core_clk 10000 fab_clk 10000}
}
if { ![dict exists $periods $mode] } {
  error "mode must be one of [dict keys $periods], not '$mode'"
}

# ------------------------------------------------------------------------------
# Netlist at the slow corner
# ------------------------------------------------------------------------------

foreach path $::env(SLOW_LIB_FILES) {
  read_liberty $path
}
read_lef $::env(TECH_LEF)
foreach path [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $path
}
read_verilog $netlist_file
link_design $design

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

# The reader only warns about a name that matches nothing, so every name is
# looked up first. Clocks are looked up once the file has made them.
set stream [open $sdc_file]
set text [read $stream]
close $stream

set unknown {}
set looked_up 0
foreach {all kind names} [regexp -all -inline {\[get_(ports|pins|cells|nets|lib_cells) \{([^\}]*)\}\]} $text] {
  foreach name $names {
    incr looked_up
    if { [llength [get_$kind -quiet $name]] == 0 } {
      lappend unknown "$kind $name"
    }
  }
}
foreach name [lrange [lsort -unique $unknown] 0 9] {
  puts "matches nothing: $name"
}
if { [llength $unknown] > 0 } {
  error "[llength [lsort -unique $unknown]] names in $sdc_file match nothing in $netlist_file"
}
puts "$looked_up names looked up, all found"

# Without the project's helper procedures the file must read as it stands
if { [regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $text] } {
  error "$sdc_file still calls a helper procedure"
}
read_sdc $sdc_file

# ------------------------------------------------------------------------------
# Clocks and ports
# ------------------------------------------------------------------------------

dict for {name period} [dict get $periods $mode] {
  set clock [get_clocks -quiet $name]
  if { $clock eq "" } {
    error "$sdc_file defines no clock $name"
  }
  if { abs([get_property $clock period] - $period) > 0.001 } {
    error "$name has a period of [get_property $clock period] ps in $sdc_file, not $period"
  }
}

# Every port other than the clocks has a delay or a constant
set constrained {}
foreach {all names} [regexp -all -inline -line \
    {^set_(?:input_delay|output_delay|case_analysis) .*\[get_ports \{([^\}]*)\}\]} $text] {
  foreach name $names {
    dict set constrained $name 1
  }
}
set free {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { $name ni [dict keys [dict get $periods $mode]] && ![dict exists $constrained $name] } {
    lappend free $name
  }
}
if { [llength $free] > 0 } {
  error "[llength $free] ports have no delay or constant in $sdc_file, first [lindex $free 0]"
}
set clocks [lmap {name period} [dict get $periods $mode] { format "%s %s ps" $name $period }]
puts "SDC check passed: $mode, [join $clocks {, }], every other port has a delay or a constant"
