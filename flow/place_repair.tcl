# ==============================================================================
# place_repair.tcl
# Setup repair on the legal placement
# ==============================================================================

source [file join [file dirname [info script]] place_wire_rc.tcl]

# The detailed placement stage bars no cell, so RVT is barred here
set_dont_use [get_lib_cells */*_ASAP7_75t_R]

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# Hold waits for the clock tree. Setup is repaired here, before the tree,
# against ideal clocks and the port budgets as written.
report_worst_slack -max
report_tns
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Mirroring waits for the tree stage (cts_prepare.tcl)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

# Buffers from pin placement, resizing and repair join no supply net by
# themselves, and the grid analysis would leave their current out.
global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

report_worst_slack -max
report_tns
