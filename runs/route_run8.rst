.. ----------------------------------------------------------------------------
.. route_run8.rst
.. Post-route closure in rounds: trial runJ from runH's databases
.. ----------------------------------------------------------------------------

========================================================================
Run record: post-route closure in rounds, trial ``runJ`` from ``runH``
========================================================================

``runH`` (record ``route_run7.rst``) failed sign-off on two hold endpoints
at FF and TT, and its post-route route ended with 711 router violations
that nothing stopped. This record gives the cause of each, the fixes in
the tree stage and the post-route stage, and ``runJ``, a trial of the
changed flow from ``runH``'s saved placement (``3_place.odb`` of its build
folder). ``runJ`` is a trial, not a release: it was not built from a clean
clone, and its stages ran from two commits (section 4).

``runJ``'s sign-off ended **SIGNOFF PASS**, 29 checks passed (lock,
frozen, antenna, rebuilt and levels had nothing to judge; lock because the
trial's checkout has no locked copy beside it), with +8.56 ps of setup at
SS and +8.55, +4.90 and +3.38 ps of hold at SS, TT and FF in both modes.
Its post-route stage added no clock buffer, met its exit margins in two
rounds, and every one of its routes ended with no router violation, but
only once it routed the whole block again from its guides in each round:
the incremental route of the changed nets alone stood at 295 markers
(section 3.2). No clean build of this flow has been made.

1. Causes
=========

**A clock edit after hold repair, timed on an estimate.** ``runH``'s tree
stage buffered only the clock nets that held port registers. After the
first route the post-route stage found 107 clock pins over 50 ps (slow
corner, routed) on 14 nets and buffered them. ``clock_sink_buffer_219490``
went in series on seven registers of header FIFO entry 3, whose scan
chain neighbours ``word[25]`` and ``word[12]`` stayed on the net above, and
the stage repaired hold with the new nets on their placement estimate.
After the incremental route, hold at FF was -6.36 ps on ``word[27]/SI`` and
``word[13]/SI``. The worst leaves of ``runH``'s tree, with the clock slew
of their worst pin at the slow corner on the tree stage's placement
estimate and on the first route's extraction (a probe script on
``4_cts.odb`` and on ``5_2_route.odb`` with its SPEF):

=================================================== ========== ============== ======== ======
Net                                                 Registers  Sinks' extent  Estimate Routed
=================================================== ========== ============== ======== ======
``clknet_2_1_0_u_packet_fifo.g_entry[9].gated_clk`` 1 (+14     93.4 x 14.0 um 85.1     91.0
                                                    buffers)
``clknet_2_1_0_u_packet_fifo.g_entry[4].gated_clk`` 1 (+14)    95.0 x 13.8 um 97.2     88.8
``clknet_2_1_0_u_packet_fifo.g_entry[7].gated_clk`` 1 (+14)    95.6 x 13.0 um 85.0     87.7
``clknet_3_1_0_u_lookup.g_select[2].select_clk``    13         8.0 x 6.2 um   67.0     73.9
``clknet_3_5__leaf_core_clk_regs``                  1 (+9)     91.2 x 39.2 um 75.7     67.5
``clknet_3_0_0_u_lookup.g_select[1].select_clk``    10 (+1)    29.0 x 34.8 um 70.5     63.6
``tree_sink_buffer_3_net15991``                     19         9.2 x 11.3 um  58.1     59.7
=================================================== ========== ============== ======== ======

Two kinds stand out: single registers that the builder hung on an upper
net spread over 90 to 113 um among the next level's buffers, and leaves
of 10 to 19 registers in a few um whose driver is too weak for them. Over
all 11,033 register clock pins the estimate and the routed figure agree
(correlation 0.97, median ratio 1.00), and every pin over 45 ps after
routing was over 35 ps on the estimate.

**Open loop after the route.** Nothing extracted or timed the design
between the incremental route and the final stage, which can only swap
thresholds.

