.. ----------------------------------------------------------------------------
.. release_1_1.rst
.. Release 1.1: clean builds of bf784dc (runK, runL), b931fda (runQ, runR) and f15116c (runS, runT)
.. ----------------------------------------------------------------------------

=========================
Run record: release 1.1
=========================

Release 1.1 is signed off on the third pair of clean builds, ``runS`` and
``runT``, two clean clones of f15116c built side by side on this host at 8
and 7 threads (section 10). ``signoff run signoff/ruse_ish.toml --record``
on ``runS``, the first to finish, ended SIGNOFF PASS and wrote
``runs/signoff.csv``, committed as 22908b5; plain ``signoff run`` on
``runT`` against that record ended SIGNOFF PASS; and ``signoff run
signoff/ruse_ish.toml --release``, from the working checkout at 22908b5
with ``build/`` linked to ``runS``'s build folder and the locked limits
beside it, ended **SIGNOFF PASS**. The commits between f15116c and
22908b5 change only the README, run records and ``runs/signoff.csv``,
none of the flow's or the design's inputs.

Sections 1 to 7 are the first attempt, ``runK`` and ``runL`` of bf784dc,
which did not meet the release's condition because ``runL`` stopped in
its post-route stage; section 8 is the second, ``runQ`` and ``runR`` of
b931fda, which stopped in the final stage; sections 9 and 10 are the
third, the release.

First attempt: ``runK`` and ``runL`` (bf784dc)
==============================================

The first attempt was commit bf784dc. Two clean clones of it, each with its own
empty build folder on this host, were built side by side from synthesis to
GDS and views, both started at 07:44 on the same day: ``runK`` at 12
threads (``make all FLOW_THREADS=12 NUM_CORES=12``) and ``runL`` at 8
(``make all FLOW_THREADS=8 NUM_CORES=8``). Neither build was moved to
another commit or restarted. The host had 15 cores and 47 GB; a 16 GB swap
file was added to it while the two first routes ran, against both
post-route stages peaking together (neither used it: swap in use stayed at
0 in every reading taken).

``signoff run signoff/ruse_ish.toml --release -j 12 --out
build/signoff/release``, from the working checkout at bf784dc with
``build/`` linked to ``runK``'s folder and the locked limits beside it,
ended SIGNOFF PASS, 30 checks passed, the lock check among them.
That attempt was not a release: the second build, ``runL``, stopped in
its post-route stage (FLW-0950) with hold under the exit margin after the
four rounds allowed (section 2), so the pair did not meet the release's
condition of two passing clean builds.
Frozen, antenna, rebuilt and levels had nothing to judge: the configuration
freezes nothing, the kit has no antenna rules, no rebuilt view is listed,
and no macro is a hardened block.

1. Runs and commands
====================

========================= ==================================================================
Run                       What it was
========================= ==================================================================
``runK`` build            clean clone of bf784dc, ``make all FLOW_THREADS=12 NUM_CORES=12``,
                          07:44 to 10:57 (3 h 13 min), exit 0
``runL`` build            clean clone of bf784dc, ``make all FLOW_THREADS=8 NUM_CORES=8``,
                          07:44 to 13:55, exit 2: stopped in the post-route stage (FLW-0950)
``runK`` record           ``signoff run signoff/ruse_ish.toml --record -j 12 --out
                          build/signoff/record`` from the working checkout: SIGNOFF PASS,
                          29 passed (record N/A: it wrote runs/signoff.csv), 13 min
``runK`` release          ``signoff run signoff/ruse_ish.toml --release -j 12 --out
                          build/signoff/release``, after the record run: SIGNOFF PASS,
                          30 passed (record compared and passed), 13 min
``runK`` DRC draws        ``signoff run ... --only drc --seed 2 -j 4 --out
                          build/signoff/drc_seed2`` and the same with ``--seed 3``:
                          SIGNOFF PARTIAL, drc passed in each
``runL`` sign-off         not run: the build stopped before its final stage
========================= ==================================================================

The first attempt at the release verdict combined ``--release`` and
``--record`` in one run, which the command refuses (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``,
exit 2, nothing judged). The record was then written by the full run above,
and the release run compared its figures with it. ``runs/signoff.csv``
comes from ``runK``'s record run.

2. Both builds, stage by stage
==============================

Flow figures are the flow's own: the placement estimate up to the first
route, then the post-route stage's second session on each route's
extraction, at SS unless a corner is named. Sign-off figures are
sign-off's. Times are wall-clock times from each stage's log.

The two builds agree exactly up to the tree stage (same tree, same hold
buffers, same slacks), and part from global routing on, where the thread
count changes the router's result. ``runK`` repeats the trial ``runJ``
(record ``route_run8.rst``) figure for figure from the tree stage on,
although ``runJ`` ran its tree stage and first route at 10 threads from
``runH``'s placement: its final database gives the same layout picture,
byte for byte, and the same sign-off figures.

