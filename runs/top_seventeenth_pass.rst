Top seventeenth pass
====================

The seventeenth pass lays the top out on the RTL of commit ``9e442dd`` with the flow fixes
that the fifteenth pass's sign-off run called for (``runs/top_fifteenth_pass.rst``):

- every lane input that a register drives across the top gets a lane copy: the broadcasts
  (``trk_wr_*``, ``dec_wr_*``, ``advance``) through cones of up to 16 cells, the rows'
  headers and valids, the lane reset (``lane_rst_n``, which synthesis merges into one
  register for all four lanes), and ``trk_wr_valid``, the AND of two snoop registers, as a
  copy of that gate and its two registers (commit ``079c224``);
- every register copy joins the scan chains, where until then each took its original's scan
  input and stood off the chains (888 copies in the fifteenth pass), and a copy with an
  asynchronous clear gets a scan mux of its own (``079c224``);
- the scan inputs get their port buffers back and are freed for the shift hold repair
  (commit ``a8e2a59``);
- what an ECO session's incremental route leaves is routed in a session of its own, the way
  round the global router's fault that stopped the sixteenth pass (``079c224``;
  ``runs/top_sixteenth_pass.rst`` shows it taking that pass's 72 violations to none).

It runs by make in a build of its own at ten threads, from a checkout of the flow's commits
of 2026-12-28, on the lane of ``runs/lane_port_mends.rst``. The build took synthesis from
the sixteenth pass, which ran on the same RTL and scripts; the floorplan and placement ran
again, since the placement now also writes the chains to ``scan_chains_placed.txt``, from
which the clock stage stitches them again.

Clock stage
-----------

The clock stage ran four times before its result stood. Each run read the same placement.

.. list-table::
   :header-rows: 1

   * - run (flow)
     - setup at SS
     - what the run showed
     - fix
   * - 1 (``079c224``)
     - -248.9 ps
     - the asynchronous enable copies, now behind scan muxes of their own, were not merged:
       the merge looked for the original on the copy's D net, which the copy's mux now drives
       (``u_lane0`` to ``enable_copy34_r0/D``)
     - the merge finds the original through the mux's functional input (``938246a``)
   * - 2
     - -98.8 ps
     - 20 chain link buffers of merged copies stayed where the copies had stood, and a link ran
       through two of them (``u_window.entry[845]`` to ``entry[1308]/SI``, in func)
     - a merged copy's link buffer goes with it (``938246a``)
   * - 3 (``938246a``)
     - -78.7 ps
     - a scan flush of the database failed ``scan_in[25]`` and ``scan_in[1]``: the electrical
       repair had buffered the output of the copy at the head of ``scan_in[25]``, and the merge
       moved those buffers, chain link and all, to the original's output
     - the merge sorts each load behind the repair's buffers; the stage ends by following every
       chain through buffers (``check_chains``), which failed four chains on this database
       (``ca060ad``)
   * - 4 (``ca060ad``)
     - -78.7 ps
     - the result
     -

The fourth run:

.. code-block:: text

   copies: 984 lane update copies (500 of registers that capture a port, 277 of which took their original's place, 4 of logic from several registers), 1654 buffers left driving nothing removed
   copies: 42 enable copies of 828 cells in all
   scan: 1060 register copies join the chains
   scan: 30 chains stitched again leaf by leaf, 683 leaf groups, 414 link buffers removed
   copies: 83 chain links of register copies behind a buffer
   eco: 207 register copies merged back
   TIMING 4_clock_setup setup_wns_ss -78.7 setup_tns_ss -19673.2 (ss alone)
   clock: 270 cells of merged register copies taken off
   TIMING 4_clock hold_wns_ff 5.0 hold_tns_ff 0.0 (ff alone)
   scan: 30 chains of .../scan_chains.txt followed, 11755 flops

The sixteenth pass's clock stage read -77.9 ps and +5.0 ps. The top's chains now hold 991
to 1,011 flops in the core and 105 on cfg_clk; the lane chain prefixes hold 101 to 209, so
the longest chain, prefix and lane, is 1,091 flops (the specification's limit is about
1,200).

The scan flush (``scripts/scan_flush.py``) ran on a netlist written from this ``4_clock``
database by ``write_verilog`` (not sign-off's export), with the lane's final netlist and chain
file, by hand:

.. code-block:: text

   FIGURE scan_chains_failed 0 (limit 0, of 30 chains, 29387 flops)
   PASS 29368 of 29368 scan flops on a chain
   FIGURE scan_flops_off_chains 0 (limit 0)

On the third run's database the same flush failed ``scan_in[25]`` (1,006 of 1,186 output
bits wrong) and ``scan_in[1]`` (564 of 1,133).

Route
-----

.. code-block:: text

   TIMING 5_global_route_repaired setup_wns_ss -250.5 setup_tns_ss -138761.5 hold_wns_ff -119.0 hold_tns_ff -51384.8
   TIMING 5_route setup_wns_ss -261.2 setup_tns_ss -150303.2 hold_wns_ff -111.4 hold_tns_ff -44036.4
   [INFO DRT-0199]   Number of violations = 0.

The route took 62 minutes at 22.2 GB and left no violation. Its figures read both corners in
one session, as every pass's route stage does (the sixteenth pass: -333.3 ps and -103.8 ps);
the ECO's sessions read each corner alone.

ECO
---

.. code-block:: text

   TIMING 6_eco_balance_before setup_wns_ss -200.4 setup_tns_ss -110387.8 (ss alone)
   balance: 168 branches, 0 without leaves, 115 moved, 12 delay buffers added, 124 taken off
   eco balance: 133 nets differ from the routed database
   eco: detailed route left 0 violations
   TIMING 6_eco_balance setup_wns_ss -196.8 setup_tns_ss -107588.0 (ss alone)
   eco_route: nothing to route
   eco_tune: 82 swaps, 503.8 to 577.2 ps, skew 73.5 ps (from 485.2 to 597.1 ps, 111.9 ps)
   eco setup: 3087 nets differ from the routed database
   TIMING 6_eco_setup_placed setup_wns_ss -18.8 setup_tns_ss -18.8 (ss alone)

The balance's incremental route of its 133 nets ended clean, so its route session had
nothing to do. After the setup session one endpoint missed on placement estimates:
``snp_line[6]`` into ``lane_copy_u_lane0_trk_wr_line_6__r0``, a port register's lane copy at
its split point, -18.8 ps; the next worst endpoints read +5.1 ps. The fifteenth pass's setup
session read -104.9 ps, at ``advance`` into ``u_lane0``.

.. code-block:: text

   TIMING 6_eco_route_before hold_wns_ff -45.6 hold_tns_ff -913.4 (ff alone)
   eco hold: 5424 nets differ from the routed database
   TIMING 6_eco_route_placed hold_wns_ff 10.0 hold_tns_ff 0.0 (ff alone)
   eco: every signal net but the unchanged clock nets routed again (67029 wires taken off)
   eco: detailed route left 0 violations
   TIMING 6_eco_route hold_wns_ff -4.2 hold_tns_ff -4.2 (ff alone)
   eco_route: nothing to route
   eco_tune: 26 swaps, 501.5 to 568.9 ps, skew 67.4 ps (from 494.7 to 577.2 ps, 82.6 ps)
   eco trim_ss: 6_eco_route starts at setup -133.7 ps (SS), 123 slew, 0 capacitance and 5 clock slew misses (SS), hold -4.2 ps (FF), 26 tune swaps

Every scan input met only buffers at the hold session (a check of ``6_eco_setup`` by hand),
so the hold session's port buffer step added none. The hold session changed more than 2,000
nets and routed every signal net again, as the fifteenth pass's did, to no violation; that
route took setup at SS from -18.8 ps on estimates to -133.7 ps on the extraction (the
fifteenth pass: -155.6 ps), which the trim rounds repair.

The first session of the pass stopped in the first trim round's ``trim_ss`` session; a
second ran ``make eco-top`` on the same checkout, which started the trim rounds again from
``6_eco_route`` (the balance to hold sessions were not run again).

Trim rounds
-----------

All eight rounds that the flow provides ran; none started clean. Each row gives the
round's start on the last route's extraction (``eco_tune_N.log``, ``eco_trim_ss_N.log``),
what its repairs changed, and how its route ended (``eco_trim_ff_N.log``,
``eco_route_N.log``).

.. list-table::
   :header-rows: 1

   * - round
     - start: setup at SS
     - slew misses (clock)
     - hold at FF
     - tune swaps, top skew
     - nets changed (trim_ss, trim_ff)
     - route
   * - 1
     - -133.7 ps
     - 123 (5)
     - -4.2 ps
     - 0, 67.4 ps
     - 3,711, 4,136
     - 1,032 violations left, routed to none in its own session (694 nets); -4.1 ps at FF
   * - 2
     - -46.7 ps
     - 15 (3)
     - -4.1 ps
     - 400, 78.3 to 52.8 ps
     - 1,379, 1,624
     - 258 left, routed to none (206 nets); +9.3 ps
   * - 3
     - -40.9 ps
     - 13 (0)
     - +9.3 ps
     - 31, 52.4 ps
     - 144, 179
     - 0 violations; +10.0 ps
   * - 4
     - -62.0 ps
     - 1 (0)
     - +10.0 ps
     - 3, 52.4 ps
     - 40, 40
     - 0; +10.0 ps
   * - 5
     - -78.8 ps
     - 0
     - +10.0 ps
     - 0, 52.4 ps
     - 1,076, 1,097
     - 0; +8.5 ps
   * - 6
     - -82.8 ps
     - 0
     - +8.5 ps
     - 9, 52.2 ps
     - 28, 44
     - 0; +10.0 ps
   * - 7
     - -69.0 ps
     - 0
     - +10.0 ps
     - 0, 52.2 ps
     - 25 endpoints; 4 nets
     - 0; +10.0 ps
   * - 8
     - -68.9 ps
     - 0
     - +10.0 ps
     - 0, 52.2 ps
     - 4, 4
     - nothing to route

The rounds mended slew, the clock slew and hold (round 3 on), and took the tune's top skew
from 67.4 ps to 52.2 ps, but setup at SS stopped between -40.9 and -82.8 ps from round 3 on;
the twelfth pass's seventh round started clean at +15.8 ps. In rounds 7 and 8 the setup
repair had one move left, taking a buffer off, which its own estimates read as -263 ps, and
the route took it back to -69 ps.

The worst path on round 7's database, read by hand in a timing session on its extraction at
SS with the functional constraints and derates (one corner loaded):

.. code-block:: text

   Startpoint: row_hdr[4]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_write_buffer.u_north.g_bank[0].u_bank.u_check (addr_in[4])
                         570.5  570.5   clock network delay (propagated)
                          ...
        12.7   60.4   45.9 1155.7 v _63617_/Y (AO21x2_ASAP7_75t_SL)
        25.0   16.1   29.1 1194.8 v place26485/Y (BUFx12f_ASAP7_75t_SL)
        21.3   22.4   40.7 1289.8 v place26484/Y (BUFx12f_ASAP7_75t_SL)
        21.7   18.4   34.4 1360.9 v place26483/Y (BUFx12f_ASAP7_75t_SL)
        10.0   21.6   38.9 1448.5 v place26482/Y (BUFx12f_ASAP7_75t_SL)
        21.6   24.7   27.4 1486.2 v rebuffer49818/Y (BUFx12f_ASAP7_75t_SL)
                                1493.5   data arrival time
                         491.9 1491.9   clock network delay (propagated)
                         -50.0 1424.6   library setup time
                                 -68.9   slack (VIOLATED)

The next eleven endpoints are the same bank's three SRAMs (``u_check``, ``u_data_hi``,
``u_data_lo``: address bits and ``ce_in``, -31.7 to -65.2 ps). Every cell on the path is
SLVT already. The path runs from the row header register's buffer at (126, 74) um to the
right through the bank's address logic to (339, 149) um, and from there back across the die
to the bank's SRAMs at the top left, (68, 266) um, on four BUFx12f: from the output of ``_63617_`` to the
SRAM pin the path takes 338 ps of its 923 ps, and the SRAMs' clock arrives 78.6 ps before the row
header register's. The miss lies in where the placement put the bank's address logic and in
the SRAMs' clock, which no trim round changes. The address gate ``_63617_`` stands beside its
other inputs' drivers, at (362, 149) and (406, 145) um. In the same session the paths out of
``u_check`` and ``u_data_hi`` read +425.5 ps of setup slack or more (``u_data_lo`` was not
read), and hold into ``u_check`` +122.3 ps at
SS.

At the end of the rounds the repeater session (``eco_slew.tcl``) ran and found no net within
20 ps of its slew limit, and ``6_eco`` stands with setup at SS of -68.9 ps, short of the requirements. ``make final-top`` then wrote the final
layout and GDS from it (the rail stacks' 540 nets routed again to 0 violations; the stage's
own figures, -113.7 ps at SS and -114.0 ps of hold at FF, read both corners in one session, as
the route stage's do); the sign-off run and the own checks have not run on it. Still to do: the bank's address logic beside
its SRAMs (or their clock later), from the stage that places it, then the ECO, the final
layout, the full sign-off run and the own checks on the result.