**A route that ends dirty and passes.** From its fourth pass on, ``runH``'s
incremental route stood at 711 violations, and each of the 60 passes that
followed took no time: the router saw nothing that it could reroute. By
its report, 196 were M1 spacing between a ``clknet_0_*`` net and VDD or
VSS and 34 more M2 spacing on such nets. One of them read back from
``5_2_route.odb``: ``clknet_0_u_packet_fifo.g_input[2].group_clk`` has a
VIA12 at (82.125, 65.385), a pin-access via of the first route, whose M1
enclosure lies 18 nm from the rail: the LEF's M1 spacing, half the 36 nm
that the tree's non-default rules (``CTS_NDR_*``) give M1 to M3. The first
route placed the via and called its route clean; a router in a later
session reads the via back as a wire of the rule and holds it to 36 nm,
but does not move wires that it was not asked to route. Clock nets run on
M4 to M7, so the doubled spacing on M1 to M3 guards no clock wire there.
The stage also checked only ``design_is_routed``.

**One host gives no spread.** ``runH`` and ``runI`` were equal at every
stage. A flow whose last timing is not measured on its final wires and
repaired in a loop can only be shown robust on other hosts, so the loop
is the fix here, not a second build on this one.

**Message numbers.** FLW 943, 990 and 991 were each used by two scripts.

2. Fixes
========

* **Tree stage** (``flow/cts_finish.tcl``, ``flow/route_clock_slew.tcl``).
  Every clock net, not only those with port registers, is checked before
  the port registers are balanced and hold is repaired: registers over
  35 ps (slow corner, placement estimate, ``CTS_SINK_SLEW_PS``) are split
  into clusters of at most 12 within 30 um of half perimeter, west to east,
  and each cluster gets a buffer at its centroid, BUFx8 above six
  registers and BUFx4 otherwise. Clusters with port registers are fed from
  the net above the leaf's driver, the others go in series. The check runs
  again in passes (``CTS_SINK_PASSES`` = 4) until no pin is over, and a
  net that a pass made and that is still over gets its buffer sized up
  rather than a second one behind it. The stage stops (FLW-0930) if pins
  are still over after the last pass.
* **Post-route stage in rounds** (``flow/route_eco.tcl``,
  ``flow/route_eco_extract.tcl``). The first route's database is extracted
  and timed at SS, TT and FF in a second session, which writes the SPEF
  and a summary of worst slacks, endpoints under the exit margins and
  clock pins over 50 ps. Should a clock pin be over, its buffers go in and
  are routed and extracted in a round of their own before any hold repair.
  Each round then swaps thresholds for setup, repairs slew and
  capacitance (first round), puts delay cells in front of endpoints under
  5 ps of hold on the routed parasitics, legalizes only the changed cells,
  routes the changed nets and the scan enable nets incrementally, writes
  the database, and has it extracted and timed at the three corners. The
  stage ends when every endpoint is at or over 2 ps of setup and hold at
  SS, TT and FF (``ROUTE_ECO_EXIT_SETUP_PS``, ``ROUTE_ECO_EXIT_HOLD_PS``),
  and stops with FLW-0950 after four rounds otherwise.
* **Routes end clean.** The clock rules take the layer's own spacing on M1
  to M3 before the first route and before every later one
  (``flow/route_detail_setup.tcl``), so that every session judges the
  pin-access vias alike; M4 to M7 keep the doubled spacing. The first
  route stops with FLW-0939 on any router violation
  (``flow/route_detail_check.tcl``), and each post-route route with
  FLW-0969, after the signal nets that its markers name have been routed
  again up to twice in its own session. A route runs at most 24 passes.
* **Final stage.** It stops with FLW-0956 if setup or hold is under 1 ps
  after its swaps.
* **Message numbers.** Every FLW number is used once across ``flow/``.

3. The trial
============

