Release 1.1's outline held for release 1.3 (outline_held)
=========================================================

A base-layer respin keeps its block's outline, so that the chip's bumps and the block's pins stay where
they are. Release 1.3 first sized its core by utilization like the releases before it, and with the stage
gates' 7,600 fewer cells the die shrank from 151.2 by 224.64 um to 149.04 by 220.32 um. This record is of
the three attempts that brought the die back to release 1.1's. The trials ran in a build folder of their
own from the working tree between the commits named; their figures are the flow's, and the release run's
are in the release 1.3 record.

First attempt
-------------

Commit 088eb30 held release 1.1's core of 146.88 by 220.32 um (``CORE_OUTLINE``, 59.5% utilization). The
trunk report of its ECO database read 71.5 ps of ``smp_clk`` skew against the limit of 60 ps, from an
interpolator flop of LANE5 at 301.1 ps to one of LANE0 at 372.5 ps, and the leakage stage had not finished
after 25 minutes. The change was reverted (commit befcf9d).

Taps out of balance
-------------------

The sink arrivals of that layout, grouped by the tap above them, showed where the skew came from. Every
tap's own registers sat within a few ps of each other, but the taps of one region did not agree::

   tap (registers driven without a gate between)   mean    min     max    (ps, SS, nominal, routed)
   clock_tap_lane5_0                               353.3   350.0   357.1
   clock_tap_lane5_1                               309.9   306.7   315.7
   clock_tap_lane5_2                               301.5   298.7   306.4
   clock_tap_lane0_0                               303.3   299.8   310.6
   clock_tap_lane0_1                               346.6   340.1   361.6

The clock tree stage evens the taps of a region before the SRAM hooks and the stage gates hang on their
trees, and nothing evened them afterwards. The stage gates load the nets they hang on, and the taps
trimmed to the weakest sizes moved furthest: ``clock_tap_lane0_1``, a BUFx4, took 78 ps from input to
output. Release 1.3's first layout had the same fault in a milder form (``clock_tap_lane3_1``, a BUFx4,
357.2 ps against 323.0 ps for ``clock_tap_lane3_0``, routed, before the ECO).

Second attempt
--------------

The stage now aims each region tap at the 340 ps target once every load stands, on the registers that it
drives without a gate between: delay stages in front where it is a stage or more away, then the size that
lands it nearest. The stage gates hang on nets of the taps' trees chosen by arrival, so they must follow a
moved tap. Aiming the taps alone, without hanging the stage gates again, took the stage registers of one
LANE5 bank to 408 ps, because their gate hung on another tap's tree than the bank's own registers.
Hanging them again after the aim moved the taps back to within -34.2 to +18.7 ps of the target, since the
gates' choices change the taps' loads as much as the aim had. Aim, hang and aim again gave::

   region taps: 43, plain registers' mean from the target -33.9 to +15.8 ps before, -13.8 to +8.6 legalized
   region taps: 43, plain registers' mean from the target -34.2 to +18.7 ps before, -17.9 to +9.1 legalized

and the ECO database 57.1 ps of skew, from an SRAM pin at 311.1 ps to a stage register at 368.2 ps.

Third attempt
-------------

A second round of hanging and sizing settled the taps, and the hooks are now retuned last with delay
buffers in front where a hook came out early (an SRAM of LANE1 had its pins 27 ps before its bank). The
first try of that stopped in the stage: a hook's delay buffer took the name that the same hook's first
delay had taken earlier in the stage, and the buffers now take serial names. A tap delay that the aim
removes also hands on every load of its output, since a hook may have moved up onto that net::

   region taps: 43, plain registers' mean from the target -11.2 to +8.5 ps before, -10.6 to +8.6 legalized

.. list-table::
   :header-rows: 1

   * - ``smp_clk`` at SS (trunk report of the leakage stage's database unless noted)
     - Release 1.3, first layout (die 149.04 x 220.32 um)
     - First attempt, core held
     - Third attempt, core held
   * - skew, SRAM pins and stage registers included
     - 52.6 ps
     - 71.5 ps (ECO database)
     - 42.5 ps
   * - largest insertion
     - 367.5 ps
     - 372.5 ps (ECO database)
     - 362.5 ps
   * - port registers
     - 337.4 to 346.2 ps
     -
     - 329.5 to 349.2 ps
   * - SRAM clock pins
     - 315.5 to 341.6 ps
     -
     - 320.0 to 347.4 ps

The third attempt also carried the new padding of the sample inputs (record "Sample-input hold padding")
and the ECO's gate spacing step (release 1.3 record).

Leakage stage
-------------

On the held core the leakage stage first ran with a tolerance of 0.2 ps for ends on their margin or under
it, in place of 0.01 ps. It still took batch after batch back whole, each time for one output port::

   batch back whole: max end dec_data[24] short by 0.014 ps
   pass 1 batch 106: 1 cells tried, 0 kept after 1 rounds, 369 s

The port budgets refer to one register's clock pin (``-reference_pin``). A flop swapped below the same
leaf buffer's parent loads that part of the tree a little differently and moves every output path at once,
with no cell of the batch on or near the path, so no swap could be blamed. Once the drift of many batches
had taken an end past its tolerance, every later batch went back whole as well. The stage now leaves the
flops below the reference registers' leaf parents as they are (239 flops), and judges an end that is
already short only on what one batch takes from it (0.005 ps). It then finished in 27 batches and 194 s on
8 threads, with the standard-cell leakage at SS down 46.3% (1,393.7 to 749.0 uW) and SLVT at 5.23%.

The die is again 151.2 by 224.64 um (33,966 um2, within the 34,000 um2 goal), and the IR feed points that
``scripts/bump_sources.py`` writes from the held layout equal release 1.1's.
