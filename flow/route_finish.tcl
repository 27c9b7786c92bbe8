# ==============================================================================
# route_finish.tcl
# Post-route repair and keep-out removal before fill
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]

# ORFS reports only the last line of an error in a hook, so the stack is
# printed before the stage stops
if { $::env(ROUTE_ECO) } {
  if { [catch { source [file join $flow_dir route_eco.tcl] } message] } {
    puts $::errorInfo
    error $message
  }
}

source [file join $flow_dir route_stack_keepout.tcl]
stack_keepout_remove