``runJ`` was run in a copy of ``runH``'s build folder on this host, from
``runH``'s ``3_place.odb``, stage by stage through ORFS' own targets
(``make orfs-do-cts``, ``orfs-do-5_1_grt``, ``orfs-do-5_2_route``,
``orfs-do-5_3_fillcell``, then ``orfs-do-5_route``, ``orfs-do-5_route.sdc``,
``orfs-do-finish`` and ``orfs-do-gds``):

* tree stage, global route and first route at 179c9fe, 10 threads (the
  commits up to 23cfffa changed only the post-route stage);
* the post-route stage first at 23cfffa, 12 threads, with the incremental
  route; it was stopped in its first round (section 3.2);
* the post-route stage again, in a copy of the folder taken after the first
  route, at 07328ef with ``ROUTE_ECO_ROUTE=full`` on the command line,
  12 threads (section 3.3); 9d19289 makes that the default and changes no
  other behaviour.

Before it, the post-route stage at 179c9fe ran on ``runH``'s own first
route (``5_2_route.odb``, ``runH``'s tree, 4 threads), to try the clock
rules on M1 to M3 against ``runH``'s 711 markers (section 3.1). It was
stopped in its first round to free the machine.

3.1 The clock rules against runH's markers
------------------------------------------

On ``runH``'s first route the stage found 107 clock pins over 50 ps and
put in 18 clock buffers in a round of their own (the clusters split one
net of 13 registers into 12 and 1, so four more buffers than ``runH``'s
14), with 279 nets to route again. With the clock rules at layer spacing
on M1 to M3, that route went 5,499, 604, 208, 10 and 0 violations by pass.
``runH``'s own post-route route, with the rules as the tree builder made
them, went 8,175, 1,691, 1,365, 726 and then 711 in every pass to the 64th.
The ``clknet_0_*`` markers were gone.

3.2 The incremental route in runJ
---------------------------------

On ``runJ``'s first route no clock pin was over 50 ps, so the stage added
no clock buffer. Round 1 swapped two cells to SLVT for setup, added one
slew buffer and 384 delay cells, and routed 1,003 nets again (the scan
enable nets among them). The route stopped once on a pin without access
point (``u_output_stage.g_main[1].group_data[27]$_DFF_P_/SI``, net
``_001232_``, untouched) and was run again; it then went 6,724, 815, 561,
303, 301 and stood at 295 violations from the sixth pass on. By the
router's report: 154 ``Recheck`` markers on single signal nets (88 on M2,
58 on M3, 5 on M4, 3 on M1), 70 spacing, end-of-line and short markers on
M3 between signal nets and the supply stacks, 35 corner-spacing markers
between signal or clock nets on M3, 9 V1 cuts against the stack
keep-outs, and a few others; none on a clock rule. The 152 signal nets
that the markers named were routed again in the same session, and the
router's report after that route was the same file, byte for byte.
The stage was stopped there. Why a router in a later session leaves
these markers on routes that a router in the first session makes clean
was not found; the pin access that each session computes is the first
suspect (the stops on pins without access point also point there), and
it was not traced. On ``runH``'s route, 216 of its 460 markers that did
not involve a clock rule lay 5 um or more from any cell that the stage had
added, so they are not the edits' own neighbourhood.

3.3 Routes from the guides
--------------------------

In the copy, round 1 made the same edits, removed the wires of every
signal net and routed the block from its guides in the stage's session,
as the first route does: 37,951, 8,357, 7,765, 381, 20, 5 violations and
then 1 to 4 until the 19th pass, which ended at 0.

The timing of each route, from the stage's second session on that
route's extraction (worst slack in ps; endpoints under the 2 ps exit
margins in brackets):

============================= =========== =========== =========== ========= =========== ===========
After                         Setup SS    Hold SS     Hold TT     Hold FF   Delay cells Violations
============================= =========== =========== =========== ========= =========== ===========
first route                   -21.01 (2)  -10.82 (24) -10.46 (31) -13.88    --          0
                                                                  (96)
