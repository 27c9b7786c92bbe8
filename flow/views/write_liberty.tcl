# ==============================================================================
# write_liberty.tcl
# Timing model of the block at one corner
# ==============================================================================

source [file join [file dirname [info script]] files.tcl]

set corner   $::env(VIEWS_CORNER)
set odb_file $::env(VIEWS_ODB)
set sdc_file $::env(VIEWS_MODEL_SDC)
set design   $::env(DESIGN_NAME)
set spef_file [file join $::env(VIEWS_DIR) ${design}_$corner.spef]
set lib_file  [file join $::env(VIEWS_DIR) ${design}_$corner.lib]

set lib_variable "[string toupper $corner]_LIB_FILES"
if { ![info exists ::env($lib_variable)] } {
  error "no Liberty list $lib_variable for corner $corner"
}
foreach path [concat $odb_file $sdc_file $spef_file $::env($lib_variable)] {
  need_file $path
}

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------

# Only this corner's Liberty is read. With two corners in one session the
# fast model took the slow clock-to-output.
read_db $odb_file
foreach path $::env($lib_variable) {
  read_liberty $path
}
need_models [ord::get_db_block] $corner
read_spef $spef_file

# ------------------------------------------------------------------------------
# Functional constraints
# ------------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival on the built
# tree, and SIGNOFF_MODE holds scan_en low as sign-off does.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# A driving cell left on a clock port would go into every arc of the model
set read_file [file join $::env(VIEWS_WORK) ${design}_${corner}_model_read.sdc]
write_sdc -no_timestamp $read_file
set stream [open $read_file]
set driven [regexp -all -line {^set_driving_cell} [read $stream]]
close $stream
if { $driven > 0 } {
  error "$sdc_file leaves $driven driving cells in the model's constraints"
}

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file
written_file $lib_file
