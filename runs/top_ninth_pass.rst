Top ninth pass: trim rounds, clock fixes in the ECO, and why the trim sessions sized new nets on pin loads alone
===============================================================================================================

The ninth pass reruns the trim sessions of the top ECO on the eighth pass's hold session
(``6_eco_route``: clock stage, routing, balance, setup and hold sessions unchanged, so their
databases are the eighth pass's). The trim rounds ran the scripts of commit ``13bc4b2``,
with make's commands by hand after ``make build/tresco_hdm/eco.stamp`` had taken the new
scripts into the stamp; ``make final-top`` then took ``6_eco`` as current. Ten threads
(detailed routing fourteen). Sign-off is one full run with ``--record``.

Changes
-------

* **Trim rounds** (``flow/tresco_hdm/trim_rounds.sh``). In the eighth pass one round of
  ``trim_ss``, ``trim_ff`` and ``eco_route`` left setup at -116.7 ps at SS, and a second
  round in a scratch build -79.8 ps: each round's route moves the nets that it adds. The
  round now repeats, up to three times, each on the last round's routed extraction, and
  ends early when a round starts clean (setup met at SS, no slew, capacitance or register
  clock slew miss at SS with the test controls free, hold met at FF after the last route).
* **SRAM clock gates.** ``u_north_gate.u_icg_4`` and ``u_south_gate.u_icg_4`` (ICGx4,
  three SRAM clock pins, 84.4 fF) read 326.9 and 335.4 ps of slew at SS against the 320 ps
  limit of every pin. A gate over 256 ps takes ICGx5, the strongest with the same pins.
* **Split of a slow register clock net.** ``clknet_2_2__leaf__39170__1_net`` (12 sinks in
  25 by 14 um) was routed over 164 um, 128 um of it on M3: the router gives a leaf clock
  net the signal layers, since the clock layers hold only for nets that drive buffers. Five
  ``u_config.decoder`` flops read 150 ps at SS and 152 ps at TT against 60. A leaf net with
  a sink over 60 ps at SS is split: its leaf buffer is copied beside the far half of its
  sinks, fed from the same net, so that their depth stays the same.
* **Scaled wire values for the trim repairs.** A probe on the eighth pass's second trim
  round compared the routed extraction of 7,426 nets driven by repair cells with their
  placement estimates: wire delay 1.2 to 1.3 times the estimate in the median of nets of
  16 ps and more, 2.1 times at the 90th percentile, up to 3.7 times (``net44368``: 26 ps
  estimated, 96 ps routed, mostly on M2 and M3). The trim session set twice the kit's
  signal resistance and 1.2 times its capacitance while it repairs slew and setup. The
  only change seen was in repair_design's buffering (411 buffers in round 1 for the same
  419 slew misses that took 312 in the eighth pass). As found after the run, a session
  that reads only the extraction gives the nets that it changes no wire at all (OpenROAD:
  ``EST-0027 no estimated parasitics. Using wire load models``, and the kit's Liberty
  defines none), so every trim session since the eighth pass timed its new nets on their
  pin loads alone (below).

Stages
------

.. list-table:: ninth pass, trim rounds (flow extraction; SS and FF one corner a session)
   :header-rows: 1
   :widths: 16 28 28 28

   * - round
     - trim_ss (SS)
     - trim_ff (FF)
     - route
   * - 1
     - starts at setup -189.7 ps, 273 slew and 5 clock slew misses, hold -11.5 ps at FF;
       two gates to ICGx5, one clock net split; 411 buffers for slew, 230 cells resized
       and 7 cloned for setup, 95 hold buffers; 1,639 nets changed; +5.1 ps before the
       route
     - hold -19.6 ps before; 316 hold buffers; 2,170 nets changed
     - incremental, 654 violations left; eco_route took the wires of 527 signal nets off
       and routed them clean; hold +3.9 ps at FF
   * - 2
     - starts at setup -83.6 ps (``head_valid[0]`` to ``link_ready``), 12 slew misses, no
       clock slew miss; 17 buffers, 69 resized; 210 nets changed; +5.4 ps before the route
     - hold -22.9 ps before; 31 hold buffers; 262 nets changed
     - incremental, clean; hold +10.0 ps
   * - 3
     - starts at setup -88.7 ps (``u_config.addr[5]`` to ``ack_rdata[0]``), no slew miss;
       7 buffers, 48 resized; 143 nets changed; +5.2 ps before the route
     - hold -7.2 ps before; 3 hold buffers; 146 nets changed
     - incremental, clean; hold +1.0 ps
   * - after round 3
     - setup -51.0 ps (``trk_wr_line[7]`` to ``u_lane0``), TNS -0.45 ns, no slew or clock
       slew miss (read by the scratch trials below)
     -
     -