round 1 (route from guides)   +12.57      +1.32 (1)   +3.93       -2.90     384         0
                                                                  (14)
round 2 (route from guides)   +8.56       +9.86       +7.50       +4.27     107         0
============================= =========== =========== =========== ========= =========== ===========

Setup at TT and FF was +186 ps or more throughout. Round 1 also swapped
two cells to SLVT for setup and added one slew buffer. Its route took 19
passes (37,951, 8,357, 7,765, 381, 20, 5, 5, then 1 to 4, and 0); round
2's took 8 (37,781, 8,420, 7,914, 480, 28, 5, 5, 0). The first round's
delay cells went in against the first route's wires, and the route from
the guides moved the rest: 14 endpoints fell under 2 ps at FF, the worst
the input registers of the packet FIFO's lane group 0
(``u_packet_fifo.g_input[0].group_data[23]``, -2.90 ps). Round 2 mended
them on round 1's wires, and its own route moved no endpoint under the
margin. The stage took 1 h 39 min at 12 threads (peak 22.3 GB) and ended
with FLW-0954. The final stage read the same figures (+8.56 ps setup,
+4.27 ps hold) before its swaps, kept none, and put the port registers at
38.8 ps from the mean clock arrival by its own measure.

4. Against runH, stage by stage
===============================

Flow figures are the flow's own (placement estimate up to the first route,
then the post-route stage's second session); sign-off figures are
sign-off's. ``runH``'s post-route stage had one repair and one route.

======================================== ============================ ==============================
Stage, figure                            ``runH``                     ``runJ``
======================================== ============================ ==============================
Tree stage: leaf buffers                 16 (port-register nets)      103 (every net; 102 + 1 pass)
Tree stage: port registers after         -26.3 to +36.7 ps            -26.9 to +33.6 ps
balancing (core_clk, slow)
Tree stage: hold buffers, setup, hold    2,827, +3.25, +1.87 ps       2,807, +6.03, +1.05 ps
Global route: slew and hold buffers      147 and 440                  169 and 565
First route: violations by pass          37,832 ... 481, 20, 11,      37,777, 8,568, 7,462, 374,
                                         11, 0                        17, 8, 8, 2, 0 (68 min)
Clock pins over 50 ps after the first    107                          0
route (slow, routed)
Post-route clock buffers                 14, after hold repair        0
Delay cells by round                     442 (one round)              384, 107
Post-route router violations             711 (not checked)            0, 0 (routes from the guides)
Post-route stage's last timing:          +7.38 ps                     +8.56 ps
setup at SS
Post-route stage's last timing:          not timed                    +9.86, +7.50, +4.27 ps
hold at SS, TT, FF
Final stage, before its swaps            +7.38 setup, -6.36 hold      +8.56 setup, +4.27 hold,
                                                                      no swap kept
Hold buffers and delay cells             3,709                        3,863
Standard cells (no fill, decap, taps)    63,747                       63,995
Sign-off: setup at SS                    +7.4 ps                      +8.56 ps
Sign-off: hold at SS, TT, FF             +6.3, -2.3, -6.4 ps          +8.55, +4.90, +3.38 ps
Sign-off: output hold at FF              --                           +22.7 ps
Sign-off: port registers from the mean   35.0, 25.1, 23.7 ps          32.8, 24.2, 24.9 ps
at SS, TT, FF (limit 47.15)
Sign-off: clock slew at TT (limit 60)    42.1 ps                      35.2 ps
Sign-off: IR drop VDD, VSS               2.67%, 2.56%                 2.71%, 2.57%
Sign-off: power                          84.8 mW                      84.77 mW
Sign-off: cell area                      9,302.9 um2                  9,332.3 um2
Sign-off verdict                         FAIL (slack)                 PASS
======================================== ============================ ==============================

