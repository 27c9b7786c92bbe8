.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, tables and behaviour at the boundary
.. ----------------------------------------------------------------------------

=================================
Ruse-ISH interface specification
=================================

Ruse-ISH prepends an internal system header to every packet on its way from
the forwarding pipeline to the fabric interface. Per packet it takes one
forwarding result (action class and 160-bit metadata), maps the action class
to a header profile, packs up to ``H_MAX`` header bytes from the metadata with
a bit-granular crossbar, and sends header and packet on a 512-bit AXI4-Stream.
Tables are written and read over an AHB-Lite port. This document states
everything that can be observed at the ports. Sizes are given for the default
``HEADER_COLUMNS`` of 96, with 12 field-map SRAMs and 14 SRAMs in all, the
width chosen at the first synthesis (implementation plan, section 7).

1. Parameters
=============

One parameter sets the header width. The values derived from it are listed
below.

==================  ===================  ===============================================
Name                Value at 96 columns  Rule
==================  ===================  ===============================================
``HEADER_COLUMNS``  96                   96 to 160 in steps of 8
``FM_COUNT``        12                   ``HEADER_COLUMNS`` / 8 field-map SRAMs
``H_MAX``           12                   longest header in bytes, ``HEADER_COLUMNS`` / 8
``H_MIN``           4                    shortest header in bytes
==================  ===================  ===============================================

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The block has two asynchronous clocks. Everything runs on ``core_clk`` except
the AHB-Lite slave and its half of the table bridge, which run on
``fab_clk``.

==================  ===  ===========  ==============================================================
Port                Dir  Clock        Description
==================  ===  ===========  ==============================================================
``core_clk``        in   --           core clock, 943 ps
``core_rst_n``      in   async        core reset, active low, asserted asynchronously
``fab_clk``         in   --           fabric clock, 2.5 ns
``fab_rst_n``       in   ``fab_clk``  fabric reset (AHB HRESETn), released synchronously
``scan_en``         in   --           scan shift enable, also the clock gates' test enable
``scan_mode``       in   static       test mode: reset pins bypass the synchronizers, SRAMs disabled
``scan_in[15:0]``   in   --           scan chain inputs
``scan_out[15:0]``  out  --           scan chain outputs
==================  ===  ===========  ==============================================================

In functional operation ``scan_en``, ``scan_mode`` and ``scan_in`` are held
low. The chains are stitched during implementation, so in the RTL
``scan_out`` is driven low.

2.2 Packet input
----------------

The packet input is an AXI4-Stream slave on ``core_clk`` at the south edge.
Byte lane 0 is ``tdata[7:0]`` and is the first byte on the wire.

=======================  ===  ===========================================
Port                     Dir  Description
=======================  ===  ===========================================
``pkt_in_tvalid``        in   beat valid
``pkt_in_tready``        out  beat accepted when high together with valid
``pkt_in_tdata[511:0]``  in   64 byte lanes
``pkt_in_tkeep[63:0]``   in   byte enables, read on the last beat only
``pkt_in_tlast``         in   last beat of a packet
=======================  ===  ===========================================

2.3 Forwarding result
---------------------

The result interface is a valid/ready channel on ``core_clk`` at the south
edge. There is exactly one result per packet, in packet order. A result is
taken at an edge at which ``res_valid`` and ``res_ready`` are both high, and
until then the source may withdraw or change it.

==================== ===== ================================================
Port                 Dir   Description
==================== ===== ================================================
``res_valid``        in    result valid
``res_ready``        out   result accepted when high together with valid
``res_action[7:0]``  in    action class, the profile-map address
``res_meta[159:0]``  in    metadata, the crossbar's source bits
==================== ===== ================================================

2.4 Packet output
-----------------

The packet output is an AXI4-Stream master on ``core_clk`` at the north edge.

========================  ===  ==============================================================
Port                      Dir  Description
========================  ===  ==============================================================
``pkt_out_tvalid``        out  beat valid
``pkt_out_tready``        in   beat taken when high together with valid
``pkt_out_tdata[511:0]``  out  64 byte lanes, lane 0 first
``pkt_out_tkeep[63:0]``   out  byte enables
``pkt_out_tlast``         out  last beat of a packet
``pkt_out_tuser[7:0]``    out  header type on the first beat of a packet, zero on other beats
========================  ===  ==============================================================

