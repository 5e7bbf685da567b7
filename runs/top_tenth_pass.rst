Top tenth pass: trim rounds with placement estimates under the extraction, rail via stacks at the macro halos
============================================================================================================

The tenth pass reruns the trim rounds of the top ECO with the scripts of commit ``ca8a554``
(every net estimated from the placement and the extraction read over it, so that the nets
that a trim session changes take placement estimates instead of no wire) on the hold
session's database (``6_eco_route``; clock stage, routing, balance, setup and hold
sessions unchanged since the eighth pass, whose outputs the present scripts repeat, since
their only change since then is in a branch that the hold session did not take). The
rounds ran with make's commands by hand after ``make build/tresco_hdm/eco.stamp`` had
taken the scripts into the stamp; ``make final-top`` then ran the final stage of commit
``a26ae25``, with the new via stacks at the macro halos. Ten threads (detailed routing
fourteen). Sign-off is one full run, ``make signoff-top SIGNOFF_JOBS=12`` (``--record``).

Changes
-------

* **Placement estimates under the extraction in the trim sessions** (``ca8a554``,
  ``runs/top_ninth_pass.rst``, Why the trim sessions sized new nets on pin loads alone).
* **Rail via stacks at the macro halos** (``flow/tresco_hdm/rail_vias.tcl``, called by
  ``flow/tresco_hdm/final.tcl``). The ninth pass's VSS drop of 2.69% sat in the middle of
  the rail at y = 224.64 um under the north write-buffer banks. On the ECO database that
  rail had no via stack to the M5 straps from x = 65 to 143 um, while the rail below it had
  one at every strap: pdngen places no connection inside a macro's halo, and the rows stop
  a halo short of each macro (``cut_rows``), so the rail on the edge of the last row lies
  on the halo's boundary and is fed along M1 and M2 from its ends alone (18.8 mV in its
  middle, 3.1 mV on the rail below). Of 26,359 VSS and 26,557 VDD crossings of a rail and a
  strap, 40 and 287 had no stack, all on a halo's edge. The final stage now places a stack,
  copied from one that pdngen placed, on each such crossing outside the macros, takes off
  the wires of the signal nets within 0.05 um of its shapes on M2 to M4 and routes them
  again, and stops on any violation that the route leaves. A crossing where a clock net's
  wire lies is left out, since the clock nets keep their routes, and so is one beside a
  supply via of the same cut layer (below).

Scratch trials of the rail stacks, on the ninth pass's ECO database
--------------------------------------------------------------------

.. list-table:: the final stage on the ninth pass's ``6_eco`` in a scratch build
   :header-rows: 1
   :widths: 30 70

   * - trial
     - result
   * - stacks on the routed database only where no signal wire lies within 0.05 um
     - none placed: every one of the 327 crossings had a signal wire beside it, since the
       router had used the M2 track beside the bare rail (``u_write_buffer.u_north.bank_data[6]``
       along the VSS rail from x = 72 to 110 um)
   * - stacks on every crossing, the signal nets beside them routed again
     - 290 stacks, 37 left out beside clock nets, 765 nets routed with no violation left
       (23 minutes beside the trim rounds); the final stage's own timing report read the
       same as before within 1 ps. ``signoff run --only ir``: VSS 2.69% to **2.41%** (16.9
       mV at ``clock_branch58_3``, 402.84 / 79.92 um), VDD 1.90% to 1.89%, both passing.
       ``signoff run --only drc``: FAIL, V2.S.1 and V4.S.1 with 43 markers each in the fifth
       of the die that the deck ran on, all at VDD stacks at x = 402.25 um beside the
       stacks by which pdngen joins the queue macros' M4 pins to the strap there
   * - as above, with a crossing left out where a supply via of the same cut layer lies
       within 0.05 um of the stack's vias
     - 226 stacks, 71 left out beside supply vias (every one of the 43 marker places among
       them) and 30 beside clock nets, 630 nets to route again; taken into the final stage
       (``a26ae25``)

Stages
------

.. list-table:: tenth pass, trim rounds (flow extraction; SS and FF one corner a session)
   :header-rows: 1
   :widths: 16 28 28 28

   * - round
     - trim_ss (SS)
     - trim_ff (FF)
     - route
   * - 1
     - starts at setup -189.7 ps, 273 slew and 5 clock slew misses, hold -11.5 ps at FF;
       two gates to ICGx5, one clock net split; 411 buffers for slew, 1,848 cells resized
       (1,686 Vt swaps), 35 hold buffers at SS; 4,403 nets changed; -215.1 ps on its
       estimates before the route
     - hold -26.0 ps before; 223 hold buffers; 4,865 nets changed
     - incremental, 767 violations left; eco_route took the wires of 600 signal nets off
       and routed them clean; hold -0.2 ps at FF
   * - 2
     - starts at setup -54.3 ps, 2 slew misses; 14 buffers, 1,003 resized (755 Vt swaps),
       4 cloned, 1 hold buffer; 2,213 nets changed; -133.2 ps on its estimates
     - hold -19.8 ps before; 116 hold buffers; 2,371 nets changed
     - incremental, 603 violations left; eco_route 451 nets, clean; hold +3.5 ps
   * - 3
     - starts at setup -20.8 ps, 1 slew miss; 3 buffers, 47 resized, 1 hold buffer; 94 nets
       changed; -27.7 ps on its estimates
     - hold -16.6 ps before; 21 hold buffers; 136 nets changed
     - incremental, clean; hold -0.5 ps at FF
   * - after round 3
     - setup -15.2 ps at SS, 2 slew misses (read by a scratch fourth round, below)
     -
     -

