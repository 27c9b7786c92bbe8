# ==============================================================================
# write_abstract.tcl
# Abstract LEF of the block
# ==============================================================================

source [file join [file dirname [info script]] files.tcl]

set odb_file $::env(VIEWS_ODB)
set lef_file $::env(VIEWS_LEF)
need_file $odb_file

read_db $odb_file

# Every layer that the block uses is blocked over its whole outline. The
# block uses all layers up to M7, so the top routes around it.
write_abstract_lef -bloat_occupied_layers $lef_file
written_file $lef_file
