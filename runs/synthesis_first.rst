First synthesis and the lane count
==================================

The first synthesis of the complete RTL at eight lanes gave 74,796 cells, 15,979 of them registers, and
18,240 um2 including the 27 SRAMs (7,431 um2 by their Liberty area), so about 10,800 um2 of standard
cells. That run still mapped to RVT, LVT and SLVT and used a temporary copy of the constraints. Most
cells came out RVT, and the estimate missed the 667 ps clock by 57 ps.

We then barred RVT for new cells (it is still read, because the constraints name ``BUFx4_ASAP7_75t_R`` as
port driver and the clock gate wrapper places ``ICGx1_ASAP7_75t_R``) and synthesized with the flow's own
constraints. The miss fell to 30 ps, and SLVT stayed at 4% of the cells against the allowed 28%.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Registers
     - Cell area (um2)
     - SLVT
     - Estimated slack (ps)
   * - 8 lanes, RVT, LVT, SLVT, temporary constraints
     - 74,796
     - 15,979
     - 10,810
     - 4.5%
     - -57
   * - 8 lanes, LVT, SLVT, flow constraints
     - 75,317
     - 15,979
     - 10,762
     - 4.0%
     - -30
   * - 4 lanes, LVT, SLVT, flow constraints
     - 65,643
     - 14,553
     - 9,491
     - 
     - -66

The worst estimated path at eight lanes ran from the register copy of ``UI_LENGTH`` in
``u_control.u_link`` to ``u_laneK.u_interp.offset_table``, that is, the offset table of the interpolator
is computed in one cycle from the register value. It stays in the RTL's hands.

Lane count
----------

The count is chosen by the cells of the placed design with scan flops, clock tree, repair and 2,000 to
6,000 hold padding cells, against the planned 85,000. We carried both counts through placement with the
RTL of the same moment.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Synthesized cells
     - Placed cells
     - With tree and padding (estimate)
     - Distance to 85,000
   * - 8
     - 75,298
     - 83,163
     - 86,000 to 90,000
     - 1,000 to 5,000 above
   * - 4
     - 65,520
     - 72,394
     - 75,000 to 79,000
     - 6,000 to 10,000 below

The tree is estimated at about 1,000 buffers (16,510 sinks), which no run has measured yet. Eight lanes
come nearer to the estimate, and they are also the planned count, so ``LANES`` stays 8. Both counts keep
the core above the 204 um that a column of six SRAMs needs (220.3 um at eight lanes, 211.7 um at four).
