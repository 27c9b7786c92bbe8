# ==============================================================================
# cts_finish.tcl
# SRAMs onto the register tree, port budgets and repair
# ==============================================================================

source [file join [file dirname [info script]] place_wire_rc.tcl]

source [file join [file dirname [info script]] cts_finish_sram.tcl]

# The tree as built, for trials on it alone
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# ------------------------------------------------------------------------------
# Clock slew met in the tree
# ------------------------------------------------------------------------------

# Registers far out on the tree's nets get a leaf buffer of their own here
# (route_clock_slew.tcl), before the port registers' spread is balanced and
# hold is repaired, so that the tree is final before any hold repair and no
# clock buffer is needed after routing. Clusters that hold port registers
# are fed beside their leaf's driver, the others go in series. The limit is
# CTS_SINK_SLEW_PS at the slow corner on the placement estimate, which read
# the same clock pin slews as runH's routed parasitics (median ratio 1.00):
# every pin over 45 ps after routing there was over 35 ps on the estimate.
# New buffers change the slews of the nets above them, so the check runs
# again until no pin is over the limit, up to CTS_SINK_PASSES passes.
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] route_clock_slew.tcl]
set tree_sink_buffers {}
for { set pass 1 } { $pass <= $::env(CTS_SINK_PASSES) } { incr pass } {
  estimate_parasitics -placement
  set new_buffers [clock_sink_buffer [ord::get_db_block] $::env(CTS_SINK_SLEW_PS) tree_sink_buffer \
                     $::port_register_instances]
  utl::info FLW 995 "Tree stage pass $pass: [llength $new_buffers] leaf buffers for registers over $::env(CTS_SINK_SLEW_PS) ps of clock slew."
  lappend tree_sink_buffers {*}$new_buffers
  if { [llength $new_buffers] == 0 } {
    break
  }
}
if { [llength $new_buffers] > 0 } {
  utl::error FLW 930 "Clock pins are still over $::env(CTS_SINK_SLEW_PS) ps after $::env(CTS_SINK_PASSES) passes of leaf buffers."
}
utl::info FLW 932 "Tree stage: [llength $tree_sink_buffers] leaf buffers in all."
global_connect

# ------------------------------------------------------------------------------
# Port budgets against the built tree
# ------------------------------------------------------------------------------

# The budgets count from the registers' mean clock arrival, which exists only
# now. The port registers are drawn to the mean first, since that moves it.
# ORFS has cleared SDC_FILE by this stage, so the path comes as RUSE_ISH_SDC.
set ::clock_tree_built 1
source [file join [file dirname [info script]] cts_port_skew.tcl]
read_sdc $::env(RUSE_ISH_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------

repair_timing_helper -setup

# ------------------------------------------------------------------------------
# Threshold recovery ahead of hold repair
# ------------------------------------------------------------------------------

# Cells with setup room go to slower twins before hold is repaired, so that
# the repair counts their delays: an RVT SDFHx1 switches QN about 6 ps later
# than the LVT one at FF. The margin covers what setup loses between this
# estimate and the first route. The post-route stage takes what is left.
source [file join [file dirname [info script]] vt_recovery.tcl]
# Hold is not judged here, since the repair below follows. Endpoints
# already under the margin may lose up to 2 ps to the lighter or heavier
# loads of swapped neighbours, which the repairs after routing take back.
# Bands end 27 ps over the margin: on runU each band below that kept a few
# hundred swaps for two minutes.
vt_recovery $::env(VT_RECOVERY_TREE_MARGIN_PS) -hold_window -1e6 -setup_tolerance 2.0 -estimate \
  -bands {400 250 160 110 80 60 45 35 27}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Hold repair fixed every scan path but a few, where a flip-flop's QN feeds
# both the next SI and setup-critical logic. On those it kept adding buffers
# that changed nothing until it reached its buffer limit (RSZ-0060), which
# would end the stage. The limit is taken as the end of the repair, and the
# remaining misses are left to the repair after routing and to sign-off.
# The platform bars the HB delay cells with the other weak cells. Hold
# repair may use them, since one replaces two or three buffers on a scan path.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
if { [catch { repair_timing_helper -hold } message] } {
  if { ![string match *RSZ-0060* $message] } {
    error $message
  }
  utl::warn FLW 966 "Hold repair stopped at its buffer limit: $message"
}
set_dont_use $hold_cells

# Mirroring waits for the global route stage (route_global_setup.tcl)
detailed_placement
check_placement -verbose

# Repair and hold buffers join no supply net by themselves
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
