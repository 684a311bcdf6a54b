Mauchline-EACC plan
===================

Mauchline-EACC (level ``eacc``) builds the eye diagram of one PAM4 channel of
the oscilloscope's acquisition ASIC. Every cycle of ``smp_clk`` (1.75 GHz in
the 56 GS/s grade, 1.5 GHz in the 1.5 GHz grade) it takes 32 ten-bit samples
from the ADC, decides the PAM4 level at each UI center, tracks the four levels
and three thresholds, and adds one eye point per lane to 32-bit counters held
in 27 SRAM macros. With accumulation stopped the
counters stream out on a 64-bit valid/ready port on ``rd_clk``. The block is
hardened flat in ASAP7, on a planned trunk for ``smp_clk`` with 12 regional
clock gates. What is seen at the ports and registers is specified in
"Mauchline-EACC interface".

Cell and macro figures below are read from the kit's Liberty and LEF files, and
the cell, view and table point are named where they are used. The plan was
first written with estimates for everything else. Where a run has since
measured a figure, the measured value stands beside the estimate and names the
run record under ``runs/`` that gave it, by its title. The RTL was frozen at
commit efb9679 (record "RTL freeze") for releases 1.0 and 1.1. Release 1.2
added ``CONTROL.ACC_FORCE`` by metal, and release 1.3, a new base-layer
spin, takes it into the RTL and adds the clock gates inside the banks (section
Power). Release 1.4, another base-layer spin, closes the same function at the
56 GS/s grade as well (section Speed grade). Figures given with a stage report up to scan stitching
(2_floorplan.rpt, 5_place.rpt, 5a_stitch.rpt) are those of release 1.1 unless
the release 1.3 record gives new ones. Figures marked "trunk report" are read from the trunk report of
the routed database, which is committed with "Mauchline-EACC integration
notes", and the figures of the routed layout as released are those of the
release record. Figures on estimated wires or on the SRAM's typical-only view,
and every power figure, are still estimates. Where the plan was changed by
review, the case is named in parentheses (R1 to R10, S1 to S6, as listed in
"Mauchline-EACC design review").


Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
     - Clock region
     - Placed in
   * - slicer
     - port registers, phase of each sample, UI-center flags, 96 threshold
       comparators, decision outputs
     - FRONT
     - front band, each slot beside its pins
   * - level tracker
     - sign-error votes, four levels, thresholds at the midpoints, four copies
       of the thresholds (one per group of eight slots)
     - FRONT
     - front band, each copy beside its group
   * - classifier
     - 64-sample buffer, transition classes, plane masks, window choice, the
       aligned 20-sample window for the lanes
     - CLASS
     - a full-height strip west of the histogram band, and south of the
       histogram macros
   * - lane (x ``LANES``)
     - 4-tap interpolator at the lane's time bin, amplitude bin, bank engines
     - LANEk
     - logic band west of its macro column
   * - histograms
     - crossing time per class and amplitude per level, three bank engines
     - HIST
     - beside the histogram half column
   * - readout
     - read sequencer, read-data pipeline of equal depth, FIFO write side
     - READ
     - readout strip on the east edge
   * - control
     - state machine, gate enables, reset synchronizers, sample side of the
       register crossing
     - ungated ``smp_clk``
     - north of the histogram macros, the enable flops beside their gates
   * - register file
     - register port, registers, commands, status
     - ``cfg_clk``
     - north of the histogram macros, under the north pins
   * - FIFO read side
     - read pointer, readout port registers
     - ``rd_clk``
     - readout strip

Samples enter on the west edge and are decided in the front band. The front
band hands the registered samples, their slice values and center flags to the
classifier, which picks one window per cycle and broadcasts it eastwards to
every lane. Each lane interpolates its point and updates up to three counters
in its own macros. The crossing and level histograms take their updates from
the classifier too. The rules for centers, windows, bins and counters are in
"Mauchline-EACC interface", sections Sample path, Level tracker and
Accumulation. For readout, the sequencer reads every macro in frame order and
the words travel east to the FIFO in the readout strip.

The lanes' time-bin position is drawn from the window LFSR, like the window
itself ("Mauchline-EACC interface", section Accumulation). The first
classifier stepped the position once per update, and a unit test of it showed
that each time bin still saw only three of the eight classes of the periodic
pattern 0, 1, 2, 3, 3, 2, 1, 0 (R8), so the position was moved onto the LFSR
(commit bc3c133).

The window broadcast (about 220 bits) crosses the four macro columns on M6 and
M7, over the macros. Where the wire does not fit in a cycle, a pipeline
register is added at every second column. The eastern lanes then update one
cycle later than the western ones, which changes no count because lanes never
share a counter, and the readout's equal depth counts the same registers.


Pipeline schedules
------------------

Decision path and level loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E0 is the edge that captures the samples in the port registers.

====  ==============================================  ================================================
Edge  Decision path                                   Level loop
====  ==============================================  ================================================
E0    port registers (samples, phase, ``smp_acc``)
E1    phase of every sample, 96 comparisons           level of each sample's slice value selected
E2    center flags and decisions                      sign-error votes, kept only at centers
E3    ``dec_data``, ``dec_valid`` registers           up and down counts per group of eight slots
E4                                                    totals per level
E5                                                    four levels updated (step ``2^LOOP_GAIN``)
E6                                                    midpoints written into the four threshold copies
====  ==============================================  ================================================

A decision leaves three cycles after its samples were captured, against the
four that the specification allows. Samples captured at E6 are compared at E7
against thresholds that already include the votes of the samples captured at
E0, so the loop is six cycles against the allowed seven. The testbench's
``workload`` run measures both latencies and reads 3 and 6 cycles in the
sign-off bench check on commit d2e9fab. The spare cycle of each path is left
unused. Each threshold copy drives only the 24 comparators
of its group of eight slots, where a single copy would have to drive all 96
across the 320-bit bus, and that is what lets the write at E6 fit in one
cycle.

Bank engine
~~~~~~~~~~~

Every macro has one bank engine that does one read-modify-write per cycle. For
an update issued at edge c:

=====  ======  ==========================================================
Stage  Edge    Work
=====  ======  ==========================================================
B0     c       word address and half registered
B1     c+1     macro read (data about 240 ps after the edge)
B2     c+2     read data registered
B3     c+3     incremented counter registered (saturating, with forwarding)
B4     c+4     macro write of one half (mask from two flops)
=====  ======  ==========================================================

The read at c+1 sees every write made at edge c or earlier, and a write at the
same edge as the read is not seen, because the macro returns the old word.
The updates issued at c-1, c-2 and c-3 write at c+3, c+2 and c+1, all too late
for this read. Their new values sit in B3 and in two history registers behind
it, so the increment at B3 chooses among those three and the macro data,
newest first, on a match of word and half. An update issued at c-4 writes at
c exactly and is seen by the read. Three forwarding stages are therefore both
needed and enough. For example, updates of one counter at c, c+1 and c+2 all
read the same stale word, and they are counted as three because each takes
the value that the previous one is about to write.

