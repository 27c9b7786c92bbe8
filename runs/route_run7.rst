.. ----------------------------------------------------------------------------
.. route_run7.rst
.. Release 1.1 attempt, runs runH and runI
.. ----------------------------------------------------------------------------

===========================================================
Run record: release 1.1 attempt, runH (12 threads) and runI
===========================================================

``runG`` ended SIGNOFF PASS with hold at FF passing by +0.07 ps. A second
clean build of the same flow inputs (a clone of 1248d1f, flow files equal to
eea0948's) on another machine of the same installation, at 12 threads, did
not reproduce it: sign-off ended SIGNOFF FAIL on ``slack``, with hold at FF
at -3.27 ps on six endpoints of the packet FIFO's lane group 7 input
registers. This record gives the cause, the fixes in the tree stage and the
post-route stage, the trials of the tree stage, and two clean builds of
the new flow, ``runH`` at 12 threads and ``runI`` at 8. ``runH``'s
``signoff run --release`` ended SIGNOFF FAIL on ``slack`` alone, with two
hold misses of at most 6.4 ps on scan inputs of the header FIFO (section
6), and ``runI`` was stopped in the post-route stage, so release 1.1 was
not made.

1. Cause
========

The two builds were equal up to the tree stage and parted at global
routing (165 and 166 slew buffers). Only an excerpt of the second build's
sign-off report was at hand here, not the report itself. By that excerpt,
its worst hold path ends on a lane
group 7 input register whose clock runs through two port-skew buffers, the
lane group's clock gate, three of the gate's buffers and
``clock_sink_buffer_1819579``, a leaf buffer that the post-route stage
added in series (35.7 ps). The capture clock was then 43 ps later than the
reference register's, so each input bit of the lane needed about 45 ps of
hold delay from its port.

Two steps made that margin fragile:

* The post-route stage added its clock sink buffers after the tree stage
  had balanced the port registers, so a leaf buffer moved port registers'
  latency after their hold had been repaired at the tree stage.
* The post-route stage repaired hold to 12 ps against the first detailed
  route, removed every signal wire and routed the whole block again. The
  second route moved the delays of the repaired paths, and the final stage
  could only swap thresholds on what it left.

On the placement of a 12-thread build (equal to ``runG``'s, see section 3)
the tree that the builder makes leaves 32 input registers of lane group 7
at 80 to 83 ps of clock slew on three leaf nets (slow corner, placement
estimate), so a leaf buffer after routing was to be expected there.

2. Fixes
========

* **Tree stage** (``flow/cts_finish.tcl``, ``flow/route_clock_slew.tcl``).
  Before the port registers are balanced and hold is repaired, every clock
  net that holds a port register with more than 40 ps of clock slew (slow
  corner, placement estimate, ``CTS_SINK_SLEW_PS``) gets a BUFx4 at the
  registers' centroid. The buffer is fed from the net above the leaf's
  driver, beside that driver, so the registers keep about the latency that
  the tree gave them, and the balancing that follows sees it.
* **Post-route clock buffers.** The stage after the first route still
  buffers every register over 50 ps (slow corner, routed). Where port
  registers are among the loads, the buffer is fed from above in the same
  way, so their latency stays where the tree stage balanced it.
* **Post-route repair as an ECO on the first route**
  (``flow/route_eco.tcl``, ``flow/route_eco_extract.tcl``). The routed
  parasitics are extracted in a second openroad session, because
  extraction rewrites the wires that it reads and drops the router's patch
  shapes. Delay cells go in front of endpoints under 5 ps of hold
  (``ROUTE_ECO_HOLD_MARGIN_PS``) on those parasitics, only the new and
  changed cells are legalized, and only the nets that the repairs changed
  lose their wires, with every net that reaches an SE pin (section 4). The
  router then routes those nets on the kept routing. If it stops on a pin
  without access point (DRT-1231), the wires of that pin's net are removed
  as well and the route is run again, up to 12 times. No second route of
  the whole block is made.
* **Input hold of lane group 7.** Its cause was the latency added after
  the tree stage. With the two changes above, lane group 7's input
  registers are balanced once, with their leaf buffers, at the tree stage.
  No port budget, uncertainty or derate was changed.

3. Trials of the tree stage
===========================

The tree stage was run four ways on the same placement (the 12-thread
placement of these sources). Without the new buffers it gave ``runG``'s
figures exactly (2,814 hold buffers, setup +6.38 ps, hold +1.80 ps), so the
placement is ``runG``'s. The spread of the port registers is from the
flow's own balancing report after its last round, and then from sign-off's
mean-arrival measure on the stage's database (slow corner, placement
estimate, after hold repair and detailed placement).

============================== ======== ================ ================ ======= ===== ============
Leaf buffers in the tree stage Buffers  After balancing  Stage's database Setup   Hold  Hold buffers
============================== ======== ================ ================ ======= ===== ============
none (``runG``'s tree)         0        -27.5 to +36.9   -45.0 to +21.0   +6.38   +1.80 2,814
every net, in series           50       -50.0 to +33.4   -58.8 to +30.1   +5.73   +1.05 2,975
every net, fed from above      50       -26.6 to +50.5   -47.8 to +45.5   +2.37   +1.53 2,777
port-register nets, from above 16       -26.3 to +36.7   -46.0 to +34.3   +3.25   +1.87 2,827
============================== ======== ================ ================ ======= ===== ============

In series, the buffers made the late registers of the output stage's lane
group 7 later, the balancing moved that lane's gate up past a buffer, and
its early registers ended at -58.8 ps, beyond the 47.15 ps window. Fed from
above on every net, the new branches slowed the upper nets of the register
tree, and ungated port registers (``u_admission.result_ready``,
``u_lookup.valid_e0``) reached +45.5 ps. The release flow buffers only the
nets that hold port registers (last row). Its spread is close to that of
``runG``'s tree, whose sign-off read 35.8 ps.

4. The scan enable nets in the post-route route
================================================

The first build of the post-route stage (commit f84bd93) removed the wires
of the 899 changed nets only. The router, in the stage's own session,
stopped twice on SE pins of nets that no edit had touched, as in
``runE``'s trial:

::

    [ERROR DRT-1231] Pin u_lookup.meta_e0\[50\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0927] Route attempt 1 stopped on u_lookup.meta_e0\[50\]$_DFF_P_/SE: the wires of net15578 are removed too.
    [INFO DRT-0199]   Number of violations = 3060.
    [INFO DRT-0199]   Number of violations = 1090.
    [ERROR DRT-1231] Pin u_packet_fifo.g_input\[6\].group_data\[28\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0927] Route attempt 2 stopped on u_packet_fifo.g_input\[6\].group_data\[28\]$_DFF_P_/SE: the wires of net15539 are removed too.

Each attempt took about a quarter of an hour, and a net whose wires had
been removed routed cleanly in the next attempt. Every stop seen so far
(two in ``runE``'s trial, two here) was on an SE pin, on a net of the scan
enable tree, which spans the block and so lies beside many repairs. The
stage was stopped in its third attempt, and from 8866a26 on it removes the
wires of every net that reaches an SE pin together with the changed nets.
Why the router finds no access point on a pin that its first route
reached was not found. The next build of the stage then stopped once on a
D pin (section 5), so the stops are not confined to the scan enable tree.

5. The builds
=============

``runH`` is ``make views FLOW_THREADS=12 NUM_CORES=12`` and ``runI`` is
``make signoff FLOW_THREADS=8 NUM_CORES=8``, each in a clean clone of
f84bd93 on an empty ``build/``, started together at 19:12 UTC. Both were
stopped in the post-route stage's third route attempt (section 4); the
clones were moved to 8866a26, which changes only ``flow/route_eco.tcl``,
and make restarted the post-route stage alone from each build's
``5_2_route.odb`` at 21:46. ``runI`` was stopped for good at 22:47, when its
second route attempt had the same figures as ``runH``'s, to give
``runH`` the machine.

The two builds gave the same figures at every stage that both finished,
down to each pass of the first detailed route, so on this machine 8 and 12
threads route alike. The table gives ``runH``'s figures from the flow's
logs, with ``runG``'s and the second build of eea0948 beside them.

========================================= ============== ============== ====================
Stage                                     runG           Rebuild        runH (runI alike)
========================================= ============== ============== ====================
Tree stage: leaf buffers for port regs    --             --             16
Hold buffers after the tree               2,814          2,814          2,827
Setup, hold after the tree (ps)           +6.38, +1.80   --             +3.25, +1.87
Slew, hold buffers at global route        165, 364       166, 523       147, 440
First route, violations by pass           37,835,        38,185, ...    37,832, 8,717,
                                          8,812, ...                    7,739, 481, 20, 11,
                                                                        11, 0
Routed, before repair: setup, hold (ps)   --             --             -25.46, -19.73
Clock sink buffers after the route        18             --             14 (one fed from
                                                                        above)
Post-route delay cells                    3,475          3,682          442 (4 rounds),
                                                                        0 misses left
Nets routed again after the repair        every net      every net      1,146 (899 changed,
                                                                        247 scan enable),
                                                                        689 with wires
Post-route route                          0 violations   --             711 violations,
                                                                        unchanged from pass 6
Hold buffers and delay cells, last        6,653          --             3,709
Final stage after its swaps (ps)          setup -2.40 to  hold -6.38,    setup +7.38, hold
                                          +9.11, hold     13 misses      -6.36, 2 misses
                                          -9.69 to +0.83                 left
Port registers, final stage               51.4 to 43.3   --             43.1 ps
========================================= ============== ============== ====================

The incremental route, in its second attempt after one more DRT-1231 stop
(``u_lookup.meta_e3\[144\]$_DFF_P_/D``, a D pin this time), went from
8,175 violations after its first pass to 711 after its fifth, and then ran
its remaining passes to the 64th without changing anything, each in under
a second:

::

    [INFO DRT-0199]   Number of violations = 711.
    [INFO DRT-0198] Complete detail routing.
    [INFO FLW-0928] Incremental route done in 2 attempts; 1 untouched nets were routed again for pin access.

By the router's report, 413 of the 711 are metal spacing, 323 of all lie
on M1 and 166 on M2, and 24 are shorts. The nets most often named are the
supply rails (VSS 237 times, VDD 130) and the first nets of the gated
clock trees (``clknet_0_*``, over 200 times) and the clock gates' output
nets, for example::

    violation type: Metal Spacing
        srcs: net:clknet_0_u_packet_fifo.g_input\[2\].group_clk net:VSS
        bbox = (82.0980, 65.3490) - (82.1340, 65.3670) on Layer M1

Most of those clock nets were not among the changed nets (one
``clknet_0`` net took a post-route clock buffer), and the first route had
left no violation on them. Why the router, in a session of its own on the
routed database, finds these markers and then leaves them was not found.
The stage ends with the design routed and its check passing, so ``runH``
went on to fill, the final stage and its views. Sign-off's own routing,
DRC and LVS checks passed on the result (section 6); its routing check
notes that it holds nets with a non-default rule to the LEF's spacing,
not to that rule's, and the clock trees' first nets carry such a rule.

6. Sign-off of runH
===================

``signoff run signoff/ruse_ish.toml --release -j 12 --out
build/signoff/release`` ran from the working checkout on ``runH``'s
database (``build/`` linked to it), with the locked copy beside the
checkout, and ended in 19 minutes:

::

    PASS  lock         3 of 3 items passed, 0 s
    FAIL  slack        38 of 42 items passed, 258 s
            fail hold/func/TT: -0.002314 ns (at least 0), u_header_fifo.g_entry[3].word[25]$_DFF_P_/QN to u_header_fifo.g_entry[3].word[27]$_DFF_P_/SI; 2 of 23060 endpoints miss, by 0.002892 ns in all
            fail hold/func/FF: -0.006363 ns (at least 0), u_header_fifo.g_entry[3].word[25]$_DFF_P_/QN to u_header_fifo.g_entry[3].word[27]$_DFF_P_/SI; 2 of 23060 endpoints miss, by 0.01171 ns in all
    PASS  lvs          7 of 7 items passed, 271 s
    PASS  routing      7 of 7 items passed, 535 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 674 s
    SIGNOFF FAIL ruse_ish (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels

The shift mode fails on the same two endpoints by the same figures. Every
other check passed, clock slew, port skew, electrical, IR, DRC (88
windows) and LVS among them, and the lock check compared the locked bench,
model and limits and passed. The two misses are shift paths inside entry 3
of the header FIFO. By sign-off's FF report, the capture register
``word[27]`` hangs behind ``clock_sink_buffer_219490``, a BUFx4 that the
post-route stage added in series on that entry's leaf for seven registers
(31.7 ps), while its chain neighbour ``word[25]`` sits on the leaf above, so
the clock arrives 54 ps later at the capture register (0.2689 against
0.2147 ns). The post-route repair left no miss on its own parasitics, and
the final stage read the same -6.36 ps after its swaps (flow's figure,
equal to sign-off's to the hundredth), so the delay cells that the repair
put there fell short after the route; which delay moved was not traced.
These two misses stand in ``signoff/pending``.

The table sets ``runH``'s sign-off figures beside ``runG``'s.

========================== ================================ ================================
Figure                     runG (eea0948)                   runH (8866a26), --release
========================== ================================ ================================
Setup at SS                +9.1 ps                          +7.4 ps
Hold at SS, TT, FF         +3.3, +5.6, +0.07 ps             +6.3, -2.3, -6.4 ps (2 endpoints)
Port skew, SS, TT, FF      35.8, 25.4, 22.5 ps              35.0, 25.1, 23.7 ps
Clock slew at TT           52.2 ps                          42.1 ps
IR drop, VDD and VSS       2.74%, 2.55%                     2.67%, 2.56%
Power, workload            84.8 mW                          84.8 mW
Standard-cell area         9,478.7 um2                      9,302.9 um2
Hold buffers, delay cells  6,653                            3,709 (flow's count)
Verdict                    SIGNOFF PASS, 28 passed          SIGNOFF FAIL, 29 passed, slack
========================== ================================ ================================

7. Not run or not checked
=========================

* ``runH``'s sign-off failed on two hold endpoints (section 6). No fix of
  them was tried. ``runs/signoff.csv`` was not written from that run and
  still holds ``runG``'s record. The own checks (scan shift, four-state,
  reset tree, layout checks, view checks) were not run on ``runH``.
* The second build, ``runI``, was stopped at 22:47 in its post-route
  route, with figures equal to ``runH``'s up to there.
* The two builds did not rest on one commit from start to end: both ran
  f84bd93 to the first route and 8866a26 for the post-route stage, whose
  inputs from the earlier stages did not change (only
  ``flow/route_eco.tcl`` differs between the two commits).
* The trials of section 3 ran on one placement and were judged at the
  tree stage only, on the placement estimate.
* The post-route stage in the detailed router's own session, whose router
  keeps the access points of its first route (as the flow's antenna
  repair does), was not tried. Nor was the old route of the whole block
  after the repair together with the new tree stage.
