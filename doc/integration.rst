Mauchline-EACC integration notes
================================

Mauchline-EACC (level ``eacc``) is the eye accumulator of one input channel of
the acquisition ASIC, and the chip carries four instances, one behind each
channel's 48 GS/s ADC. It is a hard block in ASAP7 with its own three clocks
and resets, 27 SRAM macros inside, pins on three edges and power fed from M9.
The block takes 32 samples per ``smp_clk`` cycle from the channel's clock
recovery and trigger neighbor, returns a PAM4 decision for every UI, and
streams its counters out on a readout port. Its ports and registers are specified in
"Mauchline-EACC interface", and these notes give what the chip must provide
around it. Measured figures come from the current build (RTL of commit
63456a5, reports in ``build/eacc/reports``). That build routes without router
violations but is not signed off, and figures marked as estimates rest on
estimated wires, on the SRAM's typical-only view or on no run at all.


Clocks
------

===========  ========  ===============================  ==================  =========================
Clock        Rate      Source                           Pin                 Setup / hold uncertainty
===========  ========  ===============================  ==================  =========================
``smp_clk``  1.5 GHz   channel PLL (ADC rate / 32)      west edge, middle   20 / 8 ps
``rd_clk``   1.0 GHz   readout fabric                   east edge, middle   30 / 8 ps
``cfg_clk``  100 MHz   register bus                     north edge          300 / 8 ps
===========  ========  ===============================  ==================  =========================

The three clocks are asynchronous to each other, and the block synchronizes
every crossing itself. Inside, ``smp_clk`` is balanced to 340 ps at the port
registers (320 to 360 ps at SS, read on nominal arrivals) and no sink is
later than 380 ps. The current clock tree puts the port registers at 328.1 to
363.5 ps with a mean of 343.8 ps, 3.5 ps past the window, and the latest sink
at 363.6 ps (trunk.rpt, on estimated wires, so an estimate). In scan shift the
tester drives all three clock pins at 100 MHz. Every clock must run while its
reset is asserted, and ``smp_clk`` must run for a write to a sample-domain
register to complete.


Sample and decision ports
-------------------------

``smp_data``, ``smp_phase`` and ``smp_acc`` are captured, and ``dec_data`` and
``dec_valid`` are launched, by registers at the block's pins. The constraints
assume that the neighbor sits across the die with its own registers balanced
to 340 ps.

=======================  ========================================================
Item                     Value
=======================  ========================================================
input delay, ``smp_*``   0 to 433 ps after the mean clock arrival at the block's
                         port registers
output delay, ``dec_*``  0 to 433 ps before the next such arrival
port register clock      340 ps planned, 320 to 360 ps at SS (328.1 to
                         363.5 ps on the current clock tree, an estimate)
neighbor's clock         340 ps
port loads               driven by a BUFx4 at every input, 4 fF on every output
=======================  ========================================================

