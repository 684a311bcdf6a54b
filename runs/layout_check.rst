Routed layout check
===================

``make check-layout`` is the CI gate on the final database. It reads ``8_final.odb`` with the flow's
libraries at the slow and fast corner, checks the SRAM macros, the supply pins, both supply grids and the
wiring of every signal net, and extracts the layout as the final stage does. Then the flow constraints and
the constraints of the two sign-off modes (func and shift) are each read in a session of their own, in
which it looks for warnings of the read, unconstrained endpoints and the worst setup and hold slack at SS
and FF. The router's violation count comes from the route stage's reports. It records the hold slack into
the SRAM inputs at FF and the count of padding cells (``hold_macro_*``) beside these.

Only router violations and negative slack may stand on ``signoff/pending``. Router violations are listed
under sign-off's routing check (``eacc:routing`` or ``eacc:routing:rules/*``), and slack in a sign-off mode
under sign-off's own item, such as ``eacc:slack:setup/func/SS``. Slack of the flow constraints has no
sign-off item, so it takes the project's key ``check-layout/setup/flow/SS`` (or ``hold``, ``FF``). A listed
miss passes with a printed note, and every other miss fails. An item that cannot be checked is an error and
fails, listed or not.

Reset synchronizers and scan enable
-----------------------------------

The timer's list of unconstrained endpoints is longer than the design's. With the flow constraints it
names 17,143 endpoints: the scan enable pins of 17,137 flops and clock gates, and the data pins of the six
first stages of the reset synchronizers. In each sign-off mode scan_en is a constant, and only the six
synchronizer stages remain. All of them are reached only from ports without an input delay (scan_en and
the three reset pins), and the timer leaves those out of this list although it times their paths under
``set_max_delay``::

    Startpoint: smp_rst_n (input port)
    Endpoint: u_smp_reset.stage$_DFF_P_
     666.70  666.70   max_delay
             632.26   data required time
             461.98   slack (MET)

The check therefore asks the timer for a max path to every endpoint on the list and counts as
unconstrained only those for which it finds none. On the current layout every listed endpoint has one.

Current layout
--------------

The build holds the route on the newest clock tree database with the SRAM columns as placed (4,420 router
violations, see `routing_first`_). The check ran in 43 s at 4 threads and failed. The extractor refused
the layout for its shorts and opens, as in the final stage, so no slack could be timed::

    unconstrained/flow   PASS        0  timer lists 17143, 17143 of them bounded by a max path from cfg_rst_n, rd_rst_n, scan_en, ...
    router_drc           FAIL     4420  Corner Spacing on M4 at 60.0050 14.0880 um; ...
    check_layout: ERROR, 19 items could not be checked, 1 failed

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Figure
   * - macros
     - pass
     - 27 SRAMs, fixed, N, inside the core, no overlap
   * - supply pins
     - pass
     - 805,582 pins on VDD and VSS
   * - supply grids
     - pass
     - VDD and VSS each in one piece
   * - routed nets
     - pass
     - 92,223 signal nets with wire, none without
   * - constraints read (flow, func, shift)
     - pass
     - no warning
   * - unconstrained endpoints (flow, func, shift)
     - pass
     - 17,143, 6 and 6 listed by the timer, all bounded
   * - router violations
     - fail
     - 4,420
   * - extraction
     - error
     - refused: shorts and opens at the SRAM pins of columns 0 and 3
   * - setup and hold slack, 3 modes at SS and FF
     - error
     - not timed, no parasitics
   * - hold into the SRAM inputs at FF
     - error
     - not timed, no parasitics
   * - padding cells at the SRAM inputs
     - recorded
     - 296

Hold into the SRAM inputs
-------------------------

The check has no hold figure for the SRAM inputs on this layout, because the extractor refuses it. As an
estimate we timed the same database with the func constraints on placement parasitics (not extracted).
The worst hold slack into the 3,888 connected SRAM inputs was 12.7 ps at FF and 37.8 ps at SS, with none
negative. The worst pin at FF is ``u_lane3.g_bank[1].u_bank.u_sram.u_macro/wdata_in[48]``. The 296 delay
cells that the clock tree stage puts at these inputs stay in the routed database. Every such figure rests
on the SRAM's typical-only Liberty with 10% derates, so it is an estimate in any case. The same session
gave -11.1 ps of setup at SS and -3.2 ps of hold at FF for the whole design, away from the SRAM inputs.

Cases
-----

``make selftest-checks`` builds a small routed layout (four flops, four delay cells and one SRAM, routed
without violations) and three faulty copies of it, and runs the check on them with the constraints, route
reports and pending lists in ``tests/cases``. The good case passes. Each bad case failed with its own line:

.. list-table::
   :header-rows: 1

   * - Case
     - Exit
     - Line
   * - SRAM mirrored and only placed
     - 2
     - ``fail: macros 2 u_sram PLACED, u_sram orientation MX``, and both grids not in one piece
   * - VDD pin of one flop off its net
     - 1
     - ``fail: supplies 1 synced/VDD on no net``
   * - wire of one net removed
     - 2
     - ``fail: routed 1 unrouted: stage_n``
   * - routed cell moved off its wires
     - 2
     - ``error: extraction - extraction failed``
   * - exception on a port that does not exist
     - 1
     - ``fail: sdc/flow`` with the timer's "not found" warning
   * - output without an output delay
     - 1
     - ``fail: unconstrained/flow 1 timer lists 2, 1 of them bounded by a max path from rst_n; open: q``
   * - 20 ps clock in the func mode, and in the flow mode
     - 1
     - ``fail: setup/func/SS``, ``fail: setup/flow/SS``
   * - input without a minimum delay
     - 1
     - ``fail: hold/flow/SS -27.5 ps, worst``
   * - the same with ``eacc:slack:setup/func/*`` and ``check-layout/setup/flow/*`` listed
     - 0
     - ``note: setup/func/FF is listed ...``
   * - one router violation, then listed as ``eacc:routing:rules/*``
     - 1, then 0
     - ``fail: router_drc 1 Short on M4 ...``, then a note
   * - route summary and violation report that disagree, or a missing report
     - 2
     - ``error: router_drc - ... counts 0 violations, ... holds 1``
   * - pending row without a reason, missing database
     - 2
     - ``check_layout: ERROR, ...``

Not checked
-----------

No full-size layout that routes without violations was in the build, so the slack rows and the SRAM hold
row have been seen to work only on the small case. The plain ``make check-layout`` was not run, because
its dependency on ``final`` would have started the route stage again; the run above is the same command
with the final DEF taken as up to date (``make -o build/eacc/8_final.def check-layout``). Of
``make selftest-checks`` only the layout check's part ran.

.. _routing_first: routing_first.rst
