Mauchline-EACC interface
========================

Mauchline-EACC (level ``eacc``) builds the eye diagram of one PAM4 channel.
Every cycle of ``smp_clk`` it takes 32 ten-bit samples, decides the PAM4 level
at each UI center, tracks the four levels and three thresholds, and adds one eye
point per lane to 32-bit counters held in 27 SRAMs. With accumulation stopped
the counters stream out on the readout port. This document gives what is seen
at the ports and registers, exactly enough to build a reference model and a
testbench from it. Numbers are decimal unless written as ``0x`` hexadecimal.

The block is sized by the parameter ``LANES`` (8 or 4). Figures below are given
for ``LANES`` = 8, with the four-lane case noted where it differs.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Port side
     - What it clocks
   * - ``smp_clk``
     - 1.5 GHz (666.7 ps) or 1.75 GHz (571.4 ps), by speed grade
     - west
     - sample path, level tracker, classifier, lanes, banks, histograms,
       readout sequencer, FIFO write side
   * - ``rd_clk``
     - 1.0 GHz
     - east
     - FIFO read side and the readout port
   * - ``cfg_clk``
     - 100 MHz
     - north
     - register port and register file

One die serves two ADC options and is binned at test into two speed grades,
which differ only in the ``smp_clk`` frequency (the ADC rate divided by 32)
and in the port budgets that follow it:

.. list-table::
   :header-rows: 1

   * - Grade
     - ADC rate
     - ``smp_clk``
     - ``smp_`` and ``dec_`` budgets
   * - 1.5 GHz
     - 48 GS/s
     - 1.5 GHz (666.7 ps)
     - 433 ps
   * - 56 GS/s
     - 56 GS/s
     - 1.75 GHz (571.4 ps)
     - 371 ps

The neighbors take 65% of the ``smp_clk`` period at either grade, against
their own clock arriving 340 ps after the clock pin. Everything else is the
same at both grades: ``rd_clk``, ``cfg_clk``, scan shift at 100 MHz, the
registers and ``ID``, and every latency, which is counted in ``smp_clk``
cycles.

The three clocks are asynchronous to each other. Each domain has an active-low
reset pin (``smp_rst_n``, ``rd_rst_n``, ``cfg_rst_n``). A pin may change at any
time. Inside the block each pin passes a two-flop synchronizer of its own
domain, and from there every reset acts synchronously, so every clock must run
while its reset is asserted. Resets clear only control state: valid bits,
counters, pointers, states, levels, thresholds and the register file. Data
registers and the SRAM contents are not reset. The SRAM contents are unknown
after power-up, so software issues a CLEAR before the first run.

Minimum reset lengths, with every clock running:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - What it must cover
   * - ``smp_rst_n``
     - 32 ``smp_clk`` cycles
     - synchronizer, pipeline valid bits of the sample domain, and the
       ``rd_clk`` side of the FIFO (seen there within 3 ``rd_clk`` cycles)
   * - ``rd_rst_n``
     - 8 ``rd_clk`` cycles
     - synchronizer, the readout port, and the ``smp_clk`` side of the FIFO
       and the read sequencer (seen there within 3 ``smp_clk`` cycles)
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - synchronizer, the register file and the ``cfg_clk`` side of the
       register handshake; the sample domain sees it within 3 ``smp_clk``
       cycles

What a reset of one domain alone does:

* ``smp_rst_n``: the sample domain returns to IDLE, its register copies return
  to the register defaults and become invalid, levels and thresholds return to their reset values, and all
  pipeline valid bits clear. Its half of a register transfer is held, not
  cleared, and a transfer waits for the reset to end. ``dec_valid`` and
  ``dec_data`` are zero from the
  first edge at which the synchronized reset acts until decisions resume. A
  readout under way is abandoned and the FIFO is emptied on both sides. After
  the reset ends the register file sends a full refresh of the copies, and
  decisions resume only when it has completed. Counter contents are not
  changed, but an update that was in flight may be lost.
* ``rd_rst_n``: ``rd_valid`` and ``rd_last`` are zero while it acts. The FIFO
  is emptied on both sides, and a readout under way is abandoned (the sample
  domain returns from READ to IDLE). Accumulation, clear and decisions go on.
  Software restarts the readout with a new READOUT command.