The neighbor must deliver its samples to the block's pins within 433 ps of
its own clock edge at SS, clock-to-Q and the wire across the die included, and
it must take the decisions within 433 ps of the block's pins, its setup
included. Both minimum delays are zero, so each side covers its own hold.
Decisions appear three ``smp_clk`` cycles after their samples
("Mauchline-EACC interface", section Sample path). Behind the 433 ps the
block keeps only about 135 ps (in) and 79 ps (out) for its own wire and
buffers, an estimate from the kit's flop figures ("Mauchline-EACC plan",
section Budgets), so neither budget can be moved towards the block. The input
side is already at its limit on the current routed layout, where after the
ECO round one input path misses setup by 0.2 ps at SS and the worst input
hold is -8.0 ps at FF (9_eco.rpt).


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


Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``cfg_clk`` ("Mauchline-EACC interface", section Register port), with 5 ns
input and output delays. The master holds ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` until ``cfg_ack`` rises. A write to a register that the sample
domain uses is acknowledged only after the sample domain holds the value, and
a command only after the sample domain has taken or ignored it. That takes
several ``cfg_clk`` cycles and waits through a sample-domain reset. The bus
master must therefore allow an open-ended acknowledge, or a time-out longer
than the sample reset. A request that the master drops before the block
has taken it, for example while the port is held for the refresh after a
reset, is no transfer and gets no acknowledge ("Mauchline-EACC interface",
section Register port), so the master should hold every request until
``cfg_ack`` rises.


Readout port
------------

The readout port moves one 64-bit word per ``rd_clk`` cycle on valid and
ready, with 450 ps input and output delays. A frame is 3,456 words, with
``rd_last`` on the final one, and takes at least 3,456 ``rd_clk`` cycles
(3.5 us). The receiver may hold ``rd_ready`` low for any time. The frame order
and the handshake are in "Mauchline-EACC interface", section Store layout and
readout frame.


Scan
----

There are eight chains, each inside one clock domain. The lengths below are
those of the current stitched netlist (5a_stitch.rpt).

========  ===========  ==================================  ====================
Chain     Clock        Contents                            Flops
========  ===========  ==================================  ====================
0 to 5    ``smp_clk``  sample-domain flops                 2,857 or 2,858 each
6         ``rd_clk``   FIFO read side and readout port     90
7         ``cfg_clk``  register file and register port     251
========  ===========  ==================================  ====================

``scan_in[k]`` and ``scan_out[k]`` belong to chain k. With ``scan_en`` = 1
every clock gate is open and the chains shift at 100 MHz, with 5 ns input and
output delays. ``scan_en`` must be 0 in functional operation. The scan flop
has only an inverting output, so a chain with an odd number of flops returns
its data inverted. The flow writes the order of every chain, flop by flop,
to ``build/eacc/scan_chains.tsv``, which the views target does not yet copy
into the hand-off views. Only the functional and shift modes
are constrained, and no capture mode is delivered. The shift mode has not yet
been timed on the routed layout.


Hand-off views
--------------

``make views`` writes the views into ``build/eacc/views/`` from the database
of the ECO round, one layout session per step. ``make gds`` merges the DEF of
the ECO round with the kit's cell layouts into ``build/eacc/eacc.gds``, and the
views take a copy of it.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``eacc.gds``
     - merged layout with each SRAM as an abstract (outline, pins and
       labels), because the kit has no layout for it, so the chip merge must
       put in the SRAM's own layout
   * - LEF
     - ``eacc.lef``
     - abstract with the signal pins on M4 to M7, the supply pins on M9, and
       obstructions over the occupied layers
   * - netlist
     - ``eacc.v``
     - Verilog netlist after the ECO round, scan chains stitched
   * - SPEF
     - ``eacc.spef``
     - one extraction with the kit's rules
   * - Liberty
     - ``eacc_SS.lib``, ``eacc_TT.lib``, ``eacc_FF.lib``
     - timing models, one corner each, with the SRAM's typical view at every
       corner
   * - SDC
     - ``eacc_func.sdc``, ``eacc_shift.sdc``
     - constraints of the two modes with propagated clocks
   * - SDC for the models
     - ``eacc_model.sdc``
     - the ``func`` constraints without the port drivers, from which the
       Liberty models are written

``make gds`` has run on the current ECO database. ``make views`` has not yet
run on it. The files now in ``build/eacc/views/`` come from an earlier routed
database that still had router violations. Its GDS, LEF, netlist and SDC
files were written, but extraction refused that layout, so no SPEF or
Liberty model exists yet. DRC and LVS of the GDS have not been run.

The block routes signals on M2 to M7 and uses M8 and M9 for power, so the
chip must not route over it.


Power
-----

The block has one supply (``VDD``, ``VSS``), 0.63 V at SS. Its supply pins
are the M9 straps, one pair every 14.4 um. The plan assumes a feed at an
array of points on these straps, about 30 um apart, with points over each
macro column ("Mauchline-EACC plan", section Power), so the chip's grid must
reach at least those points. The block's static IR limit is 3% per rail at SS, and the
chip's own drop down to the feed points comes on top of it, so the chip's
share must be budgeted separately.

The power figures rest on 3 mW for each SRAM (4.76 mA at 0.63 V, 81 mW for
the 27), which is an assumption of the specification, and on about 40 mW for
the logic. Both are estimates, because no power or IR analysis has been run
yet.


SRAM views
----------

The SRAM macro has only a typical timing view. Timing inside the block
derates it by 10%, and every figure that rests on it (the macro read path,
the hold padding at the macro inputs, the macro power) is an estimate. A chip
that times the block flat must apply the same derate to these instances.
