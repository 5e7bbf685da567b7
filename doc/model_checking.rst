==============
Model checking
==============

We checked the tracker update, the decoder update and the order through credits, write
window and drain with two small Murphi models in ``model/murphi``, written before their
RTL and run with rumur. The message model (``hdm_messages.m``) lets each agent move
independently and treats any message that its receiver does not expect as an error. The
pipeline model (``hdm_pipeline.m``) moves the lanes, boundary, grant, window, queues and
drain by one ``core_clk`` edge per rule, with the registers and stalls of the plan and
no others. Both models are cut to the smallest size at which requests still collide.
Fields that a position does not use are left undefined to avoid multiplying the
states.

``make model`` runs both models outside CI. Each run writes the model with its
constants set, generates the verifier, compiles it with ``cc -O2 -mcx16`` and runs it on
one thread under ``build/model/``, with a limit of five minutes. Some runs are expected
to pass. The others switch off one design rule and must end in the counterexample for
that rule, which also shows that the checks can fail. A time-out, a crash or any
other result fails the target.

Message model
=============

A request moves through these positions: link, stage 0, stage 1 (standing for stages
1 and 2), boundary (stage 3 with the head and skid rows), write window, target queue,
crossbar. Each request takes a write-buffer slot when it enters stage 0 and frees it
when the drain reads its line. The lanes, boundary and window keep link order, the
window writes one entry per target oldest first, and the drain pops the oldest entry of
a queue.

The snoop agent stands for a target that sends a back-invalidate for one of its lines
and then stops taking requests from the crossbar until the host has answered it. The
host sends the allocate, answers after ``snp_done`` and then sends the release. A new
allocate may follow the release before its ``snp_done``. Two updates can then be
outstanding, and their ``snp_done`` pulses must come back in order. The block applies an
update at edge U and flags or marks requests by the tracker rule.

The register port is the four-phase handshake with a two-flop synchronizer each way,
modelled as a level that the other side sees some time later. The core holds the
ingress, waits until stages 0 to 2 are empty, writes the decoder and acknowledges. A
cfg reset can be asserted at any point.

The checks are these:

* A ``snp_done``, credit return or acknowledge that the receiver does not expect is an
  error, and so is an acknowledge for a different access.
* A write-buffer slot is never held by two requests, and queue and crossbar credits are
  conserved.
* Each request is decoded with one decoder state.
* Requests to one target are written and sent in link order.
* At the ``snp_done`` of an allocate, every request past stage 1 on that line is flagged.
* From each reachable state, a state with no request, update or access in flight can
  be reached (rumur liveness), and no state is stuck.

.. list-table:: Message model size
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Design
     - Model
   * - Requests in flight
     - many
     - 2 or 3
   * - Targets, lines
     - 8, 2^46
     - 2, 2
   * - Queue depth, crossbar credits
     - 32, 16 per port
     - 1, 1 on one port
   * - Write-buffer slots
     - 256
     - 2
   * - Tracker entries, outstanding updates
     - 32, 4
     - 1, 2
   * - Decoders
     - 24
     - one, with two states

The model leaves out core reset, register reads, the error target, lines without an
owner and RwD headers without a line (each header carries a line). Lane stages move
independently instead of in lock step, which allows more orders than the design has.
One run holds snoop updates and register accesses together but only two requests and no
cfg reset, because the full combination does not finish in five minutes. Three requests
are checked with each kind of update alone.

Pipeline model
==============

Each rule is one edge, with the link row, the snoop update and the decoder request
chosen freely. The model holds the ingress register, lane stages s0 to s3, the boundary
head and skid, the grant against per-target credits in slot order, the registered
``advance``, ``room`` and ``link_ready``, the write window with one queue write per
target per cycle oldest first, the queues, and a drain that takes up to two queue heads,
round robin, against one crossbar credit per port. The tracker copy is updated at U,
one edge after the snoop port accepts the update, and the decoder is written one edge
after the core decides, because ``dec_wr_valid`` is registered.

The crossbar takes each entry at once, except those for a target that waits for its
back-invalidate, and the credit pulse arrives at that edge. With ``XBAR_STALLS`` set it
may also leave the entries of both ports at any edge, as a crossbar that withholds its
credits does. A window row leaves when its last entry is written, and the room term
counts places after the edge.

