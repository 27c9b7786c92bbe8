.. ----------------------------------------------------------------------------
.. release_1_2.rst
.. Release 1.2: hold cells by class, incremental route, RVT recovery
.. ----------------------------------------------------------------------------

=========================
Run record: release 1.2
=========================

Release 1.2 recovers area and leakage on the design of release 1.1 without
a change of function: the RTL, testbench, reference model, outline, pins,
grid, limits, port budgets, uncertainties and derates are those of f15116c.
Its flow changes are judged here on the saved databases of ``runS``, the
release build of release 1.1, and on the trial build ``runU``. The release
pair and its sign-off are in section 9.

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

10. Release pair
================

The pair was not built. Two clean clones of 96555b7, ``runV`` (8 threads,
``make signoff SIGNOFF_ARGS=--record``) and ``runW`` (7 threads, ``make
all``), were started and stopped in their tree stage when trial F showed
the refill fault. No DRC draw was made for this release, no sign-off ran
on any of its builds, and none of its targets has a sign-off figure.

11. Not run, and weaknesses
===========================

* The release pair, its sign-off, the ``--release`` run and the DRC
  window draws.
* A full build through the final stage with every change together.
* The tree stage's recovery takes about 25 min at 6 threads.
* The hold report's table and its summary line disagree by one cell
  between two classes (118 and 1,229 against 119 and 1,228).
* The incremental route's movement is not bounded; trial B's largest loss
  was 15.3 ps, and only the rounds catch it.
* The RVT FF views of XOR2, XNOR2 and HAxp5 in the kit come from a later
  library version; those cells are kept off the recovery.
* The mixed-threshold rows were not checked by the DRC deck.
