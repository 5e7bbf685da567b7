Top second pass: placement by make, tree at SS alone, route and final layout
=============================================================================

The top was placed again by ``make place-top`` on the routed lane's abstract (its LEF is
byte-identical before and after the lane's ECO round), so the floorplan and placement
are what a clean checkout builds. The tree (``make clock-top``) was built on the lane views
of the first ECO try (``runs/lane_eco.rst``, try 1), and routing and the final stage ran
with ``make -o build/tresco_hdm/4_clock.odb route-top final-top``, so that the tree was
not rebuilt for the final lane views. Those differ from the views of the tree in the port
hold buffers of the ECO round; the lane clock tree is the same. A clean ``make`` rebuilds
the tree on the final views.

Placement
---------

``make place-top`` took 1,660 s at five threads: setup +18.5 ps at SS and hold +0.1 ps at
FF against ideal clocks (``3_place_summary.txt``), with the port registers and their D
gates pinned at the pins as before.

The floorplan check (``scripts/check_floorplan.tcl`` on ``3_place``) now passes outline,
utilization, macro orientation, halo, channels (10.7, 11.1 and 10.7 um), pin sides, the
clock pin and layers, and fails one item: the chains of ``scan_in[20]``, ``[21]``, ``[22]``
and ``[27]`` hold 1,201 to 1,202 flops against its limit of 1,200. Its tracer had stopped at
the scan muxes in front of the asynchronously cleared port flops, which is why six chains
seemed to reach no scan output and 261 flops to be on no chain in the first pass; it now
follows them, and with those flops counted the stitcher's balance of 1,200 scan flops a
chain comes out one or two over. The specification asks for at most about 1,200.

Tree
----

``flow/tresco_hdm/clock.tcl`` now builds and balances the tree in a session with SS alone,
and ``flow/tresco_hdm/clock_repair.tcl`` repairs timing against it in a second session with
both corners. New clock nets end in ``_net``, so that the SPEF reader no longer takes their
nodes for pins of the buffers of the same name. SRAM clock pins go two to a tap, and the
trunk and branches are measured again after legalization (three rounds; 11, 5 and 3 chains
changed).

.. list-table:: ``4_clock_taps.txt``, SS alone, placement estimates (estimates)
   :header-rows: 1
   :widths: 45 30 25

   * - figure
     - second pass
     - first pass
   * - lane gate outputs (lane clock pins)
     - 348.2 to 349.8 ps (target 345)
     - 352.4 to 354.6 ps read with both corners; 294 to 308 ps at SS alone
   * - lane trunk
     - 8 buffers
     - 6 buffers
   * - mean leaf arrival below each of 77 branches
     - 531.1 to 680.2 ps, median 582.8 ps
     - 537.7 to 670.4 ps
   * - stage timing after repair (``clock_repair.tcl``)
     - setup -43.9 ps (TNS -2,861 ps), hold -128.1 ps (TNS -18,007 ps)
     - setup -31.9 ps (TNS -538 ps), hold -109.6 ps

The own clock report (``make clock-report-top``) was not run on this tree. The branches
whose taps feed further gates still sit at their shortest chain and come out near 680 ps,
so the skew within the top stays well over 80 ps.

Route
-----

``flow/tresco_hdm/route.tcl`` no longer blocks a strip at each lane's west edge: the
routed lane's abstract, on which the top is now placed, has that strip already. Global
route needed its extra iterations to clear overflow; the repair on its parasitics stayed
at slew and capacitance. Detailed route on 14 threads reached 0 violations.

.. list-table:: Stage timing, flow parasitics (``reports/5_*_summary.txt``)
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - setup WNS / TNS at SS
     - hold WNS / TNS at FF
   * - global route
     - -200.8 / -55,414 ps
     - -126.2 / -23,359 ps
   * - after slew and capacitance repair
     - -154.2 / -50,432 ps
     - -126.2 / -22,614 ps
   * - detailed route, flow extraction
     - -152.0 / -60,139 ps
     - -106.7 / -20,496 ps
   * - final (filler), flow extraction
     - -155.8 / -62,127 ps
     - -106.6 / -20,403 ps

The flow's sessions load both corners, so the lane clocks, generated at the lane gates,
take a latency that mixes them; these figures are estimates for the paths into and out
of the lanes. Sign-off times one corner at a time.

Worst path of each group at the final stage (``reports/6_final_timing.rpt``, flow
extraction, both corners loaded)::

    ss max lane_clk0 -155.8  dec_wr_data[23]$_DFFE_PP_ -> u_lane0
    ss max core_clk  -152.0  head_target[5]$_DFFE_PN_ -> link_ready$_DFF_PN0_
    ss max lane_clk2 -151.1  dec_wr_data[23]$_DFFE_PP_ -> u_lane2
    ss max lane_clk3 -134.5  trk_wr_line[11]$_DFF_P_ -> u_lane3
    ff min lane_clk3 -106.6  dec_wr_valid$_SDFF_PN0_ -> u_lane3
    ff min core_clk   -84.9  trk_wr_alloc$_DFF_P_ -> head_entry[37]$_DFFE_PN_
    ff min cfg_clk     +4.1  reg_addr[4] -> u_reg_port.host_addr[4]$_DFF_P_

