Stock clock tree trial on the placed top
========================================

We built the stock tree on a scratch copy of the placed top, with the SRAM clock pins
taken off the macro tree before the tree and hung on the register tree after it, to see
how far the plan's clock structure is from what the tool gives by itself.

.. list-table::
   :header-rows: 1

   * - figure
     - trial
     - target
   * - flop and SRAM insertion delay at SS
     - 643 to 1,212 ps
     - 480 to 595 ps
   * - lane clock pins
     - about 1,072 ps, after 90 delay buffers
     - within 25 ps of each other, inside the window less the lane's own tree
   * - ``u_core_gate`` enable setup
     - -809 ps
     - met with no exception
   * - setup WNS at SS
     - -831.5 ps
     -

The tree is far outside the window, as expected of a stock tree on a die of this size,
so the plan's own trunk and H branch are needed. The gate-enable miss had a second
cause that no tree fixes: the core gate's enable ORed the lanes' ``occupied`` outputs,
which leave a lane flop behind the lane's own tree and cross lane logic before the lane
pin (490 ps of clock to output in the lane's timing view). The enable must launch from
top registers with a few gates after them, as review finding R2 requires, so the top
now keeps its own record of the rows in the lanes for its gate enables.

This was a trial and is not a deliverable: nothing here is routed, and hold was not
judged.