While ``pkt_out_tvalid`` is low, the other output signals are undefined.

2.5 Table port
--------------

The table port is an AHB-Lite slave on ``fab_clk`` at the south edge.

===================== ===== ================================================
Port                  Dir   Description
===================== ===== ================================================
``ahb_hsel``          in    slave select
``ahb_haddr[16:0]``   in    byte address
``ahb_htrans[1:0]``   in    transfer type (IDLE, BUSY, NONSEQ, SEQ)
``ahb_hwrite``        in    write when high
``ahb_hsize[2:0]``    in    transfer size, only 3'b010 (word) is supported
``ahb_hwdata[31:0]``  in    write data, in the data phase
``ahb_hready``        in    previous transfer complete
``ahb_hreadyout``     out   this slave's transfer complete
``ahb_hrdata[31:0]``  out   read data
``ahb_hresp``         out   0 OKAY, 1 ERROR
===================== ===== ================================================

3. Header construction
======================

3.1 Tables
----------

Three kinds of table are held in single-port SRAMs on ``core_clk``. Their
contents are not initialized, so software writes every entry that it uses
before traffic starts.

===================== ============== ===========================================
Table                 Entries        Fields
===================== ============== ===========================================
Profile map (PM)      256 x 32 bits  bits 7:0 profile number, indexed by action class
Profile attributes    256 x 32 bits  bits 4:0 header length L, bits 15:8 header type,
(PA)                                 indexed by profile number
Field map (FM0 to     256 x 64 bits  eight 8-bit source selects, indexed by profile
FM11)                 each           number
===================== ============== ===========================================

Bits of PM and PA that the lookup does not use are stored and read back.

3.2 Packing
-----------

Header column j (0 to ``HEADER_COLUMNS`` - 1) is driven by select s, held in
field-map macro m = j / 8 at bits 8i+7 to 8i of the entry, where i = j mod 8.
The column takes ``res_meta[s]`` when s is 0 to 159, and the constant s[0]
when s is 160 or more, so codes 160 and 161 give 0 and 1 (and every even or
odd code above them does the same).

Header byte b is made of columns 8b to 8b+7, with column 8b in bit 0. The
header is the first H bytes of the packed columns, where H is the stored
length L clamped to the supported range:

==================== ==============
Stored length L      H
==================== ==============
0 to 3               4
4 to ``H_MAX``       L
``H_MAX`` + 1 to 31  ``H_MAX``
==================== ==============

3.3 Output packet
-----------------

The output packet is the H header bytes followed by the N packet bytes, in
ceil((N + H) / 64) beats. The first output beat holds header bytes 0 to H-1
in lanes 0 to H-1 and packet bytes 0 to 63-H in lanes H to 63. Every later
beat holds the last H bytes of the previous input beat in lanes 0 to H-1 and
the next input beat's bytes above them. A packet leaves in one more beat than
it arrived in exactly when its last input beat holds more than 64 - H bytes.

``pkt_out_tkeep`` is all ones except on the last beat, where it is a
contiguous mask from lane 0 of (N + H) mod 64 bytes (all ones when that is
zero). Lanes above the mask on a last beat carry zero. ``pkt_out_tuser``
carries the header type on the first beat and zero on every other beat.

3.4 Input byte count
--------------------

N counts 64 bytes for every beat but the last, plus the bytes of the last
beat. The table gives the outcome of every ``pkt_in_tkeep`` pattern.

============================================== ==========================================
Pattern                                        Outcome
============================================== ==========================================
Beat with ``tlast`` low, any ``tkeep``         all 64 bytes are taken; ``tkeep`` is ignored
Last beat, contiguous ones from lane 0         those bytes are taken
Last beat, ones not contiguous from lane 0     bytes from lane 0 up to the first zero are
                                               taken, the rest are dropped
Last beat, ``tkeep`` all zero (empty beat)     the beat adds no byte, the packet ends with
                                               the bytes received before it
Packet of one empty beat (N = 0)               one output beat with the H header bytes
============================================== ==========================================

