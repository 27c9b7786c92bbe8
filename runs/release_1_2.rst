.. ----------------------------------------------------------------------------
.. release_1_2.rst
.. Release 1.2: hold cells by class, incremental route, RVT recovery
.. ----------------------------------------------------------------------------

=========================
Run record: release 1.2
=========================

Release 1.2 recovers area and leakage on the design of release 1.1. Its
outline, pins, grid, limits, uncertainties and derates are those of
f15116c; its RTL and bench carry one mend of the admission after an
output stall, and its functional SDC the scan port budgets in real
numbers (section 10). The flow changes are judged in sections 1 to 9 on
the saved databases of ``runS``, the release build of release 1.1, and
on the trial build ``runU``. The pair ``runX`` and ``runY`` and its
sign-off are in section 11, the final stage's fix tried on a saved
database in section 13, and the release pair ``runZ`` and ``runW``, on
which release 1.2 is signed off, in section 14.

1. Hold cells by path class
===========================

``make report-hold-cells`` (``scripts/report_hold_cells.tcl``) classifies
every hold buffer and delay cell of a build's final database by the path
that it delays, and times each stage's endpoints before that stage's
repair, one openroad session a corner. On ``runS`` it ran in 9 min 7 s at
2 threads (1.9 GB peak) and matched the flow's own first-route endpoint
lists at all 34,614 endpoints and three corners. A cell belongs to the
stage whose database first holds its name. A cell that feeds several
endpoints goes with the one whose hold was worst before repair (222
cells). The clock branch of a register is the clock gate whose output
reaches its clock pin through buffers alone, or the clock port. A
post-route cell whose endpoint read at least the 2 ps exit margin at SS,
TT and FF on the first route is counted as route movement margin.

The cells of ``runS`` by class and stage are:

=========================================  ==========  ============  ==========  =====
Class                                      Tree stage  Global route  Post-route  All
=========================================  ==========  ============  ==========  =====
Input port to port register                786         63            47          896
Scan enable port to SE                     1           0             0           1
Scan shift into SI, one branch             715         229           18          962
Scan shift into SI, across branches        87          22            9           118
Register to register (D), across branches  952         213           64          1,229
SRAM pins                                  266         29            8           303
Route movement margin                      --          --            4,436       4,436
All                                        2,807       556           4,582       7,945
=========================================  ==========  ============  ==========  =====

No hold cell sits on a path from register to register within one branch,
on a clock gate's enable or on a path to an output port, and no timed hold
path crosses between ``core_clk`` and ``fab_clk``, whose hold the
constraints cut. The tree stage's cells are HB2xp67 (2,766) and BUFx2
(41), the global route's BUFx2, the post-route round's HB1xp67.

4,436 of the 4,582 post-route delay cells went in only for the 11.5 ps of
route movement allowed: their endpoints already met the 2 ps exit margin
at every corner on the first route. The round repairs to 13.5 ps because
it routes the whole block again, and the first route's endpoints under
each hold slack were:

==========  ====  ====  =====
Under (ps)  SS    TT    FF
==========  ====  ====  =====
0           22    24    54
2           26    30    96
4           35    36    210
6           38    44    620
8           43    57    1,431
10          51    93    2,318
13.5        80    483   4,092
==========  ====  ====  =====

The worst hold before repair and the clock skew of each class's paths
(capture late arrival less launch early arrival, median) are given below
for the two early stages at FF, the corner that needs most of the cells.

============  =========================================  =====  ==========  =========
Stage         Class                                      Cells  Worst (ps)  Skew (ps)
============  =========================================  =====  ==========  =========
Tree stage    Input port to port register                786    -35.38      21.27
Tree stage    Scan shift into SI, one branch             715    -32.16      36.76
Tree stage    Scan shift into SI, across branches        87     -44.80      47.05
Tree stage    Register to register (D), across branches  952    -31.35      50.59
Tree stage    SRAM pins                                  266    -49.59      50.17
Global route  Input port to port register                63     -3.50       22.48
Global route  Scan shift into SI, one branch             229    -1.99       34.44
Global route  Register to register (D), across branches  213    -1.18       46.45
Global route  SRAM pins                                  29     -2.51       62.82
============  =========================================  =====  ==========  =========

The tree stage's and the global route's slacks before repair are
reconstructions: the stage's hold cells are bypassed on its saved
database and, for the global route, the nets routed again. They found
2,805 and 496 endpoints under 5 ps where the stages' logs counted 2,785
and 567, so the figures of the global route's cells are approximate.

2. One result per thread count
==============================

Six independent builds of unchanged stage inputs gave 169 global-route
repair buffers (``c8``, ``c12``, ``rel7``) or 168 (``rel8``, ``runS``,
``runT``). Their stage logs agree line by line up to the tree stage, and
``3_place.odb`` and the tree as built are byte-equal in all six. The tree
stage's database differs in two DEF lines:

::

   169: delaybuf_35_core_clk ... ( 191646 15660 ) FN ;  delaybuf_36_core_clk ... ( 191646 23220 ) N ;
   168: delaybuf_35_core_clk ... ( 191646 15660 ) N ;   delaybuf_36_core_clk ... ( 191646 23220 ) FN ;

Both orientations come from the tree stage's last ``optimize_mirroring``.
Just before it, the nets of the two buffers are of equal length and
mirroring either saves 781 DBU. The command keeps the first of two equal
gains in an order set by the nets' memory addresses, so the choice follows
where the nets made in that session happen to lie, not the thread count.
On a saved copy of that state, three fresh sessions each mirrored the same
buffer, and creating one or 100 empty nets first flipped the choice. Global
route then took one or three extra iterations, and within each group its
output is byte-equal at 7, 8 and 12 threads.

