.. ----------------------------------------------------------------------------
.. integration.rst
.. Outline, pins, clocks, power and views for the chip
.. ----------------------------------------------------------------------------

==========================
Ruse-ISH integration notes
==========================

Ruse-ISH is delivered as one hard macro, ``ruse_ish``, which the chip places
eight times, once for each 400G port group. Each instance takes forwarding
results and packets from the forwarding pipeline at its south edge and sends
the packets, each with its internal system header, to the fabric interface at
its north edge. It holds 14 SRAMs (twelve 256x64 field-map macros and two
256x32 profile macros) for a header width of 96 columns. The block is built
flat on ASAP7 with the metal stack cut at M7 and runs its packet path at
1.06 GHz. The interface specification gives the behaviour at the ports, and
the implementation plan gives the floorplan, clocking and power grid.

The hand-off is release 1.2, built from commit 6866f99 (flow and design of
0e8a202) as run ``runZ`` (``make signoff SIGNOFF_ARGS=--record
FLOW_THREADS=8 NUM_CORES=8`` from a clean clone on an empty build folder),
whose ``signoff run --release`` ended SIGNOFF PASS. A second clean build
of the same commit, ``runW`` at 7 threads, gave the same layout and passed
sign-off against ``runZ``'s record (run record of release 1.2, section
14). The views and figures here are ``runZ``'s. Each
table names the run of its figures: the outline, clock arrival, scan,
power, view and results tables give ``runZ``; the tables that no run
measures (pins, supplies, budgets) follow
the constraints and the floorplan. Each figure is given once, in a table,
and those that rest on the SRAMs' typical-only views are marked as
estimates.

1. Outline
==========

The block is a 4:1 strip, built in orientation R0 with its long edges facing
north and south. Its 14 SRAMs stand in one row along the south edge of the
core, and the logic fills the two bands above them. The table gives the
outline.

================================ ============================================ ==============
Item                             Value                                        Run
================================ ============================================ ==============
Die                              394.63 x 102.33 um (40,382.7 um2)            runZ
Core                             392.47 x 98.01 um (38,466.2 um2), x from     runZ
                                 1.08 to 393.55 um, y from 2.16 to 100.17 um
Die area limit at sign-off       40,383 um2                                   --
Standard cells                   63,214 routed, 2,476 of them hold buffers    runZ
                                 and delay cells
Standard-cell area               9,324.9 um2                                  runZ
================================ ============================================ ==============

The margin between core and die is 20 sites (1.08 um) on the east and west
and eight rows (2.16 um) on the north and south. Every layer from M1 to M7
is used inside the outline, and the abstract view blocks every routing
layer up to M7 over the whole outline, so the chip routes nothing across the
block.

2. Signal pins
==============

Every signal pin is a minimum-width M5 pin, 0.4 um long, on an M5 track at
the die edge. There are 878 pins on the south edge, 587 on the north edge and
none on the east or west edge. Within its span each group is spread evenly,
and buses run from bit 0 at the west. A byte lane is its eight data bits,
lowest first, followed by its keep bit. The table gives the spans from west
to east.

======= ============================================= ========================================= ======
Edge    Span                                          Pins                                      Count
======= ============================================= ========================================= ======
South   2.0 um from the west corner to the central    ``pkt_in`` lanes 0 to 31                  288
        120 um
South   central 120 um                                table port, clocks, resets, result,       302
                                                      packet controls and scan (list below)
South   central 120 um to 2.0 um from the east corner ``pkt_in`` lanes 32 to 63                 288
North   2.0 um from the west corner to the central    ``pkt_out`` lanes 0 to 31                 288
        10 um
North   central 10 um                                 ``pkt_out_tvalid``, ``pkt_out_tready``,   11
                                                      ``pkt_out_tlast``, ``pkt_out_tuser[7:0]``
North   central 10 um to 2.0 um from the east corner  ``pkt_out`` lanes 32 to 63                288
======= ============================================= ========================================= ======

