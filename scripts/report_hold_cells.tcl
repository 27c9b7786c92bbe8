# ==============================================================================
# report_hold_cells.tcl
# Hold buffers and delay cells by path class
# ==============================================================================
#
# openroad -no_init -threads N -exit scripts/report_hold_cells.tcl, with
# FINAL_ODB, SDC, PLATFORM_DIR and REPORT_DIR in the environment, ROUTE_SPEF
# for the extraction of the first route and THREADS for the sessions that it
# starts. The stage databases are read from the folder of FINAL_ODB and the
# stage logs and reports from the matching folders, read-only. Each stage and
# corner is timed in an openroad session of its own, one after another, and
# HOLD_CELLS_STEP=report writes the tables again from what the sessions left
# in REPORT_DIR. The run ends in one PASS or FAIL line.

set corners      {slow typical fast}
set corner_tags  {slow SS typical TT fast FF}

set estimate_window_ps  10.0
set distribution_ps     {0 1 2 3 4 6 8 10 13.5}

# The tree stage and the global route repair on the corners of the flow's
# sessions (CORNERS), the post-route stage judges all three
set stage_corners [dict create \
  tree           {slow fast} \
  global_route   {slow fast} \
  post_route     {slow typical fast}]
set stage_titles [dict create \
  tree           "Tree stage" \
  global_route   "Global route" \
  post_route     "Post-route"]

set class_titles [dict create \
  input          "Input port to port register" \
  scan_enable    "Scan enable port to SE" \
  shift_branch   "Scan shift into SI, one branch" \
  shift_across   "Scan shift into SI, across branches" \
  data_branch    "Register to register (D), one branch" \
  data_across    "Register to register (D), across branches" \
  gate           "Clock gate enable" \
  sram           "SRAM pins" \
  output         "Register to output port" \
  crossing       "Clock-domain crossing" \
  route_margin   "Route movement margin"]
set path_classes {input scan_enable shift_branch shift_across data_branch data_across gate sram output crossing}

proc fail { message } {
  puts "HOLD_CELLS FAIL $message"
  exit 1
}

proc require_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

proc require_file { path what } {
  if { ![file isfile $path] } {
    fail "$what $path does not exist"
  }
  return $path
}

# Margins of the build (flow/config.mk): HOLD_SLACK_MARGIN for the tree
# stage and the global route, ROUTE_ECO_EXIT_HOLD_PS plus the movement
# allowed for the post-route round (13.5 ps in all for release 1.1)
set repair_margin_ps [require_env HOLD_REPAIR_MARGIN_PS]
set exit_margin_ps   [require_env HOLD_EXIT_MARGIN_PS]
set route_margin_ps  [require_env HOLD_ROUTE_MARGIN_PS]
set stage_margins [dict create \
  tree           $repair_margin_ps \
  global_route   $repair_margin_ps \
  post_route     $route_margin_ps]

set final_odb    [file normalize [require_file [require_env FINAL_ODB] FINAL_ODB]]
set results_dir  [file dirname $final_odb]
set route_spef   [require_file [require_env ROUTE_SPEF] ROUTE_SPEF]
set sdc          [require_file [require_env SDC] SDC]
set platform     [require_env PLATFORM_DIR]
set report_dir   [file normalize [require_env REPORT_DIR]]
set flow_dir     [file normalize [file join [file dirname [info script]] .. flow]]
set step         [expr {[info exists ::env(HOLD_CELLS_STEP)] ? $::env(HOLD_CELLS_STEP) : ""}]
set started      [clock seconds]

# Logs and reports of the stages beside the results
if { ![regsub {/results/} $results_dir {/logs/} log_dir] \
       || ![regsub {/results/} $results_dir {/reports/} flow_report_dir] } {
  fail "$results_dir is no ORFS results folder"
}

proc stage_database { name } {
  return [require_file [file join $::results_dir $name] "stage database"]
}

proc read_corner_libraries { corner } {
  set tag [dict get $::corner_tags $corner]
  set libraries {}
  foreach threshold {LVT SLVT} {
    lappend libraries {*}[glob -nocomplain \
      $::platform/lib/NLDM/asap7sc7p5t_*_${threshold}_${tag}_nldm_2*.lib*]
  }
  if { [llength $libraries] != 10 } {
    fail "expected the five LVT and five SLVT Liberty files of corner $corner, found [llength $libraries]"
  }
  lappend libraries $::platform/lib/NLDM/fakeram_256x64.lib $::platform/lib/NLDM/fakeram7_256x32.lib
  foreach library $libraries {
    if { [catch { read_liberty $library } message] } {
      fail "cannot read $library: $message"
    }
  }
}

# Instance names as OpenSTA spells them
proc sta_name { odb_name } {
  return [string map {\\ {}} $odb_name]
}

proc write_table { path header rows } {
  set out [open $path.tmp w]
  puts $out [join $header \t]
  foreach row $rows {
    puts $out [join $row \t]
  }
  close $out
  file rename -force $path.tmp $path
}

# Rows as dicts keyed by the header
proc read_table { path } {
  set in [open [require_file $path "table"]]
  set header [split [gets $in] \t]
  set rows {}
  while { [gets $in line] >= 0 } {
    set fields [split $line \t]
    if { [llength $fields] != [llength $header] } {
      fail "unparsed line in $path: $line"
    }
    set row {}
    foreach key $header value $fields {
      lappend row $key $value
    }
    lappend rows $row
  }
  close $in
  return $rows
}

