======================
Tresco-HDM design plan
======================

Design
======

Tresco-HDM decodes and steers CXL.mem M2S requests for one x16 upstream port of a
CXL 3.x switch. The link layer hands it unpacked Req and RwD messages, up to four
headers and two 64-byte write lines a cycle. The block looks up each host physical
address (HPA) in the programmed HDM decoders, picks the interleave way and the target,
flags requests that hit a line under back-invalidation, and sends each request with its
line to one of eight targets through two switch-crossbar ports. It runs at 1.0 GHz on
``core_clk`` in ASAP7, and it is programmed through a register port on the 100 MHz
``cfg_clk``.

The block is built at two levels. The top, ``tresco_hdm``, holds the ingress, the
256-line write buffer, credit and queue logic, the drain, the egress, configuration and
snoop handling, and all 28 SRAM macros. The decode lane, ``hdm_lane``, is hardened once
and placed four times as ``u_lane0`` to ``u_lane3``. Lane k decodes header slot k of
every link row, so the lanes move in lock step and rows keep their order.

A link row is captured at the ingress. Its lines go straight into the write buffer, one
slot per line, while its headers go down the four lanes. At the boundary the lanes'
results meet their write-buffer slots again, and the top grants queue credits for the
whole row in one cycle. Granted headers wait in a small write window until the target
queue's write port is free. The drain then takes queue heads, reads their lines and
hands them to the egress, which checks each line before it leaves on a crossbar port.

The block sustains two headers and two lines a cycle, which is 128 GB/s of write data,
on rows of two headers to two different targets, Req and RwD headers in any mix with a
line for each RwD, while the crossbar returns each credit within 8 cycles. It decodes
four headers a cycle in bursts of at least 32 rows from an idle block, when each row's
four headers go to four different targets. Port-level behaviour, the register map and
the ordering rules are given in *Tresco-HDM interface*. This plan covers how the block
is built.

Pipeline
========

Edges are counted from the edge that accepts a link transfer (E1). The table gives the
uncontended path of one header. The lane's four pipeline registers are called s0 to s3.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Edge
     - Unit
     - Work done and register captured
   * - E1
     - ingress
     - Plain capture of the link row. The lane gate enables are registered from the link
       valid bits.
   * - E2
     - lane s0, write buffer
     - The header enters s0. Each owned line gets a slot in the bank of its band that
       the drain does not read at E2, its check word is formed and it is written.
   * - E3
     - lane s1
     - Base and limit compare against all decoders, 32 tracker compares, and the
       residues of HPA[51:k] mod 3 for k = 8 to 16.
   * - E4
     - lane s2
     - One-hot decoder select, decode error, way index.
   * - E5
     - lane s3
     - Target from the hit decoder's target list, ``dec_err`` and ``bi_conflict``.
       The s3 register drives the lane's outputs.
   * - E6
     - boundary
     - Head row (or skid row) captured with the slots from the slot FIFO. A header
       with a decode error takes the error target here.
   * - E7
     - grant
     - Credit check and counter update for the head row. Granted headers enter the
       write window.
   * - E8
     - queue
     - Header written into its target queue, or straight into the head register of an
       empty queue.
   * - E9
     - drain
     - Up to two queue heads chosen, one per crossbar port. The read-bank register of
       each band is set.
   * - E10
     - drain, write buffer
     - Line read from its bank. The line's slot is freed.
   * - E11
     - egress
     - Read line registered with its header.
   * - E12
     - egress
     - Parity and tag checked into the crossbar port registers. ``xbarN_valid`` is high
       in the following cycle.

An uncontended header is in its queue at E8 and on the crossbar 11 cycles after the
transfer. When n headers of the window go to one target, the k-th is written k-1 cycles
after the first, because each queue macro has one write port. On the sustained workload
one header in four is written at E10 for this reason, so the pipeline has no spare cycle
before the queue and any stage added there needs a review of the whole plan.

Units
=====

Ingress
-------

The ingress captures the whole row (1,353 bits) at E1 with no logic in front of its
registers, because the link inputs arrive 400 ps into the cycle. The only exception is
the four lane gate enables, which take ``link_valid`` and ``link_hdr_valid[k]`` through
one AND gate into their registers. Those registers open the lane clock gates for the
capture at E2.

Lines are paired with headers in slot order. The first RwD header of the row owns line
0 and the second owns line 1, each only if that line is valid. A valid line that no
header owns is not written and is counted in ``ORPHAN_LINE_COUNT``. An RwD header
without a line is marked and goes out with ``dec_err`` to the error target, counted in
``NOLINE_RWD_COUNT``. For example, a row with RwD headers in slots 1 and 3, a Req in
slot 2 and both lines valid gives line 0 to slot 1 and line 1 to slot 3. With only line 1
valid, slot 1 has no line and slot 3 takes line 1.

``link_ready`` is a registered output. It is high only while the domain is out of reset,
the lanes will advance, no decoder update is pending and every write-buffer bank has
room (see the write buffer below). The ingress clock gate follows the registered
``link_ready``, so the row register only loads when a transfer can be taken.

Write buffer
------------

The buffer holds 256 lines in four single-port banks of 64. Bank b is two
``fakeram7_64x256`` for the two data halves and one ``fakeram7_64x21`` for the check
word: 16 dword parity bits, the link poison bit and tag bits 3 to 0 of the owning header.
Banks 0 and 1 form the north band and banks 2 and 3 the south band. Each band takes at
most one write and one read a cycle, so it has one 533-bit write bus and one 533-bit read
bus. A slot is 8 bits, with band and bank in bits 7 and 6 and the line index in bits 5
to 0.

Line 0 of a row always goes to the north band and line 1 to the south band. Within the
band the line goes to the bank that the drain does not read at E2. The drain registers
its read bank one cycle ahead (at E9 for a read at E10), so at E1 the ingress already
knows which bank to avoid and never waits for the drain's arbitration. When the drain
reads neither bank of the band, the line goes to the bank with more free lines, bank 0
of the band on a tie.

Each bank has its own free list, kept as a 64-bit free vector with a count. The lowest
free index is picked one cycle ahead, so the slot is ready when the line arrives. A line
is freed at the edge that reads it out (E10). When the block is idle the four counts add
up to 256 again.

Because the bank is forced by the drain, each bank must be able to take a line. When
``link_ready`` is registered at an edge, three rows can still place a line in a bank
that the current counts do not yet show: the row in the ingress register, the row that
the present ``link_ready`` admits at the next edge, and the row that the new value
admits one edge later. Each row puts at most one line into a bank, so ``link_ready`` is
registered high only when every bank's count is at least 3.

