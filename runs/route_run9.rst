.. ----------------------------------------------------------------------------
.. route_run9.rst
.. Post-route rounds sized to route movement: trials runM to runP
.. ----------------------------------------------------------------------------

===================================================================
Run record: post-route rounds sized to route movement, runM to runP
===================================================================

Release 1.1's second build, ``runL`` (8 threads), stopped in its post-route
stage with FLW-0950 after four rounds, while ``runK`` (12 threads) closed in
two (record of release 1.1). This record gives the causes that ``runL``
shows, the changes to the post-route stage at eb4ca30 and later, and two
pairs of trials of the changed stage from saved first routes: ``runM``
(12 threads) and ``runN`` (8) at eb4ca30, ``runO`` (12) and ``runP`` (8)
at c6be3c9. They are trials from saved first routes, not a release.

Both first routes came from clean clones of bf784dc, built side by side
to the first route at 12 and 8 threads on a new host. Neither equals
``runK``'s or ``runL``'s: both took ``runK``'s path through the tree stage
and global route (103 leaf buffers, 169 slew and 565 hold buffers), where
``runL`` had parted, and both first routes ended after nine passes
(37,777, 8,568, 7,462, 374, 17, 8, 8, 2, 0) where ``runK`` ended after
eight. The two first routes gave the same counts pass for pass and the
same timing (setup at SS -21.01 ps, hold at FF -15.15 ps), though their
databases differ byte for byte. ``runO`` (12 threads, c6be3c9) **closed the
post-route stage in two rounds** (FLW-0954), with 0 router violations at
every route and no pin left without a fix: setup at SS +14.13 ps, hold at
SS, TT and FF +15.15, +14.62 and +6.99 ps on its own timing, 8,021 hold
buffers and delay cells in all. Its final stage kept no threshold swap.
Its first sign-off run read the same slacks as the flow to the hundredth
of a ps and passed 28 checks, but ended **SIGNOFF FAIL** on one item of
the check ``record``: cell area 9,574.8 um2 against the 9,332.3 um2 of
``runK`` that ``runs/signoff.csv`` records (the check allows 187 um2). A
second run with ``--record`` ended **SIGNOFF PASS** with 28 checks
(section 6). ``runO`` is the only trial that reached the final stage and
sign-off. ``runP`` (8 threads, the same commit) gave the same first round
figure for figure and was stopped in its second round's route, when its
session ended, without a verdict; it is replaced by the clean pair of
release builds in the record of release 1.1.


1. Causes
=========

**Margins set without knowing how far a route moves an endpoint.** Each
round put delay cells in front of endpoints under 5 ps of hold and routed
the whole block again from its guides, and the stage exited at 2 ps. The
route moved endpoints by more than the 3 ps between the two: in ``runL``
the worst hold at SS went from +6.38 ps after round 3 to -0.69 ps after
round 4, and the worst setup at SS from +4.91 ps after round 2 to
-0.64 ps after round 3. Setup was repaired by threshold swaps only to the
2 ps exit margin, so the next route could take it under again.

**Pins where setup and hold meet.** A delay cell at an endpoint delays the
long path into it as much as the short one. Two pins of ``runL`` had no
setup room for one (FLW-0981) and got nothing.

**Flow and sign-off read input-port hold differently.** The port budgets
of the committed SDC count from the register nearest the mean clock
arrival (``at_mean_arrival``). The flow read the SDC once, in the tree
stage, on unrouted wires and with two corners loaded, and every later
stage kept the register chosen there in its written SDC. Sign-off reads
the committed SDC after the routed SPEF, one corner a session, and chooses
again. At FF the two registers' latencies differed, so hold on input-port
paths read about 0.9 ps better in the flow than at sign-off (``runK``:
+4.27 against +3.38 ps).

