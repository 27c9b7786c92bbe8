# ==============================================================================
# ruse_ish_func.sdc
# Functional mode constraints (ps, fF)
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period 943
set fab_period  2500

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk  -period $fab_period  [get_ports fab_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks fab_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_mode is tied low on the chip outside test, which selects the reset
# synchronizers and enables the SRAMs.
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk fab_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty is a typical view only, so its delays get 10% on top of
# the 5% of every other cell.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.85 -cell_delay $sram_cells
set_timing_derate -late  1.15 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Packet input and forwarding result (core_clk)
# ------------------------------------------------------------------------------

set core_in [get_ports -filter "direction == input" {pkt_in_* res_* pkt_out_tready}]
set_input_delay -max 380 {*}[at_mean_arrival core_clk] $core_in
set_input_delay -min 0   {*}[at_mean_arrival core_clk] $core_in

set core_out [get_ports -filter "direction == output" {pkt_in_* res_* pkt_out_*}]
set_output_delay -max 420 {*}[at_mean_arrival core_clk] $core_out
set_output_delay -min 0   {*}[at_mean_arrival core_clk] $core_out

# ------------------------------------------------------------------------------
# AHB-Lite table port (fab_clk)
# ------------------------------------------------------------------------------

# fab_rst_n is released synchronously to fab_clk, as HRESETn is, so it is
# timed like the other AHB inputs.
set ahb_in [get_ports -filter "direction == input" {ahb_* fab_rst_n}]
set_input_delay -max 1250 {*}[at_mean_arrival fab_clk] $ahb_in
set_input_delay -min 0    {*}[at_mean_arrival fab_clk] $ahb_in

set ahb_out [get_ports -filter "direction == output" ahb_*]
set_output_delay -max 1250 {*}[at_mean_arrival fab_clk] $ahb_out
set_output_delay -min 0    {*}[at_mean_arrival fab_clk] $ahb_out

# The response gate forces a zero-wait OKAY only while fab_rst_n is low.
# fab_rst_n falls asynchronously, and at its synchronous rise the reset has
# already loaded the same values into the response registers, so no timed
# transition passes the gate (the fab_reset run checks both around release).
set_false_path -from [get_ports fab_rst_n] -to [get_ports {ahb_hreadyout ahb_hresp}]

# ------------------------------------------------------------------------------
# Scan ports in functional mode
# ------------------------------------------------------------------------------

# Sign-off times capture with scan_en low. The flow leaves it free, so that
# its hold repair covers the shift paths as well.
if { [info exists ::env(SIGNOFF_MODE)] } {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # In the flow only, scan_en has no setup check in this mode. It is held
  # at 0 in capture and changes only in shift, which the shift mode times at
  # 10 ns. Timed here against 943 ps and the tree's latency, it asked repair
  # to rebuild its 11,000-pin fan-out for a cycle that no mode has.
  set_false_path -setup -from [get_ports scan_en]
}

# The scan ports get half a functional cycle outside the block. Chain 15
# holds the fab_clk flip-flops, so its ports count on fab_clk.
set core_chain_in  {}
set core_chain_out {}
for { set chain 0 } { $chain < 15 } { incr chain } {
  lappend core_chain_in  "scan_in\[$chain\]"
  lappend core_chain_out "scan_out\[$chain\]"
}
set scan_in_ports [get_ports [concat scan_en $core_chain_in]]
set_input_delay -max [expr {$core_period / 2.0}] {*}[at_mean_arrival core_clk] $scan_in_ports
set_input_delay -min 0 {*}[at_mean_arrival core_clk] $scan_in_ports
# Chain 15's registers are few, and the one nearest the mean arrival at the
# slow corner lies 0.5 ps early at the fast one, so its budget is rounded up.
set_input_delay -max [expr {$core_period / 2.0 + 1}] {*}[at_mean_arrival fab_clk] [get_ports {scan_in[15]}]
set_input_delay -min 0 {*}[at_mean_arrival fab_clk] [get_ports {scan_in[15]}]

set scan_out_ports [get_ports $core_chain_out]
set_output_delay -max [expr {$core_period / 2.0}] {*}[at_mean_arrival core_clk] $scan_out_ports
set_output_delay -min 0 {*}[at_mean_arrival core_clk] $scan_out_ports
set_output_delay -max [expr {$core_period / 2.0 + 1}] {*}[at_mean_arrival fab_clk] [get_ports {scan_out[15]}]
set_output_delay -min 0 {*}[at_mean_arrival fab_clk] [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
# Reset inputs
# ------------------------------------------------------------------------------

set_input_delay 0 {*}[at_mean_arrival core_clk] [get_ports core_rst_n]
# core_rst_n is asynchronous. It ends at the clear pins of the first two
# synchronizer stages in both domains, and through their clear arcs at the
# third stages and the gates of pkt_in_tready, res_ready and pkt_out_tvalid.
# One period bounds these paths in place of a clocked budget, so the ports
# close and the third stages see the fall within a cycle of the pin. No
# functional register is on them. The synchronous resets start at the fourth
# stages, which are timed as ordinary core_clk and fab_clk registers.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Both edges of core_rst_n are asynchronous, so neither clock has a hold or
# removal relation to it. A first stage that releases metastable is resolved
# by the second.
set_false_path -hold -from [get_ports core_rst_n]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# Table requests cross as held data with a toggle that two flip-flops
# synchronize. One core_clk period bounds each crossing path.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# The synchronizer, not the hold check, protects the receiving register.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# fab_rst_n arrives late in its fab_clk cycle and enters the core through a
# reset synchronizer, so its crossing bound counts from its AHB budget.
set_max_delay [expr {1250 + $core_period}] -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_clocks core_clk]

# Replies and the core reset state cross back the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The synchronizer, not the hold check, protects the receiving register.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
