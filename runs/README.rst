Runs
====

The runs below used the flow of this repository, those down to the ECO at three corners with 8 threads.
Timing is read at the slow corner (SS, flow constraints with 5% OCV and 20 ps setup uncertainty on
``smp_clk``) unless a cell says otherwise. Timing before the clock tree is read with ideal clocks, so hold
figures there are only a first look. Area is the standard-cell area without the 27 SRAMs, and cells count
every instance but taps, fillers and SRAMs. A record of each run that decided something is linked in the
last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Record
   * - first synthesis, 8 lanes
     - synthesis
     - -57 (estimate)
     -
     -
     -
     -
     - 10,810
     - 74,796
     - `synthesis_first`_
   * - synthesis, LVT and SLVT, flow constraints
     - synthesis
     - -30 (estimate)
     -
     -
     -
     -
     - 10,762
     - 75,317
     - `synthesis_first`_
   * - synthesis, 4 lanes
     - synthesis
     - -66 (estimate)
     -
     -
     -
     -
     - 9,491
     - 65,643
     - `synthesis_first`_
   * - floorplan, middle band as drawn in the plan
     - floorplan
     -
     -
     -
     -
     -
     -
     -
     - `floorplan_bands`_
   * - first placement, channels as partial blockages
     - detailed placement (failed check)
     -
     -
     -
     -
     -
     -
     -
     - `placement_first`_
   * - placement, 8 lanes, RTL of the first full netlist
     - placement
     - -55.9
     - -892.8
     -
     -
     -
     - 12,548
     - 84,338
     - `placement_first`_
   * - placement, 8 lanes, RTL of the lane decision
     - placement
     - -46.2
     - -1,132.7
     - -6.6
     -
     -
     - 12,416
     - 83,163
     - `placement_first`_
   * - placement, 8 lanes, last RTL of this series
     - placement
     - -60.0
     - -1,536.5
     - 24.7
     -
     -
     - 12,432
     - 82,903
     - `placement_first`_
   * - placement, 4 lanes, RTL of the lane decision
     - placement
     - -33.8
     - -315.4
     - 23.9
     -
     -
     - 11,008
     - 72,394
     - `synthesis_first`_
   * - placement with setup repair, free cells in the channels
     - placement
     - -26.1
     - -35.3
     - -4.3
     -
     -
     -
     - 82,180
     - `placement_repair`_
   * - placement with setup repair, free cells joined to regions
     - placement
     - 23.6
     - 0.0
     - 12.3
     -
     -
     - 12,691
     - 79,037
     - `placement_repair`_
   * - scan chains stitched by location
     - stitching
     - 15.7
     - 0.0
     -
     -
     -
     - 12,661
     - 78,496
     - `scan_stitch`_
   * - clock trees, one tap per region
     - clock tree
     - -0.3
     - -0.3
     - 4.3 (FF and SS)
     -
     -
     -
     -
     - `clock_tree_first`_
   * - clock trees, a tap every 45 um, macros hung on their trees
     - clock tree
     - 1.9
     - 0.0
     - 3.9 (FF and SS)
     -
     -
     - 13,481
     - 85,873
     - `clock_tree_first`_
   * - routing on a quick tree of its own, placement with port buffers in the channels
     - global route (overflow)
     -
     -
     -
     - 1,507
     -
     -
     -
     - `routing_first`_
   * - routing, layer adjustments from the congestion maps, SRAM columns as placed
     - detailed routing (does not close)
     - -0.2 (global route)
     - -0.3 (global route)
     - 5.1 (global route, FF and SS)
     - 0
     - 4,450
     - 13,272
     - 87,727
     - `routing_first`_
   * - routing on the newest clock tree database, M2 adjustment 0.05
     - detailed routing (does not close)
     - 0.6 (global route)
     - 0.0 (global route)
     - 5.1 (global route, FF and SS)
     - 0
     - 4,420
     - 13,347
     - 87,630
     - `routing_first`_
   * - same as two rows up, SRAM columns 0 and 3 moved east by 32 nm (copy of the database)
     - final
     - -10.1
     - -260.7
     - 0.4 (FF and SS)
     - 0
     - 0
     - 13,260
     - 87,489
     - `routing_first`_
   * - timing ECO round on that copy
     - ECO
     - -0.3
     - -0.6
     - 0.4 (FF and SS)
     - 0
     - 0
     - 13,265
     - 87,531
     - `routing_first`_
   * - clean route: readout strip at 80% density, columns on 32 nm, port register taps (commit 52b3035)
     - final
     - 6.4
     - 0.0
     - 5.3 (FF and SS)
     - 2 edges, one track each, left to the router
     - 0
     - 13,459
     - 89,251
     - `routing_clean`_
   * - ECO at SS, TT and FF on extracted wires (commit a8882c9)
     - ECO, GDS
     - 6.1
     - 0.0
     - 9.8 (FF), 13.5 (TT), 20.3 (SS)
     - 2 edges, one track each, left to the router
     - 0
     - 13,511 (sign-off)
     - 89,869
     - `eco_three_corners`_, `signoff_second`_
   * - scan chains stitched again in order of clock arrival after the tree
     - ECO, GDS
     - 15.0
     -
     - 9.8 (FF), 15.8 (TT), 26.9 (SS)
     - 0
     - 0
     - 13,309
     - 87,156
     - `scan_reorder`_
   * - power grid with M5 at 2.7 um, M7 at 5.4 um, M8 and M9 at 7.2 um, fed from a bump array
     - ECO, GDS
     - 5.7
     - 0.0
     - 10.0 (FF), 14.3 (TT), 17.2 (SS)
     - 1 edge, one track, left to the router
     - 0
     -
     -
     - `ir_grid`_
   * - clock tree cells inside their regions, SRAM clock buffers from BUFx8, balance in the ECO on
       extracted wires
     - ECO, GDS
     - 2.8 (sign-off, SS)
     -
     - 8.4 (sign-off, FF)
     -
     - 0
     -
     -
     - `clock_closure`_
   * - sign-off DRC on the layout of the second sign-off run, and with the SRAM pin wires ending 8 nm
       inside the pins (no rebuild)
     - sign-off DRC, 74 of 368 windows
     -
     -
     -
     -
     - 410 M4.S.2 markers (sign-off), both
     -
     -
     - `drc_m4`_
   * - whole-die DRC (``make drc-full``) on the layout of the second sign-off run
     - not finished after 65 minutes
     -
     -
     -
     -
     -
     -
     -
     - `drc_m4`_
   * - release 1.0: ``make signoff`` in a clean checkout of commit a1d5e84
     - sign-off, SIGNOFF OPEN (drc)
     - +1.8 (sign-off, all corners)
     - 0
     - +9.6 (sign-off, all corners)
     - 1 (one track)
     - 0 (router); 398 M4.S.2 markers (sign-off)
     - 13,194
     - 85,639
     - `release_1_0`_
   * - sign-off bench, coverage and mutants after the release, with the proofs of the surviving mutants
       and the gate activity check
     - sign-off function checks (28 of 30 and 18 of 20 mutants)
     -
     -
     -
     -
     -
     -
     -
     - `mutants_surviving`_
   * - input hold at the sample ports sized in the ECO, on a copy of the release 1.0 build
     - ECO, GDS, sign-off slack, electrical and routing
     - +14.1 (sign-off, SS)
     - 0
     - +9.6 (sign-off, FF)
     - 1 (one track)
     - 0 (router)
     - 13,159
     - 85,301
     - `eco_input_hold`_
   * - release 1.1, first run: ``make signoff`` in a clean checkout of commit 076ee10
     - sign-off, SIGNOFF OPEN (drc); whole-die DRC 122 V1.S.4 at the spare flops
     - +15.9 (sign-off, all corners)
     - 0
     - +8.8 (sign-off, all corners)
     - 1 (one track)
     - 0 (router); 404 M4.S.2 markers (sign-off)
     - 13,354
     - 86,458
     - `release_1_1`_ (section First run of 076ee10)
   * - release 1.1: ``make signoff`` in a clean checkout of commit c5215e7, spare flops as ``SDFHx1``
     - sign-off, SIGNOFF OPEN (drc); whole-die DRC passes
     - +15.0 (sign-off, all corners)
     - 0
     - +9.7 (sign-off, all corners)
     - 1 (one track)
     - 0 (router); 376 M4.S.2 markers (sign-off); 0 judged over the whole die
     - 13,258
     - 85,959
     - `release_1_1`_
   * - release 1.2, metal-only change on release 1.1 (``make signoff`` of 3893bb0)
     - sign-off of both releases
     - +15.0 (sign-off, all corners)
     -
     - +9.7 (sign-off, all corners)
     - no global route (metal-only stage)
     - 0 (router); 376 M4.S.2 markers (sign-off); 0 judged over the whole die
     - 13,258
     - 85,959
     - `release_1_2`_
   * - release 1.3 trial, SRAM port gates alone (working tree of 40d1afa)
     - ECO
     - +16.2 (flow, SS)
     - 0
     - +9.9 (flow, FF)
     - 0
     - 0
     -
     - 86,434
     - `power_recovery`_
   * - release 1.3 trial, port and stage gates (working tree of 26a3ed4)
     - ECO
     - +12.7 (flow, SS)
     - 0
     - +10.0 (flow, FF)
     - 0
     - 0
     - 12,764
     - 79,850
     - `power_recovery`_
   * - release 1.3 trial, sample inputs padded by the clock tree stage (port-gate layout of f760c53)
     - ECO
     -
     -
     - inputs 6.5 to 35.2 at FF routed
     - 0
     - 0
     -
     - 86,022
     - `input_hold_padding`_
   * - release 1.3, first run (``make signoff`` of fe33857): ``ir`` failed on a smaller die, 11 GATE.S.1 markers
     - sign-off
     - +12.1 (sign-off, all corners)
     -
     - +9.7 (sign-off, all corners)
     - 0
     - 0 (router); 464 M4.S.2 markers (sign-off); 11 judged over the whole die
     - 12,719
     - 79,650
     - `release_1_3`_
   * - release 1.3 (``make signoff`` of 7282cf3 in the first run's build folder)
     - sign-off
     - +12.1 (sign-off, all corners)
     -
     - +9.7 (sign-off, all corners)
     - 0
     - 0 (router); 464 M4.S.2 markers (sign-off); 11 GATE.S.1 judged over the whole die
     - 12,719
     - 79,650
     - `release_1_3`_

   * - release 1.3 trial, release 1.1's core held, first attempt (088eb30): skew 71.5 ps, leakage stage stalled
     - ECO
     -
     -
     -
     - 0
     - 0
     -
     -
     - `outline_held`_
   * - release 1.3 trial, inputs padded at the port registers with a guard by distance (first layout's placement)
     - leakage stage
     - +15.0 (flow, SS)
     - 0
     - +10.0 (flow, FF)
     - 0
     - 0
     -
     - 87,885
     - `input_hold_padding`_
   * - release 1.3 trial, core held, taps aimed after the loads (working tree of 3481ef5)
     - leakage stage
     - +6.4 (flow, SS)
     - 0
     - +9.8 (flow, FF)
     - 0
     - 0
     -
     -
     - `outline_held`_
   * - release 1.3, third run (``make signoff`` of 3481ef5, clean clone): SIGNOFF OPEN, die 151.2 x 224.64 um
     - sign-off
     - +11.6 (sign-off, all corners)
     -
     - +9.5 (sign-off, all corners)
     - 0
     - 0 (router); 392 M4.S.2 markers (sign-off); none judged over the whole die
     - 12,630
     - 78,909
     - `release_1_3`_

   * - release 1.3's routed database at 571.4 ps (``signoff run signoff/eacc_56g.toml --only timing``)
     - sign-off
     - -83.7 (sign-off, ``func`` SS)
     - -267,900
     - +9.5 (sign-off, FF)
     -
     -
     - 12,630
     - 78,909
     - `speed_grade_start`_
   * - 56 GS/s build 1, release 1.3's RTL with the flow at 571.4 ps (working tree of 42c6bd8)
     - ECO
     - +1.6 (sign-off, ``func`` SS, ECO database)
     - 0
     - +5.0 (sign-off, FF)
     - 0
     - 0
     - 12,807 (final)
     - 80,552 (final)
     - `speed_grade_closure`_
   * - 56 GS/s build 2, stage gates only where they save power, ECO input target 10 ps (1eb5595)
     - leakage stage
     - +1.8 (sign-off, ``func`` SS)
     - 0
     - +2.2 (sign-off, FF)
     - 0
     - 0
     - 13,073
     - 84,291
     - `speed_grade_closure`_
   * - release 1.4 (``make signoff`` of ade54a1, clean clone): SIGNOFF OPEN at both grades
     - sign-off
     - +35.1 at 1.5 GHz, +1.8 at 56 GS/s (sign-off)
     -
     - +2.2 (sign-off, FF, both grades)
     - 0
     - 0 (router); 392 M4.S.2 markers (sign-off); none judged over the whole die
     - 13,073
     - 84,291
     - `release_1_4`_

Overflow counts gcell edges over their adjusted capacity after global routing (tracks for the first
routing row), and DRC the router's own violations after detailed routing, or sign-off's markers where the
cell says so.

.. _synthesis_first: synthesis_first.rst
.. _floorplan_bands: floorplan_bands.rst
.. _placement_first: placement_first.rst
.. _placement_repair: placement_repair.rst
.. _scan_stitch: scan_stitch.rst
.. _clock_tree_first: clock_tree_first.rst
.. _routing_first: routing_first.rst
.. _routing_clean: routing_clean.rst
.. _eco_three_corners: eco_three_corners.rst
.. _signoff_first: signoff_first.rst
.. _signoff_second: signoff_second.rst
.. _scan_reorder: scan_reorder.rst
.. _ir_grid: ir_grid.rst
.. _clock_closure: clock_closure.rst
.. _drc_m4: drc_m4.rst
.. _release_1_0: release_1_0.rst
.. _mutants_surviving: mutants_surviving.rst
.. _eco_input_hold: eco_input_hold.rst
.. _release_1_1: release_1_1.rst
.. _release_1_2: release_1_2.rst
.. _power_recovery: power_recovery.rst
.. _input_hold_padding: input_hold_padding.rst
.. _release_1_3: release_1_3.rst
.. _outline_held: outline_held.rst
.. _speed_grade_start: speed_grade_start.rst
.. _speed_grade_closure: speed_grade_closure.rst
.. _release_1_4: release_1_4.rst
