Top fifteenth pass
==================

The top built again by make from synthesis on the mended RTL of commit ``9e442dd``, on the
lane of ``runs/lane_port_mends.rst``, in a build of its own at ten threads, with the flow of
the fourteenth pass and the commits after it (split points in the lane row go north of
it). It started on 2026-12-27 from commit ``0cf6bd4``.

Synthesis and placement
-----------------------

Synthesis gave 45,368 cells, 10,907 flops and 58 clock gates (45,262 and 10,915 in the
first synthesis). The floorplan read 40,658 um2 of instances in a 118,749 um2 core (34.2%).
Placement took 28 minutes at 6.9 GB:

.. code-block:: text

   TIMING 3_global_place setup_wns_ss -538.7 setup_tns_ss -229957.5 hold_wns_ff -29.9 hold_tns_ff -3825.7
   TIMING 3_place setup_wns_ss 9.8 setup_tns_ss 0.0 hold_wns_ff -29.6 hold_tns_ff -469.8

The worst path before the placement's repair is the egress parity from a write-buffer
line register, whose output slewed at 726 ps before buffering; no path through the mended
logic (the drain's second pick, the lanes' ingress compare) is among the worst paths that
the global placement's report lists, and the placed design meets setup on estimates. ``make floorplan-placed`` on this placement: FLOORPLAN CHECK PASS at both levels,
channels 10.7, 11.1 and 10.7 um, core chains of 973 to 982 flops and the remainder chain
of 105, 10,892 scan flops and 15 without scan.

Clock stage
-----------