proc session_summary {} {
  set peak 0
  set in [open /proc/[pid]/status]
  while { [gets $in line] >= 0 } {
    regexp {^VmHWM:\s+(\d+)} $line -> peak
  }
  close $in
  puts [format "HOLD_CELLS session %s: %d s, peak %.1f GB" \
          $::step [expr {[clock seconds] - $::started}] [expr {$peak / 1048576.0}]]
}

# ------------------------------------------------------------------------------
# Netlist: stage of each cell, its endpoints and the clock branches
# ------------------------------------------------------------------------------

proc hold_cell_names { block } {
  set names [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [regexp {^(hold|eco)} $name] } {
      if { ![regexp {^(hold[0-9]+|eco_hold_[0-9]+)$} $name] } {
        fail "instance $name is named like a hold cell but in no known form"
      }
      dict set names $name [[$inst getMaster] getName]
    }
  }
  return $names
}

# Number of hold cells that a stage log reports: the sum of the matches of
# pattern, whose first group is the count
proc logged_count { log pattern } {
  set in [open [require_file [file join $::log_dir $log] "stage log"]]
  set text [read $in]
  close $in
  set matches [regexp -all -inline $pattern $text]
  if { [llength $matches] == 0 } {
    fail "$log has no line matching '$pattern'"
  }
  set count 0
  foreach {match number} $matches {
    incr count $number
  }
  return $count
}

# Branch, last clock buffer and clock port of a clock pin. The branch is the
# clock gate (ICG) whose output the pin is reached from through clock
# buffers alone, or the clock port where no gate is on the way.
proc clock_source { iterm } {
  set branch ""
  set leaf ""
  set current $iterm
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$current getNet]
    if { $net eq "NULL" } {
      return {}
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
        break
      }
    }
    if { $driver eq "" } {
      set bterms [$net getBTerms]
      if { [llength $bterms] == 0 } {
        return {}
      }
      set port [[lindex $bterms 0] getName]
      if { $branch eq "" } {
        set branch "root $port"
      }
      if { $leaf eq "" } {
        set leaf $port
      }
      return [list $branch $leaf $port]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { $leaf eq "" } {
      set leaf [sta_name [$inst getName]]
    }
    if { [string match ICG* $master] } {
      if { $branch eq "" } {
        set branch [sta_name [$inst getName]]
      }
      set current [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set current [$inst findITerm A]
    } else {
      fail "the clock of [sta_name [[$iterm getInst] getName]] passes $master [$inst getName]"
    }
  }
  fail "the clock of [sta_name [[$iterm getInst] getName]] is deeper than 64 cells"
}

proc run_netlist {} {
  read_corner_libraries slow
  read_db $::final_odb
  set block [ord::get_db_block]
  set final_cells [hold_cell_names $block]
  if { [dict size $final_cells] == 0 } {
    fail "[file tail $::final_odb] has no hold cell"
  }

  # Hold cells of each stage database
  set stages {4_1_cts_tree 4_cts 5_1_grt 5_2_route}
  foreach path [lsort -dictionary [glob -nocomplain [file join $::results_dir 5_3_eco_round*.odb]]] {
    lappend stages [file rootname [file tail $path]]
  }
  if { [llength $stages] == 4 } {
    fail "no post-route round database (5_3_eco_round*.odb) in $::results_dir"
  }
  foreach stage $stages {
    set db [odb::dbDatabase_create]
    odb::read_db $db [stage_database $stage.odb]
    set stage_cells($stage) [hold_cell_names [[$db getChip] getBlock]]
    odb::dbDatabase_destroy $db
  }

  # Stage that added each cell: the first database that holds it. Every later
  # database must hold it too.
  set labels {4_cts tree 5_1_grt global_route}
  set counts [dict create]
  dict for {name master} $final_cells {
    set first ""
    foreach stage $stages {
      if { [dict exists $stage_cells($stage) $name] } {
        if { $first eq "" } {
          set first $stage
        }
      } elseif { $first ne "" } {
        fail "$name is in $first.odb but not in $stage.odb"
      }
    }
    if { $first eq "" } {
      fail "$name is in no stage database before [file tail $::final_odb]"
    }
    if { [dict exists $labels $first] } {
      set label [dict get $labels $first]
    } elseif { [string match 5_3_eco_round* $first] } {
      set label post_route
    } else {
      fail "$name was added by $first, which repairs no hold"
    }
    dict set stage_of $name $label
    dict incr counts $label
  }

  # The counts by name must be the counts that the stages logged
  set logged [dict create \
    tree         [logged_count 4_1_cts.log {RSZ-0032\] Inserted (\d+) hold buffers}] \
    global_route [logged_count 5_1_grt.log {RSZ-0032\] Inserted (\d+) hold buffers}] \
    post_route   [logged_count 5_3_fillcell.log {FLW-0980\] Round \d+: (\d+) delay cells}]]
  dict for {label count} $logged {
    set found [expr {[dict exists $counts $label] ? [dict get $counts $label] : 0}]
    if { $found != $count } {
      fail "$label: $found hold cells by name in the databases, $count in its log"
    }
    puts "HOLD_CELLS $label: $found hold cells, as logged"
  }

  # Port clocks from the SDC written with the final database
  set final_sdc [require_file [file rootname $::final_odb].sdc "final SDC"]
  set in [open $final_sdc]
  set port_clocks [dict create]
  set clock_ports [dict create]
  while { [gets $in line] >= 0 } {
    if { [regexp {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]} $line -> clock port] } {
      dict set clock_ports $port $clock
    }
    if { [regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} \
            $line -> direction clock port] } {
      dict set port_clocks $port $clock 1
    }
  }
  close $in
  if { [dict size $port_clocks] == 0 || [dict size $clock_ports] == 0 } {
    fail "$final_sdc has no clock or no port delay that this script reads"
  }
  set rows {}
  dict for {port clocks} $port_clocks {
    lappend rows [list $port [join [dict keys $clocks] ,]]
  }
  write_table $::report_dir/ports.tsv {port clocks} $rows

  # Clock pins
  set rows {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] ne "CLOCK" || [$mterm getIoType] ne "INPUT" } {
        continue
      }
      set source [clock_source $iterm]
      if { [llength $source] == 0 } {
        continue
      }
      lassign $source branch leaf port
      if { ![dict exists $clock_ports $port] } {
        fail "the clock of [sta_name [$inst getName]] comes from $port, which has no clock"
      }
      if { [$master isBlock] } {
        set kind sram
      } elseif { [string match ICG* [$master getName]] } {
        set kind gate
      } else {
        set kind register
      }
      lappend rows [list [sta_name [$inst getName]] [$mterm getName] $kind $branch $leaf \
                      [dict get $clock_ports $port]]
    }
  }
  write_table $::report_dir/clock_pins.tsv {instance pin kind branch leaf clock} $rows

  source [file join $::flow_dir port_registers.tcl]
  set port_registers [::port_register_list]
  write_table $::report_dir/port_registers.tsv {instance} [lmap name [dict keys $port_registers] { list $name }]

  # Endpoints that each cell feeds, through later hold cells and logic, and
  # the startpoints of its fan-in
  set rows {}
  dict for {name master} $final_cells {
    set cell [get_cells $name]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if { [llength $outputs] != 1 || [llength $inputs] != 1 } {
      fail "$name ($master) is no buffer"
    }
    set endpoints [lsort -unique [lmap pin [get_fanout -from $outputs -endpoints_only -flat] { get_full_name $pin }]]
    set startpoints [lsort -unique [lmap pin [get_fanin -to $inputs -startpoints_only -flat] { get_full_name $pin }]]
    lappend rows [list $name $master [dict get $stage_of $name] [join $endpoints " "] [join $startpoints " "]]
  }
  write_table $::report_dir/cells.tsv {cell master stage endpoints startpoints} $rows
}

