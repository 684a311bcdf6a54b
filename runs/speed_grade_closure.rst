Closing the 56 GS/s grade (speed_grade_closure)
===============================================

Release 1.3's layout misses the 56 GS/s grade by 83.7 ps at SS on endpoints spread over every unit (record
"Release 1.3's layout at the 56 GS/s grade"). Two builds decided the fixes of the plan's section Speed
grade. Both ran the whole flow from synthesis with eight threads, and each was timed by sign-off with
``signoff run signoff/eacc_56g.toml --only timing,power`` and by the trunk report at the grade.

Build 1 took the RTL of release 1.3 and the flow's constraints at 571.4 ps (commit 42c6bd8). Synthesis and
placement repair reached -35.3 ps after stitching, the clock tree stage +5.2 ps, the final database -0.6 ps
on one readout endpoint and the ECO +0.6 ps, all in the flow's own timing. Sign-off on the ECO's database
met every setup and hold check. The worst internal path kept +11.8 ps (an interpolator product), so no
class needed a new pipeline stage, and the latencies stay 3 and 6 cycles.

The leakage stage then stalled on that database. The decision outputs sit under its 15 ps setup margin at
this grade, and the register nearest the mean clock arrival, which their budget refers to, moved by 0.3 ps
as swapped flops loaded their clock leaves less. The stage found no cell of a batch on those paths and
took the whole batch back, 3,542 times over for ``dec_valid[6]``; with that loop stopped, the check after
the SDC was read again took back all 56,765 swaps for the same reason. The stage now lets a port path lose
up to 0.5 ps with no swapped cell on or near it (``VT_SWAP_PORT_DRIFT``). It then kept 56,152 swaps and
took standard-cell leakage at SS down by 37.1%.

Build 2 added the stage gates only in the banks that idle (commit 1eb5595) and the ECO's input hold target
of 10 ps (commit 8f046af). Placement after stitching reached +11.0 ps. The clock tree stage ended at
-3.2 ps and the final database at -59.9 ps on five readout endpoints (``delay_sram`` to ``group_data``, a
36 fF wire into a NAND2x1), which the ECO mended to +1.5 ps in its own timing.

.. list-table:: The two builds at the 56 GS/s grade
   :header-rows: 1

   * - Figure
     - Build 1 (flow at the grade)
     - Build 2 (as released)
   * - synthesis, cells and area
     - 66,373, 17,676 um\ :sup:`2`
     - 69,261, 17,893 um\ :sup:`2`
   * - setup after stitching (flow)
     - -35.3 ps
     - +11.0 ps
   * - setup, sign-off, ``func`` SS, worst and worst internal
     - +1.6 ps (``smp_data[118]``), +11.8 ps
     - +1.8 ps (``smp_data[277]``), +13.4 ps
   * - hold, sign-off, FF
     - +5.0 ps (``smp_data[309]``)
     - +2.2 ps (``smp_data[207]``)
   * - leakage stage, standard-cell leakage at SS
     - -37.1%
     - -40.3%
   * - ``smp_clk`` skew, largest insertion (trunk report)
     - 45.9 ps, 365.7 ps
     - 42.7 ps, 370.1 ps
   * - FRONT gate enable, least stage gate enable, SS
     - +38.0 ps, +27.7 ps
     - +52.7 ps, +15.6 ps (crossing bank's B3)
   * - inputs and outputs against the neighbors' 340 ps
     - +17.3 ps, +31.0 ps
     - +20.1 ps, +27.0 ps
   * - power at the workload, 571.4 ps
     - 229.42 mW, before the leakage stage
     - 226.30 mW (standard cells 71.82 mW, their leakage 1.09 mW)

Build 1's figures of setup, hold and power are those of the ECO's database; its trunk figures come from
the database after the leakage stage.

The sample inputs set both the worst setup and the worst hold. At sign-off an input's setup at SS and hold
at FF add up to 16.1 to 26 ps in build 1 and 10.5 to 24 ps in build 2, so padding can only move slack
from one to the other. The ECO's lower target did not reach the inputs with the least setup, which held
8 to 11 ps at FF in build 2, and the inputs with the least hold at sign-off (2.2 to 3.3 ps at FF) kept
20 ps and more of setup. The flow saw those 8 ps or so better than sign-off. Sign-off picks the register
nearest the mean clock arrival at each corner on its own: in build 2 a classifier register at SS and TT
and a stage register of a lane-2 bank at FF. The flow's session, with SS, TT and FF loaded, picks one register
for all three, the one whose worst distance from the three means is least, so its input paths at FF are
timed against another register, whose clock path shares a different part of the tree with the port
registers and carries a different derate. That is the likely cause of the 8 ps, but we have not traced
the flow's register. We did not change this in this release, and the input margins stand as a weak point.

What was not tried: a reference register per corner in the flow, and a third build. Both builds met every
target of the grade, and the release runs build 2's commit.
