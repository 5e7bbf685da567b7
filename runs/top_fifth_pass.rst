Top fifth pass: rebuilt lane, bump array over the whole die, spread tree nodes, ECO routed afresh
=================================================================================================

The fourth pass (``runs/top_fourth_pass.rst``) was void, because the tree builder left
197 copied registers without a clock, and its ECO route stopped on DRT-1231. The fifth
pass runs the whole top flow again from the floorplan on the rebuilt lane
(``runs/lane_tree_rebuild.rst``), whose abstract differs from the third-pass lane's in
its obstructions. All stages ran on ten threads (detailed routing on fourteen), from
commit ``b4bbbe5`` with the ECO of ``561a091``.

The pass is void. Its netlist fails sign-off's equivalence and every gate-level test,
because the clock stage's restitching of the scan chains, new in the fourth pass, broke
the scan-out ports (see below). Its timing, clock and electrical figures are recorded
because they show the next faults, but none of them is a sign-off result.

Changes
-------

* **Lane.** The top reads the rebuilt lane's views and GDS. Its tree averages about
  235 ps, so the lane clock pins aim at 315 ps (was 292).
* **Bumps.** The IR analysis fed 8 x 5 bumps of each net, which left 54 um of the east
  edge beyond the last ``VDD`` column. The chip's array at a 50 um pitch covers the die
  with nine columns, so ``scripts/power_sources.tcl`` now writes 9 x 5 of each net,
  centred. On the third pass's database this alone took the east edge from about 2.7% to
  1.9% and left the worst drop at the H centre (3.45% ``VDD``, 3.22% ``VSS``, run
  ``signoff --only power,ir`` on the third pass's ``6_final.odb``).
* **Tree nodes.** The region node and its nineteen side nodes (BUFx12f, up to ten
  branches each) stood within 2 um of the H centre, which is the IR hot spot. West and
  east nodes now stand 5 um apart along their branches' first leg, and north and south
  nodes in two columns below the centre.
* **Late branches.** A branch that is still more than 30 ps late at its shortest chain
  moves to the region trunk, as the ten farthest taps already do, up to twenty in all.
  Ten moved.
* **Copies.** The cone register limit rose from 16 to 24, so ``control_enable`` (19
  registers) is copied too: 38 enable groups of 719 cells and 620 lane update copies.
  A trial that skipped every cone holding a register that reads a port left 23 shared
  enables uncopied, so it was dropped. Instead, the tree's repair session now merges back
  each copy that misses at D on placement estimates (208 merged), as the ECO stage does
  on the route's extraction.
* **ECO route.** An ECO that changes more than 2,000 nets is routed again from a fresh
  global route, as the route stage does. On the fourth pass's hold ECO (8,852 nets) the
  incremental route stopped on DRT-1231 at the start of its third iteration at an
  unchanged flop, whose cells and neighbours were the same as in the routed database.
  The fresh route of the same database reached 0 violations in six iterations
  (``dr_b`` trial, eight threads).

Stages
------

.. list-table:: fifth pass, flow figures (ps; one corner a session where marked)
   :header-rows: 1
   :widths: 30 16 16 38

   * - stage
     - setup WNS
     - hold WNS
     - note
   * - placement (``3_place``)
     - +17.9
     - -16.9
     - ideal clocks, 1,838 s on ten threads (1,653 s on five in the fourth pass)
   * - tree (``4_clock_tree``, estimates)
     - -
     - -
     - lane clock pins 318.0 ps with five trunk buffers; branch leaf means 513.5 to
       643.8 ps, median 577.5 ps
   * - tree, setup repair at SS alone (``4_clock_setup``)
     - -107.4
     - -
     - 208 copies merged back first; worst start of repair -839.2 ps at
       ``u_ingress_gate.u_icg_8/ENA``
   * - tree, hold repair at FF alone (``4_clock``)
     - -
     - +5.0
     - 1,115 endpoints, 3,173 hold buffers
   * - global route
     - -399.9
     - -100.6
     - 0 overflow after 11 extra iterations
   * - global route, after slew and capacitance repair
     - -310.2
     - -105.4
     -
   * - detailed route (``5_route``)
     - -329.0
     - -113.3
     - 0 violations in six iterations, 3,173 s; flow extraction, both corners
   * - ECO setup session, before and after repair
     - -232.3, -4.2
     - -
     - SS alone; 89 copies merged back, 237 buffers, 1,130 cells resized (844 Vt swaps)
   * - ECO hold session, before and after repair
     - -
     - -84.6, +10.0
     - FF alone; 444 hold buffers in shift, 3,400 in func; 9,434 nets changed, so
       every signal net was routed again

ECO route
---------

The hold session changed 9,434 nets, so it routed every signal net again from a fresh
global route. The first session also routed the clock nets again. Its route reached 0
violations in six iterations, but hold at FF on the route's extraction read -49.4 ps
(TNS -1,763.5 ps), down from +10.0 ps after repair, on scan links whose clock arrivals
now differed by up to 144 ps (``u_window.entry[657]`` to ``entry[1014]/SI``). That
session then failed the flow's name check, which took the SPEF reader's warnings for
the 89 merged copies (STA-1648, ``instance enable_copy10_r5:SE not found``) for
constraint names, and removed its database. The check now leaves warnings with a SPEF
file and line to the stage's report.

The second session keeps the wires of the 2,513 clock nets that the ECO left unchanged
and routes the other 64,678 nets again. It reached 0 violations in seven iterations
(24 minutes on fourteen threads), without DRT-1231, and hold at FF read -28.8 ps (TNS
-293.6 ps), now at input port registers (``link_line_data[127]`` to
``line_data[127]``). Keeping the clock wires recovered about 20 ps. The rest comes from
the signal routes, which differ from those that the repair was timed on, so a second
hold round with an incremental route of its few nets is still needed.

.. code-block:: text

   eco: every signal net but the unchanged clock nets routed again (64678 wires taken off)
   [INFO DRT-0199]   Number of violations = 0.
   eco: detailed route left 0 violations
   TIMING 6_eco hold_wns_ff -28.8 hold_tns_ff -293.6 (ff alone)

Sign-off on the fifth pass
--------------------------

A full sign-off run was started by mistake on the third pass's ``6_final.odb``, because
the ECO stage had failed its name check and the script that started sign-off tested only
the file dates. It was stopped after eight minutes. A run of the layout groups
(``signoff run signoff/tresco_hdm.toml --only parasitics,corners,slack,electrical,clocks,grid,power,ir``)
then ran on the fifth pass, with ``--only equiv`` and ``--only gatesim`` in folders of
their own:

.. code-block:: text

   FAIL  equiv        3 of 7 items passed, 110 s
           fail outputs: 2 of 1237 outputs differ from the synthesised netlist: reg_ack, xbar0_line_poison
           fail registers: 316 of 11592 registers' next states differ from the synthesised netlist
           fail loops: only in the final netlist: the loop through scan_out[23], the loop through scan_out[24], ...
   FAIL  gatesim      12 of 24 items passed, 315 s
           fail final/test=regs: fails from seed1, seed2, seed3, ones: ... port 1: unexpected header ...
   ERROR power        0 of 1 items passed, 1270 s
           error run: the workload test=sustained_workload fails on the final netlist: BENCH FAIL (5 errors)
   OPEN  slack        33 of 42 items passed, 1894 s
           fail setup/func/SS: -0.37261 ns, u_lane1/out_valid to enable_copy9_r17/D; 763 of 27450 endpoints miss
           fail hold/func/SS: -0.030394 ns, snp_line[13] to trk_wr_line[13]$_DFF_P_/D; 25 endpoints miss
           fail hold/func/FF: -0.028369 ns, link_line_data[127] to line_data[127]$_DFF_P_/D; 46 endpoints miss
   OPEN  electrical   0 of 13 items passed, 1890 s
           fail slew/func/SS: 634 pins over; worst enable_copy33_r6/SETN 2.331 ns (at most 0.32)
           fail capacitance/func/SS: 4 pins over; worst dec_wr_data[63]$_DFFE_PP_/QN 61.59 fF (at most 46.08)
   OPEN  clocks       11 of 16 items passed, 5032 s
           fail port_skew/func/SS/core_clk: 0.08324 ns (at most 0.05), link_ready$_DFF_PN0_/CLK at 0.5197, mean 0.603; 479 of 2786 port registers over
           fail slew/func/TT: 189.41 ps (at most 60), enable_copy9_r5/CLK; 83 of 11577 pins over
   PASS  parasitics, corners, grid

IR drop was not measured, since the power check's workload failed on the broken
netlist. The worst paths of each mode and corner are in
``runs/reports/tresco_hdm_fifth_pass_worst_paths.txt`` and the routed layout in
``runs/pictures/tresco_hdm_routed_fifth_pass.png``.

Faults found
------------

* **Scan-out ports.** ``restitch_by_leaf`` moved each ``scan_out`` port onto the QN net
  of its chain's new last flop. The port's old net kept the port's name and its output
  buffer, so the written netlist tied two drivers to the port. We bisected with
  ``--only equiv`` on databases saved inside the clock stage: ``3_place`` and the
  database just before the restitch pass, the one just after fails (loops through
  ``scan_out[20]`` and 16 more, 1,677 registers). The port now keeps its net, and the
  port buffer's input moves to the new last flop. With that fix the database after the
  restitch and after the copies both pass equivalence (6 of 6). The fourth pass had the
  same fault, unseen, since it was not signed off.
* **Tie cells of copies.** A copied asynchronous flop shared the original's tie cell on
  ``SETN``, so the tie net crossed the die (2.3 ns of slew, 634 pins over the limit at
  SS). Each copy now gets a tie cell of its own, placed with it. The first version named
  the tie's net as the tie, and the written netlist could not be read (``Cannot add cell
  enable_copy10_r13_SETN_tie``); with the net named apart, the database after the copies
  passes equivalence again (``--only equiv``, 6 of 6 items besides the pending row).
