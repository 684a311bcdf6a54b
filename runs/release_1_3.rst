Release 1.3 sign-off run (release_1_3)
======================================

Release 1.3 respins the base layers of release 1.1 to cut power, with the function of release 1.2 in the
RTL (``CONTROL.ACC_FORCE``, revision 2). It keeps release 1.1's floorplan plan, pins by edge and clock
structure, and changes three things ("Mauchline-EACC plan", section Power): each SRAM's ``rclk`` and
``wclk`` sit behind a port gate that passes an edge only in a cycle in which the port reads or writes,
each bank's B2 to B4 registers take a clock gated by their load condition, and a stage after the ECO
steps cells off the clock network from SLVT to LVT to RVT where slack allows. The trial runs that decided
these are in the record "Power recovery of release 1.3".

The run
-------

``make signoff SIGNOFF_RECORD=1`` ran in a clean clone of commit fe33857 with an empty ``build/`` and an
empty ``HOME``. It rebuilt the block from the RTL through the ECO round, the leakage recovery, the GDS and
the hand-off views in 15.5 minutes (the same databases as the incremental build of that commit, ``10_vt.def``
compared), ran ``signoff run signoff/eacc.toml -j 8 --out build/signoff/eacc --record`` in 49 minutes
beside the whole-die DRC, and then the own checks. The command ended::

   SIGNOFF FAIL eacc (not signed off): 26 passed; failed: ir; open: drc; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Three things failed, and the rest passed:

- ``ir``: two feed points of the IR analysis lay on no wire::

     drop/VDD error power.sources: ['M9', 26.5, 219.12] lies on no wire of VDD
     drop/VSS error power.sources: ['M9', 2.3, 219.12] lies on no wire of VSS

  The feed points in ``signoff/eacc.toml`` were written for release 1.1's die of 151.2 by 224.64 um.
  With the stage gates the synthesized cells shrank by 7,600, and the floorplan, which sizes the core to
  62% utilization, made the die 149.04 by 220.32 um, so the top row of bump sites fell off the straps.
- The whole-die DRC found 11 GATE.S.1 markers at one place, (41.56, 161.17) to (41.65, 161.48) um: a
  one-site filler between two RVT inverters in a flipped row. The kit's RVT INVx1 draws its gates from
  0.5 nm lower than the filler, and in that sliver the gate pitch rule sees an 88 nm gap.
- The check of the views failed on functional setup at TT, 2.9 ps above sign-off's, against its 2 ps
  tolerance (below, under "Checks").

Fixes and the second run
------------------------

Two fixes followed. The first held release 1.1's core (commit 088eb30), so that the die and the feed
points would stay as they were. A second release run of that commit was stopped: on the new placement the
trunk report read 71.5 ps of ``smp_clk`` skew (limit 60) on the ECO's database, from an interpolator flop
of LANE5 at 301.1 ps to one of LANE0 at 372.5 ps, and the leakage stage had not finished after 25 minutes,
because nearly every batch of swaps moved a path that was already under the stage's margin by a few
hundredths of a picosecond and was taken back whole. That fix was reverted (commit befcf9d), and the feed
points were written again for the smaller die by ``scripts/bump_sources.py`` (commit 405c3cc). The second
fix makes every filler that abuts an RVT cell the RVT filler of its size (53,047 of them, commit f0d445a).
It did not clear the GATE.S.1 spot: the RVT one-site filler draws its gate from 161.185 um like the LVT
one, and the RVT INVx1 beside it from 161.1845 um, so the second run's whole-die DRC found the same 11
markers. The spot lies outside the 74 windows of sign-off's ``drc`` and stands in ``signoff/pending``
(``drc_full``); moving one of the two inverters or the filler by a site in an ECO would clear it, which
was not done.