The increment and the four-way select form the only one-cycle loop of the
bank. Clear writes ``CLEAR_VALUE`` into all 128 words of every macro in
parallel (128 cycles), and readout uses B0 to B2 with the update path idle.
Control keeps the three apart by state, so the bank needs no arbitration.

Readout pipeline
~~~~~~~~~~~~~~~~

Every macro's read data reaches the FIFO after the same number of cycles D,
whichever column it comes from (R7). A column nearer the readout strip holds
its word in one extra register for each chain stage that the words of the
westernmost column pass before reaching it. Words therefore arrive in the
order in which they were read, one per cycle, and two reads never meet in one
chain register. The sequencer issues a read only when the free entries of the
FIFO, as seen on the write side, exceed the reads in flight. At most D reads
are in flight, and the write side sees the read pointer two or three cycles
late, which only makes the rule more cautious. The RTL fixes D at seven
cycles from the request register to the FIFO, through three registered AND-OR
stages (per macro column, per half of the die, and final). The round trip from
a word leaving the FIFO to its replacement arriving is then about D + 3 = 10
``smp_clk`` cycles (6.7 ns), in which ``rd_clk`` takes about seven words, so
the 16-word FIFO keeps the port busy.
A frame of 3,456 words then takes 3,456 ``rd_clk`` cycles (3.5 us) with
``rd_ready`` held high.


Memories
--------

All 27 memories are the kit's ``fakeregfile_128x64``: 128 words of 64 bits, one
read and one write port with their own clocks, a bit write mask, 8.36 by
33.6 um. All 210 signal pins are on the west side on M4, and the power pins
are M4 stripes across the macro. The kit has no usable simulation model for
it, so the project has its own, written from the LEF and Liberty pins.

.. list-table::
   :header-rows: 1

   * - Store
     - Counters
     - Macros
   * - eye planes (3 planes x 32 time bins x 64 amplitude bins)
     - 6,144
     - 24 (one per lane and plane at eight lanes, two at four lanes)
   * - crossing time per class (16 x 32)
     - 512
     - 2
   * - amplitude per level (4 x 64)
     - 256
     - 1

The macro has only a typical view: read data 218 ps after ``rclk``, setup and
hold of 50 ps on every input. Sign-off derates an instance that has only a
typical view by 10%, so we plan with 240 ps for a read. Every figure that rests
on this view is an estimate. Each clock pin of a macro is driven by a port
gate of its own on its region's gated clock, open only in a cycle in which
that port reads or writes (section Power). The macros keep their native orientation (DEF orientation
``N``), so the pins stay on the west side on the horizontal layer M4. Write
data is one 32-bit value driven onto both halves, and the write mask comes from
two flops (one per half).

