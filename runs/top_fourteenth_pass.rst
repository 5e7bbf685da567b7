Top fourteenth pass
===================

The top from the floorplan (the functional constraints changed) on the lane of
``runs/lane_tree_rebuild.rst``, in a build of its own, with make's commands at ten threads.
It takes the lane copies of port registers and the scan inputs held in func
(``runs/lane_port_copies_trial.rst``).

First try: void at the clock stage
----------------------------------

The first try ran from commit ``06086a9`` on 2026-12-27 and was stopped in its route,
since its clock stage had gone wrong:

.. code-block:: text

   copies: 968 lane update copies (507 of registers that capture a port, 284 of which took their original's place)
   TIMING 4_clock_setup setup_wns_ss -1270.4 setup_tns_ss -19376.0 (ss alone)
   TIMING 4_clock hold_wns_ff -156.3 hold_tns_ff -156.3 (ff alone)

   chain                     buffers  input_ps leaves_ps  load
   clock_branch32                193    6684.5       0.0  u_ingress_gate.u_icg_7/CLK

Cause, as far as the logs show it (the database was overwritten by the second try before
it was traced): the taps report gives ``u_ingress_gate.u_icg_7``, a copy of the ingress
gate for 81 registers around 81, 185 um, a tree of 0.0 ps, that is, no register below it
once the copies were made; in this try 284 port registers gave their places to lane copies
hung on leaves near their lanes, and those 81 registers lie where the row headers' lane
copies start. The branch balance, which aims each tap's input at the leaf target less its
tree, kept adding delay buffers to a tap whose tree read 0 ps (193 buffers, 6.7 ns). Its
enable path then took hundreds of hold buffers at FF against that clock, and the write into
``u_ingress_gate.u_icg_7/ENA`` missed setup by 1,270.4 ps. The scratch trial on the
thirteenth pass's placement had not met this.

Fix: ``flow/tresco_hdm/copies.tcl`` takes off every tap left without a register once the
copies are made (a gate copy, with any gate behind it, or a tap buffer; a gate of the RTL
stays), before the trees and branches are built.

The same commit starts each lane chain in the top (``flow/tresco_hdm/scan.tcl``, lane
chain prefixes): its port bit first takes the 100 core flops nearest the lane's scan input,
so that the nine core chains hold 979 flops at the most instead of 1,201.

Lane chain prefixes at placement
--------------------------------

A scratch placement of this commit's stitching on the first try's floorplan (2026-12-27),
read by the floorplan check (``scripts/check_floorplan.tcl``), which traces each chain from
its port through the lane it enters:

.. code-block:: text

   scan: scan_in[20] to scan_out[20] (core_clk), 979 flops
   scan: scan_in[28] to scan_out[28] (core_clk), 973 flops
   scan: scan_in[0] to u_lane0/scan_in[0] (core_clk), 100 flops ahead of the lane chain
   PASS scan_chains    {scan_in[0]:982} ... {scan_in[14]:978} ... {scan_in[20]:979} ... {scan_in[28]:973} {scan_in[29]:105}
   FLOORPLAN CHECK PASS

The placed top of the fourth to thirteenth passes held eight core chains of 1,201 flops.

The placed netlist of that placement flushed in full (``scripts/scan_flush.py`` on the
netlist written from ``3_place``, the lane's sign-off netlist under it)::

   PASS chain scan_in[13] to scan_out[13] (core_clk): 982 flops, 0 of 990 output bits wrong, 0 flops hold a wrong bit
   PASS 28524 of 28524 scan flops on a chain
   FIGURE scan_chains_failed 0 (limit 0, of 30 chains, 28534 flops)

Both checks were seen to fail on bad inputs of the new kind: the flush with a chain file
whose prefix for ``scan_in[0]`` names ``u_lane1/scan_in[0]`` (``FAIL scan_flush: scan_in[0]:
the prefix enters u_lane1/scan_in[0] ...``), and the floorplan check without the lane's
chain file (``FAIL scan_chains no lane chain file``, the prefixed chains then counted at
100 flops and reaching no scan output).

Second try: stopped at the clock stage
--------------------------------------

The second try ran from commit ``7e0aaea``. Its floorplan was the same file as the
first try's (same MD5), and its placement was taken from the scratch placement above,
which had run from the same inputs at the same thread count; make then ran the clock stage:

.. code-block:: text

   copies: 968 lane update copies (507 of registers that capture a port, 278 of which took their original's place)
   copies: 0 taps left without registers taken off:
   TIMING 4_clock_setup setup_wns_ss -225.7 setup_tns_ss -17958.8 (ss alone)

   Startpoint: head_target[1]$_DFFE_PN_
   Endpoint: link_ready$_DFF_PN0_
        3   49.6  195.6  134.4 1134.4 ^ core_clk (in)
        1    0.5   17.9   37.9 1172.3 ^ clone_1_clock_free_tap0/Y (BUFx12f_ASAP7_75t_L)
                   17.9    0.0 1172.3 ^ link_ready$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_R)
                              -225.7   slack (VIOLATED)

Cause: ``link_ready``, a port register at 2.4, 5.9 um, fell in the cluster of 23
free-running registers around 207.6, 66.8 um that ``clock_free_tap0`` serves; the check on a
cluster's width reads it between the 5th and 95th percentiles, so the lone far register
did not split it. The tree builder reached it by a clone of the tap buffer, placed beside
it and hung on the tap's input as it stood then, ``core_clk`` itself; the trunk, built
after, moved the tap onto its branch but not the clone, so ``link_ready`` took its clock at
172.3 ps, 300 ps ahead of the window. The first try's ``link_ready`` took its clock at the
same 172.3 ps (-219.9 ps). The thirteenth pass's clock stage has no clone: its ``clock_free_tap0``
held 285 registers around 329.2, 64.0 um, and ``link_ready`` sat in another cluster.

Fix: ``flow/tresco_hdm/clock.tcl`` takes each register farther than 100 um from its
cluster's middle to the nearest cluster within 100 um of it, or gives it a cluster of its
own, and stops with an error if a clone of the tree builder is left on ``core_clk``.

Third try
---------

The third try runs from commit ``065915c`` (the ECO's files as of ``4b7ebac``): floorplan and
placement as in the second try, and the clock stage taken from a scratch run of the same
commit's files on that placement (same inputs, ten threads), whose figures were:

.. code-block:: text

   tap clock_free_tap9: 1 loads around 3.1 6.1          (link_ready on a tap of its own)
   clock_branch9                  11     534.6     552.5  clock_free_tap9/A
   TIMING 4_clock_setup setup_wns_ss -75.4 setup_tns_ss -25786.8 (ss alone)
   TIMING 4_clock hold_wns_ff 5.0 hold_tns_ff 0.0 (ff alone)

make then routed it (65 minutes, 21.9 GB, 0 violations):

.. code-block:: text

   TIMING 5_global_route setup_wns_ss -306.3 setup_tns_ss -194813.2 hold_wns_ff -155.1 hold_tns_ff -51123.0
   TIMING 5_route setup_wns_ss -314.7 setup_tns_ss -217297.7 hold_wns_ff -126.0 hold_tns_ff -33906.2

against the thirteenth pass's -320.9 ps, -216,906 ps and -101.8 ps at the same stage. A probe
of the routed database (flow extraction, SS, the lanes' budgeted views) counted lane pins
short of their budgets: ``dec_wr_data`` 197 (lanes 0 and 1), ``in_hdr`` 112 (lanes 2 and
3), ``trk_wr_line`` 52 (lanes 2 and 3), 13 others. The worst ``trk_wr_line`` path,
``u_lane3/trk_wr_line[20]`` at -132.4 ps, starts at its copy at 278.8, 79.7 um, south of
the lane row: the copy's split point fell in the channel between lanes 2 and 3, which the
legalizer left for the row's south side, and the wire runs around the lane to its pins on
the north edge. The worst ``in_hdr`` path, ``u_lane2/in_hdr[45]`` at -87.2 ps, starts at
``row_hdr[205]`` (a copy that took its original's place) at 157.2, 190.1 um, an SDFHx1 with
an INVx1 behind it (114.7 ps) into 80 um of wire; these are left to the ECO's repairs.

Its ECO's balance session routed incrementally with no violation left (the thirteenth
pass's had stopped on a pin without access point and routed everything again), and its
tune session took 196 swaps: top skew from 114.6 ps (482.9 to 597.5 ps) to 65.1 ps (501.3
to 566.4 ps), flow extraction without derates. The setup session read -199.2 ps before its
repair and -38.7 ps (TNS -59.4 ps) after it, on estimates for the nets it changed. The hold
session changed 7,685 nets, so every signal net but the unchanged clock nets was routed
again (0 violations), and read hold -4.6 ps at FF after that route. The first trim round's
tune then found the tree at 494.9 to 579.9 ps (84.9 ps: the setup and hold routes had moved
it) and took it to 502.4 to 566.0 ps (63.6 ps) with 139 swaps; the round started at setup
-150.4 ps (TNS -7,553 ps), 158 slew and 21 clock slew misses at SS, hold -4.6 ps at FF.

**End:** the first trim round's setup session stopped with the session on 2026-12-27. The
machine was then replaced, its databases were lost, and the RTL changed at commit
``9e442dd``, so the pass was not resumed; ``runs/top_fifteenth_pass.rst`` builds the top
again from that commit.

From the next commit, a split point in the lane row, in a lane or a channel, goes 2 um
north of the row, where the lanes' inputs are. A scratch clock stage of that commit on
this placement put 438 of the 622 port registers and their copies north of the row
against 110, and 61 south of it against 144 (the rest west or east of the row).
