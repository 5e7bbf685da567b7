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
