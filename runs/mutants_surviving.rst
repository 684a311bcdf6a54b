The four surviving mutants (mutants_surviving)
==============================================

Sign-off's mutant check has left the same four mutants alive since the RTL freeze. We ran it again with
``signoff run signoff/eacc.toml --only mutants --out build/so_mut0 -j 4`` to get the current numbers::

   survivor 5 (all): rtl/eacc_classifier_windows.sv:58: bit 7 of '~down_found[level] & (down_high[level]
        << (1 << level))' stuck at 0 ... in the logic of u_classifier.u_windows.down_high
   survivor 19 (all): rtl/eacc_clock_gate.sv:9: g_upper_lanes.u_gate_lane7.enable stuck at 1
   survivor 101 (control): rtl/eacc_control_link.sv:57: u_control.u_link.ack_stage stuck at 0 in
        'end else if (!rst) begin'
   survivor 105 (control): rtl/eacc_interp.sv:193: u_smp_reset.rst stuck at 0 as the condition of
        'valid_4 <= 1'b0;', in the logic of g_upper_lanes.u_lane5.u_interp.valid_4

No test within the interface specification can catch any of them through the ports, so the bench is
unchanged. Two are now proved to leave their unit's outputs unchanged under the specification's input
rules, the clock gate one is caught by a new check of the gate enables, and the register link one is a
listed miss. The design is unchanged.

Proofs beside the bench
-----------------------