Sign-off's hold read 0.9 ps below the flow's at FF (+3.38 against +4.27)
and 1.3 ps below it at SS, on input-port paths (``res_meta[122]`` and
``pkt_in_tdata[174]``); the 2 ps exit margin covered that. The flow times
with its own SDC, in which ``scan_en`` is free; sign-off times its two
modes. That difference was not traced further.

5. Sign-off of runJ
===================

``signoff run signoff/ruse_ish.toml -j 12 --out build/signoff/trial2``,
from a checkout of 580c614 with ``build/`` linked to ``runJ``'s folder.
An earlier run of the same database (``--out build/signoff/trial``, from
07328ef) failed only ``slack``, on the pending row left from ``runH``
(``nothing fails under the pending row ruse_ish:slack:*: remove the row``);
580c614 removed the row. Excerpt of the second run:

::

    PASS  lvs          7 of 7 items passed, 129 s
    PASS  drc          3 of 3 items passed
            note: the deck ran on 88 of the die's 440 windows; --seed draws others
    PASS  routing      7 of 7 items passed
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    hold/func/FF 0.003377 ns (at least 0), res_meta[122] to u_lookup.meta_e0[122]$_DFF_P_/D
    setup/func/SS 0.008559 ns (at least 0), u_lookup.u_bridge.request_macro[4]$_DFFE_PP_/QN to u_lookup.u_bridge.ack_payload_core[25]$_DFFE_PP_/D
    port_skew/func/SS/core_clk 0.032755 ns (at most 0.04715); 0 of 1376 port registers over
    slew/func/TT 35.231 ps (at most 60), u_lookup.g_select[8].select_e4[15]$_DFF_P_/CLK; 0 of 11019 pins over
    SIGNOFF PASS ruse_ish: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The layout picture of ``runJ``'s final database is ``runs/layout_runJ.png``
(``scripts/layout_picture.py``, 1000 pixels wide).

6. Not run, and left alone
==========================

* No clean build of this flow, and no second thread count: the two
  builds and ``signoff run --release`` are the next piece of work.
  ``runJ`` reused ``runH``'s placement and ran from several commits
  (section 3); its figures show what the changed stages do, not that a
  build from scratch reproduces them.
* ``runs/signoff.csv`` was not recorded from ``runJ``: it still holds
  ``runG``'s record.
* The own checks (scan shift, four-state, reset tree, views and their
  damaged copies, SLVT share, track share) were not run on ``runJ``. Only
  its layout picture was made.
* Sign-off's DRC drew its 88 windows; no other seed was run.
* Why the incremental route leaves markers that a route from the guides
  does not, and why the router in a later session stops on pins without
  access point, was not found. The full route costs about 45 to 50 min a
  round at 12 threads; the post-route stage took 1 h 39 min.
* A round's route from the guides moves every wire, so the delay cells of
  one round are judged only in the next; in ``runJ`` the first round left
  14 endpoints under 2 ps at FF, and the second mended them. Nothing
  bounds how many rounds that takes beyond the limit of four.
* The clusters of the leaf buffers split a net's registers in order of x
  with at most 12 in each, so 13 registers become 12 and 1 (seen in the
  run of section 3.1, which put four more buffers after routing than
  ``runH``); left as it is, since the tree stage of ``runJ`` ran with it.
* ``runJ``'s tree stage and first route ran at 10 threads, its
  post-route stage at 12.
* The first route's check was seen to fail once, by hand, on ORFS' own
  ``gcd`` example for asap7: its global route routed with
  ``detailed_route -droute_end_iter 1`` left 9 violations, and sourcing
  ``flow/route_detail_check.tcl`` then stopped with ``[ERROR FLW-0939] The
  first route ended with 9 router violations``. That demonstration is not
  a make target. The post-route stage's own stops (FLW-0969 on router
  violations, FLW-0950 on a miss after the last round, FLW-0957 on an
  unparsed summary line) were not seen to fire: ``runJ``'s incremental
  attempt was stopped in its second marker attempt, before FLW-0969.