The pipeline model checks the same properties as the message model, at edge timing.
Link order to one target is kept as a rank that counts the older entries to that target,
and a write of an entry whose rank is not zero is an error. The decoder state is checked
at each s2 and s3 capture, including the first one after a hold. Cover properties show
that an allocate lands on a matching row in each of the ingress register, s0 to s3, the
head and the window.

The rows ahead of stage 1 get a check of their own, because their flag is settled only
at their stage-1 compare, after ``snp_done`` may already have risen. At the edge A that
accepts an allocate, each request on its line that was accepted before A and will still
be in the ingress register or s0 at U is marked, and writing a marked request into its
queue without the flag is an error. The entry keeps the line until the agent releases
it, which it does only after ``snp_done``, so such a request can miss the flag only by a
compare after the release and is then written after ``snp_done``. A cover property shows
that a release is accepted while a marked request is still ahead of stage 1.

.. list-table:: Pipeline model size
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Design
     - Window runs
     - Held and stall runs
   * - Slots per row, targets, lines
     - 4, 8, 2^46
     - 2, 2, 2
     - 2, 2, 1
   * - Queue depth
     - 32
     - 2
     - 1
   * - Window rows
     - 4
     - 2
     - 2
   * - Requests between ingress and queues
     - up to 44
     - 3
     - 4
   * - Crossbar ports, credits per port
     - 2, 16
     - 2, 1
     - 2, 1
   * - Tracker entries, outstanding updates
     - 32, 4
     - 1, 1
     - 1, 1

The window size is the constant ``WINDOW_ROWS``, and only two rows were run. Four rows
fill only with four requests between ingress and queues. A window run at that limit
took 339 s with the snoop updates alone, so four rows were not run. A queue of one entry
cannot fill the window, so the held run covers stalls and the window runs cover a full
window. The snoop and decoder updates share the held run but are split in the window
runs to keep each under five minutes. With both kinds of update, the
``pipeline_window`` settings took 155 to 289 s.

The stall runs (``pipeline_stall`` and ``pipeline_ahead_rows``) take the held run's
sizes with crossbar stalls and snoop updates only. Without crossbar stalls the only
long stall is the waiting target, which takes its entries again one edge after
``snp_done``, so every row held ahead of stage 1 at U has made its compare before the
earliest release lands. Crossbar stalls did not finish in five minutes with the held
run's decoder updates or with the window run's sizes, so they are left out there.

The model leaves out the write buffer and the one-read-per-band rule of the drain, the
egress stages (a pop goes straight to the port), decode errors and the error target,
resets, and, outside the stall runs, a crossbar that stops taking entries by itself. It
returns a queue credit at the edge of the pop, one cycle earlier than the plan, and
models the register port only as request, hold, write and acknowledge.

Results
=======

The figures come from one ``make model`` run, each run on a single thread, 6 min 49 s in
total.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Run
     - Expected
     - States
     - Rules fired
     - Time (s)
   * - ``messages_joint``
     - pass
     - 2,198,040
     - 9,063,444
     - 46.7
   * - ``messages_snoop``
     - pass
     - 72,790
     - 257,111
     - 2.5
   * - ``messages_register``
     - pass
     - 346,456
     - 1,436,556
     - 11.8
   * - ``messages_r4_rule``
     - counterexample
     - 9,117
     - 24,912
     - 0.2
   * - ``messages_short_cfg_reset``
     - counterexample
     - 856
     - 2,323
     - 0.0
   * - ``pipeline_window``
     - pass
     - 379,042
     - 1,100,416
     - 109.5
   * - ``pipeline_window_decoder``
     - pass
     - 57,520
     - 172,260
     - 14.6
   * - ``pipeline_held``
     - pass
     - 453,424
     - 1,503,348
     - 77.5
   * - ``pipeline_stage1_rule``
     - counterexample
     - 2,262
     - 2,262
     - 0.1
   * - ``pipeline_decoder_ingress``
     - counterexample
     - 647
     - 737
     - 0.0
   * - ``pipeline_busy_s2``
     - counterexample
     - 190,094
     - 455,007
     - 8.6
   * - ``pipeline_held_rows``
     - counterexample
     - 82,087
     - 156,364
     - 3.0
   * - ``pipeline_stall``
     - pass
     - 294,915
     - 1,181,232
     - 56.6
   * - ``pipeline_ahead_rows``
     - counterexample
     - 275,686
     - 1,077,902
     - 19.8