``make mutant-proofs`` (``formal/mutant_proofs.py``) writes a mutated copy of the unit from ``rtl/``,
renamed, puts it beside the unit as written in a miter (``formal/*_miter.sv``), and proves the miter in
SymbiYosys. Every proof is run together with cases that must fail, among them a mutant of the same unit
that the bench catches. Only the expected verdict passes, so a time-out or an undecided proof fails the
target. The nine cases take about 15 seconds with four processes.

The down scan mutant (survivor 5) sits at level 1 of the scan, the shift by two, as the run's mutated
netlist shows. It drops the high slice bit that the scan carries up to buffer position 7, so it can only
reach a crossing candidate when positions 8 to 31 (the previous cycle) hold no center. The proof builds
the previous cycle's 32 flags by the center rule of the specification (section "Sample path") from any
``smp_phase``, any predecessor phase of sample 0, one step for the slot phases and another for the window
start, or sets them all to zero as while decisions are held off. This is all that the classifier can
hold there once the sample reset has cleared the slicer's flags, because its flag registers only delay
the slicer's, the slicer's step multiples all come from one copy of ``UI_STEP``, and its window start
follows them one cycle later. The current cycle's flags, the slice values and both qualifiers are free.
With both steps in the specified range (``0x1000`` to ``0xAAAB``) every output of
``eacc_classifier_windows`` is equal. With steps down to ``0x0800`` the proof finds a difference.

The interpolator mutant (survivor 105) loses the reset of ``valid_4``. The proof starts both copies from
one unknown state, in which only the mutated register and the point registers behind it may differ, and
requires every reset to last at least two edges of the lane clock. ``point_valid`` is then equal in every
cycle, and the point's fields whenever ``point_valid`` is set. That is all that reaches the counters,
because a bank takes the point's word and half only with an update. The specification's 32 cycles of
``smp_rst_n`` give ``smp_rst`` for 32 edges of ``smp_clk``, and the lane gate opens one cycle into the
reset and stays open through it, so a lane sees about 30 reset edges.

.. list-table::
   :header-rows: 1

   * - Case
     - What it shows
     - Expected
     - Result
   * - ``windows``
     - survivor 5 under the ``UI_STEP`` range
     - pass
     - pass (k-induction)
   * - ``windows_below_range``
     - survivor 5 with steps down to ``0x0800``
     - fail
     - fail
   * - ``windows_bit_40``
     - bit 40 of the same scan stuck at 0
     - fail
     - fail
   * - ``interp``
     - survivor 105 under resets of two edges or more
     - pass
     - pass (k-induction, depth 8)
   * - ``interp_short_reset``
     - survivor 105 under resets of one edge
     - fail
     - fail
   * - ``interp_reset_high``
     - ``valid_4`` set by the reset
     - fail
     - fail
   * - ``link_release``
     - survivor 101: all outputs equal, but for ``xfer_ack`` just after a sample reset
     - pass
     - pass (PDR)
   * - ``link_every_cycle``
     - survivor 101 with ``xfer_ack`` compared in every cycle
     - fail
     - fail
   * - ``link_channel_on``
     - ``CHAN_EN`` never copied
     - fail
     - fail

The three mutants that must fail were seen to fail the bench as well: in the simulator, bit 40 of the
scan fails ``ui_step``, ``patterns`` and ``reset_alone``, ``valid_4`` set by the reset fails all twelve
runs, and the uncopied ``CHAN_EN`` fails eight. Survivors 5, 101 and 105 pass all twelve, as in sign-off.

The register link mutant
------------------------

Survivor 101 clears ``ack_stage`` during a sample reset, where the design holds it. ``link_release``
proves that the copies, their valid bit and the command stay equal, and that ``xfer_ack`` differs only
in the ``smp_clk`` cycle after the sample reset ends (and through a new one that starts right then).
In that cycle the mutant's acknowledge is low. It rises one cycle later when the link had taken the
request but not yet acknowledged it, and falls one cycle earlier when the acknowledge was already up.
When a ``cfg_clk`` edge falls in that cycle, the register file sees the change one ``cfg_clk`` cycle
apart, and so does ``cfg_ack``. A scratch testbench (not kept) wrote ``UI_STEP``, held ``smp_rst_n``
low for 40 cycles while the link's acknowledge was up, and released it in steps of 0.1 ns across a
``cfg_clk`` period, 200 trials in the simulator. With releases 7.9 to 8.2 ns after a ``cfg_clk`` edge,
the mutant raised ``cfg_ack`` 132 ns after the release and the design 142 ns after it. Every other
trial gave the same time for both.

The specification leaves that latency free. Both versions acknowledge the write only after the refresh
that follows the reset, so the copies equal the register file when ``cfg_ack`` rises, and ``STATUS``
is never behind it. No test within the specification can tell them apart, and no equality proof holds,
because the ports do differ by one ``cfg_clk`` cycle. It stays a listed miss.

Gate activity
-------------

Survivor 19 keeps the LANE7 gate open, which the release record argues costs only power. ``make gate-activity`` simulates the
bench's ``workload`` and ``ui_step`` runs with a counter bound into every ``eacc_clock_gate``
(``tb/gate_activity.sv``), and fails when a gate's enable is never low at an edge of ``smp_clk``. FRONT
is exempt in ``workload``, where the channel is never disabled. Its self-test case ties the LANE7 enable
high in a copy of the RTL, which fails in both runs. The two runs take 4 seconds.

.. list-table::
   :header-rows: 1

   * - Gate
     - ``workload``, RTL
     - ``ui_step``, RTL
     - ``workload``, LANE7 tied high
   * - FRONT
     - 0 of 12,811 (exempt)
     - 5,776 of 48,579
     - 0 of 12,811 (exempt)
   * - CLASS, HIST, LANE0 to LANE6
     - 4,737 of 12,811
     - 18,583 of 48,579
     - 4,737 of 12,811
   * - LANE7
     - 4,737 of 12,811
     - 18,583 of 48,579
     - 0 of 12,814 (fail)
   * - READ
     - 7,580 of 12,811
     - 23,125 of 48,579
     - 7,580 of 12,811

Cycles are counted where the enable is known. The other ten runs were not simulated for the gates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Before
     - Now
   * - 5, down scan bit 7 stuck at 0
     - argued in the release record
     - proved equal on ``eacc_classifier_windows`` under the ``UI_STEP`` range
   * - 19, LANE7 enable stuck at 1
     - argued in the release record
     - caught by ``make gate-activity``
   * - 101, ``ack_stage`` cleared by the sample reset
     - argued in the release record
     - listed miss, the difference proved to be one ``smp_clk`` cycle of ``xfer_ack``
   * - 105, ``valid_4`` without reset
     - argued in the release record
     - proved equal on ``eacc_interp`` under resets of two edges or more

Sign-off's own count does not change, because its bench cannot see any of the four.
``signoff run signoff/eacc.toml --only bench,coverage,mutants --out build/so_final -j 4``, at the end
of this work, passed all three checks with the same four survivors::

   PASS  bench        17 of 17 items passed, 201 s
   PASS  coverage     4 of 4 items passed, 203 s
   PASS  mutants      2 of 2 items passed, 530 s
   all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

What was not checked
--------------------

- The proofs are on the units. That the classifier's buffer only ever holds flags of the slicer's form,
  and that the lane sees every reset edge, rests on the RTL as read above and not on a proof of the
  whole block.
- The interpolator proof covers lane 5, where sign-off placed the mutant. The other lanes differ only in
  their offset table.
- No proof shows that the LANE7 gate stuck open leaves the ports unchanged. The gate check only shows
  that it no longer closes.

Release 1.3
-----------

The RTL of release 1.3 puts each SRAM port and each bank stage behind a clock gate, and sign-off's mutant
check draws its 30 mutants from the new netlist. ``signoff run signoff/eacc.toml --only
lock,design,bench,coverage,mutants -j 4`` on commit fe33857, before its release run, caught 27 of 30
(90%) and 17 of the 20 control mutants (85%), both above their bars. Six survive, with new numbers::

   survivor 5 (all): rtl/eacc_classifier_windows.sv:58: bit 7 of ... in the logic of
        u_classifier.u_windows.down_high
   survivor 20 (all): rtl/eacc_clock_gate.sv:9: g_upper_lanes.u_gate_lane7.enable stuck at 1
   survivor 21 (all): rtl/eacc_sram_clock_gate.sv:9: u_lane3.g_bank[1].u_bank.write_3 stuck at 1 at pin
        ENA of u_lane3.g_bank[1].u_bank.u_sram.u_write_gate.u_icg
   survivor 98 (control): rtl/eacc_control_link.sv:59: u_control.u_link.ack_stage stuck at 0
   survivor 102 (control): rtl/eacc_interp.sv:193: u_smp_reset.rst stuck at 0 as the condition of
        'valid_4 <= 1'b0;'
   survivor 107 (control): rtl/eacc_bank.sv:82: u_readout.rq_valid[4] stuck at 1 in
        'upd_valid | rq_valid', in the logic of u_lane1.g_bank[1].u_bank.word_0

Survivors 5, 20, 98 and 102 are the four above under new numbers, and the proofs and the gate check
still stand for them. The two new ones:

- Survivor 21 holds one SRAM's write port gate open. Like the LANE7 gate it costs only power: the write
  port still writes only with ``wen_in`` high. ``make gate-activity`` now fails on any port or stage gate
  that never closes in the workload, and its case that holds the level bank's write gate open fails as it
  should, so this mutant is caught there.
- Survivor 107 makes one bank's ``word_0`` load in every cycle instead of only with an update or a readout
  read. ``word_0`` is read only as the SRAM's read address in the cycle after ``read_0`` is set and by
  ``word_1`` in the cycle after ``update_0`` is set, and both are set only in cycles in which the mutant
  loads exactly what the design loads. So no cycle can show the difference, and no test can catch it. No
  proof was run for it; it is listed as a weakness of the mutant check.

The release run's own mutant check is in the release 1.3 record.

Release 1.4
-----------

The release 1.4 run at 1.5 GHz caught 27 of 30 mutants and 18 of the 20 control mutants. Its five
survivors are five of release 1.3's six under new numbers::

   survivor 6 (all): rtl/eacc_classifier_windows.sv:58: bit 7 of '~down_found[level] & ...' stuck at 0
   survivor 20 (all): rtl/eacc_clock_gate.sv:9: g_upper_lanes.u_gate_lane7.enable stuck at 1
   survivor 21 (all): rtl/eacc_sram_clock_gate.sv:9: u_lane3.g_bank[1].u_bank.write_3 stuck at 1 at pin ENA
   survivor 99 (control): rtl/eacc_control_link.sv:59: u_control.u_link.ack_stage stuck at 0
   survivor 104 (control): rtl/eacc_interp.sv:193: u_smp_reset.rst stuck at 0 as the condition of 'valid_4 <= 1'b0;'

The ``word_0`` mutant of release 1.3 was not among this run's 50 mutants; the bank's RTL changed (stage
gates by parameter), and the draw changed with it. The proofs and the gate activity check stand for the
five as before.
