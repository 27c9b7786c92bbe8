.. ----------------------------------------------------------------------------
.. route_run4.rst
.. Closure run from a clean checkout
.. ----------------------------------------------------------------------------

=====================================================
Run record: runE, closure from a clean checkout
=====================================================

``runD`` ended SIGNOFF FAIL (closure record of ``runD``). Its misses were
read in its sign-off reports and final database, and every fix below went
into one run, ``runE``. ``runE`` is one ``make signoff`` from a clean clone
of a11b3d3 with an empty ``build/``, 14 flow threads and 12 sign-off jobs
(``make signoff FLOW_THREADS=14 NUM_CORES=12 SIGNOFF_ARGS=--record``). The
figures of ``runD`` are from its own record.

1. Causes found in runD
=======================

1.1 Routing, DRC and LVS
------------------------

Traced in the closure record of ``runD``: the post-route stage's closing
extraction dropped the router's patch shapes, and the copied stacks of the
second VSS straps lacked their M5 and M6 patches. Both were fixed in
09a0078, which ``runE`` is the first run to include.

1.2 Port skew
-------------

The four registers over the limit at SS were ``u_lookup.g_select[8].select_e4``
bits. The sign-off timing facts name ``scan_in[10]`` as the driver of one of
their SI pins: they were the first flip-flops of scan chains, which sign-off
counts as port registers, while the flow's port register list and the
project's own check left the scan ports out. With the scan ports counted,
the own check on ``runD``'s final database reads 1,376 port registers and
65.6 ps at SS, the same as sign-off, where it read 37.4 ps before.

1.3 Slew
--------

Grouped by net, sign-off's slew misses at SS were 223 loads of seven leaf
nets, each driven by a BUFx10 that the placement repair had inserted (65
to 132 loads, up to 389 ps at SS and 408 ps at FF), and 19 loads of
``scan_mode``. ``net14160`` had 132 loads, 68.7 to 94.1 fF of pin and 13.2 fF
of wire capacitance. The flow's repairs, which aim at the 320 ps of the
Liberty limit, had passed them. ``scan_mode`` drove its loads from the port,
which no repair rebuffers, because the floorplan's port buffering skips an
input under case analysis.

1.4 Clock slew
--------------

The three pins over 60 ps at TT were sinks of
``clkbuf_2_1_0_u_packet_fifo.g_entry[4].gated_clk``, a BUFx8 with 15
flip-flops. On the final database with sign-off's parasitics the worst sink
read 79.1 ps at TT and 100.4 ps at SS (ratio 1.27). Three sinks read over
70 ps at SS, on two leaf drivers.

1.5 Hold
--------

The post-route stage repaired hold to a margin of 3 ps against the first
route and then routed the block afresh, which left ``pkt_in_tdata[11]`` at
-4.0 ps (SS) and -7.4 ps (FF).

2. Fixes in runE
================

================================ ===================================================== ================
Class                            Change                                                Commit
================================ ===================================================== ================
Routing, DRC, LVS                no extraction after the post-route router; copied     09a0078
                                 stacks with their M5 and M6 patches
Port skew                        chain heads and tails in the flow's port register     a11b3d3
                                 list, so the tree stage draws their gates to the
                                 mean; the own check counts them as sign-off does
Slew                             ``scan_mode`` behind a port buffer before the tree    a11b3d3
Slew                             ``SLEW_MARGIN`` 25 and ``CAP_MARGIN`` 20 for the      a11b3d3
                                 flow's repair_design
Clock slew                       post-route stage: each clock leaf driver whose sinks  a11b3d3
                                 read over 70 ps at SS goes up one size
Hold                             post-route hold margin 12 ps (was 3)                  a11b3d3
================================ ===================================================== ================

The clock leaf step was tried on ``runD``'s final database with sign-off's
SS parasitics: it named the two drivers of the three failing sinks and
changed nothing else.

3. The run
==========