============================================== ==================================== ========================================
Stage, figure                                  ``runK`` (12 threads)                ``runL`` (8 threads)
============================================== ==================================== ========================================
Synthesis, floorplan, placement (wall time)    6 min                                6 min
Tree stage: leaf buffers                       103 (102 + 1 pass)                   103 (102 + 1 pass)
Tree stage: port registers after balancing     -26.9 to +33.6 ps                    -26.9 to +33.6 ps
(core_clk)
Tree stage: hold buffers, setup, hold          2,807, +6.03, +1.05 ps               2,807, +6.03, +1.05 ps
Global route: slew buffers, hold buffers,      169 (88 nets), 565, 0                168 (87 nets), 556, 0
overflow
First route: violations by pass                37,777, 8,568, 7,462, 374, 17, 8, 8, 37,751, 8,399, 7,839, 448, 34, 8, 8, 0
                                               2, 0
First route (wall time, peak memory)           51 min 57 s, 19.5 GB                 1 h 17 min, 18.6 GB
After the first route: setup SS, hold SS, TT,  -21.01, -10.82, -10.46, -13.88       -34.55, -17.26, -11.95, -14.20
FF (ps)
Clock pins over 50 ps after the first route;   0; 0                                 0; 0
post-route clock buffers
Round 1: setup repair, delay cells             2 threshold swaps, 1 slew buffer;    4 threshold swaps, 1 slew buffer; 502
                                               384
After round 1: setup SS, hold SS, TT, FF (ps)  +12.57, +1.32, +3.93, -2.90          +12.18, +4.83, +3.57, -2.02
Round 2: delay cells; after it: setup SS, hold 107; +8.56, +9.86, +7.50, +4.27      88; +4.91, +8.18, +6.00, +0.54
SS, TT, FF (ps)
Round 3: delay cells; after it                 --                                   28; -0.64 (1 endpoint), +6.38, +6.23,
                                                                                    +0.57
Round 4: delay cells; after it                 --                                   30; +4.60, -0.69, +1.77, -1.06 (4
                                                                                    endpoints at FF)
Router violations at each route                0 (first), 0, 0                      0 (first), 0, 0, 0, 0
Post-route stage: end                          met in 2 rounds (FLW-0954)           FLW-0950 after 4 rounds: the build
                                                                                    stopped
Post-route stage (wall time, peak memory)      1 h 53 min, 22.7 GB                  4 h 37 min, 23.2 GB
Hold buffers and delay cells                   3,863                                4,011 (2 pins had no room for one)
Final stage, views, sign-off                   0 swaps kept; views; SIGNOFF PASS    not reached
                                               (29 record, 30 release)
Sign-off: setup SS; hold SS, TT, FF (both      +8.56; +8.55, +4.90, +3.38 ps        --
modes)
Sign-off: output hold at FF; port skew SS, TT, +22.7; 32.8, 24.2, 24.9 ps           --
FF
Sign-off: clock slew TT; IR VDD, VSS; power    35.2 ps; 2.71%, 2.57%; 84.77 mW      --
Sign-off: standard cells, cell area            63,995, 9,332.3 um2                  --
============================================== ==================================== ========================================

``runL``'s first route gave it 13.5 ps less setup at SS than ``runK``'s
(the same endpoint, ``u_lookup.u_bridge.ack_payload_core[25]``), which
round 1 mended by four threshold swaps; its rounds then moved hold at FF
under the 2 ps exit margin twice (13 endpoints after round 1, 2 after round
2), each time on a route from the guides that moved the wires around the
delay cells of the round before. Rounds 3 and 4 did the same with 28
and 30 cells: each route from the guides moved a few endpoints at FF and
SS under the margin again, and two pins had no room for a delay cell.
The cause is the one seen in ``runJ``'s first round, that a round's delay
cells are judged only on the next round's full route; it was not fixed.

3. Release run of ``runK``
==========================

Excerpt of the release run's output:

::

    signoff 1.6d: ruse_ish (block, asap7); logs in .../build/signoff/release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 135 s
    PASS  slack        42 of 42 items passed, 237 s
    PASS  drc          3 of 3 items passed, 565 s
            note: the deck ran on 88 of the die's 440 windows; --seed draws others
            note: 45070 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  routing      7 of 7 items passed, 591 s
    PASS  clocks       16 of 16 items passed, 772 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ruse_ish: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Worst paths of the release run, the same in both modes except setup:

============== ========== ==================================================== ==========================================================
Check          Slack      Start                                                End
============== ========== ==================================================== ==========================================================
Setup SS func  +8.56 ps   ``u_lookup.u_bridge.request_macro[4]$_DFFE_PP_/QN``  ``u_lookup.u_bridge.ack_payload_core[25]$_DFFE_PP_/D``
Setup TT func  +189.4 ps  ``pkt_in_tvalid``                                    ``u_packet_fifo.g_input[7].u_input_gate.u_icg/ENA``
Setup FF func  +249.6 ps  ``pkt_in_tvalid``                                    ``u_packet_fifo.g_input[7].u_input_gate.u_icg/ENA``
Setup SS shift +5,414 ps  ``fab_rst_n``                                        ``u_lookup.fm_write_e2[0]$_SDFF_PN0_/D``
Hold SS        +8.55 ps   ``pkt_in_tdata[174]``                                ``u_packet_fifo.g_input[2].group_data[46]$_DFF_P_/D``
Hold TT        +4.90 ps   ``pkt_in_tdata[372]``                                ``u_packet_fifo.g_input[5].group_data[52]$_DFF_P_/D``
Hold FF        +3.38 ps   ``res_meta[122]``                                    ``u_lookup.meta_e0[122]$_DFF_P_/D``
Output hold FF +22.7 ps   ``u_output_stage.g_main[1].group_data[51]$_DFF_P_``  ``pkt_out_tdata[115]``
============== ========== ==================================================== ==========================================================

Power (workload test, mode func, SS, 84.77 mW in all): SRAMs 74.83 mW;
logic 9.94 mW (clock network 2.71, registers 3.27, combinational 3.96);
leakage, counted within those, 2.78 mW. The SRAM figure is only what their
Liberty and the configured macro power state, so power is an estimate.

4. Own checks on ``runK``
=========================

Each ran in ``runK``'s clone on its build folder, one after the other, at 4
threads; every one passed (exit 0):

============================ ================================================================
Target                       Result
============================ ================================================================
``make scan-shift``          ``SCAN PASS 16 chains, 1448 cycles``; its cut chain 5 failed as
                             it must
``make fourstate``,          FOURSTATE PASS; the planted fault failed as it must
``fourstate-demo``
``make check-reset-tree``,   RESET_TREE PASS, 6 asynchronous flip-flops reach 3 output ports
``check-reset-tree-demo``    and no synchronous input; the planted fault failed as it must
``make check-layout``        M6 8.65%, M7 24.48% of tracks (limits 15%, 25%); SLVT 1,444 of
                             63,995 cells, 2.26% (limit 35%); no shape above M7; port
                             registers 32.8 ps (SS) and 24.9 ps (FF) from the mean
``make check-layout-demo``   each check failed on its damaged copy
``make report-track-share``, ``runs/track_share.rpt`` and ``runs/gds_layers.rpt`` written
``report-gds-layers``,       again, equal to the committed files byte for byte; the demo
``report-demo``              failed both on their damaged copies
``make views-check``         every view passed (GDS 154 cells; 64,009 instances; 128,018
                             supply pins; 65,226 nets in each SPEF; clock-to-output at TT 73%
                             and at FF 57% of SS)
``make views-check-demo``    each check failed on its damaged view
``make picture``             ``runs/layout_routed.png``
============================ ================================================================

5. Other DRC draws on ``runK``
==============================

Sign-off's DRC runs the deck on 88 of the die's 440 windows (a grid of 40
columns of about 9.9 um by 11 rows of about 9.3 um, each drawn with a
margin). Two more draws ran on ``runK``'s final GDS. ``make drc-windows
DRC_DIR=<run>/drc`` lists each window's extent (its via shapes' extent)
and counts the markers by rule and window:

======================== ======= ============= =================================== ======================
Draw                     Windows Judged        Stock-rule markers (not judged)     Rules with markers
                                 markers
======================== ======= ============= =================================== ======================
default (record run)     88      0             45,070                              17
``--seed 2``             88      0             43,728                              18
``--seed 3``             88      0             45,513                              16
======================== ======= ============= =================================== ======================

The three draws cover 171 distinct windows of the 440 (42 of the default
draw's windows recur in seed 2's, 36 in seed 3's, and 34 are shared by
seeds 2 and 3); the other 269 windows were not checked. Every marker lies
in a rule that the command counts as one stock blocks break too: M1.S.4-5
appeared in seeds 2 and 3 and not in the default draw; LIG.LISD.S.7 and
LIG.SDT.S.8 in the default draw and seed 2 only. No marker was judged, so
none is a listed miss.

6. Hand-off views of ``runK``
=============================

``make views`` ran within ``runK``'s ``make all`` (the target ``all`` is
``final views``) and wrote the 14 files of ``build/ruse_ish/views/``:
``ruse_ish.gds``, ``ruse_ish.lef``, ``ruse_ish.v``, ``ruse_ish_supply.v``,
``ruse_ish_{slow,typical,fast}.spef``, ``ruse_ish_{slow,typical,fast}.lib``
(each Liberty in a session with its corner alone),
``ruse_ish_{func,shift}.sdc`` and ``ruse_ish_{func,shift}_resolved.sdc``.
Views are build results and are not committed.

