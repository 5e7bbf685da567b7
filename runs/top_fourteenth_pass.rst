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
