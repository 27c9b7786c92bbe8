.. ----------------------------------------------------------------------------
.. plan.rst
.. Ruse-ISH implementation plan and datasheet
.. ----------------------------------------------------------------------------

============================
Ruse-ISH implementation plan
============================

Ruse-ISH is the internal system header builder of one 400G port group. For
every packet it looks up a header profile in 14 single-port SRAMs, packs a
header of 4 to 12 bytes from the 160-bit forwarding metadata with a
160-by-96 bit crossbar, and prepends it to the packet on a 512-bit
AXI4-Stream. The header width was set to 96 columns at the first synthesis
(section 7). The block is closed flat on ASAP7 with the metal stack cut at M7,
at 1.06 GHz. The ports and their behaviour are specified in the interface
specification. This document gives the pipeline, clocking, floorplan and
power grid, and derives their sizes and margins.

1. Targets
==========

The targets below are the specification's and are checked at sign-off.

======================================= ============================================
Item                                    Target
======================================= ============================================
Core clock ``core_clk``                 943 ps, setup uncertainty 28 ps, hold 8 ps
Fabric clock ``fab_clk``                2.5 ns, asynchronous, setup 75 ps, hold 8 ps
Scan shift mode                         both clocks at 10 ns
Timing corners                          SS 0.63 V 100 C with 5% OCV, hold also at FF
Packet and result input delay           380 ps
Packet output delay                     420 ps
AHB input and output delay              1.25 ns
Latency, result and first beat to       9 cycles at most, ``pkt_out_tready`` high
first output beat
Throughput                              one beat per cycle
SLVT share of cells                     35% at most
Starting utilization                    46%
Power straps                            at most 25% of M7 and 15% of M6 tracks
Static IR drop                          3% per rail
Metal                                   signals on M2 to M7, no shape on M8, M9, V7, V8
======================================= ============================================

2. Pipeline
===========

2.1 Lookup and packing
----------------------

The lookup pipeline runs without stalls. The table gives each register stage,
counted in ``core_clk`` edges from the edge that accepts the result (E0) on
an idle block.

====== ======= ===============================================================
Edge   Stage   Work
====== ======= ===============================================================
E0     IN      result and packet input registers load
E1     PM      PM samples the action class
E2     PID     profile number registered, three copies for the west, centre
               and east of the macro row
E3     FM      PA and the 12 field-map macros sample the profile number
E4     SEL     768 select bits registered beside their macros, length and
               type registered (the select register also takes the read data
               of a field-map table access)
E5     XBAR    packed header registered, one slice of eight columns above
               each field-map macro
E6     OUT     inserter writes the first beat into the output register
====== ======= ===============================================================

The first beat transfers at E7, so the idle latency is 7 cycles. The
metadata travels with the lookup in a 160-bit delay line from E0 to E4. The
header FIFO falls through when it is empty, so the inserter takes the header
from the E5 register directly. The SRAM path at E1 and E3 is clock-to-output
(218 ps, or 251 ps with the 5% derate and 10% more for a typical-only view)
plus the wire along the row to a register, well inside one cycle.

A table access from the AHB port takes a slot of its own, in which no result
is accepted, and uses the same stages. It reads or writes PM at E1 and PA or
one field-map macro at E3, and its reply toggles at E5. The interface
specification, section 5.4, gives every edge. A field-map read once went
from the macro straight to the bridge's reply register in the middle of the
strip. In the sign-off of runC that path missed setup by 56.7 ps from the
westmost macro (an estimate, since it rests on the SRAM's typical-only
view), so the read data now goes into the select register beside the macro
at E4 and leaves the macro row from there, and every reply toggles one edge
later than before. The slot holds no lookup, so the crossbar never loads a
select register that carries read data.

2.2 Packet path
---------------

A beat is registered at E0, written to the packet FIFO at E1, and read by the
inserter, which writes the output register at E2 at the earliest. Beats
therefore never wait for anything but their header and the output. The
output stage is a two-entry skid buffer, so within its cycle
``pkt_out_tready`` drives only that buffer and the last select ahead of the
two input readies' registers, and the inserter and the FIFOs see a
registered ready.

2.3 FIFO depths
---------------

Let D be the number of edges from E0 to the inserter's write, 6 here. A
result may trail its first beat by two cycles at full rate. Its beats then
wait in the packet FIFO from E1 until the inserter takes them at the
result's E6, which is D + 2 edges after the beat's E0, and the registered
ready adds one more. The packet FIFO therefore needs D + 3 entries, and the
header FIFO, which holds the headers of results that lead their packets,
needs D + 1 credits, counting the lookups in flight.

