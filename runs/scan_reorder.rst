Scan chains in order of clock arrival
=====================================

The chains are stitched by location after the first placement (record "Scan chains"), before the clock
tree exists. Each hop joins the QN of one scan flop to the SI of the next. Behind the tree, a hop from
a flop clocked early to one clocked late loses hold at FF, where the SDFH's clock-to-Q of about 25 ps
has to cover the SI hold time, 8 ps of uncertainty, the 5 ps margin and the OCV on the part of the two
clock paths that they do not share.

Cause
-----

On the previous build, general hold repair after the tree added 5,984 cells (6_cts.rpt), and 2,829 of
them stood on scan hops. Before that repair, 1,355 of the 17,478 hops were under the 5 ps margin. The
skew alone does not explain them. Of the 10,580 hops between two flops on the same leaf net, 11 took
hold cells, and of the 6,898 hops between leaves, 2,151 did. Between leaves the unshared clock path
carries 5% of OCV on each side, and a leaf of the same tap may arrive up to 30 ps apart at FF, so a
location order crosses leaves at random and often climbs.

Change
------

``flow/restitch.tcl`` is called in ``flow/cts.tcl`` after setup repair and the macro input padding,
right before general hold repair. It reads the chains from the database (``scan_in`` through every SI
to ``scan_out``), takes each scan flop's clock arrival at FF (early) and SS (late) from the propagated
tree, and stitches each chain again with the same flops and ports.

* The flops of a chain are grouped by the leaf net that clocks them. A synchronizer's first stage, found
  as in ``flow/stitch.tcl``, stays right ahead of its second stage, so no chain ends on it.
* The chain is built backwards from ``scan_out``. The group taken next is the nearest of those whose
  mean arrival at FF is within 3 ps of the earliest group left, and inside a group each flop goes to the
  nearest one left. Read from ``scan_in``, no hop rises by more than 3 ps at FF.
* The group nearest ``scan_in`` among the latest 20 ps of arrival starts the chain, and the one nearest
  ``scan_out`` among the earliest 20 ps ends it. Without this the port wires ran 100 to 240 um and
  ``scan_out[2]`` missed setup by 25 ps.
* Every hop runs from QN to SI, direct or through buffers, so each chain still inverts once a flop and
  keeps its length, and the shift check's parity holds. No lockup latch is used. Each chain has one clock, and in shift every
  gate is open.
* A hop longer than 20 um gets a BUFx4 beside its flop, and one more every 60 um. In a trial without them the
  long hops loaded x1 flops and a port register, and setup at SS fell from +11 to -184 ps. The buffers join
  the region where they stand, or the next legalization would push them out to the macro channels.
* Repeaters left without loads on the old hops are removed. The new order goes to
  ``build/eacc/6_scan_chains.tsv``. ``make scan-shift`` takes that list for any netlist after
  ``5a_stitch.v``, and ``scan_chains.tsv`` for ``5a_stitch.v`` itself.

Trials on a copy of the database just before hold repair, with an earlier form of the ordering, left
169, 177 and 191 hops under the margin at tolerances of 1, 2 and 4 ps, while the wire fell as the
tolerance grew. We kept 3 ps.

Results
-------

From ``6_restitch.rpt`` of ``make THREADS=4 cts``::

   chain  clock      flops   length before / after (um)   largest hop rise FF / SS (ps) before, after
       0  smp_clk    2857       3680 /     5834           39.1 /  31.5,  12.8 /   9.8
       3  smp_clk    2858       6140 /     6286           11.7 /  21.7,  16.0 /  17.9
       7  cfg_clk     251        741 /      776           46.6 /  51.2,  42.8 /  41.5
   synchronizer first stages 22, kept ahead of their follower 22
   repeaters of old hops removed 13, buffers on hops longer than 20 um 257
   hops under the hold margin of 5 ps before hold repair: 1355 before, 168 after