Mirroring now runs only on a database just loaded, at the start of the tree
stage and of global route, and no longer after the repairs of placement and
of the tree stage. Two chains of placement, tree stage and global route
from one ``3_4_place_resized.odb``, run one after the other at 2 threads,
gave byte-equal DEF, netlists and route guides at each stage (169 path).
Two runs are the whole evidence, and they ran at one thread count.

3. RVT as a library
===================

``ASAP7_USE_VT`` is now LVT SLVT RVT, with LVT first, so flip-flops,
clock buffers, tie, tap and fill cells stay LVT, and RVT Liberty at every
corner, LEF and GDS enter every stage, the views and the GDS merge. With
RVT open, synthesis mapped 42,429 of 59,018 cells to RVT, so RVT cells are
barred (``*_ASAP7_75t_R`` in the flow's dont-use list and in the hooks of
the sessions that do not read that list) until a threshold recovery swaps
to them. With the bar, synthesis gave runS's netlist and placement gave
runS's instances, masters, locations and orientations.

The own checks that read cells or Liberty were changed for RVT and each
was seen to fail on a damage that involves an RVT cell, on a copy of
``runS``'s final database with 60 scan flip-flops and 300 other cells
swapped to RVT:

======================  ===================================================================
Check                   Damage that must fail, and how it failed
======================  ===================================================================
scan-shift              RVT flip-flop without its model: ``Unknown module type: SDFHx1_ASAP7_75t_R``
check-layout            RVT cells timed without RVT Liberty: 560 cells of 27 masters
views-check             netlist with an LVT cell named by its RVT twin
Liberty views           slow list without RVT: 360 cells of 22 masters without a model
Corner timing sessions  typical list without RVT: FLW-0892
======================  ===================================================================

Before this change, the port skew check passed on that database with the
60 RVT flip-flops left out of its register count, and a typical timing
session without RVT Liberty passed with 364 endpoints fewer. Each now
stops on a cell in use that has no Liberty model.

4. The post-route route of the changed nets alone
=================================================

The incremental route had stopped on untouched SE pins with DRT-1231. The
first route leaves a wire that crosses a router worker edge as two
collinear segments meeting on the edge, one end truncated there, and where
that edge lies inside a pin of the same net (the 1.02 um M2 bar of SDFHx1
SE), a router in a later session takes the truncated end for a connection
and a worker without the pin's access points stops. The post-route stage
now joins such splits before each route and reads each joined wire back
(FLW-0871 on a difference), in place of routing every scan enable net
again (250 nets a round). On ``runS``'s first route it joined 3 or 4 ends,
all inside SI or SE bars. The endpoints counted as touched by a round now
include every endpoint in the fan-out of a changed driver: the old list
passed bracketed names to ``get_pins`` as one list and lost over 1,000
drivers (STA-0363), so ``runS``'s 6.89 ps of setup movement was all on
changed endpoints.

Trial A applied ``runS``'s own round-1 edits (16 swaps, 4,582 delay cells)
to ``runS``'s first route with the incremental route at 8 threads; trial B
the same stage with hold repaired to 2 + 9 ps.

==============================  ===================  ===================  ====================
Figure                          ``runS`` (full)      Trial A              Trial B
==============================  ===================  ===================  ====================
Delay cells                     4,582                4,582                3,099
Router violations by pass       38,192 ... 0         8,945 ... 0 (7)      6,897 ... 0 (5)
Route                           1 h 2 min            29.0 min             22.8 min
Stage wall time, peak memory    1 h 14 min, 19.8 GB  38 min, 20.8 GB      30 min, 20.7 GB
Setup at SS after the round     +13.75 ps            +11.29 ps            +10.93 ps
Hold at SS / TT / FF            +15.99/+7.85/+2.14   +17.74/+9.06/+3.38   +16.32/+14.27/+4.24
Untouched hold loss at FF, max  10.57 ps             8.92 ps              15.29 ps
==============================  ===================  ===================  ====================

The incremental route keeps every untouched wire, but not its coupling to
the nets that it reroutes: untouched ``_002165_`` lost 2 fF of coupling to
the rerouted ``net93`` on the same wire, and its endpoint 8.9 ps of hold at
FF. Fixing every untouched wire for the route (trial A2) changed nothing in
the movement and took 68.5 min at 34.7 GB. Trial B's 15.29 ps was
``u_packet_fifo.g_input[3].group_data[54]``, an input bus net that lost
12.7 fF of coupling to two rerouted neighbours. Since each route is judged
on its own extraction, an endpoint that moves further costs a round, not
sign-off. The flow therefore routes incrementally by default, repairs hold
to 2 + 2 ps (210 first-route endpoints under 4 ps at FF against 4,092
under 13.5 ps), and keeps that allowance instead of raising it to the
largest loss measured, which would multiply the next round's edits. The
route from the guides stays the fallback for markers that stand, with its
own allowance that rises as before (FLW-0873 and FLW-0874 say where it
fired). Trial C, this setting on ``runS``'s first route, is in section 6.

5. Threshold recovery
=====================