The central span of the south edge holds, from west to east:

``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_haddr``,
``ahb_hwdata``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``,
``ahb_hrdata``, ``fab_clk``, ``fab_rst_n``, ``core_clk``, ``core_rst_n``,
``scan_mode``, ``scan_en``, ``res_valid``, ``res_ready``, ``res_action``,
``res_meta``, ``pkt_in_tvalid``, ``pkt_in_tready``, ``pkt_in_tlast``,
``scan_in`` and ``scan_out``.

The result pins lie over the two profile SRAMs at the centre of the row.
Both packet buses keep lane 0 at the west, so a chip that orders its own
buses the same way does not cross them in its channels.

3. Supply pins and the chip grid
================================

The block's grid is the cells' M1 rails, M6 straps above the macro row and
vertical M7 straps across the core, each running the full height of the
die. The M7 straps are the only feed, and each ends in a pin at both long
edges. The table gives the supply pins.

=================== ==================================================================
Item                Value
=================== ==================================================================
Nets                ``VDD`` and ``VSS``
Layer               M7 only
Edges               north and south, one pin at each end of every M7 strap
Pin shape           the strap's last 1.0 um inside the die, 0.544 um wide
Pitch               VDD and VSS alternate every 2.93 um, each net repeats every 5.86 um
Offset              set so that every SRAM pin edge lies midway between two straps
=================== ==================================================================

The abstract view gives the position and net of every pin. The chip's M7
grid must meet them as follows:

* Every pin on both edges is met by chip M7 metal of its own net, at least
  as wide as the pin. The block's IR-drop analysis takes every pin as an
  ideal source, so an open pin sends its current to its neighbours and
  raises the drop beyond the figures of section 7.
* The block is fed along both long edges, because the chip cannot cross it
  on any layer. Continuing the block's own strap pattern across the channels
  to the north and south lands on every pin without a jog.
* The channels also carry the M5 signal pins, so the chip's M7 grid and its
  signal routing share them.

4. Clocks and resets
====================

4.1 Clocks
----------

The block has two asynchronous clocks. ``core_clk`` runs the packet path and
the lookup, and ``fab_clk`` runs the AHB-Lite table slave and its half of the
table bridge. The only crossing is that bridge, a held request and a reply,
each signalled by a toggle through a two-flip-flop synchronizer, so the
clocks need no phase or frequency relation. The minimum reset time of
section 4.2 holds at the periods below, and the interface specification,
section 6.3, gives it at other periods. The table gives the clocks in
each mode.

============= =========== =================== ================= ============
Clock         Mode        Period              Setup uncertainty Hold
============= =========== =================== ================= ============
``core_clk``  functional  943 ps (1.06 GHz)   28 ps             8 ps
``fab_clk``   functional  2.5 ns (400 MHz)    75 ps             8 ps
both          scan shift  10 ns (100 MHz)     75 ps             8 ps
============= =========== =================== ================= ============

In shift both clocks may come from one tester source. The two trees are not
balanced against each other, and the crossing paths are bounded by one
period without a hold check. Clock gates are ASAP7 ICG cells whose test
enable is ``scan_en``.

Port budgets count from the mean clock arrival at the registers of the
block, so its clock insertion delay is part of every arc of the timing
models. The models of a run carry its own figure. The table gives the mean
arrival of each clock at its registers on ``runZ``, as sign-off measured it
with extracted parasitics.

============= =========== =========== ===========
Clock         SS          TT          FF
============= =========== =========== ===========
``core_clk``  341.4 ps    256.4 ps    208.6 ps
``fab_clk``   98.3 ps     77.2 ps     65.7 ps
============= =========== =========== ===========

4.2 Resets
----------

Both resets are active low. The table gives their timing.

