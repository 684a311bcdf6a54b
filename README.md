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
edges. Spare cell groups are the small outlined blocks in every region.
Both pictures are drawn from the routed database of release 1.1 by
`make picture-placement` and `make picture-routed`.

![Routed layout](doc/layout.png)

The routed layout with the clock wiring on M4 (yellow), M5 (pink), M6 (cyan)
and M7, the SRAMs as their M4 obstructions and the signal pins with their
port wires on the west, north and east edges.

## Status

Release 1.1 (tag `v1.1`). **Not signed off.** The whole sign-off run of the
release (record `runs/release_1_1.rst`), `make signoff` in a clean checkout of
commit c5215e7, ends SIGNOFF OPEN: 27 checks pass, and `drc` is open, because
the deck counts M4.S.2 between signal pins and supply bars that the kit's SRAM
abstract itself draws 24 nm apart (record `runs/drc_m4.rst`). The whole-die
DRC, which stands in for the command over every window, passes, and so do the
project's own checks (`make signoff` ends `signoff: 16 passed, 0 failed`,
counting the build and the command as steps). Release 1.1
respins the base layers of release 1.0 (tag `v1.0`, record
`runs/release_1_0.rst`) with the same function: spare cells in every region,
a metal revision in `ID` (1.1 reads `0xEACC0108`), input hold padding sized
to each sample input's need, a whole-die DRC that finishes, and the scan
chains in the hand-off views. The RTL changed only for the revision field
(`runs/rtl_freeze.rst`). Every figure below comes from that run and its build;
the SRAM views are typical only, so every figure that rests on them is an
estimate.