Decode lane
-----------

Each lane holds its own copy of the ``NUM_DECODERS`` HDM decoders (16 planned, 8 to 24
allowed). The first synthesis gave 10,244 cells a lane at 16 decoders against the
planned 21,000, so ``NUM_DECODERS`` is 24, the count nearest the plan (12,591 cells at first, 12,245
once the stage-1 residue tree was split) and its own copy of the 32-entry
back-invalidate tracker. The top writes all four copies at the same edge. The decoder
record that the lane stores, and that the config unit broadcasts on ``dec_wr_data``, is
this:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Field
     - Bits
     - Meaning
   * - base
     - [23:0]
     - Lower bound of HPA[51:28], inclusive, in 256 MB units
   * - limit
     - [47:24]
     - Upper bound of HPA[51:28], inclusive
   * - ig
     - [50:48]
     - Granularity 2^(8+ig) bytes, 0 to 6 (256 B to 16 KB)
   * - iw
     - [54:51]
     - Ways in the CXL encoding, 0 to 4 for 1 to 16 ways and 8, 9 and 10 for 3, 6 and 12
   * - targets
     - [102:55]
     - Target list, entry i at [55+3i+2:55+3i]
   * - commit
     - [103]
     - Decoder committed

A decoder hits when it is committed and base <= HPA[51:28] <= limit. Exactly one hit
gives a target. No hit, or more than one, sets ``dec_err``, and the top then sends the
header to the error target.

The way index uses G = 8 + ig. For 2^n ways (iw = n) the way is HPA[G+n-1:G], or 0 for
one way. For 3 x 2^n ways (iw = 8 + n) it is HPA[G+n-1:G] + 2^n x (HPA[51:G+n] mod 3).
The target is entry ``way`` of the target list. Since 4 is 1 mod 3, the residue of an
address is the sum of its 2-bit digits mod 3. Stage 1 reduces HPA[51:16] to three partial
2-bit residues, which stage 2 adds, and forms eight partial residues of the bits below.
The split keeps the digit-sum tree out of the stage-1 compare path, which is the lane's
critical stage.
Stage 2 combines the ones that the hit decoder's granularity needs, for any position
from 8 to 16. Position 16 is needed for 12 ways at 16 KB. As an example, take 6 ways at
1 KB (ig = 2, iw = 9) and HPA 0x123_4567_8A00. HPA[10] is 0 and HPA[51:11] mod 3 is 1,
so the way is 0 + 2 x 1 = 2 and the header goes to entry 2 of the target list.

.. list-table:: Lane registers
   :header-rows: 1
   :widths: 8 8 84

   * - Reg
     - Edge
     - Contents
   * - ``in_bi_conflict``
     - E1
     - ``bi_conflict`` of the row held in the top's ingress register
   * - s0
     - E2
     - valid, header, ``bi_conflict``
   * - s1
     - E3
     - valid, header, one hit bit per decoder, tracker hit, eleven 2-bit partial residues
       (three of HPA[51:16], eight of the bits below)
   * - s2
     - E4
     - valid, header, one-hot decoder select, way index (4 bits), ``dec_err``,
       ``bi_conflict``
   * - s3
     - E5
     - valid, header, target, ``dec_err``, ``bi_conflict``

All four registers advance together while ``advance`` is high, bubbles included, and
hold while it is low. The lane reports ``busy`` when s0, s1 or s2 holds a row (those are
the rows whose next step reads the decoders) and ``occupied`` when any of s0 to s3 does.

A tracker allocate written at edge U also ORs a match against the new line into
``bi_conflict`` of each row that is captured into s0, s1, s2 or s3 at U, and into
``in_bi_conflict`` when the row in the top's ingress register stays there at U. The
compare uses the value entering each register, so a row that is held by a stall at U is
flagged as well. The ingress flag moves into s0 with its row and the s0 flag into s1,
because those rows make their own tracker compare after U, against the copy as it is
then. A release only clears the entry's valid bit and flags nothing.

The lane's ports are listed below. All of them are on ``lane_clk``.

.. list-table:: ``hdm_lane`` ports
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``lane_clk``
     - in
     - 1
     - Lane clock from its regional gate
   * - ``lane_rst_n``
     - in
     - 1
     - Synchronous reset, active low, from a top register
   * - ``advance``
     - in
     - 1
     - Registered in the top. While low all stages hold
   * - ``in_valid``, ``in_hdr``
     - in
     - 1, 80
     - Slot header, captured into s0 when ``advance`` is high
   * - ``dec_wr_valid``, ``dec_wr_index``, ``dec_wr_data``
     - in
     - 1, 5, 104
     - One-cycle decoder write, record as above
   * - ``trk_wr_valid``, ``trk_wr_alloc``, ``trk_wr_entry``, ``trk_wr_line``
     - in
     - 1, 1, 5, 46
     - One-cycle tracker update, applied at the next edge (U)
   * - ``out_valid``, ``out_hdr``, ``out_target``, ``out_dec_err``, ``out_bi_conflict``
     - out
     - 1, 80, 3, 1, 1
     - The s3 register. The target is meaningless when ``out_dec_err`` is set
   * - ``busy``, ``occupied``
     - out
     - 1, 1
     - A row in s0 to s2, a row in s0 to s3
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 5, 5
     - Scan. ``scan_out`` is tied 0 in RTL until scan insertion

Boundary
--------

The boundary registers the four lanes' s3 outputs at E6 as the head row, and has one
skid row behind it. Each row's slots come from the slot FIFO, which is pushed when the
row enters s0 and popped when it is captured here. The FIFO is four rows deep because at
most s0 to s3 lie between push and pop. An entry holds the two slots and the slot
position that owns each line, plus the no-line marks.

A header with ``dec_err`` from the lane, or an RwD header without a line, takes the
target in ``ERR_TARGET`` as it is captured here. The boundary also applies the tracker
rule to its rows, so an allocate at U flags the head or skid rows captured at U,
held rows included.

Grant and credit counters
-------------------------

The credit loop is one cycle. The grant unit checks the head row against the eight
targets' credit counters and updates them at the same edge (E7). Slot k is granted when
its target has more credits than the earlier ungranted slots of the row that go to the
same target, so grants within a row follow slot order. The counters lose this cycle's
grants and gain the queue pops that the drain made a cycle earlier. Each counter starts
at 32, the queue depth.

