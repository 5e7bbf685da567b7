Lane input budgets in the lane's timing views, tried at the top's clock stage
============================================================================

A scratch trial of the cause behind the lane port budgets that the project's flat check
fails at the top (``scripts/flat_timing.tcl``, lane ports at SS: 146 of 1,336 outside their
budgets in the eleventh pass, ``runs/top_eleventh_pass.rst``).

Cause
-----

The lane is closed against a budget at each input: the top delivers it by 350 ps after the
mean clock arrival at the lane's registers (``constraints/hdm_lane/func.sdc``). The lane's
timing views carry, for each input, the setup value of the lane's own paths behind it,
which are short behind most inputs: ``in_hdr[14]`` reads -82.3 ps at SS, so that the top,
timed on the view, lets that input arrive up to 1,082 ps after the lane's clock pin. The
budget asks for it by about 585 ps after the pin (the lane's mean register clock arrival,
239.1 ps at SS with its derates, and the 350 ps). Nothing in the top's flow or in its
sign-off reads the budget, so the repairs never worked on those paths: in the eleventh
pass, ``u_lane3/in_hdr[14]`` arrived 265.2 ps after its budget, from ``row_hdr[254]`` at
the west edge, over about 400 um behind a BUFx2 and an INVx2 (280.8 ps of slew at the pin),
while flat timing, which sees the lane's real paths, read +73.8 ps there. The lane's own
sign-off does not hold where its inputs come that late.

Fix
---

``flow/hdm_lane/view_limits.tcl`` (``budget_input_setups``), called by
``flow/hdm_lane/views.tcl`` for each corner's view, raises every input's setup value to
what the budget leaves: the period, less the top's setup uncertainty on the lane clocks
(30 ps), the 350 ps and the mean clock arrival at the lane's registers from its clock pin,
read in the view's own session (late, with the lane's derates). The top's capture path to
the lane's clock pin is derated early in its timing, which the flat check does not take,
so the view asks about 15 ps more than the budget does. Hold values stay as written: the
early arrivals are inside their budget (eleventh pass, flat, FF: +26.8 ps). Only the
flow's views, which the top's flow and its sign-off read, carry the budget; the hand-off
views of ``scripts/handoff.tcl`` keep the lane's own arcs and the slew limit.

The views written by this commit's script (lane of ``runs/lane_tree_rebuild.rst``, one
corner a session):

.. code-block:: text

   views: setup floor 380.9 ps (period 1000.0, mean register clock arrival 239.1 ps) on 251 inputs of .../hdm_lane_ss.lib, 502 of 502 values raised
   views: setup floor 442.4 ps (period 1000.0, mean register clock arrival 177.6 ps) on 251 inputs of .../hdm_lane_tt.lib, 502 of 502 values raised
   views: setup floor 477.9 ps (period 1000.0, mean register clock arrival 142.1 ps) on 251 inputs of .../hdm_lane_ff.lib, 502 of 502 values raised

Every setup value of every input was under its floor, so each now reads the budget alone.

Trials
------

Timed against the new views, the eleventh pass's final database with sign-off's
parasitics (SS, func) reads setup -327.4 ps, TNS -22,267 ps, on 370 endpoints, all at lane
pins: ``dec_wr_data`` 204, ``trk_wr_line`` 139, ``in_hdr`` 16, ``trk_wr_alloc`` 4,
``trk_wr_valid`` 3, ``lane_rst_n`` 3, ``trk_wr_entry`` 1. The worst is ``row_hdr[254]`` to
``u_lane3/in_hdr[14]``: data at 1,217.0 ps against 889.6 ps required.

The clock stage then ran in a scratch build on the twelfth pass's placement
(``runs/top_twelfth_pass.rst``) with the new views (make's commands, ten threads):

.. list-table:: top clock stage, SS (estimates from the placement)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - views without the budget (twelfth pass)
     - views with the budget (trial)
   * - repair_timing, last iteration, its own estimate
     - +10.3 ps
     - -35.2 ps on 1 endpoint (``u_lane3/in_hdr[12]``)
   * - buffers inserted, cells resized (setup repair)
     - 100, 228
     - 109, 618
   * - setup after legalization (``4_clock_setup``)
     - -74.7 ps, TNS -12,187 ps
     - -100.5 ps, TNS -23,975 ps
   * - hold at FF (``4_clock``)
     - +5.0 ps
     - +5.0 ps

Both clock databases timed against the budgeted views (estimates from the placement, SS):
the twelfth pass's has 1,053 failing endpoints, 533 of them at lane pins; the trial's 970,
385 at lane pins (``dec_wr_data`` 218, ``trk_wr_line`` 114, ``in_hdr`` 30). The setup
repair reaches most budgets at the clock stage; what is left goes to the route stage's
repair and the ECO's trim rounds, which repair setup on the routed extraction. Whether
they close it, and what it costs in buffers and in the ECO's rounds, is for the pass that
runs this commit from the clock stage (the thirteenth).

The thirteenth pass's clock stage is the trial's. Its route, by make in the scratch build
with this commit's scripts, ended with no violation in 62 minutes: setup -320.9 ps, TNS
-216,906 ps at SS and hold -101.8 ps at FF (flow extraction), against -336.0 ps, -100,698
ps and -93.4 ps in the twelfth pass. Its ECO's balance session strengthened the two
write-buffer SRAM gates before reading the branches (327.2 and 334.7 ps of output slew),
moved 133 branches and read setup -191.4 ps on its estimates; its route of the 149 changed
nets stopped on a pin without access point (``DRT-1231``) and went round every signal net
again, as the script provides, and was still routing when this record was written.