7. Not run in the first attempt, and left alone
===============================================

* The DRC deck checked 171 of the 440 windows over the three draws; the
  rest of the die was not checked.
* The own checks ran on ``runK`` only, not on ``runL``.
* ``runL`` wrote no final database, views or sign-off.
* Of the post-route stage's own stops, FLW-0950 fired in ``runL`` (the
  item below). FLW-0969 and FLW-0957 fired in neither build and have
  still not been seen to fire.
* ``runL`` did not close: four rounds left 4 hold endpoints under the
  2 ps margin at FF (-1.06 ps) and 1 at SS (-0.69 ps), and the stage
  stopped the build. No fix was made and the pair was not built again.
* Sign-off's hold at FF is below the flow's own (``runK``: +3.38 against
  +4.27 ps), on input-port paths, as in ``runJ``; the flow's 2 ps exit
  margin covers that, and the difference was not traced further.

8. Second attempt at the release: ``runQ`` and ``runR`` (b931fda)
=================================================================

After the post-route stage was changed (record ``route_run9.rst``), two
clean clones of b931fda, each with its own empty build folder in the build
cache, were started together at 21:21 on this host (15 cores, 47 GB, 16 GB
swap file) with ``make all``: ``runQ`` at 8 threads and ``runR`` at 7.
Wall times and peak memory are from each stage's log (ORFS' ``Elapsed
time`` and ``Peak memory`` lines).

============================================== ==================================== ========================================
Stage, figure                                  ``runQ`` (8 threads)                 ``runR`` (7 threads)
============================================== ==================================== ========================================
Synthesis to detailed placement (wall time)    7 min 1 s, 1.5 GB at most            7 min 6 s, 1.5 GB at most
Tree stage (wall time)                         4 min 59 s, 1.55 GB                  5 min 0 s, 1.55 GB
Global route: slew buffers, hold buffers       168 (87 nets), 556                   169 (88 nets), 565
Global route (wall time)                       8 min 44 s, 2.47 GB                  10 min 7 s, 2.47 GB
First route: violations by pass                37,751, 8,399, 7,839, 448, 34, 8,    37,777, 8,568, 7,462, 374, 17, 8, 8,
                                               8, 0                                 2, 0
First route (wall time, peak memory)           1 h 8 min 51 s, 17.7 GB              1 h 14 min 8 s, 17.4 GB
After the first route: setup SS; hold SS, TT,  -34.55; -13.69, -8.15, -8.82         -21.01; -11.23, -10.94, -15.15
FF (ps)
Round 1: margins (setup, hold); swaps; delay   7.60, 13.50; 16; 4,582; 5 pins       7.60, 13.50; 3; 4,295; 8 pins
cells; pins mended on their branch
Round 1 route: violations by pass              38,192, 8,859, 7,844, 432, 15, 3,    39,004, 8,783, ... (as ``runO``),
                                               3, 0                                 0 at the end
After round 1: setup SS; hold SS, TT, FF (ps)  +13.75; +15.99, +7.85, +2.14         +7.04; +11.86, +5.35, -1.64
Movement measured (FLW-0887)                   setup 6.89 ps, hold 11.50 ps         --
Round 2                                        not needed: met in 1 round           354 delay cells; stopped by hand in
                                               (FLW-0954)                           its route (below)
Post-route stage (wall time, peak memory)      1 h 9 min 28 s, 19.8 GB              --
Hold buffers and delay cells                   7,945                                --
Final stage                                    FLW-0956, build stopped              not reached
============================================== ==================================== ========================================

The two builds part at global routing, as ``runK`` and ``runL`` did, and
each repeats one of them up to the first route: ``runQ`` (8 threads) gave
``runL``'s repair and ``runL``'s first route pass for pass, ``runR`` (7
threads) ``runK``'s repair and the first route of the trials ``runM`` to
``runP``. In the session before, a clone at 8 threads had taken ``runK``'s
path, so the parting does not follow the thread count alone; its cause was
not looked into. ``runR``'s first round repeated ``runO``'s figure for
figure.

On ``runL``'s first route, where the stage of bf784dc stopped after four
rounds, the stage of b931fda **closed in one round** with 0 router
violations. ``runQ`` then **stopped in the final stage** at 00:02:40,
after 2 h 41 min 49 s, with FLW-0956: ``Setup 13.75 ps or hold -0.96 ps
is under 1 ps after the final stage``, at
``u_packet_fifo.g_input[0].group_data[28]`` (input ``pkt_in_tdata``, FF).

