Top seventh pass: taps for far copies, northern branches beside the lane row, branch balance on the routed database
====================================================================================================================

The seventh pass runs the top again from the clock stage, on the sixth pass's placement
(``runs/top_sixth_pass.rst``) and the rebuilt lane's views, with ten threads (detailed
routing on fourteen). The clock stage and routing ran from commit ``73c71de``, the ECO
stage from ``6bed2dc``; sign-off is one full run with ``--record``.

Changes
-------

* **Synchronizer stages and state flops are not copied** (``e82db3c``, ``30d083d``, made
  after the sixth pass's run). Sign-off's crossings check passes on this pass's clock
  stage and final layout.
* **Copies get taps within reach.** A copy hung on the nearest leaf of its clock however
  far: the lane and enable copies stretched free tap 5 over 419 um of the die (60
  registers), and its tree drove five of them over 117 um of wire, 173.2 ps of slew at TT
  on ``lane_entry[1]/CLK`` in the sixth pass. A copy with no leaf of its clock within
  50 um now gets a tap of its own, a tap buffer or a copy of the regional gate, on a
  branch of its own; the clock stage added 26 such taps. The enable copies are made after
  the lane copies, so that gate copies made for lane copies get enable copies too.
* **Northern branches beside the lane row.** Every northern branch climbed the middle lane
  channel, which has no rows, so 28 lead buffers stood at its foot within 4 um of the H
  centre, the worst point of the sixth pass's IR drop (2.94% ``VDD``, 3.30% ``VSS``). A
  northern branch now climbs the channel between ``u_lane0`` and ``u_lane1``, the one
  between ``u_lane2`` and ``u_lane3``, or beyond either end of the row, whichever is
  nearest its tap, and each side counts its own leads (12 to 54 um out): counted over all
  branches, every east lead had come out at 12 um. Big buffers within 12 um of the H
  centre: 72 in the sixth pass, 46 in this one (clock stage databases).
* **Branch balance on the routed database.** At the start of the ECO's SS session each
  branch is measured on the route stage's extraction without derates and moved toward the
  clock stage's target (550 ps, SRAM taps 510 ps) by whole delay buffers at its tap; the
  H arm of the earlier side takes a slower cell when the lane clock pins' sides differ by
  more than 6 ps (``flow/tresco_hdm/balance.tcl``). On the sixth pass's routed database
  the branches read 509.8 to 643.9 ps.
* **ECO hold sessions.** The third hold session is gone; the SS session repairs hold at
  SS too, and the FF session repaired hold to a margin of 25 ps (it was 10).

Stages
------

.. list-table:: seventh pass, flow figures (ps; one corner a session where marked)
   :header-rows: 1
   :widths: 30 16 16 38

   * - stage
     - setup WNS
     - hold WNS
     - note
   * - tree, SS session (``4_clock_setup``)
     - -79.8
     - -
     - 440 lane update copies, 40 enable copies of 751 cells, 26 taps for copies; tree on
       placement estimates 469.2 to 604.7 ps (skew 135.5 ps; sixth pass 472.0 to 591.4,
       119.5), lane clock pins 10.5 ps apart
   * - tree, FF session (``4_clock``)
     - -
     - +5.0
     - ``signoff --only crossings,equiv`` pass on this database (7 of 7, 6 of 6)
   * - global route
     - -347.4
     - -99.0
     - 0 overflow
   * - global route, repaired
     - -309.7
     - -98.9
     -
   * - detailed route (``5_route``)
     - -332.1
     - -109.2
     - 0 violations
   * - ECO, SS session
     - -231.6 before, -213.1 balanced, -14.7 after
     - -
     - balance: 171 branches, 8 without leaves, 115 moved (132 delay buffers off, 7 on),
       west H arm to BUFx12f RVT (lane clock pins 307.0 to 314.1 ps before); 203 buffers
       for slew, 1,127 cells resized for setup, 227 hold buffers at SS; 3,338 nets changed
   * - ECO, FF session (``6_eco``)
     - -
     - -25.9 before, +25.0 after; -13.3 after its route
     - 695 hold buffers in shift and 8,654 in func (6,500 endpoints under the 25 ps
       margin); 19,700 nets changed, so every signal net but the unchanged clock nets was
       routed again (0 violations)
   * - final (``6_final``, both corners in one session)
     - -394.5
     - -111.9
     - the setup figure is a real path (below); the hold figure mixes the corners

The first ECO attempt stopped in the balance: ``clock_branch166`` reached no register,
since every copy on its tap ``u_ingress_gate.u_icg_c21`` had been merged back in the
tree's repair session; such branches are now listed and left alone (8 of 171). By the
logs, the clock stage took 8 minutes, routing 59, the ECO 52 (SS 9, FF 43, mostly the
route) and the final stage with the GDS 4.

Sign-off
--------

One full run, ``make signoff-top SIGNOFF_JOBS=14`` on ``6_final`` (6,685 s). Verdict:
**SIGNOFF FAIL**, 24 checks passed; failed: ir and record, each only because
``signoff/pending`` still held its row; open: rtl, slack, clocks, electrical; not
applicable: frozen, antenna, rebuilt, faults. Crossings, equivalence, DRC (0 violations),
LVS, every gate-level test, power (107.0 mW) and the IR drop pass.

.. code-block:: text

   OPEN  rtl          6 of 7 items passed
           fail random: 222 differences from the RTL in 64 random runs of 20000 cycles:
                u_lane3/dec_wr_data[0] in cycle 0, ... and 217 more
           note: not a full proof: 12 of 40099 compare points rest on 20000 random cycles
   OPEN  slack        35 of 42 items passed
           fail setup/func/SS: -0.39446 ns, u_lane2/out_valid to enable_copy12_r16/D;
                569 of 26892 endpoints miss, by 30.88 ns in all
           fail hold/func/FF: -0.0154 ns, link_line_data[796] to line_data[796]$_DFF_P_/D;
                6 of 26854 endpoints miss, by 0.02859 ns in all
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 318 pins over; worst u_window.entry[1154]$_DFFE_PP_/SI 0.5203 ns
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 119.85 ps (at most 60), dec_wr_data[32]$_DFFE_PP_/CLK; 1 of 11281 pins over
   FAIL  ir           2 of 3 items passed
           pass drop/VDD: 1.8579 % (at most 2.5), 13 mV at place25202 (64.206, 254.07)
           pass drop/VSS: 2.3486 % (at most 2.5), 16.4 mV at clock_branch67_3 (402.84, 79.92)
           fail pending/*: nothing fails under the pending row tresco_hdm:ir: remove the row
   FAIL  record       0 of 1 items passed
           note: 17 figures were written to runs/signoff.csv, not compared

The ir and record rows are removed from ``signoff/pending`` with this record, and
``runs/signoff.csv`` holds this run's figures. The worst paths of each mode and corner are
in ``runs/reports/tresco_hdm_seventh_pass_worst_paths.txt`` and the routed layout in
``runs/pictures/tresco_hdm_routed_seventh_pass.png``.

.. list-table:: against the last full run
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - sixth pass
     - seventh pass
   * - setup at SS
     - -523.8 ps, 357 endpoints (merged copies' nets)
     - -394.5 ps, 569 endpoints (hold buffers of the FF session)
   * - setup at TT
     - -53.6 ps
     - +43.8 ps
   * - hold (SS, TT, FF)
     - -10.8, -7.5, -7.9 ps; 6 endpoints at FF
     - -6.5, -10.5, -15.4 ps; 6 endpoints at FF, all input port registers
   * - slew at SS
     - 367 pins over, worst 1.812 ns
     - 318 pins over, worst 520.3 ps
   * - capacitance
     - 4 pins over
     - none over
   * - port register skew at SS
     - 61.5 ps, 175 of 2,631 over 50 ps
     - passes (45.6 ps at most over the corners)
   * - register clock slew at TT
     - 173.2 ps on 44 pins
     - 119.9 ps on 1 pin (``dec_wr_data[32]/CLK``)
   * - IR drop
     - 2.94% VDD, 3.30% VSS
     - 1.86% VDD, 2.35% VSS (pass; estimates)
   * - power
     - 104.3 mW
     - 107.0 mW
   * - cell area
     - 11,049 um2
     - 11,700 um2
   * - tree, every flop and SRAM pin, flat
     - 469.9 to 669.8 ps, skew 199.9 ps
     - 474.6 to 634.7 ps, skew 160.1 ps
   * - lane clock pins
     - 29.0 ps apart
     - 11.3 ps apart (pass)
   * - gate enables, flat at SS
     - -523.8 ps, 75 of 2,603 negative
     - -130.8 ps, 18 of 2,610 negative

Own checks
----------

``make signoff-checks`` on this run's netlists and parasitics: reset simulation (0 of 16
unknown), gated share 96.9% of 28,905 flops, SLVT 3.8% of 149,829 cells, the lane's own
tree (61.1 ps skew), the flat skew in each lane (75.5 to 75.7 ps), the lane clock pin
spread (11.3 ps), shift timing, every chain's flush and the new register copy check (366
copies, 118 free-running and 248 gated, each with an original of its cell function and
inputs) pass. The top tree (474.6 to 634.7 ps, skew 160.1 ps), flat func timing (setup
-415.1 ps at SS, hold -15.2 ps at FF), lane port budgets at SS (295 of 1,336 outside,
worst ``u_lane3/in_hdr[14]`` at -224.4 ps), gate enables (-130.8 ps), the copies off the
scan chains (359) and the placed floorplan's chains of 1,201 fail.

Faults found
------------

* **The 25 ps hold margin.** At 10 ps the sixth pass's FF session inserted 1,423 hold
  buffers. At 25 ps this one buffered 6,500 endpoints with 9,349 buffers, since most
  short paths between registers hold by 10 to 25 ps at FF; among them 20 buffers in a row
  on ``u_lane2/out_valid`` to ``enable_copy12_r16``, which missed setup at SS by
  394.5 ps (each of them 28 to 63 ps at SS). The session's guard reads setup at FF with
  late cell delays doubled, and these buffers passed it; how far the guard misjudged them
  was not measured. The same buffers drive scan inputs over long wires
  (``u_window.entry[1154]/SI``, 520.3 ps of slew at SS), and no electrical repair follows
  them. Hold after the route still read -13.3 ps at FF, against -2.2 ps in the sixth pass
  at 10 ps (next item).
* **Balance and repair on estimated clock nets.** The balance changed 124 nets of the
  tree in the SS session, and both repairs read those clock nets on estimated parasitics.
  Hold at FF read +25.0 ps after the repair and -13.3 ps after the route, at input port
  registers (``line_data[796]``) whose capture clock the balance had moved.
* **Taps left empty.** Eight taps made for copies lost every copy to the merge in the
  tree's repair session and kept their trees and branches; the balance stopped on the
  first of them until it learned to skip them.
* **Branches that cannot come down.** Three branches stayed over 600 ps after the
  balance, with too few delay buffers to take off (``u_control_gate.u_icg_8``, the config
  decoder's nested gate with 345 registers, at 641.2 ps with one).

Lane clocks in shift
--------------------

The hold buffers on ``u_lane2/out_valid`` are not needed in func: on ``6_eco`` at FF
every path through that pin holds by 241.1 ps or more (``enable_copy13_r14`` the
nearest). In shift they are: with ``constraints/tresco_hdm/shift.sdc`` the same path
holds by 71.7 ps with them, because the lane clocks start at the lane gate with no
latency (``clock source latency 0.0``, ``u_lane_gate2.u_icg/GCLK`` at 0.0 ps,
``u_lane2/lane_clk`` at 0.6 ps) where func traces them from ``core_clk`` through the trunk
(169.9 ps at FF). The cause is the case analysis on ``test_mode``, which holds the lane
gates' ``SE`` high: without it the shift run traces the trunk and reads 241.1 ps, as func
does; without the case on ``scan_en`` it still reads 0.0 ps, and ``-combinational`` on
the generated clocks changes nothing (OpenROAD sessions on ``6_eco`` with sign-off's SDC
variants, FF alone). So every shift analysis, the flow's hold repair and sign-off's shift
groups included, takes the lane clocks about 170 ps early at FF: hold from the lanes to
the top is that much too hard, which put the hold buffers on the lanes' outputs that
then miss setup at SS in func, and hold from the top into the lanes is that much too
easy, which no run has yet measured correctly. The shift constraints need lane clocks
that keep their latency with the gates held open.

Scratch trial of the next ECO
-----------------------------

On a copy of this pass's routed database, an ECO with the balance in a session of its
own (its 124 changed nets routed incrementally and extracted, setup -213.2 ps at SS
after) and hold at 10 ps read -4.2 ps at SS after the SS session (241 hold buffers at SS)
and inserted 1,374 hold buffers at FF (241 in shift, 1,133 in func); its 5,662 changed
nets were again routed in full, and hold at FF read +10.0 ps before that route and
-20.0 ps after it (``head_entry[288]`` to ``u_window.entry[656]``, and input port
registers). The route of every signal net after the hold repair therefore remains the
cause of the last hold misses. ``signoff run --only slack,clocks,electrical`` on the
trial's final layout read setup -270.6 ps at SS (407 endpoints, 13.94 ns in all; TT and
FF pass), hold -11.0 ps at SS, -9.2 ps at TT and -20.0 ps at FF (10 endpoints), 338 slew
misses at SS, and clocks as in the full run (port register skew passes;
``dec_wr_data[32]/CLK`` alone over the slew limit, 122.9 ps at TT). Its worst setup
path is again ``u_lane2/out_valid``, now to ``link_ready``: of its 11 hold buffers, five
(``hold43076`` and four more, found in both runs) come from the tree's FF session on
placement estimates and six from the ECO. The lane's outputs across the die to the port and enable registers need
delay for hold in shift only, where the lane clocks lose their latency (above), and the
same buffers then take setup room at SS in func.

Hand-off
--------

``make handoff`` wrote the views of both levels from this run (the top's from ``6_final``
with sign-off's parasitics), and ``make handoff-check`` passes at every corner: every
port has an arc, worst port setup +48.6 ps at SS, +216.0 ps at TT, +264.4 ps at FF, hold
+60.0, +43.4 and +31.5 ps; mean ``core_clk`` arrival at the top's registers 517.8 ps at
SS. ``make latency-table`` stops with ``FAIL clock_latency_table: tap clock_free_tapc22
has no leaves``, one of the eight empty taps, so ``doc/clock_latency.rst`` still shows the
third pass.

Next
----

* Shift constraints whose lane clocks keep their latency with ``test_mode`` held high
  (above); then the hold repair in shift no longer buffers the lanes' outputs, and shift
  hold into the lanes is measured for the first time.
* The ECO as in the scratch trial, plus a hold repair that survives its route: an
  incremental route of the hold session's nets instead of a route of every net, which
  needs the router to get past DRT-1231 at pins beside new cells.
* An electrical repair after the hold repair, at SS on the hold session's result.
* Empty taps taken off in the tree's repair session, after the merge (``08cd1ab``). A
  scratch clock stage from this pass's placement with that change took off the 8 empty
  taps with 107 cells and read setup -79.4 ps at SS, hold +5.0 ps at FF, the tree 464.7 to
  602.2 ps on placement estimates (skew 137.5 ps, lane clock pins 10.5 ps apart), and
  ``make copy-check`` passes on it (366 copies).
* The three branches above 600 ps: their taps need a shorter path or more drive, since
  they have no delay left to take off; then the top's skew (160.1 ps) and window.