============== ============== ========================== ============================ ===================================
Reset          Assertion      Release                    Minimum low time             Clears
============== ============== ========================== ============================ ===================================
``core_rst_n`` asynchronous   asynchronous, synchronized two ``fab_clk`` periods      the packet path, the lookup and
                              in each clock domain       (5 ns)                       both halves of the table bridge
``fab_rst_n``  asynchronous   synchronous to ``fab_clk`` two ``fab_clk`` edges        the AHB slave, and through a
                              (AHB HRESETn), 1.25 ns     (5 ns)                       synchronizer the core half of the
                              budget                                                  bridge and any access in the lookup
============== ============== ========================== ============================ ===================================

The minimum low time is set in the interface specification, section 6.3,
because a shorter pulse can replay the last table access. The chip must also
keep to these rules:

* Both clocks run while either reset is low, because the registers behind
  the synchronizers are reset synchronously.
* ``core_rst_n`` resets the forwarding pipeline and the receive side of the
  fabric interface together with the block (interface specification,
  section 6.1).
* The two resets may overlap and be released in either order.
* With ``scan_mode`` high the reset pins drive the registers' resets
  directly, bypassing the synchronizers.

The interface specification, section 6, gives the cycles at which the ports
close and open again around each reset.

5. Port budgets
===============

Each budget is the delay outside the block, counted from the mean clock
arrival at the registers of the block. Every minimum delay is zero. The
budgets assume a BUFx4 driving every input, a BUFx8 driving each clock and a
load of 4 fF on every output. The timing models leave the driving cells out,
so the chip times its own drivers into the pins. The table gives the budgets
by mode.

=========== ======================================================= ============ ============ ============
Mode        Ports                                                   Clock        Input        Output
=========== ======================================================= ============ ============ ============
functional  ``pkt_in_*``, ``res_*`` and ``pkt_out_tready`` inputs    core_clk     380 ps       --
functional  ``pkt_in_tready``, ``res_ready`` and ``pkt_out_*``       core_clk     --           420 ps
            outputs
functional  ``ahb_*``                                               fab_clk      1.25 ns      1.25 ns
functional  ``fab_rst_n``                                           fab_clk      1.25 ns      --
functional  ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``      core_clk     471.5 ps     471.5 ps
functional  ``scan_in[15]``, ``scan_out[15]``                       fab_clk      472.5 ps     472.5 ps
scan shift  ``ahb_*``, ``fab_rst_n``, ``scan_in[15]``,              fab_clk      4.0 ns       4.0 ns
            ``scan_out[15]``
scan shift  ``pkt_*``, ``res_*``, ``scan_in[14:0]``,                core_clk     4.0 ns       4.0 ns
            ``scan_out[14:0]``
=========== ======================================================= ============ ============ ============

In the functional mode ``scan_mode`` is tied low, and sign-off holds
``scan_en`` low. In shift both are held high. ``core_rst_n`` has no budget.
It is asynchronous, and the block bounds its own path from the pin to the
synchronizers and the port gates to one period of the mode. The port
registers are to lie within 5% of the period of the mean arrival, so that
these budgets hold at the pins, and section 11 gives the measured offset.

6. Scan
=======

Every flip-flop except the four stages of each of the three reset
synchronizers is a scan flip-flop on one of 16 chains, stitched by placement
within one clock domain. Shift runs both clocks at 100 MHz with ``scan_mode``
and ``scan_en`` high. The table gives the chains.

========== ============ ======================================= =====================
Chains     Clock        Ports                                   Length (runZ)
========== ============ ======================================= =====================
0 to 14    ``core_clk`` ``scan_in[14:0]``, ``scan_out[14:0]``   723 or 724 flip-flops
15         ``fab_clk``  ``scan_in[15]``, ``scan_out[15]``       157 flip-flops
========== ============ ======================================= =====================

On the final database of ``runZ`` chains 2, 5, 8, 11 and 14 hold 724
flip-flops and the other ten ``core_clk`` chains hold 723, 11,007 scan
flip-flops in all. Within each chain the flip-flops are ordered by clock
branch and then by location. The scan shift simulation passed all 16
chains over 1,448 cycles on that database.

