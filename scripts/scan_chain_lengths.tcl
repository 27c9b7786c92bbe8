# ==============================================================================
# scan_chain_lengths.tcl
# Scan chain lengths and gate netlist of a database
# ==============================================================================
#
# openroad -exit with DATABASE and OUT_DIR set, and BREAK_CHAIN to cut one
# chain. Writes lengths.txt (chain, flip-flops, inversions) and ruse_ish.v.

set out $::env(OUT_DIR)
file mkdir $out

read_db $::env(DATABASE)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

# Repair can leave buffers, HB delay cells or inverters between stages, so
# the next SI pin is looked for through them and each inverter is counted.
proc next_stages { net } {
  set found {}
  set pending [list [list $net 0]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if { $pin eq "SI" } {
        lappend found [list $inst $inversions]
      } elseif { [regexp {^(BUF|INV|HB)} $master kind] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend pending [list $output [expr {$inversions + ($kind eq "INV")}]]
        }
      }
    }
  }
  return $found
}

proc reaches_port { net name } {
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq $name } {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}

set lengths {}
set chained 0
for { set chain 0 } { $chain < 16 } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set inversions 0
  while { 1 } {
    set stages [next_stages $net]
    if { [llength $stages] != 1 } {
      break
    }
    lassign [lindex $stages 0] inst extra
    lappend flops $inst
    incr inversions [expr {$extra + 1}]
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" || [llength $flops] > $scan_flops } {
      break
    }
  }
  if { $net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"] } {
    utl::error FLW 896 "Scan chain $chain is open after [llength $flops] flip-flops."
  }
  lappend lengths [list $chain [llength $flops] $inversions]
  incr chained [llength $flops]
  set chain_flops($chain) $flops
  puts [format "Scan chain %2d: %4d flip-flops, %4d inversions" $chain [llength $flops] $inversions]
}
if { $chained != $scan_flops } {
  utl::error FLW 895 "$chained of $scan_flops scan flip-flops are on the chains."
}

set file [open $out/lengths.txt w]
foreach entry $lengths {
  puts $file $entry
}
close $file

# ------------------------------------------------------------------------------
# Chain cut
# ------------------------------------------------------------------------------

# The lengths above stay those of the intact chain, so the shift simulation
# of the cut copy must fail on that chain.
if { [info exists ::env(BREAK_CHAIN)] && $::env(BREAK_CHAIN) ne "" } {
  set flops $chain_flops($::env(BREAK_CHAIN))
  set victim [lindex $flops [expr {[llength $flops] / 2}]]
  [$victim findITerm SI] disconnect
  puts "Scan chain $::env(BREAK_CHAIN) cut at [$victim getName]/SI"
  write_db $out/chain_cut.odb
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

write_verilog $out/ruse_ish.v
