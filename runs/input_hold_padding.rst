Sample-input hold padding at the clock tree and routing stages (input_hold_padding)
===================================================================================

The clock tree and routing stages pad the sample inputs (``smp_data``, ``smp_phase``, ``smp_acc``, 337
ports) past their need, and the ECO gives the excess back (record "ECO input hold"). Release 1.3 first
took the cause to be the constraints being read before the parasitics: the reference register of the
port budgets, the ``smp_clk`` register nearest the mean arrival, is chosen when the SDC is read. The
routing, final and ECO stages now read the SDC again once their parasitics stand (commit c248a43). That
did not change the padding: the inputs still reached the ECO with 18 to 42 ps of hold at FF, against the
13 ps target. This record is of the trials that then found the cause. The first ran on the port-gate layout
of commit f760c53 and its working tree, before the stage gates; the fix that the flow now carries is in the
last section.

The inputs launch at the reference register and are captured at a port register. The two clocks share
only the trunk, so the 5% derate on the rest of both trees sets their hold; the path gets no
common-path credit. The timer has this right in every session tried: on the clock tree database the
two-corner session and a one-corner FF session give the same slack at FF (16.8 to 32.8 against 16.7 to
32.7 ps), the same latencies (189.7 ps at the reference register and 207.2 ps at the capture register of
``smp_data[200]``), and the reference register sits on the mean at both corners (+0.1 ps). So neither a
wrong latency per corner nor the time the SDC is read is the cause.

The excess comes from the hold repair itself. At the clock tree stage, with SS and FF in one session, it
put 867 buffers on the input paths and left 16.5 to 32.8 ps at FF. With the last added buffer taken off
each padded input again, 147 of the 322 still kept 5 ps at both corners. Margin sweeps show the repair
acting as if these paths were about 15 ps worse at SS and 5 ps at FF than the timer reports, more with
the reference pin than with the same arrival given as a plain number. At the routing stage every input
already met 5 ps at both corners on global routes after setup repair, and the hold repair still added 234
cells on them. Global routing also prices the double-width branch of FRONT, which carries the port
registers, at 71 fF against 52 fF routed, so that stage sees these paths 7 to 15 ps worse than the routed
wires give.

The fix tried: the clock tree stage pads the sample inputs itself with the kit's delay cells at the port
register, each sized to the larger deficit of the two corners, and leaves them out of its general hold
repair; the routing stage keeps their cells and nets as they stand through its repairs and leaves them out
of its hold repair.

.. list-table::
   :header-rows: 1

   * - Sample inputs (trial layouts)
     - Flow as released
     - Trial fix
   * - clock tree stage, hold at FF (placement estimate)
     - 16.5 to 32.8 ps
     - 5.2 to 31.7 ps
   * - cells on input paths, clock tree stage
     - 867 buffers
     - 317 delay cells
   * - cells on input paths, routing stage
     - 240
     - 0
   * - routed, hold at FF (one corner a session)
     - 22.5 to 43.3 ps, median 29.7 ps
     - 6.5 to 35.2 ps, median 15.0 ps
   * - routed, input setup at SS from
     - 3.7 ps
     - 18.8 ps
   * - ECO input trim
     - 337 ports, 931 nets routed again
     - 166 ports, 531 nets routed again

The trial was not adopted at first. It lost hold, not setup, on the inputs whose pins stand furthest from
their registers: the ECO report of the trial showed them at -0.3 ps of hold at SS and 23.7 ps of setup, and
the ECO ended at 5.6 ps of hold at SS on ``smp_data[0]``, under its own 10 ps margin.

Guard by distance
-----------------

The trial fix was then ported onto the flow with the stage gates and timed input by input, at the clock
tree stage's estimate and again routed and extracted. Inputs within 10 um of their register gained up to
5 ps at FF once routed, and those further away lost hold in proportion to the distance, up to 0.18 ps/um at
FF and 0.21 ps/um at SS (``smp_data[308]``, 70 um: 5.5 to -6.3 ps at FF, 12.5 to -1.9 ps at SS). Two
effects add. The long net from the pin to the input buffer is estimated with the average signal RC but
routed on the upper layers, and its delay fell by up to 8.7 ps at FF and 10.1 ps at SS at 70 to 80 um. The
port registers furthest from their pins also get their clock 4 to 6 ps later on routed wires than
estimated, against the reference register; in this floorplan that shift lines up with the distance, so the
guard covers it only as the floorplan stands.

The clock tree stage therefore raises each input's hold margin with its pin-to-register distance,
``HOLD_INPUT_GUARD`` = 0.22 ps/um at SS and 0.2 ps/um at FF, just over the worst loss measured. A delay cell
goes in only where SS setup keeps 10 ps (``HOLD_INPUT_SETUP_MARGIN``), counting its SS delay as 2.3 times its
FF delay, as measured on HB1, HB3 and HB4 (2.22 to 2.28); the trial's factor of 2 left ``smp_phase[2]`` at
5.1 ps of setup. Run on release 1.3's placement, one corner a session for the routed figures:

.. list-table::
   :header-rows: 1

   * - Sample inputs (337)
     - Flow of release 1.3 as first released
     - Padding at the port registers, guard by distance
   * - clock tree stage, hold at FF (min, max, median)
     - 10.3, 31.1, 19.9 ps
     - 5.6, 25.3, 13.6 ps
   * - clock tree stage, setup at SS from
     - 2.1 ps
     - 11.7 ps
   * - cells on input paths, clock tree stage; hold repair cells in all
     - 1,277; 3,258
     - 401 (391 delay cells); 1,292
   * - routed, hold at FF (min, max, median)
     - 14.7, 39.1, 22.4 ps
     - 5.5, 22.4, 13.5 ps
   * - routed, hold at SS from; setup at SS from
     - 40.0; -7.8 ps
     - 18.4; 18.1 ps
   * - cells on input paths after routing
     - 1,426 (149 added at routing)
     - 401 (none added)
   * - ECO input trim
     - 321 ports, 126 buffers removed, 976 resized, 1,355 nets routed again
     - 181 ports, none removed, 245 resized, 433 nets
   * - placed cells after the leakage stage
     - 88,764
     - 87,885
   * - design setup at SS after the leakage stage (flow timing)
     - 8.4 ps
     - 15.0 ps

The fix is in the flow since this record (``flow/cts.tcl``, section "Hold padding at the sample inputs", and
``flow/route.tcl``, section "Sample inputs").
The ECO still trims what is left above the 13 ps target. Global routing no longer repairs these inputs, and
its report shows them down to -0.8 ps of hold at FF, which the routed wires then give back. The guard rates
come from one placement and were not measured again on release 1.3's final floorplan; the release run's
figures are in the release 1.3 record.
