Top eighth pass: nested-gate taps for far copies, shift hold with the lane clocks' latency, trim sessions after the ECO's route
==============================================================================================================================

The eighth pass runs the top again from the clock stage, on the sixth pass's placement
and the rebuilt lane's views, with ten threads (detailed routing on fourteen). The
clock stage and routing ran the scripts of commit ``3dcb5d2``, the ECO up to trim_ss
those of ``7e84c55``, and trim_ff and eco_route those of ``9fde922``. Sign-off is one full
run with ``--record``.

Changes
-------

* **Shift hold with the lane clocks' latency** (``4e03b59``). ``signoff help closing``
  (version 1.6d) says that an ICG cell whose ENA or SE is held at 1 passes no rising edge
  in OpenSTA, and that sign-off times such registers. Under ``shift.sdc`` the case on
  ``test_mode`` holds every gate's SE at 1, so the flow's shift sessions saw the
  generated lane clocks without their source latency (``u_lane2/lane_clk`` at 0.6 ps at
  FF, 169.9 ps in func, seventh pass). The seventh pass's hold repair therefore buffered
  the lanes' outputs for shift, and sign-off, which passes the edge, read setup at SS
  -394.5 ps in func through those buffers. Sign-off's own shift reports of that pass show
  the edge through the lane gates (``u_lane_gate0.u_icg/GCLK`` at 187.7 ps at FF). The
  flow's shift sessions now free ``test_mode`` after reading the shift constraints: the
  port has no input delay, so it launches nothing, and ``scan_en`` stays at 1.
* **Trim sessions after the ECO's route** (``4e03b59``, ``9176b6d``). The hold session
  changes more than 2,000 nets, so every signal net is routed again, and that route
  moved what the repairs had read: in the seventh pass's scratch ECO trial it left hold at
  FF at -20.0 ps on 10 endpoints and 338 pins over the slew limit at SS. Two more
  sessions now start from that route's extraction: ``trim_ss`` repairs slew, capacitance,
  setup and hold at SS, ``trim_ff`` hold at FF, both at a hold margin of 10 ps, and the
  nets that they change are routed incrementally. A pin without access point (DRT-1231)
  takes the wires of its instance's nets off and the route runs again; violations that
  the router leaves take the wires of their signal nets off for one more route.
* **Taps for copies under nested gates** (``3dcb5d2``). A register copy with no leaf of
  its clock within 50 um got a tap of its own only under a regional gate. Under a gate
  that synthesis nested behind one, it hung on the nearest leaf however far: the lane
  copies under ``_73492_`` spread that gate's tree along all four lanes' edges (331
  registers over 220 um), behind ``u_control_gate.u_icg_8``, whose leaves came out at up
  to 634.7 ps on sign-off's parasitics, and sign-off read 119.9 ps of clock slew at TT on
  ``dec_wr_data[32]/CLK``. Such a copy now gets a copy of the nested gate behind a
  regional copy of its own, which is the tap.
* **SRAM taps 25 ps ahead of the registers** (``3dcb5d2``, ``7e84c55``): 525 ps at the
  clock stage and in the ECO's branch balance, instead of 510. The seventh pass's
  earliest SRAM pin read 474.6 ps, under the window, and no read path from an SRAM had
  less than 235 ps of setup slack at SS (flow extraction).
* **The slow data derate in FF sessions only.** The setup session's hold repair at SS
  had doubled late cell delays for its setup guard, as the FF sessions do to stand in for
  SS; at SS it reads SS itself.

Scratch trials
--------------

.. list-table:: trials before the run (scratch build folders)
   :header-rows: 1
   :widths: 30 70

   * - trial
     - result
   * - clock stage with nested-gate taps, seventh pass's placement (SRAM target 510 ps)
     - top leaves 489.6 to 582.7 ps (was 602.2), skew 118.0 ps (was 137.5), SRAM pins
       464.7 to 534.6 ps; setup -75.5 ps at SS (was -79.4), hold +5.0 ps at FF; the copy
       check passes (placement estimates, ``scripts/clock_report.tcl``)
   * - ``trim_ss`` and ``trim_ff`` on the seventh pass's scratch ECO database (margin 5 ps)
     - ``trim_ss``: 428 slew misses, 308 buffers and 48 resized cells, 24 hold buffers at
       SS, 826 nets changed; ``trim_ff``: hold at FF -22.7 ps before, 134 hold buffers,
       +5.0 ps before the route; the route stopped once on DRT-1231 at
       ``u_write_buffer.u_north.g_bank[0].u_free_list.free_map[39]/D``, passed it with that
       flop's nets unrouted, and then held 467 violations from its 6th iteration to its
       30th; hold -2.0 ps at FF after it. In a further scratch session the wires of the 334
       signal nets in those violations came off and one more route left none.
       ``signoff --only slack,clocks,electrical`` on that database: slew misses at SS 338
       to 27 (worst 458.4 ps at ``wire38345/A``, a buffer of the ``test_mode`` net), hold
       at FF one endpoint at -3.4 ps, at SS and TT none; setup still -307.0 ps through the
       shift buffers of that database.

