Lane on the mended RTL
======================

The lane built again from commit ``9e442dd``, whose RTL flags the row held in the ingress
register and the row in s0 at a tracker allocate (two flops and a 46-bit compare of the
ingress line). It ran by make from synthesis to views on 2026-12-27, in a build of its own
at five threads, with the flow of ``runs/lane_tree_rebuild.rst`` and the second ECO session
described below (commit ``0cf6bd4``).

Synthesis gave 12,251 cells and 4,408 flops (12,245 and 4,406 before). The stages read, in
the flow's extraction:

.. code-block:: text

   TIMING 4_clock setup_wns_ss 1.3 setup_tns_ss 0.0 hold_wns_ff 9.8 hold_tns_ff 0.0
   TIMING 5_route setup_wns_ss 5.1 setup_tns_ss 0.0 hold_wns_ff 12.7 hold_tns_ff 0.0
   TIMING 6_eco setup_wns_ss 3.7 setup_tns_ss 0.0 hold_wns_ff 13.2 hold_tns_ff 0.0
   TIMING 6_final setup_wns_ss 8.1 setup_tns_ss 0.0 hold_wns_ff 19.6 hold_tns_ff 0.0

ECO route stall
---------------

The ECO's hold repair to 25 ps added 2,275 buffers (2,321 in the rebuild). Its incremental
route came down to 292 violations at the second iteration and stayed there, then stopped on
a pin without access point, and with every signal wire taken off the same session came
back to the same 292:

.. code-block:: text

   [ERROR DRT-1231] Pin u_decoders.decoder_targets\[333\]$_DFFE_PP_/SE does not have access point
   eco: detailed route stopped (DRT-1231); every signal net is routed again
   ECO ROUTE violations 292

Of the 292, 232 were on M2 (151 shorts, 87 end-of-line keep-outs), spread over the lane, and
190 touched a hold buffer (BUFx2). The top's ECO had met the same stall and cleared it in a
session of its own. The ECO now writes its database whatever its route leaves, and
``flow/hdm_lane/eco_route.tcl`` takes the wires of the violating nets off in a new session
and routes them (with a full route on a new global route as fallback). On this database it
needed no fallback:

.. code-block:: text

   eco_route: 292 violations in .../reports/6_eco_drc.rpt
   eco_route: the wires of 311 signal nets taken off
   [INFO DRT-0199]   Number of violations = 988.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

``make signoff-lane`` (``signoff run signoff/hdm_lane.toml --record -j 4``): **SIGNOFF PASS**,
27 checks, with the lane tested through the top's bench on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - rebuild (``runs/lane_tree_rebuild.rst``)
     - this run
   * - setup, SS
     - +21.4 ps
     - +20.3 ps (``trk_wr_line[3]`` to ``s1_bi_conflict``)
   * - hold, FF
     - +11.2 ps
     - +13.3 ps
   * - port register skew, SS
     - -
     - 20.3 ps (limit 50)
   * - register clock slew
     - -
     - 24.4 ps (limit 60)
   * - static IR drop
     - 0.175%
     - 0.237% (limit 0.5%)
   * - power, TT, sustained workload
     - 2.07 mW
     - 3.44 mW (the workload now has its mixed phase too)
   * - mutants, all and control
     - -
     - 26 of 30, 17 of 20
   * - cells placed, utilization
     - -
     - 17,805, 71.7% with tree, hold buffers and fill taps

``make clock-report-lane`` on the final database and sign-off's parasitics: tree 198.7 to
257.5 ps at SS, skew 58.8 ps (passes 80), clock slew 97.6 ps at SS and 95.0 ps at FF at
``clock_branch_2/A``. The insertion stays over the 150 to 200 ps planned (197.3 to 258.4
ps in the rebuild).

Not checked here: flat timing and the own checks that need the top, which wait for the
top's pass on this lane (``runs/top_fifteenth_pass.rst``). The lane's seven mutant survivors (four
of the draw "all" in the decoders' compare and granularity logic, three control) were then
caught by new sections of the ``decode`` test, 30 of 30 and 20 of 20 on the same draw
(``runs/coverage_and_mutants.rst``); the figures in the table are the sign-off run's.