``runE`` ran from synthesis to the written views in 2 h 46 min, of which
the two detailed routes took 58 and 59 min. The figures below are from
the flow's own logs, with placement parasitics after the tree, global-route
parasitics at global routing, and extracted parasitics after the first
detailed route.

======================================= ==================== ====================
Stage                                   runD                 runE
======================================= ==================== ====================
Port registers listed before the tree   --                   1,545
Port registers from the mean, tree      --                   -29.6 to +35.0 ps
Setup at SS after the tree              +0.68 ps             +2.24 ps
Hold after the tree                     +2.34 ps             -0.86 ps
Hold buffers after the tree             2,753                3,072
Slew repairs at global routing          --                   30 buffers, 26 nets
Hold buffers added at global routing    642                  501
Global route overflow                   0                    0
Router violations by pass               37,547, 8,673,       37,820, 8,311,
                                        7,706, 351, 11, 6, 0 7,549, 423, 16, 3,
                                                             3, 0
Setup and hold after the first route    -18.53 ps, -21.30 ps -9.31 ps, -20.44 ps
Post-route delay cells                  157                  3,466
Clock leaf drivers upsized              --                   5
======================================= ==================== ====================

The post-route stage swapped 2 cells to SLVT for setup, added one slew
buffer, and placed 3,466 delay cells in four rounds (3,249, 172, 36 and 9).
With the margin at 12 ps, most of them went to endpoints that had passed
with less than 12 ps. Five pins were left below the margin because their
setup slack was under the 40 ps reserve. The clock step upsized five leaf
drivers, whose sinks read 76.5 to 98.6 ps at SS on the first route's
parasitics. The block was then routed afresh: 38,637, 8,585, 7,606, 434,
29, 8, 8 and 0 violations in eight passes.

The final database has 66,730 standard cells (fill, taps and the 14 SRAMs
aside), 7,039 of them hold buffers and delay cells, and 9,445 um2 of
standard-cell area.

4. Sign-off
===========

``make signoff`` ran ``signoff run --record`` (12 jobs) on the final
database, which wrote ``runs/signoff.csv``, and then every own check. The
sign-off ended SIGNOFF FAIL with 22 checks passed. Routing, lvs and the
port skew items of clocks failed only on pending rows under which nothing
fails any more.

================= ============================================ ============================================
Class             runD                                         runE
================= ============================================ ============================================
Router check      17,997, almost all minimum area              0, passes
LVS               13 M2 shapes missing from the GDS            passes (no short, no missing shape)
DRC               23,573 V1.M2.EN.2, 176 bends, 14 V1.S.3,     16 V1.S.3 in the 88 windows drawn, every
                  27 more spacing markers                      one beside a VSS stack
IR drop           VDD 2.54%, VSS 2.56%                         VDD 2.69% (17.0 mV), VSS 2.57%, passes
Port skew, SS     65.6 ps on 4 of 1,376 registers              35.3 ps, passes (26.5 ps TT, 25.7 ps FF)
Setup, SS         +13.2 ps                                     -7.0 ps on 2 of 23,062 endpoints
                                                               (``u_lookup.u_bridge.ack_payload_core``)
Hold              -4.0 ps (SS), -7.4 ps (FF), 1 or 2           +14.2 ps at SS; -2.1 ps at FF on 4
                  endpoints                                    endpoints (``u_packet_fifo.g_entry[6]``)
Output hold       passes                                       passes (+22.3 ps at FF)
Clock slew, TT    79.1 ps on 3 pins                            73.6 ps on 31 pins
Slew, SS          242 pins over, worst 424 ps                  97 pins over, worst 455 ps
Power             84.7 mW                                      84.8 mW
================= ============================================ ============================================

The own checks that ``make signoff`` ran after the sign-off all passed,
and each damaged-input demonstration failed as it must. ``make signoff``
then exited with status 2, for the sign-off's failure alone.

============================== ====================================================
Check                          runE
============================== ====================================================
Port skew (own), SS and FF     35.3 ps and 25.7 ps against 47.2 ps, pass, with
                               the chain ends counted (1,376 port registers)
