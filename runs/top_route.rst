Top routing of the first full pass
==================================

The top was routed once from its tree (``4_clock``, built on the abstract and views of the
placed lane), with ``make -o 2_floorplan.odb -o 3_place.odb -o 4_clock.odb route-top``.
The ``-o`` flags kept make from rebuilding the floorplan and the tree, whose stamps had
changed with the routed lane's views. The routed lane's abstract has the same pins as the
placed lane's, but its obstructions begin 0.373 um inside its west edge instead of 1.08
um, so the route stage blocks that strip on M1 to M6 at each lane before it routes.

Global route took 12 minutes at 23.8% usage with no overflow. Repair on global-route
parasitics was cut to slew and capacitance (741 buffers on 654 nets). A setup repair of the
1,783 failing endpoints had not finished its first pass in 40 minutes, and a hold repair of
1,326 endpoints (worst -296 ps) none in 6, because the misses come from the tree. Detailed
route on 14 threads fell from 31,218 violations to 0 in six iterations (46 minutes for the
stage, 21 GB).

.. list-table:: Stage timing, flow extraction (``reports/5_route_summary.txt``)
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - setup WNS / TNS at SS
     - hold WNS / TNS at FF
   * - global route
     - -274.6 / -80,060 ps
     - -70.4 / -9,255 ps
   * - detailed route
     - -277.3 / -122,184 ps
     - -58.0 / -1,605 ps

Worst paths at the routed stage::

    ss max lane_clk2 -277.3  trk_wr_line[0]$_DFF_P_ -> u_lane2
    ss max lane_clk3 -251.5  trk_wr_line[0]$_DFF_P_ -> u_lane3
    ss max core_clk  -217.2  u_window.target[12]$_DFFE_PN_ -> g_queue[4].u_queue.u_ram.u_ram_lo
    ff min core_clk   -58.0  u_config.decoder[1647]$_DFFE_PP_ -> u_config.decoder[1566]$_DFFE_PP_
    ff min lane_clk3  -49.6  dec_wr_index[0]$_DFFE_PP_ -> u_lane3

The setup misses into the lanes come from top leaves at 580 to 690 ps against lane pins
near 306 ps, and the one into the queue SRAM from its write clock at 357 ps against the
launching register at 661 ps (``runs/top_clock_tree.rst``).

The database was then lost. The stage's check for constraint names that match nothing
also matched the SPEF reader's warning STA-1652, and on a failure it deletes the stage's
output. The warnings come from the tree script, which names each new clock net like the
buffer that drives it (``clock_branch36_4``), so the flow's SPEF nodes
(``clock_branch36_4:28``) read as pins of that instance. Those clock nets were therefore
unannotated in the flow's extracted timing above, and the SRAM clock arrival is likely
early there. The check now leaves STA-1652 alone; the net names are still to be changed.

Not done for the top in this pass: fill, GDS, the full sign-off run, flat timing, the top
clock report on extracted parasitics, the gate-enable check on the final netlist and the
scan flush of the final netlist. Next we would name the clock nets apart from their
drivers, rebuild the tree as ``runs/top_clock_tree.rst`` proposes, and route again with
setup and hold repair once the tree is inside its window.