``flow/vt_recovery.tcl`` moves cells off the clock network one threshold
slower (SLVT to LVT, LVT to RVT) by ``swapMaster``, in bands of setup
slack, largest first. A band's swaps that cost setup at SS, hold (0.5 ps
under 25 ps at any corner of the session), slew (240 ps, or no worse than
before) or capacitance go back, first those in the fan-in of the
endpoints that miss, and a band that still misses is undone and retried on
its upper half. Clock-network cells, the 24 registers on the clock nets of
the port budgets' reference registers, and XOR2, XNOR2 and HAxp5 (whose
RVT FF view in the kit is a later version with other arcs) stay as they
are. The verdict is taken one session a corner on the committed SDC, and
swaps near any miss or any endpoint that lost against the reading before
go back before a new reading.

On a copy of ``runS``'s final database, with a 2 ps margin at 3 threads:

===========================  ==========================  =========================
Figure                       Before                      After
===========================  ==========================  =========================
Setup at SS / TT / FF (ps)   +13.75 / +177.27 / +235.03  +2.09 / +160.37 / +232.32
Hold at SS / TT / FF (ps)    +15.99 / +7.85 / +2.14      +25.32 / +17.17 / +8.11
Standard-cell leakage at SS  0.989 mW                    0.342 mW (estimate)
Worst slew                   269.2 ps                    268.9 ps
Swaps kept                   --                          59,856
Wall time, peak memory       --                          14.4 min, 7.4 GB
===========================  ==========================  =========================

The leakage after is ``runS``'s sign-off per-instance leakage scaled by the
session's after-to-before ratio per instance, not a sign-off figure. Of
the swaps, 43,084 combinational cells, 8,089 flip-flops and 7,654 hold
cells went from LVT to RVT, 663 from SLVT to RVT and 366 from SLVT to
LVT. The shift mode's readings stayed met (hold at FF 5.99 to 9.93 ps).
The nets and special nets of the DEF are byte-equal before and after.
The final stage runs the recovery after its own swaps, with a 2 ps margin,
and then places the fill again, since the filler matches each cell's
threshold implant.

The tree stage runs the recovery too, ahead of its hold repair, with a
50 ps margin on the placement estimate, so that the repair counts the
slower cells: an RVT SDFHx1 switches QN about 6 ps later than LVT at FF.
On that estimate a swapped cell's nets lose their parasitics, so they are
estimated again before each reading; an unrefreshed first trial read
+19.86 ps of setup where the estimate then gave -325 ps.

6. Trials of the settled stages
===============================

Trial C ran the post-route stage of commit c313e33 (incremental route,
hold repaired to 2 + 2 ps) on a copy of ``runS``'s first route at 7
threads. It closed in one round: 342 delay cells (4,582 in ``runS``), 4
split ends joined, a route of 27.3 min with 0 router violations, the stage
in 35 min 15 s at 21.4 GB peak, setup +12.00 ps at SS and hold +9.05,
+8.46 and +2.64 ps at SS, TT and FF. ``runS``'s 3,363 early hold cells
and these made 3,705.

``runU`` is a clean build of 9f6fe4c with the tree stage's recovery added
by hand, run through global route at 6 threads. Its first route was
stopped in its second pass to free the host for the release pair.

==================================  ===========  ===========
Figure                              ``runS``     ``runU``
==================================  ===========  ===========
Swaps kept by the tree's recovery   --           52,116
Tree stage: endpoints under 5 ps    2,785        1,255
Tree stage: hold buffers            2,807        1,405
Tree stage: setup after repair      +6.03 ps     +4.56 ps
Global route: repair buffers        168          340
Global route: hold buffers          556          245
Global route: setup after repair    +0.40 ps     +1.87 ps
==================================  ===========  ===========

The RVT cells' slower transitions doubled the global route's slew
buffers. ``runU``'s tree stage ran an earlier copy of the recovery, which
still swapped XOR2, XNOR2 and HAxp5 and did not hold back the reference
registers' clock nets.

Trial F ran the final stage of 96555b7 on a copy of ``runS``'s filled
database at 6 threads. The recovery kept the 59,856 swaps of section 5 and
its second verdict reading had no miss, and the stage then stopped at the
refill: ORFS erases ``FILL_CELLS`` outside the route stage. The refill now
reads its own copy of the list (943555b); a session in the final stage's
environment with 400 cells on RVT placed the 115,850 fillers again, 505
of them RVT. The final stage was not run again after that fix.

7. Earlier hold margins
=======================

The first route's hold less the global route's estimate after its repair
has a median near zero at every corner (-1.05, -0.22 and +0.02 ps at SS,
TT and FF) and 90% of endpoints at or over -7.65, -6.14 and -2.62 ps. By
class at FF, the binding corner, the medians are -0.40 (input ports),
-0.02 (scan shift, one branch), -0.32 (across branches), +1.48 (register
to register) and -0.62 ps (SRAM pins). An early margin saves a cell only
where it spares the post-route repair one, which now repairs to 4 ps on
routed parasitics, so the margin that balances the two is about 4 ps less
the median, 2.5 to 4.6 ps by class. The repair takes one margin for all
corners and classes, and ``HOLD_SLACK_MARGIN`` stays at 5 ps, within 1 ps
of that balance except for register-to-register paths. Per-corner or
per-class margins were not implemented.

8. Input-port delay cells
=========================