By the logs the rounds took 64, 55 and 19 minutes (138 in all; the first two shared the
machine with the scratch trials above); the final stage with its rail stacks 15 minutes
(226 stacks, 627 nets routed again, no violation left) and the GDS 1.

Sign-off
--------

One full run, ``make signoff-top SIGNOFF_JOBS=12`` on ``6_final`` (7,125 s). Verdict:
**SIGNOFF FAIL**, 26 checks passed; failed: electrical; open: slack, rtl (tool row); not
applicable: frozen, antenna, rebuilt, faults, record. DRC, LVS, crossings, equivalence,
every gate-level test, clocks (register clock slew 51.0 ps at TT, port register skew 43.4 ps
at most), power (105.9 mW) and the IR drop pass; the ninth pass's ``ir`` row is gone.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 2 pins over; worst _47751_/A2 0.3371 ns (at most 0.32),
                place22058/A 0.3369 ns (at most 0.32)
           (the same two pins at TT, 0.3261 ns, and FF, 0.3218 ns, in both modes)
   OPEN  slack        35 of 42 items passed
           fail setup/func/SS: -0.015201 ns (at least 0), u_window.waiting[0]$_SDFF_PN0_/QN to
                g_queue[5].u_queue.u_ram.u_ram_lo/wdata_in[17]; 2 of 26820 endpoints miss,
                by 0.02867 ns in all
           fail hold/func/SS: -0.010377 ns (at least 0), link_line_data[110] to
                line_data[110]$_DFF_P_/D; 1 of 26782 endpoints miss
           fail hold/func/TT: -0.003604 ns, fail hold/func/FF: -0.000249 ns (the same path)
           (and the same in shift)
   OPEN  rtl          6 of 7 items passed
           fail random: 144 differences from the RTL in 64 random runs of 20000 cycles:
                u_lane3/dec_wr_data[0] in cycle 0, ... and 139 more
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL tresco_hdm (not signed off): 26 passed; failed: electrical; open: rtl, slack;
           not applicable: frozen, antenna, rebuilt, faults, record

The two slew pins are the loads of one net (``net22059``). The IR figures, read from the
run's voltage maps, are 1.90% on VDD (13.3 mV at ``clock_free_tap12``, 402.84 / 97.47 um)
and 2.41% on VSS (16.9 mV at ``clock_branch58_3``, 402.84 / 79.92 um, where three branch
buffers of the clock stage stand at the start of one row), as in the scratch trial; both
are estimates, with the memory stand-ins at the specification's power. The hold miss is on
the port register that the ninth pass missed too: its clock comes 105 ps after the mean
arrival that the port budgets count from, the trim sessions hold it at +10 ps on their
estimates, and the last round's route then shortened the port's wire (17.4 fF against 25.1
fF after round 2), which took 20 ps off the path. ``runs/signoff.csv`` holds this run's
figures, the worst paths of each mode and corner are in
``runs/reports/tresco_hdm_worst_paths.txt`` and the routed layout in
``runs/pictures/tresco_hdm_routed_tenth_pass.png``.

