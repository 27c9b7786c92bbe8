# ==============================================================================
# floorplan_pdn.tcl
# M1 rails and M7 straps, built by pdngen
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# M7 strap offset
# ------------------------------------------------------------------------------

# Each macro pin edge must lie midway between two M7 straps, at least
# STRAP_PIN_CLEARANCE from both. The macro row is built on the same half
# pitch, so the first pin edge fixes the offset for all of them.
set m7_width      $::env(M7_STRAP_WIDTH)
set m7_pitch      $::env(M7_STRAP_PITCH)
set m7_half_pitch [expr {$m7_pitch / 2.0}]
set clearance     $::env(STRAP_PIN_CLEARANCE)

set pin_edges {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set pin_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set pin_x [expr {$pin_x + ([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0}]
    incr pins
  }
  set pin_x [expr {$pin_x / $pins}]
  if { abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) } {
    lappend pin_edges [list [ord::dbu_to_microns [$box xMin]] [$inst getName]]
  } else {
    lappend pin_edges [list [ord::dbu_to_microns [$box xMax]] [$inst getName]]
  }
}
set pin_edges [lsort -real -index 0 $pin_edges]

# pdngen places the centre line of the first strap at the offset.
set core_x0 [ord::dbu_to_microns [$core xMin]]
set first_edge [lindex $pin_edges 0 0]
set first_centre [expr {$first_edge + $m7_half_pitch / 2.0}]
set m7_offset [expr {fmod($first_centre - $core_x0, $m7_pitch)}]
if { $m7_offset < 0 } {
  set m7_offset [expr {$m7_offset + $m7_pitch}]
}
set m7_offset [expr {round($m7_offset * 1000) / 1000.0}]

foreach entry $pin_edges {
  lassign $entry edge name
  set phase [expr {fmod($edge - ($core_x0 + $m7_offset), $m7_half_pitch)}]
  if { $phase < 0 } {
    set phase [expr {$phase + $m7_half_pitch}]
  }
  set distance [expr {min($phase, $m7_half_pitch - $phase) - $m7_width / 2.0}]
  if { $distance < $clearance } {
    utl::error FLW 941 [format "Pin edge of %s at %.3f um is %.3f um from an M7 strap." $name $edge $distance]
  }
}
puts [format "Grid: M7 offset %.3f um, %d macro pin edges at least %.2f um from a strap" \
  $m7_offset [llength $pin_edges] $clearance]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_half_pitch - $m7_width}] -offset $m7_offset -extend_to_boundary

# Two cuts a layer. Every stack has a single V5 cut whatever its width,
# since the kit's M5 to M6 via rule takes one cut on a minimum M5, so wider
# arrays bought little resistance. Stacks as wide as the strap cost the
# router about 14 M3 and M5 tracks under every strap, and left its last
# shorts and the V1 spacing markers at their edges. The cut pitch keeps V6
# cuts 46 nm apart (pdngen packs them at 34 nm, and the deck asks for 45 nm).
add_pdn_connect -grid core_grid -layers {M1 M7} -cut_pitch 0.078 -max_columns 2

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The M7 straps of the core grid cross every M4 supply stripe of the SRAMs.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells $::env(SRAM_MASTERS) -halo {0 0 0 0}
add_pdn_connect -grid sram_grid -layers {M4 M7} -cut_pitch 0.078
