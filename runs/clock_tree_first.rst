First clock trees
=================

``flow/cts.tcl`` builds the ``smp_clk`` network as the plan draws it. A BUFx16f at the west pin drives
the trunk (rule ``CLOCK_TRUNK``, double width and spacing) east to the column of 12 regional gates at the
west edge of the histogram band, where the ungated branch (enable flops, reset synchronizers and control,
218 flops) gets a root buffer of its own. Each gate drives a BUFx6f beside it, which drives the region's
taps over a net with the same rule. A region gets one tap for every 45 um of its height (five in the
full-height bands, three in a lane, the histogram band and the ungated branch), and the tree builder
grows one tree per tap. ``rd_clk`` and ``cfg_clk`` get plain trees from their pins. The SRAM clock pins are taken off before
the trees are built and hung on their region's tree afterwards. Clock cells are SLVT (``CTS_VT``), and
clock wires are estimated as M5 (``CTS_WIRE_LAYER``).

Balance is ours, not the builder's. The taps of one region first get BUFx4 stages in front until their
sinks' means meet the latest tap, and their sizes trim the rest. Each region then gets stages between
the trunk and its gate until its mean insertion, nominal at SS, is within a stage of 340 ps, and the
first stages are sized for the rest. Because the stages stand ahead of the gates, each gate sees its
clock later and its enable gains the same time.

How we got there
----------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion before balance (ps)
     - Worst region spread (ps)
     - Skew, all sinks (ps)
     - Largest insertion (ps)
     - Outcome
   * - trees from the gates or one tap a region, builder timing-driven
     - 187 to 392
     - 114 (READ)
     -
     -
     - skew on purpose inside regions
   * - one tap per region, no skew on purpose, SLVT clock cells
     - 177 to 349
     - 91 (READ)
     - 91.0
     - 390.7
     - far ends of full-height bands 60 ps after the middle
   * - a tap every 60 um, taps evened by size
     - 174 to 284
     - 62 (LANE7)
     - 77.4
     - 382.4
     - taps of one region up to 55 ps apart
   * - a tap every 45 um, taps evened by stages and size
     - 184 to 329
     - 47 (READ)
     - 46.7
     - 362.8
     - all trunk targets met

In the first trial the builder spent skew on data paths inside each regional tree and still counted the
tree as within its skew limit (``tools/logs/clock_tree_skew.log``). The tool layer now passes options
that stop this. In the second, the arrivals in the READ band rose from 305 ps at the middle to 365 ps at
both ends, which led to the taps. The first balance added as many stages as a one-stage trial suggested
(14 ps a stage) and over-shot by up to 67 ps, because later stages gave about 20 ps each. The balance
now measures each region's gain and adds 80% of the rest in a round.

SRAM clock pins
---------------

Each SRAM's two clock pins share a buffer inside its bank's region, fed from the tree net near the macro
whose arrival suits, and sized so that the pins come 5 ps before the mean of the bank's registers. The
first version fed the buffer from the nearest net that drives leaf buffers, where even the strongest
size was 15 to 46 ps late. Choosing among the nets within 60 um still left eleven macros 10 to 19 ps
after their bank, which took 798 padding cells. The buffer now moves up its tree while that helps, and
gets delay stages where it is early. The regions are balanced again after that,
because the moved buffers load the upper nets (the lane means had risen to 357 ps), and a last pass
sizes the buffers alone. The pins now come 0.0 to 14.6 ps before their bank's mean (median 6.9 ps).

Results
-------

