====================
Tresco-HDM interface
====================

Tresco-HDM takes up to four CXL.mem M2S headers and two write lines a cycle from the
link layer, decodes each header against the HDM decoders and sends it with its line to
one of eight targets through two crossbar ports. The decoders are programmed through a
register port on ``cfg_clk``, and a snoop port fills the back-invalidate tracker.

Each input of ``tresco_hdm`` enters a register and each output leaves one, with only the
scan mux in between. The one exception is the lane gate enables, which take the link
valid bits through one gate. Budgets are the external input and output delays, counted
from the mean clock arrival at the port registers. In shift mode all ports are held to
5 ns (half the 10 ns shift period).

Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 12 45 10

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0 GHz functional clock, 100 MHz shift clock
     -
   * - ``cfg_clk``
     - in
     - 1
     -
     - 100 MHz register-port clock, asynchronous to ``core_clk``, and shift clock of
       the cfg chain
     -
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core-domain reset, active low, asserted asynchronously and released through a
       two-flop synchronizer
     -
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Cfg-domain reset, active low, handled as ``core_rst_n``
     -
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in shift mode, where it opens the clock gates and blocks the asynchronous
       clears
     - case
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - Shift enable
     - 5 ns
   * - ``scan_in``
     - in
     - 30
     - core_clk, cfg_clk
     - Chain inputs. Bits 19 to 0 go to the lanes (lane k uses [5k+4:5k]), bits 28 to
       20 are the top's core-domain chains and bit 29 is the cfg-domain chain
     - 5 ns
   * - ``scan_out``
     - out
     - 30
     - core_clk, cfg_clk
     - Chain outputs, same order
     - 5 ns

In functional mode ``test_mode`` and ``scan_en`` are 0, and the timing constraints hold
them there by case analysis.

While ``core_rst_n`` is low, ``link_ready``, ``snp_ready``, ``snp_done``, ``xbar0_valid``
and ``xbar1_valid`` are 0, and while ``cfg_rst_n`` is low ``reg_ack`` is 0. These outputs
fall as soon as the reset is asserted, without waiting for a clock edge. ``core_rst_n``
must stay low for at least 24 ``core_clk`` cycles and ``cfg_rst_n`` for at least 4
``cfg_clk`` cycles. Both minimum lengths are derived in *Tresco-HDM design plan*,
section "Minimum lengths".

Link
----

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 12 45 10

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - ``link_valid``
     - in
     - 1
     - core_clk
     - A row is offered
     - 400 ps
   * - ``link_ready``
     - out
     - 1
     - core_clk
     - The block takes a row at the next edge
     - 450 ps
   * - ``link_hdr_valid``
     - in
     - 4
     - core_clk
     - Bit k is set when slot k holds a header
     - 400 ps
   * - ``link_hdr``
     - in
     - 320
     - core_clk
     - Slot k at [80k+79:80k]
     - 400 ps
   * - ``link_line_valid``
     - in
     - 2
     - core_clk
     - Bit j is set when line j is present
     - 400 ps
   * - ``link_line_data``
     - in
     - 1,024
     - core_clk
     - Line j at [512j+511:512j]
     - 400 ps
   * - ``link_line_poison``
     - in
     - 2
     - core_clk
     - Bit j is set when line j is poisoned
     - 400 ps

Crossbar ports (N = 0, 1)
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 12 45 10

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - ``xbarN_valid``
     - out
     - 1
     - core_clk
     - One header in this cycle
     - 450 ps
   * - ``xbarN_hdr``
     - out
     - 80
     - core_clk
     - The header as received from the link
     - 450 ps
   * - ``xbarN_target``
     - out
     - 3
     - core_clk
     - Target number. ``ERR_TARGET`` when ``xbarN_dec_err`` is set
     - 450 ps
   * - ``xbarN_dec_err``
     - out
     - 1
     - core_clk
     - No committed decoder hit, more than one hit, or an RwD header without a line
     - 450 ps
   * - ``xbarN_bi_conflict``
     - out
     - 1
     - core_clk
     - The line was in the back-invalidate tracker (see Snoop)
     - 450 ps
   * - ``xbarN_line_valid``
     - out
     - 1
     - core_clk
     - The header carries a line
     - 450 ps
   * - ``xbarN_line_data``
     - out
     - 512
     - core_clk
     - The line. Undefined when ``xbarN_line_valid`` is 0
     - 450 ps
   * - ``xbarN_line_poison``
     - out
     - 1
     - core_clk
     - Poisoned on the link, or a parity or tag mismatch found at the egress
     - 450 ps
   * - ``xbarN_credit``
     - in
     - 1
     - core_clk
     - One pulse returns one crossbar entry
     - 400 ps