A row that is not fully granted stays at the head with its granted slots masked, and
the rest are tried again in the next cycle. Nothing is granted unless the write window
has room, and that term is registered.

The lanes and the ingress stop on one registered signal, ``advance``. It is registered
high for the next edge only when the skid row will be empty after this edge, so the row
that leaves s3 at the edge after the top decides to hold always finds the skid free.
``link_ready`` is registered from ``advance`` and the ingress hold, so no row reaches a
full boundary or a held ingress.

Write window
------------

Granted headers wait in a window of four rows. Each target queue takes at most one write
a cycle, oldest row first and in slot order within a row. A row's place is freed when its
last header is written, and the registered room term counts places after that edge, so
a place is not reused at the edge that frees it.

The window has four rows because of the sustained workload. Consecutive lines through
an 8-way interleave at 256 B put both headers of two rows in a row on one target. With
two places the window carries only 1,600 headers per thousand cycles. Three places
reach 2,000 only if a place is reused at the edge that frees it, and four reach it
without that.

Queues
------

There are eight target queues, each 32 entries of 92 bits in two ``fakeregfile_32x46``
side by side.

.. list-table:: Queue entry
   :header-rows: 1
   :widths: 20 12 68

   * - Field
     - Bits
     - Meaning
   * - header
     - [79:0]
     - The 80-bit header as received
   * - slot
     - [87:80]
     - Write-buffer slot of the line
   * - ``dec_err``
     - [88]
     - Decode error or RwD without a line
   * - ``bi_conflict``
     - [89]
     - Tracker hit
   * - line
     - [90]
     - The header owns a line (slot is valid)
   * - spare
     - [91]
     - Written 0

Each queue keeps its head entry in a register, so the drain sees the opcode and the
line's band without a read. The macro's own read register holds the entry after the
head. A pop refills the head from it and starts the next read at the same edge, so a
queue can pop once a cycle. A write into an empty queue goes straight into the head
register, which is what makes the uncontended path E8 to E9.

Drain
-----

Each cycle the drain picks up to two queue heads for the two crossbar ports. The first
pick is the first waiting head at or after a round-robin pointer over the targets. The
second is the next waiting head after it whose line, if it has one, lies in the other
band, so that each band is read at most once. A head without a line pairs with any
other. The first pick goes to port 0 when port 0 has a crossbar credit and to port 1
otherwise, and the second goes to port 1 when both ports have credits. The pointer then
moves past the first pick. Every cycle in which a port has a credit thus sends the first
pick and brings the pointer at least one target nearer to each other waiting head, so a
waiting head leaves within 8 such cycles. Any queue may use either port, and a queue
pops at most once a cycle, so a target's requests leave in order. The crossbar must then
merge its two ports in cycle order.

The drain keeps 16 crossbar credits per port. Sending a header takes one, and a pulse
on ``xbarN_credit`` returns one. The read bank of each band is registered at E9, drives
the banks at E10 and tells the write side which bank to avoid.

Egress
------

The read line and its check word (533 bits per port) are registered at E11. At E12 the
egress recomputes the 16 dword parity bits and compares tag bits 3 to 0 with the
header's, and loads the crossbar port registers. A mismatch sets ``xbarN_line_poison``
and is counted in ``POISON_COUNT``. A stored poison bit sets ``xbarN_line_poison`` too
but is not counted. We added the E11 register because a single cycle from the SRAM
read to the port registers needed about 1,003 ps at SS.

Configuration and register port
-------------------------------

The cfg domain holds only the register port logic (``hdm_reg_port``). Every register
lives in the core domain (``hdm_config``), reached through a request level and an
acknowledge level, each sampled by a two-flop synchronizer in the other clock.

The cfg side registers ``reg_req`` with the write flag, address and data. When it sees
a request while its synchronized acknowledge is low, it holds the access fields and
raises ``req_level``. When the synchronized acknowledge goes high, it captures the
response into ``reg_rdata`` and ``reg_err``, drops ``req_level`` and raises ``reg_ack``
at that same edge. It drops ``reg_ack`` once ``reg_req`` is low and the synchronized
acknowledge is low again. The cfg side therefore ends its half of the crossing without
waiting for the host, and it starts an access only while its synchronized acknowledge is
low.

The core side captures address, data and write flag at the first cycle it sees
``req_level`` high, performs the access, loads ``ack_rdata`` and ``ack_err`` and raises
``ack_level``, which it holds until it sees the request low. If the request falls before
the access is finished, the core still finishes it (a write takes effect) but does not
acknowledge. The core samples the synchronized request in every cycle while it holds
an access and remembers a fall, so an access whose request fell is finished without an
acknowledge even if a new request is already high by then. That new request is then
captured as an access of its own. The response registers have no reset, because the cfg
side may still be capturing a response when the core is reset.

A decoder write runs an update sequence. The core raises ``ingress_hold`` (so
``link_ready`` falls), waits until no lane reports ``busy`` and the ingress register
holds no row, registers the new record on ``dec_wr_*`` for one cycle, and then
acknowledges. All four lanes apply it at the same edge. The update is therefore applied
only at an edge where no lane holds a row in s0, s1 or s2, because those stages read the
decoders at three different points. The ingress row has to be counted as well, since it
can enter s0 one edge before the broadcast, and it would then take its stage-1 compare
from the old decoders and its way and target from the new ones. Every decoder write that
is not refused with an error runs the sequence, including one that the register rules
ignore.

Snoop and tracker updates
-------------------------

The snoop unit captures the ``snp_`` inputs plainly in each cycle that the control
clock runs. An update is accepted at the edge A where ``snp_valid`` and ``snp_ready``
are both high. The captured fields drive ``trk_wr_*`` to the four lanes and to the
boundary, so the tracker copies change at U = A + 1. The lane gate enables see the
captured valid, which is a register output, so the lanes are clocked at U.

Each accepted update, allocate or release, records which write-window rows are
present after U. Those rows were granted before the update and were not flagged.
``snp_done`` is registered from the state before the edge, so it pulses one edge after
the last of them has been written into its queue, in the order the updates were
accepted.
Up to four updates can be outstanding, and ``snp_ready`` is low in reset and whenever a
fifth could arrive.

The flagging rule keeps the wait bounded. An allocate flags every row accepted at or
before A that has not been granted by U: the row held in the ingress register (until it
moves into s0), the row in s0 (until it moves into s1), the rows in s1 to s3, and the
boundary's head and skid rows. Every header accepted before A is then either flagged or
in the write window at U, or already in its queue, and ``snp_done`` waits only for the
write-window rows. A granted row always has a queue entry reserved, so it is written
within 16 cycles even if all 16 headers of the window go to one target. An update
therefore never waits for a stalled row, and the snoop cannot deadlock against a credit
stall.

