Lane tree, routing and first full sign-off
==========================================

The lane was taken from placement to GDS with ``make final-lane views-lane`` and signed
off with ``signoff run signoff/hdm_lane.toml --record``. The RTL is the frozen one, and
the outline is the fixed 46.33 x 102.06 um. Runtimes at five threads: tree 86 s, routing
630 s (about 8 minutes of it detailed route), fill 37 s, views about 20 s a corner.
Rebuilding from the route stage gave byte-identical views.

Tree
----

The tree builder had put the 60 clock gates on one tree and built a separate tree under
each gate. The 24 decoder gates each drive 103 flops spread over the whole north half
(45 x 60 um), so gated flops sat one or two buffer levels below free ones, at 55 to 75
ps a level at SS. That was the 218 to 339 ps of the first tree.

The tree is now built by ``flow/hdm_lane/clock.tcl``. A BUFx24 root sits at
``lane_clk``, 15 tap buffers split the flops by place, and below each tap every flop is
one cell away: a clock gate, or a BUFx4 for the 65 free flops. Each gate is cloned for
every compact group of at most 20 flops within 40 um, and placed in the middle of its
group, so the 60 gates became 289. The clones share their gate's enable and test enable,
and equivalence with the synthesized netlist passes (4,406 of 4,406 registers' clocks).
A loop resizes the taps until the latest flop stops moving.

.. list-table:: Insertion at SS, ``scripts/clock_report.tcl``
   :header-rows: 1
   :widths: 40 30 30

   * - tree
     - insertion
     - skew (limit 80 ps)
   * - first tree, placement estimate
     - 218 to 339 ps
     - 86.1 ps
   * - own tree, placement estimate
     - 191.6 to 259.6 ps
     - 67.9 ps
   * - own tree, routed and extracted
     - 186.6 to 297.3 ps
     - 110.8 ps

The taps are balanced on placement estimates, and routing makes the north later. The
lane misses its budget of 150 to 200 ps and the skew limit. Sign-off's own clock figures
on the same lane are a mean of 239 ps, port skew 44 ps (limit 50) and clock slew 53 ps
(limit 60), all passing. Next we would balance on global-route parasitics, put the root
and tap nets on a wider rule, and add a repeater level for the northern taps.

Routing
-------

A first route at the kit's flat 25% adjustment put 53% of M2 and 59% of M3 in use and
under 30% of M4 and M5. Detailed routing opened with 8,632 violations, mostly M2
end-of-line and short markers, and did not clear. With adjustments of 0.55 on M2, 0.45 on
M3, 0.25 on M4 and 0.2 on M5 and M6, global route has no overflow, detailed route starts
at 5,028 violations and is clean after four iterations.

Extraction took 11 ps from the hold slack of global routing at FF, on scan links in the
decoder registers. Hold is therefore repaired to 22 ps on global-route parasitics, which
cost 2,602 hold buffers in all. A post-route hold ECO (incremental global route and
detailed route) lost pin connectivity on many nets and was dropped.

Sign-off
--------

The full run gives no failure except these:

.. code-block:: text

   electrical  slew/func/SS  5 pins over; worst u_decoders.decoder_targets[380]$_DFFE_PP_/SI 0.3522 ns (at most 0.32)
   record      written by this run

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - setup at SS, func
     - +26.8 ps
   * - hold at FF, func
     - +0.3 ps
   * - placed cells, utilization with tree and repair
     - 15,580, 65.7%
   * - wire length, vias
     - 122,127 um, 184,490
   * - power at TT on the sustained workload
     - 1.41 mW (clock 0.60 mW)
   * - static IR drop (limit 1%)
     - 0.23%, fed over the M6 supply pins
   * - DRC, LVS, routing, antenna
     - 0 violations (the kit has no antenna rules)

The hold margin of 0.3 ps at FF leaves nothing for flat timing, where a block's hold has
been seen 4 to 6 ps worse than alone. The fanout cap that cleared the test_mode slew
(93 pins at 570 ps before) cost about 5 ps of it. The five slew misses are scan links
into SI pins that global routing did not show. The final stage swaps cells to LVT on
failing setup paths, and it swapped 12 although the slack was positive; we have not found
out why.
