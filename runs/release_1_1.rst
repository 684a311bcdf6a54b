Release 1.1 sign-off run (release_1_1)
======================================

Release 1.1 is a respin of the base layers of release 1.0 with the same function. It adds spare cells
in every region, a metal revision in ``ID``, input hold padding sized to each sample input's need, a
whole-die DRC that finishes, the scan chains in the hand-off views, and the mutant proofs and the gate
activity check.

``make signoff SIGNOFF_RECORD=1`` ran in a clean clone of commit 076ee10 with an empty ``build/``. It
rebuilt the block from the RTL through the ECO round, the GDS and the hand-off views in 14 minutes, ran
``signoff run signoff/eacc.toml -j 8 --out build/signoff/eacc --record`` in 63 minutes, beside the
whole-die DRC, and then the own checks. The routed database is byte for byte the one that the
incremental build of the same code gave (``9_eco.def`` compared), so the pictures and the spare report
come from it. The figures were written to ``runs/signoff.csv``.

The command ended::

   SIGNOFF OPEN eacc (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

so the block is **not signed off**. The only open item is ``drc``, with the row of ``signoff/pending``
that names its cause, as in release 1.0.

Checks
------

Passed: lock, design, bench (17 items), coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, ir, lvs, corners, parasitics, slack (36 of 36),
clocks (22 of 22), electrical (13 of 13), sdc, constrained, exceptions and goals.

::

   PASS  ir           2 of 2 items passed, 3240 s
           drop/VDD pass 1.1392 % (at most 3), 7.18 mV at g_upper_lanes.u_lane5.g_bank[0].u_bank.u_sram.u_macro
           drop/VSS pass 1.1976 % (at most 3), 7.54 mV at g_upper_lanes.u_lane6.g_bank[0].u_bank.u_sram.u_macro
   PASS  clocks       22 of 22 items passed, 3736 s
           slew/func/TT pass 24.976 ps (at most 60), u_front.u_slicer.dec_data[3]$_DFF_P_/CLK; 0 of 17608 pins over
           port_skew/func/FF/smp_clk pass 0.014997 ns (at most 0.033335); 0 of 444 port registers over
   OPEN  drc          3 of 4 items passed, 3383 s
           fail rule/M4.S.2: 404 of 'Min. horizontal spacing between M4 : 40nm' at (82.90, 97.84) ...
           note: the deck ran on 74 of the die's 368 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, worst of both modes and SS, TT, FF
     - +1.8 ps (``smp_data[315]`` at SS)
     - +15.9 ps (a lane interpolator's product register at SS)
   * - Setup at the sample inputs, SS
     - +1.8 ps
     - more than +37 ps (trunk report: +37.5 ps against the port registers' mean)
   * - Hold, worst
     - +9.6 ps (FF)
     - +8.8 ps (a bank register at FF)
   * - IR drop, VDD and VSS at SS
     - 1.56%, 1.56%
     - 1.14%, 1.20%
   * - Power at the workload (accumulation cycles)
     - 291.6 mW
     - 292.6 mW
   * - Leakage at TT (``make spare-report``, OpenROAD on the TT views)
     - 3,662.5 uW
     - 3,672.3 uW, 1.3 uW of it in the spare cells
   * - Clock-pin slew at TT
     - 23.4 ps
     - 25.0 ps
   * - ``smp_clk`` port registers against their mean, FF
     - 26.9 ps of 33.3
     - 15.0 ps of 33.3
   * - Placed cells, standard-cell area
     - 85,639, 13,194 um2
     - 86,458, 13,354 um2 (1,098 spare cells, 140.5 um2)
   * - Standard cells over the core (SRAMs left out)
     - 40.8%
     - 41.3%
   * - Synthesized cells
     - 71,960
     - 72,078 (the revision's ties and the ``ID`` read logic)
   * - SLVT share
     - 7.77%
     - 8.71%
   * - Wire length
     - 822,410 um
     - 857,030 um
   * - DRC markers judged by the command (windows checked)
     - 398 M4.S.2 (74 of 368)
     - 404 M4.S.2 (74 of 368)
   * - Whole-die DRC (``make drc-full``)
     - not finished
     - every rule on 368 of 368 windows: 122 V1.S.4 markers judged, all at spare flops (open); the
       SRAM abstracts' own gaps set apart
   * - Die
     - 33,965.6 um2
     - 33,965.6 um2 (goal at most 34,000)

The ten worst paths of each kind were read from the command's own reports (``timing/func/SS/setup.rpt``
and ``timing/func/FF/hold.rpt``, which list the five worst of each path group). The worst setup paths are
register to register at SS: a lane interpolator's weight into its product register (+15.9 and +25.2 ps,
lanes 2 and 7), the level tracker's step and level registers (+19.7 and +24.1 ps), and the readout's SRAM
delay register into its group data (+24.9 ps), all inside one stage of logic that the ECO's 5 ps setup
margin left there. The next ones are ``rd_ready`` into the FIFO (+182 ps). The sample inputs, which
set the worst setup of release 1.0, are no longer among them. The worst hold paths at FF are bank word
and count registers of lanes 2 and 3 (+8.8 and +9.0 ps), a scan input into the register link (+9.5 ps),
classifier lane registers (+9.5 ps) and register file hops (+10.9 to +13.4 ps): each at the ECO's 10 ps
hold margin less the difference between the ECO's extraction and the command's.

Spare cells and their cost
--------------------------

The spare report (``make spare-report``) counts 61 groups and 1,098 cells, 140.5 um2, in every region:
ten groups each in FRONT and CLASS, four in each lane region, five in READ, two in HIST, and one each for
the register file and the ungated control. Against release 1.0 they take 0.4 points of the core, and
their leakage is 1.3 uW of 3.67 mW at TT (0.04%). The clock trees carry the 122 spare flops, so
clock-pin power grows by about 0.7% of the flops' share. A build with the spare cells but the old ECO
gave +14.3 ps setup and +8.8 ps hold in the command's slack check, so the spare cells did not cost
timing. The routed layout check counts them per region (``spares PASS 0 1098 spare cells``).

``make metal-eco`` changed the revision from 1 to 3 on the released database by moving the net of bit 1
to its partner tie cell: no cell moved, added or resized, no router violation, and against the released
GDS only metal and vias differ (two M2 polygons and six via placements; 182 base cells and 419,741 placed base cells compared).

Own checks
----------

The own checks ran on the same build (``build/signoff/*.log``). ``make signoff`` ended
``signoff: 15 passed, 1 failed`` (``drc_full``), after 90 minutes in all:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-views``
     - pass: setup and hold of both modes at SS, TT and FF within 1.79 ps of the command's; the eight
       chains as wired (2,857 and 2,858 flops on chains 0 to 5, 90 on ``rd_clk``, 251 on ``cfg_clk``),
       every scan flop once, in the order of the clock stage
   * - ``make check-layout``
     - pass: 1,098 spare cells, every region and the register file with some, every spare gate under
       ``dont_touch``; setup +11.6 ps and hold +7.9 ps in OpenROAD's own extraction and timing
   * - ``make check-floorplan``, ``check-gates``
     - pass: 122 spare flops off the chains, 17,486 scan flops on eight chains
   * - ``make trunk-report``
     - pass: skew 32.4 ps over 17,319 sinks, port registers 340.1 to 349.7 ps (mean 342.2), largest
       insertion 359.0 ps, every gate enable positive (120 ps or more, at SS and FF); port budgets against the
       neighbors' 340 ps at SS +64.8 ps in and +24.8 ps out
   * - ``make slvt``
     - pass: 8.71% SLVT
   * - ``make fourstate``, ``make scan-shift``
     - pass: eight chains, 17,486 flops
   * - ``make eqcheck``
     - pass: the synthesized and the ECO netlists are equivalent to the RTL
   * - ``make gate-activity``, ``make mutant-proofs``
     - pass: every regional gate closes in its runs; 9 of 9 proof cases with their expected verdicts
   * - ``make spare-report``, ``make metal-eco``
     - pass: 1,098 spare cells, 140.5 um2, 1.3 uW of leakage at TT; revision 1 to 3 with no cell moved,
       0 router violations, and only M2 and vias changed
   * - ``make drc-full``
     - fail: every rule on 368 of 368 windows, 4,342 s on six processes beside the command; 122 V1.S.4
       markers judged, all at spare flops (see below); 2,808 M4.S.2 and 4,995 M4.S.3 markers set apart
       as the SRAM abstracts' own; the latch-up form found none of 86,458 device boxes beyond 30 um

V1.S.4 at the spare flops
-------------------------

The whole-die DRC judged 122 markers of V1.S.4, the 27 nm corner-to-corner spacing between a V1 that has a
5 nm M2 end cap and one that has not. Every one of them lies at a spare flop, 109 of the 122
``DFFHQNx1`` of the spare groups, at the same place in the cell, in every region. No other logic of the
block uses that cell (every working flop is an ``SDFH`` scan flop), the router does not check the rule,
and none of sign-off's 74 windows showed it. The cause lies in the kit's own layout of the cell: the
flow's deck run on one ``DFFHQNx1_ASAP7_75t_L`` alone (and on the RVT cell, and on ``DFFHQNx2`` and
``DFFHQNx3``) gives the same marker, between two V1 shapes of the cell itself 20 nm apart at (0.16,
0.16) um in the cell, while ``SDFHx1``, the block's scan flop, gives none. The check was written to find
exactly this kind of fault outside sign-off's windows, and it did. The release is recorded as run;
``signoff/pending`` lists the check with this cause (row ``drc_full``). The fix is a spare flop of
``SDFHx1`` with its scan pins tied and kept off the chains, and it needs a new whole-die DRC and
release run.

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