**The incremental route.** A bounded search ran on the first route of
``runM``'s build, copied, at bf784dc and 4 threads, each probe in an
openroad session of its own in the post-route stage's setup. Two sessions
took an inventory, one as the first route's (``5_1_grt.odb`` and the
detailed route's setup hook) and one as the post-route stage's
(``5_2_route.odb`` and the stage's own setup). They load the same objects:

============================================ =============================== ==============================
Object                                       First route's session           Post-route session
============================================ =============================== ==============================
V1 keep-outs                                 17,888                          17,888, the same boxes
Non-default rules                            69 on 146 nets, M1 to M3 at     the same
                                             layer spacing (FLW-0937)
Technology vias, stand-in via on V9          7, default                      the same
Routing layers, clock layers                 M2 to M7, M4 to M7              the same
Route guides                                 701,453 on 64,734 nets          the same
Preferred pin access points                  240,147                         the same, point for point
Router settings                              ``-droute_end_iter 64``         ``-droute_end_iter`` of the
                                                                             stage
============================================ =============================== ==============================

With nothing changed, ``detailed_route`` in the post-route setup stopped
in its first pass with DRT-1231 on the SE pins of two nets that no edit
had touched (``net15450`` and ``net15526``). The first route leaves a wire
that crosses the edge of a router worker as two collinear segments that
meet on that edge, one of them cut short there. Where the edge falls
inside a pin of the same net (the 1.02 um M2 bar of the SDFHx1 SE pin), a
router in a later session takes the cut end for a connection to the pin,
and a worker whose box holds that end but none of the pin's access points
stops. The first route's DEF holds 7 such pairs on a gcell line, on 7
nets, one of them ``_001232_``, the net of ``runJ``'s recorded stop. With
the 7 pairs joined before the route (a probe script on the DEF, no shape
changed), the same route ran through and ended with 0 violations. The
route took 27.6 min at 4 threads and 26.4 GB with nothing to route, since
its first pass still builds every worker over all routed nets. The
router's checker (``drt::check_drc``) on the unchanged first route found
1,036 markers (EOL keep-out, spacing and end-of-line, mostly on M2 and M3,
the kinds of ``runJ``'s 295), each read by hand lying in the gap between
two via pads whose joining segment is in the database, and its count
changed with the size of the box checked. Why, and whether ``runJ``'s 295
markers are these, was not found. The stage therefore keeps the route
from the guides in every round, with the margins below; a route of only
the changed nets, with split nets routed again, is left for later.


2. Changes
==========

The post-route stage (``flow/route_eco.tcl``, ``flow/route_eco_extract.tcl``,
settings in ``flow/config.mk``) was changed at eb4ca30 and f614bfd:

* **Margins sized to a route's movement.** Setup is repaired by threshold
  swaps to the exit margin plus the setup movement, and hold by delay
  cells to the exit margin plus the hold movement, in every round. The
  movement allowed starts at the largest change that ``runL``'s routes
  gave a near-critical endpoint (7.1 ps of hold, 5.6 ps of setup) and
  rises to the 99.9th percentile that the stage measures between two of
  its own routes, over the endpoints that the round did not touch, where
  that is larger (FLW-0887). A delay cell goes in only where setup at its
  pin can take its own delay at SS (32 ps, HB1xp67) on top of the setup
  margin, 39.6 ps at the starting values.
* **Every endpoint measured.** The timing sessions write every endpoint's
  setup and hold slack at SS, TT and FF. After each route the stage logs,
  per corner and side, the median, 99th and 99.9th percentile and maximum
  of the change since the last route, apart for the endpoints in the
  fan-out of a cell that the round changed (FLW-0893).
* **Delay cells on the short path's branch.** Where an endpoint has no
  setup room, the delay cell goes at the last input pin back along the
  worst hold path whose setup slack can take it (FLW-0891). A pin that is
  left without a fix and still misses is named (FLW-0981).
* **Timing read as sign-off reads it.** After extraction, each corner is
  timed in an openroad session of its own on the committed SDC, read after
  the SPEF, so that the port budgets count from the register that sign-off
  would choose on the same wires. The three sessions run side by side.
* Setup at SS is met to the setup margin in round 1, before any delay cell
  goes in, and the SLVT share is logged after the swaps (FLW-0888).
* FLW numbers are unique again: the scan chain check had reused two of the
  tree stage's.


3. The trials
=============

Each trial ran in its own clean clone, with a copy of its build's folder
taken after the first route, through ORFS' own targets
(``make orfs-do-5_3_fillcell``, then ``orfs-do-5_route``,
``orfs-do-5_route.sdc``, ``orfs-do-finish`` and ``orfs-do-gds``, then
``signoff run signoff/ruse_ish.toml -j N --out build/signoff/RUN``):

========= ======= ======== =====================================================================
Run       Threads Commit   What became of it
========= ======= ======== =====================================================================
``runM``  12      eb4ca30  round 1 closed all but 4 FF hold endpoints; stopped in round 2, whose
                           margins the scan enable pins had set to 31.5 ps of hold
``runN``  8       eb4ca30  stopped in its round 1 route with ``runM``; it was paused for 7 min
                           while the host ran out of memory
``runO``  12      c6be3c9  closed in 2 rounds (FLW-0954); sign-off FAIL on the recorded cell area
                           only, PASS with ``--record`` (section 6)
``runP``  8       c6be3c9  round 1 equal to ``runO``'s in every figure; stopped in round 2's
                           route when its session ended, no verdict
========= ======= ======== =====================================================================

``runM``'s first round started from margins of 7.6 ps of setup and 9.1 ps
of hold and measured the movement of section 4. Over all endpoints its
99.9th percentile was 25.6 ps of setup and 29.5 ps of hold, all of it on
the scan enable pins, so the stage asked round 2 for 31.5 ps of hold and
would have put a delay cell on most endpoints. It was stopped, and c6be3c9
measures only endpoints within 30 ps of slack, takes their largest loss
rather than a percentile, counts threshold swaps as changes, and starts
hold at 11.5 ps.

Rounds, with slacks from the stage's own timing sessions (ps, worst over
both modes' paths as the flow times them):

=========================== ================= ================= ================= =========
Figure                      First route       ``runM`` round 1  ``runO`` round 1  ``runO``
                                                                                  round 2
=========================== ================= ================= ================= =========
Margins: setup, hold        --                7.60, 9.10        7.60, 13.50       18.29,
                                                                                  13.50
Threshold swaps             --                3                 3                 6
Delay cells                 3,372 before      1,972             4,295             354
Worst setup after swaps     -21.01            8.61              8.61              27.70
Route passes                37,777 ... 2, 0   38,146, 8,715,    39,004, 8,783,    38,581,
                                              7,626, 440, 28,   7,999, 471, 20,   8,918,
                                              6, 6, 0           2, 2, 0           7,964,
                                                                                  408, 11,
                                                                                  3, 3, 0
Router violations           0                 0                 0                 0
Route wall time             1 h 0 min         59 min 46 s       55 min 18 s       53 min
Setup SS                    -21.01            +10.29            +7.04             +14.13
Hold SS, TT, FF             -11.23, -10.94,   +2.83, +2.63,     +11.86, +5.35,    +15.15,
                            -15.15            -0.46 (4)         -1.64 (6)         +14.62,
                                                                                  +6.99
=========================== ================= ================= ================= =========

``runP`` made the same round 1 edits as ``runO`` (3 swaps, 4,295 delay
cells, setup 8.61 ps after the swaps), and its route and timing after
them gave the same figures, so the stage does not depend on the thread
count here. The SLVT share after the swaps
was 2.28% in round 1 and 2.14% in round 2 (FLW-0888; the delay cells
dilute it). Area and leakage were measured by sign-off on ``runO`` only
(section 6).

**Why round 1 leaves input-port endpoints short.** Every endpoint under
the exit margin after either first round was a D pin of
``u_packet_fifo.g_input[0]`` fed from a ``pkt_in_tdata`` port, and each
had got a delay cell in that round: ``runO`` repaired
``group_data[23]`` from -8.64 ps toward 13.5 ps and found -1.64 ps
after the route. A report of that path at FF on ``runO``'s first route and
on its round 1 route (probe sessions, flow SDC) shows why. The delay cell
sits at the flip-flop, at the far end of the 12.9 ps wire from the input
buffer. It adds 22.7 ps, but the path loses that wire's delay at the D pin,
and the D pin's slew falls from 47.6 to 8.0 ps, which raises the
flip-flop's hold time from 2.13 to 5.21 ps. The path gained 6.8 ps, not the
21 ps that the repair counted on, whose session still held the old net's
routed parasitics and none for the new net. On the same route the
committed SDC, read after the SPEF, chooses another reference register
(``u_packet_fifo.g_entry[7].word[77]`` in place of
``u_lookup.meta_e4[124]``), 1.07 ps earlier at FF, which is the flow's
former gap to sign-off on input-port paths. Round 2 timed these
endpoints on their routes and repaired them (FF hold +6.99 ps after it); what the stage needs is
parasitics for the changed nets before it judges its own repair, which
has not been done.


4. Movement of one route
========================

The movement was measured between ``runM``'s first route and its
round 1 route (eb4ca30, 12 threads), per endpoint, from the endpoint lists
that the stage's timing sessions write (``5_3_eco_route.endpoints.*`` and
``5_3_eco_round1.endpoints.*``). "Changed" endpoints are those in the
fan-out of a cell that round 1 added or moved, or of a driver whose load
it changed (3,147); at eb4ca30 the three threshold swaps of that round were
not yet counted among them. "Near" endpoints had under 30 ps of slack on
the first route. Sizes of the change and the largest loss are in ps.

====== ====== ===== ========= ========= ====== ====== ======= ====== =============
Corner Side   Group Class     Endpoints Median p99    p99.9   Max    Largest loss
====== ====== ===== ========= ========= ====== ====== ======= ====== =============
SS     setup  all   untouched 20,559    0.85   14.11  25.58   49.81  35.55
SS     setup  all   changed   3,147     22.48  56.26  65.00   66.77  66.77
SS     setup  near  untouched 24        4.35   49.81  49.81   49.81  2.70
SS     setup  near  changed   2         1.52   5.27   5.27    5.27   1.52
SS     hold   all   untouched 31,467    1.63   23.65  28.53   32.55  25.06
SS     hold   all   changed   3,147     20.76  47.98  54.22   55.21  25.37
SS     hold   near  untouched 169       1.59   9.66   11.20   11.20  11.20
SS     hold   near  changed   956       22.30  42.72  53.77   53.77  3.93
TT     setup  all   untouched 20,559    0.67   10.56  16.56   35.19  35.19
TT     setup  all   changed   3,147     15.79  37.46  43.26   44.26  44.26
TT     hold   all   untouched 31,467    1.33   23.51  28.96   33.26  23.64
TT     hold   all   changed   3,147     14.00  33.26  39.27   39.52  19.08
TT     hold   near  untouched 8,553     0.27   3.84   8.49    11.93  10.86
TT     hold   near  changed   2,038     15.00  35.69  39.32   39.52  6.27
FF     setup  all   untouched 20,559    0.52   8.84   16.23   34.95  34.95
FF     setup  all   changed   3,147     12.21  26.74  32.45   34.59  34.59
FF     hold   all   untouched 31,467    1.10   24.43  29.51   33.77  20.83
FF     hold   all   changed   3,147     11.10  25.51  29.63   34.74  14.78
FF     hold   near  untouched 12,916    0.27   4.09   7.27    9.50   9.50
FF     hold   near  changed   2,734     11.42  25.78  29.65   34.74  14.31
====== ====== ===== ========= ========= ====== ====== ======= ====== =============

No endpoint had under 30 ps of setup at TT or FF. Over all endpoints the
99.9th percentile of the untouched ones is 25 to 30 ps, but the endpoints
that move that far are scan enable pins (3,049 of the 3,067 untouched
endpoints that moved over 10 ps at FF), whose slack is 200 to 1,000 ps:
the enable tree is routed anew with the rest. Near the margin the
untouched endpoints moved 7.3 ps (p99.9) and 9.5 ps (max) in hold at FF,
and 11.2 ps at SS. The largest setup changes near the margin are gains, on
the paths of the three swaps. These figures set the hold movement at
11.5 ps and leave the setup movement at 5.6 ps (section 2).

``runO``'s round 1, with the movement measured as at c6be3c9 (untouched
endpoints within 30 ps, FLW-0893): largest loss 16.29 ps of setup at SS
(13 endpoints), 10.73, 10.83 and 10.87 ps of hold at SS, TT and FF
(36, 6,562 and 10,265 endpoints; p99.9 7.05 ps at TT and 7.61 ps at FF).
Round 2 therefore repaired setup to 18.29 ps and kept hold at 13.5 ps. Its
route moved untouched endpoints near the margin by at most 9.19 ps of hold
at SS, 9.26 ps at TT and 11.32 ps at FF (14,657 endpoints, p99.9 7.71 ps):
the FF loss came within 0.2 ps of the 11.5 ps allowed, so the hold
movement is not yet known to be bounded by it.