Sizes
=====

The flop counts below are estimated from the widths with 16 decoders. Synthesis will
replace them, and the floorplan sizes will be derived again from the first synthesis
count. The measured row is filled in when that run exists.

.. list-table:: Lane flops
   :header-rows: 1
   :widths: 34 44 22

   * - Group
     - Arithmetic
     - Flops
   * - Decoder copies
     - 16 x 104
     - 1,664
   * - Tracker copy
     - 32 x (46 + 1)
     - 1,504
   * - s0
     - 1 + 80
     - 81
   * - s1
     - 81 + 16 hits + 1 tracker hit + 11 x 2 residues
     - 120
   * - s2
     - 81 + 16 select + 4 way + 2 flags
     - 103
   * - s3
     - 81 + 3 target + 2 flags
     - 86
   * - Lane total
     -
     - 3,558

With 8 decoders a lane has 2,722 flops and with 24 it has 4,386.

.. list-table:: Top flops
   :header-rows: 1
   :widths: 34 44 22

   * - Group
     - Arithmetic
     - Flops
   * - Ingress row and enables
     - 1 + 4 + 320 + 2 + 1,024 + 2, plus 4 enables and ready
     - 1,358
   * - Free lists
     - 4 x (64 + 7)
     - 284
   * - Slot FIFO
     - 4 x 26
     - 104
   * - Boundary head and skid
     - 2 x 4 x 95
     - 760
   * - Grant
     - 8 x 6 counters, returns, advance, room
     - 58
   * - Write window
     - 4 x 4 x (92 + 3)
     - 1,520
   * - Queue heads and pointers
     - 8 x 92 + 8 x 12
     - 832
   * - Drain and egress headers (E9 to E11)
     - 3 x 2 x 96, read banks, pointer, 2 x 5 credits
     - 593
   * - Read line registers (E11)
     - 2 x 533
     - 1,066
   * - Crossbar port registers (E12)
     - 2 x 600
     - 1,200
   * - Config, core side
     - 16 x 104 + 110 broadcast + 4 x 16 counters + 3 error target + 82 access,
       response and state
     - 1,923
   * - Snoop
     - 54 captured + 16 row marks + control
     - 80
   * - Resets and synchronizers
     - 2 x 2 + 4 + 2
     - 10
   * - Top core total
     -
     - 9,788
   * - Register port, cfg side
     - 43 access + 33 response + control + synchronizer
     - 84

.. list-table:: Block totals
   :header-rows: 1
   :widths: 40 20 20 20

   * - Source
     - Lane cells
     - Top cells
     - Flops
   * - Estimate
     - 21,000
     - 17,000
     - 4 x 3,558 + 9,788 + 84 = 24,104
   * - Measured, first synthesis, 16 decoders
     - 10,244
     - 44,948
     - 4 x 3,558 + 9,951 = 24,183
   * - Measured, 24 decoders (``NUM_DECODERS``), RTL at freeze
     - 12,245
     - 45,262
     - 4 x 4,406 + 10,915 = 28,539
   * - Measured, 24 decoders, RTL of commit ``9e442dd``
     - 12,251
     - 45,368
     - 4 x 4,408 + 10,907 = 28,539

Floorplan
=========

The floorplan follows the data flow. Link rows come in on the west, lines go to the two
bands on the north and south edges, headers go through the lanes in the middle, and
requests leave on the east. The sizes below were first derived from the estimated
counts. The outline fixed at RTL freeze is given under Fixed outline.

Cell area
---------

We estimate area from the kit's cells. A scan flop (``SDFHx1_ASAP7_75t_R``) is
0.3645 um2, and the logic is taken as 0.08 um2 a cell, a mix of two-input gates
(0.058 um2), AOI22 (0.087 um2) and XNOR2 (0.131 um2).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Estimate
   * - Lane cells
     - 3,558 x 0.3645 + 17,442 x 0.08 = 1,297 + 1,395 = 2,692 um2
   * - Lane area at 58%
     - 2,691 / 0.58 = 4,640 um2
   * - Top cells
     - 9,872 x 0.3645 + 7,128 x 0.08 = 3,598 + 570 = 4,168 um2
   * - Macros
     - 8 x (33.25 x 46.8) + 4 x (5.51 x 11.2) + 16 x (6.08 x 16.8) = 12,449 + 247 +
       1,634 = 14,330 um2

Channels
--------

The top may not route across a lane, because a lane uses M2 to M6 and the top's only
layer above it, M7, runs north-south. Horizontal buses therefore need channels.
M2, M4 and M6 (pitches 36, 48 and 64 nm) give 64.2 horizontal tracks per um, and we
plan to use half of them for signals, 32.1 wires per um. Each band's write bus runs on
M6 over the band's own macros, which obstruct only up to M4, and takes 533 of the 731
M6 tracks over the 46.8 um band height. The north read bus runs in the header channel
to the east region. The south band fills only the west half of the south edge, so its
read bus runs east along the south edge beside the config region.

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - Channel
     - Wires
     - Height
   * - Header
     - 4 x 81 header slots + 533 north read bus = 857
     - 26.7 um
   * - Result
     - 4 x 86 results + 8 busy and occupied + 110 decoder + 53 tracker + 27 advance,
       resets and test + 20 scan out = 562
     - 17.5 um

Die
---

A bank is two 33.25 um data macros facing each other (MY and R0) across a 25.7 um gap.
The gap holds the 64x21 macro (5.51 um), a pin-access strip and halo on each data
macro's pin face, and the bank's hold buffers, so the bank is 92.2 um wide and a band
of two banks 188.7 um. With a 2.16 um halo a band is 48.96 um tall.

Stacked from north to south, the die holds the north band, the header channel, the
lanes, the result channel and the south band, inside a 2.16 um core margin. With lane
height L the die height is 4.32 + 2 x 48.96 + 26.7 + 17.5 + L = 146.4 + L. Across the
lanes, the row needs the four lanes, three 10.8 um channels between them, a 10.8 um
ingress strip with a channel, and 59.7 um for the east region (two queue columns,
the grant gap, the egress strip, halos and a channel), so 92.1 um besides the lanes.