Snoop
-----

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 12 45 10

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - ``snp_valid``
     - in
     - 1
     - core_clk
     - A tracker update is offered
     - 500 ps
   * - ``snp_ready``
     - out
     - 1
     - core_clk
     - The block takes an update at the next edge
     - 450 ps
   * - ``snp_alloc``
     - in
     - 1
     - core_clk
     - 1 allocate, 0 release
     - 500 ps
   * - ``snp_entry``
     - in
     - 5
     - core_clk
     - Tracker entry, 0 to 31
     - 500 ps
   * - ``snp_line``
     - in
     - 46
     - core_clk
     - Line address, HPA[51:6]. Ignored on a release
     - 500 ps
   * - ``snp_done``
     - out
     - 1
     - core_clk
     - One pulse per accepted update, in acceptance order
     - 450 ps

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 12 45 10

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - ``reg_req``
     - in
     - 1
     - cfg_clk
     - Access request
     - 5 ns
   * - ``reg_write``
     - in
     - 1
     - cfg_clk
     - 1 write, 0 read
     - 5 ns
   * - ``reg_addr``
     - in
     - 10
     - cfg_clk
     - Word address
     - 5 ns
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - Write data
     - 5 ns
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - Access complete
     - 5 ns
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - Read data, valid while ``reg_ack`` is high. 0 for a write or an error
     - 5 ns
   * - ``reg_err``
     - out
     - 1
     - cfg_clk
     - Access refused, valid while ``reg_ack`` is high
     - 5 ns

Transfers
=========

Valid and ready
---------------

A link row or a snoop update is accepted at a rising edge of ``core_clk`` at which valid
and ready are both high. While ready is low, an offer has no effect and may be changed
or withdrawn. Ready is registered and does not depend on valid in the same cycle. A row
with ``link_valid`` high but no header and no line is legal and is ignored.

Header
------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - opcode
     - [3:0]
     - Passed through
   * - rwd
     - [4]
     - 1 for an RwD header, which owns a line
   * - snp_type
     - [7:5]
     - Passed through
   * - meta
     - [11:8]
     - Meta field and value, passed through
   * - tag
     - [27:12]
     - Passed through. Bits 3 to 0 are stored with the line and checked at the egress
   * - line address
     - [73:28]
     - HPA[51:6]. HPA[51:28] is compared with the decoders' base and limit
   * - ld_id
     - [77:74]
     - Passed through
   * - tc
     - [79:78]
     - Passed through

Line ownership
--------------

Within a row, the first RwD header in slot order owns line 0 and the second owns line 1,
provided that the ``link_line_valid`` bit of the line is set. A header that owns a line
leaves with it and with ``xbarN_line_valid`` set, even when its decode fails. The other
cases are these:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Row contents
     - Outcome
   * - Valid line with no owning header (no RwD, or one RwD and two lines)
     - Line dropped, ``ORPHAN_LINE_COUNT`` + 1
   * - RwD header without a line (line not valid, or third and fourth RwD)
     - Sent to ``ERR_TARGET`` with ``xbarN_dec_err`` set and no line,
       ``NOLINE_RWD_COUNT`` + 1
   * - Req header (rwd = 0)
     - No line, whatever the row carries

For example, with RwD headers in slots 0, 2 and 3 and both lines valid, slot 0 takes
line 0, slot 2 takes line 1, and slot 3 goes out with ``dec_err`` and no line. With RwD
headers in slots 1 and 2 and only line 1 valid, slot 1 has no line and slot 2 takes
line 1.

Decode
------

A decoder hits when it is committed and ``base <= HPA[51:28] <= limit``. When one
decoder hits, the target is entry ``way`` of its target list, with the way computed as
given under Register map. When no decoder hits, or several do, ``xbarN_dec_err`` is set,
the target is ``ERR_TARGET`` and ``DEC_ERR_COUNT`` is incremented. An RwD header without
a line goes to ``ERR_TARGET`` whatever its decode, and it counts in ``DEC_ERR_COUNT``
only if its decode failed as well. ``xbarN_bi_conflict`` follows the tracker rule
whatever the decode result, and a header with ``xbarN_dec_err`` set can be flagged too.

Crossbar valid and credit
-------------------------

