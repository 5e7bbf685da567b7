Top tree skew: causes, and balance trials on the twelfth pass's route
====================================================================

The top's tree misses its skew limits in every pass since the third (eleventh pass: 120.4
ps in the top against 80, 124.8 ps across the block against 100, and 467.2 ps at the
early end against the 480 ps window; ``runs/top_eleventh_pass.rst``). This record reads
where the spread comes from and tries changes to the ECO's balance session
(``flow/tresco_hdm/balance.tcl``) in scratch builds. None of the balance changes was
adopted; the gate strengthening below was.

Causes read
-----------

All on the eleventh pass's final layout with sign-off's parasitics (SS, no derates), unless
named otherwise.

* **A tree net round a macro column.** Under ``u_core_gate.u_icg_30`` the tree builder's
  first net (``clknet_0__39132__2_net``, one BUFx12 to eight) has four loads on each side
  of the queue register files at x 394 to 400 um, which take M1 to M4. It was routed round
  their south end (90 um of M5, 55 um of M4, down to y 47 um from y 78 to 91 um): 3.3 kohm
  from the driver to the east loads against 0.4 to 0.9 kohm to the west ones, 160 ps of
  slew there, and the east half of the tap 38 ps later. That tap's leaves spread over 88
  ps, and ``u_core_gate.u_icg_33`` beside it over 80 ps (the same pattern,
  ``clknet_0__39131__2_net``). A survey of every clock net of the top found three nets
  whose loads see the edge more than 30 ps apart (these two, and
  ``clknet_1_1_0_ingress_clk_4_net`` at 34.4 ps) and 36 more between 8 and 24 ps.
* **The SRAM gates strengthened after the balance.** The trim rounds take the write-buffer
  SRAM gates ``u_north_gate.u_icg_4`` and ``u_south_gate.u_icg_4`` from ICGx4 to ICGx5 for
  their output slew (326 and 335 ps at SS, three SRAM clock pins each), after the balance
  has read them: the balance had the north gate's branch at 513.9 ps against its 525 ps
  target, and sign-off read its SRAM pins at 467.2 to 488.7 ps, the early end of the
  tree.
* **Early and late arrivals.** ``scripts/clock_report.tcl`` takes skew from the earliest
  early arrival to the latest late one, without derates. The kit's Liberty gives pins a
  smaller capacitance for early arrivals than for late ones (``core_clk`` into the first
  trunk buffer: 7.8 against 8.9 fF, 18.5 against 20.7 ps), so every leaf's early arrival is
  about 27 ps before its late one. On the twelfth pass's balanced database (flow
  extraction) the top's skew read 105.6 ps, of which the late arrivals alone spread over
  78.2 ps. The check's definition was left as it is.

A model of the balance
----------------------

The leaf arrivals of the twelfth pass's balanced database (flow extraction, no derates),
grouped by branch and by the tree cells above each leaf, were dumped by a scratch OpenROAD
script and moved in a small model:
a delay step adds 32 ps at every leaf below it, a short step 20 ps. On those numbers, delays
ahead of each tree cell that comes 24 ps or more before its latest sibling, a copy of the
buffer for late outliers on a net, and branch moves that bring the middle of each branch's
range (not its mean) to one target for registers and SRAM pins came to 72.5 ps of skew
(43.2 ps between late arrivals) at 560 ps with 16 ps steps, 82.2 ps with 32 ps steps, and
97.6 ps with the flow's mean moves to 550 and 525 ps. The model takes no account of what
routing does to the nets that change.

Trials
------

Each trial is the ECO's balance session (``ECO_PHASE=balance``, four threads) on the twelfth
pass's routed database and its extraction, with the balance script changed, and its result
read by ``scripts/clock_report.tcl`` on the session's own routed extraction (SS, func). All
include the gate strengthening ahead of the balance.

.. list-table:: top tree after one balance session (flow extraction, SS)
   :header-rows: 1
   :widths: 46 27 27

   * - balance
     - flops and SRAM pins
     - top skew
   * - the flow's (twelfth pass)
     - 482.8 to 588.4 ps
     - 105.6 ps
   * - 1: delays ahead of early tree cells (24 ps), branch means
     - 472.3 to 586.2 ps
     - 113.8 ps
   * - 2: as 1, with copies for late outliers, range-centred branch moves to 560 ps, short
       steps (BUFx3_ASAP7_75t_SL)
     - 477.5 to 593.1 ps
     - 115.5 ps
   * - 3: as 2, read from the leaves up, the delays behind each cell's output
     - 507.2 to 597.4 ps
     - 90.2 ps
   * - 4: as 3, copies on leaf nets only, nearest chain of none, short, full and full and
       short
     - 507.2 to 610.2 ps
     - 103.0 ps
   * - 4, second round on its own route
     - 486.0 to 595.3 ps
     - 109.3 ps

What moved the results away from the model is the route of the nets whose loads change:
the ECO destroys their wires and routes them again. In trial 2, the first net under
``u_core_gate.u_icg_33`` lost its four west loads to delay buffers and was routed without
the detour, so its east half came early and the delayed west half late (leaves 505.6 to
556.3 ps). In trial 3, where the delays stand behind each cell's output so that the net
above keeps its route, the tap under ``u_ingress_gate.u_icg_4`` came out 20 ps late on one
side, since a copy of one of its buffers added a load to its first net (leaves 543.2 to
597.4 ps). Trial 4 put chains behind 13 of that tap's 14 leaf buffers to meet its one late
buffer, and the chains' BUFx4 drivers, which took over those buffers' loads, added more than
their 32 ps (leaves up to 610.2 ps). A second round of trial 2 was stopped unread, since it
wrote the same folder as trial 3.

Outcome
-------

* Adopted: the ECO's balance session strengthens the clock gates over the trims' slew limit
  (256 ps) before it reads the branches, so that the balance moves the SRAM branches with
  the gates' final delay (``flow/tresco_hdm/eco.tcl``). In trial 1, with the flow's
  targets, the balance read the north gate's branch at 501.7 ps once strengthened (524.2 ps
  before) and moved it by one step; the twelfth pass, which ran without this change, had
  its trims strengthen both gates after its balance.
* Not adopted: every change to the balance itself. Trial 3 came nearest (90.2 ps against
  105.6 ps) but trial 4, with changes meant to make it steadier, went back to 103.0 ps; a
  balance that routes the nets it changes and measures again needs delays that leave the
  routed nets as they are (a delay cell in place of a buffer of the same footprint, or a
  change of a buffer's threshold voltage), which was not tried.
* The top's skew stays open in ``signoff/pending`` with the figures of the last full run.