============== ======== ======= =====================================================
FIFO           Needed   Built   Reason for the difference
============== ======== ======= =====================================================
Packet         9        10      one spare stage (D of 7) can be added for timing
                                without changing the FIFO
Header         7        8       the same
============== ======== ======= =====================================================

2.4 Admission
-------------

A packet leaves in more beats than it arrives in, so work queued at full
input rate would push latency past 9 cycles. Admission is therefore by a
drain count C, the cycles until every admitted output beat has left if
``pkt_out_tready`` stays high. A packet admitted at an edge with drain count
C leaves its first beat at the edge max(7, C + 1) later, so the bound of 9
cycles holds while C after the edge's drain is at most 8. The ready
registers decide one edge ahead on the updated count, with that edge's
output hold counted, and the count drains by one at the next edge unless an
output beat is held there, so their threshold is C at most 9. The update rules are stated
in the interface specification.

The count includes the pipeline's own fill. A count of output beats alone, as
first planned, admits the fourth of four back-to-back 64-byte packets from an
idle block with six beats owed, and that packet leaves 10 cycles after its
admission. The drain count refuses it for one cycle, and it leaves after 9.

Until a packet's header length is known, a packet whose last beat holds
more than 64 - ``H_MAX`` bytes (52 at 96 columns) is counted with one extra
beat. A small matcher pairs the
header lengths, in result order at E4, with the last beats, in packet order
at the input port, and removes the extra beat at the edge after both are
known. Only packets of at most four beats whose last beats hold 53 to 60
bytes can therefore be admitted below the output rate, when they come back
to back.
The test falls on the later of a packet's result and first beat, so a result
that trails its first beat never holds that beat back, and full rate holds
at a result lag of 2 cycles.

The ports' transfers arrive 380 ps into the cycle, too late for the count's
arithmetic, so the count steps on registered transfers one edge late. The
ready registers step it once more for each of the sixteen combinations that
the edge can bring (no beat, a middle beat, a last beat with or without room
for the longest header; with or without a result; with the output beat
transferred or held). The transfers then only select one of eight
precomputed readies for each case of the output, and the hold, which
``pkt_out_tready`` gives within the cycle, selects last between the two. The first placement missed
368 ps on the direct form.

3. Clocking, resets and test
============================

3.1 Clocks
----------

``core_clk`` clocks everything except the AHB-Lite slave and its half of the
table bridge, which run on ``fab_clk``. A table access crosses as a held
request with a toggle, synchronized by two flip-flops, and the reply comes
back the same way, toggled at E5 of the access's slot (section 2.1). The
crossing paths are bounded with
``set_max_delay -ignore_clock_latency`` at one ``core_clk`` period, with
``set_false_path -hold``; ``fab_rst_n`` gets its AHB input budget plus one
period on its way into the core synchronizer.

3.2 Clock trees
---------------

The tree builder balances each clock with BUFx12, BUFx8 and BUFx4 leaves of
at most 12 sinks within 25 um. Its wires are estimated on M5 and routed on
M4 to M7. It would
put the SRAMs on a macro tree of their own, clocked well ahead of the
registers that talk to them, so their clock pins are held off the builder.
Each SRAM then gets its own BUFx12 beside its clock pin, fed from the
register leaf with the nearest flip-flop. The SRAM is clocked one buffer
after its neighbours, which helps its read paths and costs hold buffers on
its inputs. The SDC is read again once the tree exists, so that the port
budgets count from the registers' mean arrival, and only then are setup and
hold repaired. The port registers must lie within 5% of the period of that
mean. The builder balances the gated branches coarsely: on the first full
tree the metadata input registers lay 74 ps after the mean and the packet
input registers 59 ps before it. Before the budgets are read, each clock
gate whose port registers lie more than 30 ps from the mean, and more than
one buffer's delay off centre, is moved up past the buffer that feeds it or
behind one more buffer, until no gate moves. Hold repair may
use the HB1 and HB2 delay cells, which the platform otherwise bars with the
other weak cells. The clock tree record in ``runs/`` gives the trials.

3.3 Resets
----------

Each reset synchronizer has four flip-flops on its clock. The first two
(``stage_first``, ``stage_second``) are cleared asynchronously by the reset
pin and release on the second edge after it rises. The fall of
``stage_second`` can come at any point in the cycle, so it has no setup time
at a register. Two plain flip-flops (``stage_third``, ``stage_fourth``)
therefore sample it again, and every synchronous reset in the block is
taken from ``stage_fourth``. ``stage_second`` drives no register. It only
gates ``pkt_in_tready``, ``res_ready`` and ``pkt_out_tvalid``, together with
``stage_fourth``, so these ports close in the cycle in which ``core_rst_n``
falls and stay closed until the logic behind them is out of reset. Inside
the block, transfers are counted from the ready registers without that
gate. A beat or result taken between the fall of ``core_rst_n`` and the
synchronous reset is discarded by that reset. With ``scan_mode`` high both
outputs pass the reset pin straight through.

