Sample-input hold padding at the clock tree and routing stages (input_hold_padding)
==================================================================================

The clock tree and routing stages pad the sample inputs (``smp_data``, ``smp_phase``, ``smp_acc``, 337
ports) past their need, and the ECO gives the excess back (record "ECO input hold"). Release 1.3 first
took the cause to be the constraints being read before the parasitics: the reference register of the
port budgets, the ``smp_clk`` register nearest the mean arrival, is chosen when the SDC is read. The
routing, final and ECO stages now read the SDC again once their parasitics stand (commit c248a43). That
did not change the padding: the inputs still reached the ECO with 18 to 42 ps of hold at FF, against the
13 ps target. This record is of the trials that then found the cause. They ran on the port-gate layout of
commit f760c53 and its working tree, before the stage gates, so the release does not carry their fix.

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

The fix is not in release 1.3. ``smp_data[0]`` to ``smp_data[8]`` have their pins up to 72 um below
their registers, and their long port nets come out faster routed than estimated, so they lose up to
5.6 ps at SS after routing. The ECO repairs them, but ended at 5.6 ps at SS on ``smp_data[0]``, under its
own 10 ps margin. A higher margin for these inputs at the clock tree stage would trade this against
padding and was not tried. The sign-off command was not run on the trial, and shift mode was not timed
there. The weakness stays listed in the README with this cause.
