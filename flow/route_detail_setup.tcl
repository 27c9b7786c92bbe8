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

# ------------------------------------------------------------------------------
# Clock rules on the pin layers
# ------------------------------------------------------------------------------

# The tree builder's non-default rules double the spacing on every layer,
# M1 to M3 included, where clock nets only reach their pins: clock wires
# run on M4 to M7 (route_layers.tcl). The first route set the pin-access
# vias of these nets at LEF spacing to the rails (18 nm on M1). A router in
# a later session reads those vias back as wires of the rule and holds them
# to its 36 nm: runH's post-route route ended with 196 M1 markers between
# clknet_0_* vias and VDD or VSS at 18 nm, and 34 more on M2, which no pass
# could mend. On M1 to M3 the rules therefore take the layer's own width
# and spacing, so that every session judges these vias alike. M4 to M7
# keep the doubled spacing.
set pin_layer_rules 0
foreach rule [[ord::get_db_block] getNonDefaultRules] {
  foreach layer_name {M1 M2 M3} {
    set layer [$tech findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    if { $layer_rule eq "NULL" } {
      continue
    }
    if { [$layer_rule getSpacing] != [$layer getSpacing] || [$layer_rule getWidth] != [$layer getWidth] } {
      $layer_rule setSpacing [$layer getSpacing]
      $layer_rule setWidth [$layer getWidth]
      incr pin_layer_rules
    }
  }
}
utl::info FLW 937 "Clock rules set to layer spacing on M1 to M3: $pin_layer_rules layer rules."