With ``scan_mode`` high the SRAMs are held disabled, so scan covers neither
the SRAMs nor the paths through them, and the block has no memory test of its
own. Sign-off times the functional and shift modes. Capture with
``scan_mode`` high is timed by neither.

7. Power and IR drop
====================

7.1 SRAM power
--------------

Every power and IR-drop figure of the block uses the specification's
estimates for the macros. The table gives them.

================== ======= ================== ===================
Macro              Count   Power each         Power in all
================== ======= ================== ===================
256x64 field map   12      2.5 mW (estimate)  30 mW (estimate)
256x32 profile     2       1.5 mW (estimate)  3 mW (estimate)
================== ======= ================== ===================

7.2 Static drop
---------------

Sign-off measures the static drop at SS (0.63 V) with the workload's
activity, from the block's M7 supply pins, which it takes as ideal sources.
The table gives the block's own figures.

=========================== ============================================== ==============
Figure                      Value                                          Run
=========================== ============================================== ==============
Block power                 83.57 mW (estimate): SRAMs 74.83, logic 8.74,   runZ, sign-off
                            leakage 2.10 of the total
VSS drop                    14.7 mV, 2.33% (estimate), worst at            runZ, sign-off
                            (135.6, 56.2) um, above the macro row
VDD drop                    15.7 mV, 2.50% (estimate), worst at            runZ, sign-off
                            (185.8, 23.3) um, on a profile SRAM
Limit                       3% per rail (18.9 mV)                          --
=========================== ============================================== ==============

The specification's limit of 3% per rail covers the whole path from the
chip's supply to the cells, and the drop in the chip grid up to the block's
pins adds to the block's own. The chip grid may therefore drop at most 3%
less the block's own figure on each rail, measured at the pins. On the
figures of ``runZ`` the block leaves the chip grid 0.67% (4.2 mV) on VSS and
0.50% (3.2 mV) on VDD. The SRAMs sit at the south edge and draw most of their
current from the south pins. Each profile SRAM has a second VSS strap of its
own, from the south edge to the macro's top, with its own M7 pin.

8. Eight instances
==================

The eight instances are identical and have no connection to each other.
Their placement is bound by the following:

* No instance can abut another, or any other block, along a long edge,
  because its signal and supply pins are on both long edges. Each needs a
  channel to the north and south for the chip's routing and M7 grid.
* Along the east and west edges the block has no pins. Its rows, rails and
  M6 straps end at the core margin of section 1, but the flow keeps no
  layer out of that margin, and no abutted pair has been checked with DRC.
  Instances must therefore be spaced apart unless that check is run.
* Instances in the same orientation have their supply pins at the same
  offsets, so a chip M7 grid with the block's pattern meets all of them when
  their x origins differ by a whole number of strap pitches of one net
  (section 3).
* The timing of the block does not depend on its orientation, since it
  turns as a whole. Mirroring about the vertical axis (MY) keeps the pin
  edges but puts lane 0 at the east and moves every supply pin to the
  mirrored position. Mirroring about the horizontal axis (MX) or turning by
  180 degrees puts the packet input on the north edge. Either only changes
  which neighbour faces which edge, and the chip grid must follow the supply
  pins of each orientation used. A turn by 90 degrees is not possible,
  because the pins and straps would leave the preferred directions of their
  layers.

9. Hand-off views
=================

``make views`` writes the views of a run from its final database. The
views of the hand-off are those of ``runZ`` (release 1.2, 6866f99), each
written by ``runZ``'s ``make signoff`` into ``build/ruse_ish/views/``. The
table lists them, with the corners at which they are written.

================================= ============================================================ ==============
File                              Contents                                                     Corners
================================= ============================================================ ==============
``ruse_ish.gds``                  the final layout that sign-off judged, shapes on M7 and      --
                                  below only
