Protocol models
===============

Two small Murphi models are checked before the control and bank RTL is
trusted. The first follows the register transfers and STATUS between the three
clock domains, the second follows one bank engine cycle by cycle. Both are
written for Rumur (Debian package ``rumur``, version 2025.02.02), whose
generated C is compiled with ``-O2 -mcx16``. ``make model`` generates,
compiles and runs both, with two threads, and fails when a model reports an
error, when a tool is missing, or when a model runs past five minutes. Logs and
counterexample traces are written under ``build/model/``. The target runs
outside CI.

Both models keep a field undefined while it holds nothing (an empty pipeline
stage, the copies while they are invalid, a checker flag outside a transfer),
because a stale value in an idle field multiplies the states without adding
behaviour.


Register crossing model
-----------------------

What it models
~~~~~~~~~~~~~~

Each clock domain is a rule that fires at any time, so the clocks have no fixed
ratio. Every synchronizer is a two-stage delay line in its receiving domain.
The sample-domain acknowledge and the STATUS bits change together at one
``smp_clk`` edge, so their first stage may also miss a change once, which
gives the bit-to-bit skew of real synchronizers.

The register file keeps one abstract value (0 to 2, default 0) for the whole
set of registers that the sample domain copies. A transfer works like this:

1. The register file loads a transmit register with the value and, for a
   COMMAND write, the command, and raises the request.
2. The sample side sees the request through two flops, takes the copies and
   the command, sets its valid bit and raises its acknowledge.
3. The register file sees the acknowledge and drops the request.
4. The sample side sees the request low and drops the acknowledge.
5. The register file sees the acknowledge low. The transfer is complete, and
   ``cfg_ack`` rises if the transfer served the register port.

The register file starts a refresh (a transfer without a command) after its
own reset and whenever it is idle and sees ``STATUS.READY`` low. A port access
waits behind a due refresh. The sample domain runs IDLE, RUN, DRAIN, CLEAR and
READ with the command table of the interface specification (section
"Sample-domain states"). DRAIN, CLEAR and READ may end at any edge.

Each domain's reset can be asserted at any time and ends only once it has
reached every logic that its minimum length must cover:

.. list-table::
   :header-rows: 1

   * - Reset
     - Acts on
     - Ends only after
   * - ``cfg_clk``
     - register file (defaults, refresh due), its half of the handshake
     - the sample side has seen it with no gap in its synchronizer, the
       request synchronizer in ``smp_clk`` is empty, and the sample side's
       acknowledge and its synchronizer in ``cfg_clk`` are low
   * - ``smp_clk``
     - state to IDLE, copies invalid, no capture while it acts
     - it has acted once
   * - ``rd_clk``
     - READ to IDLE, as seen in ``smp_clk``
     - nothing

Against the interface specification's lengths this holds: a ``cfg_clk``
reset of 4 cycles (40 ns) is seen in ``smp_clk`` within 3 cycles (2 ns), and
the acknowledge synchronizer then needs two ``cfg_clk`` edges to empty.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
   * - ownership
     - valid copies were never taken while the transmit register could
       change under a request that the sample side still sees
   * - ownership
     - valid copies hold the last acknowledged set or the set of the transfer
       under way
   * - data
     - at ``cfg_ack`` of a write the copies are valid and equal the register
       file, unless a sample reset acted during the transfer
   * - data
     - at ``cfg_ack`` the synchronized STATUS equals the sample domain's
       state, unless that state has moved on by itself since it took the
       transfer
   * - order
     - a command is taken only during its own write, never twice and never
       after its acknowledge, and it is taken before the acknowledge, unless
       a reset acted after it was written
   * - messages
     - the register file never sees an acknowledge while it has no request
       out, and no access is acknowledged while a refresh is due
   * - progress
     - once resets stop, every pending access can be acknowledged, and with
       no further access the copies can become valid

The progress checks are liveness properties (from every state a good state
can be reached). A flag is set nondeterministically when the resets stop for
good, and optionally stops the port master as well, so that a reset or a
write never helps a transfer finish.

Size and what it leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model has 6,722,914 states and runs in about 125 to 140 s. These are not
modelled:

* LOAD_LEVELS (taken in every state, so it crosses like any command) and
  register reads.
* A master that drops ``cfg_req`` before the acknowledge.
* RUNNING, CLEARING and READING as separate bits. One bit that is set in any
  state but IDLE stands for the three, because they cross through identical
  synchronizers.
* Cycle counts. The clocks have no ratio, and the reset lengths are the
  conditions of the table above instead of cycle counts.