Not changed. A probe on ``runS``'s first route put a delay cell at
``u_packet_fifo.g_input[0].group_data[28]``'s D pin: the session's own
timing read the D slew falling from 29.7 to 7.2 ps at once, so the
repair does see the sharper slew, and the input endpoints that release
1.1's first rounds left short more likely moved by coupling on the input
bus nets (trial B's largest loss was such a net). With the incremental
route, a round that leaves such an endpoint short is followed by another
on its own route. A cell placed at the driver instead, with the new nets
estimated, read hold 3 ps worse than without it, which was not
understood, and no placement was changed.

9. Stops seen to fire
=====================

``make flow-stops-demo`` drives 26 of the 34 ``utl::error`` stops of the
post-route stage, the final stage, the recovery and the corner sessions,
each on its own damaged input, to fail with its own message (1 min 19 s
on ``runS``'s databases). FLW-0957 fires on a summary line of unknown kind.
FLW-0998, 0883 and 0910 fire only through a stand-in for the tool (an
extraction or corner session that exits 0 without output), and FLW-0863
on a verdict reading written by hand. FLW-0969, 0947, 0982, 0925, 0926
and 0970 need a real route and have not been seen to fire; neither have
FLW-0948 and 0871. The moved checks were not run through a real stage.

10. Admission after an output stall, and scan port budgets
===========================================================

Two faults found after release 1.1 go into this release's layout.

Admission. The look-ahead steps of the ready registers
(``u_admission.g_case``) tied ``out_held`` low, on the reasoning that an
output taken to drain counts at least as much as the exact update. That
holds for the inputs tied low on the safe side (header take, extra beat
settled or dropped), not for the hold: at an edge that holds an output
beat the exact update does not drain, so both readies were loaded from a
count one lower than the one the count register then took, and a packet
could be admitted with C = 9 after its edge and leave 10 cycles later with
``pkt_out_tready`` high throughout. The bench now holds every such packet
to 9 cycles and sweeps one stall cycle over the admissions behind a backed-up long packet.
On the RTL of release 1.1 (``make sim`` on 7ded7c1 with
``rtl/ruse_ish_admission.v`` of f15116c) three runs failed, as expected:

.. code-block:: text

   BENCH FAIL backpressure: packet 566 (N 20, H 12): latency 10 cycles, limit 9
   BENCH FAIL core_reset: packet 85 (N 475, H 8): latency 10 cycles, limit 9
   BENCH FAIL random: packet 98 (N 263, H 7): latency 10 cycles, limit 9

The mend (7641441) steps the look-ahead for sixteen combinations in place
of eight, the output beat's transfer or hold among them, and the hold,
which ``pkt_out_tready`` gives within the cycle, selects last between the
two readies that the transfers picked. With it all 16 bench items pass
(``make sim``, 1 min 46 s; and CI on 7ded7c1, rc 0, mutants 2 of 2
items). Synthesised alone (``synth -flatten`` and ABC to simple gates)
the admission unit grew from 745 to 931 gates.

The doubled look-ahead loads the exact step's outputs twice as much. In
``runX``'s tree stage the path from ``u_extra_match.group_full[2]``
through the exact step and a look-ahead step into
``u_admission.result_ready`` was 47.0 ps short before repair and 26.9 ps
after it; global route's repair closed it (setup +0.36 ps at that stage).
A cheaper form was written and passes the bench (8 look-ahead steps, the
held case tested against a limit one lower, which is exact or one
conservative cycle since a floor can only absorb the difference), but it
was not built, since global route closed the exact form.

Scan port budgets. The functional SDC computed the scan ports' delays as
``core_period / 2`` in Tcl's integer arithmetic, 471 ps (472 ps for chain
15), against the 471.5 and 472.5 ps that the integration notes and the
sign-off configuration state. They are now computed in real numbers.

11. The pair ``runX`` and ``runY`` (7641441)
============================================

Two clean clones of 7641441 (the flow of 943555b with the admission mend
and the scan budgets of section 10), each on an empty build folder, were
started together at 23:46 on one host (15 cores, 47 GB, 15 GB of swap
added for the post-route stages): ``runX`` as ``make signoff
SIGNOFF_ARGS=--record FLOW_THREADS=8 NUM_CORES=8`` and ``runY`` as ``make
all FLOW_THREADS=7 NUM_CORES=7``. Neither stopped: ``runY`` ended its build
at 04:08 (exit 0, 4 h 22 min, 22.4 GB at most), and ``runX`` its build,
sign-off and own checks at 04:26 (exit 2, 4 h 40 min), because sign-off
failed on one item.

The two builds gave one layout. Every stage database, written as DEF,
is equal between them from synthesis to the post-route stage's output
(``5_route``), and their ``6_final.def`` and ``6_final.v`` are equal byte
for byte; klayout's LayoutDiff found their final GDS equal. Stage times
and memory are from each stage's log:

============================================== ==================================== ========================================
Stage (wall time, peak memory)                 ``runX`` (8 threads)                 ``runY`` (7 threads)
============================================== ==================================== ========================================
Synthesis to detailed placement                9 min 31 s, 1.71 GB at most          9 min 19 s, 1.71 GB at most
Tree stage, with threshold recovery            26 min 27 s, 2.27 GB                 26 min 14 s, 2.27 GB
Global route                                   12 min 2 s, 2.62 GB                  12 min 39 s, 2.62 GB
First route                                    1 h 13 min 45 s, 18.2 GB             1 h 21 min 33 s, 18.0 GB
Post-route stage (3 rounds)                    1 h 24 min 35 s, 21.9 GB             1 h 31 min 31 s, 21.9 GB
Final stage (recovery and report)              16 min 41 s, 5.0 GB                  24 min 17 s, 5.0 GB
============================================== ==================================== ========================================

Figures of both builds (equal in every line of the flow's own messages
quoted here):

============================================== ===================================================================
Figure                                         ``runX`` and ``runY``
============================================== ===================================================================
Tree stage: recovery swaps kept                50,780 (40,233 combinational and 9,844 flip-flops LVT to RVT),
                                               setup -26.98 ps at SS on the estimate; 2,014 hold buffers
                                               (1,824 endpoints)
Global route                                   429 slew buffers in 203 nets; setup repaired to +0.36 ps;
                                               253 hold buffers
First route                                    0 violations; SS setup -7.58, hold -14.85; FF hold -12.98 ps
Post-route rounds (delay cells, route time)    187 (25.9 min), 18 (24.9 min), 4 (21.6 min) at 8 threads;
                                               0 router violations at every route
Exit of the post-route stage                   setup +8.04 ps at SS; hold +10.49, +8.71, +4.03 ps at SS, TT, FF
Final stage                                    7,642 recovery swaps; setup +2.12 ps at SS, hold +4.03 ps at FF
                                               (FLW-0876, one session a corner); port registers 45.2 ps
                                               from the mean in the stage's own reading
Hold buffers and delay cells                   2,476 (tree 2,014, global route 253, post-route 209)
Standard cells                                 63,214 (57,791 RVT, 4,837 LVT, 586 SLVT)
============================================== ===================================================================

The movement of untouched endpoints between routes stayed within what
the rounds catch: at FF hold near the margin, 3.68 ps in round 2 against
the 2 ps the incremental route allows, so round 2 left two endpoints at
+0.25 ps and round 3 mended them with four cells.

Sign-off of ``runX`` (``signoff run signoff/ruse_ish.toml -j 8 --record``,
run by ``make signoff`` in its clone; 32 min) ended **SIGNOFF FAIL**, 27
passed, failed ``clocks``:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 1916 s
           fail port_skew/func/SS/core_clk: 0.047594 ns (at most 0.04715),
           u_packet_fifo.g_input[7].g_last.group_last$_DFF_P_/CLK at 0.389,
           mean 0.3414; 1 of 1378 port registers over
   PASS  slack        42 of 42 items passed
           setup/func/SS 0.002121 ns, hold/func/FF 0.004025 ns
   PASS  power        4 of 4 items passed  (83.57 mW, workload, SS)
   PASS  ir           drop/VDD 2.4981 %, drop/VSS 2.3294 %
   PASS  mutants      2 of 2 items passed
           survivor 6: u_admission.g_case[11].u_step_ahead.any_ahead stuck at 0
           survivor 29: u_admission.g_case[15].u_step_ahead.any_ahead inverted

It wrote ``runs/signoff.csv`` in ``runX``'s clone; that record is not
committed, since the run did not pass. The own checks in the same
command passed (scan shift, 16 chains in 1,448 cycles; four-state; reset
tree; track share; SLVT share 0.93%; GDS layers), each demonstration
failed as it must, and the own port-skew check failed at SS on the same
register (47.6 ps) and passed at FF (37.2 ps). ``runY``'s plain sign-off,
the ``--release`` run and the views' hand-off were not run on this pair.

Other sign-off figures of ``runX``: setup at SS, TT and FF +2.12, +138.8
and +218.8 ps; hold +10.17, +5.68 and +4.03 ps, the same in both modes;
output hold +86.3, +53.7 and +33.4 ps; port registers at TT and FF 42.1
and 37.2 ps from the mean; clock slew at TT 39.9 ps; data slew 315.6 ps
of 320 at SS (``place13989/A``), capacitance 13.7 of 23.0 fF at FF; cell
area 9,324.9 um2; power 83.57 mW (SRAMs 74.83, clock 2.74, registers
2.83, combinational 3.17; leakage 2.10).

Leakage at SS by class and threshold, summed from sign-off's per-instance
table (``power/instances.tsv``; clock tree counts the drivers of clock
nets and the clock gates):

================ ========== ========== ========== ==========
Class            LVT (mW)   RVT (mW)   SLVT (mW)  All (mW)
================ ========== ========== ========== ==========
SRAMs            --         --         --         1.8046
Flip-flops       0.0208     0.0370     0.0012     0.0590
Clock tree       0.0227     --         --         0.0227
Combinational    0.0990     0.0706     0.0463     0.2160
All              0.1425     0.1076     0.0475     2.1022
================ ========== ========== ========== ==========

Standard cells leak 0.298 mW against release 1.1's 0.99 mW (sign-off,
``runS``); release 1.1's split by class and threshold was not kept and
its database is gone with the host, so no per-class figure stands before.

