Release 1.2 sign-off run (release_1_2)
======================================

Release 1.2 adds ``CONTROL.ACC_FORCE`` (bit 1, RW, reset 0: while it is set the sample domain takes every
cycle's accumulate qualifier as 1) and moves ``REVISION`` to 2, by metal alone on the routed database and
the spare cells of release 1.1. The RTL, model and bench changes are patches in ``eco/acc_force``; the
layout change is ``eco/acc_force/edits.tcl``, carried out by ``flow/spare_eco.tcl`` ("Mauchline-EACC
plan", section Metal-only change).

``make signoff SIGNOFF_RECORD=1`` ran in a clean clone of commit 3893bb0 with an empty ``build/``. It
rebuilt release 1.1 from the RTL through the ECO round, the GDS and the views in 12 minutes, then
release 1.2 (patched sources, their synthesis, the layout stage, the GDS, the layer comparison and the
views) in 7 minutes. It ran ``signoff run`` on ``signoff/eacc.toml`` and then on
``signoff/eacc_acc_force.toml``, each with ``--record`` and with the whole-die DRC of its GDS beside it, and
then the own checks of both releases and the cases of every own check, 156 minutes in all. The
routed database of release 1.1 is byte for byte the one of the release 1.1 run (``9_eco.def`` compared),
and the database of release 1.2 is byte for byte the one the incremental build of the same code gave,
so the pictures come from it.

An earlier start of the run, from commit 19b98ff, stopped in the scan view of release 1.2: the view
counted the two chained spare flops as spares. The view now counts a spare flop whose scan input left its
tie net as a scan flop, the stage puts the used gates back under dont_touch, and this run replaces it.

The command ended::

   SIGNOFF OPEN eacc (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   SIGNOFF OPEN eacc_acc_force (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt,
   levels, faults, record

so neither release is signed off. In both the only open item is ``drc``, with its row of
``signoff/pending``: M4.S.2 inside the SRAM abstract, 376 markers on the 74 windows that the command draws,
the same count in both. The whole-die DRC (``make drc-full`` and ``make acc-force-drc-full``) stands in for
the command over the whole die and passes on both GDS files: every rule on 368 of 368 windows, 0 judged
markers, 7,803 set apart between two shapes of one SRAM abstract. Release 1.1's figures equal those of its
own release run to the last digit.

The change
----------

The stage rewired 17 spare cells: eight of REGPORT_00 (the register file's group), seven of CONTROL_00
(the ungated control's) and two of CLASS_03, and moved the revision's bits 0 and 1 to their partner tie
cells. It touched 38 nets (450 um of wire), the router moved no other net, and the routing that differs
lies on M2, M3, M4, V1, V2 and V3 alone. The layer comparison with release 1.1's GDS::

   layers changed: M1 M2 V1 V2 M3 V3 M4
   changed: M2 20/0: 141 polygons
   changed: M3 30/0: 149 polygons
   changed: M4 40/0: 54 polygons
   changed: via cells: 426 placements differ
   changed: M1 19/0 in via cells: 108 placements
   changed: V1 21/0 in via cells: 108 placements
   changed: V2 25/0 in via cells: 203 placements
   changed: V3 35/0 in via cells: 115 placements
   layer_diff: PASS, only metal and via layers differ

So seven masks change, M1 (inside via cells only), V1, M2, V2, M3, V3 and M4, and M5 to M9 and V4 to V8
are held: the sign-off configuration lists them under ``frozen.layers``, and ``frozen`` passes with
ports, placement, base layers, clock tree, pins, pin order and outline kept (17 of 17 items with 0 changes. Its figures count 38 nets routed again, no cell moved or resized, and 2
cells added and 2 removed, which match the four revision tie cells whose outputs changed over: two drive
bits 0 and 1 now and two drive nothing).

Spare cells used and left, from ``make acc-force-spare-report``:

.. list-table::
   :header-rows: 1

   * - Area
     - Cells
     - Used
     - Left
   * - REGPORT (register file)
     - 17
     - 8
     - 9
   * - CONTROL (ungated control)
     - 17
     - 7
     - 10
   * - CLASS (ten groups)
     - 170
     - 2 (CLASS_03)
     - 168
   * - FRONT, HIST, LANE0 to LANE7, READ
     - 833
     - 0
     - 833
   * - all 61 groups
     - 1,037
     - 17
     - 1,020

The new ``smp_clk`` path leaves the copy's flop in CONTROL_00, runs 12 um to the BUFx4 beside it and then
78 um down the die to the NAND2 of CLASS_03, which drives ``acc_1`` over 26 um. The stage's own timing on
extracted wires gave +356 ps of setup at SS and +48 ps of hold at FF at ``acc_1``; the two new scan hops
have +16.5 ps (``_0176_``, chain 7) and +15.1 ps (``_2192_``, chain 2) of hold at FF under the flow's
constraints.

Function and equivalence
------------------------

The bench keeps its twelve runs and adds the cases of the change to them: the default and ``ID`` in
``port``, the forced workload with ``smp_acc`` low in ``workload`` (one eye point per lane and cycle,
every UI decided), the bit set and cleared with ``smp_acc`` toggling in ``patterns``, a write while
accumulating in ``control``, and each reset alone in mid-traffic with the first access after it in
``reset_alone``. Each new check was seen to fail on a patched RTL with one line reverted: the qualifier
OR (four runs: "level histogram holds 212 updates for 2606 qualified cycles"), the readback (``port`` and
``reset_alone``), the register's reset (``reset_alone``: "first access after the cfg reset ... reads
00000003, expected 00000001"), the register's reset value (all runs) and ``REVISION`` (all runs: "ID
reads eacc0108"). The copy's own reset is the one fault that no run shows, as the specification hides it
behind the refresh; the equivalence checks cover it.

Sign-off passed ``bench`` (17 of 17), ``coverage`` (99.8% of lines, 99.3% of branches), ``mutants``
(28 of 30 and 18 of 20, the four survivors of release 1.1; the one mutant drawn in the changed RTL, the
copy's take stuck at 0, is caught by ``control``), ``gatesim`` (24 of 24), ``equiv`` (6 of 6, against the
patched RTL's netlist), ``rtl`` (7 of 7) and ``crossings`` (8 of 8, the spare flop named in the register
copies' entry). ``make acc-force-eqcheck`` proves both netlists equal to the patched RTL (EQUIVALENT), the
final one with the stage's name map. The scan shift test passes on all eight chains, 17,488 flops, with
chain 2 at 2,858 and chain 7 at 252 flops, and the scan view and ``make acc-force-check-views`` trace the
same chains.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (this run)
     - Release 1.2
   * - Setup, worst of both modes and SS, TT, FF
     - +15.0 ps (``u_readout.delay_sram[10]`` to ``group_data[239]``, SS)
     - +15.0 ps, the same path
   * - Hold at SS
     - +11.7 ps (``smp_data[24]``)
     - +11.3 ps (``smp_data[24]``)
   * - Hold at FF
     - +9.7 ps (a lane's scan hop)
     - +9.7 ps, the same path
   * - New paths (stage report, flow constraints)
     - 
     - +356 ps setup at SS, +48 ps hold at FF at ``acc_1``; scan hops +15.1 ps hold at FF
   * - Static IR drop, VDD and VSS
     - 1.14%, 1.26%
     - 1.14%, 1.26%
   * - Power at the workload
     - 292.23 mW
     - 292.23 mW
   * - Leakage (sign-off's power run)
     - 5.0955 mW
     - 5.0956 mW
   * - Clock-pin slew at TT
     - 26.2 ps
     - 26.2 ps
   * - Port registers at SS, and their skew at FF
     - 328.1 to 343.2 ps (mean 336.1), 16.9 ps
     - the same
   * - ``smp_clk`` skew over every sink
     - 31.5 ps
     - 31.5 ps
   * - Spare cells left
     - 1,037
     - 1,020
   * - Layers changed against release 1.1
     - 
     - M1 (in via cells), V1, M2, V2, M3, V3, M4
   * - Wire length, vias
     - 849,664 um, 986,916
     - 850,024 um, 987,090
   * - Registers, placed cells, cell area
     - 17,486, 85,959, 13,257.8 um2
     - 17,488, 85,959, 13,257.8 um2
   * - Sign-off DRC, whole-die DRC
     - 376 M4.S.2 (open), pass
     - 376 M4.S.2 (open), pass
   * - Hand-off views against the run
     - within 0.62 ps
     - within 0.40 ps

The worst setup path is the readout's SRAM delay register into its group data in both releases, and the
worst hold at FF a lane's scan hop (``u_lane2.g_bank[1].u_bank.count_4[5]`` into
``u_lane2.u_interp.length_copy[1]``/SI), both far from the change. The worst hold at SS is the input
``smp_data[24]`` in both, 0.5 ps smaller in release 1.2; that input and its port register lie on the west
edge, away from every touched net, and we have not traced the difference to a net. The new ``smp_clk`` path
from the copy to ``acc_1`` and the register's paths on ``cfg_clk`` are far from critical, and the two new
scan hops hold by 15 ps at FF.

Not done or not met
-------------------

- ``drc`` is open in both releases on the SRAM abstract's M4.S.2 pairs (tool row); the whole-die DRC passes.
- The bench cannot see at the ports which cycle a change of ``ACC_FORCE`` lands in, nor a copy that ignores
  the sample reset (the refresh hides it); the equivalence checks cover the copy's reset.
- After a register reset the level histogram's pointer is checked only modulo 32.
- The equivalence proof of release 1.2 needs the stage's name map; without it the checker found no relation
  in 2,400 s (design review E4).
- The 0.5 ps change of hold at SS on ``smp_data[24]`` is not traced.