# ------------------------------------------------------------------------------
# Timing of one stage at one corner
# ------------------------------------------------------------------------------

# Hold cells of a stage, by name, are bypassed. Every one must go.
proc remove_stage_cells { stage } {
  set names {}
  foreach row [read_table $::report_dir/cells.tsv] {
    if { [dict get $row stage] eq $stage } {
      lappend names [dict get $row cell]
    }
  }
  # remove_buffers without names takes out every buffer of the block
  if { [llength $names] == 0 } {
    fail "the $stage stage has no hold cell to bypass"
  }
  set block [ord::get_db_block]
  foreach name $names {
    if { [$block findInst $name] eq "NULL" } {
      fail "$name of the $stage stage is not in the database before its repair"
    }
  }
  set before [llength [$block getInsts]]
  remove_buffers {*}$names
  set removed [expr {$before - [llength [$block getInsts]]}]
  set left [llength [lmap name $names { expr {[$block findInst $name] eq "NULL" ? [continue] : $name} }]]
  if { $removed != [llength $names] || $left > 0 } {
    fail "$removed cells removed in place of the [llength $names] hold cells of the $stage stage, $left of them left"
  }
  puts "HOLD_CELLS $stage: [llength $names] hold cells bypassed"
}

# Worst hold path of every endpoint: its slack, startpoint, clocks, the
# launch clock's early arrival at the startpoint (at an input port, the
# arrival of its reference pin), the capture clock's late arrival and the
# reconvergence credit. OpenSTA gives the skew as launch less capture less
# credit less uncertainty, and the required time as capture plus uncertainty
# plus margin less credit, which together give the credit.
proc write_endpoints { name } {
  set paths [find_timing_paths -path_delay min -slack_max 1e6 -group_path_count 1000000 \
               -endpoint_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    fail "$name: no hold path"
  }

  # Asking for a clock pin's arrival between the reads of the path ends
  # ended the session in signal 11 (Path::vertex), so every path end is read
  # first and the arrivals after
  set ends {}
  foreach path $paths {
    set start_pin [get_property $path startpoint]
    set start_path [[$path path] start_path]
    if { ![regexp { (\S+) ([v^]) clk_src } [$start_path tag] -> launch_clock edge] } {
      fail "$name: no launch clock in the path tag [$start_path tag]"
    }
    set launch ""
    set start_inst ""
    if { [$start_pin is_top_level_port] } {
      set launch [format %.3f [sta::time_sta_ui [$start_path arrival]]]
    } else {
      set start_inst [$start_pin instance]
    }
    lappend ends [list [get_full_name [$path pin]] [$path check_role] \
                    [format %.3f [sta::time_sta_ui [$path slack]]] [get_full_name $start_pin] \
                    $launch_clock [get_name [get_property $path endpoint_clock]] \
                    $launch [format %.3f [sta::time_sta_ui [$path target_clk_delay]]] \
                    $start_inst [expr {$edge eq "^" ? "rise" : "fall"}] \
                    [sta::time_sta_ui [$path clk_skew]] [sta::time_sta_ui [$path data_required_time]] \
                    [sta::time_sta_ui [$path margin]]]
  }
  unset paths

  set rows {}
  set arrivals [dict create]
  foreach end $ends {
    lassign $end endpoint role slack startpoint launch_clock capture_clock launch capture start_inst edge \
      skew required margin
    set credit 0.0
    if { $launch eq "" } {
      if { ![dict exists $arrivals $start_inst,$edge] } {
        set clock_pin ""
        foreach pin [get_pins -of_objects $start_inst] {
          if { [get_property $pin name] in {CLK clk} } {
            set clock_pin $pin
          }
        }
        if { $clock_pin eq "" } {
          fail "$name: startpoint $startpoint has no clock pin"
        }
        dict set arrivals $start_inst,$edge [format %.3f [get_property $clock_pin arrival_min_$edge]]
      }
      set launch [dict get $arrivals $start_inst,$edge]
      set credit [expr {($launch - $skew - $required + $margin) / 2}]
    }
    lappend rows [list $endpoint $role $slack $startpoint $launch_clock $capture_clock $launch $capture \
                    [format %.3f $credit]]
  }
  write_table $::report_dir/endpoints_$name.tsv \
    {endpoint role slack startpoint launch_clock capture_clock launch capture credit} $rows
  puts "HOLD_CELLS $name: [llength $rows] endpoints, worst hold [lindex $rows 0 2] ps"
}

