.. ----------------------------------------------------------------------------
.. route_run1.rst
.. First run through the clock tree and routing
.. ----------------------------------------------------------------------------

======================================
Run record: route_run1, tree and route
======================================

``route_run1`` took the sources of f023ab6 from synthesis through the clock
tree and global routing, with 8 threads up to placement and 12 after it.
Detailed routing did not complete. The clock tree stage needed three
attempts, and each failure changed the flow.

1. Functional setup of scan_en
==============================

The first attempt re-read the SDC after the tree and started repair with
6,444 ``SE`` pins failing setup by up to 336 ps:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_table_port.payload_data[47]$_DFFE_PP_
    345.8   u_crossbar.g_slice[1].u_slice.columns[0]$_DFF_P_/CLK (reference pin)
    471.0  816.8 v input external delay
   ...
          -314.4   slack (VIOLATED)

Sign-off never times this path in the functional mode (``scan_en`` is held
at 0) and times it at 10 ns in shift. The flow's SDC now drops the setup
check from ``scan_en`` in the functional mode, and only in the flow, where
the port is left free so that hold repair covers the shift paths.

2. Hold repair and the buffer limit
===================================

The second attempt inserted 12,799 hold buffers and ended the stage with
``RSZ-0060`` (buffer limit). Almost every scan path failed hold at first
(9,792 endpoints, -135.8 ps worst), because ``QN`` feeds the next ``SI``
directly and neighbours in a chain often sit on different gated branches.
About 9,000 buffers mended those, and the last 3,800 went to one endpoint,
``u_lookup.meta_e0[108]/SI``, whose ``SI`` hung straight on the port
``scan_in[8]``. The scan ports come with the chains, after the floorplan had
buffered the other ports, so each now gets a BUFx2 before the tree.

The third attempt stopped the same way on
``u_output_stage.main_word[507]/SI``, fed by
``u_packet_fifo.g_entry[0].word[469]``, whose ``QN`` also drives the packet
FIFO's head read. The path had +846 ps of setup slack and -82.9 ps of hold
at the tree, and repair added buffers that changed nothing until the limit.
The flow now takes the buffer limit as the end of hold repair, with a
warning, and leaves what remains to the repair after routing. The global
route stage no longer repairs, since the same loop would end it.

3. Results by stage
===================

The table gives the figures after each stage at SS (setup) and FF (hold),
with placement parasitics before routing.

=================== =========== =========== ============= =========== =========
Stage               Setup WNS   Setup TNS   Setup fails   Hold WNS    Cells
=================== =========== =========== ============= =========== =========
placement           -34.5 ps    -1,840 ps   --            --          58,979
clock tree          -43.8 ps    -2,870 ps   104           -38.3 ps    75,732
=================== =========== =========== ============= =========== =========

After the tree 112 hold endpoints still failed, all but a few on ``SI``
pins. The 12,806 hold buffers (6.7% of cell area) are the price of chains
ordered by location alone.

Global routing found no overflow in the end, but only after 25 minutes of
extra iterations. The clock nets were confined to M4 and M5 with the tree's
double-spacing rule, and the router had to drop that rule on
``u_lookup.meta_clk_e0`` to clear the overflow there. Usage was 23% of the
routing resources overall, with M2 and M3 highest (32% and 35%).

4. Detailed routing stops in track assignment
==============================================

Detailed routing ended with a segmentation fault three times, each time at
the start of track assignment, after pin access had completed (5.5 minutes,
12 threads):

.. code-block:: text

   [INFO DRT-0181] Start track assignment.
   Signal 11 received
    3# drt::FlexTAWorker::initFixedObjs() in /usr/local/bin/openroad.bin
    4# drt::FlexTAWorker::main_mt() in /usr/local/bin/openroad.bin

The router read 17 layers and listed guides on ``V9`` and ``Pad``. The
seven-layer technology keeps those two layers, but the kit's only via on
``V9`` (``VIA9Pad``) and its via rule (``Pad_M9``) name M9, so they went with
it. Three attempts ruled out the other suspects. Passing
``-top_routing_layer M7`` is refused by this router version (``DRT-0509``,
use ``set_routing_layers``), and with ``set_routing_layers`` read again in the
router's own session it still crashed. With the non-default rule taken off
the tree's 118 root nets it crashed the same way. A trial in a scratch
session then added a temporary default via on ``V9`` to the database (not to
the flow) and ran the same global-routed database: track assignment
completed (``DRT-0182``) and detailed routing started. The cause is therefore
a cut layer without any via at the top of the stack.

