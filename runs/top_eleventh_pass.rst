Top eleventh pass: trim rounds four to eight and a last slew repeater
=====================================================================

The eleventh pass continues the tenth pass's ECO (``runs/top_tenth_pass.rst``): its
fourth trim round (the scratch round of the tenth pass, already in make), four more rounds
whose setup repair keeps a margin of 15 ps instead of 5, and a last session that puts a
repeater on the one net whose far loads the trim sessions' repair left at the slew limit.
Clock stage, routing and the balance, setup and hold sessions are the tenth pass's. The
rounds ran in a scratch build with the scripts of commit ``e646072`` (make's commands, by
hand, resumed with ``TRIM_FIRST_ROUND``, ten threads and fourteen for detailed routing);
their database was then taken into the project's build after ``make
build/tresco_hdm/eco.stamp`` had taken the scripts into the stamp, and ``make final-top``
ran the final stage. Sign-off is one full run, ``make signoff-top SIGNOFF_JOBS=12``
(``--record``).

Changes
-------

* **Setup margin of 15 ps from the fifth round on** (``flow/tresco_hdm/eco.tcl``,
  ``TRIM_SETUP_MARGIN``, set by ``flow/tresco_hdm/trim_rounds.sh``; ``TRIM_ROUNDS`` is now
  8). The fourth round repaired to 5 ps (+5.3 ps on its estimates) and its route left
  -15.4 ps at ``u_lane0/trk_wr_alloc``, 20.7 ps below what its repair had read. Rounds one to
  four keep their margin of 5 ps, so make repeats them as they ran.
