Top twelfth pass: the lane's input slew limit, from the clock stage
===================================================================

The twelfth pass builds the top from its clock stage on the lane's views with the input
slew limit of commit ``8114362`` (``runs/lane_input_slew_trial.rst``), with that commit's
scripts: the clock stage, routing, the ECO (balance, setup and hold sessions, trim rounds,
the slew repeater) and the final stage. Placement is the eleventh pass's (the views do not
enter it). It ran in a scratch build, by make and, after the session that started it had
ended during the ECO's setup session, with make's own commands for the ECO's remaining
phases (ten threads, fourteen for detailed routing). The lane is the signed-off lane of
``runs/lane_tree_rebuild.rst``.

A run of the timing groups alone (``signoff run ... --only
parasitics,slack,electrical,corners,clocks -j 8``, which is no sign-off) and the project's
own checks on that run's netlist and parasitics give the figures below; the full sign-off
run followed in the next session (Full sign-off run, at the end).

Stages
------

.. list-table:: twelfth pass against the eleventh (flow figures; SS and FF one corner a session)
   :header-rows: 1
   :widths: 34 33 33

   * - stage
     - eleventh pass
     - twelfth pass
   * - clock stage: slew repair, setup after its repair (SS), hold (FF)
     - 388 nets, 1,236 buffers; -74.7 ps; +4.9 ps
     - 753 nets, 1,921 buffers; -74.7 ps; +5.0 ps
   * - route (``5_route``, flow extraction)
     - setup -284.3 ps, hold -109.0 ps; no violation
     - setup -336.0 ps, hold -93.4 ps; no violation (66 minutes)
   * - balance session
     - 179 delays taken off, 3 added; setup -162.8 ps
     - 188 taken off, 1 added; setup -174.3 ps
   * - setup and hold sessions, after their route
     - hold -11.5 ps at FF
     - hold -15.2 ps at FF
   * - trim rounds
     - eight (four in the tenth pass's build)
     - seven: round 1 started at setup -152.8 ps with 258 slew misses and 5 clock slew
       misses; rounds 2 to 6 at -99.3, -42.1, -29.1, -35.2 and -7.3 ps; round 7 started
       clean (setup +15.8 ps at SS, hold +4.6 ps at FF) and ended the rounds
   * - slew repeater
     - one net
     - no net within 20 ps of its limit
   * - final stage
     - 226 via stacks, 625 nets routed again, no violation
     - 553 nets routed again, no violation

The first trim round's repair inserted 380 buffers on 374 nets for slew, most of them on
lane inputs that the new views limit to 60 ps.

Timing run
----------

``signoff run signoff/tresco_hdm.toml --only parasitics,slack,electrical,corners,clocks -j
8`` on the final layout (run from the scratch build):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
           note: paths that touch fakeram7_64x21, fakeram7_64x256, fakeregfile_32x46 are
                 estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: hdm_lane
   PASS  corners      11 of 11 items passed
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.061046 ns (at most 0.05),
                u_write_buffer.u_north.line_data[505]$_DFF_P_/CLK at 0.4515, mean 0.5125;
                2 of 2632 port registers over
   figures: period_ns=1 setup_slack_ns=0.015879 hold_slack_ns=0.004616

Worst slack in func: setup +15.9 ps at SS (+153.8 at TT, +216.1 at FF); hold +15.4 ps at
SS, +10.9 ps at TT, +4.6 ps at FF (``reg_wdata[17]`` to ``u_reg_port.host_wdata[17]``).
Shift: setup +605.2 ps at SS, hold +4.6 ps at FF. Paths through the SRAM stand-ins are
estimates. The port register skew that the eleventh pass passed (43.4 ps at most) fails
here at SS on two write-buffer port registers, 61.0 ps before the mean: the early tree
below.

Own checks
----------

``make signoff-checks`` on that run's netlists and parasitics:

.. list-table:: own checks, eleventh and twelfth passes
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - eleventh pass
     - twelfth pass
   * - flat setup at SS (func)
     - -70.2 ps, TNS -1,062.0 ps
     - **-2.0 ps**, TNS -2.0 ps (``trk_wr_line[12]`` to ``u_lane3/s3_bi_conflict``)
   * - gate enables, flat at SS
     - -36.6 ps, 44 of 2,617 negative
     - **pass**: +30.1 ps (``_73494_/ENA``), none negative
   * - lane ports at SS outside their budgets
     - 146 of 1,336, worst -265.2 ps
     - 101 of 1,336, worst -276.7 ps (``u_lane3/in_hdr[14]``)
   * - flat hold at FF (func, shift); lane ports at FF
     - +9.8, +9.8 ps; pass (+26.8 ps)
     - +4.6, +4.6 ps; pass (+20.6 ps)
   * - shift setup flat at SS
     - +636.6 ps
     - +605.2 ps
   * - top tree (SS, sign-off's parasitics)
     - 467.2 to 587.6 ps, skew 120.4 ps
     - **422.9 to 566.5 ps, skew 143.6 ps**
   * - block, flat; skew in each lane
     - 467.2 to 592.0 ps, skew 124.8 ps; 75.3 to 75.6 ps
     - 422.9 to 582.9 ps, skew 160.0 ps; 74.9 to 75.2 ps
   * - lane clock pin spread
     - 17.1 ps
     - 12.3 ps
   * - gated share; SLVT share
     - 96.8%; 5.6%
     - 96.8%; 5.2% (the top's own 6.5%)
   * - placed chains (``floorplan-placed``)
     - eight of 1,201
     - eight of 1,201 (the same placement)

The lane's input slew limit did what the trial showed: flat setup from -70.2 to -2.0 ps
and every gate enable positive. The lane port budgets are still missed (101 ports), since
the views hold no budget; ``runs/lane_budget_views_trial.rst`` takes that up.

The tree came out 40 ps earlier than the eleventh pass's and its skew grew to 143.6 ps.
The earliest leaves are ``u_write_buffer.u_north.line_data[180]`` (422.9 ps) and the
write-buffer SRAM pins (459.3 ps). The balanced database had read the top at 482.8 to
588.4 ps (flow extraction); between it and the final layout the trim rounds' repairs took
33 cells of the tree to their SLVT twins (20 BUFx12f trunk and branch buffers, 10 BUFx4
branch delays and 3 ICGx4 gates: none in the setup or hold sessions' databases,
all in the trims'), besides strengthening the two write-buffer SRAM gates to ICGx5, as in
the eleventh pass. The eleventh pass's final database has no SLVT buffer or gate in its
tree. From the next commit the ECO keeps the tree's buffers and inverters from the repairs
of its sessions (its clock gates stay free, since a gate kept from the repairs keeps its
enable from them too), and its balance strengthens those gates before it reads the branches
(``runs/top_tree_balance_trial.rst``). That ECO's setup session ran once in a scratch build
on a balanced database of this pass's route (the second round of balance trial 4): it kept
3,907 clock buffers and inverters, none of them changed, cleared the flag before writing
its database and repaired setup to +4.9 ps at SS on its estimates (this pass's own setup
session: +5.0 ps). A first try that kept the clock gates as well stopped at once
(``RSZ-3006``: no buffer before the enable of a kept gate).

Every chain flushes on this pass's final netlists (the 5 lane chains, and the 30 top chains
of 1,201, 1,197 and 105 flops, 0 wrong bits); 319 register copies are scan flops off the
chains, as in the eleventh pass. The register copy check passes (every copy's function,
inputs and kind of clock as its original's). The pictures, hand-off views and latency table
were not made from this pass.

Full sign-off run
-----------------

``signoff run signoff/tresco_hdm.toml --record -j 6`` in the scratch checkout of commit
``8114362`` with the pending list of the records that followed, on the same databases
(2 h 2 min, signoff 1.6d)::

    FAIL  clocks       15 of 16 items passed, 6554 s
            fail port_skew/func/SS/core_clk: 0.061046 ns (at most 0.05), u_write_buffer.u_north.line_data[505]$_DFF_P_/CLK at 0.4515, mean 0.5125; 2 of 2632 port registers over
    OPEN  rtl          3 of 6 items passed, 3331 s
    PASS  ir           2 of 2 items passed, 6917 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL tresco_hdm (not signed off): 26 passed; failed: clocks; open: rtl; not applicable: lock, frozen, antenna, rebuilt, faults, record

26 checks pass, among them slack (the timing run's figures), electrical, DRC, LVS,
equivalence, crossings, every gate-level test, the goals and the IR drop (VDD 1.86% at
``place25202``, VSS 2.42% at ``clock_branch58_3``, against 2.5%; estimates, memory
stand-ins at the specification's power, 105.9 mW). The clocks check fails on the port
register skew, as in the timing run; rtl stands open on its tool row with the same three
items as in the eleventh pass. The lock check had nothing to compare in the scratch
checkout, which has no locked limits beside it; its configuration files are those of the
repository. ``runs/signoff.csv`` holds this run's figures (setup +15.9 ps, hold +4.6 ps,
cell area 11,312 um2).