Before is the build this worktree started from, after is ``make THREADS=4 cts route final eco gds`` with
the change. Hold cells on hops are the cells named by hold repair between a QN and the next SI. They were
counted in a session of the layout tool that read the database, sourced ``flow/restitch.tcl``, called
``scan_chains_in_db`` and counted the cells named ``hold`` in ``::scan_hop_cells``, and cells and area
leave out taps, fillers and SRAMs. Power is sign-off's figure for the
``workload`` test, mode ``func``, SS (``signoff run --only power``, folders ``build/so_power_before`` and
``build/so_power_after``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Source
   * - scan hops under the hold margin before hold repair
     - 1,355
     - 168
     - 6_restitch.rpt
   * - cells from hold repair after the tree
     - 5,984
     - 3,790
     - 6_cts.rpt
   * - of them on scan hops
     - 2,829
     - 395
     - 6_cts.odb
   * - cells added after the tree
     - 6,358
     - 4,408
     - 6_cts.rpt
   * - setup after the tree's repairs, SS
     - 6.1 ps
     - 2.4 ps
     - 6_cts.rpt
   * - hold buffers of the routing stage
     - 1,852
     - 1,415
     - 7_route.log
   * - hold buffers of the ECO
     - 618
     - 300
     - 9_eco.log
   * - hold cells on scan hops after the ECO
     - 4,290
     - 831
     - 9_eco.odb
   * - hold cells in all, after the ECO
     - 8,512
     - 5,550
     - 9_eco.odb
   * - cells after the ECO (without taps, fillers and SRAMs)
     - 89,869
     - 87,156
     - 9_eco.odb
   * - standard-cell area after the ECO
     - 13,511 um2
     - 13,309 um2
     - 9_eco.odb
   * - wire between scan flops (Manhattan, all chains)
     - 28,874 um
     - 35,468 um
     - 6_restitch.rpt
   * - routed wire
     - 844,332 um
     - 848,895 um
     - 9_eco.log
   * - power
     - 185.64 mW
     - 185.63 mW
     - sign-off power
   * - of it leakage
     - 5.152 mW
     - 5.150 mW
     - sign-off power
   * - of it in cells named by hold repair
     - 1.442 mW
     - 1.221 mW
     - instances.tsv of the power check

The ECO closes at all three corners (``9_eco.rpt``, after the ECO: setup 15.0, 74.8 and 103.9 ps,
hold 26.9, 15.8 and 9.8 ps at SS, TT and FF), and detailed routing ends with no violation. Global
routing now ends with no gcell edge over capacity, where it left two edges one track over before
(7_route.log). ``make scan-shift`` passes on ``9_eco.v`` (all eight chains, 17,486 flops, 128 bits
each) and on ``6_cts.v``. With the old chain list against ``6_cts.v`` it fails with 8 findings, one a
chain. ``make eqcheck`` passes (both proofs, ``scan_en`` at 0), and ``make check-floorplan`` passes on
``5a_stitch.def``, which this change leaves alone, and on ``6_cts.def`` too.

Sign-off's slack check (``signoff run --only slack``, folder ``build/so_slack``) passes all 36 items in
``func`` and ``shift`` at SS, TT and FF. The worst setup is 20.5 ps (``func``, SS, an input port) and
the worst hold 6.8 ps (both modes, FF, into an SRAM's ``wdata_in[33]``). In no mode and at no corner is the
worst hold path a scan hop.

Power is the same within 0.01 mW. The cells named by hold repair draw 0.22 mW less, and the 257 hop
buffers draw 0.09 mW. By group, combinational power fell by 0.11 mW, while the flops (+0.04 mW), the
clock network (+0.05 mW) and net switching (+0.03 mW, the longer scan wire among it) rose. The SRAMs
draw 141 of the 186 mW.

Of the 168 hops still under the margin, most join two leaves of nearly equal arrival behind a lightly
loaded SDFHx1. Each chain's two end hops may rise by up to 20 ps. One ``cfg_clk`` hop rises by 42.8 ps
next to the reset synchronizer ``u_cfg_reset``, whose two stages stay together and arrive 44.6 ps apart
at FF, with other flops of the chain in between. The old order had the same rise there. The order follows FF, and at SS a hop may rise by up to 31 ps. SS has the larger clock-to-Q
(about 42 ps), and the count of hops under the margin takes both corners.

Not checked
-----------

No other sign-off check was run on the new layout, and the four-state and self-test checks and
``make check-layout`` were not run either. The 3 ps tolerance, the 20 ps end window and the 20 um
buffer reach were set from the trials above, not swept. The figures come from a build that started
from a copy of the main build at the clock tree stage.