Then ``make signoff SIGNOFF_RECORD=1`` ran again in the same clone, checked out at commit 7282cf3 (the
fixes, with the views check counted as a listed miss). Its build redid only what the fixes changed, the
leakage stage, the GDS and the views (the core is the first run's again, so every earlier stage's stamp
held), and the command, with ``--record``, took 47 minutes::

   SIGNOFF OPEN eacc (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

``ir`` now passes, VDD 1.40% (8.8 mV, at an SRAM of LANE5) and VSS 1.01% (6.3 mV), and the only open item
is ``drc``, with its ``tool:`` row: 464 M4.S.2 markers inside the SRAM abstracts on the 74 windows that the
command draws. Timing, power and every other figure equal the first run's, since the fixes changed only
fillers and feed points. The own checks of the second run passed as in the first:
routed layout, floorplan, gates, trunk report (the same figures, skew 52.6 ps), SLVT share, four-state run,
scan shift, equivalence (EQUIVALENT), gate activity, bank unit test, mutant proofs and spare report. The
views check failed again with the same 2.9 ps at TT, a listed miss now, and the whole-die DRC found the
same 11 GATE.S.1 markers, which the clone's pending list did not yet name. The cases of every own check
passed. The run ended ``signoff: 15 passed, 1 failed`` (the whole-die DRC), with the views as its one
listed miss.

The third run
-------------

The open items of the second run were then worked off in the flow (commits 4b17f85 to 3481ef5):

- The die holds release 1.1's outline again (record "Release 1.1's outline held"). The clock tree stage
  aims every region tap at 340 ps once the hooks and stage gates hang on the trees, which took the skew on
  the held core from 71.5 to 42.5 ps, and the leakage stage no longer stalls. The IR feed points written
  from the held layout equal release 1.1's.
- The ECO round moves a cell one site where a one-site filler stands between two cells whose gates reach
  past an open row edge, and ``make check-gate-spacing`` finds such places in the released layout. The
  GATE.S.1 spot had been in the routing stage's placement already, not made by the leakage stage; the
  RVT filler swap could not clear it, since the kit draws the gates of a cell alike in every flavour.
- The clock tree stage pads the sample inputs at their port registers, with a hold margin that grows with
  the distance from pin to register, instead of leaving it to the hold repair (record "Sample-input hold
  padding").
- The views' SDC is written one corner a session.

``make signoff SIGNOFF_RECORD=1`` ran in a clean clone of commit 3481ef5 with an empty ``build/`` and an
empty ``HOME``. The build took 18.6 minutes (the clock tree stage now sizes the taps three times), the
command 49.8 minutes beside the whole-die DRC (the run took 94.6 minutes in all, with the own checks and
their cases), and the command ended::

   SIGNOFF OPEN eacc (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The only open sign-off item is ``drc`` with its ``tool:`` row, 392 M4.S.2 markers inside the SRAM abstracts
on the 74 windows drawn. The whole-die DRC judged no marker on any of its 368 windows, with only the SRAM abstracts'
own 7,803 gaps set apart. The views check failed on functional setup at TT (below, under "Checks"), a
listed miss (fixed since, below under "Checks"). Every other own check passed, and so did the cases of every
own check. The run ended::

   listed misses: 1 (see signoff/pending)
   signoff: 17 passed, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.2
     - Release 1.3, second run (7282cf3)
     - Release 1.3, third run (3481ef5)
   * - power at the workload, SS
     - 292.23 mW
     - 192.75 mW
     - 191.64 mW
   * - SRAM clock pins and accesses
     - 218.51 mW
     - 129.09 mW
     - 129.09 mW
   * - SRAM leakage
     - 3.48 mW
     - 3.48 mW
     - 3.48 mW
   * - clock tree and gates
     - 15.86 mW
     - 14.73 mW
     - 14.61 mW
   * - registers
     - 35.13 mW
     - 30.23 mW
     - 30.01 mW
   * - combinational
     - 17.64 mW
     - 14.41 mW
     - 13.68 mW
   * - standard-cell leakage
     - 1.62 mW
     - 0.80 mW
     - 0.77 mW (52% below)
   * - standard cells in all
     - 70.25 mW
     - 60.18 mW (14.3% below)
     - 59.07 mW (15.9% below)
   * - static IR drop, SS
     - VDD 1.14%, VSS 1.26%
     - VDD 1.40%, VSS 1.01%
     - VDD 1.12%, VSS 1.16%
   * - setup, worst of both modes and three corners
     - +15.0 ps
     - +12.1 ps (``func`` SS, ``smp_data`` input)
     - +11.6 ps (``func`` SS, interpolator of LANE5)
   * - hold at SS / FF
     - +11.3 / +9.7 ps
     - +23.6 / +9.7 ps
     - +24.9 / +9.5 ps
   * - port registers against their mean, worst corner
     - 16.9 ps
     - 15.0 ps (SS)
     - 17.7 ps (FF)
   * - clock-pin slew at TT
     - 26.2 ps
     - 39.0 ps
     - 38.4 ps
   * - insertion at the port registers, SS (trunk report)
     - 328.1 to 343.2 ps
     - 337.4 to 346.2 ps, mean 341.2 ps
     - 329.5 to 349.2 ps, mean 337.3 ps
   * - largest insertion, SRAM pins and stage registers included
     - 354.7 ps
     - 367.5 ps (a spare flop of LANE3)
     - 362.5 ps (a stage register of LANE2)
   * - ``smp_clk`` skew
     - 31.5 ps
     - 52.6 ps
     - 42.5 ps
   * - SRAM clock pins, SS (trunk report)
     - bank mean less 0 to 10 ps
     - 315.5 to 341.6 ps, each behind its port gate
     - 320.0 to 347.4 ps, each behind its port gate
   * - SLVT share (``make slvt``)
     - 9.01%
     - 5.51% (RVT 76.6%, LVT 17.9%)
     - 5.23% (RVT 77.4%, LVT 17.3%)
   * - cells, standard-cell area
     - 85,959, 13,258 um2
     - 79,650, 12,719 um2
     - 78,909, 12,630 um2
   * - die
     - 151.2 x 224.64 um
     - 149.04 x 220.32 um
     - 151.2 x 224.64 um
   * - spare cells
     - 1,020 left of 1,037
     - 1,037 in 61 groups, as release 1.1 placed them
     - 1,037 in 61 groups, none used

The second run's figures equal the first run's but for ``ir``. Power rests on the SRAM's typical-only view
and is an estimate.

Worst paths
-----------

In the third run setup at SS is worst inside the interpolators: ``length_copy[5]`` into
``offset_table[2][7]`` of LANE5 has +11.6 ps in ``func`` and ``taps_2[31]`` into ``product_3[11]`` of LANE4
+12.4 ps, through the full-adder chain of the offset sum. The sample inputs follow at +13.3 ps
(``smp_data[175]`` into ``u_front.u_slicer.sample_port[175]``), where the second run had its worst path
at +12.1 ps; the inputs now carry their hold delay cells from the clock tree stage. Hold is worst at FF
on the scan hops between the decision registers (``dec_data[51]`` to ``dec_valid[25]``, +9.5 ps), which the
ECO pads to its 10 ps margin in its own timing. The leakage stage kept 15 ps of setup on every path that it
touched, so the worst paths keep their LVT and SLVT cells.

Checks
------

The first run's own checks ended ``signoff: 14 passed, 3 failed`` (the command, the views and the
whole-die DRC), the second run's ``15 passed, 1 failed`` (the whole-die DRC). In the third run every own
check passed but the views: the routed layout check, the new gate spacing check (no place in 436,040
components), the floorplan check (151.2 by 224.64 um), ``check-gates`` (12 regional, 54 port and 108 stage
gates, 98.7% of ``smp_clk`` flops behind a regional gate), the trunk report (every target met, skew
42.5 ps), the SLVT share (5.23%), the four-state run, the scan shift of all eight chains (17,488 flops),
equivalence of the synthesized and the final netlist with the RTL (EQUIVALENT), the gate activity, the
bank unit test, the mutant proofs, the spare report and the whole-die DRC.

The views check timed the hand-off views afresh in OpenSTA::

   mode   corner  setup ours  sign-off   diff   hold ours  sign-off   diff  (ps)
   func   SS         11.645    11.645  0.000     24.939    24.939  0.000
   func   TT         69.601    74.029 -4.428     14.863    14.863 -0.000
   func   FF        103.185   103.551 -0.366      9.511     9.511  0.000
   shift  SS        125.907   125.907  0.000     24.939    24.939  0.000
   fail: setup/func/TT -4.428 ps from sign-off, over 2.0 ps

Each corner's SDC now comes from a session with that corner alone, which took the second run's 2.9 ps at
TT to 0.33 ps on its database. On the third run's database the port budgets of ``smp_clk`` still refer to
another register than sign-off's at every corner (at TT ``u_lane0.g_bank[0].u_bank.count_3[30]`` against
``u_front.u_slicer.odd_multiple[95]``), since the register nearest the mean arrival is a near tie among
some 17,000, and the view step's session (the layout tool on its own database) ranks them a little
differently from sign-off's. The ``rd_clk`` and ``cfg_clk`` references agree. An OpenROAD session with the kit's
Liberty, on sign-off's database with either the views' SPEF or sign-off's own, picked sign-off's register. Commit e24b9fb therefore writes the hand-off SDC in OpenROAD, and ``make views`` and
``make check-views`` ran again on a copy of the release database against this run's report, with the
reference registers now those of sign-off at every corner::

   mode   corner  setup ours  sign-off   diff   hold ours  sign-off   diff  (ps)
   func   SS         11.645    11.645  0.000     24.939    24.939  0.000
   func   TT         74.029    74.029  0.000     14.863    14.863 -0.000
   func   FF        103.551   103.551  0.000      9.511     9.511  0.000
   shift  SS        125.907   125.907  0.000     24.939    24.939  0.000
   shift  TT        313.005   313.005  0.000     14.863    14.863 -0.000
   shift  FF        414.474   414.474 -0.000      9.511     9.511  0.000
   check_views: PASS

The ``check_views`` row left ``signoff/pending`` with that commit. A whole ``make signoff`` of e24b9fb was
not run; it changes only the views' SDC step, so the layout and the command's figures are those of
3481ef5.

The mutant check caught 27 of 30 (90%) and 17 of the 20 control mutants (85%). The six survivors are
described in the record "The four surviving mutants". Coverage was 99.77% of lines and 99.31% of
branches, the two uncovered lines in the register file as before.

What was not checked
--------------------

- Power rests on the SRAM's typical-only view and is an estimate; the activity comes from a run without
  cell delays, so glitch power is left out.
- The guard of the sample-input padding was measured on the first layout's placement and not again on the
  held core. The routed inputs of the third run reached the ECO with 5.5 to 24.1 ps of hold at FF, over the
  routing stage's 5 ps, and left it with 7.4 to 19.7 ps, under the ECO's own 10 ps margin on a few inputs;
  sign-off's hold at FF is +9.5 ps on other paths.
- The commits after 3481ef5 change documents, records and the pending list, add the gate spacing check to
  CI, and write the views' SDC in OpenROAD (commit e24b9fb, checked on the release database as above).