5. Pins mended on their branch
==============================

In round 1 of ``runO`` (and alike in ``runP``) eight endpoints missed
hold by more than the margin but had too little setup room for a delay
cell of their own. Each got its delay cell on its short path's branch
(FLW-0891), at an input pin that the long path does not pass:

=============================================== ============ ================ ============
Endpoint                                        Setup (ps)   Delay cell at    Setup (ps)
=============================================== ============ ================ ============
``u_output_stage.g_main[4].group_keep[2]/D``    29.5         ``_082741_/B``   557.3
``u_admission.result_ready/D``                  36.4         ``_102035_/A1``  335.0
``u_output_stage.g_main[7].group_data[59]/D``   30.9         ``_083863_/B``   368.6
``u_output_stage.g_main[7].group_data[46]/D``   38.4         ``_084314_/B``   367.2
``u_output_stage.g_main[7].group_data[57]/D``   33.3         ``_084030_/B``   438.0
``u_output_stage.g_main[7].group_data[41]/D``   27.0         ``_084402_/B``   372.6
``u_admission.beat_ready/D``                    32.6         ``_102017_/B2``  50.7
``u_output_stage.g_main[4].group_data[21]/D``   28.7         ``_088067_/B``   395.4
=============================================== ============ ================ ============

Register names are shortened (the ``$_DFF_P_`` and ``$_SDFF_PN0_``
suffixes are left out). Setup is the worst at SS on the first route, at
the endpoint and at the pin that took the cell.