``ruse_ish.lef``                  abstract with every routing layer from M1 to M7 blocked      --
                                  over the whole outline, signal pins on M5, VDD and VSS pins
                                  on M7 at the north and south edges
``ruse_ish.v``                    gate-level netlist without supply connections                --
``ruse_ish_supply.v``             the same netlist with ports VDD and VSS and every cell's     --
                                  supply pins tied to them
``ruse_ish_slow.spef``,           extracted parasitics of the routed block                     SS, TT, FF
``ruse_ish_typical.spef``,
``ruse_ish_fast.spef``
``ruse_ish_slow.lib``,            timing models from the functional constraints, with          SS, TT, FF
``ruse_ish_typical.lib``,         propagated clocks and ``scan_en`` held low
``ruse_ish_fast.lib``
``ruse_ish_func.sdc``,            constraints of the functional and shift modes as kept in     --
``ruse_ish_shift.sdc``            the repository
``ruse_ish_func_resolved.sdc``,   the same constraints with every budget's reference register  SS, TT, FF
``ruse_ish_shift_resolved.sdc``   resolved, readable without the sign-off procedures
================================= ============================================================ ==============

Both netlists leave out the physical-only cells (fill, taps and antenna
cells). ASAP7 has one set of extraction rules, so every SPEF file holds the
same parasitics under its corner's name. The constraints as kept in the
repository call a procedure of the sign-off command to find the mean clock
arrival, so the chip reads the resolved files.

Every view is checked after it is written, and the target fails if any
check does. The GDS is compared with the one that sign-off judged and
searched for shapes above M7. The LEF is checked against the technology and
the ports (layers, pin layers, supply pin edges and the obstructions over
the outline), each netlist against the database instance by instance, each
SPEF against the netlist net by net, the timing models against each other
corner by corner, and the resolved constraints on the netlist. No view may
carry the router's stand-in via of section 10.

Every view of ``runZ`` passed its check, and each check failed on a damaged
copy of its view (``make views-check-demo`` on ``runZ``). The table gives
what the checks found on ``runZ``.

================= ============================================================
View              Result of its check on runZ
================= ============================================================
GDS               the same as the final GDS that sign-off judged, 233 cells,
                  no shape on V7, M8, V8, M9, V9 or Pad
LEF               passes against the technology and the ports
Netlist           63,228 instances (63,214 standard cells and 14 SRAMs)
Supply netlist    126,456 supply pins, on VDD and VSS
SPEF              64,464 nets at each of SS, TT and FF
Liberty           clock-to-output delay at TT 70% and at FF 53% of that at SS
Constraints       functional mode ``core_clk`` 943 ps and ``fab_clk`` 2,500 ps,
                  shift mode 10,000 ps on each clock
Every view        no mention of ``VIA9Pad_ROUTER``
================= ============================================================

10. Seven-layer technology
==========================

The block and the chip use one seven-layer technology, derived at build time
from the installed ASAP7 platform of OpenROAD-flow-scripts by
``flow/platform/make_platform.tcl``. The chip build runs the same script on
the same kit:

::

    FLOW_HOME=<ORFS flow folder> tclsh flow/platform/make_platform.tcl <output folder>

and points the flow's ``PLATFORM_DIR`` at the output folder. The block's own
build does the same with ``make platform``, into ``build/platform/asap7_m7``.

The script removes M8, M9, V7 and V8 and changes nothing else, so that the
kit's DRC and LVS decks apply as they are. V9 and Pad are kept for the same
reason, although nothing is drawn on them. The table lists the files that it
rewrites. Every other kit file, including the cell libraries, the SRAM views,
the KLayout technology and the rule decks, is an unchanged link to the
installed kit.

======================================== ==============================================================
Kit file                                 Change
======================================== ==============================================================
``lef/asap7_tech_1x_201209.lef``         layers V7, M8, V8 and M9, vias VIA78, VIA89 and VIA9Pad, and
                                         via rules M8_M7, M9_M8 and Pad_M9 removed