The table lists the synchronizers and the outputs that are used.

======================= =========== ============== ================================== =============================================
Instance                Clock       Source         Outputs used                       Resets
======================= =========== ============== ================================== =============================================
``u_core_reset``        core_clk    ``core_rst_n`` ``stage_second``, ``stage_fourth`` the core packet path
``u_fab_reset_core``    core_clk    ``fab_rst_n``  ``stage_fourth``                   the core half of the table bridge
``u_core_reset_fab``    fab_clk     ``core_rst_n`` ``stage_fourth``                   the fabric half of the bridge (ERROR replies)
======================= =========== ============== ================================== =============================================

Registers are reset from the third edge after the reset pin falls and run
again from the fifth edge after it rises, one edge later where the pin
changes within the setup window of an edge. The interface specification
gives the resulting cycles at the ports.

``fab_rst_n`` is taken by the AHB slave directly, as an input timed on
``fab_clk``, because an AHB slave must accept a transfer in the first cycle
after HRESETn rises.

The longer path through the synchronizers sets a minimum reset width, because
the bridge toggles of section 3.1 must be cleared on one side before the
other side samples them again. After a short ``core_rst_n`` pulse the fabric
half clears its request toggle up to three ``fab_clk`` periods after the
fall (7.5 ns), and the toggle takes up to one ``core_clk`` period (0.943 ns)
to cross. The core half samples it again at its eighth edge after the rise
(four edges to release ``stage_fourth``, three more of the bridge's
handshake hold and one to sample), at least 6.6 ns after the rise. The
pulse must therefore be longer than 7.5 + 0.943 - 6.6 = 1.84 ns. In the other
direction, the core half clears its reply toggle up to three ``core_clk``
periods after ``fab_rst_n`` falls, plus the crossing, 3.77 ns in all, and the
AHB slave samples it at its first edge out of reset. ``fab_rst_n`` must
therefore be low at two ``fab_clk`` edges (at least 5 ns). One rule covers
both: each reset stays low for at least two ``fab_clk`` periods, which
leaves 3.2 ns on ``core_rst_n`` and 1.2 ns on ``fab_rst_n``.

3.4 Scan and clock gating
-------------------------

Every flip-flop except the four stages of each reset synchronizer is a scan
flip-flop on one of 16 chains, 15 on ``core_clk`` and one on ``fab_clk``.
ASAP7's scan flip-flops have no asynchronous reset, so all functional
registers use a synchronous reset or none. Clock gates are ASAP7 ICG cells
behind one wrapper, with the test enable on ``scan_en``. They gate the FIFO
entries, the select and header registers, the metadata stages and the output
register.

4. Floorplan
============

4.1 Outline
-----------

The outline is a 4:1 strip between the forwarding pipeline on the south and
the fabric interface on the north. Its area is set from the synthesized
netlist so that cells and macros fill 46% of the core at the start. The
floorplan script adds the area that the scan flip-flops will take to the
synthesized cell area, so the count is 7,789 um2 of cells, 800 um2 for scan
and 9,129 um2 for the 14 macros (12 of 16.72 by 42 um, 2 of 8.36 by 42 um).
The core is therefore 17,718 / 0.46 = 38,517 um2, which the script rounds to
the site and row grid as 392.5 by 98.0 um (die 394.7 by 102.3 um). On the
netlist of runC the script gave a core of 392.47 by 98.01 um and a die of
394.63 by 102.33 um (40,382.7 um2), which the sign-off limits hold as the
outline.

4.2 Bands and macro row
-----------------------

Data flows from south to north in three bands, given in the table.

=========== ================ ===================================================
Band        Height           Contents
=========== ================ ===================================================
South       42 um plus halo  the 14 macros in one row, flush with the south edge
Middle      about 20 um      select registers, crossbar slices, profile logic,
                             result registers, AHB bridge
North       about 30 um      packet input registers, packet FIFO, inserter,
                             output register, by byte lane with lane 0 at the west
=========== ================ ===================================================

The row runs FM0 to FM5, PM, PA, FM6 to FM11 from west to east. Every macro
has its pins on one vertical edge and keeps orientation R0 or MY. Macros are
paired with their pin edges facing across a shared channel, and neighbouring
pairs stand back to back, so the row has seven channels. Every pin edge must
lie midway between two M7 straps, so a channel is a whole number of half
strap pitches (2.93 um): five of them, 14.65 um, is the narrowest that keeps
tapped rows (a channel under 14 um would lose its rows). Back-to-back pairs
stand 0.3 to 1.7 um apart for the same reason, and those gaps have no rows.
The row is 329.4 um wide and centred, which leaves about 31 um of tapped
rows at each end. PM and PA sit at the centre, below the result pins, so the
profile number fans out over at most half the row.

