# ==============================================================================
# write_netlist.tcl
# Gate-level netlists without physical-only cells
# ==============================================================================

source [file join [file dirname [info script]] files.tcl]

set odb_file $::env(VIEWS_ODB)
need_file $odb_file

read_db $odb_file

# Physical-only masters
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH ENDCAP* COVER* RING PAD_SPACER}
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $physical_types {
      if { [string match $pattern [$master getType]] } {
        lappend removed [$master getName]
        break
      }
    }
  }
}
puts "left out of the netlists: [lsort $removed]"

# Signal netlist and supply netlist
write_verilog -remove_cells $removed $::env(VIEWS_NETLIST)
written_file $::env(VIEWS_NETLIST)

write_verilog -include_pwr_gnd -remove_cells $removed $::env(VIEWS_SUPPLY_NETLIST)
written_file $::env(VIEWS_SUPPLY_NETLIST)
