# ==============================================================================
# make_bad_flow_stops.tcl
# Damaged inputs for the stops of the late stages
# ==============================================================================

foreach name {ROUTE_ODB PLACED_ODB FILL_ODB LISTS_DIR BAD_DIR RESULTS_DIR REPORTS_DIR PLATFORM_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "MAKE_BAD_FLOW_STOPS FAIL $name is not set"
    exit 1
  }
}
foreach name {ROUTE_ODB PLACED_ODB FILL_ODB} {
  if { ![file exists $::env($name)] } {
    puts "MAKE_BAD_FLOW_STOPS FAIL $name $::env($name) does not exist"
    exit 1
  }
}
set out     $::env(BAD_DIR)
set lists   $::env(LISTS_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $out $results $reports

proc read_text { path } {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

proc write_text { path text } {
  set out [open $path w]
  puts -nonewline $out $text
  close $out
}

# Copies the corner lists of one reading, stem.timing.* and
# stem.endpoints.*, under a new stem
proc copy_lists { from to } {
  foreach kind {timing endpoints} {
    foreach corner {slow typical fast} {
      if { [file exists $from.$kind.$corner] } {
        file copy -force $from.$kind.$corner $to.$kind.$corner
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Post-route timing lists
# ------------------------------------------------------------------------------

# The first route's own reading, which misses hold at every corner
set route $lists/5_3_eco_route
foreach kind {timing endpoints} {
  foreach corner {slow typical fast} {
    if { ![file exists $route.$kind.$corner] } {
      puts "MAKE_BAD_FLOW_STOPS FAIL $route.$kind.$corner does not exist"
      exit 1
    }
  }
}
foreach stem {first_route short_endpoint fast_endpoints_lost unknown_summary fast_worst_lost} {
  copy_lists $route $out/$stem
}

set path $out/short_endpoint.endpoints.slow
write_text $path "[read_text $path]slow setup u_packet_fifo/stray_pin\n"
write_text $out/fast_endpoints_lost.endpoints.fast ""
set path $out/unknown_summary.timing.typical
write_text $path "[read_text $path]tns typical setup -1234.5\n"
set path $out/fast_worst_lost.timing.fast
write_text $path [join [lsearch -all -inline -not [split [read_text $path] \n] {worst *}] \n]

# ------------------------------------------------------------------------------
# Final stage timing lists
# ------------------------------------------------------------------------------

set before $lists/6_eco_before
foreach kind {timing endpoints} {
  foreach corner {slow typical fast} {
    if { ![file exists $before.$kind.$corner] } {
      puts "MAKE_BAD_FLOW_STOPS FAIL $before.$kind.$corner does not exist"
      exit 1
    }
  }
}
foreach stem {fast_summary_lost unknown_final_line typical_worst_lost hold_under_one stray_miss} {
  copy_lists $before $out/$stem
}
file delete $out/fast_summary_lost.timing.fast
set path $out/unknown_final_line.timing.slow
write_text $path "[read_text $path]slack_total slow -1.0\n"
set path $out/typical_worst_lost.timing.typical
write_text $path [join [lsearch -all -inline -not [split [read_text $path] \n] {worst *}] \n]
set path $out/hold_under_one.timing.fast
write_text $path [regsub -line {^worst fast hold .*$} [read_text $path] {worst fast hold 0.400}]
set path $out/stray_miss.timing.fast
write_text $path "[read_text $path]hold fast u_retired_stage/q_reg/D 0.300\n"

# Endpoint lists of the threshold recovery's verdict, which reads them from
# REPORTS_DIR by label
copy_lists $before $reports/6_eco_fast_list_lost
file delete $reports/6_eco_fast_list_lost.endpoints.fast
copy_lists $before $reports/6_eco_slack_not_number
set path $reports/6_eco_slack_not_number.endpoints.typical
write_text $path "[read_text $path]typical hold u_lookup/meta_reg/D nan_ps\n"

# ------------------------------------------------------------------------------
# Sessions and views
# ------------------------------------------------------------------------------

# A platform hook that ends the session before it writes anything
write_text $out/exit_hook.tcl "exit 0\n"

# An SDC whose clocks reach no port
write_text $out/clocks_without_ports.sdc \
  "create_clock -name core_clk -period 943\ncreate_clock -name fab_clk -period 1000\n"

# The RVT LEF of the platform replaced by the LVT one
set platform [file normalize $::env(PLATFORM_DIR)]
file delete -force $out/platform_lvt_as_rvt
file mkdir $out/platform_lvt_as_rvt/lef
file copy $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $out/platform_lvt_as_rvt/lef/asap7sc7p5t_28_R_1x_220121a.lef

# An LVT Liberty file alone in its folder, without its RVT twin
set lvt [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*] 0]
file delete -force $out/lvt_alone
file mkdir $out/lvt_alone
file link -symbolic $out/lvt_alone/[file tail $lvt] $lvt

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------

# The first route cut short after 4 MB
set in [open $::env(ROUTE_ODB) rb]
set cut [open $results/truncated.odb wb]
fcopy $in $cut -size 4000000
close $in
close $cut

file delete $results/fill.odb
file link -symbolic $results/fill.odb [file normalize $::env(FILL_ODB)]

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]

# Two drivers renamed so that one name, read as a pattern, matches both:
# a load of the first stands for a cell changed by a round
set driver ""
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq "NULL" || [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  set input [$inst findITerm A]
  if { $input eq "NULL" || [$input getNet] eq "NULL" } {
    continue
  }
  foreach iterm [[$input getNet] getITerms] {
    if { [$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Y" } {
      set driver [$iterm getInst]
    }
  }
  if { $driver ne "" && $driver ne $inst } {
    set load $inst
    break
  }
  set driver ""
}
set other ""
foreach inst [$block getInsts] {
  if { $inst ne $driver && [$inst findITerm Y] ne "NULL" } {
    set other $inst
    break
  }
}
if { $driver eq "" || $other eq "" } {
  puts "MAKE_BAD_FLOW_STOPS FAIL no driver pair to rename"
  exit 1
}
set driver_name [$driver getName]
set other_name  [$other getName]
$driver rename stop_driver?1
$other rename stop_driverx1
write_db $out/pattern_names.odb
$driver rename $driver_name
$other rename $other_name
write_text $out/pattern_names.txt [$load getName]
puts "pattern_names: $driver_name and $other_name renamed, load [$load getName]"

# Every 300th LVT cell on its RVT twin, up to 200
if { [$db findMaster INVx1_ASAP7_75t_R] eq "NULL" } {
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || ![regsub {_L$} [$master getName] _R twin_name] } {
    continue
  }
  set twin [$db findMaster $twin_name]
  if { $twin eq "NULL" || [incr index] % 300 } {
    continue
  }
  $inst swapMaster $twin
  if { [incr swapped] == 200 } {
    break
  }
}
write_db $results/rvt_cells.odb
puts "rvt_cells: $swapped cells swapped to RVT"