Round 2 of ``runO`` mended a ninth the same way,
``u_output_stage.g_main[5].group_data[13]/D`` (setup 34.0 ps), with a cell
at ``_087126_/B`` (setup 403.9 ps). The stage ended with every endpoint at
or over the exit margins and reported no pin left without a fix
(FLW-0983: 9 mended on their branch, 0 left).


6. Sign-off
===========

``signoff run signoff/ruse_ish.toml -j 12 --out build/signoff/runO`` on
``runO`` (its own clone at c6be3c9, 15 min 20 s) gave:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 314 s
   PASS  drc          3 of 3 items passed, 665 s
   PASS  clocks       16 of 16 items passed, 914 s
   FAIL  record       20 of 21 items passed, 0 s
           fail cell_area_um2: 9574.8, recorded as 9332.3 (within 187)
   SIGNOFF FAIL ruse_ish (not signed off): 28 passed; failed: record;
     not applicable: lock, frozen, antenna, rebuilt, levels

Its figures beside ``runK``'s (release 1.1 attempt) and the flow's own:

================================ ============== =============== ===============
Figure                           ``runK``       ``runO``        ``runO``, flow
================================ ============== =============== ===============
Setup SS (ps)                    +8.56          +14.13          +14.13
Hold SS, TT, FF (ps), both modes +8.55, +4.90,  +15.15, +14.62, +15.15, +14.62,
                                 +3.38          +6.99           +6.99
