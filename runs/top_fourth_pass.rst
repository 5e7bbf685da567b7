Top fourth pass: register copies, chains by clock leaf, spread branch leads, ECO stage
======================================================================================

The third pass (``runs/top_third_pass.rst``) ended SIGNOFF FAIL with setup -115.1 ps at
a gate copy's enable, hold -71.3 ps at FF on scan links between taps, flat setup
-173.5 ps on the tracker update into ``u_lane0``, 24 slew misses and 3.49% of IR drop at
the H centre. The fourth pass changes the placement and clock stages and adds an ECO
stage on the routed database. It runs on the third-pass lane views: the lane's new tree
(``runs/lane_tree_rebuild.rst``) was built beside it and is not yet under the top.

Changes
-------

* **Gate enables.** Gate copies shared one enable net across the die. The clock stage now
  copies each enable's gates and registers beside every group of gate copies within 40 um
  (36 groups, 598 cells). A copied register takes all inputs of its original, its scan
  input among them, and a clock leaf of the same gate. Cones of more than 24 gates or 16
  registers (``control_enable``, 19 registers) and cones that reach a port (18 nested
  synthesis gates) were not copied.
* **Lane updates.** Each lane got its own copy of every tracker and decoder update
  register that drives its pins through an inverter at most (616 copies; 36 pins, such as
  ``trk_wr_valid``, ``trk_wr_alloc`` and eight ``trk_wr_line`` bits, come through logic and
  kept the shared register). 285 buffers that drove only the lanes were removed.
* **Scan.** The scan-muxed flops are counted into the chain balance at placement: eight
  chains of 1,201 and one of 1,197 (third pass 1,200 to 1,202). 10,805 core flops do not
  fit nine chains of 1,200. The clock stage stitches each chain again tap by tap (343 leaf
  groups, 64 link buffers removed), so that scan neighbours share a leaf.
* **Tree.** Branch leads stand 12 to 36 um out from the H centre instead of at it; delay
  buffers are BUFx4 instead of BUFx12f; the ten farthest taps hang on the region trunk,
  two buffers ahead of the nodes; leaf target 550 ps (was 570), SRAM target 510 ps, and
  lane clock pins at 292 ps (was 345), since the lane's own tree averages 258 ps.
* **ECO stage** (``flow/tresco_hdm/eco.tcl``, ``make eco-top``). On the routed database and
  the route stage's extraction: slew, capacitance and setup at SS in one session, hold at
  FF (shift, then func, 10 ps margin) in a second, and one detailed route of what both
  changed. Enable copies whose own D input misses setup are merged back into their
  originals first.

Stages
------

.. list-table:: fourth pass, flow figures (ps; one corner a session where marked)
   :header-rows: 1
   :widths: 30 16 16 38

   * - stage
     - setup WNS
     - hold WNS
     - note
   * - placement (``3_place``)
     - +15.8
     - -0.3
     - ideal clocks, 1,653 s
   * - tree, setup repair at SS alone (``4_clock_setup``)
     - -146.7
     - -
     - TNS -910 ps; the misses end at enable copies of ``link_ready``
   * - tree, hold repair at FF alone (``4_clock``)
     - -
     - +5.0
     - branch leaf means 488 to 718 ps, median 565 ps (estimates)
   * - global route
     - -263.3
     - -101.6
     - 0 overflow after 11 extra iterations; both corners in one session
   * - detailed route (``5_route``)
     - -255.9
     - -99.4
     - 0 violations, 3,791 s; flow extraction, both corners
   * - ECO setup session, before and after repair
     - -255.9, +5.0
     - -
     - SS alone; 47 copies merged back, 220 buffers, 720 cells resized
   * - ECO hold session, before and after repair
     - -
     - -84.1, +10.0
     - FF alone; 489 hold buffers in shift, 3,375 in func

The worst setup paths at the route stage all ended at copies: ``head_target[1]`` into
the copies of ``link_ready`` (-255.9 ps), ``u_config.addr`` into a copy of
``dec_wr_data[40]`` at ``u_lane1`` (-151.1 ps), ``snp_line[7]`` into a copy of
``trk_wr_line[7]`` (-148.2 ps). ``link_ready`` is a port register whose next state is
deep logic and whose original sits at its west pin, so a copy out at a gate group pays
that logic's wire. The ECO merges such enable copies back, and the clock stage should not
copy a port register at all.

Copies left without a clock
---------------------------