Stages
------

.. list-table:: eighth pass, flow figures (ps; one corner a session where marked)
   :header-rows: 1
   :widths: 30 16 16 38

   * - stage
     - setup WNS
     - hold WNS
     - note
   * - tree, SS session (``4_clock_setup``)
     - -74.7
     - -
     - 440 lane update copies, 41 enable copies of 785 cells, 30 taps for copies (some of
       them nested-gate pairs), 6 taps left without leaves and taken off (80 cells); tree
       on placement estimates 486.6 to 593.9 ps (insertion passes), skew 107.3 ps, SRAM
       pins 486.6 to 545.0 ps, lane clock pins 10.7 ps apart; the copy check passes
       (327 copies); TNS -11.9 ns (seventh pass -79.8 ps)
   * - tree, FF session (``4_clock``)
     - -
     - +4.9
     -
   * - global route
     - -381.5
     - -103.7
     - 0 overflow
   * - global route, repaired
     - -302.8
     - -106.7
     -
   * - detailed route (``5_route``)
     - -284.3
     - -109.0
     - 0 violations (seventh pass -332.1 ps)
   * - ECO balance (SS, own route)
     - -168.3 before, -162.8 after
     - -
     - 169 branches, none without leaves; routed, the branches read 29 ps early to 116 ps
       late of their targets (median 35 ps late), and the SRAM taps 48 to 81 ps late;
       132 moved (179 delay buffers off, 3 on); west H arm to BUFx12f RVT; 137 nets
       routed incrementally, 0 violations
   * - ECO setup session (SS)
     - +5.2 before the route
     - -
     - 202 buffers for slew, 863 cells resized for setup (648 of them Vt swaps), 186 hold
       buffers at SS; 2,704 nets changed
   * - ECO hold session (FF, ``6_eco_route``)
     - -
     - -31.8 before, +10.0 before the route, -11.5 after it
     - 1,354 hold buffers for 1,100 endpoints (the seventh pass: 9,349 at 25 ps); 5,190
       nets changed, so every signal net but the unchanged clock nets was routed again
       (0 violations)
   * - trim_ss (SS)
     - -189.7 before, +5.1 before the route
     - -
     - the full route took setup from +5.2 to -189.7 ps (TNS -5.9 ns); 419 slew misses, 312
       buffers and 38 resized, 270 cells resized for setup, 94 hold buffers at SS; 1,593
       nets changed
   * - trim_ff (FF)
     - -
     - -20.6 before, +10.0 before the route, +7.1 after it
     - 317 hold buffers for 254 endpoints; 2,128 nets changed and routed incrementally:
       DRT-1231 once (``head_entry[195]/SE``), passed with that flop's nets unrouted, then
       735 violations held from the 5th iteration to the 30th; two further routes in the
       same session with the wires of the 557 signal nets in them taken off came back to
       the same 735 (this session was stopped there and run again without them)
   * - eco_route (``6_eco``)
     - -
     - +7.1
     - the 557 nets routed in a session of their own: 0 violations
   * - final (``6_final``)
     - -116.7 at SS alone (flow extraction, probe); -197.2 in the final report
     - -
     - the final report loads both corners in one session, which mixes the lane clocks'
       latency; at SS alone the worst path is ``head_valid[0]`` to ``link_ready`` through
       one hold buffer of trim_ff and a slew buffer of trim_ss (``wire44188``, BUFx2
       driving 38.3 fF at 254.8 ps of slew after the route), TNS -1.71 ns

