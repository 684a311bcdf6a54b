Scan chains
===========

The scan flops are stitched on the placed design (``flow/stitch.tcl``, stage ``5a_stitch``). The flops
of each clock are found by tracing their clock pins back through the gates and buffers to a clock port.
The ``smp_clk`` flops are cut into six stripes of equal count from west to east, in the order of the
scan pins along the north edge, and ``rd_clk`` and ``cfg_clk`` get one chain each. Inside a stripe the
west half is walked from north to south and the east half back north, in bands of 2.16 um whose
direction in x alternates, so every chain starts and ends near its pins. The old tie of each
``scan_out`` is taken off its port buffer, which then takes the last flop. The order goes to
``build/eacc/scan_chains.tsv`` (chain, position from ``scan_in``, instance, clock). Every SDFH stage
inverts, which the scan shift simulation reads from that table.

Synchronizers
-------------

A first stage is a flop whose D comes, through buffers and inverters only, from a flop of another clock
or from a port that the constraints give no input delay (the three resets). It is stitched right ahead
of the flop that it feeds, so its QN reaches only its own second stage (D through the inverter, and SI)
and no chain can end on it. The first version also took the 433 port registers as first stages, because
their inputs come from ports: it found 400 "first stages", glued each to its follower wherever that
stood, and chain 0 (the front band) needed 15,019 um between flops against about 4,000 for the others.
Asynchronous ports alone are taken now.

Results
-------

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Wire between flops (um, Manhattan)
   * - 0
     - ``smp_clk``
     - 2,797
     - 3,676
   * - 1
     - ``smp_clk``
     - 2,798
     - 3,720
   * - 2
     - ``smp_clk``
     - 2,797
     - 4,511
   * - 3
     - ``smp_clk``
     - 2,797
     - 6,035
   * - 4
     - ``smp_clk``
     - 2,798
     - 4,926
   * - 5
     - ``smp_clk``
     - 2,797
     - 4,658
   * - 6
     - ``rd_clk``
     - 90
     - 373
   * - 7
     - ``cfg_clk``
     - 251
     - 760

All 17,125 flops are on a chain, and 22 synchronizer first stages each stand right ahead of their second
stage. The CI floorplan check (``make check-floorplan``, now on ``5a_stitch.def``) passes its chain item
(``lengths 0:2797 1:2798 2:2797 3:2797 4:2798 5:2797 6:90 7:251 pass``), and passes it again on the
clock tree's DEF, where hold buffers stand on the chains. The extra SI load on every QN took setup from
+23.6 to +7.6 ps, and the stage's own repair brought it back to +15.7 ps. The stage takes about 35 s.

Not checked
-----------

No shift simulation of the chains has been run here, and the shift mode has not been timed at sign-off.
Chains are ordered before the clock tree, so a hop may join two leaves of the tree with different
arrivals. At the fast corner about 2,800 hold buffers stand on scan hops after the tree (see ``clock_tree_first``).
