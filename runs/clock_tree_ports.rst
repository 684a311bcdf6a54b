Clock tree at the port registers
================================

The 433 port registers (``u_front.u_slicer.sample_port*``, the phase and accumulate registers and the
``dec_valid`` and ``dec_data`` registers) stand in one column along the west edge, 2 to 15 um from the
core edge and over its whole height. Until now they hung on the FRONT taps with about 2,500 other FRONT
flops, and the trunk report of that build missed the window::

   port registers: 433, nominal 328.1 / 343.8 / 363.5, early 294.4, late 381.7, window 320 to 360
   FAIL port registers at 328.1 to 363.5, outside 320 to 360

Cause
-----

The FRONT taps and their leaf buffers are cells without a region, and legalization keeps such cells out
of every region. So the taps stood in the gate column (x of 57 to 64 um) and most FRONT leaf buffers in
the channel beside the histogram macros (x of 34 um), 20 to 30 um east of the registers they drive. The
port registers are the FRONT flops farthest from those leaves, and their arrivals followed the leaf
they happened to share, from 328 ps on the middle taps to 363 ps under ``clock_tap_front_4`` in the
north. At FF the latest of them capture at 249 ps against a launch at the mean arrival of 190 ps, so the
routed ECO left -8.0 ps of hold on about 51 input paths (``smp_data[23]`` into ``sample_port[23]``) that
hold repair could not pad further without breaking setup.

Fix
---

``flow/cts.tcl`` finds the port registers by tracing each ``smp_`` and ``dec_`` port through buffers and
inverters (``CTS_PORT_BUSES``), and takes their clock pins off the region's taps. They get a row of taps
of their own on the region's branch net, one per 30 um of height (``CTS_PORT_TAP_SPAN``, eight taps of
54 registers), and each tap drives three BUFx6f leaves of 18 registers in order of height
(``CTS_PORT_LEAF_CELL``). Taps and leaves join the registers' region, so they are placed beside the pins.
The tree builder never sees them. In the first trial it did, and it drove some of the 54 pins straight
from the tap at 460 ps of slew, while legalization moved the new cells to the channels. The port taps
are evened with the other FRONT taps like any tap, and once the tree is complete each is sized
(``CTS_TRIM_CELLS``) to put its registers' mean nearest 340 ps.

Results
-------

From the trunk report on ``6_cts.odb`` of each build (SS, propagated clocks, estimated wires):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Before
     - After
   * - port registers, nominal min / mean / max
     - 320 to 360 ps
     - 328.1 / 343.8 / 363.5
     - 333.0 / 338.1 / 343.9
   * - port registers, derated early / late
     -
     - 294.4 / 381.7
     - 303.3 / 361.1
   * - largest insertion at any sink
     - 380 ps at most
     - 363.6 (FRONT)
     - 367.4 (CLASS)
   * - skew, all 17,199 sinks
     - 60 ps at most
     - 52.3
     - 55.3
   * - lowest gate enable slack
     - positive
     - 240.7 (FRONT)
     - 224.2 (FRONT)
   * - setup after the clock stage, WNS
     -
     - +0.7
     - +6.1
   * - hold after the clock stage, worst / TNS
     -
     - -8.9 / -450.9
     - +5.0 / 0.0
   * - hold repair cells in the clock stage
     -
     - 5,978
     - 5,984

The port taps came within -6.4 to +0.6 ps of 340 ps, two of them at BUFx2 and still early. The larger
insertion and skew come from the CLASS tree (367.4 ps) and the ungated branch (315.4 ps), which this
change does not touch. They differ from run to run of the tree builder.

Not run or not checked
----------------------

The routed stages were not reached. Global routing of the new database stopped with 37 overflows on two
horizontal gcell edges at x of 56 um and y of 111 to 114 um (``7_congestion.rpt``), at the mouth of the
gap in lane column 0, where the clock taps of four regions meet and the previous build sat at capacity.
The overflow nets are signal nets and the trees of regular taps, and none of the new port cells stands
there, but the previous database with the same route settings routed clean, so the change is what moved
that edge over. The clock stage run again without the change gave the previous build's figures exactly
(187 padding cells, 5,978 hold repair cells). So hold at FF after routing and the ECO, and setup after
the ECO, are unknown for this change, and the hold figures above rest on the clock stage's estimate.

All clock figures rest on estimated wires. The FRONT taps of the other registers and the taps of every
other region still stand in the gate column, with their leaves in the channels, which this change leaves
as it is.