Each passing run explored its whole state space, so no error, deadlock or liveness
failure is reachable at these sizes. Times vary with the load on the machine.

Decisions
=========

The models passed only once the rules below were fixed. The specification contains each
of them.

#. An allocate at U flags the ungranted requests past stage 1 whose line matches. These
   are the rows captured into s1, s2 and s3 at U (compared against the value entering
   each register) and the boundary head and skid rows. ``snp_done`` then waits only for
   the rows in the write window after U. A release flags nothing and waits the same way.
#. Rows that the stall holds at U are flagged as well as rows that move, in the lanes
   and at the boundary.
#. The allocate also flags the rows ahead of stage 1, which make their compare after U
   against the copy as it is then. These are the row in the ingress register, whose
   flag is kept until it moves into s0, and the row in s0, until it moves into s1. Every
   request accepted before A is then flagged or in the write window at U.
#. ``snp_done`` is registered from the state before the edge, so it rises one edge after
   the last marked row is written into its queue.
#. The core registers ``dec_wr_valid`` only when no lane reports ``busy`` and the
   ingress register holds no row, with ``link_ready`` already low. The decoders change
   one edge after that decision.
#. ``busy`` includes s2. A row held in s2 by a stall reads the target list when it moves
   on, which can be after the write.
#. The core samples the synchronized request in every cycle while it holds an access
   and remembers a fall. An access whose request fell is finished without an
   acknowledge even if a new request is already high, and the new request is then
   captured as a separate access.
#. The cfg side stays in reset until the core has seen the request low and an
   acknowledge the core raised for it has fallen and passed the cfg synchronizer. The
   synchronized acknowledge being low at one moment is not enough.
#. ``advance`` for the next edge is high when the skid is empty after this edge, and
   ``link_ready`` is registered from ``advance`` and the ingress hold, so no row reaches
   a full boundary or a held ingress.
#. Grants follow slot order (slot k to target t is granted only if the earlier slots of
   the row going to t were), window rows may leave out of order but writes take the
   oldest row first, and a queue pops at most once a cycle. With these, no entry
   overtakes an older one to its target.
#. A target that waits for its back-invalidate holds its entries in the crossbar port
   buffers. It can use up the credits of both ports and stall the other targets until
   ``snp_done``. Under rule 1 this is not a deadlock but a loss of throughput, which
   *Tresco-HDM interface* states.

Counterexamples
===============

Each counterexample run leaves its trace in ``build/model/<run>.log``. The traces are
summarized below, each with the testbench case that should reproduce it.

``messages_r4_rule`` (deadlock without rule 1)
   ``snp_done`` waits for all requests past stage 1 at U, as the reviewed plan first had
   it. There are three requests to target 0, a queue depth of 1 and one crossbar credit.
   Request A is sent and sits in the crossbar, B is written into queue 0 (credit 0), and
   C reaches the boundary. Target 0 sends a back-invalidate for the line of C and stops
   taking requests. The allocate is applied at U and marks C. C needs a credit, the
   credit needs B to drain, B needs the crossbar credit that A holds, A waits for the
   target, and the target waits for ``snp_done``, which waits for C. No rule can fire.
   Testbench case: target that stops taking requests until its back-invalidate is
   answered, with its queue full and a header to it held at the boundary at U.

``messages_short_cfg_reset`` (acknowledge after the cfg side left reset)
   The cfg side raises a decoder write and the core's synchronizer sees it. The cfg
   side is reset and drops the request. The core has already seen it high, captures,
   writes and raises the acknowledge. It then sees the request low. The cfg side leaves
   reset, sees its synchronized acknowledge still low and goes idle, and the
   acknowledge arrives with no request outstanding. A request raised at that point
   would take it as its acknowledge.
   Testbench case: ``cfg_rst_n`` asserted in the ``cfg_clk`` cycle after ``reg_req`` rises
   on a decoder write to an idle block, held for the specified minimum, and a new write
   in the first cycle after it, which must get its own acknowledge while the first
   write takes effect once.

