# ==============================================================================
# floorplan_outline.tcl
# Frozen outline and the fill it gives
# ==============================================================================

# The outline was first sized from the netlist as read:
#
#   A      = cell area after the scan swap + macro area
#   W_row  = west-east span of the macro row (floorplan_macros.tcl)
#   W      = max(sqrt(CORE_ASPECT * A / CORE_FILL), W_row), on the site grid
#   H      = A / (CORE_FILL * W), on the row grid
#
# and is now frozen at OUTLINE_DIE and OUTLINE_CORE. The sizing is still
# reported, with the fill that the frozen core gives.

source [file join [file dirname [info script]] floorplan_util.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ORFS bars DONT_USE_CELLS only in its placement, tree and global route
# stages, so RVT is barred here too, ahead of the floorplan's timing repair.
set_dont_use [get_lib_cells */*_ASAP7_75t_R]

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set flop_count 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  set scan_name [scan_master_name [$master getName]]
  if { $scan_name ne "" && ![scan_excluded [$inst getName]] } {
    set scan_master [$db findMaster $scan_name]
    set scan_area [expr {$scan_area + [ord::dbu_to_microns [$scan_master getWidth]] \
      * [ord::dbu_to_microns [$scan_master getHeight]] - $area}]
    incr flop_count
  }
}

set fill   $::env(CORE_FILL)
set aspect $::env(CORE_ASPECT)
set total  [expr {$cell_area + $scan_area + $macro_area}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set row_span  [macro_row_span]
set width     [expr {max(sqrt($aspect * $total / $fill), $row_span)}]
set width     [expr {ceil($width / $site_width) * $site_width}]
set height    [expr {$total / ($fill * $width)}]
set height    [expr {round($height / $row_height) * $row_height}]

# Eight rows (2.16 um) put the core edge on the M4 track grid too, so that
# macros flush with it have their pins on track.
# The outline is held at RTL freeze to the one that the starting fill gave
# then. The fill computed here is only reported against it.
puts [format "Outline: computed core %.3f x %.3f um for a fill of %.1f%%" $width $height [expr {100.0 * $fill}]]
set ::env(CORE_AREA) $::env(OUTLINE_CORE)
set ::env(DIE_AREA)  $::env(OUTLINE_DIE)
lassign $::env(OUTLINE_CORE) core_x0 core_y0 core_x1 core_y1
set width  [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
if { $width < $row_span } {
  utl::error FLW 945 [format "The macro row of %.2f um does not fit the core of %.3f um." $row_span $width]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "Outline: cells %.0f um2 (+%.0f um2 scan on %d flip-flops), macros %.0f um2" \
  $cell_area $scan_area $flop_count $macro_area]
puts [format "Outline: macro row %.2f um, core %.3f x %.3f um (%.2f:1), fill %.1f%%" \
  $row_span $width $height [expr {$width / $height}] [expr {100.0 * $total / ($width * $height)}]]
puts "Outline: CORE_AREA $::env(CORE_AREA)"
puts "Outline: DIE_AREA  $::env(DIE_AREA)"