The port register's cause. In the tree stage the registers of
``u_packet_fifo.g_input[7]`` lay from -34.0 to +10.9 ps of the mean, so
the stage put two buffers (``port_skew_buffer_13`` and ``_15``) above
that branch's clock gate to draw the early ones in. ``group_last`` sits
behind a leaf buffer of its own (``tree_sink_buffer_7516152``, BUFx4 LVT,
86.7 ps with its wire at SS) and so rose with the branch to +34.3 ps on
the estimate, and to 47.6 ps on the routed wires at sign-off. The final
stage read 45.2 ps in its own session and had no stop on it.

The fix (0e8a202). The final stage now swaps the clock driver of every
port register more than ``FINAL_PORT_SPREAD_TARGET_PS`` (40) after the mean
to SLVT, when every port register on that net is after the mean, before
its refill and its verdict one session a corner, and stops (FLW-0841) if
the spread is still over ``FINAL_PORT_SPREAD_MAX_PS`` (44). On ``runX``'s
final database the procedure made one swap, that buffer, from +45.3 to
+35.0 ps, spread 37.6 ps in the session; the own port-skew check on that
database read 39.4 ps at SS and 33.2 ps at FF. ``runY``'s clone was
fast-forwarded to 0e8a202 and its final stage run again on its saved
post-route database (``runYfx``); section 13 gives what that showed.
A new pair of the fixed flow is the next step.

