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
