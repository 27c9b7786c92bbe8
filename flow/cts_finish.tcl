# ==============================================================================
# cts_finish.tcl
# SRAMs onto the register tree, port budgets and repair
# ==============================================================================

source [file join [file dirname [info script]] place_wire_rc.tcl]

source [file join [file dirname [info script]] cts_finish_sram.tcl]

# ------------------------------------------------------------------------------
# Port budgets against the built tree
# ------------------------------------------------------------------------------

# The budgets count from the registers' mean clock arrival, which exists only
# now. ORFS has cleared SDC_FILE by this stage, so the path comes as
# RUSE_ISH_SDC.
set ::clock_tree_built 1
read_sdc $::env(RUSE_ISH_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------

repair_timing_helper

detailed_placement
optimize_mirroring
check_placement -verbose

# Repair and hold buffers join no supply net by themselves
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
