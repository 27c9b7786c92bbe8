# ------------------------------------------------------------------------------
# ruse_ish.toml
# Sign-off configuration of the Ruse-ISH block
# ------------------------------------------------------------------------------

include = "signoff/ruse_ish.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/ruse_ish/results/asap7/ruse_ish/base/1_2_yosys.v"
odb   = "build/ruse_ish/results/asap7/ruse_ish/base/6_final.odb"
gds   = "build/ruse_ish/results/asap7/ruse_ish/base/6_final.gds"

# ------------------------------------------------------------------------------
# Seven-layer platform, made by flow/platform/make_platform.tcl
# ------------------------------------------------------------------------------

[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["build/platform/asap7_m7/gds/asap7sc7p5t_28_R_220121a.gds",
       "build/platform/asap7_m7/gds/asap7sc7p5t_28_L_220121a.gds",
       "build/platform/asap7_m7/gds/asap7sc7p5t_28_SL_220121a.gds"]

# ------------------------------------------------------------------------------
# Port budgets, drivers and loads beyond the specification's
# ------------------------------------------------------------------------------

# fab_rst_n is an AHB input (HRESETn), released on fab_clk
[[timing.port]]
name     = "fab_rst_n"
modes    = ["func"]
input_ns = [0.0, 1.25]

# Scan ports get half a functional core_clk cycle in capture
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4715]
output_ns = [0.0, 0.4715]

# Shift at 10 ns gives every port 40% of the cycle
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name   = "*_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis; scan_en holds them in capture"

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "a transfer is NONSEQ or SEQ whenever HTRANS[1] is set, and the slave treats both alike, so HTRANS[0] has no use"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/ruse_ish_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ruse_ish_shift.sdc"]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# Only the first two stages of each reset synchronizer take the raw reset.
# The third and fourth stages sample the second on the same clock, so they
# are no crossing, and every synchronous reset comes from the fourth. The
# shift mode only shifts the chains and is not searched.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage_first", "u_core_reset.stage_second",
          "u_core_reset_fab.stage_first", "u_core_reset_fab.stage_second"]
modes  = ["func"]
reason = "core_rst_n asserts asynchronously into a two-flop reset synchronizer in each clock domain, and two more flip-flops sample its output before any synchronous reset"

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n"]
to     = ["u_fab_reset_core.stage_first", "u_fab_reset_core.stage_second"]
modes  = ["func"]
reason = "fab_rst_n asserts asynchronously into a two-flop reset synchronizer on core_clk, and two more flip-flops sample its output before it clears the bridge"

# Table request and reply toggles. The handshake clear comes from the fourth
# stages of the reset synchronizers and the bridge's own reset hold counter.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_table_port.req_toggle_fab"]
gated_by = ["u_lookup.u_bridge.reset_hold", "u_fab_reset_core.stage_fourth", "u_core_reset.stage_fourth"]
reason   = "request toggle into core_clk through u_lookup.u_bridge.u_request_sync"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_lookup.u_bridge.ack_toggle_core"]
gated_by = ["u_core_reset_fab.stage_fourth"]
reason   = "reply toggle into fab_clk through u_table_port.u_ack_sync"

# Request payload and reply data are held from before their toggle moves
# until the other side has taken them.
[[crossing]]
scheme = "qualified"
from   = ["u_table_port.payload_write", "u_table_port.payload_word", "u_table_port.payload_table",
          "u_table_port.payload_macro", "u_table_port.payload_index", "u_table_port.payload_data"]
reason = "request payload, loaded into the bridge when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_lookup.u_bridge.ack_payload_core"]
reason = "reply data, loaded into read_data when the synchronized reply toggle changes"

# ------------------------------------------------------------------------------
# Own checks, each failing on a planted fault
# ------------------------------------------------------------------------------

[[fault]]
patch   = "tests/faults/fourstate_count_without_reset.patch"
command = "make fourstate"
says    = "FOURSTATE FAIL"

[[fault]]
patch   = "tests/faults/reset_tree_async_reset.patch"
command = "make check-reset-tree"
says    = "RESET_TREE FAIL"
