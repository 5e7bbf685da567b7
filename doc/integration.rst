===============================
Tresco-HDM integration notes
===============================

Tresco-HDM is placed once per x16 upstream port, so the switch holds four copies. Each
copy is one hard block, ``tresco_hdm``, of 440.64 x 276.48 um. It contains four
instances of the hardened decode lane ``hdm_lane`` and 28 SRAM stand-ins, and it is
built in ASAP7 for 1.0 GHz on ``core_clk``. The link layer sits to its west and the two
switch-crossbar ports to its east. Clock, reset, snoop, register and scan pins are in
the middle of the south edge.

The block is not signed off. The figures on this page are those of the eleventh pass of
the top (``runs/top_eleventh_pass.rst`` and the ``tresco_hdm`` rows of ``runs/signoff.csv``)
with the lane of its rebuilt tree (``runs/lane_tree_rebuild.rst``), and of the hand-off
views and tables made from the same databases. They are collected in the table below, so
that a later run changes only that table and the generated latency table. Figures that
rest on the SRAM stand-ins are estimates.

.. list-table:: Eleventh-pass figures
   :header-rows: 1
   :widths: 40 36 24

   * - Item
     - Eleventh pass
     - Source
   * - Sign-off verdict of the top
     - SIGNOFF OPEN, 28 checks pass (slack, electrical, DRC, LVS, clocks and IR drop among
       them): setup +6.6 ps at SS, hold +9.8 ps at FF (estimates where a path touches an
       SRAM stand-in). Open: rtl (a tool row)
     - ``runs/top_eleventh_pass.rst``
   * - Power of the top in its sign-off run (estimate)
     - 105.9 mW, with the SRAM stand-ins at the specification's 42 mW
     - sign-off, ``power_mw``
   * - Static IR drop of the top (estimate)
     - 1.90% on VDD (limit 2.5%), worst at (402.8, 97.5) um near the east edge; 2.40%
       on VSS, worst at (402.8, 79.9) um, at three clock branch buffers
     - sign-off, ``ir``
   * - Static IR drop of the lane
     - 0.23% (limit 0.5%)
     - lane sign-off
   * - Insertion delay at SS, every flop and SRAM clock pin, with the constraints'
       driver on the pin
     - 467.2 to 592.0 ps (window 480 to 595 ps; the early end is an SRAM clock pin)
     - ``doc/clock_latency.rst``
   * - Insertion delay at FF
     - 273.5 to 370.9 ps
     - ``doc/clock_latency.rst``
   * - Lane clock pins at SS
     - 311.9 to 319.4 ps, lane flops 507.3 to 592.0 ps
     - ``doc/clock_latency.rst``
   * - Taps of the top at SS
     - clock inputs 333.2 to 525.1 ps, no leaf beyond 595 ps
     - ``doc/clock_latency.rst``
   * - Mean ``core_clk`` arrival at the top's registers, model without driver
     - 511.9 ps at SS, 385.8 ps at TT, 315.8 ps at FF
     - ``tresco_hdm_CORNER_clocks.txt``
   * - Mean ``cfg_clk`` arrival
     - 111.1 ps at SS, 83.4 ps at TT, 67.7 ps at FF
     - ``tresco_hdm_CORNER_clocks.txt``
   * - Worst port slack against the budgets, on the model
     - setup +129.8 ps at SS (``link_ready``), hold +21.7 ps at FF (``reg_wdata[17]``)
     - ``make handoff-check``
   * - Scan chains
     - 30 chains, 28,534 flops, all flushed; 319 register copies off the chains
     - ``make scan-flush``

Pins
====

Signal pins are on the block edge, with the link on M4 on the west edge, the crossbar
ports on M4 on the east edge and everything else on M5 on the south edge. The block
takes no signal on its north edge. Positions are pin centres in um from the lower left
corner, read from the hand-off abstract (``make handoff-check`` prints the counts).

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - Pins
     - Side
     - Layer
     - Count
     - Span along the edge
   * - ``link_*``
     - west
     - M4
     - 1,354
     - y 5.10 to 271.40
   * - ``xbar0_*``, ``xbar1_*``
     - east
     - M4
     - 1,202
     - y 5.10 to 271.36, the two ports interleaved
   * - ``core_clk``
     - south
     - M5
     - 1
     - x 220.33, the middle of the edge
   * - ``snp_*``
     - south
     - M5
     - 55
     - x 222.73 to 268.96
   * - ``core_rst_n``, ``test_mode``
     - south
     - M5
     - 2
     - x 269.82 and 270.68
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - south
     - M5
     - 61
     - x 271.55 to 322.86
   * - ``cfg_clk``, ``cfg_rst_n``
     - south
     - M5
     - 2
     - x 323.72 and 324.59
   * - ``reg_*``
     - south
     - M5
     - 78
     - x 325.45 to 391.36

