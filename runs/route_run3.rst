.. ----------------------------------------------------------------------------
.. route_run3.rst
.. Closure run by class of violation
.. ----------------------------------------------------------------------------

==================================
Run record: runD, closure by class
==================================

``runC`` ended SIGNOFF FAIL with misses in seven classes. Each was traced to
a cause in its reports or layout, and every fix below went into one run,
``runD``, from synthesis on the frozen outline. The run used the sources of
22d7b1a (RTL of 87ddab7), with 9 threads up to routing. The figures of ``runC`` are from its own record.

1. Causes found in runC
=======================

1.1 Routing, DRC and LVS
------------------------

The router's remaining violations and the DRC markers were placed against the
M7 strap pitch of 5.86 um. Taken modulo that pitch, every one of the 176
violations in the sign-off router check and every V1.S.3 and M3.S.6 marker
fell within 0.3 um of a strap edge (0.8 to 1.3 um for the VDD straps, 3.7 to
4.2 um for the VSS straps), and the markers sat on the rail rows of the
strap's own net.

.. code-block:: text

   x mod 5.86 (um)     0.8  0.9  1.0  1.1  1.2  1.3 ... 3.7  3.8  3.9  4.0  4.1  4.2
   router violations     8   11   13    9    7    3 ...  10   24   27   25   21    4
   V1.S.3 and M3.S.6    28                    20       24                  35

The grid tied every M1 rail to every M7 strap of its net with a stack as
wide as the strap. Reading the grid's vias gave the cause:

=================== ============================ ==========================
Via                 runC stack                   Pad on the upper layer
=================== ============================ ==========================
V1 to V4            1 x 7 cuts                   0.49 to 0.514 um wide
V5                  1 cut                        0.046 um
V6                  1 x 7 cuts                   the strap
=================== ============================ ==========================

The kit's M5 to M6 via rule applies only to a minimum-width M5 and spaces its
cuts 0.308 um apart, so every stack had a single V5 cut whatever its width,
and the wide arrays below it bought little resistance. The pads took about
14 M3 and 14 M5 tracks under each strap, every 0.54 um along it. The router
left its shorts and spacing violations against those pads, and the deck's
V1.S.3 rule (30 nm corner to corner between V1 cuts without an M2 end-cap,
against 18 nm in the technology LEF) caught signal V1s placed diagonally
beside the end cuts of the V1 arrays.

1.2 Setup
---------

The miss at SS was a table read, not a lookup. The field-map macro's read
data left the macro at 720.8 ps (a clock arrival of 470 ps and 250.7 ps from
clock to output) and crossed the strip through ten gates to
``u_lookup.u_bridge.ack_payload_core``, whose clock arrived at 369 ps.

1.3 Hold and the clock tree
---------------------------

The scan chains were stitched by location, so consecutive stages crossed
between gated branches at most links, and hold repair buffered each crossing.
The packet input and output registers each hung on one clock gate whose
branch spanned the strip, about 100 ps within the branch. The clock slew of
155 ps at TT was at the ``u_lookup.meta_e3`` leaves: one leaf buffer at
(202.1, 24.3) um drove 13 flip-flops spread over 38 um in the channels
between the SRAMs.

1.4 IR drop
-----------

The worst VSS drop (21.7 mV) was at the two profile SRAMs. Each is 8.36 um
wide and lies under a single VSS strap, which carried its 7.1 mA to the
south edge: the solver's current file gave 6.07 mA in that strap at the
edge, and 1.05 mA through the single V5 cut of the lowest stack.

2. Fixes in runD
================

================================ ===================================================== ================
Class                            Change                                                Commit
================================ ===================================================== ================
Routing, DRC                     rail stacks two cuts wide (pads 0.10 to 0.124 um)     87ddab7
Routing, DRC                     V1 blockages 15 nm around each stack's V1 array
                                 while routing, removed before fill                    87ddab7
Routing                          ``PLACE_DENSITY`` 0.55 (was 0.62); router run to
                                 convergence, no pass limit                            87ddab7
Setup                            field-map table reads from the select registers
                                 beside the macros, reply at E5 (RTL)                  87ddab7
Clock tree, port skew            one clock gate per group of eight lanes on the
                                 packet input and output registers (RTL)               87ddab7
Clock slew                       ``CTS_CLUSTER_DIAMETER`` 12 um (was 25)               87ddab7
Hold                             scan chains ordered by clock branch in each strip     87ddab7
Electrical, hold, setup          repair on global-route parasitics; post-route         87ddab7,
                                 repair stage on by default                            7b1611f
IR                               a second VSS strap over each profile SRAM             7427cb4
Outline                          die frozen at 394.632 x 102.330 um                    7b1611f
================================ ===================================================== ================

Two of these were measured before the run. On ``runC``'s floorplan the grid
generator gave the narrower stacks as planned (V1 to V4 pads 0.10 to
0.124 um wide, V5 unchanged). A static analysis of the same floorplan with
only the SRAMs' power loaded gave 22.4 mV at the profile SRAMs with one VSS
strap and 13.6 mV with two (the worst node then 14.1 mV, at a field-map
SRAM).

The RTL changes moved the synthesized area, and the outline script, which
sized the die from the netlist, gave 394.902 x 102.600 um (40,517 um2), over
the locked 40,383 um2. The die and core are now fixed at ``runC``'s, where the
new netlist fills 46.1% of the core.

3. The run
==========

``runD`` ran from synthesis to GDS with 9 threads up to global routing and
14 after it. Its first detailed route was stopped by the kernel (signal 9)
in its third pass while two trial routes of the post-route stage ran beside
it and memory ran out, and was started again from the global route
database. The figures below are from the flow's own reports, with placement
parasitics after the tree, global-route parasitics at global routing, and
extracted parasitics after routing.

