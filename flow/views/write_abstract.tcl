# ==============================================================================
# write_abstract.tcl
# Abstract LEF of the block
# ==============================================================================

source [file join [file dirname [info script]] files.tcl]

set odb_file $::env(VIEWS_ODB)
set lef_file $::env(VIEWS_LEF)
need_file $odb_file

read_db $odb_file
set block [ord::get_db_block]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Obstructions over the die
# ------------------------------------------------------------------------------

# The bloated obstructions alone cover only the rows, which leaves the 1.08 um
# margins at the west and east edges open to the top's router. A die-sized
# obstruction on every routing layer up to M7 closes them. It is added in
# this session only and never written to the database.
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7 } {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}

write_abstract_lef -bloat_occupied_layers $lef_file
written_file $lef_file