4. Pairing, ordering and flow control
=====================================

4.1 Pairing
-----------

The k-th accepted result belongs to the k-th accepted packet. Either may be
accepted first. Packets leave in the order in which they arrived, each with
its own header. The source must present each result without waiting for its
packet to be accepted, because a packet's first beat is held until its header
is known.

4.2 Result and packet readiness
-------------------------------

``res_ready`` and ``pkt_in_tready`` come from registers, each gated by the
core reset (section 6). A result is refused while:

* the header FIFO and the lookups in flight hold 8 headers,
* a table access takes the lookup slot (one cycle for each SRAM access),
* no result is waiting for its packet, so that its first beat is already
  accepted or may arrive in the same cycle, and the admission test fails
  (section 4.4).

A beat is refused while:

* the packet FIFO cannot take it,
* it is a first beat whose result is already accepted and the admission test
  fails,
* it is a first beat with no result accepted for it, and four accepted
  packets are already waiting for their results.

The test thus falls on the later of each packet's result and first beat, and
on the result when both arrive in the same cycle.

4.3 Latency
-----------

Latency is counted from the later of the result's and the first beat's
acceptance to the transfer of the packet's first output beat. On an idle
block it is 7 cycles when the result comes with or after the first beat, and
7 less the result's lead, but at least 3, when the result leads. With ``pkt_out_tready`` held high it never exceeds 9
cycles, for every mix of packet lengths, header lengths and result lags.
The table gives the register stages, counted in ``core_clk`` edges from the
edge that accepts the result (E0) on an idle block.

====== ===================================================================
Edge   Work
====== ===================================================================
E0     result and first beat registered
E1     profile map read
E2     profile number registered
E3     profile attributes and field map read
E4     selects, length and type registered
E5     packed header registered
E6     first output beat written to the output register
E7     first output beat transferred
====== ===================================================================

4.4 Admission test
------------------

A packet is admitted at the edge that accepts the later of its result and its
first beat. The block keeps a drain count C: the number of cycles, counted
from the current edge, until every output beat of the admitted packets has
been transferred, if ``pkt_out_tready`` stays high. A packet whose last beat
is not yet accepted, or whose last beat holds more than 64 - ``H_MAX`` bytes
while its header length is not yet known, is counted with one extra beat.
The count is updated at every edge as follows.

============================================== ===============================================
Event at the edge                              Update of C
============================================== ===============================================
Any edge, unless an output beat is held by     C := max(C - 1, 0)
``pkt_out_tready`` low
Packet admitted, with W beats accepted so far  C := max(C, 6) + W + X, where X is 0 only when
                                               the last beat is in and holds at most
                                               64 - ``H_MAX`` bytes
Later beat of an admitted packet               C := max(C, 3) + 1
Later beat that is a last beat of at most      C := max(C, 3), because the extra beat is
64 - ``H_MAX`` bytes                           dropped
Header length of a packet counted with an      C := C - 1, but only while that extra beat
extra beat found to leave room                 still sets C
============================================== ===============================================

The events are applied in the order of the table. A later beat leaves three
edges after its acceptance at the earliest, ahead of the extra beat that its
packet still counts, hence its floor of 3. A floor f applied to a drained
count d leaves only the newest d - f counted extra beats setting C (none when
d is at most f), and a settled extra beat lowers C only while it still sets
C, since removing one that no longer sets it would leave C one short.

A packet may be admitted at an edge only if C after the previous edge is at
most 9. C after that edge's drain is then at most 8, so its first beat leaves
at most 9 cycles after admission unless that edge holds an output beat.
The ready registers load at each edge the test for the next one, applied to
the updated count, so the threshold for the registers is C at most 9.

The count itself takes each edge's transfers one edge later, and the ready
registers step it once more for each combination of transfers that the edge
can bring, the transfer or hold of an output beat among them. For that step a last beat is classed by its lane 64 - ``H_MAX`` alone and a
known header length is not used, so a ready can fall for one cycle where the
exact count would not require it. The 9-cycle bound and the full-rate cases
of section 4.5 are not affected.

