Clean route
===========

The first routes ended with 4,420 router violations at the SRAM pins of lane columns 0 and 3 (see
`routing_first.rst`), and a rebuild with the columns moved then stopped at global routing on one
overflowing gcell edge, three times in a row, each time somewhere else:

.. list-table::
   :header-rows: 1

   * - Run
     - Congestion report
     - Change for the next run
   * - columns on 32 nm past a multiple of 48 nm
     - vertical, one edge at (143.6, 119.1) um in the readout strip, capacity 23, usage 24, nets of
       ``u_readout``
     - readout strip filled to 80% of the other bands' density (7.60 to 9.33 um wide)
   * - wider readout strip
     - vertical, two edges at (58.7, 120.8) um, the mouth of the gap in lane column 0, clock taps of four
       regions
     - M3 reserve 0.15 to 0.10
   * - M3 at 0.10
     - vertical, one edge at (55.9, 118.0) um, capacity 25, usage 25
     - every vertical layer at 0.05, as M2
   * - all vertical layers at 0.05, port register taps added
     - two edges at x = 56 um, y = 111 to 114 um, one track over each
     - routing may leave one track on at most two edges to the detailed router (``ROUTE_OVERFLOW_EDGES``)

The remaining overflow sits where every east-west net of the west half meets the gap between the north
and south SRAMs of lane column 0, beside the 12 regional gates and their taps. A track or two there is
what the detailed router resolves locally, and its count is the judge: it went from 11 violations after
the seventh iteration to 0, in about 13 minutes for the stage.

.. list-table::
   :header-rows: 1

   * - Figure (flow, estimated and extracted wires)
     - Before (routing_first, moved copy)
     - This run
   * - router violations
     - 0
     - 0
   * - setup WNS at SS after final
     - -10.1 ps
     - +6.4 ps
   * - hold WNS after final (SS and FF)
     - +0.4 ps
     - +5.3 ps
   * - cells (without taps and fillers)
     - 87,489
     - 89,251

Not checked in this run: the lasting cure for the gap mouth, which is room in the placement there (fewer
cells beside the gates, or the gates spread along the trunk). A congested spot of this size is what the
next clock tree or floorplan change will find first.
