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

**End (2026-12-27, about 21:00):** that session was running when the session ended, and
stopped with it. The pass has no final database; the next run resumes the rounds from
``6_eco_route`` with round 1 (``TRIM_FIRST_ROUND=1 flow/tresco_hdm/trim_rounds.sh``) or, on a
new machine, builds the pass again.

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
``u_snoop.ready_before`` (-49.0 ps). The fifteenth pass itself runs on at commit
``0cf6bd4``'s flow.