A counted extra beat is settled at the edge after both the packet's last
beat and its header length are known. The length is known four edges after
the result is accepted, so a last beat of more than 64 - ``H_MAX`` bytes (52 at
the default width) and at most 60 bytes that arrives earlier is counted with
an extra beat for up to five cycles. Runs of back-to-back
packets of at most four beats with such last beats are therefore admitted
below the output rate. Every other mix, with results up to 2 cycles behind
their first beats, is admitted at full rate.

4.5 Throughput
--------------

The block takes one result and one beat per cycle and sends one beat per
cycle. A packet of N bytes with an H-byte header takes ceil((N + H) / 64)
output cycles. Full output rate holds with results that trail their first
beats by up to 2 cycles or lead them by up to 5 input beats, with no table access, and
with ``pkt_out_tready`` high (section 4.4 states the one exception). A
header is owed from its result's acceptance until the inserter takes it, two
edges after the first beat, so the header credit of 8 paces results that
lead by more.

4.6 Backpressure
----------------

The output stage is a two-entry skid buffer. Within its cycle
``pkt_out_tready`` drives only that buffer and the last select ahead of the
registers of ``pkt_in_tready`` and ``res_ready``. While it is low, beats are held in order, the
FIFOs fill and the readies fall. No beat or result is lost or repeated.

5. Table port
=============

5.1 Address map
---------------

The map uses ``ahb_haddr[16:0]`` with word accesses only.

================================== ================ =============================
Address                            Table            Word
================================== ================ =============================
0x00000 + 4a                       PM entry a       32 bits
0x00400 + 4p                       PA entry p       32 bits
0x10000 + 0x100p + 8m              FM m entry p     bits 31:0 (selects of columns 8m to 8m+3)
0x10000 + 0x100p + 8m + 4          FM m entry p     bits 63:32 (selects of columns 8m+4 to 8m+7)
================================== ================ =============================

Here a and p run from 0 to 255 and m from 0 to ``FM_COUNT`` - 1. Every other
address, every size other than a word, and an address with bits 1:0 not zero
gets an ERROR response. IDLE and BUSY transfers, and cycles with ``ahb_hsel``
low, get a zero-wait OKAY.

5.2 Accesses
------------

A transfer is taken at the end of its address phase, when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. The outcome of each kind is
given below.

================================ ==========================================================
Access                           Outcome
================================ ==========================================================
Write of a field-map low word    stored in a staging register, zero wait states, OKAY
Write of a field-map high word   the high word and the staging register are written to the
                                 entry in one SRAM write, then OKAY
Write of PM or PA                one SRAM write, then OKAY
Read of any mapped word          one SRAM read, then OKAY with ``ahb_hrdata``
Unmapped address, wrong size or  two-cycle ERROR, nothing is stored
unaligned address
Any access during a core reset   two-cycle ERROR (section 6)
================================ ==========================================================

The staging register is shared by all field-map entries. A high-word write
commits whatever the staging register holds, also when the last low word was
written for another entry or macro. The register keeps its value after a
commit and through an ERROR response, and neither reset clears it, so
software writes the low word before the high word of every entry. A
low-word read returns the SRAM's bits 31:0, not the staging register.

The port performs one transfer at a time, in bus order. An SRAM access holds
``ahb_hreadyout`` low until its reply is back (section 5.4), so the next
transfer is taken only after it. A read that follows an SRAM write of the
same entry therefore returns what that write stored, and a write never
changes the data of a read taken before it. ``ahb_hrdata`` is valid in the
last cycle of a read's data phase and undefined otherwise.

5.3 Accesses against lookups
----------------------------

Every SRAM access from the port takes exactly one lookup slot: one cycle in
which no result is accepted. The access then moves down the lookup pipeline
in that slot. A lookup accepted before the slot sees the old entry, and one
accepted after it sees the new entry, for every table and also when the
lookup uses the very entry being written. The order of a table access and a
result offered in the same cycle is free: the block decides which one takes
the slot.

Seen at the ports, a result accepted before the address phase of a write
is looked up in the old entry, and one accepted after the write's OKAY in
the new entry. A result accepted in between may see either, but never an
older entry than a result accepted before it.