``openRoad/make_tracks.tcl``,            lines that name a removed layer dropped
``setRC.tcl``, ``fastroute.tcl``
``openlane/config.tcl``                  removed layers dropped from its layer lists
======================================== ==============================================================

The script stops with an error if the kit's technology LEF has any other set
of blocks on the removed layers, or if a removed layer is still named after
the edit, so a different kit version is caught. It writes a file only when
its contents change, so a second run leaves make's timestamps alone.

With VIA9Pad gone, V9 has no via, and the detailed router crashes in track
assignment on a cut layer without one. For that reason the block's flow
adds a stand-in default via on V9 (``VIA9Pad_ROUTER``, 40 nm squares on M7,
V9 and Pad) in the router's own session. No wire uses it, and the final GDS of ``runZ`` has no shape above
M7, but the block's database keeps the definition, and the view checks of
section 9 keep it out of every view. A chip router of the same version will
need the same step.

11. Results of the run of record
================================

The table gives the figures of ``runZ`` (release 1.2) that bear on
integration, against the specification's limits. Figures marked as
estimates rest on the SRAMs' typical-only timing views or on the SRAM power
estimates of section 7.1.

====================================== ======================= ================================================ ===================
Figure                                 Limit                   runZ                                             Source
====================================== ======================= ================================================ ===================
Setup, ``core_clk`` at SS, routed      slack >= 0              +2.12 ps                                         sign-off
Hold, routed                           slack >= 0              +11.02 ps at SS, +5.68 ps at TT, +4.03 ps at FF  sign-off
Output hold                            slack >= 0              +33.4 ps at FF                                   sign-off
Port registers from the mean arrival   47.2 ps                 39.4 ps at SS, 35.5 ps at TT, 33.2 ps at FF,     sign-off, own check
                                                               none of 1,378 registers over; own check
                                                               39.4 ps (SS) and 33.2 ps (FF)
Clock slew at TT                       60 ps                   39.9 ps                                          sign-off
Signal slew at SS                      320 ps                  none over, worst 315.6 ps                        sign-off
Detailed routing                       no violation            0 at each route of the flow, 0 at sign-off       router, sign-off
DRC                                    stock block's classes   0 in each draw of 88 windows, 338 of the         sign-off
                                                               440 windows in all
LVS                                    clean                   passes, no short and no missing shape            sign-off
Shapes above M7                        none                    none                                             own check, GDS
M6 tracks under the grid               15%                     8.65%                                            own check
M7 tracks under the grid               25%                     24.48%                                           own check
SLVT share of cells                    35%                     0.93% (587 of 63,214 cells)                      own check
Scan shift                             16 of 16 chains         16 of 16 in 1,448 cycles                         own check
Power and static drop                  3% per rail             section 7.2 (estimates)                          sign-off
====================================== ======================= ================================================ ===================

``signoff run --release`` of ``runZ`` passes every check (SIGNOFF PASS, 30
passed) with an empty pending list, and ``runW``, the second clean build of the same commit, passes
against ``runZ``'s record. Hold at FF passes by +4.03 ps, on the scan
shift path from ``u_packet_fifo.g_entry[1].word[294]`` to ``word[293]``,
the smallest hold margin of the block; the worst input-port hold is
+5.68 ps at TT (``pkt_in_tdata[349]``), whose chip side is the input
budget of section 5. Setup at SS passes by +2.12 ps, since the threshold
recovery spends setup down to a 2 ps margin to save leakage. The DRC deck ran on 338 of the die's 440 windows over 45 draws, until a round of four added fewer than five, and the other 102 windows, most over the SRAMs and at both ends of the core, were not checked.
The run record of release 1.2 gives both builds stage by stage; the
records of the earlier runs give the cause of each earlier miss and its
fix.
