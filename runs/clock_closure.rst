Clock closure: leaf slew and skew on the routed database
========================================================

The smp_clk trunk feeds 12 regional gates and an ungated branch. Each gate drives a branch buffer and a
row of taps, and the tree builder makes one tree behind each tap. Two sign-off figures of the previous
build (commit 6063488, run ``signoff_second``) failed on this tree. Clock-pin slew at TT was 106.4 ps
against 60 ps on 698 of 17,486 pins, in both modes, first at ``u_classifier.u_cross.step_copy[0]``. The
trunk report on the routed database gave 70.3 ps of skew over all smp_clk sinks against 60 ps, because
CLASS started at 293.2 ps, while the clock stage's estimate had 55.3 ps. Both came from one cause.

Cause
-----

The tree builder's buffers, and the region taps that ``flow/cts.tcl`` places at the middle of their
pins, belong to no region. Legalization keeps such cells out of every region, so they ended up in the
free rows of the central macro channel (x 57 to 64 um, y 104 to 121 um). For the lanes and READ, which
border that channel, this cost little. FRONT, CLASS, HIST, the ungated branch and cfg_clk lie 40 to
55 um away, and their leaf buffers drove 15 to 21 registers over 110 to 146 um of wire. The builder's
own log said as much (largest slew at a register 83 to 137 ps on those trees, against 30 to 40 ps on the
lanes). A typical failing net on the routed database, read at TT with ``9_eco.spef``:

.. list-table::
   :header-rows: 1

   * - Leaf net
     - Driver
     - Registers
     - Wire
     - Slew TT / SS
   * - ``clknet_leaf_22_clock_tap_front_4_out``
     - BUFx12f at (60.9, 120.7) um
     - 16, at x 3.6 to 8.2, y 194.7 to 200.6 um
     - 145.7 um
     - 99.8 / 102.6 ps
   * - ``clknet_leaf_26_clock_tap_class_4_out`` (``step_copy[0]``)
     - BUFx12f
     - 19
     - 130.7 um
     - 97.5 / 100.2 ps

The slew is set by the wire, so TT and SS read almost the same. All 662 failing register pins in our
extraction hung on 57 such leaves. The SRAM clock buffers were the other group: they were sized for
delay alone, and a BUFx3 gave the two clock pins of an SRAM 95 ps at TT (BUFx4 74 ps, BUFx5 60 ps).

The same long leaves made the routed skew. The placement estimate of a 138 um leaf net with 15 loads
was 31 ps too slow. Along the path to ``u_classifier.sample_2[35]`` every stage from the port to the
tap agreed within 3 ps between ``6_cts.odb`` (estimated) and ``9_eco.odb`` (extracted), while the leaf
stage took 84.1 ps (slew 184 ps) in the estimate and 53.2 ps (slew 89 ps) once routed. The regions
were balanced on the estimate, and the error differed from leaf to leaf with its wire length, so
CLASS and the ungated branch came out early. Neither the routing layer of the tree nets nor hold or
resized cells on them moved anything.

Change
------

In ``flow/cts.tcl`` each region tap joins the region of most of its registers and stands inside it.
Once the builder has finished, every cell of each tree moves to the middle of its loads, the leaves
first, and joins its loads' region (``gather_tree``, 1,223 cells). Adoption and legalization then run
as before, and the balance steps work on the moved trees. The leaf load and cell are kept, since with
the leaves beside their registers the cluster size of 20 and the builder's BUFx12f leaves give 25 ps at
TT. The SRAM clock buffers are sized from ``CTS_MACRO_CELLS`` (BUFx8 to BUFx16f) instead of the trim
list. The stage report ``6_cts.rpt`` now gives the clock-pin slew at SS and TT, from a session of its own
for each corner on the written database, with the count over 50 and 60 ps.

With the trees inside their regions the first routed database put READ 19.7 ps later than the estimate
and the port registers 8.4 ps earlier (``make trunk-report``, port registers at 319.4 ps, failing the
window by 0.6 ps). Here the error sits in the branch nets, which run at double width from each gate
along its row of taps (270 um for READ, 400 um for FRONT, driven by a BUFx6f with 130 to 180 ps of slew
at SS). On the path to ``u_fifo.memory[0][0]`` the READ branch net took 65.6 ps in the estimate and
80.2 ps routed. The estimate cannot predict that closely, so ``flow/eco.tcl`` now balances on the
extracted database before its repair round. A region whose mean at SS (no derate) lies a stage or more
from ``CTS_INSERTION`` gets a delay stage more or less in front of its gate, the first two buffers of
its chain are then sized, and each port tap gets a stage in front where its registers are a stage early
and is sized for its own registers. The changes are routed in the round's incremental routing and the
result is read on the new extraction. On this build that removed one stage from READ, added one in front
of two port taps, and resized 16 cells::

   READ                        364.3 ->  339.1
   clock_tap_port_front_0      319.8 ->  342.1
   clock_tap_port_front_4      327.0 ->  339.0

Results
-------