.. list-table:: against the last full run
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ninth pass
     - tenth pass
   * - verdict
     - SIGNOFF FAIL, 24 passed (ir; clocks and electrical on stale rows only)
     - SIGNOFF FAIL, 26 passed (electrical: two pins of one net)
   * - setup at SS
     - -51.0 ps, 24 endpoints, 0.447 ns
     - -15.2 ps, 2 endpoints, 0.029 ns
   * - hold (SS, TT, FF)
     - -8.1, -0.8, +0.1 ps (one port register)
     - -10.4, -3.6, -0.2 ps (the same register)
   * - slew at SS
     - none over, worst 295.2 ps
     - 2 pins over, 337.1 ps
   * - register clock slew at TT
     - 51.5 ps
     - 51.0 ps
   * - port register skew
     - 43.2 ps at most
     - 43.4 ps at most
   * - IR drop (estimates)
     - 1.90% VDD, 2.69% VSS (miss)
     - 1.90% VDD, 2.41% VSS
   * - power (estimate)
     - 105.5 mW
     - 105.9 mW
   * - cell area
     - 11,140 um2
     - 11,219 um2
   * - tree, every flop and SRAM pin, flat
     - 467.6 to 591.6 ps, skew 124.0 ps
     - 467.2 to 592.0 ps, skew 124.8 ps (the top alone 467.2 to 588.1, 120.9)
   * - flat setup at SS (func)
     - -127.5 ps (``trk_wr_line[7]``)
     - -88.5 ps (``u_snoop.taken_valid`` to ``u_lane0``)
   * - lane ports at SS outside their budgets
     - 176 of 1,336, worst -268.6 ps
     - 150 of 1,336, worst -264.0 ps (``u_lane3/in_hdr[14]``)
   * - gate enables, flat at SS
     - -58.3 ps, 233 of 2,617 negative
     - -56.5 ps, 123 of 2,617 negative, all in the lanes (the top's own +6.1 ps)
   * - rtl's random differences
     - 144
     - 144 (13 points undecided, against 12)

Own checks
----------

``make signoff-checks`` on this run's netlists and parasitics: reset simulation (0 of 16
unknown), gated share 96.8% of 28,866 flops, SLVT 5.5% of 142,273 cells (the top's own
7.1%), the lane's own tree (61.1 ps skew), the flat skew in each lane (75.3 to 75.6 ps), the
lane clock pin spread (17.1 ps), every chain's flush (5 lane and 30 top chains), the lane
ports at FF (+26.8 ps), shift setup flat (+636.2 ps at SS) and the register copy check pass.
The top tree (467.2 to 588.1 ps, skew 120.9 ps), the block (467.2 to 592.0 ps, skew
124.8 ps), flat func setup at SS (-88.5 ps), lane port budgets at SS (150 outside), flat
hold at FF (-0.9 ps func, -4.5 ps shift, both ``link_line_data[110]`` to ``line_data[110]``),
gate enables (-56.5 ps, all inside the lanes), the copies off the scan chains (319) and the
placed top's chains of 1,201 fail.

Hand-off
--------

``make handoff-top`` rebuilt the top's views from this run, one corner a session, and
``make latency-table`` wrote ``doc/clock_latency.rst`` from it: leaves 467.2 to 592.0 ps at
SS and 273.5 to 371.0 ps at FF. ``make handoff-check`` passes: all 30 views present, 2,755
pins on the edges, every port but the 16 constant ones with an arc, worst port setup
+130.0 ps at SS (``link_ready``) and hold +21.7 ps at FF (``reg_wdata[17]``); mean
``core_clk`` arrival 512.0, 385.8 and 315.8 ps at SS, TT and FF. The model has no OCV
derates, so it reads the port register that sign-off misses at +64.3 ps of hold at SS.

A fourth trim round, in a scratch build
---------------------------------------

Round 4 of the same scripts, on this pass's ``6_eco`` in a scratch build
(``TRIM_FIRST_ROUND=4``, which ``flow/tresco_hdm/trim_rounds.sh`` now takes to resume the
rounds where make's would be), started at setup -15.2 ps at SS and 2 slew misses, the
figures of sign-off itself; it added 2 buffers, resized one cell and added one hold buffer
at SS and one at FF, changed 11 and routed them with no violation (20 minutes). In the
flow's extraction after its route: no pin over the slew limit at SS, hold +4.8 ps (func) and
+3.1 ps (shift) at SS, +9.0 and +6.3 ps at TT, +10.0 and +6.3 ps at FF, and setup -15.4 ps
at SS, now on ``u_lane0/trk_wr_alloc`` (-10.3 ps on ``u_lane1``, -0.7 ps on ``u_lane3``): a
register that captures a port and feeds the four lanes. ``signoff run --only
slack,electrical`` on that round's final stage (rail stacks as above, 627 nets routed
again, clean): electrical passes in full (13 of 13 items), hold passes at every corner
and mode (+4.2 ps at the worst), and slack misses on setup at SS alone, -15.4 ps on 3
endpoints (26.4 ps in all), ``trk_wr_alloc`` to ``u_lane0/trk_wr_alloc``. make now runs up to
four rounds.

Open after this pass
--------------------

Setup at SS (-15.2 ps on 2 endpoints; each round moves the worst path, and the round after
this one misses on a shared port register that feeds the four lanes), hold at SS, TT and FF
on one port register (-10.4 ps), two slew pins of one net, the tree's skew (120.9 ps in the
top, 124.8 ps across the block) and its early SRAM pin (467.2 ps), the lane port budgets
and gate enables fed by shared port registers (flat -88.5 ps), the copies off the chains,
the chains of 1,201 and the rtl tool row. Each stands in ``signoff/pending`` with its
figure.

Two faults found in this pass belong to the floorplan and clock stages and wait for a pass
that reruns them: the grid generator's halo leaves the edge rails without stacks (a
floorplan whose macro grid takes a halo one half row smaller than the rows' gives every
crossing its stack: 0 of 26,359 and 26,557 left bare on a scratch floorplan), and the clock
stage puts the fourth buffers of three branches side by side at the start of one row
(``clock_branch21_3``, ``clock_branch58_3``, ``clock_branch67_3``), the VSS drop's worst
place now.