======================================= ==================== ====================
Stage                                   runC                 runD
======================================= ==================== ====================
Setup at SS after the tree              +3.7 ps              +0.68 ps
Hold after the tree                     -8.6 ps              +2.34 ps
Hold buffers after the tree             10,838               2,753
Delay buffers at the tree's root        48                   40
Hold buffers added at global routing    --                   642
Global route overflow                   0                    0
Router passes to no violation           stopped after 4      7 (66 min)
Router violations by pass               43,824, 10,885,      37,547, 8,673,
                                        10,078, 196          7,706, 351, 11, 6, 0
Setup and hold, routed and extracted    --                   -18.53 ps, -21.30 ps
======================================= ==================== ====================

The post-route stage then swapped 12 cells to SLVT for setup, added 26
buffers in 16 nets for slew on the placement estimate, and put 157 delay
cells in front of failing hold pins in three rounds, all of which had at
least 40 ps of setup slack. The block was then routed afresh from its
guides: 37,554, 8,286, 7,523, 381, 20, 7, 7 and 0 violations in eight
passes (59 min). Its closing extraction gave +13.18 ps of setup and
-10.38 ps of hold. The fresh route had moved the hold of paths that the
stage had repaired against the first route's wires, so the last hold
misses came from the route that followed the repair.

The final database has 63,170 standard cells (fill, taps and the 14 SRAMs
aside), 3,552 of them hold buffers and delay cells, and 9,218 um2 of
standard-cell area.

4. Sign-off
===========

One full ``signoff run --record`` ran on ``runD``'s final database (9 jobs,
22 minutes) and wrote ``runs/signoff.csv``. It ended SIGNOFF FAIL with 22
checks passed and ir, lvs, slack, routing, drc, clocks and electrical
failed. The ir and lvs failures include rows of the pending list under
which nothing fails any more. The table compares the classes with
``runC``.

================= ============================================ ============================================
Class             runC                                         runD
================= ============================================ ============================================
Setup, SS         -56.7 ps on 23 endpoints                     +13.2 ps, passes
Hold              -39.6 ps on 277 endpoints at FF              -7.4 ps at FF, -4.0 ps at SS, on 1 or 2
                                                               endpoints (``pkt_in_tdata[11]``)
Output hold       -1.1 ps on 8 ports at FF                     passes
Port skew, SS     67.6 ps (limit 47.15 ps)                     65.6 ps on 4 of 1,376 port registers
                                                               (``u_lookup.g_select[8]``)
Clock slew, TT    155 ps on 106 pins (limit 60 ps)             79.1 ps on 3 pins
Slew, SS          122 pins over 320 ps                         242 pins over, worst 424 ps on
                                                               ``scan_mode``
IR drop           VSS 3.45% (21.7 mV), limit 3%                passes on VDD and VSS
Router check      196 violations                               17,997, almost all minimum area
DRC               107 V1.S.3, 1 M3.S.6                         23,573 V1.M2.EN.2, 176 bends, 14 V1.S.3,
                                                               27 more spacing markers
LVS               3 shorts, one VDD to VSS                     no short; 13 M2 shapes of the database
                                                               missing from the GDS
Power             84.8 mW                                      84.7 mW
================= ============================================ ============================================

The own checks on the final database:

============================== ====================================================
Check                          runD
============================== ====================================================
Port skew (own), SS and FF     37.4 ps and 22.5 ps against 47.2 ps, pass
Track share M6, M7             8.63% and 24.48%, pass
SLVT share                     2.26% (1,427 of 63,170 cells), pass
Shapes on V7 to Pad            none, highest layer M7, pass
Scan shift                     16 of 16 chains in 1,448 cycles, pass; a cut chain
                               fails as it must
Views                          every view check passes (LEF, both netlists, SPEF and
                               Liberty at SS, TT and FF, SDC per mode, GDS, no
                               router via in any view)
============================== ====================================================

Two of the new failures were made by this run's own flow and are fixed in
09a0078, without a run since:

* The post-route stage extracted parasitics for its closing report after
  its last detailed route. ``extract_parasitics`` drops the router's patch
  shapes, so the final DEF had none (``runC``'s had 115,323), and the GDS
  streamed from it neither. The router had ended with no violation, and
  the sign-off router check then found 15,041 M2 minimum-area violations,
  and the deck 23,573 V1.M2.EN.2 markers.
* The second VSS straps' stacks were copied without the grid generator's
  M5 and M6 patches, so both layers bend at each copied stack (88 markers
  each at x 184.11 um).

The remaining hold miss is on one packet input path. The post-route stage
repaired hold against the first route (157 delay cells, no miss left), and
then had to route the block afresh, which moved the hold of the paths it
had not touched. The port skew check of the project counts fewer port
registers than sign-off does: it reads 37.4 ps where sign-off finds the
select registers of field map 8 at 65.6 ps. Most of the slew misses at SS
are on the ``scan_mode`` input net, which has no input buffer, because the
flow's port buffering skips inputs under case analysis.

5. Not run or not checked
=========================

* The two flow fixes of 09a0078 have not run on a full database.
* The cause of the 13 M2 shapes in ``lvs gds/wires`` was not traced.
* The post-route stage still routes the whole block afresh after any
  change, which takes about an hour and moves hold again. A repair that
  the router can take incrementally was not found.
* ``scan_mode`` and ``scan_en`` are not given input buffers yet, and the
  port skew check of the project was not brought in line with sign-off's
  list of port registers.
* ``make signoff`` has not run from a clean checkout on these sources.
  ``runD`` ran stage by stage from committed files, with its router
  restarted once from the global route database.
