Mauchline-EACC design review
============================

The plan was reviewed before any design work, against the requirements alone,
by working concrete cases through it and recomputing its budgets. Findings R1
to R10 come from that review. A second review of the changed plan together
with "Mauchline-EACC interface" found six more cases, S1 to S6. Each of these
was fixed in the plan or the specification. Cases C1 to C7 were found later,
while the routed layout was being closed, and all but C4, which lies in the
SRAM's own view, were fixed in the flow. Cases H1 to H7 are the findings of
a hand-off review of release 1.0, answered in release 1.1. Cases E1 to E5
come from the review of the plan of release 1.2's metal-only change (a
section of the plan of that release, which left the plan with the change's
own flow), against the change alone, and from the trial runs of its layout
stage. Cases P1 to P5 come from the review of release 1.3's SRAM port clock
gates, against the requirements, the plan's section Power and the change
alone, and cases Q1 onwards from the review of its bank stage gates. Cases G1
to G7 come from the review of release 1.4's 56 GS/s speed grade, against the
requirements, the plan's section Speed grade and the change alone; G1 to G3
were found on an intermediate commit (1eb5595) and were fixed before the
change was complete. High severity
means that a requirement fails or the design cannot be built as planned, and medium means a
target at risk or a large cost. The last column names the runs that cover
the case and what they show now. Bench runs are the testbench's ``+test=``
names. All nine passed in the sign-off bench check on commit d2e9fab, and
again after the RTL change of commit efb9679. Flow figures come from the run
record named in each row, and those on estimated wires or the SRAM's
typical-only view are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At the estimated 28,361 um\ :sup:`2` the core is 137.5 by 206 um. Lane
       tiles with three macros stacked in a north and a south row take 201.6 um
       and leave 4.6 um for the middle band, which had to hold the three
       histogram macros (33.6 um tall), the gates, control and the trunk.
     - high
     - Four lane macro columns of six, flush north and south, pins west to a
       12 um logic band. Histogram macros in a half column beside the front
       band. Width sum 127 of 138 um ("Mauchline-EACC plan", section
       Floorplan).
     - floorplan run at 62% with the macros placed by script: passes, core
       146.88 by 220.32 um (2_floorplan.rpt). ``scripts/check_floorplan.py``
       on the stitched layout: passes. Early sign-off on the placed layout:
       partial, no failure (commit c5b720a)
   * - R2
     - ``UI_STEP`` = ``0xAAAB`` and ``smp_phase`` = 32760 put slot 31 on a
       center, and the next measured phase 54605 puts slot 0 on the center of
       the same UI. At 100 ppm of offset about 0.2% of cycles lose or double a
       UI, with a wrong class and a double vote each time.
     - high
     - The center sample is the first of its UI at or past
       0.5 - ``UI_STEP``/2, and a phase wrap starts a new UI, with sample 31's
       phase carried into the next cycle ("Mauchline-EACC interface", section
       Sample path).
     - bench run ``ui_step`` (2/3 with both step roundings, 1/2 at +-100
       ppm, 1/16, -5,000 ppm spread), decided fraction 1: passes
   * - R3
     - Every sample is sliced in every state, so FRONT's enable (function or
       reset) is constant 1. Synthesis ties or removes the gate, the timer
       passes no edge through it, and the port registers and level loop go
       untimed. Counted as ungated, FRONT and the classifier make 20 to 24% of
       the flops against 15%.
     - high
     - FRONT's enable is ``CHAN_EN`` or reset, registered. The classifier gets
       its own gate (CLASS). The flow's constraints leave ``scan_en`` free.
     - ``scripts/check_gates.py`` on the synthesized netlist: passes (98.7%
       of ``smp_clk`` flops gated, no constant enable). Bench run
       ``control`` (channel disabled during RUN and READ): passes. Unclocked
       endpoints: none in the routed layout check (``make check-layout``)
       and in sign-off's ``constrained`` check (record "Second sign-off run")
   * - R4
     - At ``UI_STEP`` = ``0x1000`` and phase 0 only slots 8 and 24 are
       decided, so a slot pointer stepping once a cycle finds a decision in 2
       of 32 cycles. The crossing histogram, tied to the lanes' window, loses
       one cycle in four on random data.
     - high
     - The level histogram takes the first decided slot at or after its
       pointer. The crossing histogram makes its own choice among windows with
       a transition (changed again by S4).
     - bench runs ``workload`` (level histogram updated in every qualified
       cycle, counts against the model) and ``ui_step`` at 1/16, 1/2 and
       2/3: pass
   * - R5
     - Without a reset on the sample domain's register copies, a four-state
       run from X makes ``dec_valid`` unknown three cycles after reset, and
       the levels stay unknown after ``LOOP_GAIN`` is written. After a sample
       reset alone the copies differ from the register file.
     - medium
     - Register-file registers have defaults. The copies carry a valid bit,
       cleared by the sample reset and set by a completed refresh, and flags,
       decisions, level updates and accumulation wait for it. ``rd_last`` is
       qualified by ``rd_valid``.
     - ``scripts/fourstate.py``: passes on the RTL (commit b29f96e) and on
       the synthesized, placed and clock tree netlists of commit bfe172a, not
       yet run on the routed netlist. Bench runs ``reset_alone`` and
       ``reset_all``: pass
   * - R6
     - The macros' 50 ps hold applies at every corner. A 25 ps clock advance
       at SS is about 14 ps at FF, which leaves -16 to -30 ps of hold slack at
       every macro input, and a larger advance breaks the 60 ps skew. Over two
       thousand input nets need padding that the cell estimate left out.
     - medium
     - Macro clock pins on their region's tree at most about 10 ps early, hold
       met by padding at the inputs, registers beside the pins, write data one
       32-bit value and the mask from two flops, room for 2,000 to 6,000
       padding cells, delay cells allowed.
     - clock tree run with the macros on their region's trees: hold into
       the macro inputs at FF +9.1 ps after 187 padding cells (6_cts.rpt, an
       estimate). Not yet timed on the extracted layout
   * - R7
     - With one register per tile the depth to the FIFO falls by one per
       column towards the east. The last read of one column and the first of
       the next meet in one register, so a word is lost at each of the six
       column changes and every later word is one address off.
     - medium
     - Every macro's data reaches the FIFO after the same number of cycles,
       and the room check counts that depth.
     - bench run ``counters``, and the readout in every other run (all
       3,456 words and ``rd_last`` against the model, ``rd_ready`` held high
       and random): passes
   * - R8
     - At ``UI_STEP`` = ``0x1000`` and a fixed phase, the pattern 0, 1, 2, 3,
       3, 2, 1, 0 repeats every four cycles, as does the eight-lane bin order,
       so bins 0 to 7 only ever see class 0-1. With a 0, 3 pattern one of the
       two edges is never counted.
     - medium
     - A 15-bit LFSR chooses among the candidate windows and also gives the
       lanes' time-bin position. A unit test of the classifier showed that a
       bin position stepping once per update still left each bin with three
       of the eight classes of this pattern, so the position was moved onto
       the LFSR as well.
     - bench runs ``r8_bins`` and ``patterns`` (both patterns at 1/16 and
       1/2, rising and falling classes in every time bin): pass
   * - R9
     - The plan judged IR drop at TT, while the targets are at SS. A macro's
       3 mW is 4.29 mA at TT but 4.76 mA at SS, and 3% is 21 mV at TT but
       18.9 mV at SS, so a grid at 2.9% at TT reads about 3.3 to 3.5% at SS.
     - medium
     - IR judged at SS (in the locked limits). M9 feed pitch derived from the
       SS current, about 30 um or less, with points over each macro column.
     - sign-off ``ir`` on the routed database (record "Second sign-off
       run"): fails, VDD 8.75% and VSS 5.34% at the SRAMs at the top of the
       east lane columns, with each SRAM at 8.2 mW (the limit's 3 mW on top
       of the SRAM view's own power); listed
   * - R10
     - With the 5% derate applied to the latency itself, the 320 to 360 ps
       window leaves 336.8 to 342.9 ps nominal, which a 30 ps spread of
       register arrivals breaks by 11 to 13 ps.
     - high if derated (decided)
     - Insertion and skew are read on nominal propagated arrivals at SS. The
       derate stays in the checks that use them, and the trunk report lists
       the derated arrivals beside them.
     - ``scripts/trunk_report.tcl`` on the routed database with extracted
       parasitics: port registers 330.5 to 345.3 ps, largest insertion
       363.5 ps and every gate enable pass; skew over every sink is 70.3 ps
       against 60 ps and is listed (record "Second sign-off run")
   * - S1
     - ``smp_acc`` was not tied to any window. With ``smp_acc`` rising at
       cycle c, the lanes in cycle c may choose a window whose first center
       lies in cycle c-1 and count samples that the trigger excluded.
     - high
     - A window belongs to the cycle of its first center and is qualified by
       that cycle's ``smp_acc``. Only qualified windows are chosen
       ("Mauchline-EACC interface", section Accumulation).
     - bench run ``patterns`` (isolated qualified cycles, no excluded
       sample counted): passes
   * - S2
     - With ``smp_acc`` high one cycle in four and the lanes' bin position
       stepping every cycle, every qualified cycle at eight lanes sees the same
       position, so three quarters of the time bins stay empty. The level
       histogram's pointer likewise visits one slot in four.
     - high
     - The lanes' bin position is drawn from the window LFSR, which steps
       only in cycles in which the lanes update, and the level histogram's
       pointer advances only in qualified RUN cycles.
     - bench run ``patterns`` with ``smp_acc`` high one cycle in four,
       every time bin reached: passes. One cycle in two and in three are not
       run
   * - S3
     - A small signal with levels 360, 460, 560 and 660 against the reset
       levels (thresholds 256, 512, 768) is never decided 0 or 3. L0 and L3
       never move, the votes on L1 and L2 cancel, and the tracker rests with
       two levels never decided.
     - medium
     - ``LEVEL_INIT0`` to ``LEVEL_INIT3`` and the LOAD_LEVELS command, with
       the capture range stated ("Mauchline-EACC interface", section Level
       tracker).
     - bench run ``levels`` (small signal, LOAD_LEVELS near its true
       levels): passes
   * - S4
     - On the pattern 0, 1, 2, 3, 3, 2, 1, 0 at ``UI_STEP`` 1/2 the latest
       window with a transition is always a 1-0 window, so most classes are
       never counted. A window of the previous cycle that is still the latest
       is counted a second time.
     - high
     - Only windows that complete in the current cycle and hold a transition
       are candidates, one is chosen by the LFSR, and a cycle without one
       makes no update.
     - bench runs ``patterns`` and ``r8_bins``, crossing counts per class
       and time bin against the model: pass
   * - S5
     - Disabling the channel closed FRONT at once. Its output and flag
       registers froze, so ``dec_valid`` stayed high with stale decisions and
       the classifier, still clocked in RUN, accumulated the frozen samples
       every cycle.
     - high
     - Center flags are forced to zero first, and FRONT closes only after the
       zero ``dec_valid`` has reached the output registers. The samples of
       the first six cycles after it reopens, or after the copies become
       valid again, are not decided.
     - bench run ``control`` (channel disabled during RUN with ``smp_acc``
       high, ``dec_valid`` zero, no frozen sample counted): passes
   * - S6
     - A ``cfg_clk`` reset alone returned the register file to its defaults,
       while the sample domain kept its valid copies of the old values. Reads
       showed the defaults while the decisions used the old ``UI_STEP``, and
       the next write silently replaced every copy.
     - medium
     - The ``cfg_clk`` reset clears the copies' valid bit, a full refresh
       follows when it ends, and no register access is acknowledged until the
       refresh has completed.
     - bench run ``reset_alone`` (each reset alone after non-default
       writes, an access in its first cycle after): passes. The later run
       ``port_refresh`` (a request dropped early in the first cycle after a
       register or sample reset): passes, after the interface stated that a
       request dropped before the port takes it is no transfer
   * - C1
     - Fed at single points on every other M9 strap, VDD only up to
       x = 122 um and neither rail above y = 187 um, the routed block dropped
       8.75% on VDD and 5.34% on VSS at SS. Fed from a bump array over the
       whole outline it still dropped 5.3%: an 8.36 um SRAM column drawing
       80 mA had one M7 strap of each rail (10.8 um), and the rows at the
       macro edges in the gap of lane column 0, where the clock taps sit,
       reached M6 only over 5 um of 0.12 um M5.
     - high
     - Feed points from a checkerboard bump array, 28.8 um apart with 16 um
       pads, centered on the outline, and power over the workload's
       accumulation cycles (8.2 mW per SRAM). M5 at 2.7 um, M7 at 5.4 um,
       M8 and M9 at 7.2 um centered on the bumps ("Mauchline-EACC plan",
       section Power grid).
     - sign-off ``ir`` on the rebuilt layout (record "IR drop and the power
       grid"): VDD 2.00% (12.6 mV) and VSS 2.48% (15.6 mV) at the clock
       taps of lane column 0, smallest SRAM power 8.21 mW: passes
   * - C2
     - On the routed layout, 698 of 17,486 clock pins had up to 106.4 ps of
       slew at TT, against 60 ps, first at
       ``u_classifier.u_cross.step_copy[0]``. The tree cells of FRONT,
       CLASS, HIST, the ungated branch and cfg_clk belong to no region, so
       legalization put them in the central macro channel, and their leaves
       drove 15 to 21 registers over 110 to 146 um of wire. The SRAM clock
       buffers, sized for delay alone, gave 95 ps.
     - high
     - Taps and tree cells join their loads' region and stand at the middle of
       their loads. SRAM clock buffers are BUFx8 or larger. The clock stage
       reports the clock-pin slew at SS and TT.
     - ``clock_closure`` run: 45.3 ps at TT in ``6_cts.rpt``, sign-off check
       ``clocks`` on the routed layout: 46.0 ps at worst in its TT timing.
       Release run, sign-off ``clocks``: 23.4 ps at TT, no pin over: passes
   * - C3
     - The trunk report on the routed layout gave 70.3 ps of skew over all
       smp_clk sinks, against 60 ps, after 55.3 ps on the clock stage's
       estimate. The estimate of the long leaf nets of C2 was up to 31 ps
       too slow, so CLASS started at 293.2 ps once routed. With the leaves
       moved, the estimate of the long branch nets still put READ 20 ps late
       and the port registers 8 ps early.
     - high
     - The fix of C2, and a balance step in the ECO on the extracted database:
       a delay stage more or less in front of a region's gate, chain buffers
       and port taps sized to CTS_INSERTION.
     - ``clock_closure`` run: ``make trunk-report`` on the ECO database,
       24.7 ps of skew, port registers at 331.0 to 342.7 ps, largest
       insertion 354.0 ps: passes. Release run: 37.5 ps, 327.9 to 345.9 ps,
       365.4 ps: passes
   * - C4
     - Sign-off's DRC finds M4.S.2 (40 nm tip to tip on one track) between
       52 signal pins of every ``fakeregfile_128x64`` and the VDD or VSS bar
       behind each, which the kit's abstract draws 24 nm apart. There are 410
       markers on the 74 of 368 windows drawn, in all five SRAM columns.
     - high
     - None in the layout, since the gap lies inside the SRAM's own view. The
       SRAM view or sign-off's treatment of a black-box macro's own shapes
       must change (open in ``signoff/pending``).
     - ``signoff run --only drc``: 410 markers on the layout of the second
       sign-off run, and the same 410 with every pin wire ending 40 nm from the
       bars.
       ``make drc-full`` on the release GDS, every window: on M2 to M9 and
       V4 to V9 only these gaps, 2,808 marker edges; M1 and V1 to V3 not
       finished (records "M4 tip spacing at the SRAM pins", "Release 1.0
       sign-off run")
   * - C5
     - The chains were stitched by location before the clock tree, so many
       hops ran from a flop clocked early to one clocked late. Before hold
       repair 1,355 of the 17,478 hops missed the 5 ps hold margin, and
       2,829 of the 5,984 cells of hold repair stood on scan hops.
     - medium
     - After the tree and before hold repair the chains are stitched again
       in order of clock arrival, by leaf net, with the same flops and
       lengths (``flow/restitch.tcl``, record "Scan chains in order of clock
       arrival").
     - ``make cts`` with the change: 168 hops under the margin, 3,790 cells
       from hold repair, 395 on hops (6_restitch.rpt, 6_cts.rpt). After the
       ECO 831 hold cells on hops against 4,290, and 2,713 fewer cells.
       ``make scan-shift`` on ``9_eco.v`` and ``make eqcheck``: pass
   * - C6
     - Every closure change moves the margins, which stood at +9.0 ps setup
       and +3.6 ps hold (an SRAM input at FF) in the second sign-off run. On
       the closed layout the ten worst setup paths are ``smp_data`` and
       ``smp_phase`` inputs into the port registers at SS. Each carries about
       100 ps of delay cells that hold at FF asks for, because the minimum
       input delay is zero against a reference register that arrives later
       than the port registers. The ten worst hold paths are register to
       register at FF between the trees of two taps, at the ECO's margin.
     - medium
     - The ECO keeps 5 ps of setup and 10 ps of hold in hand at SS, TT and FF
       on extracted wires, and repairs slew there as well. The input budget
       itself is fixed by the requirements and cannot move.
     - Release run (record "Release 1.0 sign-off run"): setup +1.8 ps at
       ``smp_data[315]``, hold +9.6 ps at FF, both modes: passes
   * - C7
     - Sign-off times the ``smp_`` and ``dec_`` ports against the mean
       arrival of the block's own port registers, while the requirements put
       the neighbors' clock at 340 ps. A block whose port registers sit away
       from 340 ps could pass sign-off and still miss at the chip.
     - medium
     - The trunk report also times the 433 ps budgets against a fixed 340 ps
       at SS and FF. The figure is given at SS, so only the SS rows are
       judged.
     - ``make trunk-report`` on the released database: port registers' mean
       336.5 ps, and against 340 ps at SS inputs +24.7 ps setup and +56.5 ps
       hold, outputs +32.1 ps setup and +70.5 ps hold: passes
   * - H1
     - Release 1.0 carries no spare cells, so after tape-out no fix can be
       made in metal alone.
     - medium
     - 61 spare groups of 17 gates and flops and a tie cell (1,098 cells,
       149.4 um2) are placed after global placement, in every region in
       proportion to its logic, the register file and the ungated control
       apart. Gates stay under ``dont_touch``, flops hang on their area's
       tree. The flops are ``SDFHx1`` with D, SI and SE tied, off the scan
       chains, since the kit's ``DFFHQNx1`` breaks V1.S.4 on its own
       (``flow/spares.tcl``, integration notes, section Spare cells and
       metal-only changes).
     - ``make check-layout`` on the release (record "Release 1.1 sign-off
       run"): 1,098 spare cells, every region, gates under ``dont_touch``:
       passes. ``make check-floorplan``: 122 spare scan flops with their
       inputs tied, on no chain: passes (cases: a spare on a chain, a plain
       spare flop). The whole-die DRC: passes. The first run of the release
       (076ee10), with ``DFFHQNx1`` spares, had 122 V1.S.4 markers there
   * - H2
     - ``ID`` was the constant ``0xEACC0000 + LANES``, which synthesis folds,
       so software cannot tell a metal fix from the base.
     - medium
     - ``ID`` bits 15:8 hold a revision, each bit from a kept tie cell with
       one of the other kind beside it; release 1.1 reads revision 1
       ("Mauchline-EACC interface", section Register port).
     - Sign-off bench (the reset-value and ID checks read ``0xEACC0108``)
       and equivalence of both netlists with the RTL: pass. ``make
       metal-eco`` sets revision 3 on the routed database by moving one net
       to the partner tie cell: no cell moved, 0 router violations, and
       against the released GDS only two M2 polygons and six vias differ:
       passes
   * - H3
     - The whole-die DRC of 1.0 did not finish, so M1 and V1 to V3 went
       unchecked on 294 of 368 windows and the front-end rules were checked
       only on the 74 that sign-off draws.
     - medium
     - The die is checked in tiles with halos from the deck's own lengths,
       six processes beside sign-off, the two latch-up lines in a stricter
       form cell by placed cell, and only markers between two shapes of one
       SRAM abstract set apart (``scripts/drc_full.py``).
     - Release run: every rule on 368 of 368 windows in 50 minutes beside
       sign-off, the latch-up form clean, the SRAM abstracts' gaps set apart,
       no marker judged: passes. The first run found the 122 V1.S.4 markers
       of H1 and failed. Cases for a gap across a tile border and one at a
       four-tile corner fail and count once
   * - H4
     - The scan chain order was not part of the hand-off views.
     - low
     - ``make views`` writes the chains as wired (DEF ``SCANCHAINS`` and a
       table), and ``make check-views`` traces them again in the netlist.
     - ``make check-views`` on the release run: eight chains as wired,
       17,486 scan flops once each, in the clock stage's order, and timing
       within 0.62 ps of sign-off: passes
   * - H5
     - The routed picture showed M6 and M7 only, with no pins.
     - low
     - A placement picture by region with the trunk, gates, taps, spare
       groups and pins by edge, and a routed picture with pins
       (``make picture-placement picture-routed``).
     - Pictures of the released database in ``doc/``
   * - H6
     - Four mutants survived without a test.
     - medium
     - Unit proofs under the specification's input rules for the
       classifier's down scan and the interpolator's reset, a gate activity
       check for the LANE7 enable, and the register link's ``ack_stage`` kept
       as a listed miss, because it only moves ``cfg_ack`` by one ``cfg_clk``
       cycle, which the specification leaves free (record "The four surviving
       mutants").
     - ``make mutant-proofs`` (9 of 9 cases) and ``make gate-activity``:
       pass; sign-off mutants 28 of 30 and 18 of 20
   * - H7
     - Setup at the sample inputs was +1.8 ps at SS while the same inputs
       had up to 47 ps of hold at FF: the input hold padding was sized past
       its need.
     - medium
     - The ECO gives back delay cells on each sample input down to a hold
       target of 13 ps at every corner (``ECO_INPUT_HOLD_TARGET``, record
       "Input hold at the sample ports sized in the ECO").
     - Release run: setup +15.0 ps overall, the sample inputs +42.3 ps
       against the constraints' reference and +57.8 ps against 340 ps (trunk
       report), hold +9.7 ps at FF and +11.7 ps at SS (``smp_data[24]``):
       passes
   * - H8
     - On the rebuilt layout of release 1.1 the routed layout check and the
       trunk report read input hold at -6 ps at FF, where sign-off's slack
       gave +9.7 ps: both read the SDC before the SPEF, so the port budgets'
       reference pin was chosen on unloaded wires, a FRONT register 17 ps
       ahead of the mean once loaded.
     - medium
     - Both checks read the SPEF first; the layout check times one corner a
       session. The clock-tree and routing stages read the SDC before their
       parasitics too, a likely cause of the input padding of H7, not
       changed in this release.
     - Release run: ``make check-layout`` hold +8.2 ps at FF, trunk report
       +9.9 ps at the inputs at FF: pass; layout check cases 21 of 21
   * - E1
     - The trial layout stage rerouted four nets outside its edit list
       (``net3383`` and three of the crossing histograms' nets, on M2 to M4),
       and its report listed and timed only the 37 nets it had touched. The
       plan said every other net was held.
     - medium
     - The stage compares the wiring of every net with release 1.1's DEF
       (``scripts/net_diff.py``), lists the nets the router moved, times them
       with the rest and stops on any wire outside M2 to M4 and V1 to V3. A
       later trial with the qualifier's gates in CLASS_02 moved a neighbour onto
       M5 and was stopped by that test. The gates now sit in CLASS_03.
     - Stage report ``spare_eco.rpt``: 0 nets moved, routing differs on M2 to
       M4 and V1 to V3 only
   * - E2
     - A comment of the edits file said every tapped net ran on M1 to M3, where
       ``net8065``, ``_0176_`` and ``_2192_`` have M4 wires in release 1.1.
     - low
     - Corrected to M1 to M4, as the plan gives it.
     - ``eco/acc_force/edits.tcl``
   * - E3
     - The trial's layer comparison wrote no output, so the trial had no layer
       result on record.
     - low
     - The comparison is a build step of its own that keeps its report and
       fails the build on a held layer (``make acc-force``,
       ``reports/layer_diff.rpt``).
     - ``make acc-force``: M1 (in via cells), M2, V1, V2, M3, V3 and M4
       change, M5 to M9 and V4 to V8 held
   * - E4
     - Both spare flops first held the inverse of their RTL registers, since
       the kit's scan flop has only QN. eqcheck then paired neither with its
       register and ended without a verdict after 1,875 s. With the polarity
       mended it still found no relation within 2,400 s, because the flops
       keep their spare names.
     - medium
     - Each flop holds its bit as the RTL does and the logic around it takes
       QN as the inverse (an OAI22 for the copy, a NAND2 at ``acc_1``). The
       edits file names the register each flop implements, the stage writes
       that map, and the final proof renames the two cells in its netlist copy
       (``scripts/rename_instances.py``), as an equivalence checker's name map
       does.
     - ``make acc-force-eqcheck``: EQUIVALENT in 27 s and 34 s (release run); sign-off's
       ``equiv``: 6 of 6
   * - E5
     - The plan named ``u_regfile.acc_force`` as the new crossing's source,
       which no cell of the ECO netlist carries, and sign-off fails a name
       that matches nothing.
     - medium
     - The register copies' crossing entry of the change's configuration names
       the spare flop ``spare_REGPORT_00_sdfhx1_0`` in the register's place.
     - Sign-off ``crossings`` on ``signoff/eacc_acc_force.toml``
   * - P1
     - An ICGx1 drives each 25 fF macro clock pin. A BUFx3 on two pins already
       gave 95 ps of slew at TT, so the gate gives far more and adds well over
       the planned 30 ps, which puts the pins late and breaks the clock-pin
       slew limit. (The first clock tree with ICGx1 gates measured 385 ps of
       slew and 188 ps of delay at SS.)
     - high
     - The port gate is an ICGx5 of its own wrapper (``eacc_sram_clock_gate``),
       45 ps and 45 ps of slew at SS into the pin. The clock tree stage aims
       the pins through the gate.
     - clock tree stage report (``6_cts.rpt``): clock-pin slew at SS 46 ps at
       worst, at an ``rclk``, none over 50 ps; trunk report of the release
   * - P2
     - No check notices a port gate that never gates: with both enables tied
       to 1 every test passed while the macros took 5,638 edges in cycles
       whose enable was low. Only the power run, outside CI, would show it.
     - medium
     - ``make gate-activity`` fails on a port or stage gate that never closes
       in the workload, and ``make bank-test`` compares every macro clock
       edge with the port's enable one cycle earlier. ``make check-gates``
       checks each bank gate's clock, enable, test enable and loads.
     - ``make selftest-gate-activity`` (a gate held open fails),
       ``make selftest-bank-test`` (a gate held open fails all seven tests),
       ``make selftest-checks`` (gate cases with a tied enable and a low test
       enable fail)
   * - P3
     - The plan gave about 550 ps of enable margin from a gate clock 40 ps
       early. With 5% OCV, 20 ps of uncertainty and the flop's clock-to-Q the
       enable has about 445 ps.
     - low
     - The plan gives the derated figure.
     - trunk report: enable slack at every port gate, SS and FF
   * - P4
     - The plan's table listed resized SRAM clock buffers that the change did
       not make, and its standard-cell saving of 3 to 4% is not supported by
       the listed measures (at most about 2.6%).
     - low
     - The buffers beside the SRAMs now start at BUFx2
       (``CTS_MACRO_CELLS``), and the stage gates were added as the measure
       that carries the standard-cell target (section Power).
     - sign-off ``power`` of the release, broken down by
       ``scripts/power_breakdown.py`` in the release record
   * - P5
     - The plan's status paragraph still called the RTL frozen at efb9679,
       and the clock gate wrapper's header named only regional gates.
     - low
     - Both updated.
     - none needed
   * - Q1
     - A stage gate can only choose a net of its region's tree, so its
       registers land where that net puts them. With a bank at 350.7 ps (the
       release 1.1 figure) a stage 30 ps late gives 380.7 ps, over the 380 ps
       limit, and stages 30 ps apart either way in one bank give 60 ps of skew.
     - high
     - The clock tree stage tries the four best nets for each gate and keeps
       the best landing, puts leaves only where the registers spread, and
       reports the landing of every bank's stages (``6_cts.rpt``). The trunk
       report counts the stage registers in the regions, the skew and the
       largest insertion, and fails beyond 380 ps or 60 ps.
     - trunk report of the release (largest insertion and skew with the
       stage registers); ``6_cts.rpt``
   * - Q2
     - Stage registers that land up to 30 ps off their bank take hold at FF
       from the bank's other registers: B1 to B2 (8 bits a bank) and B3 to B4
       (40 bits a bank) fall to -9 and -25 ps at the worst landings, about
       1,300 to 2,400 delay cells.
     - medium
     - Hold repair pads what is short, and the landing is held near the bank's
       mean (Q1). The hold cells are counted in the clock tree stage report.
     - sign-off ``slack`` (hold at FF) of the release; hold cells in
       ``6_cts.rpt``
   * - Q3
     - A clear one or two cycles after the last update of a word is
       overwritten by that update, and a readout read up to three cycles after
       it returns the old value; the bank's assertions catch neither, and the
       one that forbids a clear three cycles after the update forbids a case
       that works. The same holds without the stage gates.
     - low
     - No change: a clear or readout starts only from IDLE, after DRAIN has
       let the updates in flight reach their SRAMs for 32 cycles
       ("Mauchline-EACC interface", section Sample-domain states), which the
       bench's ``counters`` and ``control`` runs exercise. Listed as a
       weakness of the bank's own assertions.
     - bench runs ``counters`` and ``control``; ``make bank-test`` (three
       idle cycles before every clear and readout)
   * - Q4
     - The plan described ICGx2 stage gates with a leaf level hung through a
       buffer of the bank, SRAM clock buffers of BUFx8 and up, and every gate
       open in reset.
     - low
     - The plan now describes the ICGx8DC gates hung directly on the tree, the
       BUFx2 to BUFx8 SRAM buffers, and the bank gates closing in reset, which
       nothing behind them needs.
     - none needed
   * - Q5
     - The plan's cell and power figures did not follow: at most 5,103 enable
       multiplexers can go, and the gates' own power was not estimated.
     - low
     - The plan gives the multiplexers as about 5,100 and the gates' own power
       as measured (16 uW an ICGx8DC, 1.8 mW in all).
     - sign-off ``power`` on the trial layouts and the release
   * - G1
     - The leakage stage timed the functional mode with the 1.5 GHz
       constraints unless its SDC was given by hand, so with its 15 ps margin
       it could let paths fall to about -80 ps at 571.4 ps; on the grade's
       second build 7,302 internal endpoints had less than 80 ps at SS.
     - high
     - The stage takes the 56 GS/s functional SDC (``VT_FUNC_SDC``), whose
       period is the shorter and whose hold checks equal the 1.5 GHz ones.
     - sign-off ``slack`` of both configurations in the release 1.4 run
   * - G2
     - The trunk report kept a 433 ps port budget at the 56 GS/s grade and
       reported -41.9 ps (inputs) and -35.0 ps (outputs) against 340 ps on a
       layout that met the grade.
     - medium
     - The report reads the period and the budget from the grade's SDC and
       names the grade on its first line.
     - trunk cases (a missing grade, an SDC without a budget, the first line
       at each grade); ``doc/trunk_report_56g.txt``
   * - G3
     - Neither ``make signoff`` nor CI ran the 56 GS/s configuration.
     - medium
     - ``make signoff`` runs both configurations one after the other and
       checks each grade's views and trunk report; CI runs the grade's early
       sign-off and trunk report.
     - the release 1.4 run, ``make ci``
   * - G4
     - The ``drc`` tool row of ``signoff/pending`` was keyed ``eacc``, which
       does not reach the configuration named ``eacc_56g``, so the grade's
       whole run would have ended FAIL on the same SRAM abstract markers
       that leave the 1.5 GHz run OPEN.
     - medium
     - The row is keyed ``eacc*``.
     - the release 1.4 run's 56 GS/s verdict
   * - G5
     - ``design_56g.json`` named the 1.5 GHz functional SDC as the flow's,
       which sign-off noted at the grade.
     - low
     - It names the grade's SDC.
     - sign-off ``sdc`` at the grade, without the note
   * - G6
     - The plan derived the port, macro and gate-enable budgets at 666.7 ps
       only, while the layout is closed at 571.4 ps, where they leave 123 ps
       in and 51 ps out (derated), 269 ps for the macro read and 257 ps of
       wire after a gate's enable flop.
     - low
     - The plan's section Budgets gives both grades.
     - trunk report at the grade (FRONT enable, output setup)
   * - G7
     - The 56 GS/s bench ran ``smp_clk`` at 572 ps, because its 1 ps
       timescale rounds the 285.7 ps half period, so the grade's power was
       read about 0.1% low.
     - low
     - ``design_56g.json`` gives the bench a timescale of 1ns/100fs; the locked
       bench is unchanged.
     - the grade's ``workload`` run reports ``smp_clk`` at 0.571400 ns
