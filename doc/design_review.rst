==========================
Tresco-HDM design review
==========================

The plan of Tresco-HDM was reviewed before any design work. Each fault in the table was
shown with a concrete failing case, and the plan was changed to fix it. Rows R1 to R11
come from that review. Rows D1 to D9 were found later, while the specification and RTL
were written, D10 in a layout trial and D11 after RTL freeze. In the last column,
testbench runs are given by their test name and flow runs by the check and the database
it runs on.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 28 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - On the sustained workload (consecutive lines, 8 ways at 256 B) two rows in a row
       send both their headers to one target. A two-row write window then lets four rows
       through in five cycles, 1,600 headers per thousand cycles instead of 2,000.
     - Write window of four rows, with a registered room term.
     - ``sustained_workload`` prints 2000 for headers and for lines, and on rows of one
       Req and one RwD header to two targets fails below 2,000 headers. ``weak_window``
       sends rows of four headers to one target until they fill the 11 row places ahead
       of the queues (ingress, lane stages, boundary head and skid, window). At each
       edge, each run counts the rows that must still be in those places, from the
       transfers and the single write port of the queues, and fails above 11.
   * - R2
     - high
     - Enable flops placed beside the gates were clocked at 180 to 395 ps, outside the
       480 to 595 ps window. The first row after an idle gap reaches the link one cycle
       before E1, so no enable computed a cycle early can open the lanes for E2.
     - All flops, the enable flops included, are clocked inside the window, and the
       enable path is budgeted from the tap advance. Lane enables are registered at E1
       from the link valid bits through one gate. The ingress gate follows the registered
       ready.
     - ``decode`` with idle gaps and single headers in each slot, checking the exact
       latency. Insertion and skew check on the routed top. SS timing of the gate enables
       on the placed top.
   * - R3
     - medium
     - The ingress chose the write bank at E1 from the drain's arbitration of the same
       cycle, about 840 ps across the die, and formed parity from pins that arrive
       400 ps late.
     - E1 is a plain capture. The drain registers its read bank a cycle ahead, and the
       write at E2 uses that register and parity from the E1 register. Slots rejoin their
       headers at the boundary through a FIFO.
     - SS timing of the bank choice on the placed top. ``sustained_workload`` and
       ``lines`` read both bands while two-line rows arrive.
   * - R4
     - medium
     - A request in stage 0 before an allocate at U gets its stage-1 result at U from
       the old copy, unflagged, but ``snp_done`` did not wait for it.
     - The flag and done rule is defined by the edge at which the stage-1 result is
       captured. Superseded by D4.
     - ``tracker`` with the update at every offset. Model run ``pipeline_stage1_rule``
       gives the counterexample without the fix.
   * - R5
     - medium
     - Residues were formed for bits 8 to 14 only, but 6 ways at 16 KB and 12 ways at
       8 KB need the residue above bit 15, and 12 ways at 16 KB above bit 16.
     - Residues above each bit position from 8 to 16.
     - ``decode`` over all way counts and granularities with the high address bits
       varied, against the reference model.
   * - R6
     - high
     - The core commits a decoder and acknowledges, and is then reset. It still sees the
       request when it leaves reset and commits again, so the block leaves reset with a
       committed decoder. A cfg reset called a write aborted although the core had done
       it.
     - The core leaves reset waiting for the request to be low and answers a held
       request with an error and no access. The cfg side leaves reset waiting for the
       acknowledge to be low. A write the core has seen takes effect.
     - ``core_reset`` and ``cfg_reset`` swept over a register write. ``reset_transfer``
       asserts each reset alone and both together, at the minimum length, in each cycle
       of a decoder commit and a read (core cycles for the core reset, cfg cycles for
       the others), and checks the outcome and the next access.
       ``reset_first_access`` offers a row, an update and a register access in the first
       cycle after each reset ends.
   * - R7
     - high
     - A request hits decoder 2 in stage 1 and is held by a stall while decoder 2 is
       uncommitted, rewritten and committed. Stage 2 applies the new ways and stage 3 the
       new targets to the old hit, giving a target that neither decode gives.
     - Decoder updates are applied only at an edge where no lane holds a row in s0 to s2.
       The ingress is held until then, and the acknowledge follows.
     - ``backpressure`` reprograms the decoder that held rows hit, with zero crossbar
       credits. Model runs ``pipeline_held`` and ``pipeline_busy_s2``.
   * - R8
     - medium
     - Slots were given per line but freed per header read. One RwD with two lines
       leaks a slot, and a band fills after 128 such rows. Three RwD with two lines
       queue a header with no slot, which is freed twice.
     - Slots are paired with RwD headers in slot order. A line without an owner is not
       written, and an RwD without a line leaves with ``dec_err`` and no slot. Both are
       counted.
     - ``lines`` with more lines than RwD headers and the reverse, checking that the
       free count is back to 256 when idle. ``weak_window`` reads ``STATUS`` under
       traffic and with the block idle, and compares the free count with the lines held
       at the ports. Its RwD headers carry counting tags, and a slot that two lines hold
       at once would fail the egress tag check and raise ``POISON_COUNT`` above 0.
   * - R9
     - medium
     - A core reset 0.3 ns into a cycle left a synchronous ``link_ready`` high, so the
       link counted a transfer that the same edge cleared. The scan flops of the PDK
       have no reset pin.
     - Ready, valid, done and acknowledge flops clear asynchronously (``DFFASRHQNx1``
       behind a scan mux, clear blocked by ``test_mode``). Synchronizer first stages are
       off the chains.
     - ``core_reset`` asserts the reset at five phases of a cycle with traffic offered,
       and checks the first accesses after it and the registers once the block is idle
       (rows accepted before the reset are dropped from the scoreboard). ``reset_min`` does the
       same at the minimum length, alone and with the cfg reset. Scan flush simulation.
   * - R10
     - high
     - The plan claimed two spare cycles before the 9-cycle queue bound, but headers of
       one window to one target share the queue's write port, and on the workload one
       header in four is written 9 cycles after its transfer.
     - No spare cycles are claimed. Write-port contention is specified, and any stage
       added before the queue needs a review.
     - All runs measure each header from transfer to crossbar and check the
       uncontended case at 11 cycles. The reference model reports the queue latency.
   * - R11
     - medium
     - A line read at E10 and registered at the ports at E11 left one cycle for SRAM
       clock-to-output (218 ps, typical only), bank and port muxes, 350 um of wire and a
       33-input parity tree, about 1,003 ps at SS.
     - The egress registers the read line first and checks parity and tag into the
       port registers a cycle later (1,066 more gated flops).
     - SS timing of the egress on the placed top, marked as an estimate because the
       SRAM model is typical only.
   * - D1
     - high
     - After a cfg-only reset the cfg side starts a new access while the core still
       sees the old request. The acknowledge of the old access then completes the new
       access with the old result.
     - The core captures address, data and write flag when it first sees the request.
       If the request falls before the acknowledge, the core finishes the access without
       acknowledging and waits for a new rising request.
     - ``cfg_reset`` in every cycle of a read and a write, followed by an access in the
       first cycle after the reset. ``reset_transfer`` with the host dropping its request
       at the reset or holding it. Model runs ``messages_register`` and
       ``messages_short_cfg_reset``.
   * - D2
     - high
     - After a core-only reset the crossbar still holds entries and sends credit returns
       for headers sent before the reset. With 16 new credits the block can overrun the
       crossbar buffer.
     - The crossbar port takes the same ``core_rst_n``, empties its buffer and drops
       pending returns, and both sides restart from 16. The minimum length of the reset
       covers returns in flight.
     - ``core_reset`` and ``both_resets`` with credits outstanding, checking that no
       port has more than 16 unreturned headers. ``reset_min`` and ``reset_random``
       check after each minimum-length reset that each port takes exactly 16 headers
       with no returns, and that queue credits and free lines are as after the first
       reset.
   * - D3
     - high
     - The total free count is 100 but bank 1 is full, and the drain reads bank 0 at E2.
       The next north line has no bank to go to.
     - ``link_ready`` is registered high only while each bank has at least 3 free
       lines, one for each row that can still place a line before ready falls.
     - ``lines`` fills a band while the drain is paused and then resumes it, checking
       that no owned line is lost and the free count returns to 256.
   * - D4
     - high
     - ``snp_done`` waited for an ungranted row held at the boundary by a full target
       queue. While the crossbar returns no credits the row never moves, so if the
       target's progress depends on the snoop completing, neither side moves.
     - Each allocate also flags the ungranted rows past stage 1 (s1 to s3 captured at
       U, boundary head and skid). ``snp_done`` waits only for granted rows in the
       write window, which reach their queues within 16 cycles.
     - ``tracker`` allocates against a full target queue and checks the ``snp_done``
       bound. Model runs ``messages_r4_rule`` (deadlock without the fix) and
       ``pipeline_held_rows`` (held rows must be flagged).
   * - D5
     - medium
     - The core acknowledges a read just before a core reset, and the cfg side captures
       the response up to 20 ns later. After a 16-cycle reset the core left reset at
       about 18 ns, still saw the request and loaded the error response under the
       capture. At any reset length it also loaded it two edges into the reset, because
       the reset held its state at the start while the request was still seen. The read
       then returned ``reg_err`` 1, or on silicon could capture a mix of old and new
       bits.
     - Core reset minimum raised to 24 core cycles. The cfg side drops its request at
       the edge where it captures the response. The response registers are not reset,
       and the core loads the error response only in the cycle that leaves reset, with
       its acknowledge.
     - ``core_reset`` at 24 cycles, swept over a register access so that the reset
       lands just after the acknowledge, and ``reset_transfer``, which asserts the core
       reset for 24 cycles starting in each core cycle of a read, require the normal
       result for an access that the core acknowledged before the reset.
       ``reset_response`` reads ``ERR_TARGET`` with the reset between the core's
       acknowledge and the cfg side's capture, swept in 0.5 ns steps, and requires the
       written value and ``reg_err`` 0.
   * - D6
     - medium
     - With the first die estimate of 350 x 220 um, the two bands, the header and result
       channels and the margins take 146.4 um of height. The lanes can then be 73.6 um
       tall and 63 um wide, and the row across them needs 377 um against 350.
     - Die derived from the data flow as about 394 x 246 um (1.6:1) with 100 um tall
       lanes, to be derived again from the first synthesis count by the floorplan
       script before RTL freeze.
     - Floorplan and scan target check on the first placed top (lane utilization,
       channel widths, pin sides).
   * - D7
     - low
     - The estimated 9,788 top core-domain flops make eight core chains of about 1,220
       flops, over the 1,200 target.
     - A ninth top core chain unless the first synthesis count is below 9,600. The
       synthesis counted 10,805 core flops, which left eight of nine chains at 1,201; from
       the fourteenth pass each lane chain runs behind 100 core flops, so no chain holds
       more than 982.
     - Scan target check on the placed top (``make floorplan-placed``). Scan flush
       simulation.
   * - D8
     - high
     - Lanes s0 to s2 are empty but a row waits in the ingress register for
       ``advance``. The config unit sees ``busy`` low and broadcasts, and the row enters
       s0 one edge before the lanes apply the update. It takes its stage-1 hits from the
       old decoders and its way and target from the new ones, as in R7.
     - The decoder update also waits for the ingress register to be empty. The busy
       input of the config unit includes the row held there.
     - ``backpressure`` with a row held in the ingress register by zero credits when
       the decoder write arrives, then credits released. Model run
       ``pipeline_decoder_ingress`` gives the counterexample without the fix.
   * - D9
     - low
     - A target that stops taking requests while it waits for its back-invalidate answer
       keeps its headers in the crossbar port buffers. They can take all credits of both
       ports, and the other targets then stall until ``snp_done``.
     - None in the block, because crossbar credits are per port. The loss of throughput
       is stated in *Tresco-HDM interface*, and D4
       keeps it from becoming a deadlock.
     - Model run ``messages_joint`` (no deadlock). ``tracker`` with a target that stops
       taking requests until its back-invalidate is answered.
   * - D10
     - medium
     - Signal pins of the lane on M6, where the plan first placed them, cannot be
       reached on the north and south edges, because M6 runs east to west there. A trial
       detailed route of the placed lane stopped at once with DRT-0255 on
       ``out_bi_conflict``, ``out_hdr[7]`` and other south-edge outputs.
     - Signal pins on M5, one track wide at the M5 pitch. The supply pins stay on the M6
       straps, and the lane still routes on M2 to M6. The top reaches the pins from M5,
       beside the edge of the lane, and no top wire crosses the lane.
     - Trial detailed route of the clocked lane with M5 pins. All pins were accessed and
       global routing had no overflow. The lane's later full routes with M5 pins reached 0
       violations, and its sign-off passes DRC and LVS (``runs/lane_tree_rebuild.rst``).
   * - D11
     - high
     - The crossbar returns no credits, and rows of four headers to one line fill the
       queue, window, boundary, lanes and ingress. The line is allocated at A and
       released 100 cycles later. The rows in the ingress register and in s0 at U were
       neither flagged nor waited for by ``snp_done``. They made their stage-1 compare
       after the release and left without ``bi_conflict``, long after ``snp_done``.
     - An allocate also flags the row in the ingress register until it moves into s0
       and the row in s0 until it moves into s1. Every header accepted before A is then
       flagged or in the write window at U, and ``snp_done`` waits only for the window.
     - ``tracker_held`` runs that case, with the entry released or given another line
       at A + 100 and released at A + 1, and checks that every header on the line that
       reaches its queue after ``snp_done`` leaves with ``bi_conflict``. Rows offered
       after the second update, while the flagged rows are still held, must leave
       without the flag for the old line and with it for a new line. The Murphi run
       ``pipeline_stall`` passes with the rule, and ``pipeline_ahead_rows`` finds the
       case without it.
