# ==============================================================================
# check_spef.tcl
# SPEF nets against the netlist
# ==============================================================================

source [file join [file dirname [info script]] files.tcl]

set spef_file    $::env(VIEWS_SPEF)
set netlist_file $::env(VIEWS_NETLIST)
set design       $::env(DESIGN_NAME)
need_file $spef_file
need_file $netlist_file

# ------------------------------------------------------------------------------
# Nets of the netlist
# ------------------------------------------------------------------------------

# Masters without a Liberty view are expected here, since none is read
suppress_message ORD 2011

read_lef $::env(TECH_LEF)
foreach path [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $path
}
read_verilog $netlist_file
link_design $design

# Names are compared without their escape characters, which the netlist
# reader and the SPEF writer place differently. A net with fewer than two
# pins has no wire and no parasitics.
set netlist_nets {}
set unwired 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getITermCount] + [$net getBTermCount] < 2 } {
    incr unwired
    continue
  }
  dict set netlist_nets [string map {\\ {}} [$net getName]] 1
}
puts "netlist: [dict size $netlist_nets] nets with two or more pins, $unwired with fewer"

# ------------------------------------------------------------------------------
# Nets of the SPEF
# ------------------------------------------------------------------------------

set stream [open $spef_file]
set names {}
set spef_nets {}
set design_line ""
set section header
while { [gets $stream line] >= 0 } {
  if { $section eq "header" } {
    if { [string match {\*DESIGN *} $line] } {
      set design_line $line
    } elseif { $line eq "*NAME_MAP" } {
      set section names
    }
  } elseif { $section eq "names" } {
    if { [string match {\*[0-9]* *} $line] } {
      dict set names [lindex [split $line] 0] [string map {\\ {}} [lindex [split $line] 1]]
    } elseif { [string match {\*D_NET *} $line] || [string match {\*PORTS*} $line] } {
      set section nets
    }
  }
  if { $section eq "nets" && [string match {\*D_NET *} $line] } {
    set name [lindex [split $line] 1]
    if { [dict exists $names $name] } {
      set name [dict get $names $name]
    }
    dict set spef_nets [string map {\\ {}} $name] 1
  }
}
close $stream

if { $design_line ne "*DESIGN \"$design\"" } {
  error "$spef_file is not a SPEF of $design (design line '$design_line')"
}
if { [dict size $spef_nets] == 0 } {
  error "$spef_file has no net"
}
puts "SPEF: [dict size $spef_nets] nets, [dict size $names] names mapped"

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set missing {}
foreach name [dict keys $netlist_nets] {
  if { ![dict exists $spef_nets $name] } {
    lappend missing $name
  }
}
set extra {}
foreach name [dict keys $spef_nets] {
  if { ![dict exists $netlist_nets $name] } {
    lappend extra $name
  }
}
foreach name [lrange $missing 0 9] {
  puts "not in the SPEF: $name"
}
foreach name [lrange $extra 0 9] {
  puts "not in the netlist: $name"
}
if { [llength $missing] > 0 || [llength $extra] > 0 } {
  error "[llength $missing] netlist nets are not in the SPEF and [llength $extra] SPEF nets are not in the netlist"
}
puts "SPEF check passed: [dict size $spef_nets] nets match the netlist"
