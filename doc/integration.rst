Mauchline-EACC integration notes
================================

Mauchline-EACC (level ``eacc``) is the eye accumulator of one input channel of
the acquisition ASIC, and the chip carries four instances, one behind each
channel's ADC, at 48 GS/s or, in the 56 GS/s option, 56 GS/s. It is a hard block in ASAP7 with three clocks of its
own, 27 SRAM macros inside and pins on three edges. Every ``smp_clk`` cycle it
takes 32 samples from the channel's clock recovery and trigger neighbor and
returns a PAM4 decision for every UI. With accumulation stopped it streams its
counters out on the readout port. The ports and registers are specified in
"Mauchline-EACC interface", and these notes give what the chip must provide
around the block in release 1.4. Measured figures are read from the hand-off
views and from the trunk report, which ``make trunk-report`` generates from the
routed database and its SPEF and which is committed beside these notes.


Outline and pins
----------------

The die is 151.2 um wide and 224.64 um tall. Signals are routed on M2 to M7,
and M8 and M9 carry the power grid, so the chip must not route over the block.
The pins below are read from the hand-off DEF. Every bus has half of its bits
on each of its two layers, and the south edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - west
     - ``smp_data`` (320), ``smp_phase`` (16), ``dec_data`` (64),
       ``dec_valid`` (32)
     - 432
     - M4, M6
   * -
     - ``smp_acc``, ``smp_rst_n``
     - 2
     - M4
   * -
     - ``smp_clk``
     - 1
     - M6
   * - east
     - ``rd_data`` (64)
     - 64
     - M4, M6
   * -
     - ``rd_clk``, ``rd_valid``, ``rd_last``
     - 3
     - M4
   * -
     - ``rd_ready``, ``rd_rst_n``
     - 2
     - M6
   * - north
     - ``cfg_addr`` (8), ``cfg_wdata`` (32), ``cfg_rdata`` (32),
       ``scan_in`` (8), ``scan_out`` (8)
     - 88
     - M5, M7
   * -
     - ``cfg_clk``, ``cfg_req``, ``cfg_ack``, ``scan_en``
     - 4
     - M5
   * -
     - ``cfg_write``, ``cfg_rst_n``
     - 2
     - M7

That is 435 pins on the west edge, 69 on the east and 94 on the north.
``smp_clk`` and ``rd_clk`` sit at the middle of their edges (y = 112.3 um), and
``cfg_clk`` on the north edge at x = 26.5 um.

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide and
running the full height of the core, one pair every 7.2 um (21 ``VDD`` and
21 ``VSS`` straps).


Clocks
------

===========  ==================  ===================  ========================  ==========================
Clock        Rate                Source               Pin                       Setup / hold uncertainty
===========  ==================  ===================  ========================  ==========================
``smp_clk``  1.75 or 1.5 GHz     channel PLL          west edge, middle, M6     20 / 8 ps
``rd_clk``   1.0 GHz (1 ns)      readout fabric       east edge, middle, M4     30 / 8 ps
``cfg_clk``  100 MHz (10 ns)     register bus         north edge, M5            300 / 8 ps
===========  ==================  ===================  ========================  ==========================

``smp_clk`` runs at 1.75 GHz (571.4 ps) in the 56 GS/s grade and at 1.5 GHz
(666.7 ps) in the 1.5 GHz grade. One database serves both, and the chip bins
each die at test. The periods and uncertainties are the specification's
limits, each grade's functional constraints carry its period, and the shift
constraints serve both grades. The three clocks are asynchronous to each other, and
the block synchronizes every crossing itself. In scan shift the tester drives
all three clock pins at 100 MHz, with 300 ps setup and 8 ps hold uncertainty.
Every clock must run while its reset is asserted, and ``smp_clk`` must run for
a write to a sample-domain register to complete.


Clock balance at the port registers
-----------------------------------