**Cause.** The final stage (``flow/final_eco.tcl``) timed both corners in
one session on the flow's SDC, whose port budgets count from the reference
register that ``at_mean_arrival`` chose at the tree stage, on unrouted
wires. The post-route stage already timed each corner in a session of its
own on the committed SDC read after the SPEF, as sign-off does. Probe
sessions on ``runQ``'s filled database with the final stage's own SPEF:

=============================================================== ==================
Session                                                         Hold at FF on that
                                                                pin (worst, ps)
=============================================================== ==================
Final stage as it was: both corners, flow SDC                   -0.96
Both corners, committed SDC read again after the SPEF           +3.91
One session a corner, committed SDC after the SPEF              +2.14
(``route_eco_extract.tcl``, the post-route stage's figure)
=============================================================== ==================

With both corners loaded, ``at_mean_arrival`` takes the register nearest
the mean at both corners; with one, the register nearest at that corner,
which is what sign-off reads. So neither two-corner reading is sign-off's.

**Fix (f15116c).** The final stage reads the committed SDC again after the
SPEF for its swaps, and its verdict is timed one session a corner at SS,
TT and FF on the database as it came (or on a copy of the swapped one),
through the post-route stage's own timing script (FLW-0882, FLW-0881,
FLW-0876); FLW-0956 now judges those figures. Tried on ``runQ``'s saved
post-route database in a clone of f15116c (``runQfx``: ``make
orfs-do-finish orfs-do-gds`` at 8 threads, 2 min): final stage met,
worst setup +13.75 ps and hold +2.14 ps over the three corners, no swap
kept. Three probe runs of the changed hook on the same database: with the
setup margin raised to 20 ps it kept 4 setup swaps and timed the swapped
copy one session a corner (setup +21.45 ps at SS, the session's own
+21.44 ps); with the hold target raised to 4.5 ps it kept none; with its
threshold raised from 1 to 3 ps, FLW-0956 stopped it (exit 2) on
+2.14 ps of hold, so the check is seen to fail.

