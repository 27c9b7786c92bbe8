.. ----------------------------------------------------------------------------
.. route_run6.rst
.. Closure run runG
.. ----------------------------------------------------------------------------

=====================================================
Run record: runG, end-capped stack cuts, clean build
=====================================================

``runF`` ended SIGNOFF OPEN with 27 checks passed and ``drc`` open on its
pending row: six V1.S.3 markers beside the VSS stacks (record of ``runF``).
This record gives their cause as read in the deck and the cell layouts,
the fix in the grid, a probe of the fix with sign-off's DRC on ``runF``'s
GDS, and ``runG``: one ``make signoff`` from a clean clone of a single
commit, eea0948.

1. Cause of the V1.S.3 markers
==============================

Each of ``runF``'s six markers joins two V1 cuts corner to corner (read in
the final GDS): an outer cut of a VSS stack's V1 pair
(``VIA_via1_2_544_18_1_2_78_78``) and the V1 that ``SDFHx1_ASAP7_75t_L``
draws on its ``SE`` pin, 27 nm above the VSS rail. The cuts stood 4 to
12 nm apart in x, so 28 to 30 nm corner to corner.

The flow's KLayout deck (the one sign-off runs) sets the corner-to-corner
spacing of two V1 cuts by their M2 end-caps: 23 nm when both have one
(V1.S.2), 27 nm when one has (V1.S.4) and 30 nm when neither has
(V1.S.3). It finds an end-cap as M2 that reaches more than 5 nm past the
cut: the ring of M2 around the cut is shrunk by 2.5 nm from each side and
grown back, which removes a ring of exactly 5 nm. pdngen drew the V1 pair
with M2 2 nm past the outer cut edges, and the V2 pad above took it to
5 nm, so the stack's outer cuts had no end-cap in the deck's sense. The
flip-flop's ``SE`` cut has M2 5 nm past it on one side only, so it has none
either, and V1.S.3 asked for 30 nm where 27 nm of height stood between the
two.

The same holds for every cell that draws a V1 27 nm from a rail: in the
L library those are ``SDFHx1``, ``DFFASRHQNx1`` and the ``ICGx*DC`` gates.
By their LEF, no cell of the L, R or SL library draws a V1 closer to a rail.

2. Fix
======

After pdngen, the grid script sets the M2 enclosure of the stacks' V1 via
to 8 nm past the outer cut edges and draws every via of that kind anew
(``flow/floorplan_straps.tcl``, 2ef0ef0). The cuts and their number stay as
they were, so the grid's resistance does not change; only the M2 pad grows
from 100 to 112 nm. With the end-cap the pair falls under V1.S.4, whose
27 nm the 27 nm of height already meets, wherever the flip-flop stands.
On ``runF``'s tapcell database the script redrew 17,888 vias.

3. Probe on runF
================

The via cell's M2 in ``runF``'s final GDS was widened to the same 112 nm
(a copy of the GDS, with ``klayout``; the router's wires stayed as they
were), and sign-off's ``drc`` check alone was run on it:

========== ============================================== =================
Draw       Result                                         Run
========== ============================================== =================
default    no marker left under the drc row; sign-off     --only drc, -j 6
           asked for the row to be removed
seed 2     passes, 88 other windows                       --only drc, -j 3
seed 3     passes, 88 other windows                       --only drc, -j 3
========== ============================================== =================

The probe leaves the routing as ``runF``'s router made it for the narrower
pad, so it does not show what the router does beside the wider pad; the
full run does. The pending list was emptied after the default draw
(eea0948), so that ``runG``'s sign-off is judged with no open row.

4. The run
==========

``runG`` is one ``make signoff FLOW_THREADS=12 NUM_CORES=12
SIGNOFF_ARGS=--record`` in a clean clone of eea0948 on an empty ``build/``:
synthesis to GDS, the views and their checks, the sign-off command and then
every own check. It took 3 h 37 min (07:48 to 11:25 UTC). The flow's own
log times: synthesis to global routing 27 minutes, the first detailed
route 65, the post-route stage 74 (almost all of it the second detailed
route), the final report stage with the swaps 6. The figures below are
from the flow's logs.

Up to global routing every figure equals ``runF``'s, as the sources of
those stages did not change and the thread count was the same: 165 slew
buffers and 364 hold buffers at global routing, no overflow, setup +6.38 ps
and hold +1.80 ps after the tree.

======================================= ======================== ========================
Stage                                   runF                     runG
======================================= ======================== ========================
Router violations by pass, first route  37,741, 8,453, 7,434,    37,835, 8,812, 7,455,
                                        458, 24, 7, 6, 6, 1      420, 23, 3, 3, 0
                                        (six passes), 0