Cell area (um2)                  9,332.3        9,574.8         --
Hold buffers and delay cells     3,863          8,021           8,021
Power at SS (mW)                 84.77          84.88           --
Leakage (mW)                     2.78           2.79            --
IR drop                          2.71%          2.71%           --
Port skew (ps)                   32.8           33.0            --
Clock slew at TT (ps)            35.2           36.9            --
================================ ============== =============== ===============

The flow's timing sessions and sign-off now agree at every corner, the
input-port paths at FF included, where the flow had read 0.9 ps better
than sign-off before (section 1). The larger margins cost 4,158 delay
cells over ``runK``, 242.5 um2 (2.6%) of cell area and 0.01 mW of
leakage. The recorded cell area is the figure of the build that wrote
``runs/signoff.csv``, ``runK``; a build of this flow changes it by more
than the check allows, so the record must be written again from the
release build, as the release procedure does. ``signoff run --record``
on ``runO`` was started to show that the rest passes with its own
record; it writes ``runs/signoff.csv`` only in the trial's clone.

The second run, ``signoff run signoff/ruse_ish.toml --record -j 12 --out
build/signoff/runO_record``, ended:

.. code-block:: text

   SIGNOFF PASS ruse_ish: 28 passed; not applicable: lock, frozen,
     antenna, rebuilt, levels, record

With ``--record`` the check ``record`` writes the figures rather than
comparing them, so this pass does not judge the cell area against an
earlier build; that comparison stands failed against ``runK``'s record.
``runs/signoff.csv`` in this repository still holds ``runK``'s figures.

7. Not run, and left alone
==========================

* ``runO``'s sign-off failed only on the recorded cell area and passed
  with ``--record``. ``runP`` was stopped in its second round's route
  when its session ended, so the 8-thread trial has no verdict; the
  release pair replaces it. The own checks (scan shift,
  four-state, reset tree, layout checks, views) were not run on either
  trial.
* ``runL``'s first route could not be tried: its build folder was gone
  with the host, and both new builds took ``runK``'s path through global
  routing, so no trial ran on a first route that differs from ``runK``'s
  before detailed routing.
* The movement was measured within the stage only, between routes from
  the guides. The percentile over all endpoints that the issue proposed
  as the margin was tried in ``runM`` and dropped (section 3).
* The route of only the changed nets was not run as part of the stage.
  Its stop on untouched SE pins was traced (section 1), the 295 markers
  of ``runJ`` were not.
* Area and leakage of the larger margins were measured on ``runO`` only
  (section 6: +242.5 um2 of cell area and +0.01 mW of leakage over
  ``runK``); ``runM`` and ``runP`` reached no final stage.
* The input-port repair shortfall (section 3) has its cause but no fix.