Each port sends at most one header a cycle, marked by ``xbarN_valid`` for one cycle.
The other ``xbarN_`` outputs are meaningful only while ``xbarN_valid`` is high, and
there is no ready. The block holds 16 credits per port after a core reset and spends one
for each header sent, which limits each port to 16 unreturned headers. The crossbar
returns a credit with a one-cycle pulse on ``xbarN_credit`` when it frees the entry. A
return may come in any cycle, including one in which the port sends. The crossbar must
not return more credits than it has received headers since its reset.

In one cycle the two ports carry headers to different targets. Headers to one target can
leave on either port in successive cycles, and the crossbar must therefore take its two
ports in cycle order. Which port a header uses is free.

The crossbar port is reset by the same ``core_rst_n``. On reset it empties its port
buffer, drops the credit returns it has not yet sent and stops pulsing ``xbarN_credit``
within 2 ``core_clk`` cycles of ``core_rst_n`` falling. Both sides then restart from 16
credits.

Snoop update and done
---------------------

An allocate accepted at edge A writes ``snp_line`` into entry ``snp_entry`` and marks it
valid, and a release marks the entry invalid. The four lane copies change at A + 1. A
header is delivered with ``xbarN_bi_conflict`` set when its line matches a valid entry at
its tracker compare. Seen from the ports, the rule is as follows:

* A header to the allocated line whose transfer is accepted at or after A is flagged if
  the entry keeps that line until the header is delivered.
* A header to that line accepted before A that is delivered without the flag was written
  into its target queue before ``snp_done`` for the update.
* A header accepted before A may be flagged or not.
* After a release accepted at A, headers accepted at or after A are not flagged by that
  entry. Headers accepted before A may still be flagged.

``snp_done`` is high for one cycle per update, in acceptance order, within the bound
given under Latency. At most four updates are outstanding, and ``snp_ready`` is low in
reset and whenever one more update could make a fifth. It is also low in single cycles
while three updates are outstanding.

Register handshake
------------------

The register port is a four-phase handshake on ``cfg_clk``. The host raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and keeps them stable until
``reg_ack`` rises. The block raises ``reg_ack`` with ``reg_rdata`` and ``reg_err`` valid.
The host then drops ``reg_req``, and the block drops ``reg_ack``. The host must not
raise ``reg_req`` again until ``reg_ack`` is low.

The bounds on ``reg_ack`` are given under Latency. A decoder write is acknowledged only
after the decoder update (see the access rules under Register map). The update takes a
few core cycles while traffic moves (the Latency row of a decoder write that runs the
update) and has no bound while the lanes are stalled on credits. The first access after
a ``cfg_rst_n`` that cut off a decoder write waits in the same way, because the core
finishes that write before it serves the new request.

Register map
============

Registers are 32 bits wide. Unused bits read 0 and are ignored on writes.

.. list-table:: Block registers
   :header-rows: 1
   :widths: 9 22 14 12 43

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x48444D01
     - Block identifier
   * - 0x001
     - ``CAPS``
     - RO
     - 0x00207318
     - [4:0] ``NUM_DECODERS`` (24), [10:8] lanes - 1 (3), [15:12] targets - 1 (7),
       [21:16] tracker entries (32)
   * - 0x002
     - ``ERR_TARGET``
     - RW
     - 0
     - [2:0] target for headers with ``dec_err``
   * - 0x003
     - ``STATUS``
     - RO
     - 0x00010100
     - [8:0] free write-buffer lines, 256 when idle. [16] idle, no row or header
       anywhere in the block
   * - 0x004
     - ``DEC_ERR_COUNT``
     - RO, write clears
     - 0
     - [15:0] headers with no decoder hit or several, saturating at 0xFFFF
   * - 0x005
     - ``ORPHAN_LINE_COUNT``
     - RO, write clears
     - 0
     - [15:0] valid lines owned by no RwD header, saturating
   * - 0x006
     - ``NOLINE_RWD_COUNT``
     - RO, write clears
     - 0
     - [15:0] RwD headers without a line, saturating
   * - 0x007
     - ``POISON_COUNT``
     - RO, write clears
     - 0
     - [15:0] lines sent with a parity or tag mismatch, saturating. A line poisoned on
       the link is not counted

Decoder d (0 to ``NUM_DECODERS`` - 1) has five registers at 0x100 + 8d. They reset to
0, which leaves each decoder uncommitted with one way at 256 B.

