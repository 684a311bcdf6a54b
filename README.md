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

![Routed layout](doc/layout.png)

The layout: the front band along the west edge beside the sample and decision
pins, the classifier strip, the histogram half column with the gates and
control, four lane columns of six SRAMs flush north and south, and the readout
strip along the east edge (M6 and M7 shown).

## Status

**Not signed off.** The whole sign-off run on the routed layout (record
`runs/signoff_second.rst`) ends SIGNOFF FAIL: 25 checks pass, and `ir`, `drc`
and `clocks` fail. Every miss stands in `signoff/pending` with its figure. The
RTL is frozen at commit efb9679 (`runs/rtl_freeze.rst`). Figures below come
from the layout of commit a8882c9 and the sign-off configuration of commit
1f280b5 unless a row says otherwise; the SRAM views are typical only, so every
figure that rests on them is an estimate.

| Target (SS, 0.63 V, 100 C, 5% OCV) | Required | Measured | Run |
|---|---|---|---|
| Eye points per lane and cycle | at least 1 | 1.0004 | bench `+test=workload` |
| Decisions per true UI | exactly 1 | 1.0000 | bench `+test=workload` |
| Decision latency, port to port | at most 4 cycles | 3 | bench `+test=workload` |
| Threshold change to every slicer | at most 7 cycles | 6 | bench `+test=workload` |
| Coverage, lines and branches | at least 90% | 99.8%, 99.3% | sign-off `coverage` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off `mutants` |
| Setup, `func` and `shift`, SS, TT, FF | no negative slack | +9.0 ps | sign-off `slack` |
| Hold, `func` and `shift`, SS, TT, FF | no negative slack | +3.6 ps (an SRAM input at FF, estimate) | sign-off `slack` |
| Port registers against their mean arrival | 5% of the period | 18.9 ps | sign-off `clocks` |
| Clock-pin slew at TT | at most 60 ps | 106.4 ps on 698 pins (miss) | sign-off `clocks` |
| Insertion at the 433 port registers | 320 to 360 ps | 330.5 to 345.3 ps | `make trunk-report`, routed database |
| Largest insertion at any sink | at most 380 ps | 363.5 ps | `make trunk-report` |
| `smp_clk` skew, SRAM clock pins included | at most 60 ps | 70.3 ps (miss) | `make trunk-report` |
| Gate enable slack at its own gate | positive | 220.1 ps or more | `make trunk-report` |
| `smp_clk` flops behind a regional gate | at least 85% | 98.7% | `make check-gates` |
| SLVT share of cells | at most 28% | 9.4% | `make slvt` |
| Static IR drop per rail, SS | at most 3% | VDD 8.75%, VSS 5.34% (miss) | sign-off `ir` |
| Router violations | none | 0 (global routing leaves two gcell edges one track over to the detailed router) | `make route` |
| DRC, LVS | none beyond a stock block's | 410 M4.S.2 markers (miss); LVS clean | sign-off `drc`, `lvs` |
| Power at the workload | (recorded) | 266.6 mW, 222.0 mW of it in the SRAMs | sign-off `power` |

What is closed: the function at the ports (twelve bench runs, the four-state
start-up run, the scan shift of all eight chains, the Murphi models of the
register crossing and the bank pipeline), equivalence of the synthesized and
routed netlists with the RTL, the floorplan and gating targets, and a clean
route. What is open is listed in `signoff/pending` and in the closing section
of `runs/signoff_second.rst`.

## Where things are

| Path | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the design review table, integration notes, the protocol models |
| `rtl/` | SystemVerilog, one module per file; top `eacc.sv` |
| `tb/`, `model/` | the top-level testbench, the reference model, the SRAM simulation model, the Murphi models |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's own SDC |
| `flow/`, `Makefile` | one Tcl script per stage, settings by stage (`flow/settings.mk`) |
| `tools/` | the tool layer: command lines, the synthesis script, tool versions and which tool runs each step |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan, gates, trunk report, routed layout, four-state, scan shift, SLVT share) and the CI driver |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off, the
tools named in `tools/README.rst`, and the ASAP7 platform under `$FLOW_HOME`.
`build/` may be a link to a cache folder. The test command, which CI runs, is

    make ci

It runs the function checks of sign-off (lock, design, bench, mutants), the
flow at full size through routing, ECO and GDS, the early sign-off of the
stitched placement, the project's own checks and the equivalence proofs, and
ends with a line `ci: N passed, M failed`. A failing own check counts as a
listed miss only where `signoff/pending` names it. Other targets: `make synth
floorplan pdn scan place stitch cts route final eco gds views` for the stages,
`make trunk-report`, `make picture-routed`, and `make model` (the Murphi
models, outside CI). The whole sign-off run is `signoff run signoff/eacc.toml`
on the built layout; it takes about 40 minutes and 36 GB.