The neighbor's registers are balanced to 340 ps, and every ``smp_clk`` region
of the block is balanced to the same point. The 433 port registers behind the
``smp_`` and ``dec_`` pins must see the clock between 320 and 360 ps at SS, and
no sink may see it later than 380 ps. Both are read on nominal arrivals,
because the 5% OCV derate belongs to the timing checks that use these arrivals.
The trunk report gives, at SS:

.. list-table::
   :header-rows: 1

   * - Point
     - Target
     - Nominal
     - Derated, early / late
   * - port registers
     - 320 to 360 ps
     - 335.3 to 344.5 ps
     - 306.1 / 361.7 ps
   * - port registers, mean
     - 340 ps
     - 340.1 ps
     - 310.9 / 357.1 ps
   * - latest ``smp_clk`` sink
     - at most 380 ps
     - 370.1 ps (a stage register of LANE1)
     - 388.6 ps
   * - ``rd_clk`` sinks
     -
     - 79.6 to 92.7 ps, mean 85.8 ps
     -
   * - ``cfg_clk`` sinks
     -
     - 103.2 to 125.9 ps, mean 111.6 ps
     -

At FF the port registers see 190.2 to 206.0 ps. These figures come from the
trunk reports of release 1.4 (``doc/trunk_report.txt`` and
``doc/trunk_report_56g.txt``, which give the same arrivals, since they do
not depend on the period). The reports also list every clock region and the
enable slack at each regional, port and stage gate at the grade's period.