We keep the lanes as tall strips, 100 um high, so that the headers enter on a short
north edge and the results leave on the south edge next to the boundary.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Lane
     - 46.4 x 100 um (4,640 um2 at 58%)
   * - Lane row
     - 4 x 46.4 + 3 x 10.8 = 218 um
   * - Die height
     - 146.4 + 100 = 246 um
   * - Die width at 1.6:1
     - 394 um, of which 218 + 92 = 310 um is needed. The 84 um left goes to the
       ingress and egress regions
   * - West edge pins
     - 1,354 link pins at 18.2 a um (every second M4 and M6 track) = 74 um
   * - East edge pins
     - 1,202 crossbar pins = 66 um
   * - Lane edge pins
     - 81 on the north edge, about 265 on the south edge at 0.128 um = 34 um of 46.4 um
   * - Overall cell and macro density
     - (4 x 2,691 + 4,168 + 14,330) / (394 x 246) = 30%

A squat lane would give a smaller die. Setting the needed width, 92.1 + 18,560 / L +
32.4, equal to 1.6 x (146.4 + L) gives L = 79 um, a 58.9 x 79 um lane and a die of
about 360 x 225 um. The first estimate of 350 x 220 um does not hold in either shape. At
220 um the lanes can be 73.6 um tall and 63 um wide, and the row across them then needs
377 um.

The floorplan script repeats this derivation from the synthesized netlist and the lane
abstract and reports each figure, and the die is fixed from that report at RTL freeze.

Fixed outline
-------------

The RTL is frozen at commit ``4b46db7`` (``rtl/`` and ``models/`` of that commit). From
there on an RTL change needs a reason from a report, a review finding or a failing test,
and the outlines below stay as they are. They come from the floorplan scripts run on the
frozen netlists (``build/hdm_lane/floorplan.log`` and
``build/tresco_hdm/reports/floorplan_derivation.txt``). The RTL changed once after the
freeze, at commit ``9e442dd``: the drain pairs a head without a line with any other
head, an allocate also flags the rows ahead of stage 1, and the core loads the error
response only as it leaves reset. Each mends a case that broke a rule of *Tresco-HDM
interface* (the uncontended latency and the sustained throughput, the rule for headers
delivered without the flag, and an access acknowledged before a core reset), and the
layout of the lane and of the top is built again from that commit.

The lane holds 2,494 um2 of cells after the scan swap, and taps, end caps and the scan
enable buffers add 2.5%. At 58% that is a 4,407 um2 core, 44.12 um wide at the 99.9 um
strip height. We fix the core at 44.17 x 99.9 um (818 sites by 370 rows), filled to about 57% before
the tree, and add a 1.08 um margin, so the lane is 46.33 x 102.06 um.

The channels are counted from the netlist. The header channel carries the 511 nets on
the lanes' north edges and 700 band wires, 1,211 wires at 32.1 a um, so it is 37.7 um.
The result channel carries 368 nets and the same 700 band wires, so it is 33.3 um.
Both are wider than the estimate above, because the netlist has more nets on the lane
edges (511 against 324 on the north edge) and the band buses need 700 wires where 533
were planned.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Core height
     - 2 x 48.96 (bands) + 37.72 + 102.06 (lane) + 33.26 = 270.96, to 272.16 um on the
       2.16 um grid
   * - Core width at 1.6:1
     - 1.6 x (270.96 + 4.32) - 4.32 = 436.13, to 436.32 um on the 0.432 um grid. The
       lane row with the ingress and east regions needs 309.8 um
   * - Die
     - 440.64 x 276.48 um (121,828 um2, 1.59:1), with a 2.16 um core margin
   * - Lane row
     - 4 x 46.33 + 3 x 10.8 = 217.7 um, centred on the die

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Place
   * - Ingress
     - West column, full height, beside the link pins
   * - North band
     - Banks 0 and 1 along the north edge above the lanes. The write bus runs over the
       macros on M6, and the read bus runs east in the header channel below
   * - Lanes
     - Four 46.4 x 100 um strips in the middle, ``u_lane0`` in the west. Header inputs
       are on the north edge, and results, updates, clock and scan on the south edge
   * - Result channel
     - Below the lanes. Results go east to the boundary, the tracker and decoder updates
       spread from the config and snoop region to all four lanes, and the four lane gates
       sit here beside each ``lane_clk`` pin
   * - South band
     - Banks 2 and 3 in the west half of the south edge. The write bus runs over the
       macros, and the read bus runs east along the south edge past the config region
   * - Config and snoop
     - Middle of the south edge, east of the south band, with the ``core_clk``,
       ``cfg_clk``, ``reg_``, ``snp_`` and scan pins
   * - East region
     - Boundary, grant, write window, the 16 queue macros in two columns with their pins
       facing west, drain, egress and the crossbar pins

SRAM pins all lie on the macro's left edge on M4. In a bank the left macro is MY and the
right one R0, so both pin edges face the gap and the bank presents one pin face to its
bus. The queue macros stay R0 so that their pins face ``grant``.

Clocks and gating
=================

Tree
----

``core_clk`` enters at the middle of the south edge, in line with the middle lane
channel (between ``u_lane1`` and ``u_lane2``). The trunk runs north through the config
region to the result channel, where a symmetric H feeds the four lane gates. The first
split goes 57.2 um each way, the second 28.6 um, so each lane gate is 85.8 um of wire
from the H centre. Beside it a region trunk reaches a region node and four side nodes,
and a branch runs from a node to each tap: west, east and south along the result
channel, and north past the lane row in the channel between ``u_lane0`` and ``u_lane1``,
the one between ``u_lane2`` and ``u_lane3``, or beyond either end of the row, whichever
is nearest the tap. The lane channels have no rows, so the buffers of a climb stand at
its foot; the middle channel carries the lane trunk alone. The nodes and each side's
lead buffers stand apart along their branches (leads 12 to 54 um out), because buffers
stacked at the H centre made the block's worst IR drop in the third and sixth passes.
Taps that stay late at their shortest branch hang on the region trunk ahead of the
nodes. The branches are balanced by whole delay buffers at placement, and once more on
the route stage's extraction at the start of the ECO round, since routing moved the
branches' means by -24 to +84 ps in the sixth pass. What the whole-buffer steps leave
inside the taps is then tuned on that extraction by taking single tree buffers to their
SLVT or RVT twins, which changes no net (``runs/top_tree_tune_trial.rst``), and again at
the start of each trim round, since the routes of the later sessions move the tree (the
thirteenth pass's top skew went from 78.7 ps after the tune to 83.4 ps after its seventh
round; tuned again, 54.0 ps, flow extraction). Each region has one regional gate (``ICGx*_ASAP7_75t_*`` through
``hdm_clock_gate``, test enable on ``test_mode``) at its tap. The regional gate is copied
once for each cluster of about 150 of its registers, and a clock gate that synthesis put
behind it is copied once for each cluster of its own registers, each copy with a regional
copy of its own beside it; a register copy (see Gate enables below: enable and lane
update copies) that lies more than 50 um from every leaf of its clock gets such a tap too. SRAM
clock pins are taken off the macro tree and hung, two at a time, on taps of their own,
aimed at the registers' target (550 ps), with the hold repair giving the macros' inputs
their 50 ps of hold. Aimed 25 ps ahead, as up to the seventeenth pass, they caught the north
write buffer's bank 0 address with the early derate 78.6 ps before the row header register
launched it with the late one, and that pass's setup stopped there at -68.9 ps; at 40 ps
ahead the seventh pass's earliest SRAM pin read 474.6 ps on sign-off's parasitics, under
the window.

