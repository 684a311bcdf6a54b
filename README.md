# Mauchline-EACC

Mauchline-EACC (`eacc`) is the PAM4 eye accumulator of one channel of an
oscilloscope's acquisition ASIC. Every cycle of `smp_clk` (1.75 GHz in the
56 GS/s grade, 1.5 GHz in the 1.5 GHz grade) it takes 32 ten-bit ADC samples,
decides the PAM4 level at each UI center, tracks the four levels and three
thresholds, and adds one eye point per lane and cycle to 32-bit counters held
in 27 SRAMs (`fakeregfile_128x64`). With accumulation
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
small orange squares are the 126 clock gates inside the banks: two port gates
beside each SRAM's pins and, in the banks of planes 1 and 2 and the two
crossing banks, four stage gates amid the bank's registers. The
legend gives the markers and the pin colors, by function, on the three pin
edges. Spare cell groups are the small outlined blocks in every region. Both
pictures are drawn from the routed database of release 1.4 (commit ade54a1).

![Routed layout](doc/layout.png)

The routed layout with the clock wiring on M4 (yellow), M5 (pink), M6 (cyan)
and M7, the SRAMs as their M4 obstructions and the signal pins with their
port wires on the west, north and east edges.

## Status

Release 1.4 (record `runs/release_1_4.rst`). **Not signed off.** Release 1.4
is a base-layer respin of release 1.3 for a second ADC option: one database
signs off at the 1.5 GHz grade and at the 56 GS/s grade, whose `smp_clk` runs
at 1.75 GHz (571.4 ps) with 371 ps port budgets (`signoff/eacc_56g.toml`).
The function, the registers, `ID` (`0xEACC0208`) and the metal revision are
release 1.3's, and so are the latencies, 3 and 6 cycles at both grades. The
flow builds the layout at 571.4 ps, and the nine banks that load their stage
registers in nearly every cycle (plane 0 and the level bank) lose their stage
gates (plan, section Speed grade).

`make signoff SIGNOFF_RECORD=1` in a clean checkout with an empty build
folder ran both configurations on one database (commit ade54a1; the build
started at 1815c57, whose stage inputs are the same). Both ended SIGNOFF OPEN
with 27 checks passed. The only open sign-off item is `drc`, because the deck
counts M4.S.2 between signal pins and supply bars that the kit's SRAM
abstract itself draws 24 nm apart (record `runs/drc_m4.rst`). The whole-die
DRC judged no marker, and the die keeps release 1.1's outline of 151.2 by
224.64 um. Of the own checks the views of both grades missed shift hold by up
to 7.3 ps; commit e12676c writes the shift SDC with sign-off's reference
registers, and its views of the release database then equal both runs in all
twelve figures. The SRAM views are typical only,
so every figure that rests on them, power among them, is an estimate.

### Releases

| Release | Built from | Record | What changed | Sign-off |
|---|---|---|---|---|
| 1.0 | a1d5e84 | 3e63e85 (`runs/release_1_0.rst`) | the block at full size, eight lanes | SIGNOFF OPEN, `drc` on the SRAM abstract |
| 1.1 | c5215e7 | 2bf1792 (`runs/release_1_1.rst`) | base-layer respin: spare cells in every region, metal revision in `ID`, input hold sized to need, whole-die DRC | SIGNOFF OPEN, `drc` on the SRAM abstract |
| 1.2 | 3893bb0 | d60f54d (`runs/release_1_2.rst`) | metal-only change on 1.1's routed database: `CONTROL.ACC_FORCE`, revision 2 | SIGNOFF OPEN, `drc` on the SRAM abstract |
| 1.3 | 3481ef5 (earlier runs fe33857, 7282cf3) | the commit that adds the third run to `runs/release_1_3.rst` | base-layer respin for power: 1.2's function in the RTL, SRAM port clock gates, bank stage clock gates, leakage recovery by threshold swap, release 1.1's outline | SIGNOFF OPEN, `drc` on the SRAM abstract (fe33857: FAIL on `ir`) |
| 1.4 | ade54a1 (build from 1815c57) | the commit that adds `runs/release_1_4.rst` | base-layer respin for the 56 GS/s grade on the same database as the 1.5 GHz grade: layout closed at 571.4 ps, stage gates only in the banks that idle, leakage stage at the grade | SIGNOFF OPEN at both grades, `drc` on the SRAM abstract |