DRC draws on ``runX``'s final GDS, each ``signoff run
signoff/ruse_ish.toml --only drc --seed N -j 2 --out
build/signoff/drc_seedN`` from the working checkout with ``build`` linked
to ``runX``'s folder, four side by side (about 20 min a round), drc
passing in each (0 judged markers, 41,436 to 43,153 markers in rules
that stock blocks break, not judged). Counted by the grid cell (40 by 11
over the die) that holds each window's centre with ``make drc-windows``
(exit 0 on each draw) and a count of distinct cells made by hand:

======== ================ ============== ============ ===================
Round    Seeds            Windows drawn  New windows  Distinct, of 440
======== ================ ============== ============ ===================
record   default          88             88           88
1        2, 3, 4, 5       191            118          206
2        6, 7, 8, 9       196            36           242
3        10, 11, 12, 13   203            19           261
4        14, 15, 16, 17   202            16           277
======== ================ ============== ============ ===================

Round 4 added 16 windows, so the draws have not reached a round that adds
fewer than five; no fifth round was run before this record was landed.
Each draw took 20 to 23 min at ``-j 2``. The 163 windows that no draw
reached lie over the SRAMs or between them in their band along the south
edge (87), in that band beyond the SRAMs at its west and east ends (27),
at the core's west and east ends above the band (48, the five outer
columns each side), and in the middle of the core (1). The draws favour
the middle of the core; windows over the SRAMs and at both ends come up
rarely.

12. Not run, and weaknesses
===========================

* Release 1.2 is signed off on ``runZ`` and ``runW`` (section 14);
  ``runX``'s failed sign-off (section 11) was not run again, and neither
  ``runY``'s plain sign-off nor a ``--release`` run was made on that pair.
* Two mutants survived the sign-off's mutant check on 7641441 and on
  6866f99, which passed (its bars held): ``g_case[11]``'s ``any_ahead``
  stuck at 0 in ``queue_push``, and ``g_case[15]``'s ``any_ahead``
  inverted in ``ahead_up``. Both sit in the held cases of the look-ahead.
  The first is read as equivalent (with results ahead no first beat
  waits, so ``waiting`` is 0 and the wrong push leaves the test below the
  queue depth), which was reasoned, not proved; the second was not traced.
  The bench is locked for this release, so no better test was written.
* The data slew at SS reached 315.6 ps of 320 (``place13989/A``), against
  269 ps in release 1.1; the recovery's slew guard (240 ps, or no worse
  than before) did not catch that net's rise, which was not traced.
* The DRC draws reached a round that adds fewer than five windows only at
  the eleventh round (section 14); the 102 windows that no draw reached,
  most over the SRAMs or at both ends of the core, were never checked.
* The tree stage's recovery takes about 24 min at 7 and 8 threads.
* The hold report's table and its summary line disagree by one cell
  between two classes (118 and 1,229 against 119 and 1,228).
* The incremental route's movement is not bounded; trial B's largest loss
  was 15.3 ps, and only the rounds catch it (``runX`` and ``runZ``:
  3.68 ps at FF near the margin in round 2, a third round).
* The RVT FF views of XOR2, XNOR2 and HAxp5 in the kit come from a later
  library version; those cells are kept off the recovery.
* The mixed-threshold rows passed the DRC deck in every drawn window;
  rows in undrawn windows were not checked.
* ``make report-hold-cells`` was not run on ``runZ``; its hold cells were
  counted by name in the final netlist (2,476, as in ``runX``, whose
  classes section 11 gives).

13. The final stage's fix on ``runY``'s saved database (``runYfx``)
====================================================================

``runY``'s clone was fast-forwarded to 0e8a202, its final-stage outputs
(``6_*``) removed, and ``make final FLOW_THREADS=7 NUM_CORES=7`` then
``make all`` run again on its saved post-route database, at 04:35 beside
the DRC draws. The stage repeated ``runX``'s recovery (7,642 swaps,
setup +2.12 ps at SS) and then:

.. code-block:: text

   [INFO FLW-0843] Port register u_packet_fifo.g_input[7].g_last.group_last$_DFF_P_/CLK
                   45.3 ps after the mean: tree_sink_buffer_7516152 BUFx4_ASAP7_75t_L
                   to BUFx4_ASAP7_75t_SL, now 35.0 ps.
   [INFO FLW-0840] Port registers 37.6 ps from the mean clock arrival after 1 clock buffer swaps.
   [INFO FLW-0876] Final stage met: worst setup 2.12 ps and worst hold 4.03 ps
                   over SS, TT and FF (one session a corner).

It then wrote the GDS and views (``make all``). Sign-off on that
database, ``signoff run signoff/ruse_ish.toml --only clocks,slack,electrical
-j 6 --out build/signoff/fx_timing`` in ``runY``'s clone (SIGNOFF PARTIAL,
the three checks passed, 14 min):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
     port_skew/func/SS/core_clk  0.039351 ns (at most 0.04715),
       u_packet_fifo.g_input[7].group_run[5]$_DFF_P_/CLK; 0 of 1378 over
     port_skew/func/TT/core_clk  0.035481 ns;  port_skew/func/FF/core_clk  0.033208 ns
     setup/func/SS 0.002121 ns;  hold/func/SS 0.011023, TT 0.005683, FF 0.004025 ns

