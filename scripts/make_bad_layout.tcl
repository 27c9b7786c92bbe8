# ==============================================================================
# make_bad_layout.tcl
# Damaged layout copies for the layout checks
# ==============================================================================
#
# openroad -no_init -exit scripts/make_bad_layout.tcl, with LAYOUT_ODB,
# PLATFORM_DIR and BAD_DIR in the environment. Writes extra_m7_straps.odb,
# slvt_swapped.odb, rvt_swapped.odb and late_clock_pin.odb into BAD_DIR, the
# name of the delayed clock pin into late_clock_pin.txt, and a platform
# folder without the RVT Liberty files, platform_without_rvt.

foreach name {LAYOUT_ODB PLATFORM_DIR BAD_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "MAKE_BAD_LAYOUT FAIL $name is not set"
    exit 1
  }
}
set out $::env(BAD_DIR)
file mkdir $out

set platform $::env(PLATFORM_DIR)
foreach library [concat \
    [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* \
          $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*] \
    $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib] {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Extra M7 straps
# ------------------------------------------------------------------------------

# VDD straps of the grid width at the grid pitch, half a pitch in from the
# core edge and over its full height, push the M7 share over its limit.
set layer [[ord::get_db_tech] findLayer M7]
set width [ord::microns_to_dbu 0.544]
set step  [ord::microns_to_dbu 5.86]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set straps 0
for { set x [expr {[$core xMin] + $step / 2}] } { $x + $width < [$core xMax] } { incr x $step } {
  odb::dbSBox_create $swire $layer $x [$core yMin] [expr {$x + $width}] [$core yMax] STRIPE
  incr straps
}
write_db $out/extra_m7_straps.odb
odb::dbSWire_destroy $swire
puts "extra_m7_straps: $straps VDD straps added on M7"

# ------------------------------------------------------------------------------
# SLVT twins
# ------------------------------------------------------------------------------

# Every second LVT or RVT logic cell takes its SLVT twin, which has the same
# pins
proc twin { name } {
  if { ![regsub {_(L|R)$} $name _SL twin_name] } {
    return NULL
  }
  return [$::db findMaster $twin_name]
}

set swapped {}
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" } {
    continue
  }
  set other [twin [$master getName]]
  if { $other eq "NULL" || [incr index] % 2 } {
    continue
  }
  lappend swapped [list $inst $master]
  $inst swapMaster $other
}
write_db $out/slvt_swapped.odb
foreach pair $swapped {
  lassign $pair inst master
  $inst swapMaster $master
}
puts "slvt_swapped: [llength $swapped] cells swapped to SLVT"

# ------------------------------------------------------------------------------
# RVT twins and a platform without their Liberty
# ------------------------------------------------------------------------------

# Every 300th LVT logic cell, up to 200 and flip-flops among them, takes its
# RVT twin. A database of a flow without RVT has no RVT masters, so their LEF
# is read in first. The platform copy links every file but the RVT Liberty,
# so that the skew check meets cells without a timing model.
if { [$db findMaster INVx1_ASAP7_75t_R] eq "NULL" } {
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
set swapped {}
set flops 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || ![regsub {_L$} [$master getName] _R twin_name] } {
    continue
  }
  set other [$db findMaster $twin_name]
  if { $other eq "NULL" || [incr index] % 300 } {
    continue
  }
  lappend swapped [list $inst $master]
  $inst swapMaster $other
  if { [string match SDF* $twin_name] } {
    incr flops
  }
  if { [llength $swapped] == 200 } {
    break
  }
}
if { $flops == 0 } {
  puts "MAKE_BAD_LAYOUT FAIL no flip-flop among the cells swapped to RVT"
  exit 1
}
write_db $out/rvt_swapped.odb
foreach pair $swapped {
  lassign $pair inst master
  $inst swapMaster $master
}
puts "rvt_swapped: [llength $swapped] cells swapped to RVT, $flops flip-flops among them"

set copy $out/platform_without_rvt
file delete -force $copy
file mkdir $copy/lib/NLDM
foreach path [glob -directory [file normalize $platform] *] {
  if { [file tail $path] ne "lib" } {
    file link -symbolic $copy/[file tail $path] $path
  }
}
set left_out 0
foreach path [glob -directory [file normalize $platform/lib/NLDM] *] {
  if { [string match *_RVT_* [file tail $path]] } {
    incr left_out
  } else {
    file link -symbolic $copy/lib/NLDM/[file tail $path] $path
  }
}
puts "platform_without_rvt: $left_out RVT Liberty files left out"

# ------------------------------------------------------------------------------
# Late clock pin
# ------------------------------------------------------------------------------

# The first register that res_valid reaches gets a chain of delay cells in
# front of its clock pin, placed on the register itself. The copy is only
# timed, so the overlap does not matter.
set target ""
foreach pin [get_fanout -from [get_ports res_valid] -endpoints_only -flat] {
  if { [$pin is_top_level_port] } {
    continue
  }
  set inst [$block findInst [get_full_name [$pin instance]]]
  if { [$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock] } {
    set target $inst
    break
  }
}
if { $target eq "" } {
  puts "MAKE_BAD_LAYOUT FAIL no register found behind res_valid"
  exit 1
}

set delay_master [$db findMaster HB4xp67_ASAP7_75t_L]
set clock_pin [$target findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$target getOrigin] x y
for { set stage 0 } { $stage < 6 } { incr stage } {
  set cell [odb::dbInst_create $block $delay_master late_clock_delay_$stage]
  $cell setOrigin $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$stage]
  [$cell findITerm Y] connect $net
}
$clock_pin connect $net
write_db $out/late_clock_pin.odb

set channel [open $out/late_clock_pin.txt w]
puts $channel "[$target getName]/CLK"
close $channel
puts "late_clock_pin: six delay cells before [$target getName]/CLK"