The flow keeps ``set_routing_layers`` in the router's session, which the
router needs anyway, and adds a default via ``VIA9Pad_ROUTER`` on ``V9``
(40 nm squares on M7, V9 and Pad) in the same hook, so that the router can
start. Nothing is routed above M7, so no wire uses it, but the database keeps
the definition, because OpenDB cannot remove a technology via. The final
database therefore has one via more than the technology LEF. The clean fix is
to leave the dangling ``V9`` and ``Pad`` out of what the flow reads, which
starts the flow again from the floorplan.

5. Detailed routing
===================

With the stand-in via the router passed track assignment. Its first pass
(36 minutes on 12 threads, 19 GB) left 56,018 violations, most of them on M2
and M3, where pin access and the 12,806 hold buffers crowd the lowest
layers:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing      88    792      0   8329      0   1481      0    134      0     19      0      1
   EOL                  0   2244      0    633      0    115      0     42      0      8      0      1
   Metal Spacing        0   1087      0   1729      0    415      0    281      0    454      0      1
   Recheck             24   6528      0   3635      0    748      0    187      0     42      0      2
   Short                0   3570    242   6633     23    326     40    149     23     66      0      0
   eolKeepOut           0  12993      0   1566      0    522      0    142      0     50      0      3
   Total wire length = 639500 um.

The second pass was stopped after 27 minutes, at 60% of the die with
35,118 violations left, since the run could not reach a clean route, fill
and GDS in this session. Global routing had
held back a flat 25% of every layer. The next run keeps more of M2 and M3
back, orders the scan chains by clock branch to cut the hold buffers, and
leaves ``V9`` and ``Pad`` out of the router's view instead of adding a via.

6. Own checks on the tree and global route
==========================================

The project's checks ran on the run's intermediate databases. On the global
route database (``5_1_grt.odb``) the supply straps take 12.58% of M6 and
24.48% of M7 tracks, and 1,345 of 75,732 standard cells (1.78%) are SLVT,
both within their limits.

The port register check on the tree database (``4_1_cts.odb``, placement
parasitics) fails on ``core_clk``. The mean arrival over all registers is
363.0 ps at SS and 221.6 ps at FF, and the port registers lie up to 73.7 ps
(SS, ``u_lookup.meta_e0[158]``) and 54.0 ps (FF,
``u_output_stage.main_word[504]``) from it, against 47.2 ps. The
``meta_e0`` registers hang on a clock gate that the tree builder put behind
four delay buffers while balancing the gated branches. ``fab_clk`` is within
12.0 ps.

The scan shift simulation on the global route netlist failed on 15 of the 16
chains, with ``scan_out`` unknown from the first bit out. The buffer before
each ``scan_out`` port had moved the port to a new net and left the port's
name on the old one, so the written netlist drove ``scan_out[k]`` from the
chain's last cell and from the buffer at once. Chain 9 passed only because
repair had renamed its old net. The port now keeps its net and name and the
chain's last cell moves instead (``flow/cts_prepare.tcl``); the effect on a
new tree run is not yet measured. A copy of the global route database with
the 15 old nets renamed (a scratch edit, not part of the flow) passed the
same simulation: SCAN PASS on all 16 chains over 1,444 cycles (233 s), so
the 12,806 hold buffers and the scan port buffers keep every chain intact.

7. What was not run
===================

No routed database exists, so antenna repair after routing, fill, GDS, the
hand-off views, the full sign-off run, the layout checks on the final
database and the scan shift simulation on the routed netlist were not run. A repair for the routed database, not yet part of the
flow, was tried up to legalization on the tree database with placement
parasitics. It cleared every hold miss there with 416 buffers on the failing
pins themselves (four rounds), and left setup at -43.9 ps on 100 endpoints,
all in the packet FIFO's leading-run chain.
