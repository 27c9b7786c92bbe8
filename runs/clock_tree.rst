.. ----------------------------------------------------------------------------
.. clock_tree.rst
.. Clock tree trials on the placed design
.. ----------------------------------------------------------------------------

=====================================
Run record: clock tree and SRAM clock
=====================================

The trials built the tree on the placed database of ``place_run4`` and
stopped before timing repair, so each took about three minutes. Latencies
come from OpenSTA at SS and FF with placement parasitics, the clock wires
estimated on M5, and the functional SDC read after the tree. The port
registers are the 1,363 ``core_clk`` registers that a port reaches or that
reach a port, found from the timing paths, and their offset is taken from
the mean arrival over all 10,829 ``core_clk`` registers, as the port budgets
are.

1. Tree trials
==============

The first trial put each SRAM clock pin on the nearest register leaf. Four
field-map SRAMs joined one leaf of 24 flip-flops, whose net grew to 133 fF
and 135 ps of slew, and the SRAM pins saw 400 ps of slew. The flip-flops on
that leaf lost 90 ps, which showed as a 191 ps setup miss into the
``res_ready`` register:

.. code-block:: text

       24  133.6  135.3   98.8  412.7 ^ clkbuf_leaf_33_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
                  302.9   86.9  499.7 ^ u_extra_match.group_full[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     ...
                               -191.0   slack (VIOLATED)

A buffer for each SRAM on the net above the leaf only moved the problem,
because that net then reached six SRAMs across 186 um. In the adopted form
each SRAM gets a BUFx12 beside its clock pin, fed from the leaf with the
nearest flip-flop. The SRAM is then clocked one buffer after its neighbours,
which helps its read paths and costs hold buffers on its inputs.

The table gives the offsets of the port registers from the mean arrival.

====== =============================== ============= ============= =============
Trial  Leaves and SRAM clock           Mean, SS (ps) Offset, SS    Offset, FF
====== =============================== ============= ============= =============
tree 1 20 sinks in 40 um, SRAM on leaf 344.2         -32.2 / +91.7 -22.9 / +75.9
tree 2 12 sinks in 25 um, same         356.6         -32.4 / +58.8 -27.8 / +38.0
tree 3 12 sinks in 25 um, own buffer   356.5         -32.3 / +35.8 -27.7 / +34.8
====== =============================== ============= ============= =============

Adding ``-balance_levels`` to tree 2 gave the same tree. On ``fab_clk`` the
151 port registers were within -12.4 and +6.8 ps of the mean in every trial.

2. What remains
===============

Over all registers the spread in tree 3 is -79.6 to +86.7 ps at SS. The
tree builder balances the 52 clock-gated branches against the free one by
delay buffers at the root, coarsely, and the packet FIFO's input register
sits 32 ps early. The port registers are within 47 ps (5% of the period) of
the mean at both corners, but 10 of them lie beyond 30 ps at SS. The sign-off
states its bound as 5% of the period or 30 ps, and the routed run's clocks
check decides which holds. These figures are before routing.

3. Functional setup of scan_en
==============================

With the tree built, the flow's repair found 6,444 ``SE`` pins failing setup
by up to 336 ps. The flow leaves ``scan_en`` free in the functional SDC so
that hold repair covers the shift paths, and against 943 ps plus the tree's
latency its 11,000-pin fan-out could not settle. Neither sign-off mode has
that path (capture holds ``scan_en`` at 0, and shift times it at 10 ns), so
the flow's SDC now drops its setup check in the functional mode, and only in
the flow.