Setup into the lanes improved from -277.3 to -155.8 ps against the first pass, with the
lane clock pins now balanced at SS alone; it is still lost between top leaves near
580 ps and lane registers behind pins at 350 ps plus the lane's own tree. Hold into the
lanes is now the larger miss, and the route stage repairs no hold.

Final layout
------------

``flow/tresco_hdm/final.tcl`` fills with plain filler of all three flavours (the first
try stopped on ``DPL-0050``, no filler for the LVT implant, since repair had put LVT and
SLVT cells in the rows): 2,260,265 filler cells. ``scripts/write_gds.py`` merged the lane's
GDS into the top's (37 s); the SRAM stand-ins have no layout. The picture is
``runs/pictures/tresco_hdm_routed.png``.

Sign-off
--------

A full run on this layout was made to its end later, and is recorded in
``runs/top_third_pass.rst`` (SIGNOFF FAIL, 21 checks pass). The partial run below came first.

``signoff run signoff/tresco_hdm.toml --record -j 12`` was started on ``6_final`` and its
GDS with the final lane views. The session ended before it did: slack, electrical,
clocks, corners, parasitics, routing, IR drop, DRC and LVS had not reported when the
session closed,
so there is no verdict and no row in ``runs/signoff.csv``. What had reported after
about 34 minutes:

.. list-table:: partial sign-off of the top (stopped with the session)
   :header-rows: 1
   :widths: 20 15 65

   * - check
     - result
     - detail
   * - size, design, coverage, bench, mutants
     - pass
     - 2, 14, 3, 16 and 2 items
   * - gatesim, equiv
     - pass
     - only their pending rows failed ("nothing fails under the pending row"); removed
   * - antenna
     - pass
     - the kit has no antenna rules; its pending row removed
   * - placement, grid, power
     - pass
     - only their pending rows failed; removed. Power counts each lane at the 1.407 mW of
       its own run, and the SRAM stand-ins at what their Liberty states (estimate)
   * - structure
     - open
     - ``reg_rdata[24..26,28..30]`` constant, ``reg_wdata[24..31]`` unread, no ``[[allow]]``
   * - crossings
     - open
     - 68 crossings in 9 groups with no ``[[crossing]]`` entry
   * - rtl
     - open
     - 8 of 10,966 registers' next states differ from the RTL (``head_entry[87]`` and
       others); not yet traced

The project's own checks ran on sign-off's netlists and parasitics of both levels:

.. list-table:: own checks on the final netlists
   :header-rows: 1
   :widths: 30 50 20

   * - check
     - figure
     - verdict
   * - ``make flat-timing``
     - setup -152.0 ps func SS, +803.5 ps shift SS; hold -84.9 ps func FF, -74.7 ps
       shift FF; 1,055 drivers without parasitics in the flat read
     - fail
   * - ``make clock-report-flat``
     - insertion 499.6 to 792.4 ps, block skew 292.8 ps, skew in each lane 129.7 to
       130.1 ps
     - fail
   * - ``make clock-report-top`` (SS, func, flow extraction)
     - 499.6 to 792.4 ps, skew 292.8 ps, lane pins 327.7 to 360.2 ps (32.5 ps apart),
       clock slew 335.7 ps at ``u_south_gate.u_icg_4/GCLK``
     - fail
   * - ``make gate-enables``
     - -99.6 ps at ``_73467_/ENA``, 46 of 1,258 enables negative
     - fail
   * - ``make gated-share``
     - 97.3% of 28,539 flops
     - pass
   * - ``make vt-share``
     - 4.6% of 132,805 cells SLVT
     - pass
   * - ``make scan-flush``
     - lane alone: 5 chains, 4,406 flops, 0 failed; whole block (final top netlist with
       the four final lane netlists): 30 chains, 28,534 flops, 0 failed
     - pass

Next
----

* Finish the top's sign-off run (about an hour, most of it timing and DRC) at the start of
  a session.
* Tree: route the trunks and branch chains first on M6 and M7 with a wide rule, feed the
  taps of nested gates from the region trunk before its nodes, and give each SRAM clock
  pin its own driver; then repair hold on the routed top with both corners loaded only
  after the lane clock latency is read at one corner.
* Write the ``[[crossing]]`` and ``[[allow]]`` entries, and trace the 8 registers that
  the RTL comparison flags and the 1,055 unannotated drivers of the flat read.
