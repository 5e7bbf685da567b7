Top tree tuned by threshold-voltage swaps, tried on the twelfth pass's balanced database
=========================================================================================

The balance session moves whole branches by delay buffers of about 32 ps at their taps;
what it leaves is spread inside the taps, under the tree builder's subtrees
(``runs/top_tree_balance_trial.rst``). Moving those subtrees by delay buffers changes their
nets, and in that record's trials the reroute moved the touched nets by about as much as the
balance gained (best 90.2 ps from 105.6 ps). A cell's twin of another threshold voltage has
the same footprint and pins, so swapping it changes no net and no wire, the extraction holds,
and the timer reads the swap's effect exactly.

Change
------

``flow/tresco_hdm/eco_tune.tcl``, a session of its own between the ECO's balance and setup
sessions, at SS on the balance session's extraction, read without derates as
``scripts/clock_report.tcl`` reads the tree:

* the sinks are the top's own register clock pins and the SRAM clock pins on ``core_clk``
  (the clock check's top group); the clock cells above a lane clock pin stay as they are;
* one swap at a time: the latest sink's lowest clock cell that can go faster (RVT to LVT to
  SLVT), then the earliest sink's lowest cell that can go slower (SLVT to LVT to RVT), each
  kept only if that sink moves by at least 0.5 ps towards the middle while neither end of the
  range moves outward; a sink with no such cell is passed over;
* the session ends when the sink at either end has no such cell left; it writes
  ``6_eco_tune`` and no extraction, and the setup session starts from it on the balance
  session's extraction. The later sessions keep these buffers from their repairs
  (``flow/tresco_hdm/eco.tcl``).

Run
---

Scratch build on the twelfth pass's balanced database (``6_eco_balance`` and its
extraction, flow of commit ``8114362``), the committed script run alone (150 s, 1.7 GB)::

    eco_tune: 11163 sinks under 3035 clock cells, 13 above the lane pins kept
    eco_tune: start 482.8 to 588.4 ps, skew 105.6 ps
    eco_tune: 26 swaps, 496.3 to 574.3 ps, skew 77.9 ps (from 482.8 to 588.4 ps, 105.6 ps)
    TIMING 6_eco_tune_before setup_wns_ss -174.3 setup_tns_ss -89044.6 (ss alone)
    TIMING 6_eco_tune setup_wns_ss -174.3 setup_tns_ss -87615.1 (ss alone)

.. list-table:: Top flops and SRAM clock pins, SS, flow extraction, no derates
   :header-rows: 1

   * - database
     - earliest early (ps)
     - latest late (ps)
     - skew (ps)
   * - twelfth pass, balanced
     - 482.8 (``u_window.entry[970]``)
     - 588.4 (``row_hdr[93]``)
     - 105.6
   * - the same, tuned (26 swaps)
     - 496.3 (``u_config.decoder[52]``)
     - 574.3 (``u_config.decoder[46]``)
     - 77.9

Of the 26 swaps, 13 took LVT buffers to SLVT on the late side (among them
``clkbuf_1_1_0_ingress_clk_4_net`` over 122 sinks and two tap-level buffers over 53 and 54)
and 13 took LVT buffers to RVT on the early side (among them four tap buffers with a single
sink, ``clock_free_tap11``, ``17``, ``18`` and ``19``). What limits it now is one leaf net:
both ends sit under ``clkbuf_2_2__f__39170__1_net`` (11 sinks of ``u_config.decoder``),
whose far sink reads 46 ps of wire after its near one (542.2 against 496.3 ps early), and
each pin's early arrival is about 30 ps before its late one
(``runs/top_tree_balance_trial.rst``, Causes read). The 2.1 ps left against the limit of 80
is read on the flow's extraction before the repairs; sign-off's extraction and the trim
rounds' clock-leaf splits will move it.

Not read here: hold and setup after the repairs (the setup and hold sessions start from the
tuned database), sign-off's extraction, and the flat block skew with the lanes. The
thirteenth pass takes the session from its balanced database.