.. list-table:: Decoder registers
   :header-rows: 1
   :widths: 14 22 10 54

   * - Address
     - Name
     - Access
     - Content
   * - 0x100 + 8d
     - ``DEC_BASE(d)``
     - RW
     - [23:0] base, HPA[51:28] lower bound, inclusive
   * - 0x100 + 8d + 1
     - ``DEC_LIMIT(d)``
     - RW
     - [23:0] limit, HPA[51:28] upper bound, inclusive
   * - 0x100 + 8d + 2
     - ``DEC_CTRL(d)``
     - RW
     - [2:0] ig, [7:4] iw, [8] commit
   * - 0x100 + 8d + 3
     - ``DEC_TARGET_LO(d)``
     - RW
     - [23:0] target list entries 0 to 7, entry i at [3i+2:3i]
   * - 0x100 + 8d + 4
     - ``DEC_TARGET_HI(d)``
     - RW
     - [23:0] entries 8 to 15, entry 8+i at [3i+2:3i]

.. list-table:: Decoder fields
   :header-rows: 1
   :widths: 12 88

   * - Field
     - Values
   * - ig
     - Granularity 2^(8+ig) bytes, 0 to 6 for 256 B to 16 KB. 7 is reserved
   * - iw
     - 0, 1, 2, 3, 4 for 1, 2, 4, 8, 16 ways. 8, 9, 10 for 3, 6, 12 ways. Others are
       reserved

With G = 8 + ig, the way for 2^n ways (iw = n) is HPA[G+n-1:G], and 0 for one way. For
3 x 2^n ways (iw = 8 + n) it is HPA[G+n-1:G] + 2^n x (HPA[51:G+n] mod 3). For example,
with 12 ways at 256 B (ig = 0, iw = 10) and HPA = 0x1F00, HPA[9:8] is 3 and HPA[51:10]
is 7, which is 1 mod 3, so the way is 3 + 4 x 1 = 7.

Accesses follow these rules:

* An unmapped address (0x008 to 0x0FF, offsets 5 to 7 of a decoder, a decoder
  d >= ``NUM_DECODERS``, or anything above) gives ``reg_err`` = 1, read data 0 and no
  change.
* A write of a reserved ig or iw value to ``DEC_CTRL`` gives ``reg_err`` = 1 and changes
  nothing, whether or not the decoder is committed.
* A write to ``ID``, ``CAPS`` or ``STATUS`` is ignored without an error.
* Any write to a counter clears it, whatever the data.
* Writes to ``DEC_BASE``, ``DEC_LIMIT`` and the target lists of a committed decoder
  are ignored without an error. A ``DEC_CTRL`` write to a committed decoder changes only
  the commit bit, so writing commit = 0 uncommits it.
* A write to a mapped decoder register that is not refused with ``reg_err`` runs the
  decoder update, even when the rules above ignore it. ``link_ready`` is held low, the
  update waits until no lane holds a row in stages 0 to 2 and the ingress register is
  empty, and all four lane copies then
  change at the same edge. ``reg_ack`` is raised only after that.

Latency
=======

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Path
     - Cycles of ``core_clk`` unless noted
   * - Link transfer accepted at edge E1 to ``xbarN_valid``, uncontended
     - 11, with ``xbarN_valid`` high in the cycle after edge E1 + 11. No header takes
       fewer than 11
   * - k-th of n headers of the write window to one target
     - Written into its queue k - 1 cycles after the first, and leaves at least k - 1
       cycles later
   * - Header waiting at the head of its target queue
     - Leaves the queue within 8 cycles in which a crossbar port has a credit
   * - Snoop update accepted at A to ``snp_done``
     - At most 21, with ``snp_done`` high no later than the cycle after edge A + 21.
       The bound is 1 cycle to write the lane copies, 16 for the four window rows
       present at that point to reach their queues, 1 to register the pulse and 3
       behind up to three earlier updates
   * - ``reg_req`` first sampled high to ``reg_ack`` rising, any access that runs no
       decoder update
     - At most 6 ``cfg_clk`` cycles
   * - ``reg_req`` first sampled high to ``reg_ack`` rising, a decoder write that runs
       the update
     - At most 6 ``cfg_clk`` cycles and 10 ``core_clk`` cycles, plus the cycles in which
       the lanes are stalled on credits
   * - ``reg_req`` first sampled low to ``reg_ack`` falling
     - At most 3 ``cfg_clk`` cycles
   * - ``core_rst_n`` rising to ``link_ready`` and ``snp_ready``
     - At most 4