Every port is listed with its meaning and budget in *Tresco-HDM interface*.

Power
=====

The supply pins are the top's M9 straps, 35 for ``VDD`` and 35 for ``VSS``. Each strap
is 1.6 um wide and runs the full height of the block, and straps of one net repeat
every 12.5 um. The block is fed from bumps on M9 at a 50 um pitch, 45 for each net, nine
columns by five rows centred on the die: ``VDD`` bump centres at x = 7.82 + 50i and
y = 25.74 + 50j (i = 0 to 8, j = 0 to 4), and ``VSS`` bump centres at x = 32.82 + 50i and
y = 50.74 + 50j. A bump is taken as a 16 um pad; the IR-drop analysis feeds every strap of
its net under the pad at three points 6 um apart (``signoff/tresco_hdm.power.toml``,
written by ``make power-sources``). The west ``VDD`` and east ``VSS`` pads overhang the
block's edge by 0.2 um, so the chip's array continues across the edge. The chip's bump
array must land on these positions, or the drop must be analysed again. Up to the fourth
pass the array had eight columns, which left 54 um of the east edge, where the queue
register files sit, beyond the last ``VDD`` bump.

The specification allows 3% static IR drop per rail across the block. We split it as
2.5% for the top, whose grid also feeds the lanes, and 0.5% for the lane, since the two
drops add. The chip grid outside the block is not part of that budget. The eleventh pass
meets the top's share on both rails (table above); the ninth pass had missed it on VSS, on
a rail at a macro halo that had no via stacks to the straps, which the final stage now
adds. Its power is sign-off's figure for the
sustained workload's activity, with each SRAM stand-in at the specification's power
(3 mW per ``fakeram7_64x256``, 0.5 mW per ``fakeram7_64x21``, 1 mW per
``fakeregfile_32x46``) instead of its stand-in Liberty's. Both the power and the drop
are therefore estimates.

Clocks
======

``core_clk`` enters at the middle of the south edge and runs at 1.0 GHz. A trunk
carries it north to an H that feeds the four lane gates, and a second trunk feeds the
regional gates of the top, which are copied once for each cluster of about 150 of
their registers, and the free-running tap buffers. ``cfg_clk`` runs at 100 MHz, is
asynchronous to ``core_clk`` and clocks only the register port logic. In scan shift
both pins carry the tester's 100 MHz clock.

The latency of every tap, lane gate, lane clock pin and leaf group at SS and at FF is in
*Tresco-HDM clock latency table* (``doc/clock_latency.rst``), which ``make
latency-table`` generates from the hand-off netlists with sign-off's parasitics. Its
figures include the delay of the ``BUFx4_ASAP7_75t_R`` that the constraints put on the
clock pin. The latest leaves are behind taps of the core and control regions.

The block's port budgets count from the mean arrival of ``core_clk`` at its own
registers. The chip therefore balances the link layer's and the crossbar's port
registers to that mean: its latency to a neighbour's registers should equal its latency
to the block's ``core_clk`` pin plus the block's mean arrival. The specification places
every leaf of the block between 480 and 595 ps at SS, and the neighbours are planned
inside that window. The hand-off gives the mean for each corner in
``tresco_hdm_CORNER_clocks.txt``, taken as the constraints take it (midway between
early and late arrival) but without a driver on the pin, like the model. The block
cannot take more latency, because its gate enables launch from leaves into taps that
see the clock up to 300 ps earlier.

The eleventh pass misses the window by 12.8 ps at its early end, at one SRAM clock pin,
while its mean lies inside, so the neighbours can still be planned to the hand-off mean.
The port registers that are clocked early or late take that difference out of their own
budget, and the timing model's arcs include it, so a chip that times the block with the
model sees it directly. ``make handoff-check`` does this with virtual neighbours at the
mean arrival and finds every port within its budget (table above).

Constraints
===========

