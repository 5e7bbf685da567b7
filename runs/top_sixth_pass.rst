Top sixth pass: LVT tree balanced in whole buffer steps, hold repair that guards setup, second hold round
===========================================================================================================

The fifth pass (``runs/top_fifth_pass.rst``) was void, because the restitch of the scan
chains broke the ``scan_out`` ports. The sixth pass runs the whole top flow again from the
floorplan with that fix, on the rebuilt lane's views, on ten threads (detailed routing on
fourteen). Floorplan and placement ran from commit ``db57485`` and gave the same
databases as the fifth pass (same sizes, same figures); the clock stage and everything
after it ran from ``0040c60``, the ECO stage with the hold guard of ``adeaa80``.

Changes
-------

* **Tree buffers and balancing step.** The clock stage of the fifth pass's fixes, run in a
  build of its own, read its branches' leaves at 513.5 to 644.9 ps against the 550 ps
  target (median 577.4 ps): 100 of the 145 branches were later than 562 ps at their
  shortest chain, so the balancing could only hold the early ones back. Its loop did not
  settle either: one delay buffer adds about 32 ps at SS (the lane trunk read 286.3,
  318.0 and 381.3 ps with four, five and seven buffers), while the loop took a buffer as
  20 ps with a tolerance of 12 ps, so a chain 12 to 16 ps off moved past its target and
  back, and 20 to 27 branches changed in every round. The trunks, branch repeaters and
  register trees now use LVT buffers (the delay buffers stay RVT), and the loop steps
  32 ps with a tolerance of 16 ps. A scratch run of the clock stage on the same placement
  read the branches at 495.6 to 581.1 ps (median 549.8 ps) and settled in eight rounds.
* **Hold repair against setup.** The hold sessions have FF alone, so the resizer's guard
  against setup misses saw FF delays. On the clock stage, setup at SS read -77.6 ps after
  the SS session and -145.1 ps after the FF hold session, through three hold buffers at
  ``head_valid[3]``. Late data cell delays are now scaled while hold is repaired, and the
  repair keeps 30 ps of the scaled setup slack on every path it delays
  (``flow/tresco_hdm/corner_timing.tcl``). The scale was set from the clock stage's
  ``4_clock_setup`` at FF: 1.8 read a worst setup slack of -2.1 ps, 2.0 read -87.1 ps
  and 2.2 read -172.0 ps, where SS read -77.6 ps. With 1.8 and no margin, the scratch
  clock stage read -156.0 ps at SS after hold; with 2.0 and the margin, the flow's clock
  stage read -80.8 ps after hold, the figure it had before (placement estimates,
  ``report_checks`` at SS in a session of its own).
* **Second hold round.** The ECO's hold session ended at +10.0 ps at FF in the fifth pass
  and read -28.8 ps after its route, at port registers. A third ECO session now repairs
  hold at FF again on the extraction of that route and routes the nets it changes.

Stages
------

.. list-table:: sixth pass, flow figures (ps; one corner a session where marked)
   :header-rows: 1
   :widths: 30 16 16 38

   * - stage
     - setup WNS
     - hold WNS
     - note
   * - tree, SS session (``4_clock_setup``)
     - -80.8
     - -
     - 383 register copies merged back (204 with the RVT tree), TNS -24,385.9 ps
   * - tree, FF session (``4_clock``)
     - -80.8 (SS alone, read afterwards)
     - +4.9
     - 2,919 hold buffers; ``signoff --only equiv`` passes (6 of 6)
   * - global route
     - -278.3
     - -103.1
     - 0 overflow
   * - global route, repaired
     - -247.6
     - -103.8
     -
   * - detailed route (``5_route``)
     - -274.7
     - -101.2
     - 0 violations; TNS -137,856.6 ps
   * - ECO, SS session
     - -216.0 before, +5.0 after
     - -
     - 59 copies merged back, 2,664 nets changed
   * - ECO, FF session
     - -
     - -46.4 before, +10.0 after
     - 1,423 hold buffers (353 in shift, 1,070 in func), 5,145 nets changed, so every
       signal net but the unchanged clock nets was routed again
   * - ECO, second FF session (``6_eco``)
     - -
     - -2.2 before, +10.0 after; -7.3 after its route
     - 402 nets changed; the incremental route stopped on DRT-1231 at
       ``u_write_buffer.u_south.line_data[74]/SE``, so every signal net but the unchanged
       clock nets was routed again (0 violations); 25 minutes for a round that left hold
       5.1 ps worse
   * - final (``6_final``, both corners in one session)
     - -523.8
     - -105.7
     - the setup figure is a real path (below); the hold figure mixes the corners

By the databases' times, the clock stage took 6.5 minutes (three sessions), routing 57,
the ECO about 100 (setup 7, hold 49, second hold 41, the latter two mostly detailed
routing) and the final stage with the GDS 5.

Sign-off
--------