From ``make trunk-report`` on ``6_cts.odb`` (SS, propagated clocks, estimated wires)::

   port registers: 433, nominal 327.3 / 340.6 / 349.9, early 296.0, late 367.4, window 320 to 360
   largest insertion at any sink: 362.8 (at most 380)
   skew over all 16838 sinks, macro clock pins included: 46.7 (at most 60)
   PASS every target

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Result
   * - region means, nominal SS
     - 340 ps
     - 330.3 (ungated) to 342.8 ps (CLASS)
   * - port registers
     - 320 to 360 ps
     - 327.3 to 349.9 ps (derated 296.0 early, 367.4 late)
   * - largest insertion
     - 380 ps at most
     - 362.8 ps (READ)
   * - skew of ``smp_clk``, macros included
     - 60 ps at most
     - 46.7 ps
   * - gate enable slack
     - positive
     - 126.5 ps (FRONT), 240 to 315 ps at the other gates
   * - gate clock arrival
     - about 120 ps in the plan
     - 86 to 166 ps
   * - ``rd_clk``, ``cfg_clk`` skew
     -
     - 31.5 ps, 13.5 ps

Timing after the tree, with the constraints read again behind it (port budgets from the mean arrival)
and both corners loaded:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS / TNS at SS (ps)
     - Hold worst (ps)
   * - tree built and balanced
     - -12.8 / -32.8
     -
   * - macro inputs, before padding (FF)
     -
     - -27.5
   * - after padding at the macro inputs
     - 
     - 5.0 at the macro inputs
   * - after setup and hold repair
     - +1.9 / 0.0
     - +3.9 overall, +9.7 at the macro inputs

Padding at the macro inputs took 296 cells: the kit's delay cells (HB1 to HB4) sized to each net's
deficit, with a BUFx4 behind the delay cell where a net feeds more than four macro pins. The first
version put one HB1 in front of a mask net with 19 macro pins (96 fF), which took 777 ps and broke setup
by 320 ps. General hold repair then added 5,578 buffers at the fast corner with a 5 ps margin: about
2,800 on scan hops (SI), 1,185 in front of the input port registers and about 800 at other D pins. An
input port has a minimum delay of 0 from the mean clock arrival, so at FF the derates on about 200 ps of
latency, the 8 ps hold uncertainty and the margin leave its register 20 to 60 ps short, which its
padding (up to six buffers) makes up. The region means at FF lie between 197.6 and 207.3 ps, so the
regions stay balanced at that corner too. The tree itself has 1,367 cells (1,188 from the
builder, 45 taps, 12 branch drivers, 87 balance stages, 33 macro buffers and stages, and the trunk and
ungated root). The stage adds 6,010 cells in all, to 85,873 cells and 66.6% utilization, and takes
about 100 s at 8 threads (tree builder 5 s, setup and hold repair 33 s, balance the rest).

Failing on purpose
------------------

The trunk report exits 1 when a target is missed and 2 when it cannot run. With the targets tightened
through its environment it fails as it should::

   $ TRUNK_MAX_SKEW=40 TRUNK_PORT_WINDOW="330 350" make trunk-report
   FAIL port registers at 327.3 to 349.9, outside 330 to 350
   FAIL skew 46.7 over 40
   make: *** [Makefile:83: trunk-report] Error 1

   $ TRUNK_DB=build/cts_work/missing.odb make trunk-report
   trunk report: no database build/cts_work/missing.odb
   make: *** [Makefile:83: trunk-report] Error 2

Run on the database of the third trial it reported ``FAIL largest insertion 382.4 over 380`` and
``FAIL skew 77.4 over 60``.

Not checked
-----------

All figures rest on estimated wires, with clock wires as M5, and on the SRAM's typical-only view, so they
are estimates. The trunk and branch nets carry the ``CLOCK_TRUNK`` rule, but no layer range: keeping them
on M6 and M7 is for the router. The first setup repair behind the tree can still miss by a fraction of a
picosecond from run to run (-0.3 ps once, with -2.0 ps of hold at two port registers of ``smp_phase``).
Scan hops cost about 2,800 hold buffers, because the chains are ordered before the tree exists. Six
macros come 10.2 to 14.6 ps before their bank, a little over the planned 10 ps. Nothing has been routed
or run through sign-off yet.
