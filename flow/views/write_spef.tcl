# ==============================================================================
# write_spef.tcl
# Extracted parasitics of the routed block
# ==============================================================================

source [file join [file dirname [info script]] files.tcl]

set odb_file $::env(VIEWS_ODB)
need_file $odb_file

read_db $odb_file
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

set parasitics $::env(VIEWS_PARASITICS)
if { $parasitics eq "extract" } {
  set routed 0
  foreach net [$block getNets] {
    if { [$net getWire] ne "NULL" } {
      incr routed
    }
  }
  if { $routed == 0 } {
    error "$odb_file has no routed signal wires to extract"
  }
  puts "$routed routed nets"

  need_file $::env(RCX_RULES)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)

} elseif { $parasitics eq "placement" } {
  # An unrouted database has only the placement estimate. It stands in while
  # the scripts are developed and is never a hand-off view.
  foreach lib_file $::env(SLOW_LIB_FILES) {
    need_file $lib_file
    read_liberty $lib_file
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  source [file join [file dirname [info script]] .. place_wire_rc.tcl]
  set estimate_file [file join $::env(VIEWS_WORK) placement.spef]
  estimate_parasitics -placement -spef_file $estimate_file
  written_file $estimate_file

} else {
  error "VIEWS_PARASITICS must be extract or placement, not '$parasitics'"
}

# ------------------------------------------------------------------------------
# One file per corner
# ------------------------------------------------------------------------------

# ASAP7 has a single set of extraction rules, so every corner gets the same
# parasitics under its own name.
foreach corner $::env(VIEWS_CORNERS) {
  set spef_file [file join $::env(VIEWS_DIR) $::env(DESIGN_NAME)_$corner.spef]
  if { $parasitics eq "extract" } {
    write_spef $spef_file
  } else {
    file copy -force $estimate_file $spef_file
  }
  written_file $spef_file
}
