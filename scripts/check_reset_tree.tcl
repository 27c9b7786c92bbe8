# ==============================================================================
# check_reset_tree.tcl
# Fan-out of the asynchronously reset flip-flops, in Yosys
# ==============================================================================

set out $::env(RESET_TREE_OUT)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach lib $::env(RESET_TREE_LIBS) {
    yosys read_liberty -lib $lib
}
yosys read_slang -G HEADER_COLUMNS=96 --top ruse_ish {*}$::env(RESET_TREE_RTL)
yosys hierarchy -check -top ruse_ish
yosys proc
yosys flatten
yosys memory_map
yosys opt_clean

# The trace runs on one-bit gates and one-bit nets, so that a bus carries only
# the bits that the reset really drives. proc leaves enables and synchronous
# resets as logic in front of D, so D mostly stands for all three. E, and R of
# the synchronous-reset types, are traced as well in case the reader maps them.
yosys techmap
yosys opt_clean
yosys splitnets -ports

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------

set kit_cells {t:ICGx1_ASAP7_75t_L t:fakeram_256x64 t:fakeram7_256x32 %u %u}

# Any other type would be traced without knowing its pins
yosys select -write $out/unknown_cells.txt {*}{t:* t:$_* %d} {*}$kit_cells %d

yosys select -set flops {*}{t:$_*FF* t:$_DLATCH* t:$_SR_* %u %u}
yosys select -set sync_reset_flops {*}{t:$_SDFF* t:$_SDFFE* t:$_SDFFCE* %u %u}
yosys select -set async_flops {*}{t:$_DFF_???_ t:$_DFFE_????_ t:$_ALDFF_* t:$_ALDFFE_* t:$_DFFSR_* t:$_DFFSRE_*} \
    {*}{t:$_DLATCH_???_ t:$_DLATCHSR_* t:$_SR_* %u %u %u %u %u %u %u %u}
yosys select -set stages w:*reset*stage_*

yosys select -write $out/async.txt {*}{@async_flops %co1:+[Q] @async_flops %d}

# ------------------------------------------------------------------------------
# Fan-out of each asynchronous output
# ------------------------------------------------------------------------------

# The cone stops at flip-flop outputs, gated clocks and SRAM read data, so it
# holds only combinational paths from the source.
file mkdir $out/sources
set handle [open $out/async.txt]
set sources [split [string trim [read $handle]] "\n"]
close $handle

set index 0
foreach source $sources {
    set prefix $out/sources/$index
    set handle [open $prefix.start.txt w]
    puts $handle $source
    close $handle

    yosys select -read $prefix.start.txt
    yosys select -set cone {*}{% %co*:-[Q,GCLK,rd_out]}

    yosys select -set hit {*}{@cone w:* %i %co1:+[D,E,C] @flops %i} \
        {*}{@cone w:* %i %co1:+[R] @sync_reset_flops %i %u}
    yosys select -write $prefix.flops.txt {*}{@hit %co1:+[Q] @hit %d @stages %d}
    yosys select -write $prefix.cells.txt @cone {*}$kit_cells %i
    yosys select -write $prefix.ports.txt {*}{@cone o:* %i}
    incr index
}
yosys select -clear
