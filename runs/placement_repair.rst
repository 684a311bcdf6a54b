Placement with timing repair
============================

Placement now ends with setup repair (``repair_timing -setup``) after global placement and electrical
repair, and before legalization. Hold is left for the clock tree stage, where the clocks are propagated.
Timing is read at SS with the flow constraints and ideal clocks.

Cells outside the regions
-------------------------

The first run with repair met setup before legalization (+29 ps in the repair's own table) and lost it
in detailed placement, at -26.1 ps. The worst path was an output port path whose inverter and port
buffer stood at (34.5, 162.3) um while the flop and the pin were at the west edge near y = 201 um::

   u_front.u_slicer.dec_data[57]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   114.96   114.96   13.24 fF
   _4594_/Y (INVx1_ASAP7_75t_L)                                    39.48   154.44
   output470/Y (BUFx2_ASAP7_75t_L)                                 60.99   215.43   16.86 fF
   dec_data[57] (out)                                             24.39   239.82   required 213.70

Every one of the 5,693 cells without a region (port buffers, repair buffers and the top-level logic
between the units) stood in the macro channels: the placers keep a cell that belongs to no region out of
all regions, inclusive or not (see ``tools/README.rst``). The floorplan assumed that such cells could go
anywhere.

``flow/regions.tcl`` now gives these cells a region. Before global placement a cell joins the region
that most of its neighbours belong to (1,486 cells, mostly port buffers and top-level logic). Before each
legalization a cell that already stands inside a region joins it (256 cells), and the rest stay free in
the channels, which the hold padding at the macro pins needs. We also tried joining every free cell by
its neighbours right before legalization. That moved the repair buffers out of the channels over long
distances and left -93.9 ps (a ``clr_valid`` fan-out buffer of 62 fF whose load gate took 391 ps), so
it was dropped.

The placement step also puts the 12 regional gates in a column at the west edge of the histogram band,
level with the ``smp_clk`` pin, with each enable flop beside its gate (moved out of the control region).
Both are fixed before global placement. Taps in that column are stepped over.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS before repair (ps)
     - TNS before repair (ps)
     - WNS placed (ps)
     - TNS placed (ps)
     - Cells
   * - repair, free cells in the channels
     - -12.6
     - -16.7
     - -26.1
     - -35.3
     - 82,180
   * - repair, free cells joined by location only
     - 14.0
     - 0.0
     - 38.8
     - 0.0
     - 81,637
   * - repair, joined by neighbours before legalization
     -
     -
     - -93.9
     - -11,654.6
     -
   * - repair, joined by neighbours before placement and by location before legalization
     - -16.3
     - -30.6
     - 23.6
     - 0.0
     - 79,037

The RTL changed between the first two runs and the last (fixes of the level tracker and the
interpolator), so only the last row is the current netlist. Its placed WNS of +23.6 ps meets the
aim of -33 ps (5% of the period) with room. SLVT cells are 9.3% of the placed cells. Setup repair takes
7 to 13 s, and the whole placement step 66 s at 8 threads.

Not checked
-----------

These figures are on estimated wires with ideal clocks. Global routing and the sign-off timing have not
been run on this placement.
