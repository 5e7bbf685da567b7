Top: first full sign-off run, and a third pass against what it found
=====================================================================

First full sign-off run (second-pass layout)
--------------------------------------------

``signoff run signoff/tresco_hdm.toml --record -j 10`` ran to the end on the second pass's
``6_final`` and GDS (``runs/top_second_pass.rst``) with the final lane views, in 6,742 s.
It used the configuration of commit ``3132edb``: no ``[[allow]]``, ``[[crossing]]`` or
``[[retimed]]`` entry, and the kit's Liberty for the memory stand-ins. Its figures are the
``tresco_hdm`` rows of ``runs/signoff.csv``, and its worst paths are in
``runs/reports/tresco_hdm_worst_paths.txt``.

Verdict: **SIGNOFF FAIL**, 21 checks passed; failed: ir, drc; open: rtl, structure,
crossings, slack, clocks, electrical.

.. list-table:: first full run of the top
   :header-rows: 1
   :widths: 18 12 70

   * - check
     - result
     - detail
   * - lock, size, design, coverage, bench, gatesim, mutants, equiv, lvs, grid, power,
       placement, parasitics, corners, exceptions, constrained, sdc, macros, routing, levels,
       goals
     - pass
     - LVS 7 of 7 items; routing 6 of 6 (no open, short or router marker); power 208.7 mW
       (estimate: the memory stand-ins at their Liberty's power plus the specification's
       macro power)
   * - structure
     - open
     - ``reg_rdata[24..26,28,29,31]`` constant and ``reg_wdata[24..31]`` unread, not listed
   * - crossings
     - open
     - 68 crossings in 9 groups with no ``[[crossing]]`` entry
   * - rtl
     - open
     - 8 of 10,966 registers differ; every difference comes through
       ``u_slot_fifo.store[18]``, ``[44]``, ``[70]`` and ``[96]``, which have no partner in
       the netlist
   * - slack
     - open
     - setup -152.0 ps func SS (``head_target[5]`` to ``link_ready``, 1,071 of 26,067
       endpoints, 39.6 ns in all); hold -180.5 ps at SS, -118.1 ps at TT, -84.9 ps at FF,
       all on the scan path ``trk_wr_alloc`` to ``head_entry[37]/SI``; shift the same for
       hold
   * - clocks
     - open
     - port register skew 100.8 ps at SS against 50 ps (1,011 of 2,627 port registers),
       69.5 ps at TT, 55.8 ps at FF; clock slew 179.8 ps at TT against 60 ps at
       ``u_config.decoder[1567]/CLK`` (30 pins)
   * - electrical
     - open
     - 221 pins over the 320 ps slew limit at SS; worst 2.56 ns at the gate copies' ``SE``
       pins, which hang on ``test_mode``, and 52 data pins up to 1.12 ns
   * - drc
     - fail
     - on 252 of 1,260 windows: M6.W.2 (379) and M7.W.2 (38), the landing pads of the
       grid's stacked vias (1.536 um under the 1.6 um M8 and M9 straps, 0.64 um at most);
       V7.M7.EN.1 (52); V8.S.1-2 (6,085) in the lanes' M6 to M9 via arrays at a 0.078 um
       cut pitch against 0.057 um of cut spacing
   * - ir
     - fail
     - 15.9% on VDD and 15.5% on VSS against 2%, 112 mV at the queue register files on the
       east edge; each register file counted 6.5 mW, 1 mW of it the specification's and the
       rest its stand-in Liberty's internal power

What each finding led to:

* structure: ``[[allow]]`` entries for the six constant and eight unread register-port
  bits, with the register map's rule (unused bits read 0, ignored on writes). ``signoff run
  --only structure`` then passed but for its pending row, which was removed.
* crossings: ``[[crossing]]`` entries for the two handshake levels (synchroniser), the access
  fields and the reply (qualified by the synchronized level of the same domain) and both
  resets (reset). ``--only crossings`` then passed but for its pending row, removed.
* rtl: bit 7 of a slot is its band, a constant of each band's slot generator (Tresco-HDM
  design plan, Write buffer), so ``store[18]`` of each slot FIFO entry is always loaded with
  1, and synthesis replaced those four registers, which have no reset, by the constant.
  They are listed under ``[[retimed]]``; ``--only rtl`` then passed but for its pending row
  (removed), with 12 of 39,001 compare points resting on random cycles.
* ir: the memory stand-ins' Liberty is now a run-time copy without its power tables
  (``make macro-views``, ``scripts/macro_liberty.py``), so each macro counts at the
  specification's figure. ``--only power,ir`` on the same layout then gave 96 mW less
  power and a drop of 3.78% on VDD (26.5 mV near the east edge) and 3.36% on VSS: still over
  2%, from the grid, which the third pass changes.
* drc, electrical, slack, clocks: the third pass below.

