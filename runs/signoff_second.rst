Second sign-off run (signoff_second)
====================================

``signoff run signoff/eacc.toml -j 8 --record`` on the layout of commit a8882c9 (clean route, port
register taps, ECO at SS, TT and FF), with the bench, coverage exclusion, feed points and scan port
budgets of commit 1f280b5. It ran for about 44 minutes and ended ``SIGNOFF FAIL eacc (not signed off):
25 passed; failed: ir, drc, clocks``. Its figures are in ``runs/signoff.csv``.

Passed
------

lock, design, bench (12 runs), coverage, mutants, gatesim (synthesized and final netlists, three random
starts and all ones), size, equiv, rtl, structure, crossings (8 of 8, both modes), placement, macros,
grid, routing (5 of 5), power, lvs, corners, parasitics, slack (36 of 36), electrical, sdc (22 of 22),
constrained, exceptions and goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of func and shift at SS, TT, FF
     - +9.0 ps
   * - hold slack, worst
     - +3.6 ps (an SRAM input at FF; the SRAM view is typical only, so an estimate)
   * - port registers on ``smp_clk`` against their mean
     - 18.9 ps at SS (at most 33.3 ps)
   * - clock latency, skew (sign-off's own figures)
     - 326.7 ps, 66.9 ps
   * - power at the workload
     - 266.6 mW, of which 222.0 mW in the 27 SRAMs
   * - placed cells, cell area, utilization
     - 89,869, 13,511 um\ :sup:`2`, 66.0%
   * - synthesized cells
     - 71,960
   * - wire length
     - 844,332 um

Failed (each listed in signoff/pending)
---------------------------------------

::

   fail slew/func/TT: 106.4 ps (at most 60), u_classifier.u_cross.step_copy[0]$_DFF_P_/CLK; 698 of 17486 pins over
   fail rule/M4.S.2: 410 of 'Min. horizontal spacing between M4 : 40nm' at (130.30, 145.12) in eacc ...
   fail drop/VDD: 8.754 % (at most 3), 55.2 mV at u_lane3.g_bank[0].u_bank.u_sram.u_macro (134.436, 205.824)
   fail drop/VSS: 5.3433 % (at most 3), 33.7 mV at u_lane2.g_bank[0].u_bank.u_sram.u_macro (110.724, 205.44)

Clock-pin slew. The flow builds each region's tree with a slew bound at SS and checks no TT slew; the
worst pins sit on leaves that the tree builder loaded to its cluster size. The next clock tree run needs
a tighter leaf load (smaller clusters or a stronger leaf cell) and a slew report at TT.

M4 spacing. The markers lie about 0.8 um west of lane column 3's SRAMs, in the channel where the hold
padding and the router's pin access meet. The router's own check, which reads the technology LEF, finds
nothing there, and the cause was not found in this run.

IR drop. The worst points are the SRAMs at the top of the east lane columns, the furthest from a feed
point. Sign-off adds the specification's 3 mW per SRAM to the SRAM view's own internal power, so each
SRAM draws about 8.2 mW here against the 3 mW that the specification assumes for the analysis; the plan's
grid and feed pitch were derived for 3 mW. With the drop at 2.9 times the limit, the grid and the feed
points need rework as well (feed points over each macro column's top and a denser M8/M9 there). No own
IR estimate at 3 mW per SRAM was made.

Not run: the DRC deck on the windows that this run did not draw (``--seed``), and a release run.