Before is the build of commit 6063488: ``make trunk-report`` on its ``9_eco``, the same report with
``TRUNK_DB=build/eacc/6_cts.odb`` and no SPEF for the estimate, and ``signoff_second``. After is this
build: ``make cts`` then ``make route final eco gds``, the same two trunk reports, and ``signoff run
--only clocks,slack --out build/so_clocks``. Routing ended with 0 violations in both the route and the
ECO stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Before
     - After
     - Source
   * - worst clock-pin slew at TT, sign-off
     - 60 ps
     - 106.4 ps, 698 of 17,486 over
     - 46.0 ps at an SRAM ``rclk`` (24.5 ps at a register), none of 17,513 over 50 ps
     - TT timing of the check ``clocks`` (see below)
   * - worst clock-pin slew, clock stage (estimate), SS / TT
     -
     - 228.1 / 229.5 ps, 1,710 over 60 ps at TT (see below)
     - 62.6 / 45.3 ps, none over 50 ps at TT
     - ``6_cts.rpt``
   * - worst clock-pin slew on the routed database, TT
     -
     - 99.8 ps, 825 over 50 ps (see below)
     - 45.7 ps at an SRAM, 25.3 ps at a register, none over 50 ps
     - own session on ``9_eco.spef``
   * - skew over all smp_clk sinks, estimate
     - 60 ps
     - 55.3 ps
     - 26.9 ps
     - trunk report, ``TRUNK_DB`` ``6_cts.odb``
   * - skew over all smp_clk sinks, routed
     - 60 ps
     - 70.3 ps
     - 24.7 ps
     - ``make trunk-report``
   * - port registers, routed, min / mean / max
     - 320 to 360 ps
     - 330.5 / 337.4 / 345.3
     - 331.0 / 337.7 / 342.7
     - ``make trunk-report``
   * - largest insertion, routed
     - 380 ps
     - 363.5 ps (LANE7)
     - 354.0 ps (CLASS)
     - ``make trunk-report``
   * - worst gate enable slack, routed
     - positive
     - 220.1 ps (FRONT)
     - 186.2 ps (FRONT)
     - ``make trunk-report``
   * - hold cells, clock stage: padding at SRAM inputs / repair
     -
     - 247 / 5,984
     - 721 / 3,687
     - ``6_cts.rpt``
   * - cells added by the ECO
     -
     - 618
     - 434
     - ``9_eco.rpt``
   * - setup WNS, sign-off (func SS)
     - positive
     - +9.0 ps
     - +2.8 ps (an input port path, see below)
     - check slack
   * - hold WNS, sign-off (func FF)
     - positive
     - +3.6 ps
     - +8.4 ps (register to register; SRAM inputs +14.0 ps)
     - check slack

In ``build/so_clocks`` the check ``slack`` passed (36 of 36 items), but the check ``clocks`` had not
ended when this was written (its SS audit was still running), so its verdict is not given here. The slew figures
after the change are read from the clock-pin rows of its TT timing table in both modes. The same rows of
``signoff_second`` give its 106.4 ps at ``step_copy[0]``, so they are the figures that the check judges.

The "before" slews of the clock stage and of the routed database were read in a session of our own
(kit views of one corner, the stage's estimate or the stage's SPEF, every register and SRAM clock pin),
because the previous stage report had no slew. On this build the same session reads 45.7 ps at TT on
the routed database, against 45.3 ps in the clock stage's report on its estimate.

Insertion by region (SS, nominal, min / mean / max in ps, from the trunk report on each database):

.. list-table::
   :header-rows: 1

   * - Region
     - Before, estimate
     - Before, routed
     - After, estimate
     - After, routed
   * - FRONT
     - 329.3 / 341.4 / 364.8
     - 321.5 / 332.8 / 345.3
     - 329.2 / 343.1 / 351.8
     - 330.1 / 338.2 / 346.6
   * - CLASS
     - 320.7 / 337.6 / 367.4
     - 293.2 / 333.8 / 348.6
     - 337.9 / 344.7 / 356.1
     - 334.2 / 342.6 / 354.0
   * - LANE0
     - 329.6 / 341.3 / 351.0
     - 327.2 / 345.3 / 362.8
     - 333.0 / 342.0 / 348.4
     - 333.0 / 340.6 / 347.5
   * - LANE1
     - 325.9 / 341.0 / 350.0
     - 331.9 / 341.6 / 351.8
     - 334.7 / 342.1 / 345.0
     - 335.6 / 344.0 / 351.0
   * - LANE2
     - 331.6 / 340.5 / 347.1
     - 332.9 / 338.0 / 343.3
     - 336.0 / 343.1 / 351.8
     - 334.9 / 341.1 / 350.6
   * - LANE3
     - 333.2 / 341.8 / 347.0
     - 328.7 / 336.9 / 347.7
     - 335.1 / 342.2 / 347.9
     - 333.2 / 341.6 / 347.6
   * - LANE4
     - 331.2 / 339.8 / 346.7
     - 333.6 / 341.7 / 348.1
     - 339.9 / 345.0 / 347.8
     - 333.2 / 340.1 / 344.4
   * - LANE5
     - 312.1 / 333.6 / 346.9
     - 314.4 / 329.6 / 348.7
     - 336.7 / 342.9 / 345.5
     - 334.7 / 343.1 / 348.3
   * - LANE6
     - 327.9 / 341.5 / 350.5
     - 322.2 / 337.1 / 351.2
     - 338.1 / 343.6 / 347.4
     - 335.1 / 341.0 / 345.0
   * - LANE7
     - 332.4 / 343.2 / 351.7
     - 330.8 / 348.6 / 363.5
     - 333.4 / 342.8 / 346.5
     - 329.3 / 339.1 / 343.5
   * - HIST
     - 330.8 / 340.7 / 347.7
     - 321.3 / 329.9 / 335.9
     - 334.7 / 343.4 / 346.1
     - 330.8 / 340.3 / 343.8
   * - READ
     - 327.2 / 339.5 / 349.9
     - 329.0 / 339.4 / 352.7
     - 340.8 / 344.6 / 352.5
     - 334.9 / 339.1 / 348.9
   * - UNGATED
     - 315.4 / 332.9 / 346.3
     - 312.2 / 319.9 / 332.1
     - 331.9 / 341.4 / 352.6
     - 329.8 / 339.7 / 349.3

