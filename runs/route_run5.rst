.. ----------------------------------------------------------------------------
.. route_run5.rst
.. Closure run runF
.. ----------------------------------------------------------------------------

=====================================================
Run record: runF, closure without a third route
=====================================================

``runE`` (release 1.0) ended SIGNOFF FAIL (record of ``runE``). Its misses
were read in its sign-off reports and final database, with OpenROAD on
sign-off's parasitics and on its own extraction, and every fix below went
into one run, ``runF``. The figures of ``runE`` are from its own record.

1. Causes found in runE
=======================

1.1 Setup and hold after the second route
-----------------------------------------

OpenROAD's own extraction of ``runE``'s final database (the rules that the
flow uses) gave the same worst slacks as sign-off: -7.00 ps setup at SS and
-2.08 ps hold at FF, with the same endpoints. The misses therefore come
from the post-route stage's fresh route after its repairs, not from a
difference between the flow's and sign-off's parasitics. The hold
endpoints are ``u_packet_fifo.g_entry[6].word`` bits, captured through
``clkbuf_leaf_16_u_packet_fifo.g_entry[6].gated_clk``, whose delay (84.5 ps
at FF) is made by a slow input edge from the upper tree net described
below.

1.2 Clock slew
--------------

Every clock pin over sign-off's 60 ps at TT sat on a net of the tree's upper
levels that the tree builder had spread wide, with the driver's own slew at
14 to 38 ps and the rest made in the wire (TT, sign-off's parasitics):

============================================================ ========= ============ =============
Net driver                                                   Cell      Span (um)    Worst pin
============================================================ ========= ============ =============
``clkbuf_2_1_0_u_packet_fifo.g_entry[4].gated_clk``           BUFx12    99.7 x 17.0  73.6 ps
``clkbuf_3_3__f_u_output_stage.g_main[7].group_clk``          BUFx16f   130.1 x 2.7  68.6 ps
``clkbuf_3_0_0_u_lookup.g_select[0].select_clk``              BUFx8     28.9 x 33.7  67.1 ps
``clkbuf_2_1_0_u_packet_fifo.g_entry[6].gated_clk``           BUFx12    96.8 x 13.8  65.4 ps
``clkbuf_3_5__f_u_packet_fifo.g_input[7].group_clk``          BUFx12    9.5 x 40.8   64.8 ps
``clkbuf_3_1_0_u_lookup.g_select[9].select_clk``              BUFx8     23.7 x 32.4  63.8 ps
``clkbuf_2_1_0_u_packet_fifo.g_entry[9].gated_clk``           BUFx12    95.5 x 18.4  61.9 ps
============================================================ ========= ============ =============

The ``g_entry`` nets drive 14 leaf buffers and one register each. Four of
these drivers were the ones that the post-route stage had upsized, which is
why upsizing did not help. Where the wire makes the slew, TT reads little
below the slow corner: ``g_entry[4].word[248]`` read 73.6 ps at TT and
84.6 ps at SS, so the ratio of 1.27 that the flow's step had assumed from
``runD`` does not hold for these pins.

1.3 Slew and DRC
----------------

Traced in the record of ``runE``: ``scan_mode`` behind one BUFx2 with 21
loads, two placement BUFx10 nets with 114 and 128 loads, and a V1 keep-out
of 15 nm at the supply stacks (21 nm diagonally, against the deck's 30 nm).

2. Fixes in runF
================

================================ ===================================================== ================
Class                            Change                                                Commit
================================ ===================================================== ================
Slew                             ``scan_mode`` buffer tree: a BUFx8 port buffer and    fc948fd
                                 five BUFx4 at cluster centroids
Slew                             fanout limit of 64 for the placement repair           fc948fd
DRC                              V1 keep-out of 22 nm at the supply stacks (31 nm      44ebada
                                 diagonally)
Clock slew                       post-route stage: registers whose clock pin reads     b361110,
                                 over 50 ps at SS after the first route get a BUFx4    aac7cd5
                                 of their own at their centroid (replaces the leaf
                                 upsizing)
Setup, hold                      final stage: the routed and filled design is          b361110,
                                 extracted in a session of its own, setup is mended    79e8b03
                                 by LVT to SLVT swaps and hold by SLVT to LVT swaps
                                 on the data path or LVT to SLVT swaps up the
                                 capture clock path; no wire changes
================================ ===================================================== ================

On ``runE``'s final database the first form of the swap stage (b361110)
took setup from -7.00 to +4.96 ps (two swaps) and hold from -2.08 to
+1.70 ps (three capture leaf buffers to SLVT), and ran in under two minutes
after the extraction. Whether it also removed wires there, as it did on
``runF`` (section 3.1), was not checked. On
``runE``'s first route the clock step placed 11 buffers at a limit of
62 ps, after which no clock pin read over 62 ps at SS (41 had, worst
98.6 ps, with the new nets on the placement estimate).

The clock step's limit went from 62 to 50 ps before the run, once the TT
and SS readings above showed that a wire-made slew reads nearly as high at
TT. On ``runE``'s first route that limit placed 20 buffers (125 pins had
read over 50 ps at SS); the port registers' spread from their mean arrival
at SS went from 38.6 to 38.0 ps on the placement estimate of the new nets.

3. The run
==========

``runF`` was built in a clean clone with an empty ``build/`` and 12 flow
threads throughout. Synthesis to the first detailed route ran on the
sources of 6bceed1 (``make grt`` and then the router stage alone,
``make orfs-do-5_2_route``). The post-route changes of this record
(b361110, aac7cd5, 766a3eb) were then pulled into the clone, which changed
only the scripts of the post-route stage and of the final report, and
``make signoff FLOW_THREADS=12 NUM_CORES=12 SIGNOFF_ARGS=--record`` rebuilt
from the post-route stage on. Every earlier stage found its results up to
date. The sign-off of that attempt did not run (section 3.1); the swap
stage was corrected in 79e8b03, pulled the same way, and ``make signoff``
then rebuilt from the final report stage on.

Synthesis to global routing took 32 minutes, the first detailed route 63,
and the post-route stage 68, almost all of it in the second detailed
route. The figures below are from the flow's own logs.

======================================= ==================== ====================
Stage                                   runE                 runF
======================================= ==================== ====================
Fanout repairs in the placement repair  --                   130 violations, 322
                                                             buffers in 188 nets
``scan_mode`` loads split               --                   21 over 5 buffers
Port registers from the mean, tree      -29.6 to +35.0 ps    -27.5 to +36.9 ps
Setup and hold after the tree           +2.24 ps, -0.86 ps   +6.38 ps, +1.80 ps
Hold buffers after the tree             3,072                2,814
Slew repairs at global routing          30 buffers, 26 nets  165 buffers, 85 nets
Hold buffers added at global routing    501                  364
Global route overflow                   0                    0
Router violations by pass, first route  37,820, 8,311,       37,741, 8,453,
                                        7,549, 423, 16, 3,   7,434, 458, 24, 7,
                                        3, 0                 6, 6, 1 (six passes),
                                                             0
Setup and hold after the first route    -9.31 ps, -20.44 ps  -17.65 ps, -14.93 ps
Clock sink buffers (post-route)         --                   18, for 112 registers
Setup swaps after the first route       2                    1 (-17.65 to +1.68 ps)
Post-route delay cells                  3,466                3,452
Router violations, second route         38,637, 8,585, ...,  38,258, 8,600, 7,757,
                                        0 (eight passes)     420, 12, 7, 6, 6, 0
======================================= ==================== ====================

3.1 The first final stage
-------------------------

In the first attempt the swap stage ended the incremental global route that
it had opened and made its setup swaps with the resizer's
``repair_timing -sequence vt_swap``. Its report read setup -> +6.55 ps but
hold at -8.50 ps on 16 endpoints of ``u_packet_fifo.g_input[7]``, and the
SPEF view check then failed: 11 nets of the netlist were missing from the
SPEF. They were the nets of the cells that the stage had swapped, whose
detailed wires had been removed. The view check stopped ``make signoff``
before the sign-off command.

The hold misses were input paths (``pkt_in_tdata`` to
``g_input[7].group_data``) captured through ``clock_sink_buffer_17``, a
BUFx4 that drives 11 registers with a delay of 37.4 ps at FF: the clock
sink buffers placed on ``g_input[7]``'s leaves clocked those port
registers later than the placement estimate had told the hold repair. With
them the port registers' spread from their mean clock arrival read 51.6 ps
(latest corner) against sign-off's 47.15 ps.

The corrected stage (79e8b03) makes its setup swaps itself, leaves the
incremental route open, stops if any signal net has lost its wires, and
for hold also tries every buffer and clock gate up the capture clock path,
keeping a clock-side swap only where the port registers stay within 44 ps
of their mean or gain. On the same database (own extraction) it gave setup
+6.55 ps with two swaps and hold +1.90 ps with 16, and the port registers'
spread went from 51.6 to 43.4 ps.

4. Sign-off
===========

``make signoff`` ran ``signoff run --record`` (12 jobs) on the final
database and then every own check. With the pending list of ``runE`` it
ended SIGNOFF FAIL with 24 checks passed: slack, clocks and electrical
failed only on their pending rows, under which nothing failed any more,
and drc stayed open on its row. Those three rows were then removed
(c31bf32) and sign-off was run again on the same database (10 jobs, its own
output folder), which wrote ``runs/signoff.csv`` (section 4.1).

================= ============================================ ============================================
Class             runE                                         runF
================= ============================================ ============================================
Router check      0                                            0, passes
LVS               passes                                       passes (no short, open or missing shape)
DRC               16 V1.S.3 in the 88 windows drawn            6 V1.S.3 in the 88 windows drawn, every one
                                                               beside a VSS stack (x 3.88 to 3.98 um past
                                                               a multiple of the 5.86 um strap pitch)
IR drop           VDD 2.69%, VSS 2.57%                         VDD 2.74% (17.2 mV), VSS 2.55% (16.1 mV),
                                                               passes
Port skew         35.3 ps SS, 26.5 ps TT, 25.7 ps FF           35.3 ps SS, 24.7 ps TT, 22.0 ps FF, passes
Setup, SS         -7.0 ps on 2 endpoints                       +6.6 ps, passes
Hold              +14.2 ps SS; -2.1 ps FF on 4 endpoints       +8.0 ps SS, +7.2 ps TT, +1.9 ps FF, passes
Output hold       +22.3 ps at FF                               +21.3 ps at FF, passes
Clock slew, TT    73.6 ps on 31 pins                           53.4 ps, passes
Slew, SS          97 pins over, worst 455 ps                   none over, worst 283 ps, passes
Capacitance       passes                                       17.1 of 23.0 fF at FF, passes
Power             84.8 mW                                      84.8 mW
================= ============================================ ============================================

The own checks that ``make signoff`` ran after the sign-off all passed,
and each damaged-input demonstration failed as it must. ``make signoff``
exited with status 2, for the sign-off's failure on the pending rows alone.

============================== ====================================================
Check                          runF
============================== ====================================================
Port skew (own), SS and FF     35.3 ps and 22.0 ps against 47.2 ps, pass
Track share M6, M7             8.65% and 24.48%, pass
SLVT share                     2.20% (1,468 of 66,674 cells), pass
Shapes on V7 to Pad            none, highest layer M7, pass
Scan shift                     16 of 16 chains in 1,448 cycles, pass; a cut chain
                               fails as it must
Four-state, reset tree         pass; each planted fault fails as it must
Views                          every view check passes (SPEF with 67,908 nets at
                               SS, TT and FF; Liberty clock-to-output 73% at TT
                               and 57% at FF of SS; SDC per mode; no router via)
============================== ====================================================

4.1 Sign-off with the updated pending list
------------------------------------------

``signoff run --record`` on the same database with the pending list of
c31bf32 (10 jobs, 25 minutes) ended SIGNOFF OPEN: 27 checks passed, drc
stayed open on its pending row, and it wrote ``runs/signoff.csv`` (setup
slack 0.00655 ns, hold slack 0.001904 ns, cell area 9,477.39 um2, power
84.8 mW). Every figure of the table above is the same in both sign-off
runs.

The six V1.S.3 marker boxes are 4 to 12 nm wide and 28 to 33 nm tall, at x
3.88 to 3.98 um past a multiple of the strap pitch. Read in the final GDS
after the sign-off, each joins a V1 of a VSS stack's via array
(``VIA_via1_2_544_18_1_2_78_78``) to a V1 drawn inside an
``SDFHx1_ASAP7_75t_L`` cell's own layout, corner to corner. No router cut
is involved, so no router keep-out can remove them: the fix lies in the
placement (no scan flip-flop under a stack column) or in the stacks, and
has not been made.

The flow's own final report agreed with sign-off on timing: its swap stage
read setup +6.55 ps and hold +1.90 ps after the swaps, and sign-off read
+6.55 ps at SS and +1.90 ps at FF.

The final database has 66,674 standard cells (fill, taps and the 14 SRAMs
aside), 6,630 of them hold buffers and delay cells, and 9,477 um2 of
standard-cell area. 1,468 cells are SLVT (2.20%).

5. Not run or not checked
=========================

* ``runF`` was not built by one ``make signoff`` from a clean checkout of a
  single commit: synthesis to the first detailed route ran at 6bceed1, and
  the later stages at 79e8b03, whose changes touch only those stages'
  scripts (section 3). A run from a clean checkout of the last commit has
  not been made.
* The DRC deck ran on 88 of the die's 440 windows, drawn by sign-off; the
  other windows were not checked. The six V1.S.3 markers that remain pair
  stack cuts with cuts inside scan flip-flops (section 4.1); no fix for
  them has run.
* The clock sink buffers are BUFx4 cells, and on ``g_input[7]`` one drives
  11 port registers with 37.4 ps of delay at FF, which the hold repair saw
  only on the placement estimate. The swap stage recovered hold and the
  port registers' spread there; a larger buffer, or leaving port registers
  to the tree, was not tried.
* The swap stage judges the port registers' spread on the latest arrival
  over both corners, not per corner as sign-off does.
* The post-route stage still routes the whole block afresh after its
  repairs; the incremental route of the trial in the record of ``runE``
  was not taken further.
