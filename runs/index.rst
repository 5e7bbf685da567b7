Runs
====

One row a run that reached a stage. Setup is at SS (0.63 V, 100 C) and hold at FF, both
with 5% OCV and the specification's uncertainty, scan flops and clock gates in. Slack
before a clock tree is against ideal clocks. A dash means the stage does not give the
figure. The records below the table explain the runs that decided something.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 8 8 8 10 6 22

   * - level
     - run and stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - area
     - DRC
     - note
   * - ``hdm_lane``
     - first synthesis, 16 decoders
     - -
     - -
     - -
     - -
     - 1,761 um2
     - -
     - 10,244 cells, 3,558 flops
   * - ``hdm_lane``
     - synthesis, 24 decoders
     - -
     - -
     - -
     - -
     - 2,173 um2
     - -
     - 12,245 cells, 4,406 flops, SLVT 10.0%
   * - ``hdm_lane``
     - placement (``3_place``)
     - +25.8
     - 0
     - +8.1
     - -
     - 58.6%
     - -
     - die 46.33 x 102.06 um, 5 chains of at most 882 flops
   * - ``hdm_lane``
     - first tree (``4_clock``)
     - +2.0
     - 0
     - +10.1
     - -
     - 62%
     - -
     - insertion 218 to 339 ps, over the 150 to 200 ps budget
   * - ``hdm_lane``
     - trial route, M6 pins
     - -
     - -
     - -
     - -
     - -
     - -
     - DRT-0255 at once: pins unreachable (review D10)
   * - ``hdm_lane``
     - trial route, M5 pins
     - +8.6 (global route)
     - 0
     - -23.1
     - 0
     - -
     - 10
     - stopped after 83 min, older netlist
   * - ``hdm_lane``
     - own tree, route, sign-off (``--record``)
     - +26.8
     - 0
     - +0.3
     - 0
     - 65.7%
     - 0
     - insertion 186.6 to 297.3 ps, skew 110.8 ps; 5 slew misses
   * - ``tresco_hdm``
     - first synthesis
     - -
     - -
     - -
     - -
     - 6,387 um2 own cells
     - -
     - 45,262 cells, 10,915 flops, SLVT 6.9%
   * - ``tresco_hdm``
     - first floorplan, placement
     - +17.5
     - 0
     - -44.0
     - 100,847
     - 397.87 x 250.56 um
     - -
     - global route did not converge
   * - ``tresco_hdm``
     - channels derived, placement
     - +17.1
     - 0
     - -7.5
     - 0
     - 441.07 x 276.48 um
     - -
     - 35.8% of the core, lanes from placed-lane views
   * - ``tresco_hdm``
     - placement by make, scan stitched
     - -14.1
     - -21.6
     - -7.6
     - -
     - 36%
     - -
     - 10 top chains, early sign-off PARTIAL with no failed check
   * - ``tresco_hdm``
     - stock tree trial
     - -831.5
     - -115,672
     - -764.0
     - -
     - -
     - -
     - insertion 643 to 1,212 ps, gate enable -809 ps
   * - ``tresco_hdm``
     - port registers pinned, placement
     - +14.1
     - 0
     - -1.9
     - -
     - 36%
     - -
     - ideal clocks
   * - ``tresco_hdm``
     - own trunk and H branch (``4_clock``)
     - -31.9
     - -537.6
     - -109.6
     - -
     - -
     - -
     - leaves 528 to 692 ps, skew 182.6 ps
   * - ``tresco_hdm``
     - detailed route (database lost)
     - -277.3
     - -122,184
     - -58.0
     - 0
     - -
     - 0
     - no GDS; clock nets partly unannotated
   * - ``hdm_lane``
     - ECO round and sign-off (``6_eco``, ``6_final``)
     - +26.8
     - 0
     - +3.3
     - -
     - 2,886 um2
     - 0
     - SIGNOFF PASS, 26 checks; figures from sign-off
   * - ``tresco_hdm``
     - placement by make on the routed lane
     - +18.5
     - 0
     - +0.1
     - -
     - 35.9%
     - -
     - ideal clocks
   * - ``tresco_hdm``
     - tree at SS alone (``4_clock``)
     - -43.9
     - -2,861
     - -128.1
     - -
     - -
     - -
     - branch leaf means 531 to 680 ps, estimates
   * - ``tresco_hdm``
     - final layout and GDS (``6_final``)
     - -155.8
     - -62,127
     - -106.6
     - 0
     - -
     - 0
     - flow extraction; flat -152.0 / -84.9 ps
   * - ``tresco_hdm``
     - second pass, first full sign-off run
     - -152.0
     - -39,640
     - -84.9 (FF), -180.5 (SS)
     - 0
     - 10,529 um2
     - fail
     - SIGNOFF FAIL, 21 pass; DRC on the grid's stacked vias, IR 15.9%; ``runs/top_third_pass.rst``
   * - ``tresco_hdm``
     - third pass, full sign-off run
     - -115.1
     - -14,410
     - -71.3 (FF), -56.4 (SS)
     - 0
     - 10,488 um2
     - pass
     - SIGNOFF FAIL, 24 pass; open: IR 3.49%, slack, clocks, electrical; ``runs/top_third_pass.rst``
   * - ``hdm_lane``
     - tree rebuilt, ECO round at 25 ps, full sign-off (own build)
     - +21.4
     - 0
     - +11.2
     - 0
     - 3,139 um2
     - pass
     - SIGNOFF PASS, 26 checks; skew 61.1 ps; ``runs/lane_tree_rebuild.rst``
   * - ``tresco_hdm``
     - fourth pass, detailed route (``5_route``)
     - -255.9
     - -36,691
     - -99.4
     - 0
     - -
     - 0
     - flow extraction, both corners; misses at register copies; ``runs/top_fourth_pass.rst``
   * - ``tresco_hdm``
     - fifth pass, layout groups of sign-off (void: netlist fails equivalence)
     - -372.6
     - -54,410
     - -28.4 (FF), -30.4 (SS)
     - 0
     - -
     - not run
     - equiv and gatesim fail (scan-out ports moved by the restitch); 634 slew misses; ``runs/top_fifth_pass.rst``
   * - ``tresco_hdm``
     - sixth pass, full sign-off run
     - -523.8
     - -38,410
     - -7.9 (FF), -10.8 (SS)
     - 0
     - 11,049 um2
     - 0
     - SIGNOFF FAIL, 23 checks pass; rtl, crossings and record fail (register copies; no ``--record``); merged copies' nets unrepaired at the ECO; ``runs/top_sixth_pass.rst``
   * - ``tresco_hdm``
     - seventh pass, full sign-off run
     - -394.5
     - -30,880
     - -15.4 (FF), -6.5 (SS)
     - 0
     - 11,700 um2
     - 0
     - SIGNOFF FAIL, 24 checks pass (IR and crossings among them); ir and record fail on stale pending rows; hold buffers at a 25 ps margin miss setup at SS; ``runs/top_seventh_pass.rst``
   * - ``tresco_hdm``
     - eighth pass, full sign-off run
     - -116.7
     - -1,715
     - +1.8 (worst corner)
     - 0
     - 11,124 um2
     - 0
     - SIGNOFF OPEN, 25 checks pass, hold passes everywhere; open: slack (setup at SS), clocks (5 pins of clock slew), electrical (33 slew pins), rtl (tool row); ``runs/top_eighth_pass.rst``
   * - ``tresco_hdm``
     - eighth pass, scratch second trim round, ``signoff --only slack,clocks,electrical``
     - -79.8
     - -1,196
     - pass
     - -
     - -
     - 0 (router)
     - not a full run; ``runs/top_eighth_pass.rst``, After the run
   * - ``tresco_hdm``
     - ninth pass, full sign-off run
     - -51.0
     - -447
     - -8.1 at SS (+0.1 at FF)
     - 0
     - 11,140 um2
     - 0
     - SIGNOFF FAIL, 24 checks pass, clocks and electrical pass in full; failed or open: slack (setup at SS, hold at SS and TT on one port register), ir (VSS 2.69%), clocks and electrical on stale pending rows, rtl (tool row); ``runs/top_ninth_pass.rst``
   * - ``tresco_hdm``
     - ninth pass, scratch trim round with placement estimates (flow extraction)
     - -11.0
     - -11
     - +7.4
     - -
     - -
     - 0 (router)
     - not a sign-off run; ``runs/top_ninth_pass.rst``, Scratch trials
   * - ``tresco_hdm``
     - ninth pass, scratch three trim rounds from the hold session, estimates at the median factors (flow extraction)
     - -40.0
     - -430
     - -4.3
     - -
     - -
     - 0 (router)
     - not a sign-off run; ``runs/top_ninth_pass.rst``, Scratch trials
   * - ``tresco_hdm``
     - trim rounds of ``ca8a554`` from the ninth pass's hold session, round 1 (flow extraction)
     - -54.3
     - -
     - -0.2
     - -
     - -
     - 0 (router)
     - scratch build; round 2 stopped with the session; ``runs/top_ninth_pass.rst``, Scratch trials
   * - ``tresco_hdm``
     - tenth pass, full sign-off run
     - -15.2
     - -29
     - -10.4 at SS (-0.2 at FF)
     - 0
     - 11,219 um2
     - 0
     - SIGNOFF FAIL, 26 checks pass, ir, clocks, DRC and LVS among them; failed: electrical (two pins of one net over the slew limit); open: slack (setup at SS on 2 endpoints, hold on one port register), rtl (tool row); ``runs/top_tenth_pass.rst``
   * - ``tresco_hdm``
     - tenth pass, rail via stacks on the ninth pass's ECO database (scratch final stage)
     - -
     - -
     - -
     - -
     - -
     - FAIL, then pass
     - IR 2.69% to 2.41% VSS; the deck's V2.S.1 and V4.S.1 at VDD stacks beside supply vias, which are now left out; ``runs/top_tenth_pass.rst``, Scratch trials
   * - ``tresco_hdm``
     - tenth pass, scratch fourth trim round (flow extraction)
     - -15.4
     - -
     - +3.1 at SS (+6.3 at FF)
     - -
     - -
     - 0 (router)
     - not a sign-off run; no slew pin over; ``runs/top_tenth_pass.rst``, A fourth trim round
   * - ``tresco_hdm``
     - eleventh pass, trim rounds 5 to 8 and a slew repeater (flow extraction, scratch build)
     - +7.3
     - 0
     - +10.8 at SS (+10.0 at FF)
     - -
     - -
     - 0 (router)
     - setup margin 15 ps from round 5; no pin over the slew limit; ``runs/top_eleventh_pass.rst``
   * - ``tresco_hdm``
     - eleventh pass, full sign-off run
     - +6.6
     - 0
     - +9.8 at FF (+13.5 at SS)
     - 0
     - 11,223 um2
     - 0
     - SIGNOFF OPEN, 28 checks pass; open: rtl (tool row); own checks miss on tree skew, flat setup (-70.2 ps), gate enables (-36.6 ps), lane port budgets and chains; ``runs/top_eleventh_pass.rst``
   * - ``tresco_hdm``
     - lane views with an input slew limit, trim round 7 on the eleventh pass's sixth round (scratch build)
     - -3.6
     - -
     - +9.6 at FF
     - -
     - -
     - 0 (router)
     - not a sign-off run; 913 buffers on 453 lane input nets; flat setup -70.2 to -9.2 ps, gate enables +18.1 ps; ``runs/lane_input_slew_trial.rst``
   * - ``tresco_hdm``
     - twelfth pass, from the clock stage on the lane's slew-limited views; seven trim rounds (flow extraction)
     - +15.8
     - 0
     - +4.6 at FF
     - 0
     - -
     - 0 (router)
     - round 7 started clean; ``runs/top_twelfth_pass.rst``
   * - ``tresco_hdm``
     - twelfth pass, sign-off's timing groups alone (``--only``, no sign-off) and own checks
     - +15.9
     - 0
     - +4.6 at FF (+15.4 at SS)
     - -
     - -
     - -
     - slack, electrical, parasitics, corners pass, clocks fails (port register skew 61.0 ps at SS, 2 registers); own: flat setup -2.0 ps, gate enables pass (+30.1 ps), lane ports 101 outside, tree 422.9 to 566.5 ps (skew 143.6 ps, 33 tree cells taken to SLVT by the trims); ``runs/top_twelfth_pass.rst``
   * - ``tresco_hdm``
     - twelfth pass, full sign-off run (scratch checkout of the pass's commit)
     - +15.9
     - 0
     - +4.6 at FF (+15.4 at SS)
     - 0
     - 11,312 um2
     - 0
     - SIGNOFF FAIL, 26 checks pass; fails clocks (port register skew 61.0 ps at SS); open: rtl (tool row); IR 1.86% VDD, 2.42% VSS; ``runs/top_twelfth_pass.rst``
   * - ``tresco_hdm``
     - balance trials on the twelfth pass's route (scratch, one balance session each)
     - -
     - -
     - -
     - -
     - -
     - 0 (router)
     - top skew 105.6 ps as built; trials 113.8, 115.5, 90.2, 103.0 and 109.3 ps; not adopted; ``runs/top_tree_balance_trial.rst``
   * - ``tresco_hdm``
     - lane views with each input's budget, clock stage on the twelfth pass's placement (scratch build)
     - -100.5
     - -23,975
     - +5.0 at FF
     - -
     - -
     - -
     - estimates; the setup repair read -35.2 ps on 1 endpoint before legalization; 385 lane-pin endpoints short of their budgets after it, against 533 on the twelfth pass's tree; ``runs/lane_budget_views_trial.rst``
   * - ``tresco_hdm``
     - thirteenth pass, detailed route (``5_route``, scratch build, flow extraction)
     - -320.9
     - -216,906
     - -101.8
     - 0
     - -
     - 0
     - lane views with input budgets; 62 minutes; ``runs/lane_budget_views_trial.rst``, ``runs/top_thirteenth_pass.rst``
   * - ``tresco_hdm``
     - thirteenth pass, ECO to the third trim round (scratch build, flow extraction)
     - -117.7
     - -
     - +7.9 at FF
     - -
     - -
     - 0
     - tune 104.9 to 78.7 ps of top skew (40 swaps); 83.2 ps after round 3; the first round's route left 269 violations, the second cleared them; setup misses mostly at the lane pins' budgets; fourth round stopped with the session; ``runs/top_thirteenth_pass.rst``
   * - ``tresco_hdm``
     - thirteenth pass, trim rounds four to seven (scratch build, flow extraction); stopped in the eighth, superseded
     - -107.0
     - -1,304.4
     - +7.8 at FF
     - -
     - -
     - 0
     - top skew 83.4 ps after round 7; the tune run once more on that database: 400 swaps, 54.0 ps, setup -98.7 ps; no final database or sign-off run; ``runs/top_thirteenth_pass.rst``
   * - ``tresco_hdm``
     - tree tuned by threshold-voltage swaps on the twelfth pass's balanced database (scratch, one session)
     - -174.3
     - -87,615
     - -
     - -
     - -
     - -
     - flow extraction, before the repairs; top skew 105.6 to 77.9 ps (482.8 to 588.4 ps to 496.3 to 574.3 ps), 26 swaps; adopted as the ECO's tune session; ``runs/top_tree_tune_trial.rst``
   * - ``tresco_hdm``
     - lane copies of port registers, scan inputs held in func, repair after merges: clock stage on the thirteenth pass's placement (scratch build)
     - -75.8
     - -19,015
     - +5.0 at FF
     - -
     - -
     - -
     - estimates; thirteenth pass's clock stage -100.5 ps, -23,975 ps; lane pins short of their budgets: ``in_hdr`` 30 to 0, ``trk_wr_line`` 114 to 1, ``dec_wr_data`` 218 to 86; a first try without the chain buffer and the second repair read -178.2 ps; adopted for the fourteenth pass; ``runs/lane_port_copies_trial.rst``
   * - ``tresco_hdm``
     - fourteenth pass, first try, clock stage (scratch build; void)
     - -1,270.4
     - -19,376
     - -156.3 at FF
     - -
     - -
     - -
     - a tap left without registers by the lane copies got 193 delay buffers (6.7 ns); stopped in its route; taps left empty are taken off from the next commit; ``runs/top_fourteenth_pass.rst``
   * - ``tresco_hdm``
     - lane chain prefixes, placement on the fourteenth pass's floorplan (scratch build)
     - -
     - -
     - -
     - -
     - -
     - -
     - 100 core flops ahead of each lane chain: core chains 973 to 979 flops, lane chains 978 to 982 (floorplan check PASS, against 1,201 before); ``runs/top_fourteenth_pass.rst``
   * - ``tresco_hdm``
     - fourteenth pass, third try: clock stage (scratch run of the same inputs), route, ECO to the first trim round's start (scratch build)
     - -150.4
     - -7,553
     - -4.6 at FF
     - 0
     - -
     - 0
     - clock stage -75.4 ps, +5.0 ps at FF (estimates); route -314.7 ps, -126.0 ps at FF, 0 violations in 65 minutes; balance routed incrementally, 0 violations; tune 114.6 to 65.1 ps of top skew; setup session -38.7 ps on estimates; hold session routed every net again, 0 violations; round 1's tune 84.9 to 63.6 ps; 158 slew and 21 clock slew misses at SS left to the trims; ``runs/top_fourteenth_pass.rst``
   * - ``hdm_lane``
     - mended RTL (``9e442dd``), synthesis to views by make, ECO route in a second session, full sign-off
     - +20.3
     - 0
     - +13.3
     - 0
     - 3,139 um2
     - pass
     - SIGNOFF PASS, 27 checks; the ECO's first route held 292 violations, its second session cleared them; tree 198.7 to 257.5 ps, skew 58.8 ps; ``runs/lane_port_mends.rst``
   * - ``tresco_hdm``
     - fifteenth pass, mended RTL, by make from synthesis: detailed route (``5_route``)
     - -302.7
     - -154,690
     - -95.5
     - 0
     - -
     - 0
     - placement +9.8 ps (estimates), floorplan check PASS; clock stage -76.2 ps, +5.0 ps at FF; route in 51 minutes; ECO balance -232.0 ps, tune 90.9 to 53.4 ps of top skew, setup session -104.9 ps (estimates), hold session -5.2 ps at FF after a full route; first trim round -323.5 ps on estimates, its route left 1,738 violations; stopped with the session; ``runs/top_fifteenth_pass.rst``
   * - ``tresco_hdm``
     - seventeenth pass, flow of ``ca060ad`` (copies of every lane input and every register copy on the chains), by make from the floorplan: ECO with all eight trim rounds and the repeater session (``6_eco``)
     - -68.9
     - -702.5
     - +10.0 at FF
     - 0
     - -
     - 0
     - four clock stage runs, the fourth -78.7 ps and +5.0 ps at FF, all 30 chains flush with no scan flop off them; route 0 violations in 62 minutes; balance -196.8 ps, tune 111.9 to 73.5 ps of top skew, setup session -18.8 ps on estimates (one endpoint); hold session's full route 0 violations; eight trim rounds, none started clean: setup at SS -133.7, -46.7, -40.9, -62.0, -78.8, -82.8, -69.0 and -68.9 ps at their starts, top skew 67.4 to 52.2 ps, worst at the north write buffer's bank 0 SRAM address; final layout written, no sign-off run; ``runs/top_seventeenth_pass.rst``
   * - ``tresco_hdm``
     - eighteenth pass, memory input cone held beside its SRAMs at placement, SRAM clock taps at the registers' target, by make from synthesis on a new machine: route (``5_route``)
     - -275.7
     - -204,146.1
     - -109.0 at FF
     - 0
     - 43,043 um2 placed
     - 0
     - lane built again, its sign-off PASS with every recorded figure equal; placement -36.4 ps (ideal clocks; north bank 0's address +17.0 ps, where a trial that moved only the last gates read -345.4 ps); clock stage -114.3 ps and +3.5 ps at FF (estimates), worst the north band's parity check into ``poison_events[0]``; route 0 violations in 57 minutes, both corners read in one session; ECO balance -199.9 ps before repair, then stopped; ``runs/top_eighteenth_pass.rst``

Records
-------

- ``first_synthesis.rst``: first synthesis counts and the choice of 24 decoders
- ``top_die_from_channels.rst``: why the top die grew to 441.07 x 276.48 um
- ``top_stock_tree_trial.rst``: stock tree trial at the top and the gate-enable fix
- ``top_placement_by_make.rst``: the top placed from make, with its chains stitched
- ``lane_pins_and_tree.rst``: lane pins moved to M5, the lane's first tree
- ``coverage_and_mutants.rst``: the last uncovered lines and the mutant survivors
- ``lane_routed.rst``: the lane's own tree, its routing and its first full sign-off
- ``top_clock_tree.rst``: port registers at their pins and the top's own tree
- ``top_route.rst``: the top's first route, and how its database was lost
- ``lane_eco.rst``: the lane's ECO round on extracted parasitics and its passing sign-off
- ``top_second_pass.rst``: the top placed by make, its tree at SS alone, route and GDS
- ``top_third_pass.rst``: the top's first full sign-off run, and a third pass (grid, tree, one-corner repair) with a second full run
- ``lane_tree_rebuild.rst``: the lane's tree rebuilt in quarters and taps of equal load, its ECO round and passing sign-off
- ``top_fourth_pass.rst``: register copies for gate enables and lane updates, chains by clock leaf, the top's ECO stage
- ``top_fifth_pass.rst``: the top on the rebuilt lane with nine bump columns, spread tree nodes and a fresh ECO route; void, since the restitched chains broke the scan-out ports
- ``top_sixth_pass.rst``: LVT tree buffers balanced in whole buffer steps, hold repair that guards setup, a second hold round, and the full sign-off run
- ``top_seventh_pass.rst``: taps for far copies, northern branches beside the lane row, branch balance on the routed database, the full sign-off run, and a scratch trial of the next ECO
- ``top_eighth_pass.rst``: taps for copies under nested gates, shift hold with the lane clocks' latency, trim sessions after the ECO's route, the full sign-off run (SIGNOFF OPEN) and a scratch second trim round
- ``top_ninth_pass.rst``: trim rounds, clock slew fixed on the routed database, the full sign-off run (SIGNOFF FAIL on the VSS drop), and why the trim sessions timed new nets without wire
- ``top_tenth_pass.rst``: trim rounds with placement estimates under the extraction, via stacks on the rails at the macro halos, the full sign-off run (SIGNOFF FAIL on two slew pins) and a scratch fourth round
- ``top_eleventh_pass.rst``: trim rounds four to eight with a setup margin, a repeater at the slew limit, the lane rebuilt from the same commit, and the full sign-off run (SIGNOFF OPEN on the rtl tool row)
- ``lane_input_slew_trial.rst``: the lane inputs' slew behind the flat setup and gate-enable misses, and a scratch trial of a slew limit in the lane's views
- ``top_twelfth_pass.rst``: the top from its clock stage on the lane's slew-limited views, seven trim rounds, a run of sign-off's timing groups and the own checks
- ``top_tree_balance_trial.rst``: where the top tree's skew comes from, and balance changes tried on the twelfth pass's route
- ``top_thirteenth_pass.rst``: the top from its clock stage on the lane's budgeted views, with the tuned tree; seven trim rounds, then stopped as superseded
- ``top_tree_tune_trial.rst``: the top's tree tuned by threshold-voltage swaps of its cells, tried on the twelfth pass's balanced database
- ``lane_budget_views_trial.rst``: the lane port budgets that the top's flow never read, and the lane's flow views with each input's budget, tried at the top's clock stage
- ``lane_port_copies_trial.rst``: the lane pins fed from port registers across the die, lane copies of those registers between port and lane, and the scan inputs held in func, tried at the top's clock stage
- ``top_fourteenth_pass.rst``: the top from the floorplan with the lane copies of port registers and the lane chain prefixes; two tries stopped at the clock stage, the third in its ECO
- ``lane_port_mends.rst``: the lane built again on the mended RTL, its ECO route cleared in a session of its own, and its passing sign-off
- ``top_fifteenth_pass.rst``: the top built again by make on the mended RTL and lane, one trim round, the final layout and the full sign-off run (SIGNOFF FAIL on slack, electrical and equiv)
- ``top_sixteenth_pass.rst``: the fifteenth pass's placement with lane copies of larger cones and the scan input fixes, to its ECO's balance session
- ``top_seventeenth_pass.rst``: the top with lane copies of every lane input driven by a register and every register copy on the chains, four clock stage runs, route and ECO with eight trim rounds, and the path that they left
- ``top_eighteenth_pass.rst``: the top with the memory input logic held beside its SRAMs at placement and the SRAM clock taps at the registers' target, by make on a new machine, to its route
