# ==============================================================================
# port_registers.tcl
# The registers that meet the data ports
# ==============================================================================

# Registers that a data input reaches, or that reach a data output, through
# logic alone, as a dict of instance names. The supply ports are left out,
# since a fan-in search from VSS crashes OpenSTA (signal 11). The chains'
# first and last flip-flops count, since they meet scan_in and scan_out: on
# runD, with them left out, a chain head behind a late clock gate lay
# 65.6 ps from the mean at sign-off.
proc ::port_register_list { } {
  set excluded {^(core_clk|fab_clk|core_rst_n|fab_rst_n|scan_mode|scan_en)$}
  set data_inputs {}
  set data_outputs {}
  foreach port [get_ports *] {
    if { [regexp $excluded [get_name $port]] } {
      continue
    }
    switch [get_property $port direction] {
      input  { lappend data_inputs $port }
      output { lappend data_outputs $port }
    }
  }
  set instances [dict create]
  foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                      [get_fanin -to $data_outputs -startpoints_only -flat]] {
    if { ![$pin is_top_level_port] } {
      dict set instances [get_full_name [$pin instance]] 1
    }
  }
  return $instances
}
