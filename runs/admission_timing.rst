.. ----------------------------------------------------------------------------
.. admission_timing.rst
.. Port paths into the admission count
.. ----------------------------------------------------------------------------

==========================================
Run record: port paths into the admission
==========================================

The first placement of the full design at 96 columns met timing inside the
core, but missed on every path from a packet-side port into the admission
count. The worst path started at ``pkt_in_tkeep``, which arrives 380 ps into
the cycle, ran through a 53-lane AND, the extra-beat matcher and the count's
arithmetic, and ended at the ``beat_ready`` register. The placement buffers
on it show the long gather along the south edge.

.. code-block:: text

   Startpoint: pkt_in_tkeep[12] (input port clocked by core_clk)
   Endpoint: u_admission.beat_ready$_SDFF_PN0_
        380.0  380.0 ^ input external delay
     ...
         42.3  424.6 ^ input600/Y (BUFx2_ASAP7_75t_L)
         46.9  471.5 ^ place14696/Y (BUFx6f_ASAP7_75t_L)
         59.8  531.3 ^ place14695/Y (BUFx6f_ASAP7_75t_L)
     ... 14 logic stages ...
               1384.4   data arrival time
               -492.7   slack (VIOLATED)

The same count took ``pkt_in_tvalid``, ``res_valid`` and ``pkt_out_tready``
(102 ps short after repair), so sizing could not close it. The grouped
endpoint report after detailed placement:

.. code-block:: text

   pkt_in_tkeep[N] -> u_admission.drain_count[*]/D      -367.7 ps
   pkt_in_tkeep[N] -> u_admission.beat_ready/D          -363.8 ps
   pkt_in_tvalid   -> u_admission.drain_count[2]/D      -102.2 ps
   res_valid       -> u_admission.drain_count[2]/D      -101.9 ps
   pkt_out_tready  -> u_admission.drain_count[2]/D       -62.4 ps
   worst register-to-register path                        +2.9 ps

Fix. The count now steps on registered transfers, one edge late, and the
ready registers step it once more for each of the eight transfers that the
edge can bring. The port signals then only select one of eight precomputed
readies. The last beat's tkeep is reduced near the pins into ANDs of eight
lanes and registered, and the packet FIFO's leading-run mask is formed the
same way. The specification was updated (the readies may fall for one cycle
more than the exact count needs), and the bench passes unchanged on seven
seeds per run, with throughput 100 and worst latency 9.

The table gives the placed results on core_clk at SS, from the database
after detailed placement and setup repair, timed with placement parasitics.

======================================= ======== ========= ===========================
Run                                     WNS (ps) TNS (ps)  Worst path
======================================= ======== ========= ===========================
Direct count (flow_dev/real)            -367.7   -70,821   pkt_in_tkeep into the count
One edge late (place_run1)              -140.5   -429      fab_rst_n to ahb_hresp
Lane groups (place_run3)                -256.5 * -42,589 * FIFO leading-run mask
Settle through the matcher (place_run4) -35.8    -1,199    FIFO leading-run mask
======================================= ======== ========= ===========================

The figures marked * are from global placement, before repair; place_run3 was
stopped there. In place_run1 the register path from the FIFO's input keep
into the readies still missed 77 ps. Grouping the lanes by eight (place_run3)
moved the miss into the lane flags and placed the FIFO's leading-run mask
worse than the plain chain, so place_run4 keeps the chain, registers only the
lane flags and settles every counted extra beat through the matcher. The
fab_rst_n paths were a constraint fault: the response gate forces OKAY only
while fab_rst_n is low, and its synchronous rise passes no transition, so
the SDC now names a false path there with that reason.

The worst of place_run4's 54 failing endpoints are the packet FIFO's 64-lane
leading-run chain from the input register into the FIFO words, 35.8 ps
short, within the 47 ps that the placement target allows. The chain is the
next candidate: forming the run before the input register, where the port
path has slack, would take it off the register path.

.. code-block:: text

   place_run4, 3_place.odb, SS, placement parasitics
   tns max -1198.90
   wns max -35.82
   50 endpoints  u_packet_fifo.input_keep[N] -> u_packet_fifo.g_entry[*].word[N]   -35.8 ps
    2 endpoints  scan_en -> u_lookup.u_bridge.request_data[*]/SE                    -0.4 ps

Not run here: hold (no clock tree yet), and any corner but SS.