The project's own checks on this run's netlists and parasitics are in
``runs/top_second_pass.rst``. The 1,055 drivers without parasitics in the flat read were
traced: 998 are the tree builder's dummy loads (``clkload*``), 41 repair buffers whose
output drives nothing, 8 the unread ``reg_wdata`` bits and 8 the spare bit 45 of the queue
register files' upper halves. None of them has a load.

Third pass
----------

Changes, each from a finding above or from reading the second pass's paths:

* Grid (``flow/tresco_hdm/floorplan.tcl``): M7 straps of 0.544 um at a 12.5 um pitch, and
  each strap layer joined to the next (M5-M6, M6-M7 at a 0.078 um cut pitch, M7-M8, M8-M9 at
  0.114 um); the lanes' M6 pins join the top's M7. This replaces the stacked M5-M8 and
  M6-M9 vias whose pads and cuts broke the deck. The architecture leaves M7 to signals; the
  straps take 9% of its tracks.
* Tree (``flow/tresco_hdm/clock.tcl``): the clock gates that synthesis put behind a regional
  gate (up to 396 registers on one ICGx1, whose leaves came 745 to 792 ps) are copied once for
  each cluster of about 150 of their registers, each copy with a regional copy of its own
  beside it, as a tap with its own branch; a node buffer drives at most 10 branches (the
  east node drove 40 at 135 ps of slew); the leaf target is 570 ps and the SRAM target
  530 ps.
* Repair sessions: a session with both corners gives the lane clocks, generated at the lane
  gates, a latency that mixes the corners. On this pass's tree it read -73.5 ps of setup and
  -127.2 ps of hold into the lanes where sessions with one corner read +2.6 and +43.3 ps.
  Setup and hold are now repaired at SS alone (``clock_repair.tcl``) and hold again at FF
  alone (``clock_hold.tcl``), each reporting its own corner (``corner_timing.tcl``).
* The gate copies' test enables, and the route stage's repair, now get buffered: the
  resizer leaves nets under case analysis alone, so ``scan_en`` and ``test_mode`` are freed
  while it works, as at placement. The route stage's repair takes a slew margin of 20% and a
  capacitance margin of 10%.

Third-pass runs
---------------

``make final-top`` from the new floorplan (placement on five threads, detailed route on
14), with the final lane views. Figures of the stages, from their reports under
``build/tresco_hdm/reports``:

.. list-table:: third pass by stage
   :header-rows: 1
   :widths: 30 45 25

   * - stage
     - figure
     - time
   * - ``3_place`` (ideal clocks, both corners)
     - setup +15.8 ps at SS, hold -0.3 ps at FF (second pass +18.5 / +0.1)
     - 1,579 s
   * - ``4_clock_tree`` (``4_clock_taps.txt``, placement estimates, SS)
     - 142 taps, 146 branches; mean leaf arrival under a branch 520.3 to 642.1 ps,
       median 573.1 ps (second pass 531.1 to 680.2 ps); lane gate outputs 355.3 to 356.2 ps
     - with the two repair sessions 76 s and about 20 minutes
   * - ``4_clock_setup`` (SS alone)
     - setup +6.8 ps after repair; 2,289 hold buffers for 922 hold misses at SS
       (worst -98.7 ps)
     -
   * - ``4_clock`` (FF alone)
     - hold +4.4 ps after 2,326 hold buffers for 1,560 misses (worst -27.9 ps, at the
       write-buffer SRAMs' data inputs)
     -
   * - ``5_route``
     - global route cleared its overflow in its extra iterations; repair of 883 slew misses
       (1,031 buffers); detailed route 30,393 violations in the first pass, 0 at the end
     - 3,357 s
   * - ``6_final``
     - fill and GDS with the lanes merged (230 cells)
     - 213 s

The route and final stages still report in sessions with both corners, whose figures
into and out of the lanes mix the corners (setup -237.1 ps, hold -168.5 ps in
``6_final_summary.txt``); only sign-off's and the flat figures below are read.

The picture is ``runs/pictures/tresco_hdm_routed.png``.

Full sign-off run of the third pass
-----------------------------------

``signoff run signoff/tresco_hdm.toml --record -j 14`` on the third pass's ``6_final`` and
GDS, with the configuration of this commit (``[[allow]]``, ``[[crossing]]``,
``[[retimed]]`` entries and the memory stand-ins' Liberty without power tables). Its
figures replace the first run's ``tresco_hdm`` rows in ``runs/signoff.csv``; its worst
paths are in ``runs/reports/tresco_hdm_worst_paths.txt``.

Verdict: **SIGNOFF FAIL**, 24 checks passed, in 6,547 s; open: ir, slack, clocks,
electrical. DRC failed only on its pending row, under which nothing fails any more (the row
is removed); structure, crossings and rtl now pass.

.. list-table:: the top's two full sign-off runs
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - first run (second-pass layout)
     - third pass
   * - drc (252 of 1,260 windows)
     - fail: 6,554 markers in four rules on the grid's stacked vias
     - pass (the deck ran on the same count of windows; 18 rules that stock blocks also
       break are not judged)
   * - lvs, routing, grid, placement, parasitics, corners, sdc, exceptions, constrained,
       macros, levels, goals, bench, coverage, mutants, gatesim, equiv, size, design
     - pass
     - pass
   * - structure, crossings, rtl
     - open
     - pass
   * - power
     - 208.7 mW (stand-in Liberty power counted as well)
     - 101.8 mW (estimate: the memory stand-ins at the specification's power)
   * - ir
     - 15.9% VDD, 15.5% VSS
     - 3.49% VDD, 3.20% VSS against 2%; average drop 3.2 mV; worst in the middle channel
       under the H centre (223, 83), where the tree's node and branch lead buffers stand
       together, and about 2.7% at the east edge
   * - slack, setup at SS
     - -152.0 ps, 1,071 endpoints, 39.6 ns in all
     - -115.1 ps (``row_taken`` to the enable of gate copy ``u_south_gate.u_icg_4``),
       563 endpoints, 14.4 ns in all; then SRAM inputs from the write window at -101.2 ps
   * - slack, hold
     - -180.5 ps SS, -118.1 ps TT, -84.9 ps FF
     - -56.4 ps SS, -66.5 ps TT, -71.3 ps FF (758 endpoints at FF), scan paths into ``SI``
       between taps: hold was repaired on placement estimates, and routing moved the tree
   * - clocks
     - port register skew 100.8 ps at SS (1,011 registers); clock slew 179.8 ps at TT on
       30 pins
     - port register skew 85.8 ps at SS (718 registers), 64.1 ps at FF, against 50; clock
       slew 175.8 ps at TT on 8 pins against 60
   * - electrical
     - 221 pins over 320 ps at SS, worst 2.56 ns
     - 24 pins at SS, worst 403.8 ps at ``row_hdr[190]/D``; 4 at TT, 1 at FF

Own checks on the third pass's sign-off netlists and parasitics (``make signoff-checks``):

.. list-table:: own checks, third pass
   :header-rows: 1
   :widths: 30 50 20

   * - check
     - figure
     - verdict
   * - ``make flat-timing``
     - setup -173.5 ps func SS (``trk_wr_line[11]``, which the top broadcasts to all four
       lanes, into ``u_lane0``'s tracker comparison), +800.8 ps shift SS; hold -71.3 ps
       func FF, -107.3 ps shift FF; 895 drivers without parasitics, none with a load
       (837 tree dummy loads, 42 dangling repair buffers, 8 unread ``reg_wdata`` bits, 8
       spare SRAM outputs)
     - fail
   * - ``make clock-report-flat``
     - insertion 485.7 to 705.0 ps (second pass 499.6 to 792.4), block skew 219.3 ps
       (292.8), skew in each lane 129.9 ps
     - fail
   * - ``make clock-report-top`` (sign-off's parasitics)
     - skew 219.3 ps; lane clock pins 335.1 to 354.6 ps, 19.5 ps apart (pass; second pass
       32.5); clock slew 335.6 ps at SS
     - fail
   * - ``make clock-report-lane``
     - 186.4 to 297.6 ps, skew 111.2 ps (lane unchanged)
     - fail
   * - ``make gate-enables``
     - -115.1 ps at ``u_south_gate.u_icg_4/ENA``, 339 of 1,354 enables negative (second
       pass 46 of 1,258): more gate copies now share each enable net across the die
     - fail
   * - ``make gated-share``, ``make vt-share``
     - 97.3% of 28,539 flops; SLVT 4.1% of 130,178 cells
     - pass
   * - ``make scan-flush``
     - lane 5 chains, 4,406 flops; whole block 30 chains, 28,534 flops; 0 failed
     - pass
   * - ``make reset-sim``
     - 0 of 16 control outputs unknown
     - pass
   * - ``make floorplan-placed``
     - lane passes; top passes but for chains of ``scan_in[20..22]`` at 1,201 to 1,202
       flops against the check's 1,200
     - fail

Next
----

* Hold on routed parasitics: an ECO stage at the top like the lane's (repair at one corner a
  session on sign-off-style extraction, touched nets rerouted), for the scan-path hold
  misses and the 24 slew misses.
* Gate enables: each gate copy needs an enable of its own near it (the enable's last
  register cloned per copy, or the copy's enable registered at the tap), as the
  specification's budget of a register and a few gates assumes.
* Tree: the far taps (north-west ingress and SRAM taps, north-east core taps) still come
  out near 640 ps at their shortest chain; feed them from an earlier point of the trunk.
  Spread the branch lead buffers along their paths instead of at the H centre, which is
  also the IR hot spot.
* Broadcast of the tracker and decoder updates to the four lanes: buffer the nets per lane
  at the top, whose flat setup miss (-173.5 ps) the lane views do not show.
* IR: with the hot spot spread, judge the east edge (2.7%) against the bump array, which
  leaves 54 um to the east edge uncovered on VDD.