* ``cfg_rst_n``: the register file returns to its defaults, and ``cfg_ack``
  stays zero while it acts. The sample domain sees the reset, marks its copies
  invalid (decisions and accumulation are held off), and aborts its half of
  any register transfer. A run, clear or readout under way in the sample
  domain goes on. When the reset ends, the register file sends a full refresh
  of the copies, carrying the defaults, and accepts no register access
  (``cfg_ack`` stays zero) until that refresh has completed. If ``smp_clk``
  is stopped while ``cfg_rst_n`` is asserted, the sample domain does not see
  the reset, and the refresh brings its copies to the defaults once
  ``smp_clk`` runs.

No port accepts a transfer while the logic behind it is in reset: the sample
inputs are not decided or counted, ``rd_valid`` is zero, and ``cfg_ack`` is
zero.


Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``smp_clk``
     - in
     - 1
     -
     - sample clock
   * - ``smp_rst_n``
     - in
     - 1
     - async
     - sample-domain reset, active low
   * - ``smp_data``
     - in
     - 320
     - ``smp_clk``
     - 32 samples, sample ``i`` in bits ``10i+9:10i``, sample 0 earliest,
       unsigned
   * - ``smp_phase``
     - in
     - 16
     - ``smp_clk``
     - UI phase of sample 0, an unsigned fraction of a UI (``0x8000`` is
       half a UI)
   * - ``smp_acc``
     - in
     - 1
     - ``smp_clk``
     - accumulate qualifier of this cycle's samples
   * - ``dec_data``
     - out
     - 64
     - ``smp_clk``
     - decision of slot ``i`` in bits ``2i+1:2i``, zero where the slot holds
       no decision
   * - ``dec_valid``
     - out
     - 32
     - ``smp_clk``
     - bit ``i`` set where slot ``i`` holds a decision
   * - ``rd_clk``
     - in
     - 1
     -
     - readout clock
   * - ``rd_rst_n``
     - in
     - 1
     - async
     - readout-domain reset, active low
   * - ``rd_data``
     - out
     - 64
     - ``rd_clk``
     - readout word, zero while ``rd_valid`` is low
   * - ``rd_valid``
     - out
     - 1
     - ``rd_clk``
     - ``rd_data`` holds a word
   * - ``rd_ready``
     - in
     - 1
     - ``rd_clk``
     - the receiver takes the word
   * - ``rd_last``
     - out
     - 1
     - ``rd_clk``
     - the word is the last of its frame, only with ``rd_valid``
   * - ``cfg_clk``
     - in
     - 1
     -
     - register clock
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register-domain reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - request of the four-phase handshake
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - ``cfg_clk``
     - register address (a word address)
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - acknowledge of the handshake
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data while ``cfg_ack`` is high after a read, zero otherwise
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, zero in the RTL (chains are stitched in layout)

Ports on ``smp_clk`` are sampled and driven by registers at the ports, which
is what the external delays of the specification assume (433 ps at the
1.5 GHz grade, 371 ps at the 56 GS/s grade). The same holds
for ``rd_clk`` and ``cfg_clk``.


Sample path
-----------

In the following, ``S`` = ``UI_STEP`` (the register, UI per sample as a 16-bit
fraction) and all phase arithmetic is modulo 2\ :sup:`16`.

Phase of sample ``i`` of a cycle:

``p(i) = (smp_phase + i * S) mod 65536``

The center window starts at ``C = 32768 - floor(S / 2)``. Sample ``i`` starts a
new UI when ``p(i) < p(i-1)``. The predecessor of sample 0, ``p(-1)``, is
``p(31)`` of the previous cycle. Sample ``i`` is the center sample of its UI,
and its slot holds a decision, when

``center(i) = p(i) >= C and (p(i) < p(i-1) or p(i-1) < C)``

So the center sample is the first sample of its UI at or past phase ``C``. With
an exact step it is the sample nearest the UI center, and with the measured
phase of each new cycle it still gives exactly one center per UI.

Every sample, decided or not, is compared with the three thresholds of its slot
group. Its slice value ``q(i)`` is the number of thresholds ``T0 <= T1 <= T2``
that it reaches (``x >= T``), 0 to 3. The decision of a center sample is its
slice value, ``d(i) = q(i)``. ``dec_valid[i] = center(i)`` and ``dec_data`` slot
``i`` is ``d(i)`` where ``center(i)`` holds and 0 elsewhere.

