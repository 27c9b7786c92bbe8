# ==============================================================================
# rename_port_buffers.tcl
# Scan port buffers renamed without brackets
# ==============================================================================

# Databases built before cts_prepare.tcl named the scan port buffers after the
# port bit (scan_in[3]_buffer). Such a name is written escaped to the netlist
# and SPEF and then not found again, so extraction-based checks lost the 32
# buffers and their 64 nets. Only the names change here.
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^(scan_(in|out))\\?\[([0-9]+)\\?\]_buffer$} $name all port kind bit] } {
    $inst rename ${port}_${bit}_buffer
    incr renamed
  }
}
if { $renamed != 32 } {
  utl::error FLW 933 "Expected 32 scan port buffers, renamed $renamed."
}
utl::info FLW 934 "Renamed $renamed scan port buffers."
write_db $::env(ECO_ODB)
