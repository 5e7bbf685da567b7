Lane input slew: a limit in the lane's timing views, tried on the eleventh pass's ECO
====================================================================================

A scratch trial, beside the eleventh pass (``runs/top_eleventh_pass.rst``), of the cause
behind three of the project's own checks that fail at the top: flat setup, the gate
enables inside the lanes and, in part, the lane port budgets.

Cause
-----

The lane's timing views hold one value for each input's setup and hold time, taken at the
ideal slew of a port without a driver (``flow/hdm_lane/views.tcl``: the views are written
from the SDC without ``set_driving_cell``, since ``write_timing_model`` would count a
driver on ``lane_clk`` into every arc). The lane itself was signed off with a BUFx4 on
every input. On the eleventh pass's sixth trim round (flow extraction, SS), the top drove
the 1,024 lane inputs at up to 484 ps of slew: 702 over 40 ps, 437 over 100 ps, 37 over
300 ps (``u_lane1/scan_in[0]`` 484.2 ps, ``u_lane0/trk_wr_valid`` 416.2 ps). Nothing limited
them, since the views carry no slew limit. Inside the lane such a slew slows the port
buffer (a BUFx2_ASAP7_75t_R at 12 fF and SS takes 63.5 ps at 20 ps of input slew, 80.9 ps
at 80 ps and 115.4 ps at 320 ps, by the kit's table), and its wire, by amounts that the
view leaves out. The tenth pass's flat timing read -88.5 ps on ``u_snoop.taken_valid`` to
``u_lane0/s1_bi_conflict`` through ``place26052`` (a BUFx6f driving all four lanes' ports,
55.6 fF), where the top, timed on the view, read a pass.

Fix tried
---------

``flow/hdm_lane/views.tcl`` writes ``max_transition : 60`` on each input pin of each view
(254 pins; ``VDD`` and ``VSS`` left out; ``flow/hdm_lane/view_limits.tcl``, which the
hand-off views of ``scripts/handoff.tcl`` use as well), so that the top's repair buffers its nets to the
lanes and sign-off's electrical check reads them. At 60 ps a port buffer is about 12 ps
slower than at 20 ps, inside the lane's own setup margin (+21.4 ps at SS). The views are
otherwise unchanged: with the limits taken out, the new views equal the old ones line for
line, and the LEF is the same file.

Trial
-----

In a scratch build, the new views and the eleventh pass's scripts ran trim round 7 on that
pass's sixth-round database (4 threads, detailed routing 4; the trial was stopped in its
eighth round's hold session to free memory for the pass's sign-off). Round 7 started with
543 pins over their slew limit at SS, all but a few of them lane inputs; its repair
inserted 913 buffers in 453 nets, and 1,484 nets were routed again (incrementally, no
violation left). After its route, in the flow's extraction: setup -3.6 ps at SS (the
pass's own sixth round read +7.3 ps), 3 pins over a slew limit, hold +9.6 ps at FF.

The project's own flat checks (``scripts/flat_timing.tcl`` and ``scripts/gate_enables.tcl``,
run with ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` set to each database's netlist and the
flow's extraction, and the lane's sign-off netlist and parasitics), at SS in func:

.. list-table:: flat at SS, func (flow extraction of the top)
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - sixth trim round, old views
     - trial round 7, views with the limit
   * - flat setup
     - -70.2 ps, TNS -1,063.7 ps
     - -9.2 ps, TNS -12.9 ps (``trk_wr_line[26]`` to ``u_lane0/s3_bi_conflict``)
   * - gate enables
     - -36.6 ps, 44 of 2,617 negative (``u_lane0/_19589__clone5/ENA``)
     - **+18.1 ps**, none negative (``u_north_gate.u_icg_4/ENA``)
   * - lane ports outside their budgets
     - 146 of 1,336, worst -265.2 ps (``u_lane3/in_hdr[14]``)
     - 143 of 1,336, worst -294.2 ps (the same port)
   * - flat hold at SS (not judged there)
     - -0.7 ps
     - +10.1 ps

The trial's netlist left one driver partly without parasitics (``wire45499/Y``, a net of the
interrupted eighth round), so its flat run also failed on annotation; the figures above are
otherwise read from complete annotations.

Conclusion
----------

The slew limit in the lane's views takes the gate enables to a pass and flat setup from
-70.2 ps to -9.2 ps; the lane port budgets do not move, since those ports (``in_hdr``)
arrive late for reasons of their own (1,217 ps against a budget that ends near 952 ps).
The change enters the top at its clock stage, which reads the lane's timing views, so it
takes a pass that reruns the clock stage, routing and the ECO; ``flow/hdm_lane/views.tcl``
carries it from the commit after the eleventh pass's record. Nothing in this trial was
signed off, and the flat figures rest on the flow's extraction of the top, not on
sign-off's.