Latency: samples captured at clock edge ``k`` appear on ``dec_data`` and
``dec_valid`` right after edge ``k+3``, that is, three cycles port to port
(the specification allows four).

Decisions are held off (``dec_valid`` = 0, no level update, no accumulation)
while the sample domain's register copies are invalid or ``CONTROL.CHAN_EN`` is
0. When decisions resume, the samples of the first six cycles after the
FRONT clock gate opens, or after the copies become valid again, are not
decided.

Disabling the channel (``CHAN_EN`` written to 0) first forces every UI-center
flag to zero. The FRONT clock gate closes only after the zero ``dec_valid`` has
reached the output registers and the last votes have reached the levels, so
the outputs read ``dec_valid`` = 0 and
``dec_data`` = 0 for as long as the channel is disabled, and no point is
accumulated from the frozen samples. Enabling it opens the gate, and decisions
resume as above.


Level tracker
-------------

The tracker keeps four levels ``L0`` to ``L3``, each 16 bits unsigned in sample
units with six fraction bits (the sample value times 64). Their reset values
are 128, 384, 640 and 896 sample units (``0x2000``, ``0x6000``, ``0xA000``,
``0xE000``). The thresholds are the midpoints of adjacent levels, truncated to
ten bits:

``Tk = (L(k) + L(k+1)) >> 7`` for ``k`` = 0, 1, 2

Each decided sample ``x`` with decision ``d`` votes on its own level: up when
``x > (Ld >> 6)``, down when ``x < (Ld >> 6)``, no vote when equal. ``Ld`` is
the level whose midpoints sliced the sample, that is, the level including the
votes of every sample captured up to six edges before it. With
``U(k)`` and ``D(k)`` the numbers of up and down votes for level ``k`` among
the 32 slots of one cycle, the level moves once per cycle:

``L(k) <- clamp(L(k) + (U(k) - D(k)) * 2^G, 0, 65535)``

where ``G`` is ``LOOP_GAIN`` (0 to 7).

Schedule: samples captured at edge ``k`` are sliced against thresholds that
include the level updates of every sample captured up to edge ``k-6``, and of
none captured later. A threshold change therefore reaches every slicer six
cycles after the samples behind it (the specification allows seven).

The LOAD_LEVELS command sets ``L0`` to ``L3`` to ``LEVEL_INIT0`` to
``LEVEL_INIT3`` times 64. It takes effect at one cycle boundary for all four
levels, and the thresholds follow on the same schedule as an update. While the
channel is disabled the load is held and takes effect when the channel is
enabled again, before decisions resume. A held load takes the ``LEVEL_INIT``
values of the cycle in which it acts, and the first decided samples are sliced
against its thresholds. ``smp_rst_n`` drops a held load. Its write is
acknowledged once the sample domain has taken the command, whether or not the
load has acted yet. Software uses it when the signal is much smaller than full
scale: with fixed reset levels the tracker can settle with two levels never
decided (for example levels 360, 460, 560 and 660 against the reset values).
The capture range is about half the spacing of the starting levels on either
side of each one, so software reads the level histogram or the sample range,
writes starting levels near the true ones and issues LOAD_LEVELS.


Accumulation
------------

Sample-domain states
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Left by
   * - IDLE
     - nothing under way
     - RUN, CLEAR or READOUT
   * - RUN
     - counting
     - STOP (to DRAIN)
   * - DRAIN
     - no new update; updates in flight reach their SRAMs
     - itself after 32 cycles (to IDLE)
   * - CLEAR
     - every counter is written with ``CLEAR_VALUE``
     - itself after 136 cycles, 128 word writes and the banks' write latency
       (to IDLE)
   * - READ
     - one frame is read into the FIFO
     - itself after the frame's last word has entered the FIFO, or a reset
       of ``rd_clk`` (to IDLE); READOUT is ignored while that reset acts

A command that its state does not list is ignored (for example RUN during
CLEAR, CLEAR during RUN, READOUT during RUN or DRAIN). LOAD_LEVELS is taken in
every state.

Accumulation cycles and windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The accumulation logic works each cycle ``c`` on a buffer of the 64 samples of
cycles ``c-1`` (indices 0 to 31) and ``c`` (indices 32 to 63), with their
center flags, slice values, decisions and each cycle's ``smp_acc``. A window is
a pair of consecutive centers ``a < b`` in the buffer. Its class is
``4 * d(a) + d(b)``. A window belongs to the cycle that holds its first center
``a``, and it is qualified when that cycle's ``smp_acc`` was 1.