* Everything of ``rd_clk`` except its reset as the sample domain sees it,
  and the effect of a sample reset on the FIFO.
* CHAN_EN and the FRONT gate sequence.
* A one-edge miss in the synchronizers of the request and the ``cfg_clk``
  reset, because each of them changes alone at its source edge, so the
  arbitrary clock order already covers it.


Bank engine model
-----------------

What it models
~~~~~~~~~~~~~~

One bank engine and its SRAM are stepped one ``smp_clk`` edge at a time. The
store has 2 words of 2 counters that saturate at 2. One update source may
issue an update to any word and half in every RUN cycle. The schedule is the
plan's:

.. list-table::
   :header-rows: 1

   * - Edge
     - Update
     - Clear
     - Readout read
   * - B0
     - word and half registered
     - word registered
     - word registered
   * - B1
     - SRAM read (old word if written at the same edge)
     -
     - SRAM read
   * - B2
     - data registered
     -
     - data registered
   * - B3
     - increment registered
     - passes
     -
   * - B4
     - one half written
     - both halves written
     -

The increment at B3 takes, newest first, the B3 result of the update issued
one cycle earlier, the value written one edge earlier (issued two cycles
earlier), the value written two edges earlier (issued three cycles earlier),
and otherwise the B2 data. Each source must match word and half. Clear writes
its value through the same write register and is never forwarded. There are
no stalls. The control runs IDLE, RUN, DRAIN (32 cycles), CLEAR (one clear per
word, then four cycles until the last write has reached the SRAM) and READ
(one read per word). A STOP during READ stands for a ``rd_clk`` reset, which
abandons the frame.

Checks
~~~~~~

* Data. Every readout read returns min(2, clear value + updates) for both
  counters of its word, and whenever the control is IDLE with an empty
  pipeline every counter holds that count.
* A readout read never meets an update or a clear in flight, and an update
  never meets a clear in flight.
* Progress. DRAIN, CLEAR and READ always end (a liveness property). RUN is left
  only by STOP, and rumur's stutter check finds no state without a way on.

Size and what it leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model has 2,219,058 states and runs in about 105 to 115 s. The counters
saturate at 2 instead of 3, because an earlier form of the model at 3 ran for
23 minutes (10,139,872 states, no error). Two already reaches saturation
inside a chain of back-to-back updates. These are not modelled:

* The latency of the update source. Updates arrive at B0 in the cycle of the
  RUN state that made them.
* A sample reset, which may lose an update in flight.
* The SRAM's unknown contents at power-up. The model starts with every counter
  cleared to zero.
* The readout path after B2 (the equal-depth pipeline and the FIFO).


Decisions
---------

These were decided while writing the models. Each is part of what passed.

* The sample half of the handshake (its acknowledge and its view of the
  request) is cleared only by the ``cfg_clk`` reset as seen in ``smp_clk``.
  The sample reset holds off the capture and invalidates the copies, but a
  transfer under way runs to its end.
* The copies cross from a transmit register in ``cfg_clk``. It is a data
  register without reset and is loaded only when a transfer starts, so a
  ``cfg_clk`` reset never changes what the sample side may be capturing.
* The refresh after a sample reset is started by ``STATUS.READY`` low, which
  stays low until a transfer arrives. The register file does not need to see
  the sample reset itself, which matters because the 32-cycle minimum of
  ``smp_rst_n`` is only about 2.1 ``cfg_clk`` cycles.
* After its own reset the register file starts the refresh at once. The
  reset's minimum length already empties the acknowledge synchronizer, so no
  wait for a low acknowledge is needed (the model passes without one), and
  such a wait would not save a reset that is too short.
* Every transfer other than a COMMAND write carries no command.
* READOUT taken while the ``rd_clk`` reset is seen in ``smp_clk`` is ignored.
* ``cfg_ack`` rises when the whole four-phase transfer is complete. The model
  also passes with the acknowledge at the rising sample-side acknowledge,
  because STATUS crosses through synchronizers of the same depth and the
  register file reacts one edge later.
* CLEAR is left only when its last write has reached the SRAM (128 clear
  cycles and 4 more in the RTL), because the forwarding covers updates only
  and a RUN or READOUT may be taken in the first IDLE cycle.


Counterexamples
---------------

Each model was run with deliberate faults, one at a time, and the faults are
not kept in the model sources. The traces below are the shortest that a single-threaded
run finds (steps are rule firings, each edge of a clock being one).