The gates now see the clock later (105 to 208 ps against 110 to 156 ps), because the shallower trees
behind them take more delay stages in front. Every enable keeps over 186 ps, and the FRONT gate, which
binds, is unchanged. cfg_clk skew fell from 24.7 to 17.0 ps with its leaves moved too.

Worst paths
-----------

From the check ``slack`` of ``build/so_clocks`` (func mode; shift has the same hold paths and at least
264 ps of setup).

Setup, the ten worst, all at SS: input paths from ``smp_data`` and ``smp_phase`` into the port
registers, from +2.8 ps (``smp_phase[5]`` into ``u_front.u_slicer.phase_port[5]``) to +4.1 ps
(``smp_data[207]``), the others ``smp_data[199]``, ``[235]``, ``[229]``, ``[97]``, ``smp_phase[1]``,
``smp_data[208]``, ``[133]`` and ``[203]``. The 433 ps input budget counts from the reference pin at
the mean arrival (``u_fifo.memory[5][9]``, 356.5 ps with the late derate), while sign-off captures
``phase_port[5]`` at 303.3 ps with the early derate. The path itself is an input buffer and four hold
buffers (113 ps), put there for the input hold at FF. The first register-to-register path has 31.4 ps
(``u_readout.delay_sram[10]`` into ``group_data[221]``).

Hold, the ten worst, all at FF, +8.4 to +9.1 ps: register-to-register paths with one gate or none,
between trees of different taps. Three run from ``u_front.u_slicer.fe_center`` to
``u_classifier.center_level`` (the FRONT leaf at 184.3 ps against the CLASS leaf at 226.6 ps), four from
``u_classifier.lane_second_2`` to ``lane_second_3`` (taps ``class_3`` and ``class_2``, 187.7 against
229.2 ps), two from ``u_front.u_slicer.fe_x`` to ``u_classifier.sample_1`` and one is a scan hop into
``u_classifier.cross_first_3[53]/SI``. The taps are balanced at SS, and at FF with the derate their
trees differ by about 40 ps. The ECO repairs hold to 10 ps in its own extraction. The SRAM inputs, which
bound hold before, now keep +14.0 ps at FF (``u_lane2.g_bank[0]`` ``wdata_in[8]``).

Open and unchecked
------------------

- Setup at sign-off fell from +9.0 to +2.8 ps, on the input paths into the port registers. Our own
  extraction puts the port registers at 331.0 to 342.7 ps, while sign-off captures ``phase_port[5]``
  about 12 ps earlier than that. Sign-off is known to extract the clock nets with the wider rule only in
  part ("ECO at three corners"), and the FRONT branch net is the longest of them. Neither the hold
  padding on these inputs nor that gap was worked on here.
- The branch nets keep 130 to 180 ps of slew at SS behind their BUFx6f. No limit applies there, but
  they are what the estimate misses now. A stronger branch driver, or a repeater at the row of taps,
  was not tried, so the balance on the extracted database stays part of the ECO.
- Padding at the SRAM inputs in the clock stage went from 247 to 721 delay cells (hold at the SRAM
  inputs before padding -19.4 ps, against -33.0 ps before), while hold repair fell from 5,984 to 3,687
  cells. The cause of the rise was not looked into.
- The ECO chooses its stages and sizes on timing in which the new nets have no parasitics yet. The
  figures above are from the extraction after its routing, which met every target, but a larger move
  could land farther off.
- Only the sign-off groups ``clocks`` and ``slack`` were run on this layout. The SRAM clock pins reach
  62.6 ps at SS in the clock stage's estimate, well inside their view's 227 ps limit, but the group
  ``electrical`` was not run.