By the logs the rounds took 47, 17 and 17 minutes (81 in all); the final stage with the
GDS 3.

Sign-off
--------

One full run, ``make signoff-top SIGNOFF_JOBS=10`` on ``6_final`` (about 7,000 s). Verdict:
**SIGNOFF FAIL**, 24 checks passed; failed: ir, and clocks and electrical on their
pending rows alone (every item of both passes, and their rows are now gone); open: slack,
rtl (tool row); not applicable: frozen, antenna, rebuilt, faults, record. Crossings,
equivalence, DRC, LVS, every gate-level test, power (105.5 mW) and the VDD drop pass.

.. code-block:: text

   OPEN  rtl          6 of 7 items passed
           fail random: 144 differences from the RTL in 64 random runs of 20000 cycles:
                u_lane3/dec_wr_data[0] in cycle 0, ... and 139 more
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.6927 % (at most 2.5), 18.8 mV at wire41377 (106.758, 224.64)
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row tresco_hdm:electrical: remove the row
   OPEN  slack        37 of 42 items passed
           fail setup/func/SS: -0.051045 ns (at least 0), trk_wr_line[7]$_DFF_P_/QN to
                u_lane0/trk_wr_line[7]; 24 of 26820 endpoints miss, by 0.447 ns in all
           fail hold/func/SS: -0.008078 ns (at least 0), link_line_data[110] to
                line_data[110]$_DFF_P_/D; 1 of 26782 endpoints miss
           fail hold/func/TT: -0.000803 ns (at least 0), the same path
           (and the same two in shift)
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row tresco_hdm:clocks: remove the row
   SIGNOFF FAIL tresco_hdm (not signed off): 24 passed; failed: ir, clocks, electrical;
           open: rtl, slack; not applicable: frozen, antenna, rebuilt, faults, record

Register clock slew reads 51.5 ps at TT at the worst (``trk_wr_line[45]/CLK``, limit 60),
slew 295.2 ps at SS at the worst signal pin (limit 320) and ``u_south_gate.u_icg_4/GCLK``
84.6 fF (limit 92.2). Hold at FF passes by +0.1 ps, on the same port register that misses at
SS and TT. ``runs/signoff.csv`` holds this run's figures, the worst paths of each mode and
corner are in ``runs/reports/tresco_hdm_worst_paths.txt`` and the routed layout in
``runs/pictures/tresco_hdm_routed_ninth_pass.png``.