| Target (SS, 0.63 V, 100 C, 5% OCV) | Required | Measured | Run |
|---|---|---|---|
| Eye points per lane and cycle | at least 1 | 1.0004 | sign-off `bench`, `+test=workload` |
| Decisions per true UI | exactly 1 | 1.0000 | sign-off `bench`, `+test=workload` |
| Decision latency, port to port | at most 4 cycles | 3 | sign-off `bench`, `+test=workload` |
| Threshold change to every slicer | at most 7 cycles | 6 | sign-off `bench`, `+test=workload` |
| Coverage, lines and branches | at least 90% | 99.8%, 99.3% | sign-off `coverage` |
| Mutants caught, all and control | at least 85% and 70% | 28 of 30, 18 of 20 | sign-off `mutants` |
| Setup, `func` and `shift`, SS, TT, FF | no negative slack | +15.0 ps (the readout's SRAM delay register at SS) | sign-off `slack` |
| Hold, `func` and `shift`, SS, TT, FF | no negative slack | +9.7 ps (at FF) | sign-off `slack` |
| Port registers against their mean arrival | 5% of the period (33.3 ps) | 16.9 ps (FF) | sign-off `clocks` |
| Clock-pin slew at TT | at most 60 ps | 26.2 ps | sign-off `clocks` |
| Slew and load of every pin | Liberty limits | 300 ps of 320 ps worst | sign-off `electrical` |
| Insertion at the 433 port registers, SS | 320 to 360 ps | 328.1 to 343.2 ps, mean 336.1 ps | `make trunk-report` |
| Port budgets against the neighbors' 340 ps, SS | no negative slack | +57.8 ps in, +42.2 ps out | `make trunk-report` |
| Largest insertion at any sink | at most 380 ps | 354.7 ps | `make trunk-report` |
| `smp_clk` skew, SRAM clock pins included | at most 60 ps | 31.5 ps | `make trunk-report` |
| Gate enable slack at its own gate, SS and FF | positive | 116 ps or more | `make trunk-report` |
| `smp_clk` flops behind a regional gate | at least 85% | 98.7% | `make check-gates` |
| SLVT share of cells | at most 28% | 9.01% | `make slvt` |
| Static IR drop per rail, SS | at most 3% | VDD 1.14%, VSS 1.26% | sign-off `ir` |
| Die area | at most 34,000 um2 | 33,965.6 um2 (151.2 x 224.64 um) | sign-off `goals` |
| Router violations, opens, shorts | none | 0 | sign-off `routing` |
| DRC | no rule beyond a stock block's | 376 M4.S.2 markers inside the SRAM abstracts on 74 of 368 windows (open) | sign-off `drc` |
| DRC of the whole die, every rule | no marker outside the SRAM abstracts' own gaps | every rule on 368 of 368 windows: none | `make drc-full` |
| LVS | clean | 0 opens, 0 shorts, every port labelled | sign-off `lvs` |
| Power at the workload | (recorded) | 292.2 mW | sign-off `power` |
| Spare cells | in every region | 1,098 cells in 61 groups, 149.4 um2, 1.4 uW leakage at TT | `make check-layout`, `make spare-report` |
| Metal-only change of the revision | base layers unchanged | revision 1 to 3: only two M2 polygons and six vias differ | `make metal-eco` |
| Hand-off views against sign-off | within 2 ps | within 0.62 ps, scan chains as wired | `make check-views` |

What is closed: the function at the ports (the bench runs, the four-state
start-up run, the scan shift of all eight chains, the Murphi models of the
register crossing and the bank pipeline), equivalence of the synthesized and
routed netlists with the RTL, timing in both modes at SS, TT and FF, clock
slew, the trunk targets, IR drop, LVS, a clean route, the spare groups in
every region and the metal revision.

What is open is listed in `signoff/pending`, with its figure and reason:

- `drc`: M4.S.2 between 52 signal pins of every SRAM and the supply bar
  behind each, 24 nm apart in the kit's own abstract. No layout change clears
  it, so the row's reason starts with `tool:`, and `make drc-full` stands in
  for the command over the whole die. The command checks a fifth of the die's
  windows; tried again with signoff 1.6d in the release run, 376 markers.

Weak points that are not sign-off items:

- Four mutants survive the mutant check, and no test within the
  specification can catch them at the ports (record
  `runs/mutants_surviving.rst`). Two are proved to leave their unit's outputs
  unchanged under the specification's input rules (`make mutant-proofs`), and
  the LANE7 clock gate held open is caught by `make gate-activity`. The
  register link mutant moves `cfg_ack` by one `cfg_clk` cycle after a sample
  reset, a latency that the specification leaves free, and stays a miss.
- The latch-up rule ACTIVE.LUP.1 is checked cell by placed cell in a stricter
  form, because the deck's own form does not finish on the whole die.
- The clock-tree and routing stages still pad the sample inputs past their
  need, and the ECO gives the excess back. They read the constraints before
  their parasitics, so the port budgets' reference pin is chosen on unloaded
  wires, a likely cause that this release does not change.
- A metal fix that uses a spare flop has not been tried; `make metal-eco`
  moves a revision tie only.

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
| `make ci` | the test command: function sign-off, the full flow, the early sign-off, the own checks and the equivalence proofs, ending `ci: N passed, M failed` | about 25 minutes |
| `make signoff` | builds what is missing, runs the whole `signoff run signoff/eacc.toml` with the whole-die DRC beside it, then the own checks and the check of the views against that run (`SIGNOFF_RECORD=1` records the figures) | about 60 to 90 minutes and 36 GB |
| `make drc-full` | the whole-die DRC: every rule of the flow's deck on every window, in tiles on six processes, the latch-up rule cell by placed cell, only the SRAM abstracts' own gaps set apart | about 50 to 72 minutes on six processes beside the command |
| `make spare-report` | count, area, places and leakage of the spare cells of the routed database | under a minute |
| `make metal-eco` | a metal-only change of the `ID` revision on the routed database, its GDS held to the released one on every base layer (not part of the release) | about 7 minutes |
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
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan, gates, trunk report, routed layout, four-state, scan shift, SLVT share, views, whole-die DRC), the feed-point generator and the CI and sign-off drivers |
| `runs/` | the table of runs and a record of each run that decided something |