The swap moved hold at SS from +10.17 to +11.02 ps and left every other
slack, slew and clock figure as in ``runX``. This is one database with
one stage run again, not a clean build, and no other check ran on it;
the next pair is built from 0e8a202 or later.

14. The release pair ``runZ`` and ``runW`` (6866f99)
====================================================

Two clean clones of 6866f99 (flow and design of 0e8a202; the later
commits add only records), each on an empty build folder, were started
together at 05:36 on one host (15 cores, 47 GB): ``runZ``, ``make signoff
SIGNOFF_ARGS=--record FLOW_THREADS=8 NUM_CORES=8``, and ``runW``, ``make
all FLOW_THREADS=7 NUM_CORES=7``. ``runZ`` ended at 09:46 (4 h 10 min 10 s,
22.2 GB peak) and ``runW`` at 09:38, both exit 0. Four DRC draws a round
ran beside them on ``runYfx``'s GDS before the first route and after the
post-route stages, at ``nice`` 10 from 09:09 on.

============================================== ======================= =======================
Figure                                         ``runZ`` (8 threads)    ``runW`` (7 threads)
============================================== ======================= =======================
Tree stage (``4_1_cts``)                       29 min 44 s, 2.3 GB     30 min 13 s, 2.3 GB
Tree stage recovery                            50,780 swaps, 1,421 s   50,780 swaps, 1,446 s
Global route (``5_1_grt``)                     14 min 44 s, 2.6 GB     15 min 19 s, 2.6 GB
First route (``5_2_route``)                    1 h 12 min 0 s, 18.3 GB 1 h 19 min 20 s, 17.6 GB
First route: SS setup, SS / FF hold            -7.58, -14.85 / -12.98  the same
Post-route rounds (delay cells)                187, 18, 4              187, 18, 4
Post-route routes                              20.1, 19.6, 18.6 min    22.8, 21.4, 20.8 min
Router violations at every route               0                       0
Post-route stage                               1 h 9 min 9 s, 21.7 GB  1 h 15 min 59 s, 21.7 GB
Final stage (``6_report``)                     14 min 58 s, 5.0 GB     16 min 29 s, 5.0 GB
Final stage port repair                        1 swap, spread 37.6 ps  the same
Hold buffers and delay cells                   2,476                   2,476
============================================== ======================= =======================

One layout. Each of the 26 stage databases of ``runZ`` and ``runW``,
from synthesis to ``6_final.odb``, written as DEF by OpenROAD's
``write_def`` and compared byte for byte, was equal; so were the final
netlists, and the final GDS under KLayout's layout compare. ``runZ``'s
stage databases also gave ``runX``'s DEF
through the first route (``5_2_route``), and its final DEF, netlist and
SPEF (but for the date line) equal ``runYfx``'s, whose GDS equals
``runZ``'s under KLayout's layout compare. ``runZ``'s final DEF differs
from ``runX``'s in two lines, the port repair's buffer and the filler
beside it, both SLVT now:

.. code-block:: text

   - FILLER_288_4271 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 231714 79920 ) N ;
   - tree_sink_buffer_7516152 BUFx4_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 231336 79920 ) N ;

The final stage's own lines (``runZ``, the same in ``runW``):

.. code-block:: text

   [INFO FLW-0843] Port register u_packet_fifo.g_input[7].g_last.group_last$_DFF_P_/CLK
                   45.3 ps after the mean: tree_sink_buffer_7516152 BUFx4_ASAP7_75t_L
                   to BUFx4_ASAP7_75t_SL, now 35.0 ps.
   [INFO FLW-0840] Port registers 37.6 ps from the mean clock arrival after 1 clock buffer swaps.
   [INFO FLW-0876] Final stage met: worst setup 2.12 ps and worst hold 4.03 ps
                   over SS, TT and FF (one session a corner).

Sign-off of ``runZ`` (``signoff run signoff/ruse_ish.toml -j 8 --record``,
run by its ``make signoff``): **SIGNOFF PASS**, 28 passed, not applicable
lock, frozen, antenna, rebuilt, levels and record (it wrote
``runs/signoff.csv``, committed as 4397dc7).

.. code-block:: text

   PASS  slack        42 of 42 items passed
           setup/func/SS 0.002121 ns, u_packet_fifo.read_select[9] to
             u_output_stage.g_main[7].group_data[47]
           hold/func/FF 0.004025 ns, u_packet_fifo.g_entry[1].word[294]/QN to word[293]/SI
   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/core_clk 0.039351 ns (at most 0.04715); 0 of 1378 over
           slew/func/TT 39.88 ps (at most 60)
   PASS  electrical   13 of 13 items passed  (worst slew place13989/A 0.3156 ns at SS)
   PASS  power        4 of 4 items passed  (83.57 mW, workload, SS)
   PASS  ir           drop/VDD 2.4981 %, drop/VSS 2.3294 %
   PASS  mutants      2 of 2 items passed  (28 of 30, control 20 of 20)
   PASS  drc          3 of 3 items passed  (0 judged, 42,723 stock markers in 88 windows)