proc run_timing { stage corner } {
  read_corner_libraries $corner
  switch $stage {
    tree {
      # The tree stage repairs on the placement estimate, clock wires on M5,
      # against the constraints that it wrote
      read_db [stage_database 4_cts.odb]
      read_sdc [require_file [file join $::results_dir 4_cts.sdc] "SDC of the tree stage"]
      source $::platform/setRC.tcl
      source [file join $::flow_dir place_wire_rc.tcl]
      set_propagated_clock [all_clocks]
      remove_stage_cells tree
      estimate_parasitics -placement
      write_endpoints tree_$corner
    }
    global_route {
      # The global route reads the tree stage's constraints and times on its
      # own routes, which the database keeps
      read_db [stage_database 5_1_grt.odb]
      read_sdc [require_file [file join $::results_dir 4_cts.sdc] "SDC of the tree stage"]
      source $::platform/setRC.tcl
      source [file join $::flow_dir route_global_setup.tcl]
      set_propagated_clock [all_clocks]
      estimate_parasitics -global_routing
      write_endpoints estimate_$corner

      # The whole block is routed again once the cells are out. An
      # incremental route of the joined nets alone laid some of them on
      # other layers than the first global route had: the input path into
      # u_packet_fifo.g_input[3].group_data[26] read 11.6 ps at FF that way,
      # -0.1 ps after a full route and -6.6 ps in the flow's own repair.
      remove_stage_cells global_route
      global_route -congestion_iterations 30 -congestion_report_iter_step 5
      estimate_parasitics -global_routing
      write_endpoints global_route_$corner
    }
    post_route {
      # As route_eco_extract.tcl times a route: the SPEF, then the committed
      # SDC, whose port budgets are measured on it. The flow leaves scan_en
      # free, and sign-off's setting would hold it low.
      read_db [stage_database 5_2_route.odb]
      if { [catch { read_spef $::route_spef } message] } {
        fail "cannot read $::route_spef: $message"
      }
      unset -nocomplain ::env(SIGNOFF_MODE)
      set ::clock_tree_built 1
      read_sdc $::sdc
      set_propagated_clock [all_clocks]
      write_endpoints post_route_$corner
    }
  }
}

# ------------------------------------------------------------------------------
# Classes and tables
# ------------------------------------------------------------------------------

proc endpoint_table { name } {
  set table [dict create]
  foreach row [read_table $::report_dir/endpoints_$name.tsv] {
    dict set table [dict get $row endpoint] $row
  }
  return $table
}

# Instance and pin of a pin name; an empty pin for a port
proc split_pin { name } {
  set slash [string last / $name]
  if { $slash < 0 } {
    return [list $name ""]
  }
  return [list [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end]]
}

# Path class of an endpoint's worst hold path
proc path_class { path } {
  if { [dict get $path launch_clock] ne [dict get $path capture_clock] } {
    return crossing
  }
  lassign [split_pin [dict get $path endpoint]] end_inst end_pin
  lassign [split_pin [dict get $path startpoint]] start_inst start_pin
  set end_kind [expr {$end_pin eq "" ? "port" : [instance_kind $end_inst]}]
  set start_kind [expr {$start_pin eq "" ? "port" : [instance_kind $start_inst]}]
  if { $end_kind eq "sram" || $start_kind eq "sram" } {
    return sram
  }
  if { $end_kind eq "port" } {
    return output
  }
  if { $end_kind eq "gate" } {
    return gate
  }
  if { $end_kind ne "register" } {
    return ""
  }
  if { $end_pin eq "SE" && $start_kind eq "port" } {
    return scan_enable
  }
  if { $end_pin ni {D SI} } {
    return ""
  }
  if { $start_kind eq "port" } {
    return input
  }
  if { $start_kind ne "register" } {
    return ""
  }
  set same [expr {[dict get $::clock_pins $start_inst branch] eq [dict get $::clock_pins $end_inst branch]}]
  return [dict get {SI,1 shift_branch SI,0 shift_across D,1 data_branch D,0 data_across} $end_pin,$same]
}

proc instance_kind { name } {
  if { ![dict exists $::clock_pins $name] } {
    return ""
  }
  return [dict get $::clock_pins $name kind]
}

proc percentile { sorted fraction } {
  set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted $index]
}

proc median { values } {
  return [percentile [lsort -real $values] 0.5]
}

proc ps { value } {
  if { $value eq "" } {
    return --
  }
  return [format %.2f $value]
}

