Input hold at the sample ports sized in the ECO
================================================

In release 1.0 the worst setup paths of the block are the sample inputs. Sign-off puts ``smp_data[315]``
and ``smp_data[318]`` at +1.8 ps at SS, and the ten worst inputs at +1.8 to +2.3 ps. The same ten inputs
have +34.4 to +46.7 ps of hold at FF, where the ECO leaves 10 ps everywhere else. Every one of the 337
inputs of ``smp_data``, ``smp_phase`` and ``smp_acc`` carries two to five plain hold buffers (BUFx2 and
BUFx4, about 9.5 and 13.5 ps each at FF and twice that at SS), and their hold at FF ranges from 24.7 to
46.7 ps in sign-off. We traced where those buffers came from and gave back what the inputs do not need.

Cause
-----

Of the 1,221 hold buffers on these paths, 983 were placed by the clock tree stage and 238 by the hold
repair at global route, counted by instance name in ``6_cts.v``, ``8_final.v`` and ``9_eco.v``. The ECO
added none. Both stages repair hold with SS and FF loaded in one session (``flow/corners.tcl``).

To see what the repair does there, we took ``6_cts.odb`` on placement estimates, removed the hold buffers
of eight inputs and ran ``repair_timing -hold -hold_margin 5`` again, once with both corners loaded as
in the clock tree stage and once with FF alone:

.. list-table::
   :header-rows: 1

   * - Session
     - ``smp_data[315]`` at FF, timer
     - Same endpoint, repair's first row
     - Hold at FF of the eight inputs after repair
   * - SS and FF
     - -23.4 ps
     - -41.7 ps
     - +17.8 to +27.0 ps
   * - FF alone
     - -23.2 ps
     - -23.2 ps
     - +10.3 to +18.7 ps

With both corners loaded the repair takes the input paths about 18 ps worse at FF than the timer
reports in the same session, so it pads each input by that much beyond its need. The rest comes from
whole buffers. ``smp_data[88]`` at +5.9 ps, already over the margin, still got a BUFx2 and ended at
+15.6 ps. At the end of the clock tree stage the inputs had +17.2 to +34.5 ps at FF against the stage's
5 ps margin. Routing and the second repair at global route, again with both corners, took them to +25 to
+47 ps. The ECO times its three corners on extracted wires, where the inputs read between 4.2 ps under
and 0.3 ps over sign-off at FF, so it saw no reason to touch them, and no stage takes a buffer back.

Change
------

``flow/eco.tcl`` gets a step after its own setup and hold repair. Every input of ``ECO_INPUT_PORTS``
whose hold at FF is more than ``ECO_INPUT_HOLD_MARGIN`` (3 ps) over ``ECO_INPUT_HOLD_TARGET`` (13 ps)
gives back delay cells. It first removes whole buffers (``remove_buffers`` on the named instance), the
largest at FF whose delay still leaves the target at every corner, and then tries the sizes of
``ECO_INPUT_CELLS`` in LVT and SLVT, no wider than each cell, keeping one where setup at SS gains. The
buffer at the pin stays, dont_touch cells are skipped, and a removal that misses the target once timed is
put back with ``insert_buffer``. SS is held to the target too, because with fewer cells its larger clock
derate makes it about as tight as FF. The target is 3 ps over the ECO's hold margin, because the changed
nets are timed on estimates until the round routes them, and their routes took up to 2.6 ps of hold at
SS. The wires of the changed nets are removed, and the round's incremental global route and detailed
route wire them again with the rest. The new settings are part of the ECO stage's stamp.

Results
-------

``make eco`` on a copy of the release 1.0 build reran only the ECO from ``8_final.odb``, then
``make gds`` and ``signoff run signoff/eacc.toml --only slack,electrical,routing``. The release figures
are from ``--only slack`` on the release database in the same copy, which gave the release's +1.8 ps and
+9.6 ps again. All slacks below are sign-off's, in func mode.

The ten worst inputs of release 1.0:

.. list-table::
   :header-rows: 1

   * - Port
     - Setup SS, 1.0
     - Setup SS, now
     - Hold FF, 1.0
     - Hold FF, now
     - Hold SS, now
   * - ``smp_data[318]``
     - +1.8
     - +49.5
     - +34.5
     - +16.0
     - +27.2
   * - ``smp_data[315]``
     - +1.8
     - +49.8
     - +34.8
     - +15.9
     - +27.0
   * - ``smp_data[288]``
     - +1.9
     - +49.7
     - +34.8
     - +16.0
     - +27.2
   * - ``smp_data[280]``
     - +2.0
     - +49.7
     - +34.6
     - +15.9
     - +27.1
   * - ``smp_data[319]``
     - +2.0
     - +50.0
     - +34.5
     - +15.7
     - +26.7
   * - ``smp_data[309]``
     - +2.0
     - +49.8
     - +34.5
     - +15.7
     - +26.9
   * - ``smp_data[291]``
     - +2.1
     - +49.8
     - +34.5
     - +15.7
     - +27.0
   * - ``smp_data[316]``
     - +2.1
     - +49.9
     - +34.6
     - +15.8
     - +26.8
   * - ``smp_data[118]``
     - +2.2
     - +63.6
     - +46.7
     - +18.3
     - +16.2
   * - ``smp_data[290]``
     - +2.3
     - +50.2
     - +34.4
     - +15.5
     - +26.6

Over all 337 inputs (ps):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Now
     - Worst input now
   * - setup at SS
     - +1.8
     - +41.3
     - ``smp_data[307]``
   * - hold at FF
     - +24.7
     - +11.9
     - ``smp_data[12]``
   * - hold at TT
     - +26.0
     - +14.0
     - ``smp_data[77]``
   * - hold at SS
     - +30.2
     - +14.6
     - ``smp_data[97]``

The block as a whole:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Now
   * - setup, worst (func, SS)
     - +1.8 ps (``smp_data[315]``)
     - +14.1 ps (``u_lane3.u_interp.product_1_high[12]``)
   * - hold, worst (FF)
     - +9.6 ps (register to register)
     - +9.6 ps (the same path)
   * - hold, worst at SS and TT
     - +25.0 ps, +15.0 ps
     - +14.6 ps, +14.0 ps (sample inputs)
   * - cells, standard-cell area
     - 85,639, 13,193.6 um2
     - 85,301, 13,158.5 um2
   * - SLVT share (``make slvt``)
     - 7.77%
     - 8.43%
   * - ECO run (``make eco``, 8 threads)
     - about 1.5 minutes
     - 2.2 to 2.8 minutes
   * - router violations after the ECO
     - 0
     - 0

The ECO's own report (``9_eco.rpt``) gives the step in its timing. The inputs came in at +27.2 to
+51.0 ps of hold at FF and +4.9 ps of setup at SS after the round's repairs, left the step at +13.0 to
+22.6 ps and +43.5 ps on estimates, and read +11.6 to +22.3 ps, +10.4 ps at SS, and +43.6 ps once
routed. All 337 inputs were trimmed, with 338 buffers removed and 564 cells resized (most of them from
LVT to SLVT or from BUFx4 to BUFx2). Five removals were put back, and 1,048 nets were routed again. The
ECO's worst hold at FF after the round is +9.9 ps on the ``cfg_wdata`` inputs, as in 1.0 (+10.0 ps).

``make eqcheck-final`` proved the new ``9_eco.v`` equivalent to the RTL in 37 seconds. The trunk report
of the new database (``make trunk-report`` into the build's reports) gives the inputs +43.5 ps of setup
and +9.4 ps of hold at SS (``smp_phase[4]``) and +15.0 ps of hold at FF against the port registers'
mean. Its sessions pick their own reference register, and sign-off gives the same input +15.4 ps at SS.

Not run or not checked
----------------------

- The rest of sign-off (clocks, parasitics, DRC, LVS, IR and the others) was not run on the new
  database. The ECO changes no clock cell that the release did not change.
- The cause in the clock tree and routing stages is not repaired there. A hold repair of the inputs in a
  session with FF alone, or against a target of their own, would need the flow to run again from the
  clock tree. Until then this step takes back what those stages add.
- The ECO run times are from a machine shared with other runs, so they compare only roughly. The release
  time is read from the file times of its build. A second ``make eco`` of the same code wrote the same
  DEF, netlist and GDS, byte for byte.
- The committed trunk report and the figures of the plan that rest on it (input setup of 4.8 ps at SS)
  still describe release 1.0.
