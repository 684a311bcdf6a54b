Power recovery of release 1.3 (power_recovery)
==============================================

Release 1.2 drew 292.2 mW at the workload, three quarters of it at the SRAMs' clock pins
("Mauchline-EACC plan", section Power). Release 1.3 respins the base layers to cut it. The measures
were decided on trial builds of the full flow, each timed by sign-off's own ``power`` check
(``signoff run signoff/eacc.toml --only power -j 4``) on its routed database, and broken down by
``scripts/power_breakdown.py``. Trial builds ran from the working tree between the commits named, so
their figures are estimates of a kind that the release run replaces. Every power figure rests on the
SRAM's typical-only view and is an estimate.

Port gates
----------

The first port gates were ICGx1 cells behind the regional gates' own wrapper, each driving one 25 fF
macro clock pin. The clock tree stage of that build (commit f760c53) read::

   clock-pin slew at SS: worst 291.2 ps at u_hist.u_cross_high.u_sram.u_macro/rclk, 27 pins over 60 ps
   macro clock pins ... pins 478.8  lead -135.8

A probe on that database swapped one gate through the kit's ICG sizes: ICGx1 (RVT) took 190 ps with
289 ps of slew at SS, ICGx5 (SLVT) 45 ps with 45 ps of slew, ICGx8DC 30 ps. The port gates became ICGx5
in a wrapper of their own (commit 40d1afa), and the SRAM clock buffers, which now drive two gate clock
pins instead of two macro pins, start at BUFx2. With them alone the build routed clean and met timing
(ECO: setup +16.2 ps at SS, hold +9.9 ps at FF), and the power check gave 202.0 mW.

Stage gates
-----------

The stage gates took four tries in the clock tree stage before their registers landed near their
bank's other registers:

.. list-table::
   :header-rows: 1

   * - Try
     - Stage registers against the bank's mean (SS)
     - What limited it
   * - ICGx8DC driving the registers, on the SRAM's hook
     - +20 to +31 ps, SRAM pins 30 ps late
     - the hook's load of four 5.9 fF gate pins and their wires
   * - ICGx2 with a tree of the builder below it, on a stage hook of the bank
     - +20 to +45 ps
     - two levels of leaves and the hook buffer, 95 ps in all
   * - ICGx2 with one leaf for every 16 registers, hung directly
     - +25 to +45 ps
     - even the taps' nets were too late for gate and leaf
   * - ICGx8DC driving its registers, hung directly on a net below the taps (kept)
     - -7 to +38 ps (build of commit fe33857: stage registers 332 to 364 ps, lane regions 315 to 367 ps)
     - the choice of net is the only trim
   * - the same, with gates that stay late allowed onto the branch nets
     - regions moved by up to 60 ps
     - the branch loads moved whole regions, and balance could not bring LANE4 back

One more failure came from the hooks: once allowed to move up their tree without a bound, an SRAM hook
reached the regional gate's own output, which the gate's ICGx1 drives only for its branch buffer, and put
LANE4 at 464 ps. The stage now stops one level below that. Gates whose registers spread over 30 um got
69 ps of clock-pin slew at TT and now drive a BUFx6f for every 24 registers.

Synthesis with the stage gates gave 64,969 cells against 72,553, since the gated registers lose their
feedback multiplexers. The trial build routed clean (ECO: setup +12.7 ps, hold +10.0 ps) and drew
197.6 mW, the standard cells 65.0 mW.

Leakage swap
------------

``flow/vt_swap.tcl`` swaps cells off the clock network from SLVT to LVT to RVT by slack, in both sign-off
modes at SS, TT and FF. On release 1.1's database with the ECO's 5 ps setup margin it took standard-cell
leakage at SS from 1.615 to 0.715 mW (sign-off ``power``), but sign-off's setup at SS fell from 15.0 to
3.6 ps, because sign-off reads those paths up to 3.6 ps worse than the stage. With a margin of 10 ps
sign-off read 6.4 ps. The stage now keeps 15 ps, release 1.2's sign-off figure, so that no path gives setup
margin to leakage. Timing both modes is needed: with the flow SDC, which leaves ``scan_en`` free, one
path read +5.7 ps where the functional mode read -6.6 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Group (mW, workload, SS)
     - Release 1.2
     - Port gates
     - Port and stage gates
     - All three measures
   * - SRAM clock pins and accesses
     - 218.51
     - 129.10
     - 129.09
     - 129.09
   * - SRAM leakage
     - 3.48
     - 3.48
     - 3.48
     - 3.48
   * - clock tree and gates
     - 15.86
     - 15.63
     - 14.60
     - 14.73
   * - registers
     - 35.13
     - 34.93
     - 32.39
     - 30.23
   * - combinational
     - 17.64
     - 17.27
     - 16.27
     - 14.41
   * - standard-cell leakage
     - 1.62
     - 1.58
     - 1.76
     - 0.80
   * - standard cells in all
     - 70.25
     - 69.42
     - 65.02
     - 60.18
   * - total
     - 292.23
     - 202.00
     - 197.59
     - 192.75

The last column is the build of commit fe33857 in the working tree before the release run. The port gates
alone met the 210 mW target, and only all three measures met the standard cells' 10% (60.18 mW, 14.3%
below) and their leakage's 20% (0.80 mW, 51% below). The stage gates cost 1.77 mW of their own
(16 uW an ICGx8DC), 0.92 mW of it in the banks of plane 0 and the level bank, which load nearly every
cycle in the workload. What was not measured: the stage gates with leaves on every gate (slew allowed
it), and register gating outside the banks, whose registers mostly have no load condition in the RTL.