Port budgets
------------

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output as
loaded with 4 fF. The budgets are the external delays, in the specification's
limits and the sign-off configuration. Every minimum delay is zero, so each
side covers its own hold.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay, ``func``, 56 GS/s and 1.5 GHz
     - ``shift``
   * - ``smp_data``, ``smp_phase``, ``smp_acc`` in, ``dec_data``,
       ``dec_valid`` out
     - ``smp_clk``
     - 371 ps and 433 ps
     - 5 ns
   * - ``rd_ready`` in, ``rd_data``, ``rd_valid``, ``rd_last`` out
     - ``rd_clk``
     - 450 ps
     - 5 ns
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` in,
       ``cfg_ack``, ``cfg_rdata`` out
     - ``cfg_clk``
     - 5 ns
     - 5 ns
   * - ``scan_in[0]`` to ``[5]``, ``scan_out[0]`` to ``[5]``
     - ``smp_clk``
     - 286 ps and 333 ps
     - 5 ns
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``rd_clk``
     - 500 ps
     - 5 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - 5 ns
     - 5 ns
   * - ``scan_en``
     - ``smp_clk``
     - held at 0
     - 5 ns, held at 1
   * - ``smp_rst_n``, ``rd_rst_n``, ``cfg_rst_n``
     - none
     - none
     - none

The chains are idle in ``func``, and the scan ports keep half of their chain
clock's period there so that the chain ends stay timed. The reset pins are
asynchronous and get no input delay. Inside the block each is bounded to one
``smp_clk`` period of the grade from the pin to its synchronizers, and to
571.4 ps in ``shift``. The crossings between the clocks take the same bound.

Sign-off counts every budget from the mean clock arrival at the port registers
of its clock, and derates that arrival like any clock path. The hand-off SDC
of each corner does the same through one reference register per clock, given
with ``-reference_pin`` on every port delay. The neighbor, however, sees the
``smp_`` and ``dec_`` pins against its own registers at 340 ps. The trunk
report therefore also times those budgets against a fixed 340 ps without
derate. Because 340 ps is an SS figure, only the SS rows are judged:

=======  =======  ==================  ==================  ==================
Ports    Check    Slack, 56 GS/s      Slack, 1.5 GHz      Worst port
=======  =======  ==================  ==================  ==================
inputs   setup    20.1 ps             53.4 ps             ``smp_data[316]``
inputs   hold     45.9 ps             45.9 ps             ``smp_data[193]``
outputs  setup    27.0 ps             60.3 ps             ``dec_data[38]``
outputs  hold     64.5 ps             64.5 ps             ``dec_data[49]``
=======  =======  ==================  ==================  ==================

The neighbor must deliver its samples to the block's pins within 371 ps
(56 GS/s) or 433 ps (1.5 GHz) of its own clock edge at SS, clock-to-Q and the
wire across the die included, and it must take the decisions within the same
time of the block's pins, its setup included. Behind that the block keeps only
about 103 ps (in) and 47 ps (out) for its own wire and buffers at the 56 GS/s
grade, and 135 ps and 79 ps at 1.5 GHz, an estimate from the kit's flop
figures ("Mauchline-EACC plan", section Budgets), so neither budget can be
moved towards the block. Against sign-off's own reference register the
sample inputs are the tightest paths of the block at the 56 GS/s grade, with
+1.8 ps of setup at SS and +2.2 ps of hold at FF (release record).


Register and readout ports
--------------------------

A write to a register that the sample domain uses is acknowledged only once
the sample domain holds the value, and a write during a sample-domain reset
waits for the reset to end and the refresh to complete. The register master
must therefore allow an open-ended acknowledge, or a time-out longer than the
sample reset. While ``smp_clk`` runs at its rated frequency and no reset acts,
``cfg_ack`` rises within ten ``cfg_clk`` cycles after the request is taken
("Mauchline-EACC interface", section Register port). The master must also hold
every request until ``cfg_ack`` rises, because a request dropped before the
block has taken it is no transfer ("Mauchline-EACC interface", section
Register port).

The readout receiver may hold ``rd_ready`` low for any time. A frame is 3,456
words with ``rd_last`` on the final one, so it takes at least 3,456 ``rd_clk``
cycles (3.5 us). The frame order is in "Mauchline-EACC interface", section
Store layout and readout frame.


Resets
------

Each domain has an active-low reset pin (``smp_rst_n``, ``rd_rst_n``,
``cfg_rst_n``) that may change at any time, and each passes a two-flop
synchronizer inside. The minimum assertion is 32 ``smp_clk``, 8 ``rd_clk``
and 4 ``cfg_clk`` cycles, as specified in "Mauchline-EACC interface", section
Clocks and resets, which also gives what a reset of one domain alone does.

At power-up we expect this sequence:

1. Assert all three resets with the clocks running, for at least the minimum
   lengths.
2. Release them in any order.
3. Wait for ``STATUS.READY``, which shows that the register file has refreshed
   the sample domain's copies.
4. Issue CLEAR and wait for ``STATUS.CLEARING`` to fall, because the SRAM
   contents are unknown after power-up.
5. Write the tables and issue RUN.

While a domain is in reset its port takes no transfer (``dec_valid``,
``rd_valid`` and ``cfg_ack`` are zero).


Modes and scan
--------------

The block has two modes. In ``func`` the pin ``scan_en`` must be 0, and every
clock gate follows its own enable. In ``shift`` the pin is 1, which opens every
clock gate and selects the scan input of every scan flop, and the chains shift
at 100 MHz on their own clocks. No capture mode is constrained or delivered.

=====  =================================  ===========  ====================
Chain  Pins                               Clock        Flops
=====  =================================  ===========  ====================
0-5    ``scan_in[n]`` to ``scan_out[n]``  ``smp_clk``  2,857 or 2,858 each
6      ``scan_in[6]`` to ``scan_out[6]``  ``rd_clk``   90
7      ``scan_in[7]`` to ``scan_out[7]``  ``cfg_clk``  252
=====  =================================  ===========  ====================

Each chain stays inside one clock domain. The kit's scan flop has only an
inverting output, so a chain with an odd number of flops (chains 1 and 4)
returns its data inverted. The clock stage stitches the chains in order of
clock arrival, and the scan view below gives that order as it is wired in the
routed database.


Scan view
---------

The chains are handed off in two files of ``build/eacc/views/``, both written
by ``make views`` from the routed database. Each chain is traced there from
its ``scan_out`` pin back through the port buffer, the SI pins and any buffer
on a hop to its ``scan_in`` pin, so the files hold the wired order, not a
planned one.

``eacc_scan.tsv`` defines the chains as a test tool sets them up:

======  ==============  ===============  ===========  ===========  =====  ========
Chain   Scan in         Scan out         Clock        Enable       Flops  Inverted
======  ==============  ===============  ===========  ===========  =====  ========
chain0  ``scan_in[0]``  ``scan_out[0]``  ``smp_clk``  ``scan_en``  2,858  no
chain1  ``scan_in[1]``  ``scan_out[1]``  ``smp_clk``  ``scan_en``  2,857  yes
chain2  ``scan_in[2]``  ``scan_out[2]``  ``smp_clk``  ``scan_en``  2,858  no
chain3  ``scan_in[3]``  ``scan_out[3]``  ``smp_clk``  ``scan_en``  2,858  no
chain4  ``scan_in[4]``  ``scan_out[4]``  ``smp_clk``  ``scan_en``  2,857  yes
chain5  ``scan_in[5]``  ``scan_out[5]``  ``smp_clk``  ``scan_en``  2,858  no
chain6  ``scan_in[6]``  ``scan_out[6]``  ``rd_clk``   ``scan_en``  90     no
chain7  ``scan_in[7]``  ``scan_out[7]``  ``cfg_clk``  ``scan_en``  252    no
======  ==============  ===============  ===========  ===========  =====  ========

``eacc_scan.def`` holds the same chains in a DEF ``SCANCHAINS`` section, the
form that DFT and layout tools exchange. Each chain starts at ``PIN
scan_in[n]``, lists its flops ``ORDERED`` from the scan input, each with
``( IN SI ) ( OUT QN )``, and stops at ``PIN scan_out[n]``. The chains of one
clock share a ``PARTITION`` named after the clock. Instance names are those
of ``eacc.def``, with the same escapes.

A test tool is given the chains by their ports and clocks from the table and
traces them itself in ``eacc.v``. The lengths it reports must match the
table. The DEF order is what maps a shift cycle to a flop when a failing bit
is diagnosed, position 0 being the flop behind ``scan_in``. The DEF is also
what a chip flow reads if it ever takes the block in flat, and it must keep
the order, because hold on the hops was fixed for it.

Because every flop passes its QN to the next SI, a bit shifted in is stored
as itself in flops 0, 2, 4 and so on of a chain and inverted in flops 1, 3,
5, and it leaves ``scan_out`` inverted exactly when the chain has an odd
length (the table's last column). No inverter sits on any hop or at either
end. A tool that traces the netlist sees this from the QN pins, but one that
takes the order from the DEF alone must apply it itself.

``scan_en`` must be held at 1 for the whole shift. It drives SE of every scan
flop and the test enable of every clock gate (at eight lanes: 12 regional, 54
SRAM port and 72 bank stage gates), so every gate is open and every flop takes
SI. Each chain shifts on the rising edge of its own
clock, at most 100 MHz, with the 5 ns budgets of the shift SDC of each corner
(``eacc_shift_SS.sdc`` at SS) on ``scan_in``, ``scan_out`` and ``scan_en``.
These SDCs are the shift mode's only timing views (they hold ``scan_en`` at 1
by ``set_case_analysis``). No capture mode is constrained, so capture cycles
must be timed by the chip.

``make check-views`` traces every chain again in ``eacc.v``, from each
``scan_in`` of the view forwards through repeaters and SI pins. It fails when
a scan flop of the netlist is missing from the view or listed twice, when an
order, a port, a length, a clock, the enable or the inversion differs from the
netlist, or when the netlist does not hold the order that the clock stage
recorded. Spare flops (``spare_*``) sit on no chain and are only counted.


Spare cells and metal-only changes
----------------------------------

The base layers carry 61 spare groups, 1,098 cells and 149.4 um2, about 1.5%
of the logic cells of each region. Each group holds two each of ``INVx2``,
``BUFx4``, ``NAND2x1``, ``NOR2x1`` and ``SDFHx1``, one each of ``AOI21x1``,
``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``XNOR2x1`` and ``AO22x1``
(the kit has no 2:1 mux), and a ``TIELOx1`` (all LVT). The groups are spread
over every region on a grid, in proportion to its logic: ten each in FRONT and
CLASS, four in each lane region, five in READ, two in HIST, and one each for
the register file and the ungated control, which share the CONTROL region.
``make spare-report`` lists every group with its place.

Cells are named ``spare_AREA_NN_KIND_K`` and the group's tie net
``spare_AREA_NN_low``. Every input of a group is tied to that net and every
output is open. The gates are under ``dont_touch`` through placement, repair,
the clock tree, routing, fill and the ECO, and the routed layout check fails
on a region without spare cells or on a spare gate that lost ``dont_touch``.
The two flops of a group are clocked by the tree of their area (a regional
gate's tree, ``smp_clk`` for the ungated control, ``cfg_clk`` for the register
file), so a fix can use them without a new clock wire. They are the block's
scan flop, ``SDFHx1``, with D, SI and SE on the group's tie net, and sit on no
scan chain; the kit's layout of the plain ``DFFHQNx1`` breaks DRC rule V1.S.4
on its own. A fix that uses one moves D from the tie net to its logic and
joins the flop to a chain of its own clock by moving SI and SE, as release 1.2
does.

``ID`` bits 15:8 hold the metal revision. Each bit is driven by its own tie
cell, ``u_regfile.u_revision.g_bit[K].g_high.u_tie`` (``TIEHIx1``) or
``g_low.u_tie`` (``TIELOx1``), and ``revision_spare_tie_K`` of the other kind
stands beside it. Release 1.1 reads revision 1 and release 1.2 reads 2. A
metal-only change moves the loads of the bit's net to the other tie cell, so
that software can tell the fixed part from the base.

Release 1.2 is such a change. It adds ``CONTROL.ACC_FORCE`` on 17 spare cells
of the register file's, the ungated control's and one classifier group, and
moves bits 0 and 1 of the revision ("Mauchline-EACC plan", section Metal-only
change). Its stage reads the routed database of release 1.1, moves the pins
that ``eco/acc_force/edits.tcl`` names, destroys the wires of every net that
lost a pin, and routes the touched nets again on M2 to M4 with incremental
global routing and detailed routing, every other net held. No cell is added,
moved or resized, so the GDS differs from release 1.1 only on M1 to M4 and V1
to V3, which the layer comparison and sign-off's frozen check confirm. A chip
team that takes release 1.2 needs new masks for those seven layers alone.


Power
-----

At the workload (sign-off ``power``: the bench's ``workload`` run on the
routed netlist, mode ``func``, SS, over its 2,400 accumulation cycles) release
1.4 draws 194.47 mW at 1.5 GHz and 226.47 mW at 1.75 GHz, against 191.64 mW
in release 1.3. The 56 GS/s grade's bench runs at 571.4 ps, so its window is
1,355 ns of the 1,371 that those cycles take, against 1,590 ns of 1,600 at
1.5 GHz. The figures rest on the SRAM's typical-only view and are estimates.
The release record ("Release 1.4 sign-off run") has the runs, and
``scripts/power_breakdown.py`` splits their instance tables:

=======================================  ============  ============  ============
Group (workload, SS)                     1.3, 1.5 GHz  1.4, 1.5 GHz  1.4, 56 GS/s
=======================================  ============  ============  ============
SRAM clock pins and accesses             129.09 mW     129.10 mW     151.11 mW
SRAM leakage                             3.48 mW       3.48 mW       3.48 mW
clock tree and gates                     14.61 mW      15.53 mW      18.08 mW
registers                                30.01 mW      30.70 mW      35.76 mW
combinational                            13.68 mW      14.57 mW      16.95 mW
standard-cell leakage                    0.77 mW       1.09 mW       1.09 mW
standard cells in all                    59.07 mW      61.89 mW      71.88 mW
total                                    191.64 mW     194.47 mW     226.47 mW
=======================================  ============  ============  ============

The power follows the clock: everything but leakage rises by 1.75/1.5 at the
56 GS/s grade, and the grade's limit is 245 mW against 210 mW. Each macro's
``rclk`` and ``wclk`` sit behind a port gate of their own that passes an
edge only in a cycle in which the port reads or writes, so the SRAM power
follows the plane table. At its reset value a point goes to 1.75 of its
lane's three planes on average, and the banks of planes 1 and 2 see about
37% of the edges. A chip that maps every class to all three planes draws up
to about 10 mW more per lane at 1.5 GHz (about 12 mW at 1.75 GHz), and one
that maps fewer draws less. Standard-cell power is up 2.8 mW at 1.5 GHz on
release 1.3, because the netlist is built for 571.4 ps and the leakage stage
keeps its margin at that period.

The block is fed through its M9 straps from the chip's bump array above it.
The feed model assumes VDD and VSS bumps in a checkerboard 28.8 um apart over
the whole outline, each with a 16 um pad that lands on the straps of its own
rail, as derived in "Mauchline-EACC plan", section Power grid. With that feed
the release run reads 1.11% of static drop on VDD (7.0 mV) and 1.15% on VSS
(7.2 mV) at SS over the workload's accumulation cycles at 1.5 GHz, and
1.30% on VDD (8.2 mV) and 1.34% on VSS (8.4 mV) at the 56 GS/s grade. Each SRAM is drawn at its view's own power there, 3.1
to 8.2 mW depending on its ports' activity, above the 3 mW per macro that
the requirements assume. The chip's bumps must sit on these sites, or the
drop must be checked again with the chip's own bump map. The static IR limit
of 3% per rail at SS covers the block alone, so the chip's own drop down to
the straps must be budgeted on top of it.


SRAM view
---------

The SRAM macro (``fakeregfile_128x64``) has only a typical timing view, and the
same view serves SS, TT and FF. Inside the block its delays are derated by 10%
either way in every corner instead of the 5% of other cells
(``constraints/boundary.tcl``). Every figure that rests on the view is an
estimate: the paths into and out of the macros (the read path and the hold at
the macro inputs), the SRAM power and the IR drop. A chip that times the block
flat must apply the same derate to these instances.

The kit has no layout for the SRAM, so the GDS carries each of the 27 as an
abstract (outline, pins and labels). The chip merge must put in the SRAM's own
layout.


Hand-off views
--------------

``make views`` writes the views of the routed ECO database into
``build/eacc/views/``, one layout session for each step.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eacc.odb``, ``eacc.def``
     - routed database and its DEF
   * - ``eacc.gds``
     - merged layout, SRAMs as abstracts
   * - ``eacc.lef``
     - abstract with the signal pins on M4 to M7, the supply straps on M9 and
       obstructions over the occupied layers
   * - ``eacc.v``
     - netlist with the scan chains stitched, without fill, decap and tap
       cells
   * - ``eacc_SS.lib``, ``eacc_TT.lib``, ``eacc_FF.lib``; ``eacc_56g_SS.lib``,
       ``eacc_56g_TT.lib``, ``eacc_56g_FF.lib``
     - timing models of the 1.5 GHz and the 56 GS/s grade, one session each,
       written from the grade's ``func`` SDC of the same corner without
       ``set_driving_cell``, because the chip's own cells drive these ports
   * - ``eacc_SS.spef``, ``eacc_TT.spef``, ``eacc_FF.spef``
     - OpenROAD's extraction with the kit's only rule set, so the three files
       hold one extraction
   * - ``eacc_func_SS.sdc``, ``eacc_func_TT.sdc``, ``eacc_func_FF.sdc``,
       ``eacc_shift_SS.sdc``, ``eacc_shift_TT.sdc``, ``eacc_shift_FF.sdc``;
       the same with ``eacc_56g_`` for the 56 GS/s grade
     - plain SDC of each grade, mode and corner without paths or helper
       procedures, time in ps, propagated clocks, port delays referenced to
       one register per clock with ``-reference_pin``; the two grades' shift
       SDC differ only in their title
   * - ``eacc_scan.def``, ``eacc_scan.tsv``
     - the scan chains in a DEF ``SCANCHAINS`` section and as a table of
       ports, clock, enable, length and inversion (section Scan view)

Each SDC belongs to one grade and corner, and its title line names the
grade, the mode and the corner. The reference register of each clock is the one nearest the mean
clock arrival at that corner, as in sign-off, and the shift SDC takes the
func SDC's register of the same corner, since the arrivals do not depend on
the mode. It differs between the corners (for the ``smp_`` and ``dec_`` ports of ``func`` it is a different
register at each of the three). A chip reads the views of one grade and corner
together. For the 1.5 GHz grade:

======  ====================  =====================  ================  ===============
Corner  Functional SDC        Shift SDC              Parasitics        Timing model
======  ====================  =====================  ================  ===============
SS      ``eacc_func_SS.sdc``  ``eacc_shift_SS.sdc``  ``eacc_SS.spef``  ``eacc_SS.lib``
TT      ``eacc_func_TT.sdc``  ``eacc_shift_TT.sdc``  ``eacc_TT.spef``  ``eacc_TT.lib``
FF      ``eacc_func_FF.sdc``  ``eacc_shift_FF.sdc``  ``eacc_FF.spef``  ``eacc_FF.lib``
======  ====================  =====================  ================  ===============

For the 56 GS/s grade the SDC and Liberty files carry ``eacc_56g_`` in
place of ``eacc_`` (``eacc_56g_func_SS.sdc``, ``eacc_56g_SS.lib``), with the
same SPEF. A register chosen at another corner moves the port budgets by a few
picoseconds. In release 1.3 one SDC a mode served all three corners with one
register per clock, and functional setup at TT came out 2.9 ps away from
sign-off's.

``make check-views`` (``GRADE=56g`` for the 56 GS/s grade) times the netlist,
SPEF and SDC of every mode and corner afresh in OpenSTA, each corner with its
own SDC, and compares the worst setup and hold with those of the grade's
sign-off run, within 2 ps. It also checks that every
SDC is plain and names its own mode and corner, and it holds the scan view to
the netlist.

Two limits are known. The Liberty models leave out the exceptions given with
``-through`` or ``-to``, so they can be tighter than the block's own timing.
In ``shift`` the pin ``scan_en`` holds the test enable of every clock gate
at 1 (at eight lanes: 12 regional, 54 SRAM port and 72 bank stage gates), and
OpenSTA passes no clock through a gate whose enable is held at 1, so the check
holds the test enable pins of all of them at 0 in its own sessions. A chip
that times ``shift`` in OpenSTA must do the same.


Open items
----------

Every open item is listed in ``signoff/pending`` with its figure. The release
run of release 1.4 ("Release 1.4 sign-off run") ends SIGNOFF OPEN at both
grades with one open check each, so the release is not signed off:

- DRC rule M4.S.2 counts 52 signal pins of every SRAM against the VDD or VSS
  bar behind each, which the kit's abstract of ``fakeregfile_128x64`` draws
  24 nm apart against 40 nm. The gap lies inside the SRAM's own view, so the
  chip team must take it up with the SRAM's real layout.

The whole-die DRC (``make drc-full``) runs every rule on every window and
judges no marker outside the SRAM abstracts' own gaps. It stands in for the
command's DRC, which draws 74 of the 368 windows.

The sample inputs are the block's tightest paths at the 56 GS/s grade. They
meet their 371 ps budget with 1.8 ps to spare at SS against sign-off's
reference near the mean clock arrival (20.1 ps against the neighbors' 340 ps),
and their hold at FF with 2.2 ps, at both grades. A neighbor that delivers
its samples later than the budget at that grade, or changes them sooner after
its own edge than the minimum delay of zero allows, takes that margin away
first.