.. list-table:: Insertion targets at SS
   :header-rows: 1
   :widths: 44 56

   * - Point
     - Target
   * - Every flop and SRAM clock pin
     - 480 to 595 ps
   * - ``lane_clk`` pins
     - the top's leaf target less the lane tree's mean, all four within 25 ps (315 ps on
       the rebuilt lane, whose tree averages about 235 ps)
   * - Lane's own tree
     - 150 to 200 ps planned; the rebuilt lane reads 197 to 258 ps (``runs/lane_tree_rebuild.rst``)
   * - Top regional gate inputs
     - 300 to 350 ps
   * - Top leaves
     - 490 to 570 ps, balanced to 550 ps at placement estimates
   * - Skew
     - 87 ps across the block (limit 100), at most 80 ps within a lane or the top

The lane's tree is built first and measured, and the trunk to each lane pin is then
built to the rest of the window. The window cannot grow, because the block is balanced
with the crossbar and link-layer neighbours.

Gate enables
------------

An enable launches from a leaf flop and is captured at a gate that sees the clock up to
300 ps earlier. Every flop, the enable flops included, is clocked inside the window, so
those 300 ps cannot be won back by clocking the enable flop early. The budget at SS,
with the kit's SS library figures, is:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 1,000
   * - Tap earlier than the launching leaf
     - -300
   * - Setup uncertainty
     - -30
   * - Clock-to-Q of the enable flop (``DFFHQNx1``, 20 ps clock slew, 1.4 fF)
     - -80
   * - Gate setup (``ICGx1``)
     - -57
   * - OCV, 5% of the 300 ps launch clock beyond the common point
     - -15
   * - Left for the enable's gates and wire
     - 518

So each enable is a register output, or a few registers, with at most a few gates and
a wire to its gate. The enable for a capture at edge E is formed from registers that
were loaded at E-1. The gates and their enables are these:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Gate
     - Opens for
   * - Lane k
     - A row entering s0 (enable registered at E1 from the link valid bits), a row in the
       lane while ``advance`` is high, a tracker or decoder update, reset
   * - Ingress
     - The registered ``link_ready``, reset
   * - North band, south band
     - A line entering the band, a read in the band or its registered read line, reset
   * - Core (boundary to egress)
     - Any row in the lanes, boundary, window, queues, drain or egress, and one cycle
       after the last, reset
   * - Control (config and snoop)
     - The snoop port ready, a register request seen by its own synchronizer and two
       cycles after it, an acknowledge, a decoder update, any counter event, reset and
       two cycles after it

The credit counters and ``advance``, the free lists, the queue pointers, the port
handshake flops, the request watcher and the other synchronizers run free.

A regional gate is copied once for each cluster of about 150 of its registers, so the
copies of one gate spread over much of the die. If they shared one enable net, the far
copies would see the enable after a wire across the die (the third pass missed setup by
115 ps at ``u_south_gate.u_icg_4/ENA`` in this way). The clock stage therefore copies
the enable's gates and registers beside each group of gate copies within 40 um of each
other, and the group nearest the original logic keeps it. A copied register takes the
same inputs as its original, its scan input among them, and is clocked from the
nearest leaf of the same gate, so it holds the same value in every cycle and in shift.
A copy with no leaf of its clock within 50 um gets a tap of its own beside it, a tap
buffer, a copy of the regional gate, or, under a gate that synthesis nested behind the
regional one, a copy of that gate behind a regional copy of its own, on a branch of its
own: hung on the nearest leaf, the lane copies stretched one free-running tap over 419 um
of the die (sixth pass), and the lane copies under the nested gate ``_73492_`` spread its
tree along all four lanes' edges, 331 registers over 220 um, whose leaves came out at up
to 634.7 ps (seventh pass).
The enable is still registered at E-1. A cone reads a synchronizer's stages and the
state machines' flops from the original: a crossing must end in one flop, and synthesis
recodes the state machines, so a copy of one of their flops has no register of the RTL
to match. Cones with more than 24 gates or 24 registers, or with a register off the
core clock, are not copied. A copy gets tie cells of its own. A copy whose own D input
misses setup is merged back into its original in the tree's repair session, on placement
estimates; on the routed database a merged net would lose its extracted parasitics, so a
copy that misses there is left to the timing repair (sixth pass, ``runs/top_sixth_pass.rst``).

The tracker and decoder updates and ``advance`` reach the four lanes in the same way:
each lane gets its own copy of each update register, with the inverter behind it, in
the channel at its pins. The copies load at the same edge as the originals, so the
tracker copies still change at U = A + 1. Without them the update crossed up to 250 um
of wire and reached ``u_lane0`` 186 ps after its input budget (flat, third pass).

A register that captures a port feeds the lanes as well: the tracker lines, entries and
allocate from the ``snp_`` pins on the south edge, and each row's header from the
``link_`` pins on the west edge to its lane (``in_hdr``). Up to the thirteenth pass these
stood at their pins and crossed the die (``row_hdr[252]`` to ``u_lane3/in_hdr[12]``, 355
um, -138.6 ps at SS against the lane's budget in the thirteenth pass's ECO), since copies
at the lane pins had moved the whole wire to the port side (fifth pass: -98.0 ps at TT).
From the fourteenth pass each lane gets a copy of such a register on the line from the
port to its pin, where the two sides' times stand in the ratio of their wires: the port
side has the period less the port's input budget (600 ps from ``link_``, 500 ps from
``snp_``), the lane side the lane's 350 ps, so the copy stands at 0.63 or 0.59 of the way
from the port (out of any lane it would fall in). An original that is then left with its
chain alone, as a row's header bit is, gives its place to its first copy, which takes its
name and chain link.

