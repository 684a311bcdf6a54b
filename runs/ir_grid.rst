IR drop and the power grid
==========================

The second sign-off run (record "Second sign-off run") failed static IR drop at SS with VDD at 8.75%
(55.2 mV) at the SRAM at the top of lane column 3 and VSS at 5.34% (33.7 mV) at the top of lane column 2.
Its feed points were single points on every other M9 strap, 28.8 um apart, but not the same for the two
rails: VDD stopped at x = 121.96 um on a 151.2 um wide die, and neither rail had a point above
y = 187.2 um on a 224.64 um tall one. The locked limits have since dropped ``macro_mw``, so each SRAM is
drawn at its own Liberty view's power.

Power window
------------

The workload run averages in its latency probes and the 3.5 us readout, where an SRAM draws 5.2 mW. We
read power over its 2,400 accumulation cycles instead (``from_ns = 3210``, ``to_ns = 4800``, with the
qualifier high from about 3,206 to 4,805 ns), in which every SRAM is clocked and the counters are
updated. There the analysis draws each SRAM at 8.21 to 8.23 mW (222.0 mW for the 27) and the whole block
at 295.8 mW. The smallest per-SRAM power in the list that the IR analysis used (``ir/VDD.tcl`` of
``build/so_ir_grid``) is 8.21 mW, at ``u_lane1.g_bank[0]``, so no SRAM is below the 3 mW that the
requirements assume.

Feed model
----------

The chip feeds the block from a flip-chip bump array over it, on the block's M9 straps (plan, section
Power). VDD and VSS bumps alternate in a checkerboard 28.8 um apart, centered on the outline (six columns
from x = 3.6 um, eight rows from y = 11.52 um), each with a 16 um pad that feeds its rail on the M9 straps
under it, at points 4 um apart. ``scripts/bump_sources.py`` writes the points into ``[power]`` of
``signoff/eacc.toml`` from the layout's M9 straps. On the old grid it failed, as it should, because four
VDD pads of the east column (x = 147.6 um) had no VDD strap under them::

   no M9 strap under the VDD pad at (147.6, 40.32)
   no M9 strap under the VDD pad at (147.6, 97.92)
   no M9 strap under the VDD pad at (147.6, 155.52)
   no M9 strap under the VDD pad at (147.6, 213.12)

The first run judged this feed model alone on the routed layout of the second sign-off run, with those
four pads left out (``--partial``). VDD fell to 5.32% and VSS to 4.86%, and the worst points moved from
the SRAMs to the clock taps in the gap of lane column 0::

   fail drop/VDD: 5.3214 % (at most 3), 33.5 mV at clkbuf_leaf_1_clock_tap_class_1_out (60.426, 103.95)
   fail drop/VSS: 4.8633 % (at most 3), 30.6 mV at clkbuf_leaf_4_clock_tap_ungated_1_out (59.67, 119.34)

Where the drop was made
-----------------------