The constraints of each mode are ``tresco_hdm_func.sdc`` and ``tresco_hdm_shift.sdc``
in the hand-off. Input and output delays are the outside share of each cycle, counted
from the mean clock arrival at the block's port registers. A link input, for example,
may arrive 400 ps after that mean, which leaves the block 600 ps less 30 ps of
uncertainty to its first register. An output must leave early enough for the crossbar
to have 450 ps. Every input enters a register and every output leaves one, so these are
plain register-to-register paths across the boundary. The one exception is the lane
gate enables, which take the link valid bits through one gate.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - func
     - shift
   * - ``core_clk``
     - 1,000 ps, uncertainty 30 ps setup and 10 ps hold
     - 10 ns, same uncertainty
   * - ``lane_clk0`` to ``lane_clk3``
     - generated at the lane gates, divide by 1
     - the same
   * - ``cfg_clk``
     - 10 ns, uncertainty 300 ps setup and 10 ps hold
     - 10 ns, same uncertainty
   * - ``test_mode``, ``scan_en``
     - 0 by case analysis
     - 1 by case analysis
   * - ``link_*``
     - input 400 ps, output 450 ps, minimum 0
     - 5 ns
   * - ``xbar*``
     - input 400 ps, output 450 ps, minimum 0
     - 5 ns
   * - ``snp_*``
     - input 500 ps, output 450 ps, minimum 0
     - 5 ns
   * - ``reg_*`` (on ``cfg_clk``)
     - 5 ns in and out
     - 5 ns
   * - ``scan_in``
     - 0 by case analysis, since the chains carry nothing
     - 5 ns, bit 29 on ``cfg_clk``, the rest on ``core_clk``
   * - ``scan_out``
     - nominal 100 ps, since the chains carry nothing
     - 5 ns, bit 29 on ``cfg_clk``, the rest on ``core_clk``
   * - ``core_rst_n``, ``cfg_rst_n``
     - at most 1,000 ps from the pin to each register, no removal check
     - the same
   * - ``cfg_clk`` to ``core_clk`` and back
     - at most 1,000 ps, no hold check (synchronized handshake)
     - the same
   * - Derates
     - 5% OCV on cells and nets, 10% on the SRAM stand-ins' own delays
     - the same
   * - Ports
     - ``BUFx4_ASAP7_75t_R`` driving each input, 5 fF on each output
     - the same

The SDC files source ``/opt/signoff/sdc.tcl``, the sign-off command's helper that
finds the register nearest the mean arrival (``at_mean_arrival``). A chip flow without
that file can replace each ``-reference_pin`` by a clock latency of the hand-off mean.
Only functional mode and scan shift are constrained. Capture after a shift is not
constrained as a mode of its own.

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are active low. They are asserted asynchronously and
released through two-flop synchronizers in their own clock, so the chip needs no
synchronizer of its own. Both clocks must run while a reset is low. ``cfg_clk`` may
stop while ``reg_req`` and ``reg_ack`` are both low. The minimum low
time is 24 ``core_clk`` cycles for ``core_rst_n`` and 4 ``cfg_clk`` cycles for
``cfg_rst_n``. The resets may be asserted and released in any order, and each may be
applied alone while the other domain runs.

The port flops that clear asynchronously (``link_ready``, ``snp_ready``, ``snp_done``,
``xbar0_valid``, ``xbar1_valid`` and ``reg_ack``) fall as soon as their reset is
asserted, so no transfer is taken in the cycle in which a reset arrives.
``link_ready`` and ``snp_ready`` rise within 4 ``core_clk`` cycles after
``core_rst_n`` rises. A core reset clears the decoders, ``ERR_TARGET``, the counters
and the tracker copies, so management software must program the decoders again and
the snoop side must send its allocates again. A cfg reset touches only the register
port.

The crossbar port behind ``xbar0_`` and ``xbar1_`` must be reset by the same
``core_rst_n`` net. On reset it empties its port buffer, drops the credit returns not
yet sent and stops pulsing ``xbarN_credit`` within 2 ``core_clk`` cycles, so that both
sides restart from 16 credits a port. The outcome of each reset for traffic in flight is
given in *Tresco-HDM interface*, and the minimum lengths are derived in *Tresco-HDM
design plan*, section Resets.

Scan
====

