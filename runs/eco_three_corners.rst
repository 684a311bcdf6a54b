ECO at three corners
====================

The ECO stage takes the final routed database, repairs the last setup and hold misses and routes the
touched nets again. Sign-off times the layout at SS, TT and FF, each corner in a session of its own. The
ECO so far timed only the slow and fast corners of ``flow/corners.tcl``, with no hold margin.

Cause
-----

Sign-off on the previous layout missed at three corners (func mode; shift shows the same hold figures):

.. list-table::
   :header-rows: 1

   * - Check
     - Worst
     - Endpoints
     - Example
   * - setup, SS
     - -11.5 ps
     - 55
     - ``smp_data[14]`` into ``u_front.u_slicer.sample_port[14]``
   * - hold, SS
     - -4.7 ps
     - 5
     - scan hop into ``u_lane0.u_interp.weights_2[9]/SI``
   * - hold, TT
     - -10.7 ps
     - 59
     - ``word_3[0]`` into the SRAM's ``waddr_in[0]``
   * - hold, FF
     - -19.2 ps
     - 302
     - scan hop into ``u_control.u_link.clear_value[27]/SI``

The SRAM has only a typical view, with 50 ps of hold, so its input paths are tightest at TT, a corner
the flow never timed. The other misses are not a matter of corners. We timed the same ECO database in
the flow at all three corners, and every one of these paths met there, with 1.0 ps (setup, SS), 25.3 ps
(SS), 7.1 ps (TT) and 37.0 ps (FF) in hand. The gap sits in the clock network. Sign-off's extraction
leaves 365 clock nets (the taps and branches, routed with a wider rule) with partial parasitics, and
its SPEF of ``clock_tap_lane0_2`` lacks the driver pin. The leaf behind that tap takes 12 ps at FF in
sign-off and 56 ps in the flow, whose extraction annotates every pin of the same net, also from the
written DEF. A hold margin covers the TT gap of the SRAM inputs at best, not the 30 to 56 ps of the
scan hops.

Change
------

``flow/eco.tcl`` defines its own three corners (slow, typical and fast, the TT views from the kit) and
leaves ``flow/corners.tcl`` and the earlier stages as they are. One extraction with the kit's RC rules
is written as a SPEF and read for each corner. Setup is repaired to ``ECO_SETUP_MARGIN`` (5 ps) without
the last-gasp moves, so the clock tree stays, and hold to ``ECO_HOLD_MARGIN`` (10 ps) at all three
corners. Cells whose master is unchanged are locked around legalization, touched nets are routed again
incrementally and in detail, and the rows are filled. The stage fails on any unrouted net and reports
each corner before and after.

Results
-------

The ECO ran on a copy of the new final database (port registers on their own taps), at 4 threads.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS before
     - Setup WNS after
     - Hold WNS before
     - Hold WNS after
   * - slow (SS)
     - +6.4 ps
     - +6.1 ps
     - +17.7 ps
     - +20.3 ps
   * - typical (TT)
     - +71.1 ps
     - +70.9 ps
     - +11.6 ps
     - +13.5 ps
   * - fast (FF)
     - +101.4 ps
     - +101.3 ps
     - +5.3 ps
     - +9.8 ps

No endpoint misses at any corner before or after. Hold repair found 185 endpoints under the margin and
added 618 hold buffers and resized 268 cells (265 of them still resized at the end). No clock cell changed.
The detailed router ended with 0 violations::

   final |  268 |  618 |  0 |  +0.2% |  10.001 |  0.000 | u_lane2.g_bank\[0\].u_bank.count_3\[27\]$_DFFE_PP_/SI

On the previous final database the same script added 798 hold buffers and left the input port paths at
-8.0 ps at FF, which hold repair could not pad further without breaking setup at SS. With the port
registers on their own taps those paths no longer limit.

Sign-off's slack check (``--only slack``) on the ECO database passed all 36 items, func and shift:

.. list-table::
   :header-rows: 1

   * - Corner (func)
     - Setup WNS
     - Hold WNS
   * - SS
     - +9.0 ps
     - +20.7 ps
   * - TT
     - +67.6 ps
     - +12.7 ps
   * - FF
     - +93.5 ps
     - +3.6 ps

The worst hold is an SRAM input at FF (``count_3[2]`` into the bank 0 SRAM of lane 4). On this layout
sign-off sees the tap wires. The leaf behind ``clock_tap_lane4_0`` takes 52 ps at FF there, where the
leaves of the previous layout took 12 to 15 ps. The worst slacks of the flow and sign-off now differ by
1 to 6 ps at each corner, instead of tens.

Not run or not checked
----------------------

The ECO runs one round. Only sign-off's slack check was run on the ECO database. Its parasitics and
clock checks, equivalence of the ECO netlist, the GDS and the hand-off views were not run, and the slack
check was not run on the new database before the ECO. Setup repair changed nothing on the new database,
because no endpoint was under its margin. Sign-off's worst hold at FF (+3.6 ps) lies about 6 ps under
the flow's (+9.8 ps), so the 10 ps hold margin is what keeps it positive.
