# ==============================================================================
# place_fanout.tcl
# Fanout limit for the placement repair
# ==============================================================================

source [file join [file dirname [info script]] place_wire_rc.tcl]

# The placement estimate misses the wire resistance of a large leaf net. On
# runE two BUFx10 with 128 and 114 loads read 145 ps at the driver but 348
# and 331 ps at the far loads at sign-off, a trend that reaches about 270 ps
# at 64 loads. A lower limit also rebuilt the scan enable leaves and cost
# setup before the setup repair. The limit lasts for this stage only,
# because ORFS takes the later stages' SDC from the floorplan.
set_max_fanout 64 [current_design]
