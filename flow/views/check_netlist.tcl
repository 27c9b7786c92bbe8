# ==============================================================================
# check_netlist.tcl
# Netlist instances against the database
# ==============================================================================

source [file join [file dirname [info script]] files.tcl]

set netlist_file $::env(VIEWS_NETLIST)
set odb_file     $::env(VIEWS_ODB)
set design       $::env(DESIGN_NAME)
set supply       $::env(VIEWS_SUPPLY)
need_file $netlist_file
need_file $odb_file

# ------------------------------------------------------------------------------
# Instances of the database
# ------------------------------------------------------------------------------

# Fill, taps and other physical-only cells are not in the netlist
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH ENDCAP* COVER* RING PAD_SPACER}

set design_db [odb::dbDatabase_create]
odb::read_db $design_db $odb_file
set expected {}
set physical 0
foreach inst [[[$design_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set skip 0
  foreach pattern $physical_types {
    if { [string match $pattern [$master getType]] } {
      set skip 1
      break
    }
  }
  if { $skip } {
    incr physical
  } else {
    dict set expected [$inst getName] [$master getName]
  }
}
puts "database: [expr {[dict size $expected] + $physical}] instances, $physical physical-only"

# ------------------------------------------------------------------------------
# Netlist linked against the cell views
# ------------------------------------------------------------------------------

# Masters without a Liberty view are expected here, since none is read
suppress_message ORD 2011

read_lef $::env(TECH_LEF)
foreach path [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $path
}
read_verilog $netlist_file
link_design $design

set found {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set found [$inst getName] [[$inst getMaster] getName]
}
puts "netlist: [dict size $found] instances"

set mismatches 0
dict for {name master} $expected {
  if { ![dict exists $found $name] } {
    if { $mismatches < 10 } { puts "missing from the netlist: $name ($master)" }
    incr mismatches
  } elseif { [dict get $found $name] ne $master } {
    if { $mismatches < 10 } { puts "$name is [dict get $found $name] in the netlist, $master in the database" }
    incr mismatches
  }
}
foreach name [dict keys $found] {
  if { ![dict exists $expected $name] } {
    if { $mismatches < 10 } { puts "not in the database: $name" }
    incr mismatches
  }
}
if { $mismatches > 0 } {
  error "$mismatches instances differ between $netlist_file and $odb_file"
}
puts "[dict size $found] instances match by name and cell"

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

# The supply netlist ties every supply pin to VDD or VSS by its use, and the
# signal netlist has no supply port.
set block [ord::get_db_block]
set supply_ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getName] in {VDD VSS} } {
    lappend supply_ports [$bterm getName]
  }
}
if { !$supply } {
  if { [llength $supply_ports] > 0 } {
    error "$netlist_file has the supply ports $supply_ports"
  }
  puts "Netlist check passed: [dict size $found] instances, no supply connection"
  exit
}

if { [lsort $supply_ports] ne {VDD VSS} } {
  error "$netlist_file has supply ports {$supply_ports}, not VDD and VSS"
}
set tied 0
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set use [[$iterm getMTerm] getSigType]
    if { $use ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$use eq "POWER" ? "VDD" : "VSS"}]
    if { $net eq "NULL" || [$net getName] ne $wanted } {
      if { $open_pins < 10 } { puts "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted" }
      incr open_pins
    } else {
      incr tied
    }
  }
}
if { $open_pins > 0 || $tied == 0 } {
  error "$open_pins supply pins of $netlist_file are not on their supply, $tied are"
}
puts "Netlist check passed: [dict size $found] instances, $tied supply pins on VDD and VSS"