* **Hold repair against setup.** The FF-only hold session put up to 14 hold buffers in a
  row on paths from lane outputs to enable copies (``u_lane1/out_valid`` to
  ``enable_copy9_r17/D``), which then missed setup at SS by 372.6 ps. The hold session
  cannot see SS setup. This is open; one remedy is to keep the SS setup slack of the
  first session and leave endpoints with little of it to a setup-aware repair.
* **Lane copies of port registers.** The tracker's update registers (``trk_wr_line``)
  capture ``snp_line`` straight from the port, and their lane copies stand at the lanes,
  so the port's path crosses the die: -98.0 ps at TT and -6.2 ps at FF
  (``snp_line[44]`` to ``lane_copy_u_lane0_trk_wr_line_44__r0``). A lane copy is merged
  back only below -100 ps at SS, as planned for copies whose originals miss the lane's
  budget. The clock stage now leaves a register that reads a port (through its scan mux
  or buffers) shared: 440 lane copies instead of 620, and the database after the copies
  still passes equivalence.
* **Tree.** Sign-off's parasitics read 457.2 to 736.1 ps over every flop and SRAM pin
  (skew 278.9 ps) against 480 to 595 ps. The latest leaves are the config decoder
  registers behind nested gates (``dec_wr_data[36]``, 736.1 ps). The lane clock pins
  read 301.6 to 314.7 ps (13.1 ps apart), and the flat skew in each lane 76.6 to 77.0 ps,
  the first flat figures on the rebuilt lane, which pass 80 ps.

