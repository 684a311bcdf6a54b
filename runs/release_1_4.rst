Release 1.4 sign-off run (release_1_4)
======================================

Release 1.4 respins the base layers of release 1.3 for a second ADC option. One database signs off at
two speed grades: the 1.5 GHz grade (``signoff/eacc.toml``) and the 56 GS/s grade
(``signoff/eacc_56g.toml``), whose ``smp_clk`` runs at 1.75 GHz (571.4 ps) with port budgets of 371 ps.
The function, the registers, ``ID`` and the metal revision are release 1.3's. The flow builds the layout
at 571.4 ps, the banks of plane 0 and the level bank lose their stage gates, and the leakage stage keeps
its margin at the grade ("Mauchline-EACC plan", section Speed grade). The builds that decided this are in
the records "Release 1.3's layout at the 56 GS/s grade" and "Closing the 56 GS/s grade".

The run
-------

``make signoff SIGNOFF_RECORD=1`` ran in a clean clone of commit 1815c57 with an empty ``build/`` and an
empty ``HOME``. While the build ran, the clone was moved on to commit ade54a1, which changes only the
sign-off configuration of the grade (its bench timescale and flow SDC), the pending list (the ``drc`` tool
row keyed for both configurations, design review G4), a record and the picture script; no input of a
layout stage changed, so the build is that of ade54a1 too. The build, with both grades' views, took
49.8 minutes and gave the same ``10_vt.def`` (sha256 03619438f069) as the working build of the record
"Closing the 56 GS/s grade". ``signoff run signoff/eacc.toml -j 8 --record`` took 58.7 minutes beside
the whole-die DRC and ended::

   SIGNOFF OPEN eacc (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

``signoff run signoff/eacc_56g.toml -j 8 --record`` followed in 53.3 minutes and ended::

   SIGNOFF OPEN eacc_56g (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The only open sign-off item at either grade is ``drc`` with its ``tool:`` row, the same 392 M4.S.2 markers
inside the SRAM abstracts on the 74 windows drawn. Both runs wrote their figures to ``runs/signoff.csv``,
the 56 GS/s run under the name ``eacc_56g``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.3 (3481ef5), 1.5 GHz
     - Release 1.4, 1.5 GHz
     - Release 1.4, 56 GS/s
   * - ``smp_clk`` period, port budgets
     - 666.7 ps, 433 ps
     - 666.7 ps, 433 ps
     - 571.4 ps, 371 ps
   * - setup, ``func`` SS / TT / FF
     - +11.6 / +74.0 / +103.6 ps
     - +35.1 / +85.3 / +110.7 ps
     - +1.8 / +52.0 / +77.4 ps
   * - setup, ``shift`` SS / TT / FF
     - +125.9 / +313.0 / +414.5 ps
     - +46.5 / +225.2 / +323.4 ps
     - the same (one mode for both grades)
   * - hold, SS / TT / FF (both modes)
     - +24.9 / +14.9 / +9.5 ps
     - +18.0 / +10.3 / +2.2 ps
     - the same (hold does not depend on the period)
   * - sample inputs against the neighbors' 340 ps, setup / hold, SS (trunk report)
     - +31.0 / +61.6 ps
     - +53.4 / +45.9 ps
     - +20.1 / +45.9 ps
   * - decision outputs against the neighbors' 340 ps, setup / hold, SS (trunk report)
     - +34.7 / +74.5 ps
     - +60.3 / +64.5 ps
     - +27.0 / +64.5 ps
   * - least gate enable slack at SS: regional / port / stage (trunk report)
     - +99.2 (FRONT) / all met / all met
     - +148.0 (FRONT) / +257.7 / +110.9 ps
     - +52.7 (FRONT) / +162.4 / +15.6 ps
   * - port registers against their mean, worst corner
     - 17.7 ps (FF)
     - 14.7 ps (FF), limit 33.3
     - 14.7 ps (FF), limit 30
   * - clock-pin slew at TT
     - 38.4 ps
     - 43.8 ps
     - 43.8 ps
   * - insertion at the port registers, SS (trunk report)
     - 329.5 to 349.2 ps, mean 337.3 ps
     - 335.3 to 344.5 ps, mean 340.1 ps
     - the same
   * - largest insertion, SRAM pins and stage registers included
     - 362.5 ps
     - 370.1 ps (a stage register of LANE1)
     - the same
   * - ``smp_clk`` skew
     - 42.5 ps
     - 42.7 ps
     - the same
   * - power at the workload, SS
     - 191.64 mW
     - 194.47 mW
     - 226.47 mW
   * - SRAM clock pins and accesses
     - 129.09 mW
     - 129.10 mW
     - 151.11 mW
   * - SRAM leakage
     - 3.48 mW
     - 3.48 mW
     - 3.48 mW
   * - clock tree and gates
     - 14.61 mW
     - 15.53 mW
     - 18.08 mW
   * - registers
     - 30.01 mW
     - 30.70 mW
     - 35.76 mW
   * - combinational
     - 13.68 mW
     - 14.57 mW
     - 16.95 mW
   * - standard-cell leakage
     - 0.77 mW
     - 1.09 mW
     - 1.09 mW
   * - standard cells in all
     - 59.07 mW
     - 61.89 mW (11.9% below release 1.2)
     - 71.88 mW
   * - static IR drop, SS
     - VDD 1.12%, VSS 1.16%
     - VDD 1.11%, VSS 1.15%
     - VDD 1.30%, VSS 1.34%
   * - SLVT share (``make slvt``)
     - 5.23%
     - 8.46% (RVT 70.9%, LVT 20.6%)
     - the same
   * - cells placed, standard-cell area
     - 78,909, 12,630 um2
     - 84,291, 13,073 um2
     - the same
   * - synthesized cells
     - 64,969
     - 69,234
     - the same
   * - stage gates, port gates
     - 108, 54
     - 72, 54
     - the same
   * - die
     - 151.2 x 224.64 um
     - 151.2 x 224.64 um
     - the same
   * - spare cells
     - 1,037 in 61 groups, none used
     - 1,037 in 61 groups with a tie cell each, none used
     - the same

Power rests on the SRAM's typical-only view and is an estimate. At the 56 GS/s grade the bench runs at
571.4 ps and power is read over 3,185 to 4,540 ns of its workload run, the same 2,400 accumulation
cycles; everything but leakage scales with the clock.

Worst paths
-----------

At the 56 GS/s grade setup is worst on the sample inputs: ``smp_data[277]`` into
``u_front.u_slicer.sample_port[277]`` has +1.8 ps at SS, ``smp_data[275]`` +2.3 ps. They are an input
buffer, the clock tree stage's delay cell and a buffer, timed against sign-off's reference register near
the mean clock arrival (a classifier register at SS). Inside the block the worst paths keep +13.4 ps, the
slicer's votes into the level tracker's group counts (``vote_center[16]`` to ``group_net[2][2][3]``),
followed by the classifier's crossing candidates and the interpolator products at +15 ps. The decision
outputs keep +48.4 ps (``dec_data[2]``). At 1.5 GHz the same inputs are worst with +35.1 ps, and the
worst internal path is the FIFO's read side at +69.1 ps (``rd_pointer[2]`` to ``rd_data[20]``, on
``rd_clk``), since every ``smp_clk`` path has 95.3 ps more.

Hold is worst at FF on the sample inputs at both grades, ``smp_data[207]`` with +2.2 ps, and then on the
scan hops between banks (``data_2[31]`` of a LANE2 bank to ``data_2[39]`` of a LANE3 bank, +9.5 ps). The
inputs with the least hold keep 20 ps and more of setup at SS, and those with the least setup hold 8 to
11 ps at FF, so the ECO's padding and sign-off's reference registers disagree on them by about 8 ps
(record "Closing the 56 GS/s grade").

Checks
------

The own checks passed but the two views checks: the routed layout check (``func``, ``func_56g`` and
``shift``), the gate spacing check, the floorplan check (151.2 by 224.64 um), ``check-gates`` (12 regional,
54 port and 72 stage gates, 98.7% of ``smp_clk`` flops behind a regional gate), the trunk report at each
grade (every target met), the SLVT share (8.46%), the four-state run, the scan shift of all eight chains
(17,488 flops), equivalence of the synthesized and the final netlist with the RTL (EQUIVALENT), the gate
activity, the bank unit test in both forms, the mutant proofs, the spare report and the whole-die DRC (no
marker judged on 368 windows, 7,803 set apart inside the SRAM abstracts). The cases of every own check passed
(799 s). The run took 3 hours 11 minutes in all and ended::

   failed: views views_56g
   signoff: 19 passed, 2 failed

The views check failed at both grades on shift hold, by 5.8, 4.0 and 7.3 ps at SS, TT and FF, the views
reading more hold than sign-off::

   mode   corner  setup ours  sign-off   diff   hold ours  sign-off   diff  (ps)
   shift  SS         46.457    46.457 -0.000     23.725    17.972  5.753
   shift  TT        225.236   225.236  0.000     14.219    10.265  3.954
   shift  FF        323.387   323.387 -0.000      9.471     2.201  7.270

The shift SDC of each corner named an ungated register (``u_control.u_link.plane_map[20]`` at FF) as the
reference of the ``smp_clk`` port budgets, where sign-off took the same register as in ``func``
(``u_lane2.g_bank[1].u_bank.count_3[18]`` at FF, a stage register). Shift holds the gates' test enables
at 1, the view step's timer then gives the registers behind the gates no arrival, and now that sign-off's
register sits behind a stage gate, the two choices part. In release 1.3 the shift figures agreed because
the inputs did not hold the worst hold. Commit e12676c writes each shift SDC with the func SDC's reference
registers of the same grade and corner. The six shift SDCs were written again from the release database
and ``make check-views`` ran at each grade against this run's reports::

   mode   corner  setup ours  sign-off   diff   hold ours  sign-off   diff  (ps)
   func   SS          1.756     1.756  0.000     17.972    17.972 -0.000     (56 GS/s)
   func   TT         51.980    51.980  0.000     10.265    10.265  0.000
   func   FF         77.415    77.415  0.000      2.201     2.201  0.000
   shift  SS         46.457    46.457 -0.000     17.972    17.972 -0.000
   shift  TT        225.236   225.236  0.000     10.265    10.265  0.000
   shift  FF        323.387   323.387 -0.000      2.201     2.201  0.000
   check_views: PASS

The 1.5 GHz grade's check gave the same shift rows and ``func`` setup of +35.056, +85.280 and +110.715 ps,
also all twelve figures 0.000 ps from sign-off: PASS. A whole ``make signoff`` of e12676c was not run;
it changes only the shift SDC step of the views.

The mutant check caught 27 of 30 (90%) and 18 of the 20 control mutants (90%) at both grades, and coverage
was 99.78% of lines and 99.34% of branches. At both grades the ``rtl`` check noted that 102 of 56,664
compare points (bits of one interpolator's ``scaled_4``) rest on 20,000 random cycles and not on a proof.
``make eqcheck`` proves the final netlist equal to the RTL in full.

What was not checked
--------------------

- Power rests on the SRAM's typical-only view and is an estimate; the activity comes from a run without
  cell delays, so glitch power is left out.
- The flow's timing of the sample inputs at FF against one reference register for all corners was not
  traced against sign-off's register of each corner (record "Closing the 56 GS/s grade").
- The 1.5 GHz grade's figures at FF in the trunk report are the same as the 56 GS/s grade's, since the
  arrivals do not depend on the period; only the SS rows against the neighbors are judged.
- Sign-off's ``rtl`` check compared 102 of 56,664 points by random simulation at both grades; the own
  equivalence check proves them.
- The views of commit e12676c were checked on the release database, not in a whole ``make signoff`` run.
