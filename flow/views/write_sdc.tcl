# ==============================================================================
# write_sdc.tcl
# Constraints of one mode with reference pins resolved
# ==============================================================================

source [file join [file dirname [info script]] files.tcl]

set mode     $::env(VIEWS_MODE)
set odb_file $::env(VIEWS_ODB)
set sdc_file $::env(VIEWS_SDC)
set out_file $::env(VIEWS_RESOLVED_SDC)
set design   $::env(DESIGN_NAME)
set corners  $::env(VIEWS_CORNERS)

need_file $odb_file
need_file $sdc_file

# ------------------------------------------------------------------------------
# Design at every corner
# ------------------------------------------------------------------------------

# Every corner is loaded, so that at_mean_arrival picks one register near
# the mean arrival at all of them, and the file serves any corner.
define_corners {*}$corners
foreach corner $corners {
  foreach path $::env([string toupper $corner]_LIB_FILES) {
    need_file $path
    read_liberty -corner $corner $path
  }
}
read_db $odb_file
foreach corner $corners {
  set spef_file [file join $::env(VIEWS_DIR) ${design}_$corner.spef]
  need_file $spef_file
  read_spef -corner $corner $spef_file
}

# ------------------------------------------------------------------------------
# Constraints as read
# ------------------------------------------------------------------------------

# SIGNOFF_MODE holds scan_en low in the functional constraints, as sign-off
# does. The flow leaves it free for hold repair of the shift paths.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc_file

write_sdc -no_timestamp $out_file
written_file $out_file

# The top reads this file without the project's helper procedures. A file
# that fails is removed, so that make writes it again.
set stream [open $out_file]
set text [read $stream]
close $stream
set reference_pins [regexp -all -- {-reference_pin} $text]
if { [regexp {at_mean_arrival|mean_clock_arrival} $text] || $reference_pins == 0 } {
  file delete $out_file
  error "$out_file still calls a helper procedure or has no reference pin"
}
puts "$reference_pins delays with a reference pin"