* **A repeater at the slew limit** (``flow/tresco_hdm/eco_slew.tcl``, the last step of
  ``6_eco``). ``net22059`` (``place22059``, a BUFx6f_ASAP7_75t_L driving 33.2 fF) reached
  ``_47751_/A2`` and ``place22058/A`` at 321 ps at SS in the flow's extraction after rounds
  six to eight (337.1 ps in the tenth pass's sign-off), with 104 ps of wire delay to them,
  and each trim session's ``repair_design`` found the pins and inserted nothing. The session
  reads the last round's extraction at SS, finds every standard-cell input within 20 ps of
  the kit's 320 ps limit with the test controls free, puts one BUFx6f_ASAP7_75t_R half way
  from the driver to the centre of those loads, routes the two nets incrementally and
  extracts again; with no such pin it changes nothing.

Stages
------

.. list-table:: eleventh pass, trim rounds (flow extraction; SS and FF one corner a session)
   :header-rows: 1
   :widths: 16 28 28 28

   * - round
     - trim_ss (SS)
     - trim_ff (FF)
     - route
   * - 4 (tenth pass's scratch round)
     - starts at setup -15.2 ps, 2 slew misses; 2 buffers, 1 resized, 1 cloned, 1 hold
       buffer; 11 nets changed; +5.3 ps on its estimates
     - (tenth pass's record)
     - clean; setup -15.4 ps at SS after it
   * - 5 (margin 15 ps)
     - starts at setup -15.4 ps, no slew miss, hold +9.1 ps at FF; 1 buffer for slew, 1 for
       setup, 85 resized (59 Vt swaps), 1 hold buffer; 200 nets changed; -47.3 ps on its
       estimates, which double the wire resistance of every changed net
     - hold -12.8 ps before; 2 hold buffers; 203 nets changed
     - incremental, clean; setup -5.9 ps at SS, 2 slew misses, hold +10.0 ps at FF
   * - 6
     - 3 buffers for slew, 11 resized (10 Vt swaps), 1 hold buffer; 42 nets changed;
       +15.3 ps on its estimates
     - hold -13.2 ps before; 2 hold buffers; 47 nets changed
     - clean; setup +7.3 ps, hold -2.0 ps (func) and -4.9 ps (shift) at SS on
       ``line_data[132]``, hold +4.7 ps at FF, the same 2 slew pins at 321 ps
   * - 7
     - 1 hold buffer at SS, 1 pin swap; 4 nets changed
     - hold -14.5 ps before; 1 hold buffer; 7 nets changed
     - clean; setup -0.1 ps, 2 slew misses, hold +10.0 ps at FF
   * - 8
     - 1 pin swap; 2 nets changed; +15.3 ps on its estimates
     - hold +10.0 ps; 2 nets changed
     - clean
   * - repeater
     - ``eco_slew_045499`` on ``net22059`` at 393.09 / 134.32 um, driving ``_47751_/A2``
       and ``place22058/A``
     -
     - incremental, clean; setup +7.3 ps at SS

After the repeater, in the flow's extraction (one corner a session, both modes): setup
+7.3 ps at SS, hold +13.8 ps (func) and +10.8 ps (shift) at SS, +15.4 and +15.0 ps at TT,
+10.0 ps at FF in both; no pin over the slew limit at SS or FF. By the logs the rounds took
25, 16, 19 and 18 minutes and the repeater 14 (round 8 ran twice: its first hold session was
killed for memory, with three routing sessions on the machine, and rerun from the same
start, which gave the same trim_ss result); the final stage 17 minutes (226 via stacks, 625
nets routed again, no violation left).

The lane, rebuilt from the same commit
--------------------------------------

The lane's build in the project dates from before two commits that changed
``flow/lib/scan.tcl`` (chains with scan-muxed flops, chains that end at a port's buffer), so
make from this commit reruns the lane from its floorplan. In a scratch build that rerun
gave the same ``6_final.def``, ``6_final.spef``, ``6_final.gds`` and synthesized netlist, byte
for byte, and the same LEF and Liberty views; only the first line of
``scan_chains.txt`` differs (the writer's name for itself). The lane signed off in
``runs/lane_tree_rebuild.rst`` is therefore the lane that this commit builds.

Sign-off
--------

One full run, ``make signoff-top SIGNOFF_JOBS=12`` on ``6_final`` (6,854 s; 14:57 to
16:51 by the machine's clock). Verdict: **SIGNOFF OPEN**, 28 checks passed; open: rtl (the
tool row); not applicable: frozen, antenna, rebuilt, faults, record. Every check that the
tenth pass failed now passes: slack (42 of 42 items), electrical (13 of 13); DRC, LVS,
crossings, equivalence, every gate-level test, clocks, the IR drop, power and the goals
pass as before.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
           note: paths that touch fakeram7_64x21, fakeram7_64x256, fakeregfile_32x46 are
                 estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: hdm_lane
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   OPEN  rtl          6 of 7 items passed
           fail random: 144 differences from the RTL in 64 random runs of 20000 cycles:
                u_lane3/dec_wr_data[0] in cycle 0, ... and 139 more [open: tool: ...]
           note: not a full proof: 13 of 39982 compare points rest on 20000 random cycles
   figures: ... power_mw=105.92 period_ns=1 setup_slack_ns=0.006633 hold_slack_ns=0.009782 ...
   SIGNOFF OPEN tresco_hdm (not signed off): 28 passed; open: rtl; not applicable: frozen,
           antenna, rebuilt, faults, record

Setup is +6.6 ps at SS (``u_write_buffer.u_north.line_data[237]`` to ``poison_events[1]``),
hold +9.8 ps at FF (``u_config.decoder[1957]`` to ``u_config.decoder[897]``) and +13.5 ps at
SS on the port register that the tenth pass missed (``link_line_data[133]`` to
``line_data[133]``), within 3 ps of the flow's own figures above. The slack figures that
touch the SRAM stand-ins are estimates. The IR figures, from the run's voltage maps, are
1.90% on VDD (13.3 mV at ``clock_free_tap12``, 402.84 / 97.47 um) and 2.40% on VSS (16.8 mV
at ``clock_branch58_3``, 402.84 / 79.92 um), both estimates with the memory stand-ins at the
specification's power. Register clock slew is 52.2 ps at TT and the port register skew
43.4 ps at most (FF). ``runs/signoff.csv`` holds this run's figures, the worst paths of
each mode and corner are in ``runs/reports/tresco_hdm_worst_paths.txt`` and the routed
layout in ``runs/pictures/tresco_hdm_routed_eleventh_pass.png``. The lane's worst-path file
(``runs/reports/hdm_lane_worst_paths.txt``) was last written before the lane's tree was
rebuilt; it is written again here from the lane's sign-off run (setup +21.4 ps at SS, hold
+11.2 ps at FF), the figures that the README already gave.

The rtl check is still open as a tool row: the same 144 differences from cycle 0 on lane
inputs whose registers it proves equal, with 13 points undecided, as in the tenth pass.
The top is therefore not signed off, though no check of its own design fails.

.. list-table:: against the last full run
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - tenth pass
     - eleventh pass
   * - verdict
     - SIGNOFF FAIL, 26 passed (electrical failed; slack, rtl open)
     - SIGNOFF OPEN, 28 passed (rtl open, a tool row)
   * - setup at SS
     - -15.2 ps, 2 endpoints, 0.029 ns
     - +6.6 ps
   * - hold (SS, TT, FF)
     - -10.4, -3.6, -0.2 ps (one port register)
     - +13.5, +15.4, +9.8 ps
   * - slew at SS
     - 2 pins over, 337.1 ps
     - none over
   * - register clock slew at TT
     - 51.0 ps
     - 52.2 ps
   * - port register skew
     - 43.4 ps at most
     - 43.4 ps at most
   * - IR drop (estimates)
     - 1.90% VDD, 2.41% VSS
     - 1.90% VDD, 2.40% VSS
   * - power (estimate)
     - 105.9 mW
     - 105.9 mW
   * - cell area
     - 11,219 um2
     - 11,223 um2
   * - tree, every flop and SRAM pin, flat
     - 467.2 to 592.0 ps, skew 124.8 ps (the top alone 467.2 to 588.1, 120.9)
     - 467.2 to 592.0 ps, skew 124.8 ps (the top alone 467.2 to 587.6, 120.4)
   * - flat setup at SS (func)
     - -88.5 ps
     - -70.2 ps (``u_snoop.taken_valid`` to ``u_lane0/s1_bi_conflict``)
   * - flat hold at FF (func, shift)
     - -0.9, -4.5 ps
     - +9.8, +9.8 ps
   * - lane ports at SS outside their budgets
     - 150 of 1,336, worst -264.0 ps
     - 146 of 1,336, worst -265.2 ps (``u_lane3/in_hdr[14]``)
   * - gate enables, flat at SS
     - -56.5 ps, 123 of 2,617 negative
     - -36.6 ps, 44 of 2,617 negative, all in the lanes
   * - rtl's random differences
     - 144 (13 points undecided)
     - 144 (13 points undecided)

Own checks
----------

``make signoff-checks`` on this run's netlists and parasitics: reset simulation (0 of 16
unknown), gated share 96.8% of 28,866 flops, SLVT 5.6% of 142,296 cells (the top's own
7.2%), the lane's own tree (61.1 ps skew), the flat skew in each lane (75.3 to 75.6 ps),
the lane clock pin spread (17.1 ps), every chain's flush (5 lane and 30 top chains), flat
hold at FF (**+9.8 ps** in func and in shift, against -0.9 and -4.5 ps), the lane ports at
FF (+26.8 ps), shift setup flat (+636.6 ps at SS) and the register copy check pass. The top
tree (467.2 to 587.6 ps, skew 120.4 ps), the block (467.2 to 592.0 ps, skew 124.8 ps),
flat func setup at SS (-70.2 ps, TNS -1,062.0 ps, against -88.5 ps), lane port budgets at
SS (146 of 1,336 outside, worst -265.2 ps at ``u_lane3/in_hdr[14]``), gate enables (-36.6
ps, 44 of 2,617 negative, against -56.5 ps and 123), the copies off the scan chains (319)
and the placed top's chains of 1,201 fail.

The flat setup and gate-enable misses come from the lane inputs' slew, which the lane's
views do not limit: ``runs/lane_input_slew_trial.rst`` records the cause and a scratch
trial of the fix (gate enables +18.1 ps, flat setup -9.2 ps).

Hand-off
--------

``make handoff-top`` rebuilt the top's views from this run, one corner a session, and
``make latency-table`` wrote ``doc/clock_latency.rst`` from it: leaves 467.2 to 592.0 ps at
SS and 273.5 to 370.9 ps at FF; lane clock pins 311.9 to 319.4 ps at SS; up to 87.9 ps
between the earliest and latest leaf under one tap (``u_core_gate.u_icg_30``). ``make
handoff-check`` passes: all 30 views present, 2,755 pins on the edges, every port but the
16 constant ones with an arc, worst port setup +129.8 ps at SS (``link_ready``) and hold
+21.7 ps at FF (``reg_wdata[17]``); mean ``core_clk`` arrival 511.9, 385.8 and 315.8 ps at
SS, TT and FF.

Open after this pass
--------------------

The top's sign-off is open on the rtl tool row alone. The project's own checks still miss
on the tree's skew (120.4 ps in the top, 124.8 ps across the block) and its early SRAM pin
(467.2 ps), on flat setup and the gate enables (both from the lane inputs' slew; the fix is
in ``flow/hdm_lane/views.tcl`` from the next commit and needs a pass from the clock stage),
on the lane port budgets of ``in_hdr`` and the other late ports, on the 319 copies off the
chains and on the chains of 1,201. Each stands in ``signoff/pending`` with its figure.

A pass with the slew limit in the lane's views was started in a scratch build from this
commit and the new views: its clock stage ran (setup -74.7 ps at SS and hold +5.0 ps at FF,
as in this pass's clock stage; 753 nets repaired for slew against 388), its route finished
with no violation in 65 minutes, and its ECO was under way (balance session: setup -174.3
ps at SS on the stage's estimates, against -162.8 ps in this pass) when this record was
written; nothing of it is claimed here.