The block has 30 scan chains, and no chain mixes clocks. Shift runs at 100 MHz on both
clock pins with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` opens every clock gate
and blocks the asynchronous clears, so the port flops shift like any other. In
functional operation both pins must be held at 0. The lengths are those that the
placement stages stitched (``scan_chains.txt`` of each level), with the top's
scan-muxed port flops counted in, and ``make scan-flush`` shifts through every chain of
the final netlists.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - Ports
     - Clock
     - Chains
     - Flops per chain
   * - ``scan_in[5k+4:5k]``, ``scan_out[5k+4:5k]``
     - ``core_clk``, through lane k's gate in the lane
     - 5 per lane
     - 100 top flops nearest the lane's scan input, then the lane chain of 882, 882, 882,
       882 or 878 (4,406 a lane): 982 at most
   * - ``scan_in[28:20]``, ``scan_out[28:20]``
     - ``core_clk``
     - 9
     - 979 at most (8,805 in all); chain lengths of the final netlists are those of
       ``make scan-flush``
   * - ``scan_in[29]``, ``scan_out[29]``
     - ``cfg_clk``
     - 1
     - 105

The first stages of the synchronizers stay off the chains.

SRAM macros
===========

The block holds 28 memories, all in the top: eight ``fakeram7_64x256`` and four
``fakeram7_64x21`` in the write buffer, and sixteen ``fakeregfile_32x46`` in the
target queues. They are the kit's stand-ins. Their abstracts come from the kit and
they have no layout, so their cells in the hand-off GDS are empty, and the chip must
merge the real memories' layouts under the same names and check them against the
abstracts.

Each stand-in comes with one typical Liberty view and no slow or fast one. We time them
at SS and at FF with that view, taking 10% off their own delays for hold and adding
10% for setup. Every path that starts or ends at a memory pin (the write buffer's inputs
from the ingress, the read paths into the egress and the queue writes and reads) is
therefore an estimate at both corners, and so are the clock latencies at the memories'
clock pins, the power and the IR drop. Real memories will move these paths, so the
block must be timed again with them before its model is used for sign-off.

Hand-off views
==============

``make handoff`` writes the views of both levels under ``build/handoff/LEVEL`` from the
level's final database (``6_final`` today, the make variables
``HANDOFF_STAGE_tresco_hdm`` and ``HANDOFF_STAGE_hdm_lane`` name another stage) and
sign-off's extracted parasitics of that layout. ``make handoff-check`` then reads the
top's abstract and model into a harness of chip ports and times every port against its
budget at SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - View
     - File
     - How it is made
   * - Layout
     - ``LEVEL.gds``
     - The final DEF streamed with the kit's cell layouts by ``scripts/write_gds.py``.
       The top's GDS has the lane's layout merged in and empty SRAM stand-ins
   * - Abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database: pins,
       obstructions over every occupied layer and the supply pins (M9 straps for the
       top, M6 straps for the lane)
   * - Timing model
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - ``write_timing_model`` in one OpenROAD session per corner, with that corner's
       cells, sign-off's parasitics and the func SDC without its driving cells. In the
       top's session the lane clocks are left to ``core_clk``, so that the lanes' scan
       ports keep their arcs. Functional mode only
   * - Mean clock arrival
     - ``LEVEL_CORNER_clocks.txt``
     - The same sessions, the mean arrival of each clock at the registers, from which
       the budgets count
   * - Netlist
     - ``LEVEL.v``, ``LEVEL.pg.v``
     - ``write_verilog`` of the final database without the fill, tap and end-cap cells,
       the second with supply connections
   * - Parasitics
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - Sign-off's extraction of the final layout. It uses the kit's one set of RC rules,
       so the three files are the same extraction
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The project's constraints as they are

The model has no arc on ``test_mode`` and ``scan_en``, which every mode holds
constant. It has none on ``reg_wdata[31:24]``, which no register reads, and none on
``reg_rdata`` bits 24 to 26, 28, 29 and 31, which read 0 in every register (bits 27
and 30 carry ones of ``ID``). ``write_timing_model`` leaves the constraints' OCV derates
out, so the arcs carry no OCV and the chip applies its own derates. The arcs also
assume no driver on the pins. Each input pin of the lane's model carries a
``max_transition`` of 60 ps (``flow/hdm_lane/view_limits.tcl``), the slew up to which its
single-valued constraints hold; the top's repair and sign-off read it. The eleventh pass's
top was built on lane views without that limit, so its lane inputs reach up to 416 ps of
slew at SS (``runs/lane_input_slew_trial.rst``).