4.3 Pins
--------

South pins are the packet input bus in lane order across the whole edge, with
the result, AHB, clock, reset and scan pins in the central 120 um. North pins
are the packet output bus in lane order. All signal pins are on M5. South
signals reach the middle and north bands over the macros on M5 and M7.

5. Power grid
=============

5.1 Structure
-------------

The grid is the cells' M1 rails, vertical VDD and VSS straps on M7 and
horizontal straps on M6. There are no straps on M2 to M5. Stacked vias join
M7 to each rail it crosses and to the macros' M4 supply pins. Supply pins on
M7 at the north and south ends of the straps are the only feed, since the
chip's M7 grid reaches the block along its long edges. The strap grid is
offset so that no M7 strap lies within 1 um of a macro's pin edge.

5.2 Strap size and track share
------------------------------

M7 allows strap widths of 0.16, 0.288, 0.416 and 0.544 um, and a strap wider
than 0.032 um needs 0.072 um of spacing. A 0.544 um strap therefore blocks
(0.544 + 2 x 0.072) / 0.064 = 10.75, so 11, tracks of the 0.064 um pitch.
Straps of 0.544 um every 5.86 um for each net cover s = 0.093 of the width
with VDD metal and cost 22 of every 91.6 tracks, 24.0% against the limit of
25%. M6 straps and the landing pads of the M7-to-rail via stacks are counted
together against the M6 limit of 15%.

5.3 Static drop
---------------

The macros draw 33 mW (2.5 mW for each 256x64 and 1.5 mW for each 256x32
macro), and the logic is estimated at 25 mW, so about 92 mA at 0.63 V. With
VDD metal over a fraction s of the width W and feeds at both ends of a
strip of height L, the drop on M7 alone is I R L / (8 s W). With M7 and its
vias taken at an effective 0.41 ohm per square, this is 1.17 mV / s, or
12.6 mV at s = 0.093, and the rails and vias add about 1 mV. The
estimate of 13.6 mV is 2.2% against the limit of 3% (18.9 mV). The macros
sit at the south feed, so their current stays off the middle of the straps.
The drop is measured on the placed design with estimated power. At the
first placement (run place_run4, vectorless power of 57.2 mW with the static
inputs held still) the worst drop is 19.3 mV (3.06%) on VDD and 22.3 mV
(3.54%) on VSS, so both rails miss the limit by 0.4 and 3.4 mV. An ideal M7
would take the VDD figure to 14.2 mV, so the straps carry most of it, and
the VSS peak sits under the two narrow profile SRAMs, which have one VSS
strap each against two VDD straps. The grid record gives the breakdown.

6. Timing budgets
=================

Every stage carries 28 ps of setup uncertainty and a 5% derate, with 10% more
on the SRAMs, whose Liberty is typical only. Port budgets are counted from the
mean clock arrival at the port registers, so the tree's insertion delay does
not eat into them. The table gives the budgets.

==================================== ============== ===========================
Interface                            Clock          Budget outside the block
==================================== ============== ===========================
``pkt_in_*``, ``res_*`` inputs       ``core_clk``   380 ps
``pkt_in_tready``, ``res_ready``     ``core_clk``   420 ps
``pkt_out_*`` outputs                ``core_clk``   420 ps
``pkt_out_tready`` input             ``core_clk``   380 ps
``ahb_*`` inputs and outputs         ``fab_clk``    1.25 ns
==================================== ============== ===========================

7. Size
=======

The header width sets the size, with one field-map macro per eight columns.
The specification plans 128 columns, which would take 16 field-map macros
and 18 SRAMs in all, and accepts 96 to 160 columns after trial synthesis.
The width is chosen as the legal one nearest the estimate of 50,000
standard cells. The first synthesis, with the flow's settings, gave the
cell counts below. Each step of eight columns adds about 3,500 cells, and
96 columns, the narrowest legal width, is already 8,659 cells above the
estimate, while 128 columns is 22,721 above it. ``HEADER_COLUMNS`` is
therefore 96, which gives 12 field-map macros and 14 SRAMs in all, and
headers of up to 12 bytes. The documents of this design give every size for
96 columns and 14 SRAMs.

================== ========== ================== ================================
``HEADER_COLUMNS`` Cells      Cell area (um2)    Run
================== ========== ================== ================================
96                 58,659     7,565              synthesis at 96 columns
128                72,721     8,985              synthesis at 128 columns
================== ========== ================== ================================

The run record of the sizing gives the commands and the report lines.