An earlier release is rebuilt from its own commit: check it out into a clean folder, link `build/` to an
empty folder and run `make signoff` (release 1.2 needs `make acc-force` as well, which its README
describes). The figures then come out as in its record, since every stage runs with a fixed thread
count and gives the same database on every run.

| Target (SS, 0.63 V, 100 C, 5% OCV) | Required | 1.4, 56 GS/s | 1.4, 1.5 GHz | 1.3, 1.5 GHz | Run |
|---|---|---|---|---|---|
| `smp_clk` period | the grade's | 571.4 ps | 666.7 ps | 666.7 ps | both configurations |
| Eye points per lane and cycle, `smp_acc` high; and with `ACC_FORCE` set and `smp_acc` low | at least 1 | 1.0004; one point per lane in every forced cycle | the same | the same | sign-off `bench`, `+test=workload` |
| Decisions per true UI | exactly 1 | 1.0000 | 1.0000 | 1.0000 | sign-off `bench` |
| Decision latency, port to port | at most 4 cycles | 3 | 3 | 3 | sign-off `bench` |
| Threshold change to every slicer | at most 7 cycles | 6 | 6 | 6 | sign-off `bench` |
| Coverage, lines and branches | at least 90% | 99.8%, 99.3% | 99.8%, 99.3% | 99.8%, 99.3% | sign-off `coverage` |
| Mutants caught, all and control | at least 85% and 70% | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 17 of 20 | sign-off `mutants` |
| Setup, `func` and `shift`, SS, TT, FF | no negative slack | +1.8 ps (`func` SS, `smp_data[277]`) | +35.1 ps (`func` SS) | +11.6 ps | sign-off `slack` |
| Hold, `func` and `shift`, SS, TT, FF | no negative slack | +2.2 ps (FF, the same run at both grades) | +2.2 ps (FF, `smp_data[207]`) | +9.5 ps | sign-off `slack` |
| Port registers against their mean arrival | 5% of the period, at least 30 ps | 14.7 ps (FF, of 30) | 14.7 ps (FF, of 33.3) | 17.7 ps | sign-off `clocks` |
| Clock-pin slew at TT | at most 60 ps | 43.8 ps | 43.8 ps | 38.4 ps | sign-off `clocks` |
| Insertion at the 433 port registers, SS | 320 to 360 ps | 335.3 to 344.5 ps, mean 340.1 ps | the same | 329.5 to 349.2 ps | `make trunk-report` |
| Port budgets against the neighbors' 340 ps, SS | no negative slack | +20.1 ps in, +27.0 ps out | +53.4, +60.3 ps | +31.0, +34.7 ps | `make trunk-report` |
| Largest insertion at any sink, SRAM pins and stage registers included | at most 380 ps | 370.1 ps | the same | 362.5 ps | `make trunk-report` |
| `smp_clk` skew, SRAM pins and stage registers included | at most 60 ps | 42.7 ps | the same | 42.5 ps | `make trunk-report` |
| `smp_clk` flops behind a regional gate | at least 85% | 98.7% | the same | 98.7% | `make check-gates` |
| Enable of every regional, port and stage gate against its own clock, SS, and its hold at FF | no negative slack | every gate met, least +15.6 ps (a crossing bank's B3 gate) | every gate met | every gate met | `make trunk-report` |
| SLVT share of cells | at most 28% | 8.46% (RVT 70.9%, LVT 20.6%) | the same | 5.23% | `make slvt` |
| Static IR drop per rail, SS | at most 3% | VDD 1.30%, VSS 1.34% | VDD 1.11%, VSS 1.15% | VDD 1.12%, VSS 1.16% | sign-off `ir` |
| Power at the workload | at most 245 mW (56 GS/s), 210 mW (1.5 GHz) | 226.47 mW | 194.47 mW | 191.64 mW | sign-off `power` |
| Standard-cell power (release 1.3's own target) | 10% below release 1.2's 70.25 mW | 71.88 mW at 1.75 GHz | 61.89 mW, 11.9% below | 59.07 mW | sign-off `power`, `scripts/power_breakdown.py` |
| Standard-cell leakage (release 1.3's own target) | 20% below release 1.2's 1.62 mW | 1.09 mW | 1.09 mW, 33% below | 0.77 mW | the same |
| Die area | at most 34,000 um2 | 33,965.6 um2 (151.2 x 224.64 um) | the same | the same | sign-off `goals` |
| Router violations, opens, shorts | none | 0 | 0 | 0 | sign-off `routing` |
| DRC | no rule beyond a stock block's | 392 M4.S.2 markers inside the SRAM abstracts (open) | 392 M4.S.2 markers inside the SRAM abstracts on 74 windows (open) | 392 (open) | sign-off `drc` |
| DRC of the whole die, every rule | no marker outside the SRAM abstracts' own gaps | none, on 368 of 368 windows | the same | none | `make drc-full` |
| LVS | clean | 0 opens, 0 shorts, every port labelled | the same | the same | sign-off `lvs` |
| Spare cells (own target) | release 1.1's count in every region | 1,037 in 61 groups with their tie cells, none used | the same | 1,037 in 61 groups | `make spare-report` |
| Hand-off views against sign-off | within 2 ps | 0.000 ps in all twelve figures (views of e12676c on the release database; the release run's views missed shift hold by up to 7.3 ps); scan chains as wired | the same | 0.000 ps | `make check-views` |

What is closed in release 1.4, at both grades: the function at the ports (the
twelve bench runs at 666.7 and 571.4 ps, the four-state start-up run, the
scan shift of all eight chains, the bank's unit test with and without stage
gates), equivalence of the routed netlist with the RTL, timing in both modes
at SS, TT and FF, clock slew, the trunk targets with the SRAM pins and the
stage registers counted, every gate enable at each grade's period, a clean
route, LVS, release 1.1's outline, both grades' power and IR targets and the
hand-off views of both grades. These figures come from the release run of
commit ade54a1 (`runs/release_1_4.rst`).

What is open is listed in `signoff/pending`, with its figure and reason:

- `drc` at both grades: M4.S.2 between 52 signal pins of every SRAM and the
  supply bar behind each, 24 nm apart in the kit's own abstract. No layout
  change clears it, so the row's reason starts with `tool:`, and
  `make drc-full` stands in for the command over the whole die. The
  check was tried again alone (`signoff run --only drc`, signoff 1.6d) on
  release 1.4's database rebuilt from b714fb8, whose 10_vt.def equals the
  release run's: the same 392 markers on its 74 windows.
- The lock also holds the limits of a four-lane derivative
  (`signoff/eacc4.limits.toml`, `LANES` = 4 at 1.5 GHz). No four-lane
  configuration has a sign-off configuration, a layout or a run: the
  project builds and signs off the eight-lane block only.

Weak points that are not sign-off items:

- The sample inputs hold both the worst setup (+1.8 ps at SS at the 56 GS/s
  grade) and the worst hold (+2.2 ps at FF at both grades). An input's setup
  at SS and hold at FF add up to only 10.5 to 24 ps at sign-off, and the flow
  reads the hold of some inputs at FF about 8 ps better than sign-off, likely
  because it times all corners against one reference register and sign-off
  picks one at each corner (record `runs/speed_grade_closure.rst`). Release
  1.3 kept +11.6 ps of setup and +9.5 ps of hold.
- The largest insertion rose from 362.5 to 370.1 ps (limit 380), at a stage
  register, and the skew stayed at 42.7 ps: a stage gate's only trim is the
  choice of its tree net (design review Q1). The crossing banks' B3 gate
  enables keep only +15.6 ps at 571.4 ps.
- Standard-cell power at 1.5 GHz rose from 59.07 to 61.89 mW and their
  leakage from 0.77 to 1.09 mW, since the netlist is built for 571.4 ps and
  the leakage stage keeps 15 ps of setup at that period.
- The leakage stage leaves the flops beside the port budgets' reference
  registers at their first flavour, lets a path lose up to 0.2 ps below its
  margin, and a port path up to 0.5 ps where its reference register moves.
- `make views` writes both grades' views one session at a time, about 30
  minutes in the release run.
- The bench cannot tell at the ports which cycle a change of `ACC_FORCE`
  lands in, since it moves the counts but no decision, and it checks the
  level histogram's pointer after a register reset only modulo 32.
- With the channel disabled in RUN, the RTL steps the level histogram's
  pointer on the qualifier that FRONT held when it stopped, in every held
  cycle or in none; the interface leaves the pointer's steps free while
  decisions are held off.
- Five mutants survive the mutant check (record `runs/mutants_surviving.rst`),
  five of release 1.3's six; the sixth was not drawn this time. Two are
  proved to leave their unit's outputs unchanged, two hold a clock gate open
  and are caught by `make gate-activity`, and the register link mutant moves
  `cfg_ack` by one `cfg_clk` cycle, which the specification leaves free. The
  bank's own assertions do not catch a clear or read too soon after an
  update, which the control never issues (design review Q3).
- The latch-up rule ACTIVE.LUP.1 is checked cell by placed cell in a stricter
  form, because the deck's own form does not finish on the whole die.

## Building

The project needs the machine's `signoff` command, which is its sign-off, the
tools named in `tools/README.rst` (synthesis, the router, the simulator and
the equivalence checker, with OpenROAD, OpenSTA and KLayout), and the ASAP7
platform under `$FLOW_HOME`. `build/` may be a link to a cache folder. Every
stage runs with 8 threads and gives the same database on every run.

| Command | What it does | Time |
|---|---|---|
| `make synth floorplan pdn scan place stitch cts route final eco vt gds` | one stage each, from the RTL to the ECO'd database, its leakage recovery (`build/eacc/10_vt.*`, the released layout) and its GDS; a stage runs again only when the content of its inputs changes | about 19 minutes in all (18.6 with the views in the release run) |
| `make views` | the hand-off views in `build/eacc/views/`: SDC and Liberty for each speed grade (`eacc_*` at 1.5 GHz, `eacc_56g_*` at 56 GS/s), the other views shared | about 31 minutes for both grades, one session at a time (release run of ade54a1) |
| `make picture-placement picture-routed` | the two layout pictures in `doc/`, from the routed database | under a minute |
| `make trunk-report` (`GRADE=56g`) | the trunk report of the routed database at one speed grade, written to `doc/trunk_report.txt` (`doc/trunk_report_56g.txt`) | under a minute |
| `make ci` | the test command: function sign-off, the full flow, the early sign-off at both speed grades, the own checks and the equivalence proofs, ending `ci: N passed, M failed` | about 30 to 35 minutes (29.2 in a clean clone of 6449ba8 with an empty `HOME`, ending `ci: 19 passed, 0 failed`) |
| `make signoff` | builds what is missing, runs the whole `signoff run` on `signoff/eacc.toml` and then on `signoff/eacc_56g.toml`, with the whole-die DRC of the GDS beside them, then the own checks, the check of each grade's views against its run and the cases of every own check (`SIGNOFF_RECORD=1` records both runs' figures) | about 3 hours and 36 GB: build 19 and views 31 minutes, the 1.5 GHz run 59 and the 56 GS/s run 53 minutes, then the own checks and their cases (3 hours 11 minutes in the release run of ade54a1) |
| `make check-views` (`GRADE=56g`) | the hand-off views of one speed grade timed afresh against that grade's sign-off run, `build/signoff/eacc/report.json` (`build/signoff/eacc_56g/report.json`), within 2 ps, and the scan chains traced again in the netlist | about 5 minutes with 8 threads |
| `make drc-full` | the whole-die DRC: every rule of the flow's deck on every window, in tiles on six processes, the latch-up rule cell by placed cell, only the SRAM abstracts' own gaps set apart | about 50 to 72 minutes on six processes beside the command |
| `make spare-report` | count, area, places and leakage of the spare cells of the routed database, and the cells used and left in each group | under a minute |
| `make model` | the Murphi models, outside CI | about 4 minutes |
| `make mutant-proofs` | proofs beside the bench for the surviving mutants, each with cases that must fail | about 15 seconds |
| `make gate-activity` | the bench's `workload` and `ui_step` runs in the simulator, failing on a regional clock gate that never closes, or a port or stage gate inside a bank that never closes in the workload; it prints each bank gate's closed share and its clock edges per cycle of the workload's accumulation | about 10 seconds |
| `make bank-test` | one counter bank with its gated SRAM in the simulator, once with its stage gates and once with register enables in their place, against a reference of its function: reset, clear, forwarding, random traffic, saturation and the port clock edges | under a second |
| `python3 scripts/power_breakdown.py RUN/power/instances.tsv ...` | the power of one or more sign-off runs by group (SRAMs, clock tree and gates, registers, combinational, leakage) | seconds |

A failing own check counts as a listed miss only where `signoff/pending`
names it.

## Hand-off

`make views` writes the routed database (`eacc.odb`), `eacc.def`, `eacc.gds`,
an abstract `eacc.lef`, the netlist, SPEF at SS, TT and FF, Liberty and plain
SDC for `func` and `shift` at each grade and corner (`eacc_56g_*` for the
56 GS/s grade), and the scan chains as wired
(`eacc_scan.def`, a DEF `SCANCHAINS` section, and `eacc_scan.tsv`, a table of
each chain's ports, clock, length and inversion). Each corner's views go
together: `eacc_func_TT.sdc` and `eacc_shift_TT.sdc` are timed with
`eacc_TT.spef`, and `eacc_TT.lib` is written from `eacc_func_TT.sdc`, because
the port budgets refer to the register nearest the mean clock arrival at that
corner (integration notes, section Hand-off views); the shift SDC takes the
func SDC's register. `make check-views` times
the netlist, SPEF and SDC afresh in OpenSTA and compares the worst setup and
hold of each mode and corner with a sign-off run's, within 2 ps, and traces
every scan chain again in the netlist against the scan view. The trunk report
of each grade (`doc/trunk_report.txt`, `doc/trunk_report_56g.txt`) gives insertion and skew per region at SS and FF, the
insertion at every SRAM clock pin, the enable slack at each regional, port and
stage gate, and the port budgets against the neighbors'
340 ps. `doc/integration.rst` has the notes for the chip team.

## Where things are

| Path | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the design review table, integration notes, the trunk report, the protocol models |
| `rtl/` | SystemVerilog, one module per file; top `eacc.sv` |
| `tb/`, `model/` | the top-level testbench, the reference model, the SRAM simulation model, the Murphi models, the gate activity counter, the bank unit testbench |
| `formal/` | the proofs of the surviving mutants on their units, with their miters |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's own SDC |
| `flow/`, `Makefile` | one Tcl script per stage, settings by stage (`flow/settings.mk`) |
| `tools/` | the tool layer: command lines, the synthesis script, tool versions and which tool runs each step |
| `signoff/` | sign-off configuration of each release, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan, gates, trunk report, routed layout, four-state, scan shift, SLVT share, views, whole-die DRC), the feed-point generator and the CI and sign-off drivers |
| `runs/` | the table of runs and a record of each run that decided something |
