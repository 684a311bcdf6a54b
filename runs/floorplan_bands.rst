Floorplan bands from the unit areas
===================================

The floorplan script sizes the core from the synthesized netlist (cells with every flop counted at the
size of its scan twin, an estimate of the taps, and the 27 SRAMs at 62%), at a height of 1.5 times the
width. The bands from west to east are the front, the middle band with the histogram column, four lane
tiles and the readout strip. Each band gets the width that its units need at the density left beside the
macros, and all logic widths are then scaled together to fill the core.

Cause
-----

The first floorplan of the real netlist followed the plan's drawing and put the classifier south of the
histogram macros only. The classifier came out at about 1,800 um2 (11,900 cells, second only to the
front), and the 59 um below the histogram column could hold it only at a middle band 50 um wide. Scaling
the other bands to fit then left the lanes and the front full while the register file region was nearly
empty.

.. code-block:: text

   bands: front 11.23, middle 50.54, lanes 19.59 19.59 19.59 19.59, read 6.30 um
   region FRONT     11169 cells    1719.9 um2 in    2474.6 um2 (0.70)
   region CONTROL    1242 cells     212.9 um2 in    3020.5 um2 (0.07)
   region CLASS     11902 cells    1728.9 um2 in    3020.5 um2 (0.57)
   region LANE0      5064 cells     704.2 um2 in     999.4 um2 (0.70)

Fix
---

The classifier now has a full-height strip on the west side of the middle band and, as before, the room
south of the histogram macros. The register file and control stay north of the histogram column, and the
histogram logic and the twelve clock gates beside it. Every region now sits near the average density.

.. list-table::
   :header-rows: 1

   * - Region
     - Before (cells / region area)
     - After
   * - FRONT
     - 0.70
     - 0.59
   * - CLASS
     - 0.57
     - 0.58
   * - CONTROL
     - 0.07
     - 0.22
   * - HIST
     - 0.09
     - 0.59
   * - LANE0 to LANE7
     - 0.70 to 0.72
     - 0.57 to 0.59
   * - READ
     - 0.67
     - 0.57

Result
------

With the netlist of the last placement the core is 146.45 by 220.32 um (die 150.77 by 224.64 um) at
61.1% before placement and 62.8% after it. The bands are 14.7 um (front), 9.1 um (classifier strip),
18.6 um (histogram column with its logic), four lane tiles of 23.7 to 24.1 um and an 8.5 um readout strip.
Each lane tile holds about 12 um of logic, a 1.08 um pin-side channel that no region covers (room for
hold padding at the SRAM inputs), the halo and the macro column. The six-high columns need 201.6 um and
leave an 18.7 um gap at mid-height, which carries the window and trunk across the columns.

Taps were checked on the placed DEF with a short script of our own: every cell lies within 12.5 um of a
tap in its own row or a neighbouring one, against the kit's 30 um, also in the 12 um rows between
macro columns (tap cells stand at both ends of every row piece).
