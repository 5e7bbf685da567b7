Lane pins and the lane's first tree
===================================

The lane was taken through its first clock tree and a trial route to see whether the
floorplan holds before the top is built on its abstract.

Pins. With the signal pins on M6, as the architecture placed them, the first detailed
route stopped at once:

.. code-block:: text

   [ERROR DRT-0255] ... out_bi_conflict ...
   [ERROR DRT-0255] ... out_hdr[7] ...

M6 runs east to west, so a pin on the north or south edge has no track to leave by. The
pins moved to M5, one track wide at the M5 pitch, with the supply pins left on the M6
straps (review D10). A trial route of the clocked lane then had no global-route overflow
and reached every pin. Its violations fell 8,632, 1,543, 1,176, 30, 10 over the
iterations, and we stopped it at 10 after 83 minutes. That trial ran on the netlist from
before the last lane RTL change, so it is not a result, only evidence that the pins work.

Tree. The lane's own tree came to 218 to 339 ps of insertion at SS with OCV (about
273 ps mean), against the plan's 150 to 200 ps. Turning off sink clustering and dummy
loads took the tree from 740 to 443 cells and the mean from 296 to 273 ps. The lane
clock report (``make clock-report-lane``, estimated parasitics) fails on skew, 86.1 ps
against 80 ps, on the tree of that run.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - utilization
   * - placed
     - +25.8 ps
     - +8.1 ps
     - 58.6%
   * - first tree and repair
     - +2.0 ps
     - +10.1 ps
     - 62%
   * - trial global route
     - +8.6 ps
     - -23.1 ps
     - -

Hold repair put 443 buffers in, almost all at input ports, because the 20 ps minimum
input delay meets registers clocked later than the mean arrival. Ordering the scan
chains by clock gate, not by place alone, kept the scan-path hold fixes to a handful
(about 1,900 buffers otherwise).

Next: build the lane tree to its budget (fewer levels, a wider first stage), repair
hold after global routing, and route to a clean result as a stage of the flow.