``signoff run signoff/ruse_ish.toml -j 4 --out build/signoff/runQfx`` on
``runQfx`` (32 min, beside the new pair's first stages) read the flow's
one-corner figures to the hundredth of a ps:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1049 s
   PASS  clocks       16 of 16 items passed, 1769 s
   FAIL  record       20 of 21 items passed, 0 s
           fail cell_area_um2: 9569.7, recorded as 9332.3 (within 187)
   SIGNOFF FAIL ruse_ish (not signed off): 28 passed; failed: record;
     not applicable: lock, frozen, antenna, rebuilt, levels

Setup at SS +13.75 ps; hold at SS, TT and FF +15.99, +7.85 and +2.14 ps
in both modes, all three on ``pkt_in_tdata[28]`` to
``u_packet_fifo.g_input[0].group_data[28]``; output hold at FF +21.0 ps;
port skew 36.3, 25.2 and 24.2 ps at SS, TT and FF (limit 47.15); clock
slew at TT 32.6 ps; IR drop 2.68% (VDD) and 2.58% (VSS); power 84.89 mW,
leakage 2.79 mW; 68,077 placed cells, 9,569.7 um2 of cell area; 0 judged
DRC markers in the default draw. The record check compares with
``runK``'s figures, which ``runs/signoff.csv`` still holds, as for
``runO``. ``runQfx`` is a trial from a saved post-route database, not a
clean build, and the lock was not compared (its clone has no locked
limits beside it).

``runR`` was stopped by hand at 00:33, in its second round's route, to
give the host's cores to the new pair; its round 1 had left hold at FF
at -1.64 ps on 6 input-port endpoints, as ``runO``'s did, and its second
round had put in ``runO``'s 354 delay cells.

9. Third attempt: ``runS`` and ``runT`` (f15116c)
=================================================

Two clean clones of f15116c, each with its own empty build folder in the
build cache, were started together at 00:36 with ``make all``: ``runS``
at 8 threads and ``runT`` at 7, while ``runQfx``'s sign-off (4 threads)
ran beside their first stages. Both took ``runL``'s and ``runQ``'s path
through global routing (168 slew buffers in 87 nets, 556 hold buffers),
so at 7 threads ``runT`` did not repeat ``runR``: the repair at global
routing does not give one result a thread count on this host, and the
cause was not looked into. Both first routes equal ``runQ``'s pass for
pass (37,751, 8,399, 7,839, 448, 34, 8, 8, 0), as do their timing after it
and their first rounds' edits (16 swaps, 4,582 delay cells).

============================================== ==================================== ========================================
Stage (wall time, peak memory)                 ``runS`` (8 threads)                 ``runT`` (7 threads)
============================================== ==================================== ========================================
Tree stage                                     5 min 47 s, 1.57 GB                  5 min 42 s, 1.55 GB
Global route                                   10 min 27 s, 2.47 GB                 10 min 35 s, 2.47 GB
First route                                    1 h 8 min 3 s, 17.5 GB               1 h 16 min 5 s, 17.3 GB
============================================== ==================================== ========================================

Both were stopped together at 02:35, in their first post-route round's
route, when the working session ended; section 10 gives how each resumed
and what followed.

10. Release: ``runS`` and ``runT`` (f15116c), resumed and signed off
====================================================================

Each build was resumed at 02:35:10 in its own clone with the command that
had started it (``make all FLOW_THREADS=8 NUM_CORES=8`` for ``runS``,
``FLOW_THREADS=7 NUM_CORES=7`` for ``runT``), on its own build folder, with
nothing in the clone changed: make found every stage up to the first
route (``5_2_route.odb``) up to date and ran again the post-route stage,
whose run had been stopped, and all after it. The post-route stage starts
from the saved first route and its own inputs only, so the resumed
stage is the stage that a build without the stop would have run; the
figures below show it repeating ``runQ``'s stage exactly. ``runS``
ended at 04:11:17 (exit 0, 1 h 36 min 7 s after the resume, 20.8 GB at
most), ``runT`` at 04:18:58 (exit 0, 1 h 43 min 48 s, 20.6 GB).

============================================== ==================================== ========================================
Stage, figure                                  ``runS`` (8 threads)                 ``runT`` (7 threads)
============================================== ==================================== ========================================
Synthesis to detailed placement (wall time)    8 min 23 s, 1.48 GB at most          8 min 28 s, 1.48 GB at most
Tree stage                                     5 min 47 s, 1.57 GB                  5 min 42 s, 1.55 GB
Global route: slew buffers, hold buffers       168 (87 nets), 556                   168 (87 nets), 556
Global route (wall time)                       10 min 27 s, 2.47 GB                 10 min 35 s, 2.47 GB
First route: violations by pass                37,751, 8,399, 7,839, 448, 34, 8,    the same
                                               8, 0
First route (wall time, peak memory)           1 h 8 min 3 s, 17.5 GB               1 h 16 min 5 s, 17.3 GB
After the first route: setup SS; hold SS, TT,  -34.55; -13.69, -8.15, -8.82         the same
FF (ps)
Round 1: margins (setup, hold); swaps; delay   7.60, 13.50; 16; 4,582; 5 pins       the same
cells; pins mended on their branch
Round 1 route: violations by pass              38,192, 8,859, 7,844, 432, 15, 3,    the same
                                               3, 0 (one attempt)
After round 1 (one session a corner): setup    +13.75; +15.99, +7.85, +2.14         the same
SS; hold SS, TT, FF (ps)
Movement measured (FLW-0893, untouched         setup SS 6.89 (7 endpoints); hold    the same
endpoints near the margin, largest loss, ps)   SS 3.50, TT 7.09, FF 10.57
Movement allowed from here on (FLW-0887)       setup 6.89 ps, hold 11.50 ps         the same
Post-route stage: end                          met in 1 round (FLW-0954)            met in 1 round (FLW-0954)
Post-route stage, resumed (wall time, peak     1 h 13 min 42 s, 19.8 GB             1 h 24 min 8 s, 19.7 GB
memory)
Hold buffers and delay cells                   7,945                                7,945
Final stage: swaps kept; verdict (FLW-0876)    0; setup +13.75, hold +2.14 ps       0; setup +13.75, hold +2.14 ps
Final stage, fill and GDS (wall time)          8 min 34 s                           7 min 54 s
Views (wall time)                              13 min 48 s                          11 min 42 s
============================================== ==================================== ========================================

The two builds gave one layout. Their 6_final.def and 6_final.v are
equal byte for byte, and klayout's LayoutDiff found their final GDS (and
the GDS views) equal; of the views, the LEF, both netlists, the three
Liberty files and both mode SDCs are equal byte for byte, the SPEF files
differ only in their date line, and the resolved SDCs only in the order
of four ``set_timing_derate`` lines. The 72 lines of the post-route and
final stages' own messages (FLW) are the same in both logs. Both repeat
``runQ`` from global routing to the end of the post-route stage, and
``runQfx``'s final stage.

Sign-off runs, each with its own ``--out``:

========================= ==================================================================
Run                       What it was
========================= ==================================================================
``runS`` record           ``signoff run signoff/ruse_ish.toml --record -j 8 --out
                          build/signoff/record``, from the working checkout with
                          ``build/`` linked to ``runS``'s folder, 04:11 to 04:32
                          (20 min 39 s, 7.8 GB at most): SIGNOFF PASS, 29 passed (record
                          not applicable: it wrote ``runs/signoff.csv``, committed as
                          22908b5)