One full run, ``make signoff-top SIGNOFF_JOBS=14`` on ``6_final`` (7,028 s). Verdict:
**SIGNOFF FAIL**, 23 checks passed; failed: rtl, crossings, record; open: ir, slack,
clocks, electrical; not applicable: frozen, antenna, rebuilt, faults. DRC (0 violations),
LVS, equivalence with the synthesised netlist and every gate-level test pass, and the
power check's workload runs again (104.3 mW).

.. code-block:: text

   FAIL  crossings    4 of 7 items passed
           fail reset/core_rst_n: core_rst_n to u_core_reset.meta: stage 1 of 2 must feed one flip-flop
                of its own clock and nothing else, and feeds core_rst_sync_n, enable_copy10_r18, ... and 27 more
   FAIL  rtl          5 of 6 items passed
           fail registers: 36 of 11302 registers' next states differ from the RTL: head_entry[179], ...
           note: 1 registers of the final netlist have no partner: enable_copy8_r1
   OPEN  slack        34 of 42 items passed
           fail setup/func/SS: -0.5238 ns, u_write_buffer.u_north.read_pending$_SDFF_PN0_/QN to
                u_north_gate.u_icg_4/ENA; 357 of 26800 endpoints miss, by 38.41 ns in all
           fail setup/func/TT: -0.053556 ns, same path; 1 of 26800 endpoints
           fail hold/func/SS: -0.010796 ns, link_line_data[949] to line_data[949]$_DFF_P_/D; 1 endpoint
           fail hold/func/FF: -0.007942 ns, the same; 6 endpoints miss, by 0.0221 ns in all
   OPEN  electrical   1 of 13 items passed
           fail slew/func/SS: 367 pins over; worst enable_copy33_c14/A 1.812 ns (at most 0.32)
           fail capacitance/func/SS: 4 pins over; worst u_write_buffer.u_north.read_pending$_SDFF_PN0_/QN 89.58 fF
   OPEN  clocks       11 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.061519 ns (at most 0.05); 175 of 2631 port registers over
           fail slew/func/TT: 173.16 ps (at most 60), lane_entry[1]$_SDFF_PN0_/CLK; 44 of 11252 pins over
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.9377 % (at most 2.5), 20.6 mV at clock_branch42_0 (222.588, 83.97)
           fail drop/VSS: 3.2996 % (at most 2.5), 23.1 mV at place32534 (223.506, 83.7)
   FAIL  record       12 of 19 items passed
           fail setup_slack_ns: -0.5238, recorded as -0.11509 (within 0.02)

The record check compares the run with ``runs/signoff.csv``, which still holds the third
pass's figures: the run was made without ``--record``, and the make targets now pass it.
The worst paths of each mode and corner are in
``runs/reports/tresco_hdm_sixth_pass_worst_paths.txt`` and the routed layout in
``runs/pictures/tresco_hdm_routed_sixth_pass.png``.