.. code-block:: text

   copies: 969 lane update copies (500 of registers that capture a port, 271 of which took their original's place), 1611 buffers left driving nothing removed
   copies: 42 enable copies of 828 cells in all
   copies: 31 taps added for copies out of reach of their clock's leaves
   eco: 151 register copies merged back
   TIMING 4_clock_setup setup_wns_ss -76.2 setup_tns_ss -20610.3 (ss alone)
   TIMING 4_clock hold_wns_ff 5.0 hold_tns_ff 0.0 (ff alone)

against -75.4 ps and +5.0 ps on the fourteenth pass's placement. The worst paths at SS are
the recovery checks from ``core_rst_sync_n`` to the port flops and enable copies (-76.2 to
-70.8 ps), as in the fourteenth pass. ``link_ready`` sits on a tap of its own
(``clock_free_tap3``, one load at 3.1, 6.1 um).

``scripts/scan_flush.py`` on the netlist written from ``4_clock`` (with the chains as the
clock stage restitched them and the lane's sign-off netlist under it): all 30 chains of
28,534 flops flush, 0 failed, and 888 scan flops are off the chains (enable copies and lane
update copies, which take their original's scan input). The same run on the netlist of
``3_place`` with the restitched chain file shifted every chain end to end but found flops
in another order than the file, as it must once the clock stage has restitched.

Route
-----

make routed it in 51 minutes at 22.0 GB, to 0 violations:

.. code-block:: text

   TIMING 5_global_route setup_wns_ss -303.2 setup_tns_ss -152951.9 hold_wns_ff -104.2 hold_tns_ff -46586.2
   TIMING 5_route setup_wns_ss -302.7 setup_tns_ss -154690.4 hold_wns_ff -95.5 hold_tns_ff -39636.5

against the fourteenth pass's -314.7 ps, -217,298 ps and -126.0 ps at the same stage. The
ECO's balance session routed incrementally to 0 violations and read -232.0 ps (TNS
-121,985 ps) at SS, flow extraction. Its worst paths by group:

.. code-block:: text

   core_clk   -232.0  u_window.waiting[5] to g_queue[0].u_queue.u_ram.u_ram_lo
   lane_clk0  -158.5  u_snoop.taken_valid to u_lane0 (trk_wr_valid, which is not a register and has no lane copy)
   lane_clk0  -121.9  dec_wr_data[75] to u_lane0
   lane_clk1  -114.4  u_snoop.taken_valid to u_lane1
   lane_clk2   -36.2  row_hdr[186] to u_lane2
   lane_clk3  -102.9  row_hdr[306] to u_lane3

None of them runs through the drain's picks. The repairs of the ECO's later sessions work
on these.

The routed layout before the ECO is ``runs/pictures/tresco_hdm_routed_fifteenth_pass.png``.

The tune session took 381 swaps: top tree from 490.9 to 581.8 ps (90.9 ps of skew) to 505.4
to 558.8 ps (53.4 ps), flow extraction without derates, and setup -222.8 ps at SS.

The setup session read -222.8 ps before its repair and -104.9 ps (TNS -338.7 ps) after it,
on estimates for the nets it changed (the fourteenth pass: -199.2 to -38.7 ps). What it left
is at the lane pins of the broadcasts that have no lane copy: ``advance`` into ``u_lane0``
at -104.9 ps (launched at 571.8 ps, 340 ps of buffers across the die to the lane's west
end) and ``u_snoop.taken_valid`` (``trk_wr_valid``) into ``u_lane0`` at -74.8 ps and
``u_lane1`` at -41.8 ps, then ``dec_wr_data`` into ``u_lane0`` down to -42.2 ps. The hold
session repaired -22.7 to +10.0 ps on estimates, changed enough nets that every signal net
but the unchanged clock nets was routed again (67,176 wires, 0 violations), and read hold
-5.2 ps (TNS -18.8 ps) at FF after that route (the fourteenth: -4.6 ps).

The first trim round's tune found the tree at 497.5 to 572.9 ps (75.4 ps) and took it to
507.9 to 559.0 ps (51.2 ps) with 188 swaps; the round started at setup -155.6 ps (TNS
-13,797 ps) at SS (the fourteenth: -150.4 ps, -7,553 ps).

The round's SS session left -323.5 ps (TNS -13,497 ps) on estimates for the nets it changed,
worse than the round's start: its worst paths run from ``row_hdr[4]`` through the bank
choice to the address pins of the north band's first SRAM (-323.5 to -301.8 ps, a 240 ps
wire behind a BUFx24 on the estimate), then the egress parity into ``poison_events``
(-256.7 ps) and ``advance`` into ``u_lane0`` (-184.3 ps). Its FF session read hold -17.8 ps
before and +10.0 ps after its repair, and +4.2 ps at FF after its incremental route, which
left 1,738 violations for the session of its own that routes them.

That session stopped with the session that ran it. The next session found the build intact
and resumed the round at its FF session, from the SS session's ``6_eco_trim`` and the tuned
``6_eco_route``, with the scripts of commit ``0cf6bd4`` at ten threads, so that the round
repeats what make runs. It did: the same 2,659 changed nets, three restarts on pins without
access point, 1,738 violations left and hold +4.2 ps at FF. The session of its own then took
the wires of 605 nets off and routed them to 0 violations:

.. code-block:: text

   eco_route: 1738 violations in .../reports/6_eco_drc.rpt
   eco_route: the wires of 605 signal nets taken off
   eco_route: detailed route left 0 violations
   TIMING 6_eco_rerouted hold_wns_ff 9.0 hold_tns_ff 0.0 (ff alone)

The rounds stopped after this first one, so that the final layout and a full sign-off run
fit the session (what make gives with ``TRIM_ROUNDS=1``). The last session put three
repeaters on nets whose far loads came within 20 ps of the slew limit and read setup at SS
on the flow's extraction:

.. code-block:: text

   eco_slew: 3 repeaters, detailed route left 0 violations
   TIMING 6_eco_slew setup_wns_ss -112.8 setup_tns_ss -1946.5 (ss alone)

The round's route took the -323.5 ps of the SS session's estimate to -112.8 ps. What is left
is at the lane pins of the broadcasts that have no lane copy in this pass: ``advance`` into
``u_lane0`` (-112.8 ps), ``u_snoop.taken_valid`` into ``u_lane0`` (-104.5 ps) and ``u_lane1``
(-83.7 ps), then the queue heads' write from the window (-61.6 ps,
``u_window.waiting[9]`` to ``g_queue[1].u_queue.head_entry[65]``) and the egress parity into
``poison_events`` (-47.6 ps).

.. list-table:: Setup at SS and hold at FF through the ECO (flow extraction, one corner a session)
   :header-rows: 1

   * - database
     - setup at SS
     - hold at FF
   * - ``5_route``
     - -302.7 ps (both corners loaded)
     - -95.5 ps (both corners loaded)
   * - balance, tune, setup and hold sessions (``6_eco_route``)
     - -104.9 ps, estimates for the changed nets
     - -5.2 ps
   * - round 1, start
     - -155.6 ps
     - -5.2 ps
   * - round 1, route of its own (``6_eco``)
     - not read
     - +9.0 ps
   * - repeaters (``6_eco``, last)
     - -112.8 ps
     - not read