``runT`` sign-off         ``signoff run signoff/ruse_ish.toml -j 7 --out
                          build/signoff/plain`` in ``runT``'s clone, fast-forwarded to
                          22908b5 for the record, 04:32 to 04:59 (27 min): SIGNOFF PASS,
                          29 passed, record compared and passed (21 of 21 items); lock
                          not applicable (that clone has no locked limits beside it)
``runS`` release          ``signoff run signoff/ruse_ish.toml --release -j 8 --out
                          build/signoff/release`` from the working checkout at 22908b5,
                          ``build/`` linked to ``runS``'s folder, 04:32 to 04:56 (23 min 52
                          s, beside ``runT``'s run): SIGNOFF PASS, 30 passed, lock and
                          record among them
========================= ==================================================================


The three runs read the same 104 figures, to the last digit, but for the
bench's own wall time (``rtl_simulation_s``). Excerpt of the release
run's output (notes left out):

::

    signoff 1.6d: ruse_ish (block, asap7); logs in .../relS/build/signoff/release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 226 s
    PASS  slack        42 of 42 items passed, 517 s
    PASS  drc          3 of 3 items passed, 1192 s
    PASS  clocks       16 of 16 items passed, 1406 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ruse_ish: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Sign-off figures, the same in ``runS``'s record and release runs and in
``runT``'s run:

============================================== ==========================================================
Figure                                         ``runS`` and ``runT``
============================================== ==========================================================
Setup, func, SS, TT, FF                        +13.75, +177.27, +235.03 ps
Hold, func and shift, SS, TT, FF               +15.99, +7.85, +2.14 ps
Output hold, SS, TT, FF                        +59.9, +35.9, +21.0 ps
Port registers from the mean (core_clk), SS,   36.3, 25.2, 24.2 ps (limit 47.15), 0 of 1,376 over
TT, FF
Clock slew at TT                               32.6 ps (limit 60)
Signal slew, capacitance                       269 ps at SS (limit 320); 13.6 of 23.04 fF at FF
IR drop, VDD and VSS                           2.68% (16.9 mV), 2.58% (16.2 mV)
Power, workload, SS                            84.89 mW: SRAMs 74.83, clock 2.71, registers 3.26,
                                               combinational 4.09; leakage 2.79 of the total
Placed cells, cell area, utilisation           68,077; 9,569.7 um2; 49.0%
Wire length, vias                              643,178 um, 832,771
Router violations, DRC judged markers          0, 0 (45,140 stock-rule markers, not judged)
============================================== ==========================================================

Worst paths:

============== ========== ==================================================== ==========================================================
Check          Slack      Start                                                End
============== ========== ==================================================== ==========================================================
Setup SS func  +13.75 ps  ``u_header_fifo.read_pointer[0]$_SDFFE_PN0P_/QN``    ``u_output_stage.g_main[0].group_data[12]$_DFF_P_/D``
Setup TT func  +177.3 ps  ``pkt_in_tvalid``                                    ``u_packet_fifo.g_input[0].u_input_gate.u_icg/ENA``
Setup FF func  +235.0 ps  ``pkt_in_tvalid``                                    ``u_packet_fifo.g_input[0].u_input_gate.u_icg/ENA``
Setup SS shift +5,387 ps  ``fab_rst_n``                                        ``u_lookup.fm_write_e2[11]$_SDFF_PN0_/D``
Hold SS, TT,   +15.99,    ``pkt_in_tdata[28]``                                 ``u_packet_fifo.g_input[0].group_data[28]$_DFF_P_/D``
FF             +7.85,
               +2.14 ps
Output hold FF +21.0 ps   ``u_output_stage.g_main[1].group_keep[5]$_DFF_P_``   ``pkt_out_tkeep[13]``
============== ========== ==================================================== ==========================================================

Own checks
----------

Each ran in ``runS``'s clone on its build folder, one after the other at 4
threads, beside ``runS``'s record run; ``make scan-shift`` ran in
``runT``'s clone as well. Every one passed (exit 0):

============================ ================================================================
Target                       Result
============================ ================================================================
``make scan-shift``          ``SCAN PASS 16 chains, 1448 cycles`` in ``runS`` and in
                             ``runT``; its cut chain 5 failed as it must in each
``make fourstate``,          FOURSTATE PASS; the planted fault failed as it must
``fourstate-demo``
``make check-reset-tree``,   RESET_TREE PASS, 6 asynchronous flip-flops reach 3 output ports
``check-reset-tree-demo``    and no synchronous input; the planted fault failed as it must
``make check-layout``        M6 8.65%, M7 24.48% of tracks (limits 15%, 25%); SLVT 1,458 of
                             68,077 cells, 2.14% (limit 35%); no shape above M7; port
                             registers 36.3 ps (SS) and 24.2 ps (FF) from the mean