Gated share
-----------

The specification asks for at least 75% of all flops behind a regional gate. The
estimate is 24,104
flops, so 18,078 must be gated. The four lanes give 14,232 (59%), which leaves
3,846 to come from the top, or 39% of its 9,788. The top cannot reach that without
gating its big datapath registers, so the ingress row, the boundary, the window, the
queue heads and the egress registers are all gated, and the config unit with its master
copy of the decoders sits behind the control gate. The synthesis of the current RTL at 24 decoders
has 28,539 flops, of which 27,759 (97.3%) are behind a gate (``make gated-share`` on
both synthesized netlists, with the lane counted four times).

Power
=====

The lane has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6 and its
signal pins on M5 (design review D10). The top
carries power on M8 and M9, fed at bump points on M9 at a 50 um pitch (9 x 5 sites of each
net on the die above, centred; eight columns up to the fourth pass), with M5 and M6 straps over its own cells and over the macros, whose
supply pins are M4 stripes. M7 carries straps too (0.544 um at a 12.5 um pitch, about 9%
of its tracks), and each strap layer joins the next, M6 to M7 and M8 to M9 at cut pitches
of 0.078 and 0.114 um; the lanes' M6 straps join the top's M7. The first plan reached M8
from M5 and the lanes' M6 from M9 with stacked vias through M7, whose landing pads under
the 1.6 um straps and whose via arrays broke the kit's deck (M6.W.2, M7.W.2, V7.M7.EN.1,
V8.S.1-2) in the top's first full sign-off run (``runs/top_third_pass.rst``). The specification's 3% static IR-drop limit per rail is split as 2.5% for the top (15.75 mV at
0.63 V) and 0.5% for the lane (3.15 mV), since the two drops add. The lane's share follows its
routed drop of 0.23% (lane sign-off), which leaves it twice its own figure, and the top takes the
rest, because its current crosses the M9 bumps' spreading resistance as well as the grid.

.. list-table:: Macro power (estimates)
   :header-rows: 1
   :widths: 30 15 15 40

   * - Macro
     - Each
     - Count
     - Total
   * - ``fakeram7_64x256``
     - 3 mW
     - 8
     - 24 mW, 12 mW in each band
   * - ``fakeram7_64x21``
     - 0.5 mW
     - 4
     - 2 mW
   * - ``fakeregfile_32x46``
     - 1 mW
     - 16
     - 16 mW in the east region

The cell power comes from the sustained workload's activity once the netlist exists.
Sign-off adds each macro's figure above (``power.macro_mw``) to what its Liberty states, and
the kit's stand-in Liberty states an internal power of its own (1.345 pJ a clock edge for
the 32x46, 6.5 mW a register file in all). The configuration therefore names a run-time
copy of that Liberty without its power tables (``make macro-views``), so that each macro
counts at the figure above.

Scan
====

Both levels are full scan. Every flop becomes a scan flop except the first stage of
each synchronizer and reset synchronizer, which stays off the chains. The port flops
that clear asynchronously (``link_ready``, ``snp_ready``, ``snp_done``,
``xbar0_valid``, ``xbar1_valid``, ``reg_ack`` and the two handshake levels) use
``DFFASRHQNx1`` behind a scan mux in ``hdm_async_flop``, because the kit's scan flops
have no reset pin. ``test_mode`` blocks their clear so that they shift like any other
flop. In shift mode ``test_mode`` also opens the clock gates through their test enable.
No chain mixes clocks, and chains stay under about 1,200 flops. The chains are stitched
by place after global placement and again by clock leaf once the taps exist, so that
neighbours on a chain share a tap except at one link per tap. The register copies of
the clock stage (gate enables and lane updates) are on no chain: each shares its
original's scan input and shifts the same bit. A copy that takes its original's place
(see Gate enables) takes its chain link too.

.. list-table::
   :header-rows: 1
   :widths: 14 16 34 18 18

   * - Level
     - Clock
     - Ports
     - Flops
     - Per chain
   * - Lane
     - ``lane_clk``
     - 5 chains, top ``scan_in[5k+4:5k]``, each behind 100 top flops
     - 4,406
     - 882, 982 with the top's prefix
   * - Top
     - ``core_clk``
     - 9 chains, ``scan_in[28:20]``, and the lane chains' prefixes
     - 8,805 and 2,000
     - 979 at most
   * - Top
     - ``cfg_clk``
     - 1 chain, ``scan_in[29]``
     - about 80
     - about 80

The flop counts are those of the synthesis at 24 decoders. The top's 10,893 flops, less
the cfg-side ones and the reset synchronizers' first stages, leave 10,805 core flops
with the asynchronous-clear port flops behind their scan muxes. Nine core chains would
hold 1,201 flops on eight and 1,197 on the ninth (fourth to thirteenth passes), and a
tenth core chain would need a port that the RTL does not have. From the fourteenth pass's
commit on, each of the twenty lane chains therefore starts in the top: its port bit first
takes the 100 core flops nearest the lane's scan input, and the last of them drives that
input. The nine core chains then hold 979 flops at the most and the lane chains 982. The
lanes' flops take ``core_clk`` through their lane gates, as the top's take it through the
regional gates, so no chain mixes clocks. The top has 30 scan ports. Shift runs at 100 MHz on ``core_clk`` and ``cfg_clk``, and all chains are flushed
in simulation.

Threshold voltage
=================