Updates are made only in RUN. The cycle's state is sampled with the samples, so
the first and last cycles of a run are known only to within the crossing
latency of the command (section Register port). Software that needs an exact
set of samples keeps ``smp_acc`` low around RUN and STOP.

From revision 2 on, ``CONTROL.ACC_FORCE`` set makes the sample domain take the
qualifier of every cycle as 1, whatever ``smp_acc`` is. The windows, every
lane, both crossing-time counters and the level-histogram pointer then see
every cycle as qualified. Software uses it to take eyes while the
clock-recovery and trigger neighbor is not yet running. ``ACC_FORCE`` is a
register copy like ``CHAN_EN``, and a change of it acts from one cycle on,
within the write's crossing latency. While it is set the qualifier cannot be
held low around RUN and STOP, and the first and last counted cycles are known
only to within the crossing latency of the command.

A 15-bit LFSR ``R`` chooses among windows, so that periodic patterns do not
lock a class to a time bin. It resets to ``0x0001`` with the sample domain and
steps only in cycles in which the lanes make an update (every RUN cycle with
a lane candidate, also when its class's plane mask is empty):
``R <- {R[13:0], R[14] ^ R[13]}`` (polynomial x\ :sup:`15` + x\ :sup:`14` + 1).
The values used in a cycle are those before the step.

Lanes
~~~~~

Lane candidates in cycle ``c`` are the qualified windows with
``1 <= a <= 45`` (so that samples ``a-1`` to ``a+18`` lie in the buffer). With
``r = R[5:0]`` the chosen window is the candidate with the smallest ``a >= r``,
or the candidate with the smallest ``a`` if none is at or past ``r``. With no
candidate, or outside RUN, the lanes make no update.

Every lane uses the chosen window. Lane ``k`` places its point at time bin
``t = k + LANES * pos``, where ``pos`` is shared by all lanes and taken from the
same LFSR value as the window: ``pos = R[7:6]`` at eight lanes and
``pos = R[8:6]`` at four. Lanes therefore never touch the same counter, and
neither a periodic pattern nor a periodic qualifier can tie a time bin to a
class or leave a bin empty.

The point lies ``t/32`` UI after the center sample ``a``. With ``UI_LENGTH``
(samples per UI, eight fraction bits) the position in samples after ``a-1``,
with five fraction bits, is

``s = min(511, (t * UI_LENGTH) >> 8) + 32``

and its integer and fraction parts are ``n = s >> 5`` (1 to 16) and
``f = s & 31``. The classifier hands the lanes the 20-sample window
``w(j) = x(a-1+j)``, ``j`` = 0 to 19, and the amplitude is interpolated from
four of them:

``y = (c0(f) * w(n-1) + c1(f) * w(n) + c2(f) * w(n+1) + c3(f) * w(n+2) + 64) >>> 7``

then clamped to 0..1023 (``>>>`` is an arithmetic shift). Its amplitude bin is
``y[9:4]`` (0 to 63). The coefficients are the four-point Lagrange weights at
``f/32`` times 128, rounded half up:

.. list-table::
   :header-rows: 1

   * - f
     - c0
     - c1
     - c2
     - c3
   * - 0
     - 0
     - 128
     - 0
     - 0
   * - 1
     - -1
     - 126
     - 4
     - -1
   * - 2
     - -2
     - 124
     - 8
     - -1
   * - 3
     - -3
     - 121
     - 13
     - -2
   * - 4
     - -4
     - 118
     - 17
     - -3
   * - 5
     - -5
     - 115
     - 21
     - -3
   * - 6
     - -6
     - 112
     - 26
     - -4
   * - 7
     - -6
     - 109
     - 30
     - -4
   * - 8
     - -7
     - 105
     - 35
     - -5
   * - 9
     - -7
     - 101
     - 40
     - -6
   * - 10
     - -8
     - 97
     - 44
     - -6
   * - 11
     - -8
     - 93
     - 49
     - -6
   * - 12
     - -8
     - 89
     - 54
     - -7
   * - 13
     - -8
     - 85
     - 58
     - -7
   * - 14
     - -8
     - 81
     - 63
     - -8
   * - 15
     - -8
     - 76
     - 67
     - -8
   * - 16
     - -8
     - 72
     - 72
     - -8
   * - 17
     - -8
     - 67
     - 76
     - -8
   * - 18
     - -8
     - 63
     - 81
     - -8
   * - 19
     - -7
     - 58
     - 85
     - -8
   * - 20
     - -7
     - 54
     - 89
     - -8
   * - 21
     - -6
     - 49
     - 93
     - -8
   * - 22
     - -6
     - 44
     - 97
     - -8
   * - 23
     - -6
     - 40
     - 101
     - -7
   * - 24
     - -5
     - 35
     - 105
     - -7
   * - 25
     - -4
     - 30
     - 109
     - -6
   * - 26
     - -4
     - 26
     - 112
     - -6
   * - 27
     - -3
     - 21
     - 115
     - -5
   * - 28
     - -3
     - 17
     - 118
     - -4
   * - 29
     - -2
     - 13
     - 121
     - -3
   * - 30
     - -1
     - 8
     - 124
     - -2
   * - 31
     - -1
     - 4
     - 126
     - -1

The point is added to the counter (plane, ``t``, amplitude bin) of each plane
``P`` whose bit is set in the class's plane mask (``PLANE_MAP``), up to three
counters per lane and cycle. Each plane holds 32 time bins by 64 amplitude
bins.

Crossing histogram
~~~~~~~~~~~~~~~~~~

Crossing candidates in cycle ``c`` are the qualified windows whose second
center ``b`` lies in cycle ``c`` (``b >= 32``) and whose class has
``d(a) != d(b)``. Each window is therefore a candidate in exactly one cycle.
With ``r2 = R[14:10]`` the chosen window is the candidate with the smallest
``b - 32 >= r2``, or the one with the smallest ``b`` if none is. With no
candidate, or outside RUN, there is no update.

The crossing is taken at the threshold ``Tk`` with
``k = floor((d(a) + d(b) - 1) / 2)``, the one nearest the midpoint of the two
levels (the lower of two for a step of two levels). For a rising window
(``d(b) > d(a)``) the crossing sample ``j`` is the first sample after ``a``,
up to ``b``, whose slice value is above ``k`` (``q(j) > k``); for a falling
window the first whose slice value is ``k`` or less. If there is none,
``j = b``. The time bin is

``tc = min(31, ((j - a) * S) >> 11)``

and the counter (class, ``tc``) is incremented. The time origin is the center
sample ``a``, as for the lanes.

Level histogram
~~~~~~~~~~~~~~~

A 5-bit slot pointer resets to 0 and steps by one in every RUN cycle whose own
``smp_acc`` is 1, and in every RUN cycle while ``ACC_FORCE`` is set. In such a
cycle the histogram takes the first decided slot at or after the pointer,
wrapping from 31 to 0, among the 32 slots of that cycle, and increments the
counter (decision ``d``, amplitude bin ``x[9:4]``) of its sample. A cycle with
no decided slot makes no update. While decisions are held off in RUN, the
pointer's steps are free.

Counters
~~~~~~~~

Counters are 32 bits and saturate at ``0xFFFFFFFF``. Every update of a cycle is
counted, including consecutive updates to one counter in back-to-back cycles.
CLEAR writes ``CLEAR_VALUE`` into every counter of every SRAM.


Store layout and readout frame
------------------------------

Every SRAM word holds two counters: the even one in bits 31:0 and the odd one
in bits 63:32. READOUT sends one frame of 27 x 128 = 3,456 words, SRAM 0 to
26, and within each SRAM words 0 to 127. ``rd_last`` marks word 3,455.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Store
     - Word address
     - Half (bit 31:0 or 63:32)
   * - ``3k + P`` (``k`` = 0 to 7)
     - lane ``k``, plane ``P``
     - ``pos * 32 + (amp >> 1)``
     - ``amp[0]``
   * - 24
     - crossing, classes 0 to 7
     - ``(class & 7) * 16 + (tc >> 1)``
     - ``tc[0]``
   * - 25
     - crossing, classes 8 to 15
     - ``(class & 7) * 16 + (tc >> 1)``
     - ``tc[0]``
   * - 26
     - level histogram
     - ``d * 32 + (amp >> 1)``
     - ``amp[0]``

At four lanes the 24 lane SRAMs are ``6k + 2P + h`` for lane ``k`` = 0 to 3,
with ``h = pos[2]`` and the word address ``pos[1:0] * 32 + (amp >> 1)``. The
time bin of a lane word is ``t = k + LANES * pos``.

The frame is the counters as they stand when READOUT is taken. Readout does not
change them.

Readout port
~~~~~~~~~~~~

A word moves when ``rd_valid`` and ``rd_ready`` are both high at a rising edge
of ``rd_clk``. ``rd_valid`` stays high and ``rd_data`` and ``rd_last`` stay
unchanged until the word moves. ``rd_ready`` may be held low for any time.
Between its 16-word FIFO and the SRAMs the block reads ahead only as far as
the FIFO has room for every read in flight, so no word is lost or repeated
under any backpressure.


Register port
-------------

A transfer is a four-phase handshake on ``cfg_clk``. The master raises
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds
them until ``cfg_ack`` rises. The block raises ``cfg_ack`` when the transfer is
complete; for a read ``cfg_rdata`` then holds the register's value. The master
drops ``cfg_req``, and the block drops ``cfg_ack`` in the next cycle. A new
request is taken only once ``cfg_ack`` is low. ``cfg_rdata`` is zero whenever
``cfg_ack`` is low and after a write. If the master drops ``cfg_req`` after
the block has taken the request but before the acknowledge, the transfer still
completes and ``cfg_ack`` is high for one cycle. A request is taken at the
first rising edge of ``cfg_clk`` at which ``cfg_req`` is high, ``cfg_ack`` is low
and no reset or refresh holds the port; a request dropped before that is no
transfer and gets no acknowledge.

``cfg_ack`` rises in the cycle after a read is taken, or a write that the
sample domain does not take (another register, or a ``COMMAND`` value with none
or several bits set), and within ten ``cfg_clk`` cycles after any other write
is taken while ``smp_clk`` runs at its rated frequency and no reset acts. A
write to a register that the sample domain uses (``CONTROL``, ``COMMAND``,
``UI_STEP``, ``UI_LENGTH``, ``LOOP_GAIN``, ``PLANE_MAP0``, ``PLANE_MAP1``,
``LEVEL_INIT0`` to ``3``, ``CLEAR_VALUE``) is acknowledged only once the sample
domain holds the new value, and a command write only once the sample domain has
taken or ignored the command and ``STATUS`` shows the result. Every such write
sends the whole set of copies, so the copies always equal the register file
once the acknowledge has risen. A write that arrives while the sample domain is
in reset waits for the reset to end and the refresh to complete. A register
that two units use (``UI_STEP``, ``CONTROL``) may switch at a different cycle
in each. At the rated ``smp_clk`` frequency a write or a command acts on no
sample captured before the request is taken, and a write acts on every sample
captured after ``cfg_ack`` rises.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``ID``
     - RO
     - ``0xEACC0000 + 0x100 x REVISION + LANES``
     - bits 31:16 ``0xEACC``, bits 15:8 ``REVISION``, bits 7:0 ``LANES``
   * - ``0x01``
     - ``CONTROL``
     - RW
     - ``0x00000001``
     - bit 0 ``CHAN_EN``, channel enabled; bit 1 ``ACC_FORCE``, every cycle
       qualified (revision 2 on)
   * - ``0x02``
     - ``COMMAND``
     - WO, reads 0
     - 0
     - bit 0 RUN, bit 1 STOP, bit 2 CLEAR, bit 3 READOUT, bit 4 LOAD_LEVELS;
       a write with none or several of these bits set is ignored
   * - ``0x03``
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``RUNNING`` (RUN or DRAIN), bit 1 ``CLEARING``, bit 2
       ``READING``, bit 3 ``READY`` (the sample domain's copies are valid)
   * - ``0x04``
     - ``UI_STEP``
     - RW
     - ``0x00008000``
     - bits 15:0, UI per sample (``0x1000`` = 1/16 to ``0xAAAB`` = 2/3)
   * - ``0x05``
     - ``UI_LENGTH``
     - RW
     - ``0x00000200``
     - bits 12:0, samples per UI with eight fraction bits, ``2^24 / UI_STEP``
       rounded (``0x0180`` to ``0x1000``); software keeps it consistent with
       ``UI_STEP``
   * - ``0x06``
     - ``LOOP_GAIN``
     - RW
     - ``0x00000002``
     - bits 2:0, ``G``
   * - ``0x07``
     - ``PLANE_MAP0``
     - RW
     - ``0x2D6CD6D9``
     - plane masks of classes 0 to 9, class ``n`` in bits ``3n+2:3n``
   * - ``0x08``
     - ``PLANE_MAP1``
     - RW
     - ``0x0000DB59``
     - plane masks of classes 10 to 15, class ``n`` in bits ``3(n-10)+2:3(n-10)``
   * - ``0x09`` to ``0x0C``
     - ``LEVEL_INIT0`` to ``LEVEL_INIT3``
     - RW
     - 128, 384, 640, 896
     - bits 9:0, starting level in sample units
   * - ``0x0D``
     - ``CLEAR_VALUE``
     - RW
     - 0
     - value that CLEAR writes into every counter

Other addresses read as zero and ignore writes. Unused bits read as zero.

``REVISION`` in ``ID`` counts metal-only revisions of the layout. Each of its
eight bits comes from a tie cell of its own, with a tie cell of the other kind
placed beside it, so a metal-only change can set a new value by moving wires
and vias alone, and software can tell a metal fix from the base. Each release
reads its own revision:

.. list-table::
   :header-rows: 1

   * - Release
     - ``REVISION``
     - ``ID`` with eight lanes
     - ``CONTROL`` bit 1
   * - 1.0
     - 0
     - ``0xEACC0008``
     - reads 0, a write to it is ignored
   * - 1.1
     - 1
     - ``0xEACC0108``
     - reads 0, a write to it is ignored
   * - 1.2
     - 2
     - ``0xEACC0208``
     - ``ACC_FORCE``, reset 0

Release 1.2 changes the function by metal alone, on the spare cells of release
1.1. Software that finds ``REVISION`` below 2 does not set ``ACC_FORCE`` and
keeps ``smp_acc`` as the only qualifier.

The default plane masks put every class in plane 0 (the whole eye), the rising
classes (``d(b) > d(a)``) in plane 1, and the falling classes in plane 2:
class ``n`` has mask ``1 + 2 * (d(b) > d(a)) + 4 * (d(b) < d(a))``.

``STATUS`` follows the sample domain through synchronizers: it shows the sample
domain as it was at most two ``cfg_clk`` cycles before the read is taken, and
never behind the acknowledge of the command that changed it. After READOUT,
``READING`` falls when the frame's last word has entered the FIFO; the last
words leave on the readout port afterwards.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two updates of one counter in consecutive cycles, or in any of the
       three cycles before a write
     - both are counted; the later update takes the value that the earlier
       one is writing
   * - a read and a write of one SRAM word at the same edge
     - the read returns the old word, and the bank treats the write as in
       flight, so the forwarded value is used
   * - updates of one cycle from several lanes
     - never the same counter (each lane owns its time bins)
   * - CLEAR against accumulation
     - cannot meet: CLEAR is taken only in IDLE, RUN only in IDLE
   * - READOUT against RUN
     - cannot meet: READOUT is taken only in IDLE, and RUN is ignored in READ
   * - STOP during DRAIN, CLEAR or READ
     - ignored
   * - LOAD_LEVELS against a level update in the same cycle
     - the load wins; that cycle's votes are dropped
   * - a register write while accumulating
     - taken; the new value acts from one cycle on in each unit that uses
       it, between the cycle in which the request is taken and the rise of
       ``cfg_ack`` (section Register port), and the counts mix the two
       settings
   * - a command while another command's write is still unacknowledged
     - not possible: the port takes one transfer at a time
   * - a reset of one domain during a transfer between domains
     - as described under Clocks and resets; no half-taken value is ever
       used


Scan
----

In the RTL ``scan_out`` is zero, ``scan_in`` is unconnected, and ``scan_en``
drives only the test enables of the clock gates. Eight chains are stitched in
layout, each inside one clock domain: chains 0 to 5 on ``smp_clk``, chain 6 on
``rd_clk`` and chain 7 on ``cfg_clk``, chain ``n`` from ``scan_in[n]`` to
``scan_out[n]``. ``scan_en`` = 1 opens every clock gate and shifts every chain
by one flop per rising edge of its clock. The kit's scan flop has only an
inverted output, so a chain may invert data between flops; the chain order and
the polarity of each flop are given with the stitched netlist. Functional
operation requires ``scan_en`` = 0.
