Top thirteenth pass: the lane's budgeted views and the tuned tree (stopped in its ECO)
====================================================================================

The thirteenth pass builds the top from its clock stage on the lane's flow views with each
input's budget (``runs/lane_budget_views_trial.rst``), with the ECO of the commits after
it: the tree's buffers and inverters kept from every repair, the write-buffer SRAM gates
strengthened before the balance reads them, and the tune session
(``runs/top_tree_tune_trial.rst``). It runs in a scratch build. The clock stage and the
route ran by make on commit ``f7bbc78``; the ECO's balance session ran by make's recipe of
that commit, and, since the tune session came in after it, the later sessions ran with
make's own commands on commits ``90f0a34`` (tune, setup, hold, first trim round) and
``eeccb71`` (trim rounds from the second). The balance session is the same in all three
commits, and the fix of ``eeccb71`` changes nothing in a round before a leaf net has been
split, so make reaches the same databases from ``eeccb71``. Ten threads, fourteen for
detailed routing. The lane is the signed-off lane of ``runs/lane_tree_rebuild.rst``.

**State at this record:** seven trim rounds are done (the fourth to seventh on 2026-12-27,
from the fourth round's start, on commit ``eeccb71``'s scripts), and the eighth was stopped
in its setup session, since the pass was superseded by the fourteenth
(``runs/lane_port_copies_trial.rst``, ``runs/top_fourteenth_pass.rst``): its remaining
misses sit at lane pins that only the later commits' copies reach, and a sign-off run of it,
which reads the budgeted views, would have failed on them. There is no final database and
no sign-off run of this pass. Setup figures of a round are those its successor starts from
(the flow's extraction after the round's route).

Stages
------

.. list-table:: Flow's extraction, one corner a session
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - TNS at SS (ps)
     - hold at FF (ps)
     - route
   * - clock stage, after legalization (estimates)
     - -100.5
     - -23,975
     - +5.0
     - -
   * - route (``5_route``)
     - -320.9
     - -216,906
     - -101.8
     - 0 violations, 62 min
   * - ECO balance (``6_eco_balance``)
     - -237.1
     - -112,197
     - -
     - 149 nets changed; stopped on a pin without access point (``DRT-1231``) and went
       round every signal net again; left 46 violations
   * - ECO tune (``6_eco_tune``), 40 swaps
     - -237.1
     - -109,977
     - -
     - no net changed
   * - ECO setup, after repair (estimates on the changed nets)
     - -87.8
     - -870.8
     - -
     - not routed in this session
   * - ECO hold (``6_eco_route``)
     - -161.0
     - -12,341
     - -0.6
     - 5,399 nets changed, every signal net routed again, 0 violations
   * - trim round 1 (``6_eco``)
     - -124.2
     - -3,471
     - +3.4
     - incremental route stopped on ``DRT-1231`` and left 1,060 violations; its own
       session left 269 after routing every signal net again
   * - trim round 2 (``6_eco``)
     - -124.9
     - -
     - +7.1
     - 0 violations
   * - trim round 3 (``6_eco``)
     - -117.7
     - -
     - +7.9
     - 0 violations
   * - trim round 4 (``6_eco``)
     - -138.6
     - -1,175.5
     - +7.9
     - 0 violations
   * - trim round 5 (``6_eco``), setup margin 15 ps from here
     - -119.5
     - -1,280.0
     - +7.8
     - 0 violations
   * - trim round 6 (``6_eco``)
     - -111.3
     - -1,404.9
     - +7.8
     - 0 violations
   * - trim round 7 (``6_eco``)
     - -107.0
     - -1,304.4
     - +7.8
     - 0 violations; the eighth round was stopped in its setup session

The balance session moved 133 of 169 branches, added 8 delay buffers and took the
write-buffer SRAM gates ``u_north_gate.u_icg_4`` and ``u_south_gate.u_icg_4`` to ICGx5
(327.2 and 334.7 ps of output slew). The setup session inserted 333 buffers for slew and
resized 1,527 instances, the hold session inserted 1,089 hold buffers, and the first trim
round 418 buffers for slew, 138 for setup and 392 for hold at FF.

Tree
----

