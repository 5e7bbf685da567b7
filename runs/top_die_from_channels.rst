Top die sized from its channels
===============================

The first top floorplan was 397.87 x 250.56 um. It counted only the lanes' edge nets in
the header and result channels and left rows in the channels between the lanes. It
placed with a setup WNS of +17.5 ps at SS, but global routing did not converge:

.. code-block:: text

   global_route -congestion_iterations 2     total overflow 100,847
   global_route -congestion_iterations 50    stopped after 25 min, still overflowing

The overflow sat over the south band's macros and across the lanes. The top can route
over a lane only on M7, which runs north to south, so every east-west wire of the
header and result channels must pass beside the lanes, and the two bands' 533-bit write
and read buses must pass below and above their macros.

The second floorplan derives the channel heights from the wires that cross them, at
half of the M2, M4 and M6 tracks (32.1 wires a um): 511 lane north-edge nets plus 700
band wires in the header channel (37.72 um) and 372 lane south-edge nets plus 700 band
wires in the result channel (33.39 um). The 366 read-line wires that M6 carries over a
band's own macros are taken out. The channels between lanes hold no rows.

.. list-table::
   :header-rows: 1

   * - floorplan
     - die (um)
     - placed WNS at SS
     - global route overflow
   * - first
     - 397.87 x 250.56
     - +17.5 ps
     - 100,847 (not converged)
   * - channels derived
     - 441.07 x 276.48
     - +17.1 ps
     - 0, at 21.4% usage, 12 congestion iterations

The die grew by 22% over the first and by 58% over the architecture's first estimate of
350 x 220 um, which leaves only 24.8 um for both channels once the bands and the lanes
have 195 um of the height. The outline is fixed at RTL freeze, once the lane has its
final size; a shorter, wider lane shortens the stack one for one.

Not checked on these runs: detailed routing, hold after a tree, and the M5 to M8 and M6
to M9 stacked-via pitches against the deck.