``pipeline_stage1_rule`` (R4)
   ``snp_done`` waits only for rows whose stage-1 result was captured before U. Edge 1
   takes a header on line 0 into the ingress register. At edge 2 it enters s0 and the
   allocate of line 0 is accepted. At U (edge 3) it is captured into s1 against the old
   tracker copy, unflagged and not waited for. At edge 4 ``snp_done`` rises with it
   still in s2.
   Testbench case: tracker allocate one cycle after a header on the line enters stage 0
   (its stage-1 capture at U), for every slot.

``pipeline_decoder_ingress`` (R7 at the ingress)
   The core decides on lane ``busy`` alone. Edge 1 takes a row into the ingress
   register while a decoder write reaches the core. At edge 2 the lanes are empty, so
   the core registers ``dec_wr_valid``, and the row enters s0. At edge 3 the decoder is
   written and the row captures its stage-1 compare from the old state. At edge 4 its
   s2 capture uses the new state.
   Testbench case: decoder write whose request reaches the core in the cycle a row is
   accepted on the link, with the lanes otherwise empty, checking the row against the
   old and the new decode.

``pipeline_busy_s2`` (R7 with a stall)
   ``busy`` covers s0 and s1 only. A row to target 0 is held in s2 by a credit stall
   while the skid is full. A decoder write arrives, s0 and s1 are empty, and the
   decoder is written while the row is still held. When the stall ends, the row reads
   its way and target from the new state.
   Testbench case: zero-credit stall with a row held in s2 and s0 and s1 empty, then a
   decoder write that changes the target list of the decoder the row hit.

``pipeline_held_rows`` (flag held rows)
   The allocate flags only rows that move at U. A row of two headers on line 0 to
   target 0 is partly granted, so slot 1 stays at the head and the next row goes to
   the skid, and ``advance`` falls. The allocate of line 0 lands at U while both are
   held. They stay unflagged, the granted slot is written at U, and ``snp_done`` rises
   at the next edge while two unflagged headers on the line wait at the boundary.
   Testbench case: tracker allocate of a row's line while that row is held at the boundary
   head and skid by a credit stall.

``pipeline_ahead_rows`` (flag rows ahead of stage 1)
   The allocate flags nothing ahead of stage 1. Every header is on line 0 to target 0.
   From edge 10 the crossbar holds both ports' entries, queue 0 fills, a row waits at
   the head and the next one in the skid, and edge 13 takes header X into the ingress
   register. At edge 14 (A) X enters s0, the allocate of line 0 is accepted and the
   lanes hold. At U (edge 15) the head and skid rows are flagged but X is not.
   ``snp_done`` is registered at edge 16, the target takes its entries again, and the
   release is accepted at edge 19 and applied at edge 20, when ``advance`` rises. At
   edge 21 X makes its stage-1 compare against the released copy, and at edge 27 it is
   written into queue 0 without the flag.
   Testbench case: crossbar credits withheld until headers on one line stand in every
   stage, an allocate of that line, its release after ``snp_done`` while the credits are
   still withheld, then credits returned. The headers held in the ingress register and
   s0 at U must leave with ``bi_conflict`` set.

Not checked
===========

Throughput and latency (findings R1 and R10 in *Tresco-HDM design review*) are left to
the testbench and the reference model, and the sustained-workload figures are not
measured here. Neither model covers core-domain resets, the write-buffer banks and
bands, the egress, parity and poison, or decode errors. All sizes are far below those of
the design, and a fault that needs more than three or four requests in flight, more
than two outstanding updates or more than one tracker entry would not be found. Outside
the stall runs the crossbar of the pipeline model stalls only for a waiting target, and
the queue credit comes back one cycle early. Stalls that depend on the exact credit
return timing of the plan are therefore not explored.

The message model flags and checks only requests past stage 1 at U, so the rows ahead
of stage 1 are checked by the pipeline model alone. In the pipeline model a flag is a
field of its request. A flag register that keeps its value for the next row (a header
accepted after a release and still flagged by that entry) therefore cannot occur there
and is left to the testbench.