Flops and clock gates are RVT everywhere, and so are the lane's clock buffers. The top's
trunks, branch repeaters and register trees use LVT buffers, whose delay is fixed with the
tree and does not move with the logic's Vt: with RVT ones, most of the top's branches
reached their taps later than the leaf target at their shortest chain and could not be
balanced (sixth pass, ``runs/top_sixth_pass.rst``). The chains' delay buffers stay RVT.
The ECO's tune session then takes single tree buffers of the top to SLVT, where their
sinks are the latest, or back to RVT, where they are the earliest (26 on the twelfth
pass's balanced database, ``runs/top_tree_tune_trial.rst``), and each trim round does so
again (400 swaps, the session's limit, on the thirteenth pass's database after seven
rounds).
Logic starts as RVT. LVT, and then SLVT, go
only on paths that fail at SS after placement. We expect them on the grant loop, the
lane's stage-1 compares, the bank choice and parity from E1 to the SRAM inputs, the
egress parity tree and the gate enables. SLVT stays within the specification's 35% of
cells at each level.

Resets
======

Normal operation
----------------

``core_rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through a
two-flop reset synchronizer in their own clock. Functional flops have a synchronous
reset or none, so that they map to scan flops. The port flops listed under Scan clear at
once when the reset is asserted, so no port can take a transfer in the cycle in which
reset arrives. The top drives ``lane_rst_n`` to each lane from a register. While a
domain is in reset its clock gates are open, its ports are not ready and it accepts
nothing. Valid bits all have a reset, so no pipeline has to drain.

Core reset alone
----------------

A core reset empties the write buffer (all free lists full), the lanes, boundary,
window and queues, and clears the tracker copies. Queue credits go back to 32 per target
and crossbar credits to 16 per port. The decoder registers are cleared, which uncommits
all decoders, and ``ERR_TARGET`` and the counters are cleared. ``link_ready``,
``snp_ready``, ``snp_done`` and both ``xbarN_valid`` fall at once. Transfers and
updates accepted before the reset are lost, and no ``snp_done`` is sent for them.

The crossbar port is reset by the same ``core_rst_n``. It empties its port buffer and
drops any credit returns it still holds, so both sides restart from 16 credits.

The register port's cfg side keeps running. On leaving reset the core waits for the
request to be low. A request that it finds high was raised before or during the reset,
and it answers that request with ``reg_err`` set, read data 0 and no access. The error
response is loaded into ``ack_rdata`` and ``ack_err`` only in the cycle that leaves
reset, with the acknowledge. Through the reset both keep the response of the last
access, so the cfg side can still capture it.

Cfg reset alone
---------------

A cfg reset clears only the register port logic. ``reg_ack`` and ``req_level`` fall,
and the decoders and all traffic are untouched. If the core has already captured an
access, it finishes it without acknowledging, so a write it has seen takes effect. The
cfg side leaves reset waiting for its synchronized acknowledge to be low before it takes
a new request.

Minimum lengths
---------------

Each reset must stay low long enough for the clocks, pipelines and handshakes that it
must clear. The core reset is measured in ``core_clk`` cycles from its assertion.

.. list-table:: Core reset
   :header-rows: 1
   :widths: 70 30

   * - Requirement
     - core cycles
   * - Reset synchronizer sees the input low at two edges
     - 2
   * - Lane gate enables and ``lane_rst_n`` registered at the first edge, lane flops
       cleared at the second
     - 2
   * - Credit returns in flight. The crossbar stops returning within 2 cycles of the
       reset, and a return already sent lands in the input register by the third edge
     - 3
   * - A response acknowledged just before the reset. The cfg side may sample the
       acknowledge at a cfg edge up to the reset and needs two more cfg edges (20 ns) to
       capture the response and drop its request. The core then needs one more cycle to
       sample the low request
     - 21
   * - Specified minimum
     - 24

The last row sets the length. The core loads the error response in the cycle that leaves
reset if it sees the request high then. If it left reset while the cfg side was still
capturing the old response, it would see that request high and change ``ack_rdata`` and
``ack_err`` under the capture. With 24 cycles the core always sees that request low and
the old response stays stable. The three spare cycles cover a ``cfg_clk`` period of up
to 11 ns. In ``cfg_clk`` cycles the minimum is 2.4.

.. list-table:: Cfg reset
   :header-rows: 1
   :widths: 70 30

   * - Requirement
     - cfg cycles
   * - Reset synchronizer sees the input low at two edges
     - 2
   * - ``req_level`` cleared at the first cfg edge
     - 1
   * - The core sees the request low and drops, or never raises, its acknowledge
       (4 core cycles)
     - 0.4
   * - The cfg acknowledge synchronizer shows that final level
     - 2
   * - Specified minimum (the last three rows add up to 3.4)
     - 4

The specified minimum is 4 ``cfg_clk`` cycles (40 ``core_clk`` cycles). The core sees
the request low for at least 40 ns, far longer than the three core cycles it needs.

When both resets are applied, each must meet its own minimum, and they may be released
in either order. If the cfg side leaves reset first, a request it raises while the core
is still in reset gets the error acknowledge.

After reset
-----------

``link_ready`` and ``snp_ready`` rise within four ``core_clk`` cycles after
``core_rst_n`` rises (two for the synchronizer, one for the registered ready, one
spare). A register access raised in the first ``cfg_clk`` cycle after ``cfg_rst_n``
rises waits for the synchronized acknowledge to be seen low and then completes
normally.

Model checking
==============

The tracker update, the decoder update and the credit, window and drain order were
model-checked before their RTL, with one message model and one cycle-level pipeline
model, as described in *Model checking*. The rules that the models needed are all in
the units above: the flagging of ungranted and held rows at U, ``busy`` covering s2,
the decoder update waiting for the ingress register, the core remembering a fallen
request, the skid-based ``advance``, and the cfg reset lasting until an acknowledge
raised for the dropped request has fallen and crossed the cfg synchronizer. The models
also showed that a target which stops taking requests while it waits for its
back-invalidate answer keeps its entries in the crossbar port buffers. It can use up the
credits of both ports and stall the other targets until ``snp_done``. That is a loss of
throughput, not a deadlock, and *Tresco-HDM interface* states it.

Rules from later findings
=========================

Four cases found after the plan review each added a rule, and all of them are written
into the units above.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Id
     - Case
     - Rule
   * - D1
     - After a cfg-only reset, a new register access is completed by the acknowledge of
       the access that the reset cut off.
     - The core captures address, data and write flag when it first sees the request.
       If the request falls before the acknowledge, the core finishes the access (a
       write takes effect) without acknowledging and waits for a new rising request.
   * - D2
     - After a core-only reset the crossbar still holds entries and returns credits for
       headers sent before the reset, so the block could exceed 16 outstanding.
     - The crossbar port is reset by the same ``core_rst_n``, empties its buffer and
       drops pending returns, and both sides restart from 16 credits. The core reset's
       minimum length covers returns in flight.
   * - D3
     - The bank a line goes to is forced by the drain, so one full bank stalls the
       write side although the buffer has room.
     - ``link_ready`` is registered high only while every bank has at least 3 free
       lines, one for each row that can still place a line there.
   * - D4
     - ``snp_done`` waited for all requests whose stage-1 compare came before U,
       including rows stalled for want of credits, while the snoop side could be waiting
       on those same credits.
     - Each allocate also flags the ungranted rows past stage 1 (s1 to s3 captured at U,
       and the boundary head and skid rows). ``snp_done`` then waits only for granted
       rows in the write window, which reach their queues within 16 cycles.