The project's flat clock report on the routed fourth pass stopped at once::

   FAIL clock_report: 197 sinks see no clock, e.g. enable_copy0_r1/CLK enable_copy0_r2/CLK ...

197 of the 872 copied registers had no net on their clock pin. A trial of the clock stage
up to the register trees (from the same ``3_place``) showed all 872 connected to a leaf
after the copies were made and 197 unconnected after ``clock_tree_synthesis``. The copies
of one group stood on one point until legalization, and the tree builder kept one clock
sink of each such stack. With ``detailed_placement`` between the copies and the tree
builder, the same trial left none unconnected. That line is now in the clock stage, so the
fourth pass's tree, route and ECO are void and must be run again from ``4_clock``. Every
figure below that involves a copy rests on this defective database and is no result.

ECO route
---------

The hold session's detailed route stopped twice on a pin without an access point, each
time on a cell beside a new buffer::

   [ERROR DRT-1231] Pin u_write_buffer.u_north.line_data\[328\]$_DFF_P_/D does not have access point
   eco: detailed route stopped at u_write_buffer.u_north.line_data\[328\]$_DFF_P_ (attempt 1); 244 nets around it routed again
   [ERROR DRT-1231] Pin u_config.decoder\[1250\]$_DFFE_PP_/D does not have access point

The same happened on a trial of the stage on the third-pass routed top, where taking off
every signal wire after the stop left 1,683 violations that 30 iterations did not touch.
New and resized cells now keep a site clear on either side when they are legalized. The
first session with that padding failed the flow's name check, because a Tcl list of
instance names loses the backslashes of escaped brackets
(``instance 'u_write_buffer.u_north.line_data\\[246\\]$_DFF_P_' not found``); the
names now go to ``get_cells`` one by one. With the padding in force, the next session's
route stopped at the same pin (``line_data\\[328\\]``) after its first iteration (3,198
violations), so a new neighbour's spacing is not the cause; the retry around that pin was
still running when this record was written, and the cause is open.

Flat checks on the routed fourth pass
-------------------------------------

Run on the route stage's netlist and extraction (``write_verilog`` of ``5_route``, its
``5_route.spef``) with the third-pass lane's sign-off netlist and parasitics, not on
sign-off's files:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - third pass (sign-off's files)
     - fourth pass (route stage, void copies)
   * - gate enables, flat at SS
     - -115.1 ps at ``u_south_gate.u_icg_4/ENA``, 339 of 1,354 negative
     - -88.8 ps at ``u_lane0/_19589_/ENA``, 263 of 1,354 negative; of the top's own
       gates only 22 nested synthesis gates, whose enables come from ports (worst
       -43.8 ps at ``_73486_/ENA``); the rest are lane gate clones, whose clock now
       arrives earlier because the lane clock pins moved from 345 to 292 ps
   * - placed top, chains
     - 1,200 to 1,202 flops
     - 1,201 (eight chains) and 1,197; fails the check's 1,200 by arithmetic
   * - flat clock report
     - 485.7 to 705.0 ps, skew 219.3 ps
     - stopped: 197 sinks without a clock

Flat timing on these files stopped with no finite setup slack (``worst setup -4.4e+38``),
from the registers without a clock. Its parasitic item first failed to read the report's
section of partially annotated drivers, which lists each driver's bare pins indented under
it (31 lines for 10 drivers); it now reads them. On the route stage's extraction it fails
on 8 such drivers with a load (the ``scan_out`` port buffers); on the third pass's
sign-off parasitics it passes (895 drivers without parasitics, none with a load).

Not run
-------

No sign-off run was made on the fourth pass: its copies were found unclocked, and the ECO
route had not finished. The last sign-off figures of the top remain those of the third
pass (``runs/top_third_pass.rst``, ``runs/signoff.csv``). The IR drop of the fourth
pass's grid and tree was not measured.

Next
----

* Run the clock stage again with the copies legalized before the tree, then route, ECO
  and a full sign-off run. Do not copy port registers (``link_ready``) in the clock stage.
* Build the top on the rebuilt lane (``runs/lane_tree_rebuild.rst``): its tree averages
  about 225 ps, so the lane pin target moves to about 325 ps, which also gives the lane
  gate clones' enables back the time they lost.
* Find why the ECO route loses the access points of ``line_data[328]/D`` (padding did not
  help): look at the cells and wires at that pin after the ECO's placement, and compare
  with an ECO that inserts only the hold buffers.
* Register trees under the taps take 150 to 200 ps, and the branch leaf means still spread
  from 488 to 718 ps; smaller clusters under each tap are the next step for the window.
