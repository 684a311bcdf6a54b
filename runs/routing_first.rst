First routing
=============

Routing starts from the database of the clock tree stage. It runs a global route, repairs setup and hold
on the global routes (slow and fast corner), routes incrementally, then routes in detail, checks antennas
and fills every row. All figures below are at 8 threads. The router's own messages are kept in
``tools/logs/routing_first.log``.

Layer adjustments
-----------------

The adjustments were set from the congestion map of each overflowing global route, one change at a time.

.. list-table::
   :header-rows: 1

   * - Database
     - Adjustments M2, M3, M4, M5, M6, M7
     - Overflow (gcell edges)
     - Where
   * - placement with port buffers in the channels, own quick tree
     - 0.25 on all
     - 1,149 (1,507 tracks)
     - west of lane column 0 at mid-height, horizontal
   * - later placement, own quick tree
     - 0.25 on all
     - 1,105
     - M6 over the histogram macros and lane column 3
   * - same
     - 0.25, 0.25, 0.25, 0.25, 0, 0.25
     - 3
     - corners of the column gaps, M2 and M4
   * - same
     - 0.10, 0.25, 0, 0.25, 0, 0.25
     - 0
     -
   * - clock tree stage database
     - 0.10, 0.25, 0, 0.15, 0, 0.15
     - 0 (44 with 0.25 on M5 and M7)
     - readout strip at mid-height, vertical
   * - later clock tree stage database
     - 0.10, 0.20, 0, 0.15, 0, 0.15
     - 4 (1 with 0.25 on M3)
     - readout strip at mid-height, M3
   * - same
     - 0.10, 0.15, 0, 0.10, 0, 0.10
     - 0
     -
   * - newest clock tree stage database
     - 0.10, 0.15, 0, 0.10, 0, 0.10
     - 1
     - gap corner of column 3, M2
   * - same
     - 0.05, 0.15, 0, 0.10, 0, 0.10
     - 0
     -

Over the SRAM columns M6 is the only horizontal layer, because the macros block M1 to M4, and the M5 and M7
straps run vertically. The readout strip is 8.5 um wide and 220 um tall, so everything that crosses its
mid-height shares about 30 vertical tracks per gcell. Each new clock tree database moved the overflow by a track or two, so these adjustments hold with a margin
of a track or two only. A wider readout strip and fewer cells at the mouths of
the column gaps would give the router real room.

The router goes on to detailed routing with a few edges over their adjusted capacity, which the first
development run did with three. ``flow/route.tcl`` now counts the congestion report and stops the stage on
any entry. The check was seen to stop the stage on one and on four edges.

Detailed routing
----------------

Detailed routing does not close on this floorplan. It ends after 9 to 10 rounds, when the count no longer
falls, with about 4,400 violations. Almost all of them sit at the SRAM pins of lane columns 0 and 3.

.. list-table::
   :header-rows: 1

   * - Column
     - Macro x (um)
     - x modulo 0.048 um
     - Violations
   * - histogram
     - 35.920
     - 0.016
     - 0
   * - 0
     - 59.616
     - 0
     - 2,127
   * - 1
     - 83.312
     - 0.032
     - 1
   * - 2
     - 107.008
     - 0.016
     - 65
   * - 3
     - 130.704
     - 0
     - 2,148

The markers are metal spacing, shorts and end-of-line keep-outs on M4 and M5, from 0.43 to 0.51 um inside
the macro edge, and many of them pair an SRAM pin's net with VDD or VSS. That is where the first M5 strap
of the macro grid lands its vias on the SRAM's M4 supply bars. The SRAM pins are 24 nm squares on the west
edge and the M5 tracks have a pitch of 48 nm, so the column's position on that pitch decides which tracks
next to the pins and the strap the router can use. Columns 0 and 3 sit exactly on it. The column pitch
(23.696 um) is not a multiple of 48 nm, which is why the columns differ. We have not worked out the exact
rule that the router trips on.

We moved columns 0 and 3 of one clock tree database east by 32 nm, to the position of column 1, and routed
it with the same settings. That route closed with no violation.