Track share M6, M7             8.65% and 24.48%, pass
SLVT share                     2.10% (1,400 of 66,730 cells), pass
Shapes on V7 to Pad            none, highest layer M7, pass
Scan shift                     16 of 16 chains in 1,448 cycles, pass; a cut chain
                               fails as it must
Four-state, reset tree         pass; each planted fault fails as it must
Views                          every view check passes (LEF, both netlists with
                               66,744 instances, SPEF with 67,973 nets and
                               Liberty at SS, TT and FF, SDC per mode, GDS, no
                               router via in any view)
============================== ====================================================

One ``signoff run --release`` on the same database (10 jobs, 27 minutes, beside the own checks)
gave SIGNOFF FAIL with 23 checks passed and routing, drc, lvs, slack,
clocks and electrical failed, since under the release bars every pending
item fails.

Every fix of section 2 took effect except the two slew fixes and the clock
leaf step:

* ``scan_mode_buffered`` still drove its 21 loads from one BUFx2 (455 ps at
  SS). The repair at global routing did not rebuffer it, which suggests
  that the resizer leaves a net held constant by case analysis alone.
* The remaining data-net misses are on two nets of the placement repair,
  ``place13938`` (a BUFx10 with 128 loads) and ``place13811`` (114 loads).
  On sign-off's parasitics the driver output of ``place13938`` reads 145 ps
  and its far loads 348 ps, so the slew is made in the wire, which the
  flow's estimate does not see, and a 25% margin did not trigger a repair.
* The clock leaf slew misses grew from 3 to 31 pins. The upsized leaves
  were still among them (``g_entry[4]``, 73.6 ps), so the excess is wire
  resistance as well, and a larger driver does not remove it. The fresh
  route placed 3,466 more cells than ``runD``'s.

The setup and hold misses again come from the fresh route after the
repair: the post-route stage met both against the first route (setup
+4.6 ps after the swaps, hold repaired to 12 ps but for five pins) and
has no timing report after the second.

5. Trial of a post-route repair without a fresh route
=====================================================

The setup and hold misses come from the fresh route after the repair, so a
repair that keeps the routed wires was tried on a copy of ``runE``'s final
database, outside the flow. With sign-off's SS and FF parasitics read per
corner, OpenROAD gave the same worst slacks as sign-off (-7.00 ps setup,
-2.08 ps hold). The session removed the fill, swapped 11 cells to SLVT
(setup +5 ps margin), put 25 delay cells in front of the hold endpoints
under 3 ps, legalized only the new cells, and ran ``detailed_route`` on the
routed block.

The router stopped after its first pass (about 3 minutes) with DRT-1231,
"Pin u_packet_fifo.g_entry[0].word[527]$_DFF_P_/SE does not have access
point", a pin on a net that no edit had touched. The same pin stopped it
with a V1 keep-out of 15, 22 and 30 nm, so the keep-out is not the cause.
Removing the wires of that pin's net and routing again got further (640
violations at 80% of the pass, against over a million in ``runC``'s trial)
and then stopped on the SE pin of another flip-flop. Removing in addition
the wires of every net on the new cells' neighbours in their rows (140
nets) changed nothing: the same two pins stopped it in turn. The trial was
ended there. Whether more such pins would follow, and why the router finds
no access point on a pin that it reached in the first route, is open.

6. Not run or not checked
=========================

* The post-route stage still routes the whole block afresh after any change
  and reports no timing after that route, so its last setup and hold are
  seen only at sign-off.
* The deck ran on 88 of the die's 440 windows, drawn by sign-off; the other
  windows were not checked.
* The fixes that follow from this record (a buffer tree for ``scan_mode``,
  a fanout limit in the placement repair, a 22 nm V1 keep-out) have not run
  on a full database.
* The repair trial of section 5 ran in a session of its own on a copy of
  the database and is not part of the flow. No timing was read after it,
  since its route did not finish.