By the logs, the clock stage took 8 minutes, routing 55, the ECO balance 12, the setup
session 6, the hold session 32 (mostly its route), trim_ss 3, trim_ff 26, eco_route 13
and the final stage with the GDS 3. The trim_ff session was first run with the stalled
violations routed again in the same session; after the second identical 735 it was
stopped, ``flow/tresco_hdm/eco_route.tcl`` written, and trim_ff and eco_route run by hand
with make's commands from the new ECO stamp (commit ``9fde922``), so that ``make
final-top`` took the result as current.

Sign-off
--------

One full run, ``make signoff-top SIGNOFF_JOBS=14`` on ``6_final`` (6,644 s). Verdict:
**SIGNOFF OPEN**, 25 checks passed; open: rtl (tool row), slack, clocks, electrical, each
under its row of ``signoff/pending``; not applicable: frozen, antenna, rebuilt, faults,
record. Crossings, equivalence, DRC, LVS, every gate-level test, power (105.5 mW) and the
IR drop pass, and hold passes in both modes at every corner.

.. code-block:: text

   OPEN  rtl          6 of 7 items passed
           fail random: 144 differences from the RTL in 64 random runs of 20000 cycles:
                u_lane3/dec_wr_data[0] in cycle 0, ... and 139 more
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 33 pins over; worst wire38351/A 0.4261 ns (at most 0.32),
                u_ingress_gate.u_icg_9/SE 0.4014 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed
           fail setup/func/SS: -0.11665 ns (at least 0), head_valid[0]$_SDFF_PN0_/QN to
                link_ready$_DFF_PN0_/D; 71 of 26820 endpoints miss, by 1.715 ns in all
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 152.35 ps (at most 60), u_config.decoder[46]$_DFFE_PP_/CLK;
                5 of 11242 pins over
   PASS  ir           2 of 2 items passed
           pass drop/VDD: 1.8993 % (at most 2.5), 13.3 mV at clock_free_tap12 (402.84, 97.47)
           pass drop/VSS: 2.3973 % (at most 2.5), 16.8 mV at clock_branch58_3 (402.84, 79.92)
   SIGNOFF OPEN tresco_hdm (not signed off): 25 passed; open: rtl, slack, clocks,
           electrical; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` holds this run's figures. The worst paths of each mode and corner are
in ``runs/reports/tresco_hdm_worst_paths.txt`` and the routed layout in
``runs/pictures/tresco_hdm_routed_eighth_pass.png``.

.. list-table:: against the last full run
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - seventh pass
     - eighth pass
   * - verdict
     - SIGNOFF FAIL, 24 passed (ir and record on stale rows)
     - SIGNOFF OPEN, 25 passed
   * - setup at SS
     - -394.5 ps, 569 endpoints, 30.88 ns
     - -116.7 ps, 71 endpoints, 1.715 ns
   * - hold (SS, TT, FF)
     - -6.5, -10.5, -15.4 ps
     - pass at every corner in both modes (+1.8 ps at the worst)
   * - slew at SS
     - 318 pins over, worst 520.3 ps
     - 33 pins over, worst 426.1 ps
   * - register clock slew at TT
     - 119.9 ps on 1 pin
     - 152.4 ps on 5 pins (``u_config.decoder[46]/CLK``)
   * - port register skew
     - passes (45.6 ps at most)
     - passes (43.3 ps at most)
   * - IR drop (estimates)
     - 1.86% VDD, 2.35% VSS
     - 1.90% VDD, 2.40% VSS
   * - power (estimate)
     - 107.0 mW
     - 105.5 mW
   * - cell area
     - 11,700 um2
     - 11,124 um2
   * - tree, every flop and SRAM pin, flat
     - 474.6 to 634.7 ps, skew 160.1 ps
     - 477.8 to 591.3 ps, skew 113.5 ps (the top alone 477.8 to 587.3, 109.5)
   * - lane clock pins
     - 11.3 ps apart
     - 16.7 ps apart
   * - gate enables, flat at SS
     - -130.8 ps, 18 of 2,610 negative
     - -55.5 ps, 159 of 2,617 negative (the top's own -20.3 ps)
   * - rtl's random differences
     - 222
     - 144

Own checks
----------

``make signoff-checks`` on this run's netlists and parasitics: reset simulation (0 of 16
unknown), gated share 96.8% of 28,866 flops, SLVT 4.0% of 142,033 cells, the lane's own
tree (61.1 ps skew), the flat skew in each lane (75.2 to 75.6 ps), the lane clock pin
spread (16.7 ps), every chain's flush (5 lane and 30 top chains) and the register copy
check (327 copies) pass. The top tree (477.8 to 587.3 ps, skew 109.5 ps; the early end is
the SRAM pin ``g_queue[0].u_queue.u_ram.u_ram_hi/rclk``, the top's flops read 492.6 to
587.3 ps), the block (477.8 to 591.3 ps, skew 113.5 ps against 100), flat func setup at
SS (-116.7 ps), lane port budgets at SS (176 of 1,336 outside, worst
``u_lane3/in_hdr[14]`` at -254.5 ps), gate enables (-55.5 ps), the copies off the scan
chains (319) and the placed floorplan's chains of 1,201 fail.

Flat shift hold read -67.1 ps at FF in that run, from ``u_lane3/out_valid`` with the lane
clock at 118.6 ps against 347.8 ps at the top's register: the flat script read the shift
constraints with the ``test_mode`` case, which cost the lane clocks their latency as it had
cost the flow's sessions. With the case taken off in the script (``4b68511``), ``make
flat-timing`` on the same netlists and parasitics reads shift hold +6.2 ps at FF (pass),
shift setup +633.9 ps at SS, and func as before (setup -116.7 ps at SS, hold +6.2 ps at
FF).

Hand-off
--------

``make handoff`` rebuilt the views of both levels from this run's final databases and
sign-off's parasitics, one corner a session. ``make handoff-check`` passes: all 30 views
present, 2,755 pins on the edges, every port but the 16 constant ones with an arc, worst
port setup +123.9 ps at SS (``link_ready``) and hold +21.8 ps at FF; mean ``core_clk``
arrival 512.0, 385.8 and 315.9 ps at SS, TT and FF. ``make latency-table`` wrote
``doc/clock_latency.rst`` from this run (no tap is left without leaves now): leaves 477.8
to 591.3 ps at SS and 276.2 to 374.7 ps at FF.

After the run
-------------

A second trim round ran in a scratch build on this pass's ``6_eco`` (trim_ss, trim_ff and
eco_route of ``9fde922``; its first trim_ff was killed for memory while sign-off ran and
was run again): trim_ss read setup -116.7 ps before and +5.2 ps after its repair (330 nets
changed); trim_ff put in 46 hold buffers for 42 endpoints, changed 402 nets and routed
them incrementally with no violation (hold +9.0 ps at FF after the route), so eco_route
had nothing to do. ``signoff --only slack,clocks,electrical`` on that layout: setup -79.8 ps
at SS (``trk_wr_line[8]`` to ``u_lane0/trk_wr_line[8]``, 41 endpoints, 1.196 ns), hold
passes, slew misses 25 at SS (worst 364.6 ps), register clock slew 152.2 ps at TT on the same 5 pins. Each round repairs on estimates for the
nets that it adds and the route moves them; the round converges slowly, and the worst path
left is a register that captures a port and so stays shared by the four lanes.

Faults found
------------

* **The full route of the hold session undoes the setup repair.** The setup session ended
  at +5.2 ps on estimates for its new nets; routed again with every other signal net, the
  database read -189.7 ps at SS (TNS -5.9 ns). The trim sessions brought it back to +5.1 ps
  before their own route and -116.7 ps after it, on the nets that they added.
* **Incremental routes stall.** With 2,128 nets changed, the router stopped once on a pin
  without access point and, past it, held 735 violations for 25 iterations; in the same
  session the same nets came back to the same 735 twice. A session of its own routed them
  clean. The second trim round (402 nets) routed clean at once.
* **Shift analysis in OpenSTA.** Besides the flow, the flat timing script lost the lane
  clocks' latency in shift (above); sign-off itself times through the lane gates.
* **Shared port registers.** ``u_snoop.taken_valid`` and ``trk_wr_line`` capture ports and
  so are not copied per lane; their wires to the four lanes are the worst lane port budgets,
  the lanes' gate enables and the scratch round's worst setup path.
* **Clock slew at ``u_config.decoder``.** Five register clock pins read 152.4 ps at TT; the
  tree under that tap was not examined in this pass.

Open after this pass
--------------------

Setup at SS (-116.7 ps; -79.8 ps after a second trim round), 33 slew pins, the clock slew
of five ``u_config.decoder`` pins, the tree's skew (109.5 ps in the top, 113.5 ps across
the block) and its early SRAM pin (477.8 ps), the lane port budgets and gate enables fed
by shared port registers, the copies off the chains, the chains of 1,201 and the rtl tool
row. Each stands in ``signoff/pending`` with its figure.