.. list-table:: against the last full run
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - third pass
     - sixth pass
   * - setup at SS
     - -115.1 ps, 563 endpoints
     - -523.8 ps, 357 endpoints (merged copies' nets; next worst paths the same nets)
   * - hold (SS, TT, FF)
     - -56.4, -66.5, -71.3 ps, 758 endpoints at FF
     - -10.8, -7.5, -7.9 ps, 6 endpoints at FF
   * - slew at SS
     - 24 pins over, worst 403.8 ps
     - 367 pins over, worst 1.812 ns (merged copies' nets)
   * - port register skew at SS
     - 85.8 ps, 718 port registers over 50 ps
     - 61.5 ps, 175 of 2,631 over
   * - register clock slew at TT
     - 175.8 ps on 8 pins
     - 173.2 ps on 44 pins (``lane_entry[1]/CLK``)
   * - IR drop
     - 3.49% VDD, 3.20% VSS
     - 2.94% VDD, 3.30% VSS (nine bump columns)
   * - tree, every flop and SRAM pin, flat
     - 485.7 to 705.0 ps, skew 219.3 ps
     - 469.9 to 669.8 ps, skew 199.9 ps
   * - gate enables, flat at SS
     - -115.1 ps, 339 of 1,354 negative
     - -523.8 ps, 75 of 2,603 negative
   * - scan flush
     - 30 chains, 0 failed
     - 30 chains, 0 failed; 303 copies off the chains

Own checks
----------

``make signoff-checks`` on this run's netlists and parasitics: floorplan (placed top: the
eight chains of 1,201 flops, as in the fourth pass), reset simulation (0 of 16 unknown),
gated share 96.9% of 28,876 flops, SLVT 3.9% of 141,608 cells, the lane's own tree
(61.1 ps skew) and the flat skew in each lane (75.3 to 75.9 ps) and shift timing pass;
the top tree, lane pin spread, flat func timing, lane port budgets at SS, gate enables and
the copies off the scan chains fail, with the figures above.

Tree on sign-off's parasitics
-----------------------------

``make clock-report`` on sign-off's netlist and parasitics of this pass:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - fifth pass (void)
     - sixth pass
   * - insertion over every flop and SRAM pin, flat
     - 457.2 to 736.1 ps
     - 469.9 to 669.8 ps
   * - skew across the block (limit 100 ps)
     - 278.9 ps
     - 199.9 ps
   * - skew in each lane (limit 80 ps)
     - 76.6 to 77.0 ps
     - 75.3 to 75.9 ps
   * - lane clock pins (limit 25 ps apart)
     - 13.1 ps
     - 29.0 ps (306.9 to 335.9 ps)

The tree read 472.0 to 591.4 ps (skew 119.5 ps) on placement estimates and 457.1 to
657.9 ps (skew 200.8 ps) on the route stage's extraction. Routing moved the register
arrivals by +28.8 ps on average, with a standard deviation of 21.5 ps (-51.8 to
+106.9 ps), and the branch chains' buffers by -23.8 to +84.4 ps: the branch nets ran
14.0 mm on M4, 16.3 mm on M5 and 4.3 mm on M6, where the estimate takes every clock wire
on M5. The latest leaves are again the config decoder registers behind nested gates
(``u_config.decoder[1255]``). A tree balanced on placement estimates therefore loses
about 80 ps of skew in routing, which only a balance on the routed database can win
back.

Faults found
------------

* **Copies of synchronizer stages.** Sign-off's crossings check failed: ``u_core_reset.meta``
  fed ``core_rst_sync_n`` and 29 enable copies of it, and ``u_config.u_req_sync.meta`` fed
  a copy of its last stage (``enable_copy8_r0``), so ``core_rst_n`` reached copies with no
  crossing entry. The clock stage meant to leave synchronizer stages shared, but looked
  only at the driver of the scan mux's functional input, which is the inverter after the
  first stage's ``QN``. It now follows the mux, inverters and buffers back to a register
  named as a first stage. A scratch clock stage with the fix (684 copied cells in 38
  enable copies, was 719) passed ``--only crossings,equiv`` (7 of 7, 6 of 6).
* **Copies of state flops.** Sign-off's rtl check failed: 36 of 11,302 registers differ
  from the RTL (``head_entry[179]``, ``u_config.addr[3]`` and more), with
  ``enable_copy8_r1`` having no partner. On the scratch clock stage with the synchronizer
  fix, the copy without a partner is ``enable_copy8_r0``, a copy of
  ``u_config.state[3]``, a flop of a state machine that synthesis recodes (three bits in
  the RTL, six one-hot flops in the netlist), so no RTL register matches it. State flops
  are now read from the original. On a scratch clock stage with both fixes, ``--only rtl``
  matched every register but failed its random runs: 432 differences in 64 runs of 20,000
  cycles, all at the lane inputs that lane copies drive (``u_lane3/dec_wr_data[0]`` and
  on) and all in cycle 0. A lane copy of a register without reset takes the original's
  value at the first edge (the original's hold loop feeds both), so the difference lies in
  the start state of the copies, which the runs do not appear to take from their
  originals; sign-off's help says power-up state is not judged. This is open and listed
  in ``signoff/pending``; whether it is the tool's is not settled.
* **Merged copies at the ECO.** The worst setup path (-523.8 ps at SS) and most of the
  367 slew and 4 capacitance misses are nets of copies merged back at the ECO:
  ``u_write_buffer.u_north.read_pending`` drives three enable cones across the die at
  89.6 fF and 1,455 ps of slew. A net whose pins change loses its extracted parasitics, so
  the electrical repair in the same session saw only its pin loads. A trial that gave
  the 52 merged nets their pins' half perimeter of wire while repaired raised the
  repair's slew misses from 280 to 285 only, so the ECO no longer merges: copies are
  merged back in the tree's repair session, on placement estimates, and a copy that
  misses later is left to the timing repair.
* **Second hold round.** Its incremental route stopped on DRT-1231 and fell back to a
  route of every signal net, which took 25 minutes and left hold at FF 5.1 ps worse than
  before the round (-7.3 ps against -2.2 ps on the flow's extraction). Sign-off read
  hold at -7.9 ps at FF on six endpoints (the worst the input port register
  ``line_data[949]``, then ``u_config.decoder[407]`` at -6.2 ps and ``u_window.entry[832]``
  at -5.4 ps), and at -7.5 ps at TT and -10.8 ps at SS on ``line_data[949]`` alone.

Next
----

* Run the top again from the clock stage with the fixes above (crossings, rtl and the ECO
  without merges), with ``--record``.
* A balance of the branch chains on the routed database: measure each chain's leaves on
  the route's extraction, move delay buffers at the chains' ends, and route the changed
  clock nets, since routing moved them by -23.8 to +84.4 ps; lane clock pins, 29.0 ps
  apart after routing, the same way.
* The lead buffers of the branches still stand together under the H centre, the worst
  point of the IR drop (2.94% ``VDD``, 3.30% ``VSS``).
* The second hold round's route: an incremental route that survives DRT-1231, or no
  second round, since a route of every net undid its gain.
* The rtl random runs' start state for copies of registers without reset.
