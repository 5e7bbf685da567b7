Lane copies of port registers, tried at the top's clock stage
============================================================

A scratch trial of the cause behind the lane port budgets that the thirteenth pass's ECO
still missed (``runs/top_thirteenth_pass.rst``), run on 2026-12-27 in a build of its own
on the thirteenth pass's placement.

Cause
-----

After the fourth trim round of the thirteenth pass (flow extraction, SS, lane views with
each input's budget), every setup miss but one group sat at a lane pin:

.. code-block:: text

   EP   -138.6 u_lane3/in_hdr[12] <- row_hdr[252]$_DFF_P_/QN
   EP    -74.7 u_lane0/trk_wr_line[21] <- trk_wr_line[21]$_DFF_P_/QN
   EP    -63.0 u_lane0/scan_in[0] <- scan_in[0]
   EP    -56.7 u_lane1/scan_in[1] <- scan_in[6]
   EP    -51.9 u_lane3/trk_wr_line[3] <- trk_wr_line[3]$_DFF_P_/QN

- ``row_hdr[252]`` captures ``link_hdr[252]`` and stood at 16.2, 105.4 um, at its pin on
  the west edge; ``u_lane3/in_hdr[12]`` lies at x 290 on the lane row's north edge, 355 um
  away. Its clock arrived at 589.6 ps, the lane's at 303.0 ps, and the budget left 247 ps
  for about 355 um of wire, which took 385 ps.
- ``trk_wr_line[21]`` captures ``snp_line[21]`` at 250.3, 75.7 um, beside its pin on the
  south edge, and one register fed all four lanes' north-edge pins.
- The clock stage's copies skipped every register that captures a port (217 lane pins in
  the thirteenth pass: the tracker's lines, entries, allocate and valid), since the fifth
  pass's copies at the lane pins had missed on the port side (-98.0 ps at TT). ``in_hdr``
  was never copied.
- ``scan_in[0]`` to ``scan_in[19]`` feed the lanes' chains from the south edge, and the
  functional constraints gave them a nominal 100 ps, which the lane's views turned into
  the lane's 350 ps budget at ``u_laneN/scan_in``.

Fix
---

- ``flow/tresco_hdm/copies.tcl``: each lane gets a copy of a register that captures a
  port, ``in_hdr`` included, on the line from the port to the lane pin, at the point where
  the two sides' times stand in the ratio of their wires: the port side has the period
  less the port's input budget (600 ps from ``link_``, 500 ps from ``snp_``), the lane side
  the lane's 350 ps; a point inside a lane goes 2 um out of its nearest side. An original
  that is left with its chain link alone gives its place to its first copy, which takes its
  name and the link, through a buffer beside it. A path whose inverter sits behind a repair
  buffer is copied with that inverter (before, such paths went uncopied).
- ``constraints/tresco_hdm/func.sdc``: the scan inputs are held by case analysis in func, as
  the specification holds the scan ports there; the flow frees them, as it frees
  ``scan_en`` and ``test_mode``, while it buffers, and gives them port buffers by
  ``insert_buffer``. The hand-off views free them too, so that their arcs stay.
- ``flow/tresco_hdm/clock_repair.tcl``: the electrical repair runs again after the copies
  that miss at D are merged back, since their loads then hang on the original's net
  unbuffered.

Trials
------

Each trial ran clock.tcl, clock_repair.tcl and clock_hold.tcl (ten threads) on the
thirteenth pass's placement, in a scratch checkout with the changes applied; the figures
are the sessions' own (placement estimates, SS) and a probe of the database with the new
functional constraints (``u_laneN`` endpoints counted by pin name).

.. list-table:: top clock stage, SS, placement estimates
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - thirteenth pass
     - copies, no chain buffer, no second repair
     - all three changes
   * - setup WNS, TNS (``4_clock_setup``)
     - -100.5 ps, -23,975 ps
     - -178.2 ps, -25,920 ps
     - -75.8 ps, -19,015 ps
   * - worst endpoint
     - ``u_lane3/in_hdr[12]``
     - ``u_core_gate.u_icg_8/ENA``
     - ``lane_copy_u_lane1_dec_wr_data_36__r0/D``
   * - lane pins missing (probe): ``trk_wr_line``, ``in_hdr``, ``dec_wr_data``, others
     - 114, 30, 218, 13
     - 1, 38, 193, 10
     - 1, 0, 86, 7
   * - lane copies (of port registers; taking the original's place)
     - 440 (0; 0)
     - 972 (511; 288)
     - 972 (511; 288)
   * - copies merged back (lane, enable)
     - 287, 177
     - 224, 212
     - 223, 213
   * - hold at FF (``4_clock``)
     - +5.0 ps
     - +5.0 ps
     - +5.0 ps

The middle column's worst paths came from two faults of the first try, each fixed in the
third: a copy that took its original's place drove the chain link back to the port from
its own output (``row_hdr[10]``, an SDFHx1, at 149 ps of slew, -50.4 ps at
``u_lane0/in_hdr[10]``), and ``lane_rows[15]``, into which the enable copies of
``u_core_gate`` had been merged, drove twelve loads across the die at 102.6 fF (-178.2 ps
at ``u_core_gate.u_icg_8/ENA``). The scan-input paths are absent from every column, since
the probe read the new constraints.

What stays open: ``dec_wr_data`` copies whose D input misses by more than 100 ps are
merged back (223 here, 287 in the thirteenth pass), and their lane pins then miss. The
fourteenth pass takes these changes from the floorplan, since the functional constraints
changed.
