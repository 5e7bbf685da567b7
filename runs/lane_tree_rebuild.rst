Lane tree rebuilt for skew
==========================

The runs below were made in a build of their own on the committed lane placement
(flow of commit ``da850da`` with the tree and ECO changes of this record). The top's
fourth pass (``runs/top_fourth_pass.rst``) still uses the third-pass lane views.

The lane's own tree read 186.4 to 297.6 ps at SS on sign-off's parasitics, a skew of
111.2 ps against the specification's 80 ps (``make clock-report-lane`` on ``6_final``
with sign-off's SPEF). One root net ran 100 um north to 15 taps, so tap inputs arrived
from 63 to 109 ps. Each tap drove about 20 gates spread widely, and the old balance loop
had made some taps smaller and slower. The free-branch buffers (BUFx4, 17 flops) came
25 ps after the gates.

Fix
---

``flow/hdm_lane/clock.tcl`` now puts every flop four cells below ``lane_clk``: the root
BUFx24 at the pin, one BUFx16f branch for each quarter of the lane, a BUFx12 tap, and a
gate clone (ICGx5) or a free-branch buffer (BUFx8). Leaf groups are cut until their
estimated load (0.45 fF a clock pin, 0.2 fF for each um of width plus height) is under
8 fF. Quarters and taps take equal counts of leaf drivers, eight a tap. There is no
balance loop any more.

We judged each step on placement estimates (``set_wire_rc -clock -layer M5``). A buffer
level costs 45 to 70 ps at SS there, which shaped the tree:

* A buffer at the lane's centre ahead of the quarters balanced the tap inputs to 6 ps,
  but it put the leaves at 220 to 267 ps. That is 50 ps more insertion, so the quarters
  hang from the root.
* Inverters in the trunk (INVx6 to INVx13, CKINVDCx20) gave 77 to 94 ps of skew, against
  47 to 48 ps with buffers.
* Sizing up late taps and gates (ICGx8DC, BUFx16f and up) raised the load on the level
  above and did not reduce skew (65 to 68 ps against 61 ps without it, on an earlier cut of the groups). Moving the south branches
  north, or giving the north fewer leaves, changed skew by 2 ps at most.
* Gate delay followed the group's flop count and span (36 ps + 0.86 ps a flop + 0.40 ps
  a um). Capping the load took the gates from 40 to 70 ps down to 37 to 52 ps.

The tree has 542 gate clones, 12 free-branch buffers, 76 taps and 4 branches.

``flow/hdm_lane/eco.tcl`` repairs hold to 25 ps, up from 12 ps. It also frees
``scan_en`` and ``test_mode`` while it repairs slew. In the first sign-off of this tree
(run A) nine gate clones' ``SE`` pins were at 338.5 ps against the 320 ps limit, since
the test enable now reaches 602 gates. The resizer leaves nets under case analysis alone.

.. code-block:: text

   tree: 60 gates with 542 clones, 12 free-branch buffers, 76 taps, 4 branches, one root
   [INFO RSZ-0046] Found 2833 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2321 hold buffers.
   PASS lane skew              61.1 ps (limit 80 ps)
   SIGNOFF PASS hdm_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Result
------

.. list-table:: Before: the committed lane and its sign-off. After: run B, the rebuilt tree with the second ECO round.
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after
   * - insertion at SS, sign-off SPEF (``make clock-report-lane``)
     - 186.4 to 297.6 ps
     - 197.3 to 258.4 ps
   * - lane skew, same run
     - 111.2 ps
     - 61.1 ps
   * - worst clock-path slew, SS (clock report)
     - 190.1 ps at ``clock_tap_11/A``
     - 111.7 ps at ``clock_branch_2/A``
   * - setup slack, SS (sign-off)
     - +26.8 ps
     - +21.4 ps (``trk_wr_line[35]`` to ``s1_bi_conflict``)
   * - hold slack, FF (sign-off, func and shift)
     - +3.3 ps
     - +11.2 ps (``dec_wr_data[47]`` to ``u_decoders.limit[455]``)
   * - static IR drop (sign-off)
     - 0.23%
     - 0.175% VDD, 0.16% VSS
   * - cell area, power (sign-off)
     - 2,886.2 um2, 1.41 mW
     - 3,138.7 um2, 2.07 mW

The flow's own figures for the same tree were as follows. Placement estimate
(``4_clock``) gave 197.9 to 244.8 ps, a skew of 46.8 ps. The flow's extraction after
routing (``5_route``) gave 195.4 to 255.5 ps, a skew of 60.0 ps. After extraction the
north quarters trail the south ones by 15 ps at their branch inputs (60.7 and 63.0 ps
against 76.0 and 77.3 ps). That is the root net's wire to the north half, and it is most
of the gap between 47 and 61 ps.

Run A was the first sign-off of the tree, stopped after 14 checks had reported. It read
+21.6 ps of setup at SS and +12.2 ps of hold at FF. It failed electrical on the ``SE``
slew alone.

Open points
-----------

* Skew meets the 80 ps limit but not the 55 ps aim. Flat timing of the whole block took
  19 ps more than the lane alone on the old tree, so the flat lane skew could come near
  80 ps. Flat timing has not been rerun.
* Insertion tops out at 258 ps, over the plan's 150 to 200 ps. With four levels of RVT
  cells we found no faster balanced form. The top's trunk must be built to these figures.
* The 25 ps hold margin added 2,321 buffers in the ECO round. Together with the larger
  tree, that took power from 1.41 to 2.07 mW and cell area up by 9%.
* The lock check was not applicable in this run, which ran from a separate work tree;
  the lane's limits file there was that of the committed project.
* Next: a wide non-default rule on the root net, to cut the north quarters' 15 ps.