# A reStructuredText simple table
proc rst_table { header rows } {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list RULE] $rows] {
    if { $row eq "RULE" } {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

# Text filled to 76 columns
proc paragraph { text } {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if { $line ne "" && [string length "$line $word"] > 76 } {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line
  return [join $lines \n]
}

proc run_report {} {
  global corners corner_tags stage_corners stage_margins stage_titles class_titles path_classes

  set ::clock_pins [dict create]
  foreach row [read_table $::report_dir/clock_pins.tsv] {
    dict set ::clock_pins [dict get $row instance] $row
  }
  set ::port_registers [dict create]
  foreach row [read_table $::report_dir/port_registers.tsv] {
    dict set ::port_registers [dict get $row instance] 1
  }
  set port_clocks [dict create]
  foreach row [read_table $::report_dir/ports.tsv] {
    dict set port_clocks [dict get $row port] [split [dict get $row clocks] ,]
  }
  foreach stage {tree global_route post_route} {
    foreach corner $corners {
      set timing($stage,$corner) [endpoint_table ${stage}_$corner]
    }
  }
  foreach corner $corners {
    set timing(estimate,$corner) [endpoint_table estimate_$corner]
  }

  # Each cell goes with the endpoint in its fan-out whose hold was worst
  # before its repair, at the corners that its stage repairs on
  set cell_rows {}
  set cells [dict create]
  set mixed 0
  set outside_port_registers 0
  set crossing_fanin [dict create]
  foreach row [read_table $::report_dir/cells.tsv] {
    set name [dict get $row cell]
    set stage [dict get $row stage]
    set worst ""
    set endpoint ""
    set classes [dict create]
    foreach candidate [split [dict get $row endpoints] " "] {
      set lowest ""
      set lowest_corner ""
      foreach corner [dict get $stage_corners $stage] {
        if { ![dict exists $timing($stage,$corner) $candidate] } {
          continue
        }
        set slack [dict get $timing($stage,$corner) $candidate slack]
        if { $lowest eq "" || $slack < $lowest } {
          set lowest $slack
          set lowest_corner $corner
        }
      }
      if { $lowest eq "" } {
        continue
      }
      dict set classes [path_class [dict get $timing($stage,$lowest_corner) $candidate]] 1
      if { $worst eq "" || $lowest < $worst } {
        set worst $lowest
        set worst_corner $lowest_corner
        set endpoint $candidate
      }
    }
    if { $endpoint eq "" } {
      fail "$name cannot be classified: no timed hold endpoint in its fan-out ([dict get $row endpoints])"
    }
    if { [dict size $classes] > 1 } {
      incr mixed
    }
    set path [dict get $timing($stage,$worst_corner) $endpoint]
    set path_class [path_class $path]
    if { $path_class eq "" } {
      fail "$name cannot be classified: [dict get $path startpoint] to $endpoint ([dict get $path role])"
    }

    # Post-route cells whose endpoint already met the exit margin at every
    # corner went in for the movement allowance alone
    set class $path_class
    set route_slacks {}
    foreach corner $corners {
      if { ![dict exists $timing(post_route,$corner) $endpoint] } {
        fail "$name: its endpoint $endpoint is not timed on the first route at $corner"
      }
      lappend route_slacks [dict get $timing(post_route,$corner) $endpoint slack]
    }
    if { $stage eq "post_route" && [tcl::mathfunc::min {*}$route_slacks] >= $::exit_margin_ps } {
      set class route_margin
    }

    # Clocks in the fan-in other than the endpoint's own
    set end_clock [dict get $path capture_clock]
    set other_clocks [dict create]
    foreach start [split [dict get $row startpoints] " "] {
      lassign [split_pin $start] start_inst start_pin
      if { $start_pin eq "" } {
        set clocks [expr {[dict exists $port_clocks $start_inst] ? [dict get $port_clocks $start_inst] : {}}]
      } elseif { [dict exists $::clock_pins $start_inst] } {
        set clocks [list [dict get $::clock_pins $start_inst clock]]
      } else {
        set clocks {}
      }
      foreach clock $clocks {
        if { $clock ne $end_clock } {
          dict set other_clocks $clock 1
        }
      }
    }
    if { $path_class eq "input" && ![dict exists $::port_registers [lindex [split_pin $endpoint] 0]] } {
      incr outside_port_registers
    }
    if { [dict size $other_clocks] > 0 } {
      dict incr crossing_fanin "[dict get $stage_titles $stage]: [dict get $class_titles $path_class]"
    }

    # Branches and last clock buffers of the two registers
    set branches {}
    foreach pin [list [dict get $path startpoint] $endpoint] {
      set inst [lindex [split_pin $pin] 0]
      if { [dict exists $::clock_pins $inst] } {
        lappend branches [dict get $::clock_pins $inst branch] [dict get $::clock_pins $inst leaf]
      } else {
        lappend branches port port
      }
    }
    lassign $branches start_branch start_leaf end_branch end_leaf

    # Slack before repair, skew and the corners that were short
    set fields [list $name [dict get $row master] $stage $class $path_class $endpoint \
                  [dict get $path startpoint] [llength [split [dict get $row endpoints] " "]] \
                  $start_branch $end_branch [expr {$start_leaf eq $end_leaf}] \
                  [join [dict keys $other_clocks] ,]]
    set short {}
    foreach corner $corners {
      if { ![dict exists $timing($stage,$corner) $endpoint] } {
        fail "$name: its endpoint $endpoint is not timed before its repair at $corner"
      }
      set corner_path [dict get $timing($stage,$corner) $endpoint]
      set slack [dict get $corner_path slack]
      set skew [expr {[dict get $corner_path capture] - [dict get $corner_path launch]}]
      set credit [dict get $corner_path credit]
      lappend fields $slack [format %.3f $skew] $credit
      if { $corner in [dict get $stage_corners $stage] && $slack < [dict get $stage_margins $stage] } {
        lappend short [dict get $corner_tags $corner]
      }
      dict set cells $name $corner [list $slack $skew [expr {$skew - $credit}]]
    }
    lappend fields [expr {[llength $short] ? [join $short ,] : "none"}] {*}$route_slacks
    lappend cell_rows $fields
    dict set cells $name stage $stage
    dict set cells $name class $class
    dict set cells $name path_class $path_class
    dict set cells $name short $short
    dict set cells $name endpoint $endpoint
  }
  write_table $::report_dir/hold_cells.tsv \
    {cell master stage class path_class endpoint startpoint endpoints start_branch end_branch \
     same_leaf other_clocks slack_before_SS skew_SS credit_SS slack_before_TT skew_TT credit_TT \
     slack_before_FF skew_FF credit_FF short_at route_SS route_TT route_FF} $cell_rows

  # Counts by class and stage
  set classes [concat $path_classes route_margin]
  set stages {tree global_route post_route}
  foreach class $classes {
    foreach stage $stages {
      set count($class,$stage) 0
    }
  }
  dict for {name cell} $cells {
    incr count([dict get $cell class],[dict get $cell stage])
  }
  set count_rows {}
  set totals {0 0 0 0}
  foreach class $classes {
    set row [list [dict get $class_titles $class]]
    set sum 0
    set index 0
    foreach stage $stages {
      lappend row $count($class,$stage)
      incr sum $count($class,$stage)
      lset totals $index [expr {[lindex $totals $index] + $count($class,$stage)}]
      incr index
    }
    lset totals 3 [expr {[lindex $totals 3] + $sum}]
    lappend row $sum
    lappend count_rows $row
  }
  lappend count_rows [concat [list All] $totals]

  # Slack before repair, corners short and skew, by stage and class
  set slack_rows {}
  set skew_rows {}
  set credit_rows {}
  set detail_rows {}
  set unneeded [dict create]
  foreach stage $stages {
    foreach class $classes {
      set members {}
      dict for {name cell} $cells {
        if { [dict get $cell stage] eq $stage && [dict get $cell class] eq $class } {
          lappend members $name
        }
      }
      if { [llength $members] == 0 } {
        continue
      }
      set slack_row [list [dict get $stage_titles $stage] [dict get $class_titles $class] [llength $members]]
      set skew_row [lrange $slack_row 0 2]
      set credit_row [lrange $slack_row 0 2]
      foreach corner $corners {
        set slacks [lmap name $members { lindex [dict get $cells $name $corner] 0 }]
        set skews [lsort -real [lmap name $members { lindex [dict get $cells $name $corner] 1 }]]
        set net_skews [lsort -real [lmap name $members { lindex [dict get $cells $name $corner] 2 }]]
        lappend slack_row [ps [tcl::mathfunc::min {*}$slacks]]
        lappend skew_row [format "%s (%s to %s)" [ps [median $skews]] [ps [lindex $skews 0]] [ps [lindex $skews end]]]
        lappend credit_row [format "%s (%s to %s)" [ps [median $net_skews]] [ps [lindex $net_skews 0]] \
                              [ps [lindex $net_skews end]]]
        lappend detail_rows [list $stage $class [dict get $corner_tags $corner] [llength $members] \
                               [ps [tcl::mathfunc::min {*}$slacks]] [ps [median $slacks]] \
                               [ps [median $skews]] [ps [lindex $skews 0]] [ps [lindex $skews end]] \
                               [ps [median $net_skews]] [ps [lindex $net_skews 0]] [ps [lindex $net_skews end]]]
      }
      foreach tag {SS TT FF} {
        set short_count 0
        foreach name $members {
          if { $tag in [dict get $cells $name short] } {
            incr short_count
          }
        }
        lappend slack_row $short_count
      }
      set none 0
      foreach name $members {
        if { [llength [dict get $cells $name short]] == 0 } {
          incr none
          set lowest [tcl::mathfunc::min {*}[lmap corner [dict get $stage_corners $stage] {
            lindex [dict get $cells $name $corner] 0 }]]
          if { ![dict exists $unneeded $stage] || $lowest > [dict get $unneeded $stage] } {
            dict set unneeded $stage $lowest
          }
        }
      }
      lappend slack_row $none
      lappend slack_rows $slack_row
      lappend skew_rows $skew_row
      lappend credit_rows $credit_row
    }
  }
  write_table $::report_dir/classes.tsv \
    {stage class corner cells worst_slack_before median_slack_before median_skew min_skew max_skew \
     median_skew_less_credit min_skew_less_credit max_skew_less_credit} $detail_rows

  # Endpoints of the first route under each margin
  set distribution_rows {}
  set distribution_tsv {}
  foreach threshold $::distribution_ps {
    set row [list [format %g $threshold] [format %g [expr {$threshold - $::exit_margin_ps}]]]
    foreach corner $corners {
      set under 0
      dict for {endpoint path} $timing(post_route,$corner) {
        if { [dict get $path slack] < $threshold } {
          incr under
        }
      }
      lappend row $under
    }
    lappend distribution_rows $row
    lappend distribution_tsv $row
  }
  write_table $::report_dir/route_hold_distribution.tsv {below_ps above_exit_ps SS TT FF} $distribution_tsv

  # Estimate of the global route against the first route, for the endpoints
  # that the global route repaired or that its estimate read within the window
  set repaired [dict create]
  dict for {name cell} $cells {
    if { [dict get $cell stage] eq "global_route" } {
      dict set repaired [dict get $cell endpoint] 1
    }
  }
  set estimate_tsv {}
  foreach corner $corners {
    foreach class [concat $path_classes all] {
      set deltas($class,$corner) {}
    }
    dict for {endpoint path} $timing(estimate,$corner) {
      set estimate [dict get $path slack]
      if { ![dict exists $repaired $endpoint] && $estimate >= $::estimate_window_ps } {
        continue
      }
      if { ![dict exists $timing(post_route,$corner) $endpoint] } {
        fail "$endpoint is timed on the global route but not on the first route at $corner"
      }
      set route [dict get $timing(post_route,$corner) $endpoint slack]
      set class [path_class $path]
      if { $class eq "" } {
        fail "endpoint $endpoint cannot be classified: [dict get $path startpoint] ([dict get $path role])"
      }
      set delta [expr {$route - $estimate}]
      lappend deltas($class,$corner) $delta
      lappend deltas(all,$corner) $delta
      lappend estimate_tsv [list $endpoint [dict get $corner_tags $corner] $class \
                              [expr {[dict exists $repaired $endpoint] ? 1 : 0}] $estimate $route \
                              [format %.3f $delta]]
    }
  }
  write_table $::report_dir/estimate_margins.tsv \
    {endpoint corner class repaired estimate_slack route_slack route_minus_estimate} $estimate_tsv
  set estimate_rows {}
  foreach class [concat $path_classes all] {
    set title [expr {$class eq "all" ? "All" : [dict get $class_titles $class]}]
    foreach corner $corners {
      set sorted [lsort -real $deltas($class,$corner)]
      if { [llength $sorted] == 0 } {
        continue
      }
      lappend estimate_rows [list $title [dict get $corner_tags $corner] [llength $sorted] \
                               [ps [percentile $sorted 0.5]] [ps [percentile $sorted 0.1]] \
                               [ps [lindex $sorted 0]]]
    }
  }

  # The first route must read as the flow's own timing sessions read it
  foreach corner $corners {
    set list_path [file join $::flow_report_dir 5_3_eco_route.endpoints.$corner]
    set in [open [require_file $list_path "endpoint list of the post-route stage"]]
    set listed 0
    while { [gets $in line] >= 0 } {
      if { [scan $line "%s %s %s %f" list_corner side pin slack] != 4 } {
        fail "unparsed line in $list_path: $line"
      }
      if { $side ne "hold" } {
        continue
      }
      if { ![dict exists $timing(post_route,$corner) $pin] } {
        fail "$pin of $list_path is not timed on the first route here"
      }
      set here [dict get $timing(post_route,$corner) $pin slack]
      if { abs($here - $slack) > 0.0015 } {
        fail "$pin at $corner reads $here ps here and $slack ps in $list_path"
      }
      incr listed
    }
    close $in
    if { $listed != [dict size $timing(post_route,$corner)] } {
      fail "$list_path lists $listed hold endpoints, the first route here has [dict size $timing(post_route,$corner)]"
    }
  }

  # Endpoints under the margin before repair, as the stage's repair found
  # them and as bypassing its cells here gives them
  set fidelity {}
  foreach {stage log} {tree 4_1_cts.log global_route 5_1_grt.log} {
    set flow_count [logged_count $log {RSZ-0046\] Found (\d+) endpoints with hold violations}]
    set under [dict create]
    set lowest ""
    foreach corner [dict get $stage_corners $stage] {
      dict for {endpoint path} $timing($stage,$corner) {
        set slack [dict get $path slack]
        if { $slack < [dict get $stage_margins $stage] } {
          dict set under $endpoint 1
        }
        if { $lowest eq "" || $slack < $lowest } {
          set lowest $slack
        }
      }
    }
    lappend fidelity [format "%s %d here against %d in %s (worst %s ps)" \
                        [string tolower [dict get $stage_titles $stage]] [dict size $under] $flow_count $log [ps $lowest]]
  }

  # Route movement margin by path
  set margin_rows {}
  foreach class $path_classes {
    set members 0
    dict for {name cell} $cells {
      if { [dict get $cell class] eq "route_margin" && [dict get $cell path_class] eq $class } {
        incr members
      }
    }
    if { $members > 0 } {
      lappend margin_rows [list [dict get $class_titles $class] $members]
    }
  }

  # Tables
  set worst_route {}
  foreach corner $corners {
    set lowest ""
    dict for {endpoint path} $timing(post_route,$corner) {
      set slack [dict get $path slack]
      if { $lowest eq "" || $slack < $lowest } {
        set lowest $slack
      }
    }
    lappend worst_route "[ps $lowest] ps at [dict get $corner_tags $corner]"
  }
  set endpoint_count [dict size $timing(post_route,fast)]
  set total [dict size $cells]
  set crossing_text [join [lmap {label number} $crossing_fanin { format "%d (%s)" $number $label }] ", "]
  if { $crossing_text eq "" } {
    set crossing_text none
  }
  set unneeded_text [join [lmap {stage lowest} $unneeded {
    format "%s ps (%s)" [ps $lowest] [string tolower [dict get $stage_titles $stage]] }] ", "]
  if { $unneeded_text eq "" } {
    set unneeded_text "no cell"
  }
  set blocks [list "Hold cells by path class\n========================"]
  lappend blocks [paragraph "The final database [file tail $::final_odb] holds $total hold cells: the
    hold buffers of the tree stage and of the global route, and the delay cells of the post-route
    round. A cell belongs to the stage whose database is the first to hold its name, and the count
    of each stage equals the count that its log reports. Each cell is traced forward through the
    hold cells and logic after it to the endpoints that it feeds, and goes with the endpoint whose
    hold slack was worst before its repair, at the corners on which its stage repairs (SS and FF
    for the tree stage and the global route, which time these two in their sessions, and SS, TT
    and FF for the post-route round). The worst hold path into that endpoint, at the corner where
    it was worst, gives the class. $mixed cells feed endpoints of more than one class and are
    counted once, in the class of that endpoint."]
  lappend blocks [paragraph "The clock branch of a register is the clock gate (ICG) whose output
    its clock pin is reached from through clock buffers alone, or the clock port where no gate is
    on that way. A post-route cell whose endpoint read at least $::exit_margin_ps ps at SS, TT and
    FF on the first route is counted as route movement margin, whatever its path: it went in for
    the movement allowance alone. Of the cells on paths from input ports, $outside_port_registers
    end at registers outside the flow's port register list (flow/port_registers.tcl)."]
  lappend blocks [paragraph "Before its repair, a tree-stage cell is timed on the tree stage's
    database with all of that stage's hold cells bypassed, on the placement estimate with clock
    wires on M5, a global-route cell on the global route's database with that stage's hold cells
    bypassed and the block routed again globally, and a post-route cell on the first route with
    its SPEF and the committed SDC read after it. Each corner is timed in an openroad session of
    its own. The first route reads the same hold slack as the flow's own endpoint lists at all
    $endpoint_count endpoints and three corners. The two earlier stages are reconstructions, and
    their endpoints under the margin at SS or FF before repair number [join $fidelity {, }]."]
  lappend blocks [paragraph "No timed hold path crosses between core_clk and fab_clk, since the
    constraints cut hold between them. Cells with a register or port of the other clock in their
    fan-in, on paths that carry no hold check: $crossing_text."]
  lappend blocks [paragraph "The cells are counted by class and by the stage that added them."]
  lappend blocks [rst_table {Class {Tree stage} {Global route} Post-route All} $count_rows]
  lappend blocks [paragraph "The route movement margin cells are counted by the class of their
    path."]
  lappend blocks [rst_table {Class Cells} $margin_rows]
  lappend blocks [paragraph "The worst hold slack (ps) that the cells' endpoints read before
    repair is given at each corner, with the number of cells whose endpoint was under the stage's
    margin at that corner ($::repair_margin_ps ps for the tree stage and the global route,
    $::route_margin_ps ps for the post-route round). TT is not counted for the tree stage and the
    global route, which do not time it. A cell short at no corner read over the margin here
    although its stage's own reading put it under. The highest such reading is $unneeded_text."]
  lappend blocks [rst_table {Stage Class Cells SS TT FF {Short SS} {Short TT} {Short FF} {Short at none}} \
                    $slack_rows]
  lappend blocks [paragraph "The launch-to-capture clock skew (ps) of the cells' paths before
    repair, the capture clock's late arrival less the launch clock's early arrival, is given as
    the median with its extremes. At an input port the launch arrival is that of the reference
    register of the input delay."]
  lappend blocks [rst_table {Stage Class Cells SS TT FF} $skew_rows]
  lappend blocks [paragraph "The same skew less the clock reconvergence credit of each path (ps)
    is what the hold check sees of it."]
  lappend blocks [rst_table {Stage Class Cells SS TT FF} $credit_rows]
  lappend blocks [paragraph "The endpoints of the first route ([file tail $::route_spef]) under
    each hold slack are counted at each corner. A post-route repair to 2 + X ps touches the
    endpoints under 2 + X ps. The worst endpoints read [join $worst_route {, }]."]
  lappend blocks [rst_table {{Under (ps)} {X (ps)} SS TT FF} $distribution_rows]
  lappend blocks [paragraph "The first route's hold slack less the global route's estimate after
    its repair (ps) is given for the endpoints that the global route repaired or that its
    estimate read under $::estimate_window_ps ps, with the median, the value that 90% of the
    endpoints are at or over, and the worst. The class is that of the estimate's worst path into
    the endpoint."]
  lappend blocks [rst_table {Class Corner Endpoints Median {90% at or over} Worst} $estimate_rows]
  set text [join $blocks \n\n]
  set out [open $::report_dir/classification.rst.tmp w]
  puts $out $text
  close $out
  file rename -force $::report_dir/classification.rst.tmp $::report_dir/classification.rst
  set summary [lmap row $count_rows { format "%s %s" [lindex $row 0] [lindex $row end] }]
  puts "HOLD_CELLS PASS $total hold cells classified: [join $summary {, }]"
}

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

file mkdir $report_dir
set timing_steps {}
foreach stage {tree global_route post_route} {
  foreach corner $corners {
    lappend timing_steps ${stage}_$corner
  }
}

switch -regexp -matchvar parts -- $step {
  {^netlist$} {
    run_netlist
    session_summary
  }
  {^(tree|global_route|post_route)_(slow|typical|fast)$} {
    run_timing [lindex $parts 1] [lindex $parts 2]
    session_summary
  }
  {^report$} {
    run_report
  }
  {^$} {
    foreach stage {4_1_cts_tree 4_cts 5_1_grt 5_2_route} {
      stage_database $stage.odb
    }
    set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
    foreach session [concat netlist $timing_steps] {
      set log $report_dir/$session.log
      set ::env(HOLD_CELLS_STEP) $session
      set command [list [info nameofexecutable] -no_init -threads $threads -exit [info script]]
      if { [catch { exec {*}$command >& $log } message] } {
        set last [lindex [split [string trim [exec tail -n 3 $log]] \n] end]
        fail "session $session failed ($log): $last"
      }
      if { [catch { exec grep "^HOLD_CELLS session" $log } summary] } {
        fail "session $session wrote no summary ($log)"
      }
      puts $summary
    }
    run_report
  }
  default {
    fail "HOLD_CELLS_STEP is $step, not netlist, report or a stage and corner"
  }
}