Setup swaps after the first route       1 (-17.65 to +1.68 ps)   2 (-17.46 to +8.51 ps)
Clock sink buffers (post-route)         18, for 112 registers    18, for 112 registers
Post-route delay cells                  3,452                    3,475 (one hold miss left,
                                                                 39.7 ps of setup slack)
Router violations, second route         38,258, 8,600, 7,757,    38,284, 8,940, 7,779,
                                        420, 12, 7, 6, 6, 0      391, 18, 5, 5, 1, 1, 1,
                                                                 1, 0
Final stage, setup                      +1.03 to +6.55 ps,       -2.40 to +9.11 ps,
                                        2 swaps                  1 swap
Final stage, hold                       -8.50 to +1.90 ps,       -9.69 to +0.83 ps,
                                        16 swaps                 18 swaps
Port registers, final stage             51.6 to 43.4 ps          51.4 to 43.3 ps
======================================= ======================== ========================

The final stage's figures are from the flow's own extraction, read with
the latest and earliest arrival over both corners. For hold, sign-off read
+0.07 ps at FF where the stage read +0.83 ps on the same endpoint
(``u_packet_fifo.g_input[7].g_last.group_last`` from ``pkt_in_tlast``). On
``runF`` the two agreed to the hundredth of a ps; the cause of the
difference on ``runG`` was not looked for.

5. Sign-off
===========

``make signoff`` ran ``signoff run --record`` (12 jobs) on the final
database with an empty pending list and ended **SIGNOFF PASS**: 28 checks
passed, and lock, frozen, antenna, rebuilt, levels and record had nothing
to judge (lock: the clean clone has no locked copy beside it to compare
with). It wrote ``runs/signoff.csv``. ``make signoff`` exited with status 0.

================= ============================================ ============================================
Class             runF                                         runG
================= ============================================ ============================================
Router check      0                                            0, passes
LVS               passes                                       passes (no short, open or missing shape)
DRC               6 V1.S.3 in the 88 windows drawn             0 in the 88 windows drawn, passes
IR drop           VDD 2.74% (17.2 mV), VSS 2.55% (16.1 mV)     VDD 2.74% (17.2 mV), VSS 2.55% (16.0 mV),
                                                               passes
Port skew         35.3 ps SS, 24.7 ps TT, 22.0 ps FF           35.8 ps SS, 25.4 ps TT, 22.5 ps FF, passes
Setup, SS         +6.6 ps                                      +9.1 ps, passes
Hold              +8.0 ps SS, +7.2 ps TT, +1.9 ps FF           +3.3 ps SS, +5.6 ps TT, +0.07 ps FF, passes
Output hold       +21.3 ps at FF                               +21.9 ps at FF, passes
Clock slew, TT    53.4 ps                                      52.2 ps, passes
Slew, SS          none over, worst 283 ps                      none over, worst 281 ps, passes
Capacitance       17.1 of 23.0 fF at FF                        17.4 of 23.0 fF at FF, passes
Power             84.8 mW                                      84.8 mW
================= ============================================ ============================================

The hold slack at FF, +0.066 ps, is the thinnest margin of the run: the
input path ``pkt_in_tlast`` to ``u_packet_fifo.g_input[7].g_last.group_last``
is captured by the port registers' clock, which the swap stage may move
only while the port registers stay within 44 ps of their mean. It passes,
with no margin to speak of.

Own checks, all run by ``make signoff`` after the sign-off command on the
same database, each passing, and each damaged-input demonstration failing
as it must; ``make views-check-demo`` was run after it:

============================== ====================================================
Check                          runG
============================== ====================================================
Port skew (own), SS and FF     35.8 ps and 22.5 ps against 47.2 ps, pass
Track share M6, M7             8.65% and 24.48%, pass
SLVT share                     2.20% (1,469 of 66,697 cells), pass
Shapes on V7 to Pad            none, highest layer M7, pass
Scan shift                     16 of 16 chains in 1,448 cycles, pass; a cut chain
                               fails as it must
Four-state, reset tree         pass; their planted faults fail as they must
Views                          every view check passes (SPEF 67,931 nets);
                               each fails on its damaged copy
                               (``make views-check-demo``)
============================== ====================================================

The final database has 66,697 standard cells (fill, taps and the 14 SRAMs
aside), 6,653 of them hold buffers and delay cells, and 9,478.7 um2 of
standard-cell area (sign-off's figure).

6. Not run or not checked
=========================

* The DRC deck ran on 88 of the die's 440 windows, drawn by sign-off; the
  other windows of ``runG`` were not checked. The probe of section 3 ran two
  other draws on ``runF``'s routing with the wider pads, not on ``runG``'s.
* Why the swap stage's hold figure (+0.83 ps) and sign-off's (+0.07 ps)
  differ on ``runG`` was not looked into.
* ``signoff run --release`` was not run on ``runG``.
