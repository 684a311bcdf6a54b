# Mauchline-EACC

Mauchline-EACC (`eacc`) is the PAM4 eye accumulator of one channel of an
oscilloscope's acquisition ASIC. Every cycle of the 1.5 GHz `smp_clk` it takes
32 ten-bit ADC samples, decides the PAM4 level at each UI center, tracks the
four levels and three thresholds, and adds one eye point per lane and cycle to
32-bit counters held in 27 SRAMs (`fakeregfile_128x64`). With accumulation
stopped the counters stream out over a 64-bit valid/ready port on `rd_clk`, and
a 32-bit request/acknowledge port on `cfg_clk` sets the tables and commands. The
block is one flat level in ASAP7 with eight lanes, on a regionally gated clock
trunk with 12 gates, and has the modes `func` and `shift`.

![Placement by region](doc/layout_placement.png)

The placement, each region's cells in its own color: the front band along
the west edge beside the sample and decision pins, the classifier strip, the
histogram half column with the 12 regional gates and control, four lane
columns of six SRAMs flush north and south, and the readout strip along the
east edge. The `smp_clk` trunk enters at mid-height of the west edge and feeds
the gates, and each gate's branch wire runs to the taps of its region. The
legend gives the markers and the pin colors, by function, on the three pin
edges. Spare cell groups are the small outlined blocks in every region, and the 17
spare cells that release 1.2 uses are filled green (top of the CONTROL region
and CLASS_03). Both pictures are drawn from the routed database of release
1.2 (commit 3893bb0).

![Routed layout](doc/layout.png)

The routed layout with the clock wiring on M4 (yellow), M5 (pink), M6 (cyan)
and M7, the SRAMs as their M4 obstructions and the signal pins with their
port wires on the west, north and east edges.

## Status

Main is on its way to release 1.3, a respin of the base layers for power with the function of release
1.2 (`CONTROL.ACC_FORCE`, revision 2, `ID` `0xEACC0208`) now in the RTL. **Not signed off.** The
figures below are those of release 1.2, from its whole sign-off run (record `runs/release_1_2.rst`,
`make signoff` in a clean checkout of commit 3893bb0), and do not yet describe the layout that main
builds. Release 1.2 ended SIGNOFF OPEN with 28 checks passed, and its only open item was `drc`, because
the deck counts M4.S.2 between signal pins and supply bars that the kit's SRAM abstract itself draws
24 nm apart (record `runs/drc_m4.rst`). The whole-die DRC, which stands in for the command over every
window, passed, and so did the project's own checks. The SRAM views are typical only, so every figure
that rests on them is an estimate.

### Releases

| Release | Built from | Record | What changed | Sign-off |
|---|---|---|---|---|
| 1.0 | a1d5e84 | 3e63e85 (`runs/release_1_0.rst`) | the block at full size, eight lanes | SIGNOFF OPEN, `drc` on the SRAM abstract |
| 1.1 | c5215e7 | 2bf1792 (`runs/release_1_1.rst`) | base-layer respin: spare cells in every region, metal revision in `ID`, input hold sized to need, whole-die DRC | SIGNOFF OPEN, `drc` on the SRAM abstract |
| 1.2 | 3893bb0 | d60f54d (`runs/release_1_2.rst`) | metal-only change on 1.1's routed database: `CONTROL.ACC_FORCE`, revision 2 | SIGNOFF OPEN, `drc` on the SRAM abstract |

An earlier release is rebuilt from its own commit: check it out into a clean folder, link `build/` to an
empty folder and run `make signoff` (release 1.2 needs `make acc-force` as well, which its README
describes). The figures then come out as in its record, since every stage runs with a fixed thread
count and gives the same database on every run.