Final layout
------------

``flow/tresco_hdm/final.tcl`` and the GDS writer ran by hand on that database, with the same
commands as make (15 minutes, 21.9 GB; GDS 28 s). The rail stacks' 538 nets routed again to 0
violations. Its own timing line reads both corners in one session, where the lane clocks'
latency mixes the corners (``core_clk`` reads -61.9 ps against -61.6 ps in the repeater
session, which loads SS alone, but ``lane_clk0`` -239.4 ps against -112.8 ps), so only
sign-off's figures count for this database (``make pictures`` drew the final layout into
``runs/pictures/tresco_hdm_routed.png``):

.. code-block:: text

   final: the rail stacks' 538 nets routed again, 0 violations left
   TIMING 6_final setup_wns_ss -239.4 setup_tns_ss -35292.1 hold_wns_ff -108.8 hold_tns_ff -48812.8

Sign-off run
------------

``make signoff-top SIGNOFF_JOBS=6`` on ``6_final`` at commit ``acff7cf`` (the flow files
as at ``0cf6bd4``; the bench as at that commit), with signoff 1.6d, from 23:22 to 01:44
(2 h 22 min, beside the sixteenth pass's route):

.. code-block:: text

   FAIL  equiv        4 of 6 items passed, 2029 s
           fail registers: 6821 of 11238 registers' next states differ from the synthesised netlist: ack_level, dec_wr_data[0], ...
           fail macros: 691 of 4960 macro inputs differ from the synthesised netlist: u_lane3/scan_in[0], ...
           note: 902 registers of the final netlist have no partner: enable_copy10_r1, ...
   OPEN  rtl          3 of 6 items passed, 2282 s
   FAIL  electrical   12 of 13 items passed, 3176 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[22], scan_in[23], scan_in[29]
   FAIL  slack        36 of 42 items passed, 3180 s
           fail setup/func/SS: -0.11259 ns (at least 0), advance$_SDFF_PN0_/QN to u_lane0/advance; 139 of 27914 endpoints miss, by 1.952 ns in all
           fail hold/shift/SS: -0.05156 ns (at least 0), scan_in[29] to access_addr[2]$_DFFE_PP_/SI; 5 of 27906 endpoints miss, by 0.1449 ns in all
   PASS  clocks       16 of 16 items passed, 6934 s
   PASS  ir           2 of 2 items passed, 8246 s
   SIGNOFF FAIL tresco_hdm (not signed off): 25 passed; failed: equiv, slack, electrical; open: rtl; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top sign-off on the mended RTL against the last full run before it
   :header-rows: 1

   * - figure
     - twelfth pass (RTL before ``9e442dd``)
     - fifteenth pass
   * - setup at SS, func
     - +15.9 ps
     - -112.6 ps (139 endpoints)
   * - hold at FF, func / worst hold, shift
     - +4.6 ps / passed
     - +3.4 ps / -51.6 ps at SS (5 endpoints)
   * - port register skew, core_clk (at most 50 ps)
     - 61.0 ps at SS (fail)
     - 13.3 ps at SS, 23.5 ps at FF (pass)
   * - IR drop VDD, VSS (estimates)
     - 1.86%, 2.42%
     - 2.07%, 2.39%
   * - power on ``sustained_workload`` (estimate)
     - 105.9 mW
     - 112.2 mW
   * - cell area
     - 11,312 um2
     - 11,645 um2

Bench, coverage, mutants, gate-level tests, LVS, DRC, crossings, placement, routing,
clocks, power, IR drop and the goals pass. The setup miss is the one the ECO's last session
read (-112.8 ps in the flow): the broadcasts into the far lane without a lane copy, which
one trim round did not mend. The TT and FF corners miss at the same pin (-41.7 ps and
-5.2 ps).

Two misses are new and come from the fourteenth pass's flow changes, which no full run
had read before. The functional constraints hold ``scan_in*`` by case analysis, and the
ECO's hold sessions read the shift constraints on top of them, which left the scan inputs
held, so no session repaired hold from a scan input in shift (``scan_in[29]`` to
``access_addr[2]``, -51.6 ps at SS). And the clock stage's restitch joins each chain's new
first flop to the port's own net, so the placement's port buffer lost its load and was
removed; ports whose first flop stood far from them kept a wire buffer, but
``scan_in[22]``, ``[23]`` and ``[29]`` met their flops directly. Commit ``a8e2a59`` frees the
scan inputs with ``test_mode`` in every hold repair in shift, and puts a buffer back on each
scan input that meets a non-buffer load (a standalone run of those lines on this pass's
``6_eco_setup`` buffered exactly those three ports).

equiv fails. All 1,237 outputs are proved equal to
the synthesised netlist, and so are every register's clock and reset, but 6,821 registers'
next states and 691 lane inputs are not, among them all 20 lane scan inputs. The chains'
lane prefixes, also new in the fourteenth pass, drive each lane's scan inputs from a core
flop, where the synthesised netlist drives them from the ``scan_in`` ports, so those 20
inputs do differ in functional mode, although the lane reads them only with ``scan_en``
high. The rtl check shows the same pattern as equiv, with 7 outputs (``reg_rdata[30]``,
``xbar0_target[0..2]``, ``xbar1_target[0]`` and two more) left to its random runs.

The lane reads its scan inputs only with ``scan_en`` high, which the lane's own equiv and
rtl checks show with those inputs free, so the configuration now holds them at 0 in both
netlists, as it holds ``scan_en``. ``signoff run signoff/tresco_hdm.toml --only equiv,rtl``
with that hold, on the same database:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 153 s
           note: compared only with scan_en = 0, test_mode = 0, u_lane*/scan_in* = 0
   OPEN  rtl          6 of 7 items passed, 366 s
           fail random: 395 differences from the RTL in 64 random runs of 20000 cycles: u_lane3/dec_wr_data[0] in cycle 0, ... [open: tool: ...]
           note: not a full proof: 13 of 41665 compare points rest on 20000 random cycles (ack_rdata[4], ack_rdata[5], ack_rdata[6] and 10 more)

Every register, output and lane input of the final netlist is then proved against the
synthesised netlist, and against the RTL but for the 13 points that rest on the random runs,
whose differences are those of the tool row in ``signoff/pending``.

Own checks
----------

``make signoff-checks`` on that run's netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - tree, flat at SS
     - pass: insertion 498.6 to 572.8 ps, block skew 74.2 ps, each lane 72.6 to 72.8 ps
   * - top tree
     - pass: 499.2 to 560.8 ps, skew 61.6 ps, lane clock pins 298.8 to 308.8 ps
   * - flat timing
     - miss: setup -61.9 ps at SS in func, hold -33.8 ps at FF in shift; 3 of 1,336 lane
       ports outside their budgets at SS (worst ``u_lane0/advance``, -61.0 ps)
   * - gate enables
     - miss: -25.7 ps at ``u_lane0/_19657__clone4/ENA``, 9 of 2,667 negative
   * - gated share, SLVT share
     - pass: 96.6%, 5.9%
   * - floorplan, reset simulation
     - pass: chains of 973 to 982 flops; 0 of 16 control outputs unknown
   * - scan flush
     - 30 top and 5 lane chains flush; 888 register copies off the chains (miss)
   * - register copies
     - pass: 896 copies, each with its original's function, inputs and kind of clock

This is the first final top whose tree the ECO tuned by threshold-voltage swaps, and every
tree item passes on it.

Next
----

The lane copies left out ``u_lane0/advance`` and ``u_lane0/dec_wr_data[15]`` and ``[25]``:
on the placement their nets reach lane 0 through 9 buffers and an inverter (8 for lane 1,
5 for lane 3), and ``flow/tresco_hdm/copies.tcl`` gave up on a cone of more than 8 cells, so
the far lane's broadcasts, which need a copy most, had none. From the next commit the limit
is 16 cells. A scratch clock stage of that commit on this placement (four threads, so its
figures are not the pass's own) copied all three (972 lane copies against 969), leaving only
``trk_wr_valid``, which is the AND of ``u_snoop.taken_valid`` and ``ready_before`` and no
register; it read setup -77.9 ps (TNS -18,215 ps) against -76.2 ps (TNS -20,610 ps) and hold
+5.0 ps at FF, and lane 0's worst path moved from ``dec_wr_data[66]`` (-51.0 ps) to
``u_snoop.ready_before`` (-49.0 ps). The fifteenth pass itself ran on at commit
``0cf6bd4``'s flow, and its sign-off run shows the broadcasts that this fix copies as its
worst setup paths. The sixteenth pass (``runs/top_sixteenth_pass.rst``) takes this
placement through both fixes.