.. list-table::
   :header-rows: 1

   * - Fault
     - What the model found
     - Bench test
   * - write acknowledged when the request is raised
     - ``cfg_ack`` of a write while the copies still hold the old value (17
       steps)
     - write ``CONTROL.CHAN_EN`` = 0 and check that ``dec_valid`` is zero for
       every sample captured from the ``cfg_ack`` edge on, three cycles later
       at the port
   * - sample reset also clears the sample half of the handshake
     - the register file completes on the acknowledge that the reset dropped,
       starts the next transfer while the sample side still sees the old
       request, and the copies are taken while they change (15 steps)
   * - sample reset alone at each ``smp_clk`` cycle of a write's transfer, then
       check that the write is acknowledged once and the decisions use the
       written value after the refresh
   * - copies cross straight from the register file
     - a ``cfg_clk`` reset loads the defaults while the sample side still
       sees a request, so the copies are half-taken (8 steps)
     - ``cfg_clk`` reset of minimum length at each ``cfg_clk`` cycle of a
       write's transfer, then check ``STATUS.READY`` and that the decisions
       use the defaults
   * - ``cfg_clk`` reset ends before the acknowledge synchronizer is empty
     - the register file takes the old acknowledge for the refresh's (13
       steps)
     - ``cfg_clk`` reset of exactly 4 cycles while the sample side
       acknowledges, and an access in the first cycle after it ends
   * - ``cfg_clk`` reset ends before the sample side has seen it
     - copies hold a set that is neither acknowledged nor arriving (31 steps)
     - ``cfg_clk`` reset of exactly 4 cycles during a write, then check that
       the decisions use the defaults once ``STATUS.READY`` is set again
   * - no refresh when READY is seen low
     - after a sample reset the copies stay invalid until software writes
       (liveness)
     - sample reset alone with no register access after it, then check that
       ``STATUS.READY`` rises and decisions resume
   * - a refresh resends the last command
     - RUN then a register write, and RUN is taken again after its
       acknowledge (35 steps)
     - RUN, STOP, wait for RUNNING low, write ``UI_STEP`` and check that
       RUNNING stays low
   * - sample side drops its acknowledge without waiting for the request to
       fall
     - the register file sees an acknowledge with no request out (13 steps)
     - an assertion in the control RTL that the acknowledge falls only after
       the synchronized request is low
   * - forwarding only from the updates 1 and 2 cycles back
     - two updates of one counter 3 cycles apart count once
     - updates of one counter at distances 1, 2, 3 and 4 cycles, then a
       frame compared with the model
   * - forwarding matches the word only
     - updates of the two halves of one word 2 cycles apart, and the second
       takes the first one's count
     - updates of the two halves of one word at distances 1, 2 and 3 cycles
   * - CLEAR left after its last clear cycle, or 1 cycle later
     - RUN in the first IDLE cycle, and the first update reads a word whose
       clear is still in flight (6 and 7 steps). A tail of 2 cycles passes.
     - CLEAR with a RUN written while CLEARING is still set, updates to the
       last cleared word, then a frame compared with the model
   * - DRAIN of 1 cycle
     - READOUT in the first IDLE cycle reads a word whose update is in flight
       (6 steps). A DRAIN of 2 cycles passes.
     - STOP while updating one counter every cycle, READOUT at once, and a
       frame compared with the model

A fault run that finds nothing is a finding too. The acknowledge at the rising
sample-side acknowledge passed (8,695,066 states), which is why the
specification may leave that choice to the RTL.


Open items
----------

* The interface specification says CLEAR is left after 128 cycles. It must
  say when CLEARING falls relative to the last clear write (128 + 4 cycles in
  the model's terms).
* DRAIN's 32 cycles cover the bank (2 needed) and leave 30 cycles for the
  latency from the RUN state to an update at the bank (classifier and lane).
  The RTL must keep that latency below 30 cycles, and no model checks it.
* The ``smp_rst_n`` minimum of 32 cycles is too short for ``cfg_clk`` to see
  it. The crossing does not need it, but nothing else may rely on it either.
* STOP shows no change in STATUS until DRAIN ends, because RUNNING covers RUN
  and DRAIN.
* The order checks were seen to fail only through the refresh that resends a
  command. No fault was seeded that loses a command.


Runs
----

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (2 threads)
     - Result
   * - register crossing
     - 6,722,914
     - 33,981,220
     - 123 to 137 s
     - no error
   * - bank engine
     - 2,219,058
     - 11,088,558
     - 104 to 113 s
     - no error

``make model`` took 260 s for both in one run. It was also seen to fail on a
faulty bank model, on a faulty crossing model, with a time limit of 5 s, and
without ``rumur`` on the path.
