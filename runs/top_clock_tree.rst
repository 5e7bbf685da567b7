Top placement and clock tree of the first full pass
===================================================

Placement
---------

The placed top missed by 14.1 ps on two egress line registers far from the east pins.
Pinning only the registers that drive output ports beside their pins made it worse
(-101.9 ps, TNS -10,283 ps): the line muxes stayed beside the bands, and the wire from mux
to register cost about 380 ps. ``flow/tresco_hdm/place.tcl`` now sets each such register
and the gate in front of its D pin in the rows beside its pin during global placement
(2,452 cells), and releases them for legalization.

.. list-table:: ``make place-top``, ideal clocks
   :header-rows: 1
   :widths: 50 25 25

   * - placement
     - setup WNS / TNS at SS
     - hold at FF
   * - before
     - -14.1 / -21.6 ps
     - -7.6 ps
   * - port registers pinned alone
     - -101.9 / -10,283 ps
     - -6.1 ps
   * - registers and their D gates pinned
     - +14.1 / 0 ps
     - -1.9 ps

Tree
----

``flow/tresco_hdm/clock.tcl`` builds the plan's structure by script. A lane trunk of six
buffers runs from ``core_clk`` to the H centre in the result channel, and the H (57.2 and
28.6 um arms) feeds the four lane gates. A region trunk runs to four nodes at the same
centre, and a chain of repeaters every 60 um, ending in planned delay buffers, runs to each
tap. The tree builder then builds only the 97 register nets below the taps
(``clock_tree_synthesis -clk_nets``). SRAM clock pins are taken off before the tree and
hung on gate copies after it.

With one gate per region, a region's registers spread across the die and leaves sat up to
500 ps behind their gate. Each regional gate is therefore copied once for every cluster of
about 150 registers and for every SRAM group, 43 copies in all, each sharing the original's
enable and test enable. The plan has one regional gate per region, so this is a deviation.

.. list-table:: ``scripts/clock_report.tcl``, SS, func, placement estimates (``4_clock``)
   :header-rows: 1
   :widths: 34 26 22 18

   * - sinks
     - insertion
     - target
     - verdict
   * - top flops
     - 528.4 to 692.3 ps
     - 480 to 595 ps
     - miss
   * - SRAM clock pins
     - 509.7 to 630.9 ps
     - 480 to 595 ps
     - miss
   * - skew within the top
     - 182.6 ps
     - 80 ps
     - miss
   * - ``lane_clk`` pins
     - 294.0 to 307.9 ps (13.9 ps apart)
     - 345 ps, within 25 ps
     - spread met, level 40 ps low
   * - regional gate inputs and copies
     - 349.4 to 515.8 ps
     - 300 to 350 ps
     - 1 of 48 inside
   * - gate enable setup
     - +6.9 ps worst
     - met, no exception
     - met

The taps at the far corners of the east edge are about 470 um of wire from the clock
pin, and the repeater chains cost 0.8 to 0.9 ps a um at SS, so the far leaves come out at
600 ps or more. Gate inputs of 300 to 350 ps and leaves inside 480 to 595 ps cannot then
hold together on this die: the plan's figures assumed compact regions on a 394 x 246 um
die, and the ingress registers here spread from x = 2 to 331 um.

The tree was balanced with both corners loaded, which mixes the corners on the generated
lane clocks: the lane pins read about 350 ps in the balancing and 306 ps with SS alone.
Balancing must load one corner. One ICGx4 copy drives three SRAM clock pins over about
30 um and gives 331 ps of slew at ``u_south_gate.u_icg_5/GCLK``; each SRAM pin needs its
own driver. The top leaves at 580 to 690 ps against lane pins near 306 ps cost the paths
from the top into the lanes (``trk_wr_line``) 100 to 150 ps of setup.

The tree stage ended at setup -31.9 ps (TNS -537.6 ps) at SS and hold -109.6 ps at FF,
with estimated parasitics. Next we would balance at SS alone, put the trunks and chains on
a wide rule on M7 and route them before the rest, give each SRAM pin its own driver, and
set the lane pins and the regional gates by the measured lane tree (about 240 ps mean).
