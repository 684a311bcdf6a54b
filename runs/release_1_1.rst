Release 1.1 sign-off run (release_1_1)
======================================

Release 1.1 is a respin of the base layers of release 1.0 with the same function. It adds spare cells
in every region, a metal revision in ``ID``, input hold padding sized to each sample input's need, a
whole-die DRC that finishes, the scan chains in the hand-off views, and the mutant proofs and the gate
activity check.

``make signoff SIGNOFF_RECORD=1`` ran in a clean clone of commit c5215e7 with an empty ``build/``. It
rebuilt the block from the RTL through the ECO round, the GDS and the hand-off views in 10 minutes, ran
``signoff run signoff/eacc.toml -j 8 --out build/signoff/eacc --record`` in 42 minutes, beside the
whole-die DRC, and then the own checks, 62 minutes in all. The routed database is byte for byte the one
that the incremental build of the same code gave (``9_eco.def`` compared), so the pictures come from it.
The figures were written to ``runs/signoff.csv``.

An earlier run of the release, from commit 076ee10 (section "First run of 076ee10"), ended with the same
verdict, but its whole-die DRC found 122 V1.S.4 markers at the spare flops. The spare flops are now
``SDFHx1`` with their scan pins tied, and this run replaces it as the release.

The command ended::

   SIGNOFF OPEN eacc (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

so the block is **not signed off**. The only open item is ``drc``, with the row of ``signoff/pending``
that names its cause, as in release 1.0: M4.S.2 inside the SRAM abstract, tried again here with
signoff 1.6d and unchanged. The whole-die DRC (``make drc-full``), which stands in for the command over
the whole die, passes.

Checks
------

Passed: lock, design, bench (17 items), coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, ir, lvs, corners, parasitics, slack (36 of 36),
clocks (22 of 22), electrical (13 of 13), sdc, constrained, exceptions and goals.

::

   PASS  slack        36 of 36 items passed, 669 s
   PASS  ir           2 of 2 items passed, 2334 s
           drop/VDD pass 1.141 % (at most 3), 7.19 mV at g_upper_lanes.u_lane5.g_bank[0].u_bank.u_sram.u_macro
           drop/VSS pass 1.2592 % (at most 3), 7.93 mV at clock_branch_front (34.29, 109.08)
   PASS  clocks       22 of 22 items passed, 2231 s
           slew/func/TT 26.236 ps (at most 60), u_front.u_slicer.dec_data[2]$_DFF_P_/CLK; 0 of 17608 pins over
           port_skew/func/FF/smp_clk 0.016892 ns (at most 0.033335); 0 of 444 port registers over
   OPEN  drc          3 of 4 items passed, 2410 s
           fail rule/M4.S.2: 376 of 'Min. horizontal spacing between M4 : 40nm' at (82.93, 100.91) ...
           note: the deck ran on 74 of the die's 368 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - First run of 076ee10
     - Release 1.1
   * - Setup, worst of both modes and SS, TT, FF
     - +1.8 ps (``smp_data[315]`` at SS)
     - +15.9 ps
     - +15.0 ps (the readout's SRAM delay register into its group data, SS)
   * - Setup at the sample inputs, SS (trunk report)
     - +1.8 ps
     - +37.5 ps
     - +42.3 ps against the constraints' reference, +57.8 ps against 340 ps
   * - Hold, worst
     - +9.6 ps (FF)
     - +8.8 ps (FF)
     - +9.7 ps (a lane 2 bank register into the interpolator's SI, FF); +11.7 ps at SS
   * - IR drop, VDD and VSS at SS
     - 1.56%, 1.56%
     - 1.14%, 1.20%
     - 1.14%, 1.26%
   * - Power at the workload (accumulation cycles)
     - 291.6 mW
     - 292.6 mW
     - 292.2 mW
   * - Leakage at TT (``make spare-report``, OpenROAD on the TT views)
     - 3,662.5 uW
     - 3,672.3 uW
     - 3,672.5 uW, 1.4 uW of it in the spare cells
   * - Clock-pin slew at TT
     - 23.4 ps
     - 25.0 ps
     - 26.2 ps
   * - ``smp_clk`` port registers against their mean, FF
     - 26.9 ps of 33.3
     - 15.0 ps of 33.3
     - 16.9 ps of 33.3
   * - Placed cells, standard-cell area
     - 85,639, 13,194 um2
     - 86,458, 13,354 um2
     - 85,959, 13,258 um2 (1,098 spare cells, 149.4 um2)
   * - Synthesized cells
     - 71,960
     - 72,078
     - 72,078 (the revision's ties and the ``ID`` read logic)
   * - SLVT share
     - 7.77%
     - 8.71%
     - 9.01%
   * - Wire length
     - 822,410 um
     - 857,030 um
     - 849,664 um
   * - DRC markers judged by the command (windows checked)
     - 398 M4.S.2 (74 of 368)
     - 404 M4.S.2 (74 of 368)
     - 376 M4.S.2 (74 of 368)
   * - Whole-die DRC (``make drc-full``)
     - not finished
     - 122 V1.S.4 markers at the spare flops
     - every rule on 368 of 368 windows, no marker judged; the SRAM abstracts' own gaps set apart
   * - Die
     - 33,965.6 um2
     - 33,965.6 um2
     - 33,965.6 um2 (goal at most 34,000)

The ten worst paths of each kind were read from the command's own reports (``timing/func/SS/setup.rpt``
and ``timing/func/FF/hold.rpt``, which list the five worst of each path group). The worst setup paths are
register to register at SS: the readout's SRAM delay register into its group data (+15.0 ps), the
interpolators' tap registers into their product registers in lanes 3, 6 and 7 (+16.9 to +18.9 ps) and
the level tracker's step into its level (+18.0 ps), each one stage of logic that the ECO's 5 ps setup
margin left where it was; the next are the ``rd_clk`` reset synchronizer to ``scan_out[6]`` (+191 ps),
``rd_ready`` into the FIFO's output registers (+202 to +205 ps) and the FIFO's memory into its output
(+217 and +227 ps). The worst hold paths at FF are scan hops and bank counters: a lane 2 bank counter
into the interpolator's SI (+9.7 ps), ``cfg_addr[3]`` into the register file (+9.9 ps), interpolator,
bank, classifier and register file hops (+9.9 to +10.0 ps), an SRAM mask input (+10.0 ps), FIFO output
hops (+11.6 ps) and register file hops (+12.4 and +12.5 ps): each at the ECO's 10 ps hold margin less the
difference between the ECO's extraction and the command's. The worst hold at SS is a sample input,
``smp_data[24]`` (+11.7 ps), at the ECO's 13 ps input target.

Spare cells and their cost
--------------------------

The spare report (``make spare-report``) counts 61 groups and 1,098 cells, 149.4 um2 (1.28% of the
placed cells, 1.13% of the cell area), in every region: ten groups each in FRONT and CLASS, four in each
lane region, five in READ, two in HIST, and one each for the register file and the ungated control. The
two flops of each group are ``SDFHx1`` with D, SI and SE on the group's tie net, off the scan chains
(``make check-floorplan``: 122 spare flops, each a scan flop with its inputs tied). Against release 1.0
the spare cells take 0.4 points of the core, and their leakage is 1.4 uW of 3.67 mW at TT (0.04%). The
sign-off slack of a spares-only build of the first run (+14.3 ps setup) and of this run (+15.0 ps) shows
no timing cost. The routed layout check counts them per region (``spares PASS 0 1098 spare cells``).

``make metal-eco`` changed the revision from 1 to 3 on the released database by moving the net of bit 1
to its partner tie cell: no cell moved, added or resized, no router violation, and against the released
GDS only metal and vias differ (two M2 polygons and two via placements; 173 base cells and 422,556
placed base cells compared).

Own checks
----------

The own checks ran on the same build (``build/signoff/*.log``). ``make signoff`` ended
``signoff: 16 passed, 0 failed``, after 62 minutes in all:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-views``
     - pass: setup and hold of both modes at SS, TT and FF within 0.62 ps of the command's; the eight
       chains as wired (2,857 and 2,858 flops on chains 0 to 5, 90 on ``rd_clk``, 251 on ``cfg_clk``),
       every scan flop once, in the order of the clock stage, and 122 spare scan cells on no chain
   * - ``make check-layout``
     - pass: 1,098 spare cells, every region and the register file with some, every spare gate under
       ``dont_touch``; setup +10.1 ps and hold +8.2 ps in OpenROAD's own extraction and timing, one
       corner a session
   * - ``make check-floorplan``, ``check-gates``
     - pass: 122 spare flops with D, SI and SE tied, 17,486 scan flops on eight chains
   * - ``make trunk-report``
     - pass: skew 31.5 ps over 17,319 sinks, port registers 328.1 to 343.2 ps (mean 336.1), largest
       insertion 354.7 ps, every gate enable positive (116 ps or more, at SS and FF); port budgets against
       the neighbors' 340 ps at SS +57.8 ps setup and +41.8 ps hold in, +42.2 ps and +54.2 ps out
   * - ``make slvt``
     - pass: 9.01% SLVT
   * - ``make fourstate``, ``make scan-shift``
     - pass: eight chains, 17,486 flops
   * - ``make eqcheck``
     - pass: the synthesized and the ECO netlists are equivalent to the RTL
   * - ``make gate-activity``, ``make mutant-proofs``
     - pass: every regional gate closes in its runs; 9 of 9 proof cases with their expected verdicts
   * - ``make spare-report``, ``make metal-eco``
     - pass: 1,098 spare cells, 149.4 um2, 1.4 uW of leakage at TT; revision 1 to 3 with no cell moved,
       0 router violations, and only M2 and vias changed
   * - ``make drc-full``
     - pass: every rule on 368 of 368 windows, 397 runs in 3,028 s on six processes beside the command;
       no marker judged; 2,808 M4.S.2 and 4,995 M4.S.3 markers set apart as the SRAM abstracts' own; the
       latch-up form found none of 85,959 device boxes beyond 30 um (farthest 17.1 um)

First run of 076ee10
--------------------

The first release run, ``make signoff SIGNOFF_RECORD=1`` in a clean clone of commit 076ee10, ended with the
same verdict (SIGNOFF OPEN, 27 passed, drc on its tool row with 404 M4.S.2 markers) and setup +15.9 ps,
hold +8.8 ps, 86,458 cells. Its own checks passed but for the whole-die DRC, which judged 122 markers of
V1.S.4, the 27 nm corner-to-corner spacing between a V1 with a 5 nm M2 end cap and one without. Every
marker lay at a spare flop, then a ``DFFHQNx1``, a cell that no other logic of the block uses; the
router does not check the rule, and none of sign-off's 74 windows showed it. The flow's deck run on one
``DFFHQNx1`` alone (LVT and RVT, and ``DFFHQNx2`` and ``DFFHQNx3`` likewise) gives the same marker
between two V1 shapes of the kit's own cell layout, 20 nm apart, while ``SDFHx1`` gives none. The spare
flops became ``SDFHx1`` with D, SI and SE tied low, kept out of stitching and restitching and held to
that by the floorplan check. Before this run, the deck's V1 rules on a clip of the rebuilt GDS around all
122 spare flops gave no V1.S.2, V1.S.3 or V1.S.4 marker.

The port budgets' reference pin in the own checks
-------------------------------------------------

On the rebuilt layout, the layout check and the trunk report read input hold at -6 ps at FF where the
command's slack check gave +9.7 ps. The SDC chooses the port budgets' reference pin from the clock
arrivals when it is read, and both checks read it before the SPEF: they took a FRONT register that lies
at the mean on unloaded wires and 17 ps ahead of it once loaded. Both now read the SPEF first (hold
+8.2 ps and +9.9 ps at FF), and the layout check times one corner a session. The clock-tree and routing
stages also read the SDC before their parasitics are estimated, which is a likely cause of the input
hold padding that they add past the need and that the ECO gives back; it was not changed in this
release.

What was not checked
--------------------

- The register link's ``ack_stage`` mutant still survives and has no test: it moves ``cfg_ack`` one
  ``cfg_clk`` cycle earlier after a sample reset, which the specification allows, so neither a test
  within the specification nor an equality proof applies (record "The four surviving mutants").
- The LANE7 gate mutant is caught by ``make gate-activity``, which sign-off's mutant check does not run,
  so sign-off still counts it as surviving.
- The latch-up rule ACTIVE.LUP.1 is checked in a stricter form cell by placed cell, not as the deck
  writes it, which finished neither over the whole die nor in tiles.
- The clock-tree and routing stages still pad the sample inputs past their need; the ECO takes the
  excess back.
- Every path through the SRAM rests on its typical-only view, derated 10%.
- A spare flop's use in a metal fix has not been tried: ``make metal-eco`` moves a revision tie only.
