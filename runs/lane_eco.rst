Lane ECO round on extracted parasitics
======================================

The first routed lane (``runs/lane_routed.rst``) was OPEN in sign-off on five scan-link
pins at 352 ps of slew against the 320 ps limit, and held only 0.3 ps of hold at FF,
where flat timing reads hold inside a block 4 to 6 ps worse than alone. Both were left by
repair on global-route parasitics. ``flow/hdm_lane/eco.tcl`` is now a stage between
routing and the final database (``make final-lane``): it opens ``5_route`` with its
extracted parasitics, repairs, reroutes only the nets whose pins changed, and writes
``6_eco`` before extraction. ``flow/hdm_lane/final.tcl`` opens ``6_eco``.

Round
-----

* ``repair_design -slew_margin 20 -cap_margin 10``: 54 slew misses, 5 cells resized and
  99 buffers on 50 nets (the port fan-out trees of ``dec_wr_data`` and the scan links).
* ``repair_timing -hold -hold_margin 12``: 38 hold buffers.
* Cells that existed stay ``LOCKED`` through ``detailed_placement``; a cell that the
  repair resized is freed, since it grew where it stood. The wires of the 241 nets whose
  pins changed are destroyed and routed again (``global_route -end_incremental``,
  ``detailed_route``): 0 violations, about 4 minutes at five threads.

Three tries went before this one; each is kept here because it decided something.

1. The round ran inside ``final.tcl`` and extracted before saving: sign-off then failed
   routing (Min_Area and Corner_Spacing on M2 to M5), DRC (9,548 ``V1.M2.EN.2``) and LVS
   (two M2 wires missing from the GDS). Extraction drops the router's patches, as the
   sign-off note says. The ECO database is now written before extraction, in a session
   of its own.
2. Sign-off read -6.2 ps of hold at FF on ``dec_wr_data[47]`` into
   ``u_decoders.limit[119]``, where the flow read +12.0 ps. The constraints time the
   ports from the register clock pin nearest the mean clock arrival, chosen when they are
   read; read before the parasitics, the flow's choice stood 17.8 ps after the mean at FF.
   ``eco.tcl`` now reads the constraints after the parasitics, and prints the choice:
   ``u_tracker.entry_line[960]$_DFFE_PP_/CLK`` at 127.9 ps against a mean of 129.9 ps.
3. A second pass with the fast corner alone stopped in detailed routing on
   ``DRT-1231`` (pin ``u_decoders.decoder_targets[430]$_DFFE_PP_/D`` without access
   point) after 118 hold buffers. The single pass above replaced it. If the router stops
   so again, the round now takes every signal wire off and routes again on the kept
   global routes.

Result
------

.. list-table:: ``make final-lane views-lane``, flow figures (``6_eco`` with the flow's extraction)
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - worst slew
   * - ``5_route`` (before)
     - +9.8 ps
     - +0.3 ps
     - 352 ps (5 pins over 320)
   * - ``6_eco``
     - +8.2 ps
     - +1.4 ps
     - under 320 ps
   * - ``6_final`` (RVT to LVT on failing paths)
     - +8.3 ps
     - +11.3 ps (constraints read before the parasitics)
     - -

Hold after the round is 1.4 ps in the flow and 3.3 ps in sign-off, not the 12 ps that
the repair aimed at: the repair timed its new nets without wires (``EST-0027``), and the
port hold paths end on decoder registers of the north taps, clocked about 58 ps after the
reference pin. That margin is under the 4 to 6 ps that flat timing may take, and stays an
open item until flat timing has run. ``final.tcl`` still reads the constraints before the
parasitics, so its hold figure (11.3 ps) uses the other reference pin and is not the one
to trust.

Sign-off
--------

``signoff run signoff/hdm_lane.toml --record -j 6`` on ``6_final``: **SIGNOFF PASS**,
26 checks passed, none failed (frozen, macros, antenna, rebuilt, levels, goals, faults
and record not applicable). The pending row for the slew limit was removed, since
nothing failed under it.

.. list-table:: sign-off figures (``runs/signoff.csv``)
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - first route
     - after the ECO round
   * - setup slack, SS
     - +26.8 ps
     - +26.8 ps
   * - hold slack, FF
     - +0.3 ps
     - +3.3 ps (``dec_wr_data[47]`` to ``u_decoders.limit[119]``)
   * - worst slew
     - 352 ps (limit 320)
     - within the limit (electrical 13 of 13)
   * - cell area
     - 2,873.5 um2
     - 2,886.2 um2
   * - wire length
     - 122,127 um
     - 122,318 um
   * - power
     - 1.41 mW
     - 1.41 mW

DRC ran on 36 of the die's 55 windows (sign-off's draw); 15,314 markers lie in the 12
rules that stock blocks break too. The worst paths of each mode and corner are in
``runs/reports/hdm_lane_worst_paths.txt`` (``make worst-paths``).

Next
----

* Hold margin at the ports: time the repair on routed parasitics of its own new nets
  (a second round after extraction), or give the north decoder taps less insertion.
* Read the constraints after the parasitics in ``final.tcl`` and ``views.tcl`` too.
