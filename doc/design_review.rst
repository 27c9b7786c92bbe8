.. ----------------------------------------------------------------------------
.. design_review.rst
.. Findings against the plan and their fixes
.. ----------------------------------------------------------------------------

========================
Ruse-ISH design review
========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below is a
failing case worked through the plan, with the fix taken into the plan and
the test or run that shows it. Finding R9 was found while the interface
specification was written, by working the fix of R1 from an idle block, and
was handled the same way. Finding R10 came from a second reading of the plan
against the requirements. Sizes in the fixes are those of the design as
built, at 96 columns with 14 SRAMs (implementation plan, section 7).

1. Findings
===========

The table lists every finding with its severity, its fix and its coverage.
Bench runs are named by their ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back 64-byte packets with ``pkt_out_tready`` high leave in two
       beats but arrive in one, so with free admission packet k waits 7 + k
       cycles and the third already breaks the 9-cycle bound. 128-byte
       packets and a long packet with a late result fail the same way.
     - high
     - Admission by the output work owed ahead of a packet, tested on the
       later of its result and first beat, with one extra beat counted while
       the packet's last beat or header length is unknown.
     - ``latency`` (61, 64, 65 and 128 bytes at H 4 and H_MAX, 53- to
       124-byte packets with results ahead and at lags 0 and 2, then a
       random mix, every packet checked); ``workload`` and ``lag2`` check
       every packet too.
   * - R2
     - Back-to-back 1-byte packets with each result two cycles after its
       first beat: 8 FIFO entries and a plain registered ready give a rate of
       0.89, and 0.81 once a spare stage is used.
     - high
     - FIFO depths derived from the stage count: packet FIFO D + 3, header
       FIFO D + 1, built as 10 and 8. The full-rate result lag (2 cycles) is
       stated.
     - ``workload`` (``FIGURE throughput_pct``) and ``lag2``
       (``FIGURE throughput_lag2_pct``), both held to 100.
   * - R3
     - A core reset in mid-traffic empties the FIFOs while the source still
       holds results and part of a packet, so after release every packet
       carries another packet's header.
     - high
     - ``core_rst_n`` resets the whole core-clock packet path, including the
       forwarding pipeline and the fabric receive side, so both streams
       restart at a packet boundary.
     - ``core_reset``: reset in mid-packet and mid-access with source and sink
       reset too, pairing and data checked after release.
   * - R4
     - A reset of one domain alone leaves the other half of the table bridge
       with its toggle set, so later accesses complete on the previous one's
       reply, or a held request is replayed.
     - high
     - Each reset is synchronized into the other domain, and either reset
       clears the handshake state of both halves and any access in the
       lookup pipeline. An access answered ERROR may have been performed.
     - ``fab_reset`` (odd number of accesses, then write and read-back),
       ``core_reset`` (write in flight, then two reads of different entries);
       both reset an idle block and require no lookup slot to be taken.
   * - R5
     - ``fab_rst_n`` released through a synchronizer loses a write issued in
       the first ``fab_clk`` cycle after release, while the master sees OKAY.
     - high
     - ``fab_rst_n`` follows the HRESETn convention, is used directly by the
       AHB slave and is synchronized only into the core domain.
     - ``fab_reset``: write and read in the first cycle after release.
   * - R6
     - ``core_rst_n`` falls just after an edge with both valids high, and
       registered readies stay high to the next edge, where a beat and a
       result are counted as delivered to a block in reset.
     - medium
     - ``pkt_in_tready``, ``res_ready`` and ``pkt_out_tvalid`` are gated by the
       reset synchronizer's output, which asserts asynchronously.
     - ``core_reset``: assertion that no handshake completes while
       ``core_rst_n`` is low, with the reset asserted between edges.
   * - R7
     - M7 straps at s = 0.10 cost 11 tracks each (0.544 um plus 0.072 um
       spacing), 25.9% of M7 against the limit of 25%.
     - medium
     - Straps of 0.544 um every 5.86 um per net (s = 0.093, 24.0%). Drop
       estimated at 15.4 to 16.3 mV against 18.9 mV. Track share counts
       the M6 landing pads of the via stacks.
     - The placed-design track-share and IR reports, then ``signoff`` ir at
       every full run.
   * - R8
     - Channels of 13.4 um between macro pairs get no taps, and rails
       with via stacks in them sit on the escape tracks of the macros' M4
       pins.
     - medium
     - Channels under 14 um lose their rows. The seven channels of the
       14-macro row are five half strap pitches, 14.65 um, and keep tapped
       rows. No M7 strap lies within 1 um of a macro's pin edge.
     - ``signoff run --early`` on the placed database in CI, and the
       floorplan check of keep-outs, channel rows and strap offsets.
   * - R9
     - The fix of R1 as first written counts output beats alone. From an
       idle block, the fourth of four back-to-back 64-byte packets is
       admitted with six beats owed and leaves 10 cycles after admission,
       because the first packet's beats have not started to leave.
     - high
     - Admission counts a drain time that includes the pipeline's own fill:
       a packet admitted with count C leaves at max(7, C + 1), and is
       admitted only while C is at most 8.
     - ``latency`` (back-to-back 64-byte packets from an idle block) and
       ``idle_burst`` (five packets of 61 to 128 bytes from an idle block at
       every header length and result lags of -2 to 2; five 64-byte packets
       at H_MAX are admitted at edges 0, 1, 2, 4 and 6 and leave after 7, 8,
       9, 9 and 9 cycles).
   * - R10
     - The reset synchronizer's output falls with ``core_rst_n`` at any
       point in the cycle and drove the synchronous resets directly. An AHB
       write entering the lookup pipeline can then see its write flag kept
       and its address select cleared at one edge, and write the AHB data to
       another PM entry, which the core reset does not clear. Neither RTL
       simulation nor static timing shows it.
     - high
     - The asynchronously asserted output only closes the ports. Two more
       flip-flops on the synchronizer's own clock follow it, and the last one
       drives every synchronous reset, in all three synchronizers. The ports
       open again two edges later than before, and each reset must be held
       for two ``fab_clk`` periods.
     - ``make check-reset-tree`` (no asynchronously reset flip-flop reaches
       a register input; it fails on the earlier RTL with 266 flip-flops),
       ``core_reset`` and ``fab_reset`` (release edges).