An access shares the SRAMs, their address registers and the field-map
select registers with the lookups. Because the slot holds no lookup, the
two never meet on one of these in the same cycle. A field-map read passes
through the select register of its macro, and no header is built from that
register while it holds read data.

5.4 Access timing
-----------------

The table gives the stages of an SRAM access, in ``core_clk`` edges counted
from its slot (E0), as section 4.3 counts them for a lookup.

====== ===================================================================
Edge   Work
====== ===================================================================
E0     access takes its slot, ``res_ready`` was low in the cycle before
E1     PM read or written
E2     PM read data registered for the reply
E3     PA or one field-map macro read or written
E4     PA read data registered for the reply, field-map read data
       registered in the select register beside its macro
E5     field-map read data registered for the reply, reply toggles
====== ===================================================================

The request toggles at the first ``fab_clk`` edge after the address phase
is taken, and takes the write data with it. E0 is the fifth ``core_clk``
edge counted from the first edge that samples that toggle. ``ahb_hreadyout``
rises, with the read data, at the third ``fab_clk`` edge counted from the
first edge that samples the reply toggle, and the transfer ends at the next
edge. At the nominal clock periods an SRAM access therefore holds the data
phase for 8 or 9 ``fab_clk`` cycles. Writes of a field-map low word, ERROR
responses, and IDLE and BUSY transfers do not cross into the core, and take
only the wait states of sections 5.1 and 5.2.

6. Resets
=========

6.1 Core reset
--------------

``core_rst_n`` resets the whole core-clock packet path. The forwarding
pipeline and the receive side of the fabric interface are reset with it, so
both streams restart at a packet boundary with no result outstanding.

* It is asserted asynchronously. In each clock domain a synchronizer
  follows its fall at once and its rise at the second edge, and two more
  flip-flops sample the synchronizer's output and drive the synchronous
  resets.
* ``pkt_in_tready``, ``res_ready`` and ``pkt_out_tvalid`` are gated by the
  synchronizer's asynchronous output, so they fall in the cycle in which
  ``core_rst_n`` falls. No transfer completes on these ports at any edge
  while ``core_rst_n`` is low.
* The lookup pipeline, both FIFOs, the admission count and the output stage
  are emptied. A packet in flight on the output is cut without ``tlast``.
* The tables keep their contents.
* Every table access taken while ``core_rst_n`` is low, or at the first four
  ``fab_clk`` edges after it rises, gets ERROR, except a write of a
  field-map low word taken at the first or second ``fab_clk`` edge after the
  fall. That write only loads the AHB slave's staging register, before the
  slave sees the reset, and completes with OKAY and no wait state like any
  other. An access that is still
  waiting for its reply when ``core_rst_n`` falls gets ERROR as well, unless
  the reply arrives before the AHB slave sees the reset, in which case it
  completes with OKAY. An access answered ERROR may already have been
  performed, and software repeats it.
* ``pkt_in_tready`` and ``res_ready`` rise at the fifth ``core_clk`` edge
  after ``core_rst_n`` rises, and a beat and a result offered in the cycle
  that follows are accepted at the sixth edge.

The table gives the edges at which each clock domain acts on a core reset.
Edges are counted from the change of ``core_rst_n``, edge 1 being the first
edge of that clock after it. Where ``core_rst_n`` changes within the setup
window of an edge, every later entry in that column can move one edge
later.

===================== ============================================ ==========================================
Change                ``core_clk`` domain                          ``fab_clk`` domain
===================== ============================================ ==========================================
``core_rst_n`` falls  ports closed at once, registers reset from   AHB slave sees the reset from edge 3, an
                      edge 3                                       SRAM access waiting then starts its
                                                                   two-cycle ERROR there and ends at edge 5
``core_rst_n`` rises  registers reset up to edge 4, readies high   accesses taken at edges 1 to 4 get ERROR,
                      from edge 5, first transfer at edge 6        from edge 5 they are performed
===================== ============================================ ==========================================

6.2 Fabric reset
----------------

``fab_rst_n`` follows the AHB convention for HRESETn. It is asserted
asynchronously and released synchronously to ``fab_clk``.

* The AHB slave takes it directly, with no synchronizer, and accepts a
  transfer in the first cycle after release.
* While it is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. A
  transfer presented then is ignored. Nothing is stored, and no response
  follows after release.
