Top sixteenth pass
==================

The sixteenth pass takes the fifteenth pass's placement (``runs/top_fifteenth_pass.rst``)
through the flow of commit ``f2ad9d8``, whose clock stage copies lane update cones of up to
16 cells, and from its ECO on the flow of commit ``a8e2a59``, which gives the scan inputs
their port buffers back and frees them for the shift hold repair. It ran in a build of its
own at ten threads, ``make eco-top`` from a checkout of that commit, beside the fifteenth
pass's sign-off run, on 2026-12-28.

The build took synthesis, floorplan, placement and their stamps from the fifteenth pass,
which ran on the same RTL and scripts. The clock stage reads the chain file, and the
fifteenth pass's clock stage had rewritten it in place when it restitched the chains by
clock leaf. The restitch orders each chain's flops by leaf and position alone, so the
chains come out as from the placement's own file, except where two leaves of one chain
have the same mean height.

Clock stage and route
---------------------

.. code-block:: text

   copies: 972 lane update copies (500 of registers that capture a port, 271 of which took their original's place), 1634 buffers left driving nothing removed; not copied: u_lane0/trk_wr_valid ...
   TIMING 4_clock_setup setup_wns_ss -77.9 setup_tns_ss -18214.6 (ss alone)
   TIMING 4_clock hold_wns_ff 5.0 hold_tns_ff 0.0 (ff alone)
   TIMING 5_route setup_wns_ss -333.3 setup_tns_ss -158258.8 hold_wns_ff -103.8 hold_tns_ff -38772.4

The clock stage gave the same figures as the scratch stage of the fifteenth pass's record
(972 copies, -77.9 ps). The route took 79 minutes at 22.0 GB beside the sign-off run, and
read both corners in one session, as the fifteenth pass's -302.7 ps and -95.5 ps did.

ECO
---

The balance session read -217.4 ps at SS before its changes (the fifteenth pass: -232.0 ps
after its route). Its incremental route of the 138 changed nets stalled at 72 violations for
18 iterations, and the full route that follows such a stall stopped in the global router's
extra iterations with ``vector::_M_range_check`` (``eco.tcl``, line 635). The fifteenth
pass's hold session took the same fallback on 67,176 wires without a fault. The pass stops
there, with ``5_route`` saved. The next run of this database needs a way round that fault,
for example the wires of the 72 violations' nets taken off in a session of its own, as
``flow/tresco_hdm/eco_route.tcl`` does for the trim rounds.

ECO again, with the route left to a session of its own
-------------------------------------------------------

Commit ``079c224`` leaves what an ECO session's incremental route leaves, or a route that
stops, to ``flow/tresco_hdm/eco_route.tcl`` in a session of its own, after the balance (with
the clock nets among the violations' nets taken off too), after the hold session and after
each trim round. ``make eco-top`` ran the balance again on this pass's ``5_route`` with
those scripts on 2026-12-28 (ten threads, the route sessions at fourteen):

.. code-block:: text

   eco_route: 72 violations in .../reports/6_eco_balance_drc.rpt
   eco_route: the wires of 62 nets taken off
   [INFO DRT-0199]   Number of violations = 401.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   eco_route: detailed route left 0 violations
   TIMING 6_eco_balance_rerouted setup_wns_ss -237.1 setup_tns_ss -134257.4 (ss alone)
   eco_tune: 226 swaps, 503.7 to 563.6 ps, skew 59.9 ps (from 484.5 to 599.5 ps, 115.1 ps)

The balance session repeated its stall at 72 violations, and the route session took them to
none, with setup at SS as the balance had left it (-237.1 ps). The setup session was then
stopped by hand, since the seventeenth pass (``runs/top_seventeenth_pass.rst``) replaces this
pass's clock stage; this pass has no ECO database.