2. Notes
========

The budget review also found the plan's cell area too low (nearer 8,400 um2
than 7,000 um2 at the width first planned), so the outline was set from
the synthesized netlist (implementation plan, section 4.1). It is frozen
since RTL freeze at a die of 394.632 x 102.330 um. The header's run
from the slice at the east end of the row to its lane at the west (FM11 to
lane 11 at 96 columns) makes the inserter stage the tightest, and one spare
stage can absorb it if placement shows the need. SRAM input hold at the fast
corner is about 10 ps short before clock skew, and is repaired in the flow.

3. Status of the layout findings
================================

R7 is closed by the sign-off of ``runD``. Its ``ir`` check passed on VDD
and VSS at the workload power (84.7 mW), with M6 at 8.63% and M7 at 24.48%
of their tracks, after a second VSS strap was added over each profile SRAM.
R8 stayed open while ``drc`` did not pass, on ``runD`` and on ``runE``.
On ``runD`` the markers came from the router's patch shapes, which the
post-route stage dropped, and from the second straps' copied stacks. On
``runE``, where both were fixed, ``ir`` passed again (VDD 2.69%, VSS 2.57%)
and ``drc`` found 16 V1.S.3 markers, every one beside a VSS stack and none
in the channel rows. On ``runF``, with a wider V1 keep-out at the stacks,
``ir`` passed (VDD 2.74%, VSS 2.55%) and ``drc`` found 6 V1.S.3 markers,
again every one beside a VSS stack and none in the channel rows. Each
paired a stack's V1 with the V1 that a scan flip-flop draws 27 nm above the
rail, and the stacks' V1 pairs now carry M2 end-caps of 8 nm. R8 is closed
by the sign-off of ``runG``, a full run from a clean checkout: ``drc``
passed with no marker in the 88 windows drawn, and ``ir`` passed again
(VDD 2.74%, VSS 2.55%), with M6 at 8.65% and M7 at 24.48% of their tracks.
The run records of ``runD``, ``runE``, ``runF`` and ``runG`` give the
figures.
