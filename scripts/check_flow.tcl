# ==============================================================================
# check_flow.tcl
# Constraints, macros and supplies of a placed database
# ==============================================================================
#
# openroad -exit scripts/check_flow.tcl with PLATFORM_DIR, PLACED_ODB and SDC
# in the environment, and UNLEGALIZED=1 for a global placement. Every miss is
# printed and the exit status is 1.

set misses 0

proc miss { text } {
  global misses
  puts "CHECK_FLOW MISS $text"
  incr misses
}

foreach name {PLATFORM_DIR PLACED_ODB SDC} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    puts "CHECK_FLOW FAIL $name is not set or does not exist"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
foreach lib [concat \
    [glob $platform/lib/NLDM/*_LVT_SS_*.lib* $platform/lib/NLDM/*_SLVT_SS_*.lib* $platform/lib/NLDM/*_RVT_SS_*.lib*] \
    [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib] \
    $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib] {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A name that matches nothing shows as a warning while the SDC is read
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_log [sta::redirect_string_end]
foreach line [split $sdc_log "\n"] {
  if { [regexp {(?i)warning|error} $line] } {
    miss "SDC: $line"
  }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
foreach line [split $setup_log "\n"] {
  if { [string trim $line] ne "" } {
    miss "check_setup: $line"
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    miss "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    miss "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    miss "macro $name is off the manufacturing grid"
  }
  if { [$inst getOrient] ni {R0 MY} } {
    miss "macro $name has orientation [$inst getOrient]"
  }
}
if { [llength $macros] == 0 } {
  miss "no macro found"
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr {$i + 1}] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      miss "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      if { $unconnected < 10 } {
        miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
if { $unconnected >= 10 } {
  miss "$unconnected supply pins unconnected in all"
}

# Before legalization cells do not sit on the rails, so the grid is then
# checked with the fixed instances (macros) alone
set grid_args {}
if { [info exists ::env(UNLEGALIZED)] && $::env(UNLEGALIZED) } {
  set grid_args -floorplanning
}
foreach net_name {VDD VSS} {
  if { [$block findNet $net_name] eq "NULL" } {
    miss "no supply net $net_name"
    continue
  }
  if { [catch { check_power_grid -net $net_name {*}$grid_args } result] || $result == 0 } {
    miss "check_power_grid fails on $net_name"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if { $misses > 0 } {
  puts "CHECK_FLOW FAIL $misses misses"
  exit 1
}
puts "CHECK_FLOW PASS"