The tune session read the top's flops and SRAM clock pins on the balanced database::

    eco_tune: 11163 sinks under 3061 clock cells, 13 above the lane pins kept
    eco_tune: start 488.0 to 592.9 ps, skew 104.9 ps
    eco_tune: 40 swaps, 503.0 to 581.7 ps, skew 78.7 ps (from 488.0 to 592.9 ps, 104.9 ps)

27 swaps took LVT buffers to SLVT on the late side and 13 took LVT buffers to RVT on the
early side. On the hold session's database, after every signal net was routed again
around the kept clock wires, the same sinks read 499.2 to 582.0 ps (skew 82.8 ps; a probe
with the tune's reading and no swap). Both ends sit under one leaf net,
``clknet_2_3__leaf__39157__1_net``: its driver ``clkbuf_2_3__f__39157__1_net`` stands at
x 391.5 um, west of the queue register-file column at x 394 to 400 um, and twelve of its
fourteen ``u_config.decoder`` flops stand east of it, at x 405 to 413 um, where they read
545 to 582 ps late with 183 to 196 ps of slew at SS, against 528 ps at the one flop west
of the column. The first trim round split this net and
``clknet_2_2__leaf__39170__1_net`` (the twelfth pass's limit, the same pattern) for their
clock slew. After the third round the same probe read 496.7 to 579.9 ps (skew 83.2 ps):
the far half of the first net, now on ``clock_split_1``, holds the earliest sink
(``u_config.decoder[97]``), and the latest is ``u_config.decoder[1709]``. After the
seventh round it read 497.2 to 580.6 ps (skew 83.4 ps; earliest ``u_config.decoder[928]``
on ``clock_split_2``, latest ``g_queue[1].u_queue.head_entry[90]``).

The tune session, run once more on the seventh round's database in a scratch session of
the next commit's script (start and result given by name), took 400 swaps, its limit, and
read 515.8 to 569.8 ps (skew 54.0 ps), with setup at SS from -107.0 to -98.7 ps on its own
figures (no net changed); a probe of hold at FF on that database read +4.7 ps in func
(flow extraction), against +7.8 ps after the seventh round's route. The trim rounds' routes had moved the tree by as much as the
tune at the balance had won; from the commit after this record each trim round starts
with the tune.

Setup
-----

What the rounds leave at SS is at the lane pins, against the budgets that the views now
carry: at the start of the fourth round the worst paths were ``row_hdr[252]`` to
``u_lane3/in_hdr[12]`` (-138.6 ps on the round's estimates, -124.9 ps at the start of the
third), ``trk_wr_line[21]`` and ``trk_wr_line[3]`` into all four lanes (-74.7 to -44.8 ps)
and the scan inputs ``scan_in[0]``, ``[4]`` and ``[6]`` into ``u_lane0`` and ``u_lane1``
(-70.9 to -64.6 ps; the lane's constraints give its scan inputs the same 350 ps budget as
its data inputs, in func as well). ``u_lane3``'s ``in_hdr`` pins stand at x 290 um on the
lane row's north edge, about 250 um east of the header registers at the west edge. The
top's own worst paths run from the write window's targets into ``g_queue[2]``'s ``stored``
registers: ``u_window.target[82]`` to ``g_queue[2].u_queue.stored[3]`` at -53.4 ps at the
start of the third round, ``u_window.target[98]`` to the same register at -42.6 ps on the
fourth round's estimates.

Faults met
----------

* **Split names.** The second trim round stopped at once (``Error: eco.tcl, 298 invalid
  command name "NULL"``): its clock leaf split named its buffer ``clock_split_1``, which
  the first round had taken, and got no instance. A split now takes the next free name
  (commit ``eeccb71``); the rounds went on from the second with it.
* **Routes left with violations.** The first trim round's own route session left 269
  violations after routing every signal net again (87 cut spacing, 73 shorts, 59 end-of-line
  keep-outs, 36 metal spacing, 10 end-of-line spacing, 4 rechecks), 53 of them against the
  rails, most of them at x 320 to 400 um and y 80 to 160 um, among the write window's
  read multiplexers (``OA222x2`` cells of ``u_window``) and the nets of the repair's buffers
  there. Later rounds route incrementally over them; whether they clear is read at the end
  of the rounds.