* It is synchronized into the core domain in the same way as
  ``core_rst_n``, and clears the core half of the table bridge and any
  table access already in the lookup pipeline from the third ``core_clk``
  edge after it falls. The packet path keeps running.
* An access in progress when it falls is abandoned. It may already have been
  performed.

6.3 Bridge after a reset of one domain
--------------------------------------

A table access crosses as a held request with a toggle, synchronized by two
flip-flops, and the reply comes back the same way. Either reset clears the
handshake state of both halves (both toggles, their synchronizers and the
registers that record the last toggle seen), so no stale toggle is read as a
new request or as a reply after either domain is reset alone.

This holds only for a reset that is long enough to reach the far half
before the near half runs again. Each reset must therefore stay low for at
least two ``fab_clk`` periods (5 ns), which for ``fab_rst_n`` means two
``fab_clk`` edges. At other periods, with Tc the ``core_clk`` and Tf the
``fab_clk`` period (Tc at least 943 ps), ``core_rst_n`` must also stay low for
more than 3 Tf - 6 Tc and more than 4 Tc - 4 Tf, and ``fab_rst_n`` must be low
at no fewer than 4 Tc / Tf ``fab_clk`` edges. A shorter ``core_rst_n`` pulse
can replay the last table access after release, and a single-edge
``fab_rst_n`` pulse can end the first access after release on a stale reply.

The two resets may overlap, and either may be released first. Each rule of
sections 6.1 and 6.2 counts from the release of its own reset, so an access
is performed only when it is taken with ``fab_rst_n`` high, at the fifth
``fab_clk`` edge after the rise of ``core_rst_n`` or later. Both clocks must run while either
reset is low, because the registers behind the synchronizers are reset
synchronously. At other times ``fab_clk`` may stop while no table access is
in progress.

7. Test mode
============

With ``scan_mode`` high the reset pins drive the registers' resets directly,
bypassing the synchronizers, and the SRAMs' enables are held off. ``scan_en``
high shifts every chain one bit per clock. Every flip-flop except the reset
synchronizers is on one of 16 chains: chains 0 to 14 on ``core_clk`` and
chain 15 on ``fab_clk``.

8. Cases the testbench does not cover
=====================================

The self-checking testbench compares every output beat and every read with
the reference model, and the reference model holds the tables, the address
map, the staging register and the header construction of this document. The
following statements are not exercised by any run of the testbench.

* A write of a field-map low word taken at the first or second ``fab_clk``
  edge after ``core_rst_n`` falls, which completes with OKAY (section 6.1).
  No run makes such a write.
* A transfer presented while ``fab_rst_n`` is low (section 6.2). The
  testbench keeps the bus idle during a fabric reset.
* Overlapping resets released with ``core_rst_n`` first (section 6.3). The
  testbench releases ``fab_rst_n`` first at power-up and otherwise resets
  one domain at a time.
* A reset shorter than the minimum of section 6.3. The testbench checks that
  its own resets keep to the minimum.
* A staged low word committed with the high word of another entry or macro,
  and the staging register across a reset (section 5.2). Every run writes
  the two words of one entry together.
* The slot boundary of section 5.3. The testbench checks the outcome seen at
  the ports (old entry before the write's address phase, new entry after its
  OKAY, and never an older entry than an earlier result saw), not which of
  the results around the slot saw which entry.
* The edges of section 5.4 with traffic running. The tables run times them
  only on an idle block, where each access must take its slot at the fifth
  core edge after the request toggle and end at the fourth fabric edge after
  E5. Every run checks that each SRAM access holds its data phase for 8 or 9
  fabric cycles. At the nominal clocks a reply at E4 and one at E5 are first
  seen by the same fabric edge, so the data phase alone does not tell them
  apart.
* SEQ transfers and ``ahb_hready`` held low by another slave. The testbench
  drives NONSEQ, IDLE and BUSY, and ties ``ahb_hready`` to
  ``ahb_hreadyout``.
* Test mode (section 7). ``scan_mode`` and ``scan_en`` are low in every run.
  Shifting through the chains is checked on the layout's netlist by the scan
  shift simulation, with both resets asserted.