| Target (SS, 0.63 V, 100 C, 5% OCV) | Required | Release 1.2 | Run |
|---|---|---|---|
| Eye points per lane and cycle, `smp_acc` high; and with `ACC_FORCE` set and `smp_acc` low | at least 1 | 1.0004 with `smp_acc` high; one point per lane in every forced cycle with `smp_acc` low | sign-off `bench`, `+test=workload` |
| Decisions per true UI | exactly 1 | 1.0000, and every UI decided in the forced run | sign-off `bench`, `+test=workload` |
| Decision latency, port to port | at most 4 cycles | 3 | sign-off `bench`, `+test=workload` |
| Threshold change to every slicer | at most 7 cycles | 6 | sign-off `bench`, `+test=workload` |
| Coverage, lines and branches | at least 90% | 99.8%, 99.3% | sign-off `coverage` |
| Mutants caught, all and control | at least 85% and 70% | 28 of 30, 18 of 20 | sign-off `mutants` |
| Setup, `func` and `shift`, SS, TT, FF | no negative slack | +15.0 ps (the readout's SRAM delay register at SS, as in release 1.1) | sign-off `slack` |
| Hold, `func` and `shift`, SS, TT, FF | no negative slack | +9.7 ps (at FF, as in release 1.1) | sign-off `slack` |
| Port registers against their mean arrival | 5% of the period (33.3 ps) | 16.9 ps (FF) | sign-off `clocks` |
| Clock-pin slew at TT | at most 60 ps | 26.2 ps | sign-off `clocks` |
| Insertion at the 433 port registers, SS | 320 to 360 ps | 328.1 to 343.2 ps, mean 336.1 ps | `make trunk-report` |
| Port budgets against the neighbors' 340 ps, SS | no negative slack | +57.8 ps in, +42.2 ps out | `make trunk-report` |
| Largest insertion at any sink | at most 380 ps | 354.7 ps | `make trunk-report` |
| `smp_clk` skew, SRAM clock pins included | at most 60 ps | 31.5 ps | `make trunk-report` |
| `smp_clk` flops behind a regional gate | at least 85% | 98.7% | `make check-gates` |
| SLVT share of cells | at most 28% | 9.01% | `make slvt` |
| Static IR drop per rail, SS | at most 3% | VDD 1.14%, VSS 1.26% | sign-off `ir` |
| Die area | at most 34,000 um2 | 33,965.6 um2 (151.2 x 224.64 um), as release 1.1 | sign-off `goals` |
| Unchanged against release 1.1 | cells, clock tree, pins, outline, V4 to M9 | 0 changes on all 17 items; 38 nets routed again | sign-off `frozen` |
| Layers changed against release 1.1 | metal and via only | M1 (in via cells), V1, M2, V2, M3, V3, M4 | layer comparison of release 1.2's build |
| Router violations, opens, shorts | none | 0 | sign-off `routing` |
| DRC | no rule beyond a stock block's | 376 M4.S.2 markers inside the SRAM abstracts on 74 of 368 windows (open) | sign-off `drc` |
| DRC of the whole die, every rule | no marker outside the SRAM abstracts' own gaps | every rule on 368 of 368 windows: none | `make drc-full` |
| LVS | clean | 0 opens, 0 shorts, every port labelled | sign-off `lvs` |
| Power at the workload | (recorded) | 292.2 mW | sign-off `power` |
| Spare cells | in every region | 17 used, 1,020 left of 1,037 (61 tie cells besides) | `make spare-report` |
| Hand-off views against sign-off | within 2 ps | within 0.40 ps, scan chains as wired (chains 2 and 7 one flop longer) | `make check-views` |

What is closed in release 1.2: the function at the ports with `ACC_FORCE`
(the twelve bench runs with the new cases, the four-state start-up run, the
scan shift of all eight chains with the two used spare flops on chains 2 and
7), equivalence of the routed netlist with the patched RTL, the frozen check
against release 1.1 (cells, clock tree, pins, outline and every layer from V4
up), timing in both modes at SS, TT and FF, clock slew, the trunk targets, IR
drop, LVS, a clean route and the hand-off views.

What is open is listed in `signoff/pending`, with its figure and reason:

- `drc` of both releases: M4.S.2 between 52 signal pins of every SRAM and the
  supply bar behind each, 24 nm apart in the kit's own abstract. No layout
  change clears it, so each row's reason starts with `tool:`, and `make
  drc-full` stands in for the command over the whole die. The command checks a fifth of the die's windows: 376 markers in each release.

Weak points that are not sign-off items:

- The bench cannot tell at the ports which cycle a change of `ACC_FORCE`
  lands in, since it moves the counts but no decision. It keeps one model for
  each cycle that the crossing allows and passes when exactly one matches the
  readout, so a layout that lands a write at another cycle inside that window
  also passes, as the specification allows.
- A copy of `ACC_FORCE` that kept its value through a sample reset passes
  every run: the copies are invalid until the refresh, which always carries
  the register's value, so no port shows it. The equivalence proof and
  sign-off's `equiv` cover that reset.
- After a register reset the bench checks the level histogram's pointer only
  modulo 32, because the refresh can land anywhere in a window longer than 32
  cycles.
- With the channel disabled in RUN and `smp_acc` high, the RTL steps the
  level histogram's pointer on the frozen qualifier, where the model of
  release 1.1 assumes no step. The release 1.1 run that disables the channel
  uses one sample value per cycle, which hides it; the behaviour is the same
  in both releases and is now stated in the interface document.
- Four mutants survive the mutant check, the same in both releases, and no
  test within the specification can catch them at the ports (record
  `runs/mutants_surviving.rst`). Two are proved to leave their unit's outputs
  unchanged (`make mutant-proofs`), the LANE7 clock gate held open is caught
  by `make gate-activity`, and the register link mutant moves `cfg_ack` by one
  `cfg_clk` cycle, which the specification leaves free, and stays a miss.
- The router still moves neighbours aside in a metal-only change even when
  they are held; the stage lists and times them and stops on a wire outside
  M2 to M4 (none in the release), and one trial with the qualifier's gates in
  another group was stopped that way (design review E1).
- The latch-up rule ACTIVE.LUP.1 is checked cell by placed cell in a stricter
  form, because the deck's own form does not finish on the whole die.
- The clock-tree and routing stages still pad the sample inputs past their
  need, and the ECO gives the excess back. They read the constraints before
  their parasitics, a likely cause that neither release changes.

## Building

The project needs the machine's `signoff` command, which is its sign-off, the
tools named in `tools/README.rst` (synthesis, the router, the simulator and
the equivalence checker, with OpenROAD, OpenSTA and KLayout), and the ASAP7
platform under `$FLOW_HOME`. `build/` may be a link to a cache folder. Every
stage runs with 8 threads and gives the same database on every run.

| Command | What it does | Time |
|---|---|---|
| `make synth floorplan pdn scan place stitch cts route final eco gds` | one stage each, from the RTL to the ECO'd database and its GDS; a stage runs again only when the content of its inputs changes | about 15 minutes in all |
| `make views` | the hand-off views in `build/eacc/views/` | about 4 minutes |
| `make picture-placement picture-routed` | the two layout pictures in `doc/`, from the routed database | under a minute |
| `make trunk-report` | the trunk report of the routed database, written to `doc/trunk_report.txt` | under a minute |
| `make ci` | the test command: function sign-off, the full flow, the early sign-off, the own checks and the equivalence proofs, ending `ci: N passed, M failed` | under 30 minutes (release 1.2's, with its metal-only layout as well, took 27 minutes on a loaded machine) |
| `make signoff` | builds what is missing, runs the whole `signoff run` on `signoff/eacc.toml` with the whole-die DRC of the GDS beside it, then the own checks, the check of the views against the run and the cases of every own check (`SIGNOFF_RECORD=1` records the run's figures) | about 80 minutes and 36 GB |
| `make drc-full` | the whole-die DRC: every rule of the flow's deck on every window, in tiles on six processes, the latch-up rule cell by placed cell, only the SRAM abstracts' own gaps set apart | about 50 to 72 minutes on six processes beside the command |
| `make spare-report` | count, area, places and leakage of the spare cells of the routed database, and the cells used and left in each group | under a minute |
| `make model` | the Murphi models, outside CI | about 4 minutes |
| `make mutant-proofs` | proofs beside the bench for the surviving mutants, each with cases that must fail | about 15 seconds |
| `make gate-activity` | the bench's `workload` and `ui_step` runs in the simulator, failing on a regional clock gate that never closes | about 5 seconds |

A failing own check counts as a listed miss only where `signoff/pending`
names it.

## Hand-off

`make views` writes the routed database (`eacc.odb`), `eacc.def`, `eacc.gds`,
an abstract `eacc.lef`, the netlist, Liberty and SPEF at SS, TT and FF, plain
SDC for `func` and `shift`, and the scan chains as wired (`eacc_scan.def`, a
DEF `SCANCHAINS` section, and `eacc_scan.tsv`, a table of each chain's ports,
clock, length and inversion). `make check-views` times the netlist, SPEF and
SDC afresh in OpenSTA and compares the worst setup and hold of each mode and
corner with a sign-off run's, within 2 ps, and traces every scan chain again
in the netlist against the scan view. The trunk report
(`doc/trunk_report.txt`) gives insertion and skew per region at SS and FF, the
enable slack at each regional gate and the port budgets against the neighbors'
340 ps. `doc/integration.rst` has the notes for the chip team.

## Where things are

| Path | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the design review table, integration notes, the trunk report, the protocol models |
| `rtl/` | SystemVerilog, one module per file; top `eacc.sv` |
| `tb/`, `model/` | the top-level testbench, the reference model, the SRAM simulation model, the Murphi models, the gate activity counter |
| `formal/` | the proofs of the surviving mutants on their units, with their miters |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's own SDC |
| `flow/`, `Makefile` | one Tcl script per stage, settings by stage (`flow/settings.mk`) |
| `tools/` | the tool layer: command lines, the synthesis script, tool versions and which tool runs each step |
| `signoff/` | sign-off configuration of each release, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan, gates, trunk report, routed layout, four-state, scan shift, SLVT share, views, whole-die DRC), the feed-point generator and the CI and sign-off drivers |
| `runs/` | the table of runs and a record of each run that decided something |
