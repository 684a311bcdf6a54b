Release 1.0 sign-off run (release_1_0)
======================================

``make signoff SIGNOFF_RECORD=1`` in a clean clone of commit a1d5e84 with an empty ``build/``. It
rebuilt the block from the RTL through the ECO round, the GDS and the hand-off views in 13 minutes, ran
``signoff run signoff/eacc.toml -j 8 --out build/signoff/eacc --record`` in 46 minutes, and then the own
checks. The routed database is byte for byte the one that the incremental builds of the same commit gave
(``9_eco.def`` compared), so the trunk report, the picture and the figures below all come from it. The
figures were written to ``runs/signoff.csv``.

The command ended::

   SIGNOFF OPEN eacc (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

so the block is **not signed off**. The only open item is ``drc``, with the row of ``signoff/pending``
that names its cause.

Checks
------

Passed: lock, design, bench (12 runs), coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, ir, lvs, corners, parasitics, slack (36 of 36),
clocks (22 of 22), electrical (13 of 13), sdc, constrained, exceptions and goals.

::

   PASS  slack        36 of 36 items passed, 698 s
   PASS  ir           2 of 2 items passed, 1929 s
           drop/VDD pass 1.5556 % (at most 3), 9.8 mV at clock_branch_front (34.182, 109.89)
           drop/VSS pass 1.5603 % (at most 3), 9.83 mV at clock_branch_lane0 (34.398, 111.24)
   PASS  clocks       22 of 22 items passed, 2748 s
           slew/func/TT pass 23.397 ps (at most 60), u_front.u_slicer.phase_port[11]$_DFF_P_/CLK
           port_skew/func/FF/smp_clk pass 0.026933 ns (at most 0.033335)
   OPEN  drc          3 of 4 items passed, 2277 s
           fail rule/M4.S.2: 398 of 'Min. horizontal spacing between M4 : 40nm' at (130.30, 144.40) ...
           note: the deck ran on 74 of the die's 368 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - Figure
     - Second sign-off run
     - This run
   * - Setup, worst of both modes and SS, TT, FF
     - +9.0 ps
     - +1.8 ps (``smp_data[315]`` at SS)
   * - Hold, worst
     - +3.6 ps (an SRAM input at FF)
     - +9.6 ps (register to register at FF)
   * - IR drop, VDD and VSS at SS
     - 8.75%, 5.34%
     - 1.56%, 1.56%
   * - Smallest SRAM power in the IR analysis
     - 8.2 mW (3 mW of it from the limit's former macro_mw)
     - 8.21 mW (``u_hist.u_level``), the view's own, largest 8.23 mW
   * - Power at the workload (accumulation cycles)
     - 266.6 mW
     - 291.6 mW, 222.0 mW of it in the 27 SRAMs
   * - Clock-pin slew at TT
     - 106.4 ps on 698 pins
     - 23.4 ps
   * - ``smp_clk`` port registers against their mean, FF
     - (within 33.3 ps)
     - 26.9 ps of 33.3
   * - Placed cells, standard-cell area
     - 89,869, 13,511 um2
     - 85,639, 13,194 um2
   * - Wire length, vias
     - 844,332 um
     - 822,410 um, 961,805 vias
   * - DRC markers judged (windows checked)
     - 410 M4.S.2 (74 of 368)
     - 398 M4.S.2 (74 of 368)
   * - Die
     - 33,965.6 um2
     - 33,965.6 um2 (goal at most 34,000)

The ten worst paths of each kind were read from the command's own reports (``timing/func/SS/setup.rpt``
and ``timing/func/FF/hold.rpt``). The five worst setup paths are ``smp_data`` inputs into their port
registers at SS, from +1.8 to +2.0 ps. Each carries about 100 ps of delay cells that hold at FF asks for,
because the minimum input delay is zero against a reference register that arrives later than the port
registers themselves. Against the neighbors' fixed 340 ps the same inputs have +24.7 ps (trunk report).
The next ones, ``rd_ready`` into the FIFO, have +192 ps. The ten worst hold paths, at FF, are scan hops
of the front band, a lane's interpolator and the FIFO, a bank register, and ``cfg_wdata`` inputs, all
from +9.6 to +11 ps, which is where the ECO's 10 ps hold margin left them.

Own checks
----------

The own checks ran on the same build (``build/signoff/*.log``). ``make signoff`` ended
``signoff: 11 passed, 1 failed`` (``drc_full``), after 96 minutes in all:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-views``
     - pass: setup and hold of both modes at SS, TT and FF within 1.04 ps of the command's
   * - ``make check-layout``, ``check-floorplan``, ``check-gates``
     - pass
   * - ``make trunk-report``
     - pass: skew 37.5 ps over 17,199 sinks, port registers 327.9 to 345.9 ps (mean 336.5), largest
       insertion 365.4 ps, every gate enable positive
   * - ``make slvt``
     - pass: 7.77% SLVT
   * - ``make fourstate``, ``make scan-shift``
     - pass: eight chains, 17,486 flops
   * - ``make eqcheck``
     - pass: the synthesized and the ECO netlists are equivalent to the RTL
   * - ``make drc-full``
     - not finished: deep mode, mostly on one core, had reached line 322 of the deck's 545 (the V1
       rules, after those of M1, M2 and M3) after about 85 minutes, and was stopped, so the step
       failed and gave no marker count (see below for a second run)

Whole-die DRC after the release run
-----------------------------------

The check was then changed to run the deck's sections in nine processes side by side (commit 82de9b6)
and started on the release GDS outside ``make signoff``. Seven of the nine groups finished within
22 minutes: M2, M3, M4, M5 with V4 and V5, M6, M7 with V6 and V7, and M8, M9, V8, V9 with the deck's
last part. The group of M1 (with the front-end sections, whose layers the check clears) and the group of
V1 to V3 had not finished after 40 minutes, both in rules that read the whole die's M1.

The finished groups found 2,808 judged markers, all M4.S.2, and every one lies 24 or 48 nm east of an
SRAM's west edge, 1,404 at each (read from ``markers4.lyrdb``): they are the two edges of the 1,404
gaps between a pin and a supply bar inside the SRAM abstract (record "M4 tip spacing at the SRAM pins").
No other judged rule has a marker on M2 to M9 and V4 to V9 anywhere on the die. The check still counts
these markers as judged, because the router's wire on each pin merges with the pin, so deep mode reports
the pair at the top and not inside the SRAM cell, where the check sets such markers apart.

What was not checked
--------------------

- On the other 294 of the die's 368 windows, M1 and V1 to V3 are unchecked (the two unfinished groups
  above), and the front-end rules (fins, gates, active, wells, latch-up) are checked only on sign-off's
  74 windows.
- Four mutants survive the mutant check, as in every earlier run, and no test catches them. Each was
  worked through against the specification, and none changes what it fixes at the ports:

  - bit 7 of the down scan in ``eacc_classifier_windows.sv`` line 58 stuck at 0 matters only when a
    cycle holds 24 or more samples without a UI center, which needs a ``UI_STEP`` below the specified
    range (a model of the center rule found no difference over 300,000 in-range step and phase pairs,
    and 142 below the range);
  - the enable of the LANE7 clock gate stuck at 1 changes only power, because every register of an idle
    lane loads only under a valid that is low in IDLE, and the bench may not look inside the block;
  - ``ack_stage`` of the register link cleared in its reset branch moves ``cfg_ack`` one ``cfg_clk``
    cycle earlier when a sample reset ends during a transfer, a latency that the specification leaves
    free;
  - the reset of ``valid_4`` in a lane's interpolator removed still clears it on the second reset edge,
    so only a reset shorter than the specified 32 cycles would show it.

  A scratch copy of the bench that compares every output port at every edge gave the same trace for
  the RTL and for each of the last three mutants in all twelve runs.
- Every path through the SRAM rests on its typical-only view, derated 10%.
