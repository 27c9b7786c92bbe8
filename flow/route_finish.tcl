# ==============================================================================
# route_finish.tcl
# Post-route repair and keep-out removal before fill
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]

if { $::env(ROUTE_ECO) } {
  source [file join $flow_dir route_eco.tcl]
}

source [file join $flow_dir route_stack_keepout.tcl]
stack_keepout_remove
