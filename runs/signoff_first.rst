First whole sign-off run
========================

The first whole ``signoff run signoff/eacc.toml`` ran on the layout of commit 69e05bd (first clean
route: readout strip at 80% density, SRAM columns on 32 nm past a multiple of 48 nm, ECO at the slow and
fast corners only), with the bench of commit d2e9fab plus the bench runs then being written. It ended
SIGNOFF FAIL after about 45 minutes. It decided four changes.

What passed
-----------

lock, design, size, placement, grid, macros, lvs (7 of 7), routing (5 of 5), electrical (13 of 13),
corners, constrained (19 of 19), exceptions and goals (the four bench figures).

What failed, and what followed
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause and fix
   * - rtl, structure, crossings, equiv, power, ir, gatesim on the final netlist
     - ``final.v:106188: ERROR: Failed to detect width for identifier \hold_macro_0``
     - The clock stage named each added buffer's output net after the buffer, and Verilog keeps nets and
       instances in one name space. Nets now take the suffix ``_out`` (commit 52b3035).
   * - parasitics
     - ``365 of 93886 loaded nets have no or partial parasitics: clock_branch_class ...``
     - The same name clash.
   * - slack
     - setup/func/SS -11.5 ps (55 endpoints, input ports); hold/func/TT -10.7 ps (59, into SRAM
       address pins); hold/func/FF -19.2 ps (302, scan hops)
     - The port registers spread from 328 to 364 ps, so they get their own taps (commit 52b3035), and
       the ECO now repairs at SS, TT and FF on extracted wires with 5 ps setup and 10 ps hold in hand
       (commit a8882c9).
   * - clocks
     - port_skew/func/SS 37.7 ps over 33.3 ps; slew/func/TT 107.7 ps over 60 ps at
       ``u_front.u_slicer.sample_port[50]``, 714 of 17486 clock pins
     - The port registers' far leaves; addressed by the same taps.
   * - sdc
     - ``scan_in[0] ...: no [[timing.port]] gives input_ns`` in func
     - The specification budgets scan ports only in shift; signoff/eacc.toml now states the func budgets
       that the constraints already use (half the chain clock's period).
   * - drc
     - ``rule/M4.S.2: 410 of 'Min. horizontal spacing between M4 : 40nm' at (130.30, 144.40)``
     - Near the pin-side channel of a lane column; not diagnosed in this run (the deck ran on 74 of 368
       windows).
   * - bench, coverage, mutants
     - ``test=port_refresh`` failed
     - A run then being written; the interface now says when the register port takes a request, and the
       run passes (commit 6243f1b).
   * - record
     - no ``runs/signoff.csv``
     - The next whole run records its figures.
