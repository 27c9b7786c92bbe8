# ==============================================================================
# route_detail_setup.tcl
# Routing layers and a stand-in via for the detailed router
# ==============================================================================

source [file join [file dirname [info script]] route_layers.tcl]

# The seven-layer technology keeps V9 and Pad, but the only via on V9 named
# M9 and was removed with it. The detailed router crashes in track assignment
# on a cut layer without a via (signal 11 in FlexTAWorker::initFixedObjs),
# even with M7 as its top layer. A default via on V9 is added for it here.
# Nothing is routed above M7, so no wire uses it, but the database keeps the
# definition, because OpenDB cannot remove a technology via.
set tech [ord::get_db_tech]
if { [$tech findVia VIA9Pad_ROUTER] eq "NULL" } {
  set via  [odb::dbTechVia_create $tech VIA9Pad_ROUTER]
  set half [expr {int(round([$tech getDbUnitsPerMicron] * 0.02))}]
  foreach layer {M7 V9 Pad} {
    odb::dbBox_create $via [$tech findLayer $layer] [expr {-$half}] [expr {-$half}] $half $half
  }
  $via setDefault
}

# ------------------------------------------------------------------------------
# V1 keep-outs at the supply stacks
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] route_stack_keepout.tcl]
stack_keepout_add
