.. ----------------------------------------------------------------------------
.. route_run2.rst
.. Second pass through the tree and routing
.. ----------------------------------------------------------------------------

==========================================
Run record: runA, runB and runC, to layout
==========================================

Three runs followed ``route_run1`` on the same outline, each from synthesis
with the thread count pinned. ``runA`` (sources of 66ee1dd, 8 threads) was
used for the port register trials on its tree. ``runB`` (159b092, 10 threads)
stopped in the tree stage on a setup miss that its own RTL change had caused.
``runC`` (sources of 7ddbee5 with the scan trace of the next commit, 10
threads to global routing and 14 after) is the run of record.

1. Port registers against the mean arrival
==========================================

On ``runA``'s tree the port skew check (placement parasitics, one corner a
session) read:

.. code-block:: text

   core_clk     10829        364.8      1363     306.2     439.3      74.5      47.2
            farthest from the mean: u_lookup.meta_e0[158]$_DFF_P_/CLK
   PORT_SKEW FAIL treeA.odb, slow: port registers off the mean by core_clk 74.5 ps (limit 47.2 ps)

A trace of each port register's clock path showed three groups, each behind
one clock gate. The metadata input registers sat behind
``u_lookup.u_meta_gate_e0`` and five of the tree builder's delay buffers
(+28 to +74 ps), the packet input registers behind
``u_packet_fifo.u_input_gate`` with none (-59 to +16 ps), and the output
register behind ``u_output_stage.u_main_gate`` (-13 to +67 ps). The
ungated registers are balanced against the gated branches by a chain of 48
delay buffers at the root of their own tree.

Three ways of pulling them in were tried on a copy of the tree:

============================================= ===================== ==========================================
Trial                                         core_clk, SS (ps)     Outcome
============================================= ===================== ==========================================
Tree as built                                 -58.6 to +74.5
Take out the delay buffer above the latest    -57.3 to +75.8        the buffer fed 10,000 registers, so its
register                                                            loads slowed the net above it
Move each leaf up or behind a buffer          -30.9 to +453.6       diverged: a leaf taken up the tree drives
                                                                    its registers over a longer wire
Move each group's clock gate, never back      -42.4 to +37.7        kept (``flow/cts_port_skew.tcl``)
============================================= ===================== ==========================================

In ``runC`` the same script made three moves and ended at -60.2 to +54.8 ps
in the flow's own session. The packet input and output groups each span
about 100 ps within their gated branch, so no move of the gate can bring
both ends inside 47.2 ps. On ``runC``'s global route database the port skew
check reads 59.0 ps at SS and 49.4 ps at FF, against 73.7 and 54.0 ps in
``route_run1``. The miss stays listed.

2. Packet FIFO leading-run mask
===============================

``route_run1`` failed setup by 43.8 ps after the tree, all on the path from
``input_keep`` through the 64-lane leading-run chain into ten FIFO entries.
``runB`` moved the whole chain ahead of the input register, and its tree
stage then failed by 155 ps on the new input path:

.. code-block:: text

   final | 6 | 96 | 19 | 0 | 11 | +0.0% | -155.235 | -4514.7 | -1708.9 | 20 | u_packet_fifo.input_bytes\[63\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The chain starts from the port's 380 ps budget and its lanes span the strip.
The RTL now splits it: each group of eight lanes forms its own run beside
its pins ahead of the register, and the eight groups are joined after it.
``runC`` met setup after the tree.

3. Tree stage of runC
=====================

The table compares the tree stage with that of ``route_run1``. Figures are
the stage's own reports with placement parasitics, setup at SS and hold at
FF.

=================================== ===================== ======================
Figure                              route_run1            runC
=================================== ===================== ======================
Setup WNS after repair              -43.8 ps              +3.7 ps
Setup TNS after repair              -2,870 ps             0
Hold endpoints before repair        9,792                 8,158
Hold buffers inserted               12,806                10,838
Hold WNS after repair               -38.3 ps              -8.6 ps
Port registers from the mean (SS)   73.7 ps               59.0 ps (own check)
=================================== ===================== ======================

Hold repair may now use the HB1 and HB2 delay cells, and its margin went
from 10 to 5 ps. The count of hold buffers fell by 15%, less than hoped,
because most of the hold endpoints are scan ``SI`` pins whose chain
neighbours sit on different gated branches. Ordering the chains by branch
is not done yet.

4. Global routing
=================

Clock nets may now use M4 to M7, and the global router holds back 0.45 of
M2 and 0.35 of M3 (0.25 elsewhere). Global routing ended with no overflow
after two minutes, against 25 minutes of extra iterations in ``route_run1``:

.. code-block:: text

   M2              667960        236634           35.43%             0 /  0 /  0
   M3              765124        279256           36.50%             0 /  0 /  0
   M4              828693        241592           29.15%             0 /  0 /  0
   M5              776772        140514           18.09%             0 /  0 /  0
   M6              719625        150579           20.92%             0 /  0 /  0
   M7              592028         27862            4.71%             0 /  0 /  0
   Total          4350202       1076437           24.74%             0 /  0 /  0

On that database the own checks gave M6 12.55% and M7 24.33% of their
tracks, and SLVT 2.37% of the cells, all passing. The scan shift simulation
first failed there, because the chain trace did not follow the new HB
cells. With that fixed, all 16 chains passed (1,444 cycles).

5. Detailed routing
===================

The first routing of ``runC`` was set for 30 passes. Its first three passes
left 43,824, 10,885 and 10,078 violations at 12 to 13 minutes a pass, and
it was stopped. The first pass's violations were on M2 and M3 as in
``route_run1`` (eolKeepOut 9,864 on M2, corner spacing 6,179 and shorts
4,712 on M3), but there were 22% fewer of them and the pass took 13 minutes
instead of 36. The router was then run again from the global route
database with four passes and no antenna repair after it, since each round
of that repair reruns the passes over the block. The fourth pass cut the
count from 10,078 to 196:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 196.
   Viol/Layer          M2     M3     M4
   Corner Spacing       0      5      1
   Metal Spacing        0     77      0
   Recheck             10      7      2
   Short                2     79      0
   eolKeepOut          12      1      0

Fill, the final report and the GDS followed without the post-route repair
stage. On the final database the own checks gave M6 12.55% and M7 24.33% of
their tracks, SLVT 2.37% of the cells, no shape above M7 in the GDS, and
the scan shift simulation passed all 16 chains (it fails as it must with one
chain cut). The port skew check failed at SS with 67.6 ps and passed at FF
with 46.7 ps.

6. Sign-off
===========

One full ``signoff run`` (``-j 10 --record``) ran on the final database and
GDS in 23 minutes and ended ``SIGNOFF FAIL``. It passed lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, crossings, macros, placement,
grid, corners, constrained, goals and faults. The failed items were:

.. code-block:: text

   structure:unread_input  ahb_htrans[0]
   routing:shorts          79 shorts, most between M3 signal wires and the M3 rails
   drc:rule/V1.S.3         107 markers; drc:rule/M3.S.6 1 marker (88 of 440 windows)
   lvs:shorts              3 shorts: VDD to VSS to _005559_ to _007127_, and two signal pairs
   power:run, ir:run       error: instance scan_out\[8\]_buffer:Y not found in the parasitics
   parasitics:SS/TT/FF     64 of 71066 loaded nets without parasitics, the scan port buffers' nets among them
   slack:setup/func/SS     -56.7 ps, u_lookup.u_field_map[0].u_macro/rd_out[19] to u_lookup.u_bridge.ack_payload_core[19]; 23 endpoints
   slack:hold/func/FF      -75.6 ps, scan_in[1] to u_packet_fifo.input_data[135]/SI; 289 endpoints (34 at SS)
   slack:output_hold/FF    -1.1 ps on 8 of 638 pkt_out_tdata ports
   clocks:port_skew SS/TT  67.6 ps and 54.2 ps (limit 47.15 ps), output stage registers early
   clocks:slew TT          155 ps on 106 clock pins (limit 60 ps), u_lookup.meta_e3 leaves
   electrical:slew         122 pins over 320 ps at SS
   sdc:input_delay/func    scan_in[15] budget 0.471 ns at FF against 0.4715 ns

Three of these had causes outside the layout. The scan port buffers were
named after the port bit (``scan_out[8]_buffer``), which the netlist and
SPEF wrote escaped and then could not find again. That emptied the
parasitics of their 64 nets, made the scan input paths look short to hold,
and stopped power and IR. ``flow/cts_prepare.tcl`` now names them without
brackets, and ``flow/eco/rename_port_buffers.tcl`` renamed the 32 buffers
in ``runC``'s final database without touching any shape. ``ahb_htrans[0]``
is unread by design and is now listed under ``[[allow]]`` with its reason.
The budget of chain 15's scan ports is counted from the fab_clk register
nearest the mean at SS, which lies 0.5 ps off the mean at FF, so it is now
rounded up by 1 ps.

After the rename, ``signoff run --only
structure,power,ir,parasitics,slack,electrical,clocks,sdc`` on the same
database gave:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  power        4 of 4 items passed       (power_mw=84.822)
   PASS  sdc          21 of 21 items passed
   FAIL  clocks       12 of 16 items passed     (port skew and clock slew as in the full run)
   FAIL  electrical   7 of 13 items passed      (123 pins over the slew limit at SS)
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 3.4498 % (at most 3), 21.7 mV at u_lookup.u_profile_map.u_macro (185.811, 22.944)
   FAIL  slack        33 of 42 items passed
           fail setup/func/SS: -0.056685 ns ... 23 of 22998 endpoints miss
           fail hold/func/FF: -0.039637 ns (at least 0), u_lookup.meta_e2[95]$_DFF_P_/QN to u_lookup.meta_e3[95]$_DFF_P_/D; 277 of 22996 endpoints miss

The remaining hold misses sit mostly on the metadata delay line, whose
stages hang on separate gated branches. The setup miss is the SRAM read
data of the westmost field-map macro travelling to the bridge's reply
register in the middle of the strip; it rests on the SRAM's typical-only
view. Neither was repaired after routing: the repair stage
(``ROUTE_ECO=1``) is written and has run on a placed trial database, but not
on a routed one.

7. Not run or not checked
=========================

The post-route repair stage did not run on ``runC``. The router was stopped
after four passes, not run to convergence. The scan chains are still
stitched by location, not by clock branch. ``make views`` wrote the GDS,
LEF, netlist, SPEF, Liberty per corner and SDC of ``runC`` before the
rename, and its own netlist check then failed, because the 32 bracketed
buffer names did not match between the written netlist and the database.
The views were not written again after the rename: with the SDC changed,
make would have restarted the run from synthesis.