.. list-table:: against the last full run
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - eighth pass
     - ninth pass
   * - verdict
     - SIGNOFF OPEN, 25 passed
     - SIGNOFF FAIL, 24 passed (ir; clocks and electrical on stale rows only)
   * - setup at SS
     - -116.7 ps, 71 endpoints, 1.715 ns
     - -51.0 ps, 24 endpoints, 0.447 ns
   * - hold (SS, TT, FF)
     - pass (+1.8 ps at the worst)
     - -8.1, -0.8, +0.1 ps (one port register)
   * - slew at SS
     - 33 pins over, worst 426.1 ps
     - none over, worst 295.2 ps
   * - register clock slew at TT
     - 152.4 ps on 5 pins
     - none over, worst 51.5 ps
   * - port register skew
     - passes (43.3 ps at most)
     - passes (43.2 ps at most)
   * - IR drop (estimates)
     - 1.90% VDD, 2.40% VSS
     - 1.90% VDD, 2.69% VSS (miss)
   * - power (estimate)
     - 105.5 mW
     - 105.5 mW
   * - cell area
     - 11,124 um2
     - 11,140 um2
   * - tree, every flop and SRAM pin, flat
     - 477.8 to 591.3 ps, skew 113.5 ps
     - 467.6 to 591.6 ps, skew 124.0 ps (the top alone 467.6 to 588.7, 121.1)
   * - gate enables, flat at SS
     - -55.5 ps, 159 of 2,617 negative (the top's own -20.3 ps)
     - -58.3 ps, 233 of 2,617 negative, all in the lanes (the top's own +0.9 ps)
   * - rtl's random differences
     - 144
     - 144

Own checks
----------

``make signoff-checks`` on this run's netlists and parasitics: reset simulation (0 of 16
unknown), gated share 96.8% of 28,866 flops, SLVT 4.0% of 142,206 cells, the lane's own
tree (61.1 ps skew), the flat skew in each lane (75.2 to 75.6 ps), the lane clock pin
spread (16.8 ps), every chain's flush (5 lane and 30 top chains), the placed lane and the
register copy check pass. The top tree (467.6 to 588.7 ps, skew 121.1 ps), the block
(467.6 to 591.6 ps, skew 124.0 ps), flat func setup at SS (-127.5 ps, ``trk_wr_line[7]``
to ``u_lane0/s3_bi_conflict``), lane port budgets at SS (176 of 1,336 outside, worst
``u_lane3/in_hdr[14]`` at -268.6 ps), flat hold at FF (-0.4 ps func, -2.7 ps shift, both
``link_line_data[110]`` to ``line_data[110]``), gate enables (-58.3 ps, all inside the
lanes), the copies off the scan chains (319) and the placed top's chains of 1,201 fail.
Shift setup passes flat (+634.7 ps at SS).

Hand-off
--------

``make handoff-top`` rebuilt the top's views from this run, one corner a session (the
lane's views are those of its signed-off run). ``make handoff-check`` passes: all 30 views
present, 2,755 pins on the edges, every port but the 16 constant ones with an arc, worst
port setup +108.2 ps at SS (``snp_entry[3]``) and hold +21.8 ps at FF; mean ``core_clk``
arrival 511.9, 385.8 and 315.8 ps at SS, TT and FF. ``make latency-table`` wrote
``doc/clock_latency.rst`` from this run: leaves 467.6 to 591.6 ps at SS and 273.8 to 370.5 ps at FF.

Why the trim sessions sized new nets on pin loads alone
-------------------------------------------------------

Round 3 put ``wire45074``, a BUFx2, on the wire from ``trk_wr_line[7]`` to the lanes; once
routed it drove 33.4 fF at 224.9 ps of slew, and the BUFx3 after it 46.9 fF at 210.3 ps, 184
ps of delay. The session log shows ``EST-0027 no estimated parasitics. Using wire load
models`` four times in each trim session: the ECO sessions read the extraction only, and
the resizer gives a net that it changes the load of its pins and no wire. The scaled
wire values of this pass therefore did not reach the timing of new nets, and every repair
of a trim session read its new nets as if they had no wire; the route then added it.

A session that estimates every net from the placement and reads the extraction over it
keeps the extraction on the nets that it does not change (its starting figure equals the
extraction's, -51.0 ps on this pass's ``6_eco``) and gives the nets that it changes
placement estimates.

Scratch trials after the run
----------------------------

.. list-table:: trials on this pass's databases (scratch build folders; flow extraction, SS and FF one corner a session)
   :header-rows: 1
   :widths: 30 70

   * - trial
     - result
   * - one trim round on this pass's ``6_eco`` with the placement estimates under the
       extraction, signal resistance x2 and capacitance x1.2 while repairing
     - starts at setup -51.0 ps (the extraction's figure, so the estimates do not reach
       the nets that it leaves alone); 4 buffers, 1,069 cells resized (1,024 of them Vt
       swaps) and 2 cloned, 2,227 nets changed; the repair read -96.6 ps on its
       estimates and stopped short; after the incremental route (0 violations) the next
       round reads setup **-11.0 ps** at SS on one endpoint, no slew, capacitance or clock
       slew miss, hold +7.4 ps at FF
   * - three trim rounds from the hold session (``6_eco_route``) with the placement
       estimates under the extraction, resistance x1.2 and capacitance x1.05 (the
       calibration's median)
     - round 1 starts as this pass did (-189.7 ps); 351 buffers for slew, 1,219 cells
       resized (1,139 Vt swaps), 35 hold buffers at SS, 3,617 nets changed; trim_ff 193
       hold buffers, 4,086 nets routed incrementally with no violation. After each round's
       route: setup -108.8, -75.6 and -40.0 ps at SS (TNS -0.43 ns after round 3), 13, 10
       and 6 slew misses, hold +5.2, +8.7 and -4.3 ps at FF; 65 minutes in all. Against this
       pass's rounds (-83.6, -88.7 and -51.0 ps; 12, 0 and 0 slew misses; hold +3.9, +10.0
       and +1.0 ps) setup ends better, slew and hold worse: with the estimates live, a
       resized cell's nets lose their extraction to an estimate that reads them shorter
       than their route (``_43710_``, a NAND2x1 swapped to SLVT, drove 27.5 fF at 315.7 ps
       once read from the extraction again)
   * - the trim rounds of commit ``ca8a554`` (placement estimates under the extraction,
       resistance x2 and capacitance x1.2) from the hold session, in a scratch build as
       make runs them
     - round 1: 411 buffers for slew, 1,848 cells resized (1,686 Vt swaps), 35 hold
       buffers at SS, 4,403 nets changed; the repair read -215.1 ps on its estimates;
       trim_ff 223 hold buffers, 4,865 nets routed incrementally, 767 violations left,
       which eco_route cleared (600 nets); 50 minutes. After the route: setup **-54.3 ps**
       at SS, 2 slew misses, no clock slew miss, hold -0.2 ps at FF (this pass's round 1:
       -83.6 ps, 12, +3.9 ps). Round 2 was still routing when the session's runs ended;
       the next pass runs the rounds again from make
   * - useful skew for captures that come early (delay buffers on their leaf pins)
     - not applied: with the OCV derates, the late arrival at every failing capture pin is
       within 20 ps of its launch's (``ack_rdata[13]``: 562.0 against 565.4 ps); the
       early-late spread of about 77 ps on each side, of which the common path returns
       21.6 ps, is what costs these paths their margin. The first version stopped with a
       crash reading path ends after a timing query (they are freed), and was rewritten
       to read them first.

Faults found
------------

* **New nets without wire in the ECO sessions** (above). It explains the eighth pass's
  faults as well: the estimates that its record blamed for the trim buffers were no
  estimates at all.
* **Clock fixes move latency.** The ICGx5 gates took their SRAM clock pins earlier
  (``u_write_buffer.u_north.g_bank[0].u_bank.u_check/clk`` 467.6 ps, under the window), and
  the split leaf's flops read earlier too (``u_config.decoder[1969]`` 484.0 ps).
* **A hot row.** Nine buffers of round 1 (``wire44410`` to ``wire44414``, ``wire44215``,
  ``wire44219``, ``wire44343``, ``wire44350``) joined a row of AND2x2 cells and two large
  wire buffers at y = 224.4 um, x = 86 to 130 um; VSS drop there reads 2.69%, against 2.5%,
  all 251 cells over 16.8 mV in that one row.
* **Shared port registers.** ``trk_wr_line`` captures a port and feeds the four lanes; its
  wire buffers are the worst setup path at the top (-51.0 ps) and, flat, into
  ``u_lane0/s3_bi_conflict`` (-127.5 ps).

Open after this pass
--------------------

Setup at SS (-51.0 ps, 24 endpoints; flat -127.5 ps), hold at SS and TT on one port
register (-8.1 ps), the VSS drop in one row (2.69%), the tree's skew (121.1 ps in the top,
124.0 ps across the block) and its early SRAM pin (467.6 ps), the lane port budgets and
gate enables fed by shared port registers, the copies off the chains, the chains of
1,201 and the rtl tool row. Each stands in ``signoff/pending`` with its figure; the rows
of clocks and electrical are gone, since both pass.

The next pass runs the trim rounds with the placement estimates under the extraction at
the first trial's factors (commit ``ca8a554``), which took setup from -51.0 to -11.0 ps in
one round on this pass's database and to -54.3 ps in the first round from the hold
session (this pass: -83.6 ps).
