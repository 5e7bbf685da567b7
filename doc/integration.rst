===============================
Tresco-HDM integration notes
===============================

Tresco-HDM is placed once per upstream port, four times in the switch. Each copy is one
hard block, ``tresco_hdm``, which contains four instances of the hardened lane
``hdm_lane``. The block is a rectangle of about 394 x 246 um, fixed at RTL freeze. Link
pins are on the west edge, crossbar pins on the east edge, and the clock, reset,
register, snoop and scan pins in the middle of the south edge.

Clock
=====

``core_clk`` enters at the middle of the south edge. Inside the block the insertion
delay from that pin to every flop and SRAM clock pin lies between 480 and 595 ps at SS,
with at most 100 ps of skew across the block. The chip tree should deliver ``core_clk``
to this pin with the same latency as to the link-layer and crossbar neighbours' clock
pins, so that the port registers on both sides of each interface line up. The block's
window cannot absorb a difference, since it has no room to add latency. The measured
latency to each regional tap and the spread of the leaves are handed over in a table
with the views.

``cfg_clk`` (100 MHz) is asynchronous to ``core_clk``. It only clocks the register
port, and each crossing into the core domain goes through a two-flop synchronizer. In
shift mode both pins carry the 100 MHz tester clock.

Port budgets
============

All budgets count from the mean clock arrival at the port registers, with a
``BUFx4_ASAP7_75t_R`` driver and a 5 fF load assumed at each port.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 18 18 18

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
     - Shift mode
   * - ``link_*``
     - west
     - core_clk
     - 400 ps
     - 450 ps
     - 5 ns
   * - ``xbar0_*``, ``xbar1_*``
     - east
     - core_clk
     - 400 ps
     - 450 ps
     - 5 ns
   * - ``snp_*``
     - south
     - core_clk
     - 500 ps
     - 450 ps
     - 5 ns
   * - ``reg_*``
     - south
     - cfg_clk
     - 5 ns
     - 5 ns
     - 5 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - south
     - core_clk, cfg_clk
     - case analysis
     - case analysis
     - 5 ns

Every input enters a register and every output leaves one. The neighbours therefore
see a plain register-to-register path, and nothing in the block adds logic ahead of the
link valid bits beyond one gate for the lane clock enables.

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are active low, asserted asynchronously and
synchronized inside the block. Both clocks must run while a reset is low. The minimum
low times are 24 ``core_clk`` cycles for ``core_rst_n`` and 4 ``cfg_clk`` cycles for
``cfg_rst_n``. They may be asserted and released in any order, and either can be
applied alone while the other domain runs.

A core reset clears the decoders, ``ERR_TARGET``, the counters and the tracker copies.
Management software must program the decoders again, and the snoop side must send its
tracker allocates again, before traffic is expected to decode. Transfers and tracker
updates accepted before the reset are lost. A cfg reset touches only the register port,
so traffic and decoders are unaffected.

While the core domain is in reset ``link_ready`` and ``snp_ready`` are low and both
crossbar ports are idle. They can rise within 4 core cycles of ``core_rst_n`` rising.

Crossbar coupling
=================

The crossbar port behind ``xbar0_`` and ``xbar1_`` must be reset by the same
``core_rst_n`` net. On reset it empties its port buffer, drops the credit returns not
yet sent, and stops pulsing ``xbarN_credit`` within 2 ``core_clk`` cycles of the
reset falling. Both sides then start from 16 credits per port. The crossbar has no
ready, so each port must hold 16 entries. Headers of one target can leave on either
port in successive cycles, and the crossbar must merge the two ports in cycle order to
keep them in order. Credits are per port, not per target, so a target that stops taking
entries (for example while it waits for a back-invalidate answer) can hold the credits
of both ports and stall the other targets until it resumes.

Scan
====

The block has 30 scan chains. ``scan_in[19:0]`` and ``scan_out[19:0]`` belong to the
lanes (lane k uses bits 5k+4 to 5k), bits 28 to 20 are the top's ``core_clk`` chains
and bit 29 is the ``cfg_clk`` chain. No chain mixes clocks, and each holds up to about
1,200 flops. In shift mode ``test_mode`` is 1, which opens the clock gates and blocks
the asynchronous clears, and ``scan_en`` selects shift. In functional mode both are
tied 0.

Power
=====

Power is taken from bumps on M9 at a 50 um pitch. The specification's 3% static IR-drop limit
per rail is split as 2.5% for the top and 0.5% for each lane, and the chip grid outside the
block is not included in that. The SRAM macros are estimated at 42 mW in total (3 mW
per ``fakeram7_64x256``, 0.5 mW per ``fakeram7_64x21``, 1 mW per
``fakeregfile_32x46``).

Hand-off views
==============

The Makefile builds these views from a clean checkout:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - ``tresco_hdm``
     - ``hdm_lane``
   * - GDS
     - Full layout, lanes included
     - Layout
   * - LEF
     - Abstract with pins and blockages
     - Abstract used by the top
   * - Liberty
     - Timing model, SS and FF
     - Timing model, SS and FF
   * - Netlist
     - Verilog gate-level
     - Verilog gate-level
   * - SPEF
     - Parasitics, SS and FF
     - Parasitics, SS and FF
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

With the views come the table of measured tap and leaf latencies and the documents
*Tresco-HDM interface* and *Tresco-HDM design plan*. Figures that rest on the
abstract or typical-only SRAM models are marked as estimates there.