The voltage files of that run (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``, binned by 7.2 by 14.4 um)
and the segment currents (``ir/*.current.csv``) showed two parts:

- A floor of 14 to 20 mV over most of the core, and 20 to 32 mV over the east lane columns. An SRAM column
  is 8.36 um wide and draws about 80 mA, but M7 stood at 10.8 um, so at most one M7 strap of each rail
  crossed it. The SRAM's current climbed the 0.288 um M6 straps sideways to that strap: in the worst SRAM
  (lane column 3, top) the M6-M7 arrays at x = 133.43 um carried 2.5, 1.8 and 1.5 mA, and over the block
  574 such connections carried VDD's 471 mA, up to 5.5 mA each. M8 and M9 at 14.4 um gave that strap two
  crossings per SRAM, and with no VDD strap under the east pads its current went 14.4 um west along M8
  to the strap under the pads at x = 118.8 um.
- A local 13 to 17 mV in the rows beside the macro edges in the gap of lane column 0, where clock buffers
  of four regions sit. The macro cuts M5 off on one side, so the 0.12 um M5 straps there carried up to
  0.75 mA over 5 um to the next M6 strap, about 11 mV in M5 alone, and the M2 to M5 stacks carried up to
  0.31 mA each.

Change
------

``flow/pdn.tcl`` now puts M5 at half the M6 pitch (2.7 um), M7 at the M6 pitch (5.4 um), and M8 and M9
at 7.2 um (``PDN_TOP_PITCH``), with the M8 and M9 pairs centered on the bump columns and rows so that every
pad lands on two or three straps of its own rail. Widths, the die outline, the floorplan and the via rules
(``-cut_pitch`` on M6-M7 and M8-M9) are unchanged. In the VDD analysis the M6-M7 via connections went from
574 to 1,107 (largest current 5.5 to 2.6 mA), the M7-M8 connections from 2,520 to 10,098, the M8-M9
connections from 4,480 to 16,165 (5.7 to 0.8 mA), and the M2 to M5 stacks from 8,416 to 16,048 (0.31 to
0.18 mA).

The straps cost tracks on M5 and M7 (each track within a strap's width and minimum spacing, over the die,
from the DEF), and the router's own resources show the same:

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks under straps, before
     - After
     - Global route resource, before
     - After
   * - M5
     - 12.5%
     - 17.4%
     - 931,974
     - 856,018 (-8.1%)
   * - M6
     - 13.5%
     - 13.6%
     - 786,792
     - 786,249
   * - M7
     - 11.5%
     - 22.4%
     - 718,008
     - 613,357 (-14.6%)

The doubled M2 to M5 stacks also take 3.5% of M3's resource (1,150,782 to 1,110,583). The worktree was
rebuilt from the grid stage (``make THREADS=4 eco gds``). Global routing ended one track over on one gcell
edge (two before, at most two allowed), at 30.2% usage on M5 and 34.2% on M7, and detailed routing ended
with 0 violations (``reports/7_route_drc.rpt`` empty). The ECO round kept positive slack at every corner::

   slow     setup wns    5.7 ps, tns     0.0 ps,   0 ends; hold wns   17.2 ps, tns     0.0 ps,   0 ends
   typical  setup wns   70.9 ps, tns     0.0 ps,   0 ends; hold wns   14.3 ps, tns     0.0 ps,   0 ends
   fast     setup wns  102.2 ps, tns     0.0 ps,   0 ends; hold wns   10.0 ps, tns     0.0 ps,   0 ends
   cells added 799, resized 217, fillers not counted
   router violations 0

Result
------

``signoff run signoff/eacc.toml --only ir --out build/so_ir_grid`` on the rebuilt layout::

   pass drop/VDD: 2.004 % (at most 3), 12.6 mV at clock_tap_lane0_2 (63.018, 119.61)
   pass drop/VSS: 2.4813 % (at most 3), 15.6 mV at clkbuf_1_2__f_clock_tap_lane0_1_out (60.804, 119.88)

.. list-table::
   :header-rows: 1

   * - Figure
     - Second sign-off run
     - Feed model alone (``build/so_ir_feed``)
     - New grid (``build/so_ir_grid``)
   * - feed points
     - 35 VDD, 42 VSS single points
     - 80 VDD, 96 VSS under 20 and 24 pads
     - 256 VDD, 256 VSS under 24 and 24 pads
   * - smallest SRAM power
     - 8.2 mW (5.2 mW view, whole run, and 3 mW added)
     - 8.21 mW (view, accumulation)
     - 8.21 mW (view, accumulation)
   * - block power
     - 266.6 mW
     - 295.7 mW
     - 295.8 mW
   * - VDD drop
     - 8.75%, 55.2 mV, SRAM top of lane column 3
     - 5.32%, 33.5 mV, clock taps in the gap of lane column 0
     - 2.00%, 12.6 mV, clock taps in the gap of lane column 0
   * - VSS drop
     - 5.34%, 33.7 mV, SRAM top of lane column 2
     - 4.86%, 30.6 mV, clock taps in the gap of lane column 0
     - 2.48%, 15.6 mV, clock taps in the gap of lane column 0
   * - worst SRAM, VDD / VSS
     - 55.2 / 33.7 mV
     - 32.2 / 18.5 mV
     - 7.1 / 7.6 mV

The worst points still lie at the clock buffers in the gap of lane column 0, 3.3 mV inside the VSS limit.
Elsewhere the drop is at most 11 mV (VSS, beside the histogram column), and 1 to 8 mV over most of the
core.

DRC and grid
------------

``signoff run signoff/eacc.toml --only drc --out build/so_drc_grid`` on the rebuilt GDS passed
``gds/wires`` and ``gds/cells``, and the deck, on 74 of the 368 windows as before, found no marker of
M8, M9, V8 or V9. The only judged rule that fails is the listed M4 spacing in the pin-side channel of lane
column 3, now 458 markers against 410::

   fail rule/M4.S.2: 458 of 'Min. horizontal spacing between M4 : 40nm' at (130.30, 146.27) in eacc ...
   note: 116445 markers lie in 13 rules that stock blocks break too, and are not judged

The stock markers rose from 59,758 with the via count, mostly V7.M8.AUX.2 (10,453 to 47,874) and
V4.M5.AUX.2, V6.M7.AUX.2 and V2.M3.AUX.2. ``--only grid --out build/so_grid_check`` passed (7 of 7).

Not checked: a whole sign-off run on the rebuilt layout (slack, clocks, LVS and the rest were judged only
by the flow's own ECO report), the deck's other 294 windows, current density (the kit states no limit),
and the drop in a window other than the accumulation.
