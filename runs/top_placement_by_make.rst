Top placement from make, with scan stitched
===========================================

``make place-top`` now runs the top from the committed scripts: the synthesized top
(45,262 cells, 10,915 flops), the lane's views from its first tree, the floorplan of
441.07 x 276.48 um, scan swap, global placement, stitching, repair and detailed
placement. Floorplan took 18 s and placement 31 minutes on 4 threads.

.. code-block:: text

   3_place setup_wns_ss -14.1 setup_tns_ss -21.6 hold_wns_ff -7.6 hold_tns_ff -9.6
   FLOW CHECK PASS

Before repair, after global placement, the worst setup slack was -377.6 ps. The two
endpoints that still fail are the crossbar output registers ``xbar0_line_data[224]``
(-14.1 ps) and ``xbar0_line_data[226]`` (-7.5 ps): the placer left them far from the
east pins, and one wire segment costs 184 ps. The next paths have positive slack:
``u_config.addr[5]`` to ``ack_rdata`` (+15 ps), the other ``xbar1`` output bits (+16 ps),
``lane_entry[0]`` to the north band's SRAM address (+17 ps, review R3) and a queue head
to its read index (+17 ps). The fix is to keep the egress port registers beside the east
edge with a region or a placement step.

Scan. The top's own flops are on nine ``core_clk`` chains of 1,198 to 1,203 flops and
one ``cfg_clk`` chain of 105, stitched by location after global placement. The ten
asynchronous-clear port flops get a scan mux (AO22x1 and INVx1) and join the chain of
their clock. The two reset-synchronizer first stages and three data-synchronizer first
stages stay plain flops off the chains, so no chain ends on one. The scan flush
(``scripts/scan_flush.py`` on a netlist written from ``3_place.odb``) passed all ten
chains, 10,910 flops, with no wrong bit. Its first attempt failed on a real defect:
Yosys puts a buffer between the tie cell and each tied ``scan_out`` port, and freeing
the port left it with two drivers after stitching. The top's scan script removes that
buffer. The lane has the same defect, so its chains are not flushed yet.

Early sign-off on ``3_place.odb`` passes lock, placement, constrained, exceptions and
sdc (54,582 timed endpoints, 16 exceptions): SIGNOFF PARTIAL.

Not checked: hold (only meaningful after the tree), shift-mode hold across the up to 42
clock groups a chain touches, and the lane chains at the top.
