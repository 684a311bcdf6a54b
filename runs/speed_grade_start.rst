Release 1.3's layout at the 56 GS/s grade (speed_grade_start)
=============================================================

Before any change for the 56 GS/s grade, we timed release 1.3's routed database (release run of commit
3481ef5, ``build/eacc/final.def`` of that run) at ``smp_clk`` = 571.4 ps. Sign-off ran as
``signoff run signoff/eacc_56g.toml --only timing`` in a clean clone of 3481ef5 that carried the grade's
configuration and constraints of commit 42c6bd8, with its own output folder. The trunk report ran on the
same database with the grade's functional constraints and a port budget of 371 ps. The endpoint table
below comes from ``scripts/endpoint_classes.py`` on the run's ``timing/func/SS/sta.tsv``.

Only functional setup at SS fails. It misses by 83.7 ps on 6,223 of 39,441 endpoints, 267.9 ns in all.
TT (+40.7 ps), FF (+70.3 ps), shift (+30.6 ps at SS) and hold at every corner (+24.9, +14.9 and +9.5 ps at
SS, TT and FF, as at 1.5 GHz) pass. The misses are spread over every unit and lie between -84 and -67 ps
in all of them except control. The layout was closed at 666.7 ps with 0 to 15 ps in hand nearly
everywhere, and the period is 95.3 ps shorter, so no single class stands out. The interpolators are the
worst, as their +11.6 ps at 1.5 GHz predicted.

.. list-table:: Failing endpoints at SS by unit (release 1.3 layout, 571.4 ps)
   :header-rows: 1

   * - Unit
     - Endpoints below 0
     - Worst (ps)
     - Worst class (start to end)
   * - lane interpolators (8)
     - 1,186
     - -83.7
     - ``length_copy`` to ``offset_table``, ``taps_2``/``weights_2`` to ``product_*``, ``product_*`` to
       ``scaled_4``
   * - classifier
     - 571 (and 175 in its cross and level parts)
     - -80.1
     - ``lane_coarse_3`` to ``win_planes``, ``slice_1``/``center_2`` to ``cross_cand_2``
   * - level tracker
     - 377
     - -80.1
     - slicer votes to ``group_net``, ``level_step`` to ``level``
   * - FIFO write side
     - 395
     - -77.8
     - ``wr_pointer`` to ``memory``
   * - slicer
     - 860
     - -77.2
     - ``phase_port`` to ``phase_e1``, ``base_multiple`` to ``odd_multiple``
   * - lane banks (24)
     - 1,959
     - -76.6
     - ``take_*``/``data_2`` to ``count_3`` (increment and four-way choice)
   * - readout
     - 321
     - -75.5
     - ``in_flight`` to ``rq_valid``
   * - histogram banks (3)
     - 240
     - -74.3
     - ``data_2``/``take_high`` to ``count_3``
   * - lane outputs, LFSR, control, histogram unit
     - 102
     - -68.2
     - (mixed)
   * - register link, reset synchronizer
     - 37
     - -27.3
     - (crossing bounds at 571.4 ps)

The ports and the clock gates, from the trunk report and sign-off at SS:

.. list-table::
   :header-rows: 1

   * - Check at 571.4 ps
     - Slack (ps)
     - Note
   * - sample inputs against the neighbors' 340 ps (trunk report)
     - -2.3 (``smp_data[292]``)
     - +31.0 at 433 ps of 666.7
   * - sample inputs against the port registers' mean, derated (trunk report, sign-off)
     - -17.3, -20.0 (``smp_data[175]``)
     -
   * - decision outputs against the neighbors' 340 ps, against the mean (trunk report)
     - +1.4, -4.7 (``dec_data[24]``)
     - sign-off +21.9
   * - scan inputs in ``func`` at half the period (286 ps), sign-off
     - -23.7 (``scan_in[3]``)
     - the chains' first flops
   * - FRONT regional gate enable (trunk report)
     - +3.9
     - the gate sits 86.9 ps down the trunk, its enable flop at the leaves
   * - other regional gates, port gates
     - +114.8 and up, +174.1 and up
     -
   * - stage gate B3 of the level histogram bank (trunk report, sign-off)
     - -51.3, -42.8
     - enable from ``u_hist.clear_valid``, which fans out to the three histogram banks
   * - stage gate B3 of the crossing histogram's low bank
     - +15.7
     - the same enable
   * - other stage gates
     - +58.0 and up
     -

Clock figures do not depend on the period and are those of release 1.3: skew 42.5 ps, port registers 329.5
to 349.2 ps, largest insertion 362.5 ps, 98.7% of ``smp_clk`` flops behind a regional gate.

A first build of the unchanged RTL with the flow's constraints at 571.4 ps (the flow SDC of commit 42c6bd8,
in the working tree) showed that the spread-out misses are not structural: synthesis and placement
repair reached -35.3 ps after stitching, the clock tree stage +5.2 ps, and the final database -0.6 ps on
one endpoint in the flow's own timing. The plan's section Speed grade takes the fixes from there.
