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
edges.
Both pictures are drawn from the routed database of release 1.0 by
`make picture-placement` and `make picture-routed`.

![Routed layout](doc/layout.png)

The routed layout with the clock wiring on M4 (yellow), M5 (pink), M6 (cyan)
and M7, the SRAMs as their M4 obstructions and the signal pins with their
port wires on the west, north and east edges.

## Status

Release 1.0 (tag `v1.0`). **Not signed off.** The whole sign-off run of the
release (record `runs/release_1_0.rst`), `make signoff` in a clean checkout of
commit a1d5e84, ends SIGNOFF OPEN: 27 checks pass, and `drc` is open, because
the deck counts M4.S.2 between signal pins and supply bars that the kit's SRAM
abstract itself draws 24 nm apart (record `runs/drc_m4.rst`). The RTL is frozen
at commit efb9679 (`runs/rtl_freeze.rst`). Every figure below comes from that
run and its build; the SRAM views are typical only, so every figure that rests
on them is an estimate.

| Target (SS, 0.63 V, 100 C, 5% OCV) | Required | Measured | Run |
|---|---|---|---|
| Eye points per lane and cycle | at least 1 | 1.0004 | sign-off `bench`, `+test=workload` |
| Decisions per true UI | exactly 1 | 1.0000 | sign-off `bench`, `+test=workload` |
| Decision latency, port to port | at most 4 cycles | 3 | sign-off `bench`, `+test=workload` |
| Threshold change to every slicer | at most 7 cycles | 6 | sign-off `bench`, `+test=workload` |
| Coverage, lines and branches | at least 90% | 99.8%, 99.3% | sign-off `coverage` |
| Mutants caught, all and control | at least 85% and 70% | 28 of 30, 18 of 20 | sign-off `mutants` |
| Setup, `func` and `shift`, SS, TT, FF | no negative slack | +1.8 ps (`smp_data` input at SS) | sign-off `slack` |
| Hold, `func` and `shift`, SS, TT, FF | no negative slack | +9.6 ps (at FF) | sign-off `slack` |
| Port registers against their mean arrival | 5% of the period (33.3 ps) | 26.9 ps (FF) | sign-off `clocks` |
| Clock-pin slew at TT | at most 60 ps | 23.4 ps | sign-off `clocks` |
| Slew and load of every pin | Liberty limits | 286 ps of 320 ps worst | sign-off `electrical` |
| Insertion at the 433 port registers, SS | 320 to 360 ps | 327.9 to 345.9 ps, mean 336.5 ps | `make trunk-report` |
| Port budgets against the neighbors' 340 ps, SS | no negative slack | +24.7 ps in, +32.1 ps out | `make trunk-report` |
| Largest insertion at any sink | at most 380 ps | 365.4 ps | `make trunk-report` |
| `smp_clk` skew, SRAM clock pins included | at most 60 ps | 37.5 ps | `make trunk-report` |
| Gate enable slack at its own gate, SS and FF | positive | 115 ps or more | `make trunk-report` |
| `smp_clk` flops behind a regional gate | at least 85% | 98.7% | `make check-gates` |
| SLVT share of cells | at most 28% | 7.8% | `make slvt` |
| Static IR drop per rail, SS | at most 3% | VDD 1.56%, VSS 1.56% (8.21 mW or more per SRAM) | sign-off `ir` |
| Die area | at most 34,000 um2 | 33,965.6 um2 (151.2 x 224.64 um) | sign-off `goals` |
| Router violations, opens, shorts | none | 0 | sign-off `routing` |
| DRC | no rule beyond a stock block's | 398 M4.S.2 markers inside the SRAM abstracts on 74 of 368 windows (open); whole die, every rule but ACTIVE.LUP.1: only those gaps (2,808 marker edges) and the stock rules, ACTIVE.LUP.1 unfinished | sign-off `drc`, `make drc-full` |
| LVS | clean | 0 opens, 0 shorts, every port labelled | sign-off `lvs` |
| Power at the workload | (recorded) | 291.6 mW, 222.0 mW of it in the SRAMs | sign-off `power` |
| Hand-off views against sign-off | within 2 ps | within 1.04 ps | `make check-views` |

What is closed: the function at the ports (twelve bench runs, the four-state
start-up run, the scan shift of all eight chains, the Murphi models of the
register crossing and the bank pipeline), equivalence of the synthesized and
routed netlists with the RTL, timing in both modes at SS, TT and FF, clock
slew, the trunk targets, IR drop, LVS, and a clean route.

What is open is listed in `signoff/pending`, with its figure and reason:

- `drc`: M4.S.2 between 52 signal pins of every SRAM and the supply bar
  behind each, 24 nm apart in the kit's own abstract. No layout change clears
  it, so the row's reason starts with `tool:`. The command checks a fifth of
  the die's windows.
- `drc_full`: the whole-die check runs every rule of the flow's deck on
  every window, in tiles. On the release GDS every rule but ACTIVE.LUP.1
  found nothing beyond the stock rules and the SRAM abstract's own M4.S.2
  gaps, which it sets apart. The two latch-up lines grow every diffusion by
  30 um and merge the result, which did not finish in 18 minutes over the
  whole die, and one of them takes 200 s on a single tile of 70 um, so they
  are still unchecked. The tiles took 50 minutes on six processes, two of
  which ran the latch-up lines for the first 18 minutes.
- Four mutants survive the mutant check, and no test within the
  specification can catch them at the ports (record
  `runs/mutants_surviving.rst`). Two are proved to leave their unit's outputs
  unchanged under the specification's input rules (`make mutant-proofs`), and
  the LANE7 clock gate held open is caught by `make gate-activity`. The
  register link mutant moves `cfg_ack` by one `cfg_clk` cycle after a sample
  reset, a latency that the specification leaves free, and stays a miss.
- Setup at the sample inputs is +1.8 ps: the delay cells that input hold at FF
  needs take most of the block's share of the 433 ps budget.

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
| `make signoff` | builds what is missing, runs the whole `signoff run signoff/eacc.toml`, then the own checks, the check of the views against that run and the whole-die DRC (`SIGNOFF_RECORD=1` records the figures) | about 65 minutes and 36 GB, and the whole-die DRC longer (its tiles took 50 minutes on six processes, and its latch-up lines do not finish) |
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