.. list-table::
   :header-rows: 1

   * - Database
     - Router violations
     - Setup WNS / TNS (ps)
     - Hold (ps)
     - Route stage
   * - clock tree stage, columns as placed
     - 4,432 to 4,450
     - not extracted (shorts)
     - not extracted
     - 5 min 49 s
   * - same, columns 0 and 3 moved by 32 nm
     - 0
     - -10.1 / -260.7
     - 0.4
     - 5 min 20 s
   * - after the ECO round on the moved database
     - 0
     - -0.3 / -0.6
     - 0.4
     - 28 s

Timing after global route and its repair read -0.2 ps of setup and 5.1 ps of hold. The moved database was
extracted in the final stage and timed at the slow corner for setup and at both corners for hold. The fix
belongs to the floorplan: the macro x positions should keep every column at 0.032 um modulo 0.048 um, as
column 1 stands now. It has not been made, because the floorplan is outside this stage.

Final database, GDS and picture
-------------------------------

The final stage writes the database, ``final.def`` and the netlist before extraction. On the database with
router violations left, extraction refuses the layout (715 to 721 faults), so the stage fails there and no
final timing exists for it. The GDS and the picture were then made from that ``final.def`` by hand. The views stop at the same point (LEF, netlist and both SDC files were written, the SPEF and
the Liberty models were not). On the moved database every view was written.

The GDS merge streams the final DEF with the kit's LVT, RVT and SLVT cell layouts and took 90 s (158 MB).
Each SRAM is an abstract, its LEF pins on the pin datatype with their labels and its outline, because the kit
has no layout for it. The merge was seen to fail on a missing cell layout. The routed picture shows the clock
wiring over the regions and macros at 600 pixels (about 265 kB), and its size check was seen to fail at 720.

Sign-off
--------

``signoff run signoff/eacc.toml --only routing`` on ``final.def`` of the layout with the columns as placed
(the route with 4,450 violations, on the clock tree database before the newest) failed, as the router's
count said it would (1,247 s)::

    FAIL  routing      2 of 25 items passed, 1247 s
          fail opens: 2 of 92540 signal nets open: u_lane2.u_interp._0708_ (...), g_upper_lanes.u_lane5.u_interp._1331_ (...)
          fail rules/Metal_Spacing/M4: 2130 ... VDD and clock_macro_0 at 60.108 34.020 um, ...
          fail rules/Short/M4: 918 ... VDD and g_upper_lanes.u_lane4.g_bank[0].u_bank._0159_ at 60.108 3.372 um, ...
          fail shorts 751 shorts: VSS to g_upper_lanes.u_lane4.g_bank[0].u_bank._0151_ on M4 at 60.108 2.220 um, ...
    figures: wire_length_um=8.0872e+05 (router_violations 4508, vias 983,988)

The inside and top-layer items passed: no signal wire lies above M7 or outside the die. The rule markers
and the shorts sit at the SRAM pins of columns 0 and 3 (x = 60.1 um is column 0), as in the router's own
report. The two open nets are in lanes 2 and 5 and were not looked into.

``--only placement,macros,grid`` on the same ``final.def`` passed every item (placement 73 s, grid 129 s,
macros 159 s): every instance placed and legal, no cell over 12.4 um from a tap (30 um allowed), the 27
SRAMs on the grid, without overlaps and with their supplies joined, and VDD and VSS fed and connected. It
read 87,727 placed cells of 13,272 um2, 7,584 um2 of SRAMs and 66.3% utilisation of a 146.0 by 218.2 um
core.

The same routing check on a development layout that routed clean (a quick tree of its own, columns 0 and
3 moved by 16 nm) passed all five items (opens, shorts, rules, top layer, inside) in 693 s.

Not checked
-----------

The build now holds the route on the newest clock tree database (4,420 violations, M2 at 0.05), and
``final.def``, the GDS and the picture come from it. Sign-off was not run again on it, because every
``signoff run`` now stops at once on the project's two lists of open items (``tb/pending`` beside
``signoff/pending``). For the same reason the routing check of the moved copy did not run. DRC and LVS of
the GDS were not run. The moved database is an experiment on a copy, and the repository's flow still places
the columns as before.
