First placements
================

Placement runs timing-driven global placement with the regions of the floorplan, electrical repair
(``repair_design``) and detailed placement, after port buffers on every data port. Timing is read at SS
with the flow constraints and ideal clocks.

Pin-side channels
-----------------

The first run kept a 2.16 um strip along the west face of every macro column at 40% density with a soft
partial placement blockage. Detailed placement then failed its own check, because 3,382 row-end tap
cells, which are fixed, lay under the blockages (the log lines are kept in ``tools/logs``).

The channels are now made by the regions instead. Every lane and histogram region stops 1.08 um short of
its macro's halo, so the unit's own cells stay out of the strip and only free cells (repair buffers now,
hold padding after the tree) can use it. The band sizing counts the strip as part of the macro slot, so
the regions kept their density. At the estimated 2,000 to 6,000 padding cells of about 0.08 um2 the
strips (about 1,000 um of column length) are needed up to about 0.7 um wide.

Timing
------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells after placement
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Hold (ps, ideal clocks)
   * - first full RTL
     - 84,338
     - -55.9
     - -892.8
     - 71
     - 23.9
   * - RTL of the lane decision
     - 83,163
     - -46.2
     - -1,132.7
     - 79
     - -6.6
   * - last RTL of this series
     - 82,903
     - -60.0
     - -1,536.5
     - 75
     - 24.7

Every failing endpoint is on ``smp_clk`` in the slicer and level tracker or the classifier. The worst
path of the lane-decision run goes from an E2 slice register to the E3 count of its slot group::

   u_front.u_slicer.fe_q[56]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)          98.27    98.27  9.02 fF
   _5122_/Y (INVx1_ASAP7_75t_L)                                      107.75   206.02  12.93 fF, fanout 7
   rebuffer794/Y (INVx1_ASAP7_75t_L)                                  62.28   268.30
   ... eight full adders of the group count ...
   u_front.u_level_tracker.group_net[3][3][3]$_DFF_P_/D                        664.63  required 618.41

About 270 ps are spent before the first gate of the count, because a single-drive scan flop and an
``INVx1`` drive the whole fanout of the flag across its slot group (eight slots span about 55 um of the
front band). In the first run the worst path was the same kind, from ``fe_center`` to the classifier's
crossing candidates (-55.9 ps), and in the last run it starts at the same ``fe_q[56]`` and ends at
``group_net[3][2][3]`` (-60.0 ps). Timing repair after the clock tree can size these drivers, and the RTL
can copy the E2 flags per group. Neither has been tried yet.

Cells
-----

Placement adds about 8,000 cells to the 75,298 of synthesis: 579 port buffers, the buffer tree of
``scan_en`` (about 16,500 loads), and the inverters and buffers of the repairs inside timing-driven placement.

Repeatability
-------------

The lane-decision run was repeated with unchanged inputs and gave the same DEF, byte for byte (sha256
``209e1334...``), with 8 threads. The last run, repeated after a change to its reports only, gave the same
figures. Run times at 8 threads: synthesis 20 s, floorplan 20 s, grid 3 s,
scan flops 3 s, placement 55 s (global placement 42 to 51 s).

Not yet checked
---------------

No clock tree, global route or sign-off run (``--early`` included) has been made on these layouts.
The CI floorplan check passes every item but the scan chains, which are stitched in a later step.