Figures of ``runZ``'s sign-off: setup at SS, TT and FF +2.12, +138.8 and
+218.8 ps; hold +11.02, +5.68 and +4.03 ps, the same in both modes; output
hold +85.5, +53.7 and +33.4 ps; port registers 39.4, 35.5 and 33.2 ps from
the mean; clock slew at TT 39.9 ps; data slew 315.6 ps of 320 at SS;
capacitance 13.7 of 23.0 fF at FF; cell area 9,324.9 um2; 63,214 cells
(57,791 RVT, 4,836 LVT, 587 SLVT); power 83.57 mW (SRAMs 74.83, clock
2.74, registers 2.83, combinational 3.17; leakage 2.10). Against
``runX`` only hold at SS (+10.17 to +11.02 ps), port skew and the clock
power's last digits moved; the leakage by class and threshold of section
11 holds within 0.1 uW (one BUFx4 from LVT to SLVT).

The own checks in ``runZ``'s ``make signoff`` passed: layout checks
(track share M6 8.65%, M7 24.48%; SLVT share 0.93%; GDS layers; port
skew 39.4 ps at SS and 33.2 ps at FF), scan shift through 16 chains in
1,448 cycles, the four-state and reset tree checks; each demonstration
failed as it must. ``make views-check`` (6 min 10 s) and ``make
views-check-demo`` on ``runZ``'s views passed: 63,228 instances, 126,456
supply pins, 64,464 SPEF nets a corner, Liberty clock-to-output at TT
70% and at FF 53% of SS's; the nine damaged views failed as they must.
``make picture`` drew ``runs/layout_routed.png`` from ``runZ``'s final
database.

Second build. ``runW``'s clone was fast-forwarded to 4397dc7 and ``make
signoff FLOW_THREADS=7 NUM_CORES=7`` run in it, against ``runZ``'s record:
**SIGNOFF PASS**, 29 passed, the record compared
and passed (21 of 21 figures; setup +2.12 ps, hold +4.03 ps, port skew
39.35 ps, power 83.57 mW and cell area 9,324.9 um2, as in ``runZ``), lock
not applicable, since that clone has no locked limits beside it. Its own
checks passed as ``runZ``'s did, scan shift through 16 chains in 1,448
cycles among them.

Release. From the working checkout at 4397dc7, with ``build`` linked to
``runZ``'s build folder and the locked limits beside it, ``signoff run
signoff/ruse_ish.toml --release -j 8 --out build/signoff/release``:
**SIGNOFF PASS**, 30 passed, not applicable
frozen, antenna, rebuilt and levels, in 22 min 19 s beside ``runW``'s
sign-off; its own DRC draw, the default one, passed as in ``runZ``'s run.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  clocks       16 of 16 items passed, 1303 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ruse_ish: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock's items: 0 of 3 locked files missing or changed, 0 pending rows
not on the locked list (``signoff/pending`` is empty), 0 locked limits
files left out.

DRC draws, each ``signoff run signoff/ruse_ish.toml --only drc --seed N
-j 2 --out build/signoff/drc_seedN``, rounds 5 on in ``runY``'s clone on
``runYfx``'s final GDS, which equals ``runZ``'s (above); rounds 1 to 4
ran on ``runX``'s GDS (section 11), which differs from it only in the two
cells above, inside a window that the later rounds drew at least three
times. Every
draw passed drc with 0 judged markers. Counted as in section 11:

======== ================ ========== ============== ============ ===================
Round    Seeds            GDS        Windows drawn  New windows  Distinct, of 440
======== ================ ========== ============== ============ ===================
record   default          ``runX``   88             88           88
1        2, 3, 4, 5       ``runX``   191            118          206
2        6, 7, 8, 9       ``runX``   196            36           242
3        10, 11, 12, 13   ``runX``   203            19           261
4        14, 15, 16, 17   ``runX``   202            16           277
5        18, 19, 20, 21   ``runYfx`` 208            10           287
6        22, 23, 24, 25   ``runYfx`` 203            15           302
7        26, 27, 28, 29   ``runYfx`` 199            6            308
8        30, 31, 32, 33   ``runYfx`` 204            10           318
9        34, 35, 36, 37   ``runYfx`` 199            10           328
10       38, 39, 40, 41   ``runYfx`` 202            6            334
11       42, 43, 44, 45   ``runYfx`` 201            4            338
======== ================ ========== ============== ============ ===================

Round 11 (seeds 42 to 45, at ``-j 3``, after the release run) added 4
windows, so the stop rule (a round of four that adds fewer than five) was
reached there; rounds 5 to 10 had added 10, 15, 6, 10, 10 and 6. The 102
windows that no draw reached lie over the SRAMs or between them in their
band along the south edge (50), in that band beyond the SRAMs at its west
and east ends (17), at the core's west and east ends above the band (34,
the five outer columns each side), and in the middle of the core (1). The
draw favours windows dense in cells; over the SRAMs and at both ends few
come up.

Windows drawn (``.``) and never drawn (``X``), by grid cell, north at the
top; the SRAMs stand in rows 0 to 4, from x 32.6 to 362 um:

.. code-block:: text

   row 10 y  93.0 .....X..............................X..X
   row  9 y  83.7 .XX.X................................X.X
   row  8 y  74.4 XXXXX...............................XXXX
   row  7 y  65.1 .X..X...............................XXXX
   row  6 y  55.8 .XX................................XX..X
   row  5 y  46.5 X.X.X..............................X.XXX
   row  4 y  37.2 XX.....XX..........................XXXXX
   row  3 y  27.9 .X..X..X.X..XX...X....X.......X.XXXX...X
   row  2 y  18.6 ..XXXX.X.....XX..X.......XXX..XXX..XX.XX
   row  1 y   9.3 XXX.X...X...XXX..X...X...X.X...XX..X.XX.
   row  0 y   0.0 .XX......X..X............X.X..XXX.......