Note that the kit's abstract draws each signal pin as a 24 nm square at the
west edge and starts the supply bars 48 nm in, so 52 of the 210 pins share an
M4 track with a bar and face it 24 nm away. The DRC deck's M4.S.2 asks for
40 nm and counts every such pair, whatever our wiring does, so no placement or
routing change can clear them (record "M4 tip spacing at the SRAM pins
(drc_m4)"). A cure has to come from the SRAM view, or from a DRC that leaves
out the spacing between two shapes of the same black-box macro. Sign-off's DRC
draws only 74 of the die's 368 windows, so ``make drc-full`` runs every rule of
the deck on every window, in tiles, and sets apart only the markers between two
shapes of one SRAM abstract.


Clocks and modes
----------------

=============  ==================  ==================  ==============================================
Clock          Frequency           Port                Clocks
=============  ==================  ==================  ==============================================
``smp_clk``    1.75 or 1.5 GHz     west edge, middle   everything but the two below, through 12 gates
``rd_clk``     1.0 GHz             east edge, middle   FIFO read side, readout port
``cfg_clk``    100 MHz             north edge          register file and register port
=============  ==================  ==================  ==============================================

``smp_clk`` runs at 1.75 GHz (571.4 ps) in the 56 GS/s grade and at 1.5 GHz
(666.7 ps) in the 1.5 GHz grade (section Speed grade). The clocks are
asynchronous to each other. Resets and the crossings are
described in "Mauchline-EACC interface", section Clocks and resets. There are
two modes, named ``func`` and ``shift`` in the constraints and in sign-off. In
``shift`` all three clock ports run at 100 MHz, ``scan_en`` is 1 and every
gate is open. The flow's own constraints leave ``scan_en`` free, because the
timer passes no clock edge through an ASAP7 clock gate whose enable is held at
1. The sign-off modes set it by case analysis.


Floorplan
---------

Die size
~~~~~~~~

The core is sized for 62% utilization at the start of placement:

``core area = (cell area + macro area) / 0.62``

where the cell area is the synthesized netlist with scan flops and taps. The
macros take 27 x 8.36 x 33.6 = 7,584 um\ :sup:`2`. Before any synthesis we
estimated about 10,000 um\ :sup:`2` of cells (85,000 cells at about 0.12
um\ :sup:`2` each). That gives 28,361 um\ :sup:`2`, and at 3:2 with the long
edges west and east the core is about 137.5 um wide and 206.3 um tall.

The first synthesis at eight lanes gave 10,810 um\ :sup:`2` of standard cells
in 74,796 cells (record "First synthesis and the lane count"), 8% over the
estimate. The floorplan script also counts every flop at the size of its scan
twin and adds the taps, so the core came out larger than planned. On the
current build the script reads 11,960.7 um\ :sup:`2` of cells, 267.3 um\ :sup:`2` of taps (9,167) and
7,584.2 um\ :sup:`2` of macros at 61.2%, a core of 146.88 by 220.32 um and a
die of 151.20 by 224.64 um (2_floorplan.rpt).

.. code-block:: text

                              north: cfg_*, scan_*
      +-------+---+---------+--------+--------+--------+--------+------+
      |       |   | regfile,| lane   | lane   | lane   | lane   |      |
      |       |   | control | logic|M| logic|M| logic|M| logic|M|      |
      |       | C +---------+ LANE0|M| LANE1|M| LANE2|M| LANE3|M|      |
    W | FRONT | L | gates |H|      |M|      |M|      |M|      |M| READ | E
      | slots | A | HIST  |H+------+-+------+-+------+-+------+-+ FIFO |
      |       | S | logic |H| LANE4|M| LANE5|M| LANE6|M| LANE7|M|      |
      |       | S +---------+      |M|      |M|      |M|      |M|      |
      |       |   | CLASS   |      |M|      |M|      |M|      |M|      |
      +-------+---+---------+--------+--------+--------+--------+------+
                        M = lane macro column, H = histogram macros

The 24 lane macros stand in four columns of six, flush with the north and
south edges of the core. At eight lanes the north three macros of column j
belong to lane j and the south three to lane j+4. At four lanes a whole column
is one lane. Each column's pins face west to a logic band that holds the
resamplers, the bank engines and the pin-side channel. The three histogram
macros stand in a half column at mid-height, east of the histogram logic and
the clock gates. The register file and control sit north of them. The
classifier has a full-height strip west of them and the room south of them.
The readout strip runs along the east edge.

.. list-table::
   :header-rows: 1

   * - Direction
     - Plan (estimate)
     - Current build (2_floorplan.rpt)
   * - height, lane column
     - 6 x 33.6 um = 201.6 um
     - the same, leaving an 18.7 um gap at mid-height
   * - height, histogram column
     - 3 x 33.6 um = 100.8 um, centered
     - y = 61.92 to 162.72 um
   * - width
     - front 17, histogram band 18 (9.6 logic and a macro), 4 lane columns of
       21 (12 logic, 8.36 macro, halos), readout 8, in all 127 um
     - front 15.12, classifier strip 9.07, histogram band 19.01, lane tiles
       23.25 to 23.70, readout 9.33, in all 146.8 um
   * - core
     - 137.5 x 206.3 um at 62%
     - 146.88 x 220.32 um, 61.2% before placement and 63.1% after stitching
       (``scripts/check_floorplan.py``)

The columns need 201.6 um, and we keep about 2.4 um (nine rows) so that each
macro can sit on the M4 track grid. A core under about 204 um tall therefore
no longer holds six-high columns. At 62% and 3:2 that happens when the cells
take less than

``204^2 / 1.5 x 0.62 - 7,584 = 9,617 um^2``

so a first synthesis a few percent under the estimate (or the four-lane choice)
would have broken it (R1). The measured core is 220.32 um tall at eight lanes,
and four lanes would have given 211.7 um, so the arrangement stands. The
18.7 um gap between the north and south macros carries the window and the
trunk across the columns.

The logic bands between two columns are about 12 um wide. The stock tap step
leaves rows shorter than 14 um beside a macro without taps, so the floorplan
script places the taps in those bands itself. On the placed layout every cell
lies within 12.5 um of a tap against the kit's 30 um (record "Floorplan bands
from the unit areas").

Macro positions, halos, pin-side channels and placement regions are set by
script from this plan, finding the macros by their master.
``scripts/check_floorplan.py`` holds the placed design to them (utilization,
halos, pin sides, macro orientation, chains, routing layers). It passes on the
stitched layout of the current build.

Changes since the plan
~~~~~~~~~~~~~~~~~~~~~~

Four changes came out of the first layout runs:

* Classifier strip. The classifier came out at about 1,800 um\ :sup:`2`
  (11,900 cells), which the room south of the histogram macros could hold only
  with a middle band 50 um wide. That left the lanes and the front full and
  the register file region nearly empty, so the classifier got a full-height
  strip on the west side of the middle band as well (record "Floorplan bands
  from the unit areas"). The regions now sit at 0.52 to 0.61 of their area,
  with CONTROL at 0.22 (2_floorplan.rpt).
* Readout strip at 80% density. The strip also carries the read data of every
  column into the FIFO, and in global routing its vertical tracks overflowed
  where that traffic crosses mid-height (record "First routing"). The strip
  is now sized for 80% of the density of the other bands, which makes it
  9.33 um wide and fills it to 0.52.
* SRAM column positions. Detailed routing left about 2,100 violations at the
  pins of each column whose west edge lay on a multiple of 48 nm (the M5
  pitch), and none at the columns 32 nm past such a multiple (record "First
  routing"). The floorplan now moves every column west to 32 nm past a
  multiple of 48 nm, so that its east halo only grows. The histogram column
  stands at x = 35.888 um and the lane columns at 59.168, 82.880, 106.544 and
  130.256 um.
* Regions for unassigned cells. The placer keeps a cell that belongs to no
  region out of every region, so port buffers, repair buffers and the
  top-level logic all ended up in the macro channels, and an output port path
  missed setup by 26 ps (record "Placement with timing repair"). Such a cell
  now joins the region of most of its neighbours before global placement, and
  a cell that stands inside a region joins it before each legalization. The
  rest stay free in the pin-side channels, where the hold padding goes. The channels themselves are
  made by the regions, which stop 1.08 um short of each macro's halo, because
  partial blockages there had made detailed placement fail on the fixed taps
  under them (record "First placements").

Pins
~~~~

=====  =====  ==========  ======  =========================  ==================
Edge   Pins   Layers      Length  Tracks (first / second)    Length per pin
=====  =====  ==========  ======  =========================  ==================
west   435    M4, M6      206 um  4,297 / 3,223              0.47 um
east   69     M4, M6      206 um  4,297 / 3,223              3.0 um
north  94     M5, M7      138 um  2,864 / 2,148              1.5 um
=====  =====  ==========  ======  =========================  ==================

The west pins are grouped by slot: ten sample bits, two decision bits and the
``dec_valid`` bit of one slot together (13 pins), slots 0 to 15 north of the
middle and 16 to 31 south of it. ``smp_clk``, ``smp_rst_n``, ``smp_phase`` and
``smp_acc`` sit at the middle. A slot gets about 6.3 um of edge, 0.49 um a pin,
so alternating M4 and M6 leaves each pin about 20 M4 or 15 M6 tracks. The east
pins are centered on ``rd_clk``. The north pins sit over the register file and
control, between the front band and the first lane column (18 um, about
0.19 um a pin, which M5 and M7 together hold easily). The table uses the
estimated core. The measured edges are 220.3 um (west and east) and 146.9 um
(north), which only adds room, and the placed pin counts match the table.


Clock trunk and regional gates
------------------------------

The trunk runs from the ``smp_clk`` pin eastwards on M6 and M7, at double
width and spacing, to the 12 regional gates near its root. They stand in a
column at the west edge of the histogram band, level with the ``smp_clk`` pin,
each with its enable flop beside it. Each gate is the kit's ICG cell behind
the clock-gate wrapper and drives the tree of its region. The ungated branch
clocks only the control region (gate-enable flops, reset synchronizers, the
sample side of the crossings, the state machine). We planned it at about 3%
of the ``smp_clk`` flops against the allowed 15%, and it holds 219 of the
17,145 (1.3%) in the current synthesis. At four lanes only LANE0 to LANE3
exist, eight gates in all.

==========  =================================================================
Gate        Enable (each ORed with the sample-domain reset, then registered)
==========  =================================================================
FRONT       ``CHAN_EN``, with the disable sequence below
CLASS       state RUN, DRAIN, CLEAR or READ
LANE0-7     state RUN, DRAIN, CLEAR or READ
HIST        state RUN, DRAIN, CLEAR or READ
READ        state READ, or the synchronized readout reset
==========  =================================================================

The test enable of every gate is ``scan_en``, which has its own buffer tree.
Every gate has a real enable, so none is tied off by synthesis or left untimed
in the flow (R3). Because the reset is part of every enable, all regional
gates pass clock while the sample domain is in reset, which the synchronous
resets need. The port and stage gates inside the banks close in reset, since
no register behind them has a reset (section Power).
On a disable the control first forces the center flags to zero, and FRONT
closes only after the zero ``dec_valid`` has reached the output registers. The
ports then read zero, and the classifier sees no frozen flags (S5, and
"Mauchline-EACC interface", section Sample path). ``scripts/check_gates.py``
counts the flops behind each gate in the netlist and fails on a gate whose
enable is constant. It passes on the current synthesis, with every gate
enabled by its own control flop and 682 (HIST) to 2,910 (FRONT) flops behind
a gate.

The clock tree stage builds this as drawn (record "First clock trees"). A
BUFx16f at the pin drives the trunk to the gates, each gate drives a BUFx6f
that feeds one tap for every 45 um of its region's height, and the tree builder
grows one tree per tap. Stages ahead of the gates then balance every region
towards 340 ps. The trunk nets carry the double width and spacing rule but no
layer range, so keeping them on M6 and M7 is left to the router.

Legalization keeps a cell that belongs to no region out of every region, and
at first the builder's buffers and the taps were such cells. They ended up in
the central macro channel, 40 to 55 um from the registers of FRONT, CLASS,
HIST, the ungated branch and ``cfg_clk``, whose leaves then gave up to
106.4 ps of clock-pin slew at TT against sign-off's 60 ps. Each tap now joins
the region of most of its registers, and once the builder has finished, every
tree cell moves to the middle of its loads and joins their region. The SRAM
clock buffers were BUFx8 to BUFx16f while they drove the macro pins, because a
BUFx3 gave the clock pins of an SRAM 95 ps. Since release 1.3 they drive only
the two port gates and are BUFx2 to BUFx8 (section Power). The stage report gives the clock-pin slew at SS and TT. In the TT
timing of sign-off's clock check the worst is now 46.0 ps, at an SRAM
``rclk``, though the check had not finished when this was recorded (record
"Clock closure: leaf slew and skew on the routed database").

The placement estimate still errs on the double-width branch nets that run
from each gate along its row of taps. With the trees in their regions, READ
came out 19.7 ps later once routed than in the estimate. The ECO round
therefore balances the regions again on the extracted database, ahead of its
repair. A region whose mean at SS lies a stage or more from 340 ps gets a
delay stage more or less in front of its gate, and a port tap whose registers
are a stage early gets one in front of it. The changes are routed with the
round's incremental routing and read on the new extraction (same record).

Insertion and skew
~~~~~~~~~~~~~~~~~~

Every region is balanced to 340 ps, the insertion that the neighbors are
balanced to. The trunk reaches the gates at about 120 ps, which leaves about
220 ps to reach the far corner of the lane columns (about 200 um of wire from
the gates). The FRONT tree is short in wire, so most of its 340 ps is buffer
delay that the balance adds to match the lane trees.

The trunk report (``scripts/trunk_report.tcl``, ``make trunk-report``) reads
these points with propagated clocks at SS and FF, by default on the routed ECO
database with its extraction. The table gives the plan beside the first clock
tree (record "First clock trees", commit d0c8bbc) and the routed ECO database
(trunk report), all nominal.

.. list-table::
   :header-rows: 1

   * - Point
     - Target at SS
     - Plan, nominal
     - Plan, derated (-5%/+5%)
     - First clock tree
     - Routed ECO database, release 1.1
   * - port registers
     - 320 to 360 ps
     - 340 ps, +-15 ps
     - 323 / 357 ps
     - 327.3 to 349.9 ps
     - 340.1 to 349.7 ps
   * - any sink
     - 380 ps at most
     - 340 ps, +-20 ps
     - 323 / 357 ps
     - 362.8 ps
     - 359.0 ps
   * - region means
     -
     - 340 ps
     -
     - 330.3 to 342.8 ps
     - 342.2 to 350.7 ps
   * - gate clock pins
     -
     - about 120 ps
     - 114 / 126 ps
     - 86 to 166 ps
     - 68.6 to 193.9 ps
   * - skew of ``smp_clk``, macro clock pins included
     - 60 ps at most
     - 40 ps at most
     -
     - 46.7 ps
     - 32.4 ps

The first clock tree was read on wires estimated from the placement, with clock
wires as M5, and passed every target. The estimate did not hold once routed. On
the build of commit 6063488 the skew grew from 55.3 ps in the estimate to
70.3 ps on the routed database, because the long leaves in the macro channel
were estimated too slow, one of 138 um by 31 ps (record "Clock closure: leaf
slew and skew on the routed database"). With the tree cells in their regions
and the balance step in the ECO, the routed database meets every target. With
the derate its port registers see 299.1 ps early and 363.2 ps late (trunk
report).

Insertion and skew are read on the propagated arrivals at SS without the OCV
derate, because the 5% derate belongs to the checks that use those arrivals
(port budgets, setup and hold). Applied to the latency itself, it would narrow
the window to 320 / 0.95 = 336.8 to 360 / 1.05 = 342.9 ps, which no tree with
a 30 ps spread meets (R10). The trunk report lists the derated early and late
arrivals beside the nominal ones.

Gate enable timing
~~~~~~~~~~~~~~~~~~

An enable is launched by a flop of the control region at leaf latency and
captured by a gate that sees the clock near the root. With ICGx1 (LVT, SS,
ENA setup 52 ps at 20 ps enable slew and 40 ps clock slew):

``666.7 + 0.95 x 120 - 1.05 x 340 - 20 - 52 = 352 ps``

for the flop and its wire. After the flop's clock-to-Q (80 ps, see Budgets)
about 270 ps remain for the wire, so the enable flops sit beside their gates.
On the routed ECO database the enables meet their setup at SS with 195.0 ps
to spare at FRONT and 252.3 to 334.1 ps at the other gates (trunk report). The
first clock tree left 126.5 ps at FRONT.

Hold at the macros
~~~~~~~~~~~~~~~~~~

The macro asks for 50 ps of hold at every corner, because its view is typical
only. Clocking the macros early cannot cover that. At FF the tree is about 0.58
of SS, and an advance large enough would break the skew target. The macro clock
pins are therefore taken off the tree builder's macro tree and hung on their
region's tree, at most about 10 ps before their bank's registers, and hold is
met by padding at the macro inputs (R6).

A worst input at FF needs 50 ps of hold, 8 ps of uncertainty and up to 20 ps
of clock derate, less the 6 ps advance and the flop's 37 ps clock-to-Q (LVT,
FF, derated), so up to about 35 ps of padding. That is one to three of the
kit's delay cells (14 to 31 ps each at FF). At SS the same cells add about
60 ps to the write path, which has about 470 ps of room. Each macro has about
50 driven nets (addresses, enables, 32 write-data nets and two mask nets) on
144 pins, so the 27 macros have about 1,350 nets on 3,888 pins. The pin-side
channel keeps room for 2,000 to 6,000 padding cells, and the cell estimate
includes them. The bank's address and data registers sit beside the pins.

The clock tree stage gives each macro a buffer on its region's tree, which
feeds the macro's two port gates, moved and sized so that the pins come just
before the mean of the bank's registers. On the build of commit 63456a5 they came between 1.7 ps
after and 18.5 ps before that mean, and three macros led by more than the
planned 10 ps (11.4, 16.7 and 18.5 ps, 6_cts.rpt). These buffers have since
become BUFx8 or larger (section Clock trunk and regional gates), and the
advance has not been read again. The padding took far fewer cells than we
allowed for:

=======================================  ====================  ==================
Hold into the macro inputs at FF         First clock tree      Commit 63456a5
=======================================  ====================  ==================
before padding                           -27.5 ps              -21.0 ps
after padding                            5.0 ps                5.0 ps
after general hold repair                9.7 ps                9.1 ps
delay cells at the macro inputs          296                   187
=======================================  ====================  ==================

With the tree cells moved into their regions, hold into the macro inputs
before padding read -19.4 ps against -33.0 ps on the build before, yet the
padding rose from 247 to 721 delay cells, for a reason not yet looked into
(record "Clock closure: leaf slew and skew on the routed database").

General hold repair after the tree added 5,578 buffers on the first tree.
About 2,800 of them stood on scan hops and 1,185 ahead of the input port
registers. The scan hops needed them because the chains had been ordered by
location before the tree existed. The chains are now stitched again in order of clock arrival
(section Scan), which cut hold repair after the tree from 5,984 to 3,790 cells
and those on scan hops from 2,829 to 395 (record "Scan chains in order of
clock arrival"). These figures rest on estimated wires and on the SRAM's
typical-only view, so they are estimates. On the routed layout sign-off's
timing keeps 14.0 ps of hold into the macro inputs at FF (record "Clock
closure: leaf slew and skew on the routed database").


Power
-----

At the workload (sign-off ``power``: the bench's ``workload`` run on the
routed netlist, mode ``func``, SS, over the 1,590 ns of its accumulation
window) release 1.2 drew 292.2 mW. Three quarters of it are the SRAMs' clock
pins. The macro's Liberty view charges 1.345 pJ on every rising and every
falling edge of ``rclk`` and of ``wclk``, whether the port reads, writes or
idles, so each pin costs 4.04 mW at 1.5 GHz and each macro 8.07 mW. The
breakdown below is ``scripts/power_breakdown.py`` on the instance table of
that run. Clock cells are the trunk, the taps, the builder's buffers and the
gates; everything else that is not a register counts as combinational, the
timing and hold repair buffers included.

=======================================  ============  ============
Group (release 1.2, workload, SS)        Power         Share
=======================================  ============  ============
SRAM clock pins and accesses             218.5 mW      74.8%
SRAM leakage                             3.5 mW        1.2%
clock tree and gates                     15.9 mW       5.4%
registers (17,608 flops)                 35.1 mW       12.0%
combinational (67,000 cells)             17.6 mW       6.0%
standard-cell leakage                    1.6 mW        0.6%
standard cells in all                    70.2 mW       24.0%
=======================================  ============  ============

Most macro clock edges do no work. In the workload every bank's read and
write enables were high in these shares of the cycles (activity of the same
run): the banks of plane 0 99.7%, of planes 1 and 2 37.0% and 37.7%, the two
crossing banks 50%, the level bank nearly 100%. The plane table's reset value
sends a point to 1.75 of its lane's three planes on average.

Of the register power, about 1.6 uW per flop is its clock pin alone (an
``SDFHx1`` LVT whose data never changes draws 1.58 uW), about 28 mW in all, so
a flop pays mostly for being clocked. Flops that the workload leaves constant,
such as the slicer's phase pipeline and the lanes' clear words, have no enable
in the RTL and would need one.

Measures of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ===================  ==========================================
Measure                                Expected saving      Cost
=====================================  ===================  ==========================================
port clock gates on every SRAM         about 89 mW          54 ICGx5 cells, a gate delay of about
(``rclk`` and ``wclk`` each behind     (218.5 to about      45 ps between each SRAM's clock buffer and
an ICG enabled by the port's own       129 mW at the        its pins, taken back by hanging the buffer
read or write register)                workload's shares)   earlier on its region's tree
stage clock gates in every bank        about 3.4 mW of      108 ICGx8DC cells (76 um2), each about
(the B2 data register, the B2 choice   register clock       16 uW of its own; about 5,100 feedback
registers, the B3 write registers and  power, less the      multiplexers go, since a gated register
the B4 history, 189 flops a bank)      gates' 1.8 mW        needs none
SRAM clock buffers resized             about 0.3 mW         none: each now drives two gate clock pins
                                                            of 2.2 fF instead of two macro pins of
                                                            25 fF, so it starts at BUFx2
threshold swap by slack after the      about half the       setup slack down to a margin on the
ECO (LVT to RVT, SLVT to LVT)          standard-cell        swapped paths, no area
                                       leakage, a little
                                       internal power
=====================================  ===================  ==========================================

The port gates change the clock structure only at the macros. Each stands
beside its macro's clock pin and drives it directly (an ICGx5 gives the 25 fF
pin about 45 ps of slew at SS, an ICGx1 gave 385 ps). They take the bank's
clock from the SRAM clock buffer, which the clock tree stage hangs on the
region's tree so that the pins still come about 5 ps before the mean of the
bank's registers. The enables are ``read_0`` and ``write_3``, the same flops
that drive ``ren_in`` and ``wen_in``. With the gate's clock about 50 ps
before the bank's registers at SS, 5% OCV and 20 ps of uncertainty, an enable
has about 445 ps after its flop's clock-to-Q, and hold at the gate is met by
that clock-to-Q alone. With a gate closed the read port holds its data, as it
does behind a low ``ren_in``, and the write port writes nothing, so the
function does not change.

The stage gates clock the bank's registers of B2 to B4, each stage by its
own load condition: ``read_1`` for the read data register, ``update_1`` for
the forwarding choice, ``update_2`` or a clear for the write registers and
``update_3`` for the history of the last write. Each gated value loads in
exactly the cycle in which the enable loaded it before and is read only in
the next, so the forwarding does not change. In the workload the banks of
planes 1 and 2 hold these registers in about 63% of the cycles and the
crossing banks in half, while the banks of plane 0 and the level bank load
them nearly every cycle. Their 36 gates drew 0.92 mW of their own and saved
nothing (record "Power recovery of release 1.3"), and the level bank's B3
gate missed its enable by 42.8 ps at the 56 GS/s grade (record "Release
1.3's layout at the 56 GS/s grade"). These nine banks are therefore built
without stage gates (``eacc_bank`` with ``STAGE_GATES`` at 0). Their stage
registers take the bank's clock with the same load conditions as register
enables, as in release 1.2, so they load in the same cycles and the
function is the same. That leaves 72 stage gates in the other 18 banks. At
four lanes plane 0 has two banks, each taking about half the points, and
both keep their gates, as the crossing banks do. Each gate (ICGx8DC) stands
amid its registers and drives them directly, through a BUFx6f for every 24 of
them where they spread over more than 30 um. It hangs directly on the net of
its region's tree below the taps that lands its registers nearest the mean of
the bank's other registers. A smaller gate with a leaf level, or behind a
buffer of the bank, put them 25 to 45 ps late even from the taps' nets, and
nets above the taps would load the branch. The gates close in reset, which
nothing behind them needs, since none of their registers has a reset. In
shift ``scan_en`` opens every port and stage gate, as it opens the regional
gates.

The hooks and the stage gates load the nets of the taps' trees, and they
hang there only after the stage has evened the taps of each region. On a
layout with release 1.1's core that left the registers of one tap up to 50 ps
from those of the next (record "Release 1.1's outline held"). The stage
therefore aims each region tap at 340 ps once every load stands, on the
registers that it drives without a gate between, hangs the stage gates again
on the moved nets, sizes the taps twice more and retunes the hooks last. On
the held core the taps then lie within 11 ps of the target, and the skew
over every sink of ``smp_clk``, SRAM pins and stage registers included, is
42.5 ps in the trial build.

The leakage swap times the port budgets through a reference register's clock
pin, so the flops below that register's leaf parent keep their flavour: a
swap there would move every port path at once, where no cell of the batch
lies. Each path may lose at most 0.2 ps below its margin, or below its slack
before the stage where that was lower.

Measured on trial layouts with sign-off's power check (records in the
release 1.3 record), the port gates alone gave 202.0 mW (SRAMs 129.1 mW,
standard cells 69.4 mW), and with the stage gates 197.6 mW (standard cells
65.0 mW, 7.4% below release 1.2, 79,891 cells against 85,986). The leakage
swap is then needed for the standard cells' 10%.

Power grid
----------

==========  =========  ===================  ==============================================
Layer       Width      Pitch of a pair      Use
==========  =========  ===================  ==============================================
M1, M2      0.018 um   every row            rails along the rows
M5          0.12 um    2.7 um               straps over the logic
M5          0.12 um    1.08 um              macro grid over each SRAM's M4 power bars
M6          0.288 um   5.4 um               straps
M7          0.544 um   5.4 um               straps (also the top signal layer)
M8, M9      1.6 um     7.2 um               straps, the block's supply pins on M9
==========  =========  ===================  ==============================================

Signal routing stops at M7, so M8 and M9 carry only power. The chip feeds the
block from a flip-chip bump array above it, through the pad layer onto the
block's M9 straps, which are its supply pins. The feed points of the IR
analysis model that array, the same for both rails and independent of the
block's own drop:

- VDD and VSS bumps alternate in a checkerboard, 28.8 um apart along x and y,
  so each rail's bumps are 40.7 um apart on the diagonals.
- The array is centered on the outline: six columns from x = 3.6 um and eight
  rows from y = 11.52 um, so that every edge has bumps of both rails 3.6 um
  (east and west) or 11.52 um (north and south) inside it.
- Each bump has a 16 um pad, the pad width of the sign-off command's closing
  notes (section asap7), and feeds its rail on the M9 straps under the pad,
  at points 4 um apart along each strap.

Micro-bump pads are usually a little over half the bump pitch, and with 16 um
pads that gives 28.8 um, a gap of 12.8 um between neighbouring pads. That is
four M9 pitches, so every pad lies over the straps in the same way. The M8 and
M9 pairs are centered on the bump columns and rows, and each pad lands on two
or three straps of its own rail. ``scripts/bump_sources.py`` writes the feed
points from the layout's M9 straps and fails if a pad lands on none.

IR drop is judged at SS against 3% per rail (R9), 18.9 mV of 0.63 V. The
power comes from the workload run's 2,400 accumulation cycles (3,210 to
4,800 ns), in which every SRAM is clocked and the counters are updated. There
each SRAM draws its view's own 8.2 mW, against the 3 mW that the requirements
assume, and the logic draws 74 mW. That is 296 mW in all, 470 mA per rail, or
9.1 W/mm\ :sup:`2` over the core (record "IR drop and the power grid"). Over
the whole workload run, readout included, an SRAM draws 5.2 mW.

For the grid we scale a reference figure for this kit from the same closing
notes: a grid up to M9 at 1.6 W/mm\ :sup:`2`, fed under 16 um pads with each
rail's bumps 50 um apart, dropped 1.3%. The drop grows with the power density
and the square of the bump spacing, so such a grid would drop

``1.3% x (9.1 / 1.6) x (40.7 / 50)^2 = 4.9%``

here. Our grid therefore carries more metal where the current is. Each SRAM
column is 8.36 um wide and draws about 80 mA in six macros, so M7, M8 and M9
need straps of both rails over every column: M7 stands at the M6 pitch of
5.4 um and M8 and M9 at 7.2 um. The rows beside a macro edge reach M6 only
along M5, which is why M5 stands at 2.7 um. The straps cost routing tracks on
M5 and M7, and the doubled stacks from the M2 rails to M5 take 3.5% of the
router's M3 resource:

======  ===============================  ===============================
Layer   Tracks under straps, first grid  Tracks under straps, this grid
======  ===============================  ===============================
M5      12.5%                            17.4%
M6      13.5%                            13.6%
M7      11.5%                            22.4%
======  ===============================  ===============================

The first grid had M7 at 10.8 um and M8 and M9 at 14.4 um. The share counts
each track within a strap's width plus the minimum spacing, over the die's
length, from the grid's DEF (macro grid included). On the layout rebuilt with
this grid the drop is 2.00% (12.6 mV) on VDD and 2.48% (15.6 mV) on VSS, both
at the clock taps in the gap of lane column 0, and the SRAMs see at most
7.6 mV (record "IR drop and the power grid").


Routing
-------

Signals route on M2 to M7. The global router's capacity is reduced per layer
by the adjustments below, which were set one change at a time from the
congestion maps of overflowing routes (record "First routing"). Over the SRAM
columns M6 is the only horizontal layer, and the pin-side channels and the
gaps between north and south macros pinch M2 and M4, so every layer keeps
most of its capacity. M3 first kept 0.15 for pin access. After the readout
strip was widened, the last overflow sat on vertical tracks at the mouth of
the gap in lane column 0, where the clock taps of four regions meet, so every
vertical layer now keeps 0.05. Global routing may leave a single track over
on at most two gcell edges, which the detailed router resolves locally; its
violation count, which must end at zero, is the judge (record "Clean route").

======  ==========  ==========
Layer   Direction   Adjustment
======  ==========  ==========
M2      horizontal  0.05
M3      vertical    0.05
M4      horizontal  0
M5      vertical    0.05
M6      horizontal  0
M7      vertical    0.05
======  ==========  ==========

Timing through the flow of the build before the clock tree and scan changes
below (commit e28f687 and the same flow since 52b3035), at SS for setup and at
SS and FF for hold (ideal clocks at placement); the ECO row is timed at SS, TT
and FF on extracted wires:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Worst hold
     - Other
     - Report
   * - placement
     - +29.3 / 0.0 ps (-52.0 / -380.0 before repair)
     - +10.0 ps
     - 79,449 cells
     - 5_place.rpt
   * - scan stitching
     - +27.7 / 0.0 ps
     -
     - 8 chains
     - 5a_stitch.rpt
   * - clock tree
     - +6.1 / 0.0 ps
     - +5.0 ps
     - 6,358 cells added, 247 delay cells at the SRAM inputs
     - 6_cts.rpt
   * - global route
     - +8.6 / 0.0 ps
     - +7.1 ps
     - two edges one track over
     - 7_route.rpt
   * - detailed route
     -
     -
     - 0 router violations, 0 antenna violations
     - 7_route.rpt
   * - final, extracted
     - +6.4 / 0.0 ps
     - +5.3 ps
     - 89,251 cells, 13,459 um\ :sup:`2`
     - 8_final.rpt
   * - ECO at SS, TT and FF
     - +6.1 ps (SS)
     - +20.3 / +13.5 / +9.8 ps (SS / TT / FF)
     - 618 cells added, 0 router violations
     - 9_eco.rpt

Sign-off's own extraction and timing of this layout (record "Second sign-off
run") passes setup and hold in both modes at SS, TT and FF. The extracted
timing uses the SRAM's typical-only view at every corner, so it is an estimate
for every path through a macro. The clock tree and scan changes since then are
described in sections Clock trunk and regional gates and Scan, and the timing
of the routed layout as released is given in the release record.

Flat timing across a hierarchy does not apply: ``eacc`` is one flat level
with no hardened block inside, so its sign-off timing already covers every
path.

Scan
----

There are eight chains, each inside one clock domain, so no chain crosses
clocks and none needs a lockup latch.

=========  ============  ===============================================  ==========================
Chains     Clock         Flops                                            Length
=========  ============  ===============================================  ==========================
0 to 5     ``smp_clk``   all sample-domain flops, equal lengths           2,857 or 2,858 each
6          ``rd_clk``    FIFO read side and readout port                  90
7          ``cfg_clk``   register file and register port                  252
=========  ============  ===============================================  ==========================

ASAP7's scan flop (SDFHx1) has only the QN output, so every stage inverts and a
chain returns its data inverted when its length is odd. Synthesis maps plain
flops only to types that have a scan twin, and the flops are swapped after the
floorplan and stitched by location after placement, in west-to-east stripes
(record "Scan chains"). No chain ends on a synchronizer's first stage. Each of
the 22 first stages is stitched right ahead of its own second stage, and none of the 17,488 flops is left off a chain (5a_stitch.rpt). In ``shift`` every
gate is open and the clocks run at 100 MHz.

A location order knows nothing of the clock tree, so many hops joined a flop
clocked early to one clocked late, and about 2,800 hold buffers stood on scan
hops after the first clock tree. The clock stage therefore stitches every chain
again once the tree is built and its setup repaired, just before general hold
repair (``flow/restitch.tcl``). The flops of a chain are grouped by the leaf
net that clocks them, and the groups run from the latest arrival at FF near
``scan_in`` to the earliest near ``scan_out``, the nearest group within 3 ps
coming next, so that a hop seldom runs to a flop clocked later than its own.
The chains keep their flops, ports and lengths, every hop still runs from QN to
SI, and each synchronizer's first stage stays ahead of its second. A hop longer
than 20 um gets a BUFx4. Before hold repair, 168 hops are left under the 5 ps
hold margin against 1,355 in location order, and after the ECO 831 hold cells
stand on scan hops against 4,290 (record "Scan chains in order of clock
arrival").

The new order is written to ``6_scan_chains.tsv``, which the scan shift
simulation (``scripts/scan_shift.py``, ``make scan-shift``) reads for every
netlist from the clock tree on. It shifts 128 bits through all eight chains of
the routed ECO netlist, 17,486 flops, and passes (same record), and CI runs it
on that netlist. Sign-off times the shift mode with the functional one.


Budgets
-------

Port paths
~~~~~~~~~~

The external delays, 371 ps at the 56 GS/s grade and 433 ps at 1.5 GHz,
count from the mean clock arrival at the port registers, which leaves
571.4 - 371 - 20 = 180 ps, or 666.7 - 433 - 20 = 214 ps, for each path from
pin to register or register to pin. The flop figures are DFFHQNx1, LVT, SS
(0.63 V, 100 C), at 40 ps clock slew, 20 ps data slew and 2.88 fF of load.

============================================  ========  ========  ========  ========
Item                                          In, 56G   Out, 56G  In, 1.5G  Out, 1.5G
============================================  ========  ========  ========  ========
period less external delay and uncertainty    180.4 ps  180.4 ps  213.7 ps  213.7 ps
OCV on the port register's clock (5% of 340)  -17       -17       -17       -17
OCV on the mean arrival (5% of 340)           -17       -17       -17       -17
register spread about the mean                -15       -15       -15       -15
setup (8.1 ps)                                -8                  -8
clock-to-Q (75.9 ps, +5%)                               -80                 -80
left for wire and port buffer, derated        123 ps    51 ps     157 ps    85 ps
the same, nominal                             117 ps    49 ps     149 ps    81 ps
============================================  ========  ========  ========  ========

After the scan swap the port registers are SDFHx1 (clock-to-Q 77.5 ps, setup
23.0 ps at the same point), which leaves 135 ps in and 79 ps out, nominal, at
1.5 GHz, and 103 ps in and 47 ps out at the 56 GS/s grade. We
take no credit for pessimism removal on the shared trunk, which would give
back part of the 34 ps.

The input ports are where the routed layout is tightest. In sign-off's timing
after the clock changes, the ten worst setup paths all run from ``smp_data``
and ``smp_phase`` into the port registers, the worst with 2.8 ps
(``smp_phase[5]``). That path is an input buffer and four hold buffers, which
the input hold at FF put there (record "Clock closure: leaf slew and skew on
the routed database"). Those hold buffers were sized past their need, because
the clock-tree and routing stages repair hold with SS and FF in one session,
and read the constraints before their parasitics, so that the port budgets'
reference pin is chosen on unloaded wires. The ECO now gives them back down to
13 ps of hold at every corner (record "Input hold at the sample ports sized in
the ECO"). On the routed ECO database of release 1.1 the port registers sit
from 8.0 ps before to 7.1 ps after their mean of 336.1 ps, inside the 15 ps of
spread that the table allows, and the input setup keeps 42.3 ps at SS against
the constraints' reference and 57.8 ps against 340 ps (trunk report). With a minimum input delay of zero the spread
costs setup and hold alike.

Other budgets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Budget
     - Plan
     - Measured
   * - decision latency
     - 3 cycles of the allowed 4, at both grades
     - 3 (bench run ``workload``, sign-off bench check on commit d2e9fab;
       3 at 571.4 ps on commit ade54a1)
   * - threshold loop
     - 6 cycles of the allowed 7, at both grades
     - 6 (the same runs)
   * - macro read
     - 571.4 - 20 - 240 - 34 (OCV) - 8 (setup) = 269 ps to the B2 register
       at the 56 GS/s grade, 365 ps at 1.5 GHz
     - estimate only (typical-only SRAM view)
   * - increment and forward
     - one 32-bit saturating increment and a four-way select in a cycle
     - met, sign-off's setup passes in both modes at every corner (record
       "Clock closure: leaf slew and skew on the routed database")
   * - macro write
     - about 375 ps after clock-to-Q, setup, OCV and the 10 ps advance at the
       56 GS/s grade, about 470 ps at 1.5 GHz
     - estimate only (typical-only SRAM view)
   * - gate enable
     - 571.4 + 0.95 x 120 - 1.05 x 340 - 20 - 52 = 257 ps of wire after the
       flop at the 56 GS/s grade for a gate 120 ps down the trunk (about 350
       ps at 1.5 GHz); FRONT, 82 ps down, has about 220 ps
     - 195.0 to 334.1 ps of setup slack at SS at 1.5 GHz in release 1.1
       (trunk report); at 571.4 ps see the release 1.4 record
   * - SLVT
     - at most 28% of cells, LVT elsewhere
     - 9.35% of the ECO netlist's cells (``scripts/slvt_share.py``)
   * - cells
     - about 85,000 placed, flat
     - 87,156 after the ECO round (record "Scan chains in order of clock
       arrival")


Speed grade
-----------

The 56 GS/s ADC option clocks ``smp_clk`` at 1.75 GHz (571.4 ps). The ASIC
keeps one die for both options and bins it at test, so one database must sign
off at both grades. We build and close the layout at the faster grade: the
flow's constraints carry 571.4 ps and the 56 GS/s port budgets (371 ps), and
the 1.5 GHz grade then has 95.3 ps more on every ``smp_clk`` setup path and
its port budgets 33 ps more (35% of the longer period). Hold does not depend
on the period, since every ``smp_clk`` path starts and ends on the same edge,
and shift is one mode for both grades. The functional constraints take the
period from one variable per grade, from which the port budgets (65% of the
period), the scan ports' budget in ``func`` (half the period) and the bound
on the resets and crossings (one period) follow. Latencies stay 3 and 6
cycles, one under each limit, at both grades.

Release 1.3's layout timed at 571.4 ps (record "Release 1.3's layout at the 56
GS/s grade") misses functional setup at SS by 83.7 ps on 6,223 endpoints. The
misses lie between -67 and -84 ps in every unit, with the interpolators
worst, because synthesis and every repair had aimed at 666.7 ps and stopped
with 0 to 15 ps in hand nearly everywhere. So no class stood out that only a
new pipeline stage could mend, and the first step was the flow at the grade.
Its result decided the rest.

.. list-table:: Failing classes at 571.4 ps, their fixes and costs
   :header-rows: 1

   * - Class (release 1.3's layout)
     - Cause
     - Fix
     - Cost
     - Gain
   * - logic in every unit, -67 to -84 ps at SS
     - synthesis and repairs aimed at 666.7 ps
     - flow constraints at 571.4 ps, from synthesis to the ECO
     - synthesized area +0.7% (17,676 against 17,553 um\ :sup:`2`), SLVT
       before the leakage stage 12.7% of cells, power as below; no latency
     - internal paths +11.8 ps at sign-off (first build at the grade,
       before the leakage stage)
   * - sample inputs, -2.3 ps against the neighbors' 340 ps, -20.0 ps at
       sign-off
     - 180 ps after budget and uncertainty, less 34 ps of OCV on the two
       clocks and the register's setup, carry the input buffer, the hold
       padding and the wire; an input's setup at SS and hold at FF add up
       to 16 to 26 ps at sign-off
     - the flow at the grade; the ECO trims the inputs' hold at FF to 10 ps
       in place of 13, since those with the least setup held 15 to 17 ps
       at FF at sign-off
     - fewer delay cells; hold at FF of the trimmed inputs about 3 ps
       lower
     - +1.6 ps of setup at sign-off with the flow at the grade, and about
       4 ps more expected from the trim
   * - FRONT gate enable, +3.9 ps
     - the gate takes its clock 87 ps down the trunk, its enable flop the
       leaves' 340 ps
     - none beyond the flow at the grade: a flop clocked at the gate's own
       clock would sit about 250 ps before every other sink, past the 60 ps
       of skew that counts every sink
     - none
     - +38.0 ps at SS in the trunk report of the first build
   * - level histogram bank's B3 stage gate, -51.3 ps
     - enable from ``u_hist.clear_valid``, which also drives the clear
       multiplexers of all three histogram banks
     - stage gates left out of that bank (below)
     - as below
     - the gate goes; the crossing banks' B3 gates had +15.7 ps
   * - clock skew 42.5 ps, with the latest sinks behind stage gates
     - a stage gate's registers land up to 27 ps after the other registers
       of their bank (plane 0 +4.8 to +27.3 ps, plane 2 up to +24.1 ps,
       plane 1 up to +11.3 ps, in the clock tree stage of the first build
       at the grade); the banks of plane 0 and the level bank load their
       stage registers in nearly every cycle, so their 36 gates save
       nothing and cost 0.92 mW of their own (section Power)
     - stage gates only in the banks of planes 1 and 2 and the two crossing
       banks, 72 gates; the other nine banks load those registers through
       enables
     - 2,888 more cells and 1.2% more area at synthesis (69,261 cells,
       17,893 um\ :sup:`2`), mostly enable multiplexers; no latency
     - measured between the two builds at the grade (record "Closing the
       56 GS/s grade"): skew 45.9 to 42.7 ps, the largest insertion 365.7
       to 370.1 ps, still at a stage register; the level bank's enable miss
       goes; standard-cell power at 571.4 ps about 71.9 mW
   * - leakage stage
     - it kept 15 ps of setup against the 1.5 GHz constraints, and the
       decision outputs at the grade sit under that margin
     - the stage runs on the 56 GS/s constraints, and a port path may lose
       0.5 ps with no swapped cell on it (its budget's reference register
       moves with the flops' clock loads)
     - less leakage recovered than at 1.5 GHz
     - standard-cell leakage at SS -37% on the first build at the grade

Power follows the clock, so at the workload the 56 GS/s grade draws about
1.75/1.5 of the 1.5 GHz figure, whose target of 210 mW becomes 245 mW there.
Release 1.3's 191.6 mW at 1.5 GHz scales to about 224 mW, and the grade's
larger netlist adds a little to that. The bench runs at 571.4 ps for the
grade's power, over the same 2,400 accumulation cycles, which last 1,371 ns
there (``signoff/eacc_56g.toml``).

The clock tree, the gates and the port registers keep their targets at both
grades: 320 to 360 ps at the port registers, no sink past 380 ps, at most 60
ps of skew with SRAM pins and stage registers counted, and every regional,
port and stage gate's enable met against its own clock at SS with hold at
FF. The trunk report times them at each grade's period.


Cells and lane count
--------------------

We estimated about 85,000 placed cells with the scan flops, the clock tree,
timing repair and the hold padding. The specification's bar is 170,000, and
sign-off on this machine fits about 110,000 synthesized cells in one flat
level. ``LANES`` was planned at 8, with 4 accepted, and the first synthesis was
to decide. At four lanes each lane owns six macros (two per plane), the macro
count and columns stay as they are, and the cell area falls.

Both counts were synthesized and placed with the RTL of the same moment
(record "First synthesis and the lane count"). Eight lanes gave 74,796
synthesized and 83,163 placed cells, and four lanes 65,643 and 72,394. With
about 1,000 tree buffers and 2,000 to 6,000 padding cells, eight lanes landed
nearest the estimate, and both counts kept the core above 204 um, so
``LANES`` is 8. The build of commit 63456a5 moved as follows:

============================  ================================  ==============
Stage                         Cells                             Source
============================  ================================  ==============
synthesis                     71,987                            synthesis log
placement                     79,449, and 9,167 taps            5_place.rpt
clock tree and hold repair    6,281 added                       6_cts.rpt
final                         89,167                            8_final.rpt
ECO round                     148 added                         9_eco.rpt
============================  ================================  ==============

With the chains stitched again after the tree, 4,408 cells were added after the
tree and the ECO database held 87,156 cells, against 6,358 and 89,869 on the
build before that change (record "Scan chains in order of clock arrival"). That
is about 2.5% above the estimate and about half of the bar, and the synthesized
count leaves about 38,000 cells of room under what sign-off fits.
