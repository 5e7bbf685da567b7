First synthesis and the decoder count
=====================================

The first synthesis of both levels set ``NUM_DECODERS``. The plan sized a lane at about
21,000 cells with 16 decoders and allows 8 to 24 decoders once the real count is known.

Both levels were synthesized with ``flow/synth/synth.tcl`` (Yosys, hierarchical, clock
gating onto ``ICGx1_ASAP7_75t_R``, RVT flops, SS Liberty), before the scan swap.

.. list-table::
   :header-rows: 1

   * - level
     - decoders
     - cells
     - flops
     - clock gates
     - cell area (um2)
   * - ``hdm_lane``
     - 16
     - 10,244
     - 3,558
     - 52
     - 1,761
   * - ``hdm_lane``
     - 24
     - 12,591
     - 4,406
     - 60
     - 2,170
   * - ``hdm_lane``, s1 residues split
     - 24
     - 12,245
     - 4,406
     - 60
     - 2,173
   * - ``tresco_hdm`` own logic
     - 16
     - 44,948
     - 9,951
     - 30
     - 20,058 (macros included)
   * - ``tresco_hdm`` own logic, config gated
     - 24
     - 45,262
     - 10,915
     - 58
     - -

A lane is about 60% of the planned size at 16 decoders. The decoder copies and the
tracker copy are flops with enables and the compares map to short trees, so the count
grows by about 294 cells a decoder. At 24, the most the plan allows, a lane has 12,591
cells, the nearest count to 21,000, so ``NUM_DECODERS`` is 24. We added no logic to reach
the planned size.

The top's own logic is 2.6 times the planned 17,000 cells. Most of it is datapath that
the plan sizes by width: the E1 row capture (1,346 bits), the four-row write window
(1,472 bits) and its per-target write selection, the queue heads, the drain's port
multiplexers and the egress registers (about 2,100 bits). The locked size limit of the
top is 34,000 cells, and the size check allows 1.5 times that (51,000), so the count is
inside it. The block totals about 95,000 cells at this point, against the planned 101,000.

The later rows are the current RTL: the lane's stage-1 residue tree was split between s1
and s2, and the top's config unit, with its master copy of 24 decoders, went behind the
control gate. The block then has 94,242 cells before the tree and repair. The count
is measured again at every synthesis (``build/<level>/synth_summary.txt``).