Own checks
----------

``make signoff-checks`` on the fifth pass with sign-off's netlists and parasitics:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - check
     - result
     - figure
   * - placed floorplan, both levels
     - fail (chains)
     - top chains of 1,201 flops (eight) and 1,197 against 1,200; all else passes
   * - reset simulation
     - pass
     - 0 of 16 control outputs unknown
   * - gated share, SLVT share
     - pass
     - 96.8% of 29,201 flops gated; 4.0% SLVT of 144,451 cells
   * - top clock report at SS
     - fail
     - 457.2 to 736.1 ps, skew 278.9 ps; lane pins 13.1 ps apart (pass); clock slew
       334.5 ps at ``u_south_gate.u_icg_4/GCLK``
   * - flat clock report
     - fail
     - block skew 278.9 ps; skew in each lane 76.6 to 77.0 ps (pass)
   * - flat timing
     - fail
     - at SS in func no constrained setup path was found (the netlist's loops); at FF in
       func hold -28.3 ps, and 0 of 1,336 lane ports outside their budgets (worst margin
       28.9 ps at ``u_lane1/in_hdr[75]``); 1,143 drivers unannotated, 7 with a load
   * - gate enables, flat at SS
     - fail
     - 241 of 2,603 enables negative; the worst reads -inf at ``_73492_/ENA`` on the
       broken netlist
   * - scan flush
     - fail
     - lane chains pass; at the top 3 of 30 chains fail (``scan_in[21]``, ``[25]`` and
       ``[27]``, about 600 of 1,209 output bits wrong), from the scan-out fault; 628
       register copies are off the chains

The scan flush saw the scan-out fault as well. It also counts the register copies as
scan flops off the chains. A copy takes its original's scan input, so it loads the same
bit in shift, but no chain observes it. That is open: either the copies join the
chains, or the plan states that they are mirrors and the flush checks them against
their originals.

The whole clock stage with the fixes (restitch, tie cells, no lane copies of port
registers) ran again in a build of its own from the fifth pass's ``3_place``: 440 lane
copies, 204 copies merged back after the tree, setup -77.6 ps at SS after repair (was
-107.4 ps), 2,090 hold buffers for +4.1 ps at FF (was 3,173), and its ``4_clock``
passes ``--only equiv``. It was not routed.

Before and after
----------------

.. list-table:: top, sign-off figures (the fifth pass's are on a netlist that fails equivalence)
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - third pass (last full run)
     - fifth pass (layout groups only)
   * - setup at SS
     - -115.1 ps, 563 endpoints
     - -372.6 ps, 763 endpoints (hold buffers on lane-output paths)
   * - hold at FF
     - -71.3 ps, 758 endpoints
     - -28.4 ps, 46 endpoints (input port registers)
   * - slew at SS
     - 24 pins over, worst 403.8 ps
     - 634 pins over, worst 2.33 ns (shared tie cells of copies)
   * - tree, every flop and SRAM pin
     - 485.7 to 705.0 ps, skew 219.3 ps
     - 457.2 to 736.1 ps, skew 278.9 ps
   * - flat skew in a lane
     - 129.9 ps (third-pass lane)
     - 76.6 to 77.0 ps (rebuilt lane)
   * - lane clock pins
     - 19.5 ps apart
     - 13.1 ps apart
   * - IR drop
     - 3.49% VDD, 3.20% VSS (3.45%, 3.22% with nine bump columns)
     - not measured (power workload failed)
   * - port register skew at SS
     - 85.8 ps, 718 port registers over 50 ps
     - 83.2 ps, 479 of 2,786 over
   * - register clock slew at TT
     - 175.8 ps on 8 pins
     - 189.4 ps on 83 pins (``enable_copy9_r5/CLK``)
   * - equivalence, gate-level tests
     - pass
     - fail (scan-out ports)

Next
----

* Run the top again (the library change reruns it from the floorplan), route, ECO and a
  full sign-off run; check ``--only equiv`` on ``4_clock`` before routing.
* Decide how the register copies meet the scan flush (628 off the chains).
* Keep the hold session from lengthening paths that miss setup at SS, and add a second,
  incremental hold round after the ECO route for the port registers.
* The tree: the nested-gate taps of the config decoders are the latest leaves; the
  branch balance stopped with 21 branches still changing after three legal rounds.