``make check-layout-demo``   each check failed on its damaged copy
``make report-track-share``, ``runs/track_share.rpt`` and ``runs/gds_layers.rpt`` written
``report-gds-layers``,       again, equal to the committed files byte for byte; the demo
``report-demo``              failed both on their damaged copies
``make views-check``         every view passed (GDS 156 cells; 68,091 instances; 136,182
                             supply pins; 69,308 nets in each SPEF; clock-to-output at TT 73%
                             and at FF 57% of SS)
``make views-check-demo``    each check failed on its damaged view
``make picture``             ``runs/layout_routed.png``
============================ ================================================================

DRC draws
---------

Sign-off's DRC runs the deck on 88 of the die's 440 windows, drawn by a
seed. Besides the default draw of the record and release runs, six draws
ran on ``runS``'s final GDS, each as ``signoff run signoff/ruse_ish.toml
--only drc --seed N -j 3 --out build/signoff/drc_seedN`` from the working
checkout (SIGNOFF PARTIAL, drc passed in each; 12 to 16 min each, four
side by side): seeds 4, 5, 6 and 7, new, and seeds 2 and 3 again, drawn
on ``runK`` before, so that their windows could be counted with the new
ones. ``make drc-windows DRC_DIR=build/signoff/<run>/drc`` listed each
draw's windows and counted its markers by rule and window (exit 0 on
each):

======================== ======= ============= =================================== ======================
Draw                     Windows Judged        Stock-rule markers (not judged)     Rules with markers
                                 markers
======================== ======= ============= =================================== ======================
default (record run)     88      0             45,140                              17
``--seed 2``             88      0             43,974                              17
``--seed 3``             88      0             45,667                              15
``--seed 4``             88      0             42,744                              15
``--seed 5``             88      0             45,279                              16
``--seed 6``             88      0             45,041                              16
``--seed 7``             88      0             44,453                              16
======================== ======= ============= =================================== ======================

Counted by the grid cell (40 columns by 11 rows over the die) that holds
each listed window's centre, the seven draws cover **230 distinct windows
of the 440**; the four new seeds alone cover 195, and the default draw
with seeds 2 and 3 covers 171, the count found on ``runK`` (whose
window lists are gone, so the windows themselves were not compared). The other 210 windows were not
checked by any draw. Every marker lies in one of 18 rules that the
command counts as rules that stock blocks break too, and none was
judged, so none is a listed miss. Of those rules, GATE.S.1 appeared only
in seed 5's draw, LIG.SDT.S.8 only in the default draw and seed 2, and
LIG.LISD.S.7 in the default draw and seeds 2, 6 and 7; the other 15 in
every draw. The markers' cause was not traced further than the command's
own grouping of them.

Not run, and left alone
-----------------------

* The DRC deck checked 230 of the 440 windows over seven draws; the other
  210 windows were not checked.
* Own checks other than ``make scan-shift`` ran on ``runS`` only; ``runT``
  gives the same layout (equal DEF, netlist and GDS compare), which was
  taken in place of running them twice.
* ``runT``'s sign-off compared no lock, since its clone has no locked
  limits beside it; the release run on ``runS`` compared them.
* Both builds were stopped once, in the post-route stage's route, by the
  end of a working session, and resumed from their saved first routes;
  neither ran from synthesis to views without that stop.
* FLW-0969 and FLW-0957 have still not been seen to fire in any build.
* The repair at global routing still does not give one result a thread
  count on this host (section 9); both builds of this pair took the same
  path, so the pair does not show that a build at either thread count
  gives this layout.
* The final stage's own threshold swaps still time both corners in one
  session (hold at FF +3.91 ps there against +2.14 ps one session a
  corner); it kept no swap in either build, and its verdict is timed one
  session a corner.

Known weaknesses, listed and not fixed in this release
------------------------------------------------------

* A delay cell at an input-port flip-flop sharpens the slew at its D pin
  and so raises its hold time, which the repair's own timing does not
  see, since it has no parasitics for the new nets: a first round can
  leave such endpoints short (``runO`` and ``runR``: -1.64 ps at FF on 6
  endpoints after round 1). In ``runS`` and ``runT`` the worst hold at
  every corner is such an endpoint (``pkt_in_tdata[28]``), at +2.14 ps at
  FF.
* The hold movement between routes is not shown to be bounded: in
  ``runO``'s second round an untouched endpoint near the margin moved
  11.32 ps at FF against the 11.5 ps allowed; ``runS`` and ``runT``
  measured at most 10.57 ps.
* The margins cost hold cells: 7,945 hold buffers and delay cells in
  ``runS`` and ``runT`` (8,021 in ``runO``), against ``runK``'s 3,863,
  and 2.5% more cell area (9,569.7 against 9,332.3 um2).
* The route of only the changed nets is not in the flow; each round
  routes the whole block again from its guides (the detailed router's
  own elapsed time in this pair's round: 1 h 2 min in ``runS``, 1 h 12
  min in ``runT``).