A header is uncontended when its target queue is empty, no other header of the window
goes to the same target, a crossbar port has a credit, the other header drained in
that cycle does not read the same write-buffer band, and nothing is stalled. A queue
drains at most one header a cycle.

Throughput
==========

The block takes four headers a cycle in bursts of at least 32 rows from an idle block,
when each row's four headers go to four different targets. It sustains two headers and
two lines a cycle on rows of two headers to two different targets, Req and RwD headers
in any mix with a line for each RwD, while the crossbar returns each credit within 8
cycles.

Where requests meet
===================

Wherever two requests can meet on one address or resource, the table gives the outcome.
Free means that either order or outcome is allowed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Headers to the same target
     - Leave in link order, by row and then by slot within the row.
   * - Headers to different targets, also within one row
     - Order free.
   * - Headers to the same line and the same target
     - Link order, as for any one target.
   * - Headers to the same line that reach different targets because a decoder changed
       between them
     - Order free.
   * - Several RwD headers and lines in one row
     - As in Line ownership.
   * - Both crossbar ports in one cycle
     - Different targets. The port a header takes is free.
   * - Credit return and send on one port in the same cycle
     - Both are counted. The return can be used by a later send.
   * - No crossbar credits on a port
     - Headers wait in their queues. When the queue credits or the window run out, the
       lanes stall and ``link_ready`` falls. Nothing is dropped.
   * - A target that stops taking entries from the crossbar, for example while it waits
       for its back-invalidate answer
     - Its headers stay in the crossbar port buffers and can use up the credits of both
       ports, and the other targets then stall until it takes entries again. Because
       ``snp_done`` does not depend on crossbar credits, this costs throughput but cannot
       deadlock.
   * - One write-buffer bank nearly full
     - ``link_ready`` is low while any bank has fewer than 3 free lines. Lines are not
       dropped. ``STATUS`` shows the total free lines.
   * - Tracker allocate or release against headers to that line
     - As in Snoop update and done.
   * - Two updates to the same entry
     - Applied in acceptance order. The later one wins.
   * - The same line in two entries
     - Both match. A header is flagged while either entry is valid.
   * - Tracker update and decoder update at the same edge
     - Independent.
   * - Decoder update against headers in flight or held by a stall
     - Each header is decoded wholly with the old or wholly with the new decoders. Headers
       accepted after ``reg_ack`` rises use the new ones. For earlier headers the choice is
       free. ``link_ready`` is low from shortly after the request until the update is
       applied.
   * - ``ERR_TARGET`` write against headers with ``dec_err`` in flight
     - Headers accepted after ``reg_ack`` rises go to the new target. For earlier headers
       the choice is free.
   * - Counter clear against counted events
     - An event in the cycles around the clear may be counted before or after it.
   * - ``STATUS`` read against traffic
     - A snapshot taken by the core during the access.
   * - Register accesses
     - One at a time, by the handshake.
   * - Link row or snoop update against a core reset
     - Nothing is accepted while the core domain is in reset. Rows and updates accepted
       before the reset are lost, and those updates get no ``snp_done``.
   * - Register access against a cfg reset
     - ``reg_ack`` falls at once and the access gets no acknowledge. A write that the core
       has already seen takes effect. A request that the host still holds when the reset
       ends is served as a new access. The first access after the reset completes
       normally with its own result.
   * - Register access against a core reset
     - An access acknowledged before the reset completes normally. Its ``reg_ack``
       rises with its own result within 2 ``cfg_clk`` cycles after the reset is asserted,
       while the core is still in reset. An acknowledge that the core raises less than
       one ``cfg_clk`` cycle before the reset can be cleared before the cfg side samples
       it, and the request then counts as held across the reset. A request that the
       core finds high when it leaves reset (held across the reset or raised during it)
       gets ``reg_err`` = 1, read data 0 and no access. A request that rises
       within the last 22 ``core_clk`` cycles of the reset may get either outcome, because
       the cfg side takes up to 2 ``cfg_clk`` cycles to pass ``reg_req`` on. A request
       raised after ``core_rst_n`` rises is served normally. Writes made before the reset
       are undone by it.
   * - Both resets together
     - Each must meet its minimum length, and they may be released in either order. A
       request raised while the core is still in reset gets the error acknowledge, with
       the same window of either outcome at the end of the core reset as above. A request
       that the host holds over a cfg reset, or raises within 2 ``cfg_clk`` cycles after
       that reset ends, counts as raised 2 ``cfg_clk`` cycles after it ends.
