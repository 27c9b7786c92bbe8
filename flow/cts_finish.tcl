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

# Port registers far out on the tree's nets get a leaf buffer of their own
# here, fed beside their leaf's driver (route_clock_slew.tcl), before their
# spread is balanced and hold is repaired, so that no buffer added after
# routing moves a port register's latency. In a trial on a 12-thread placement
# of these sources (equal to runG's: the tree stage without these buffers gave
# runG's 2,814 hold buffers, +6.38 ps setup and +1.80 ps hold),
# these were 16 nets; 32 input registers of the packet FIFO's lane group 7
# read 80 to 83 ps of clock slew on their leaves. The placement estimate of
# a clock wire is shorter than its route, so the limit here is
# CTS_SINK_SLEW_PS at the slow corner on that estimate; after routing the
# limit is 50 ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] route_clock_slew.tcl]
set tree_sink_buffers [clock_sink_buffer [ord::get_db_block] $::env(CTS_SINK_SLEW_PS) tree_sink_buffer \
                         $::port_register_instances 1]
utl::info FLW 995 "Tree stage: [llength $tree_sink_buffers] leaf buffers for registers over $::env(CTS_SINK_SLEW_PS) ps of clock slew."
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

detailed_placement
optimize_mirroring
check_placement -verbose

# Repair and hold buffers join no supply net by themselves
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
