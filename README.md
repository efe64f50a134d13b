# BITONTO-ITC

BITONTO-ITC is the in-field scan test controller of a 64-core stream DSP
array. While applications run, it tests idle DSP cores in groups of LANES
(9): it expands stored seeds through a 128-bit LFSR and phase shifter into
scan stimulus, multicasts it over the network-on-chip to every core of the
group, majority-votes the returning responses slice by slice, counts each
core's disagreements and checks a signature of the voted responses. A core
that disagrees with its peers, times out or breaks the slice order is
reported on the fault sideband.

It is one flat ASAP7 block, `bitonto_itc`, clocked at 1.06 GHz (943 ps),
with LANES + 3 SRAM macros. The RTL is SystemVerilog, synthesis is
OpenROAD-flow-scripts, and the floorplan, pins, power grid, scan and
placement are the project's own OpenROAD stages.

![placed layout at LANES 9](runs/r03_placed_lanes9.png)

## Targets and results

Each figure names the run that made it (runs/) and the commit it ran on.

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock, func and bist | 943 ps, setup uncertainty 28 ps, hold 8 ps | placed setup WNS +65.3 ps, TNS 0 at SS (ideal clocks) at 45c2d9f; at db79bff func misses by 75.5 ps on one write-data net (bist +57.3 ps), open | r03, r05 |
| clock, shift | 10 ns | constrained and checked by `signoff --early`; slack not yet measured | r03, 45c2d9f |
| NoC port budget | 613 ps in and out | in the SDC; `signoff --early` sdc, constrained and exceptions pass | r03, 45c2d9f |
| fault sideband budget | 425 ps out | in the SDC; `signoff --early` passes | r03, 45c2d9f |
| sustained vote rate | one slice every LANES cycles | 9.000 cycles a slice (LANES 9) | bench workload run, 83895f9 |
| backlog drain | one slice a cycle | 1.000 cycle a slice | bench workload run, 83895f9 |
| SLVT share | at most 35% of cells | 22.2% at synthesis | r03, 45c2d9f |
| utilization | 48% at the floorplan | 47.6% | r03, 45c2d9f |
| cells | about 52,000 | 57,474 at LANES 9 (10% over) | r03, 45c2d9f |
| static IR drop | 3% per rail at 1.25 times the peak | not yet run | |
| DRC, LVS, routing | clean | not yet run | |
| bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | all pass, no surviving mutant | `make function`, 83895f9 |

The design is **not signed off**: no full `signoff run` has been made yet.
The flow runs from RTL to detailed placement in CI. The clock tree, routing,
fill, GDS and ECO stages exist (`make cts route final eco`), and a first
trial at LANES 9 reached global routing with no overflow. Gate-level
simulation, equivalence, crossings, DRC, LVS, power and IR have not been run.
The block is flat, so no flat-timing script across levels is needed. Misses
of the project's own checks stand in signoff/pending.

## Use

The tools are those of the ASAP7 flow on this machine: Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator,
Icarus Verilog, Python 3 with pytest, and the sign-off command `signoff`,
which the project needs and does not contain. `rumur` (Debian package) runs
the protocol models.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests and generated cases, `signoff run --only lock,design,bench,coverage,mutants`, synthesis, floorplan and placement, the floorplan check, the bump-map check, the scan flush, the four-state reset run of the RTL, the Vt mix and `signoff run --early` on the placed database |
| `make signoff` | the whole flow to GDS, `signoff run signoff/bitonto_itc.toml`, then the own checks on the final netlist (hours, outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make eco` | the flow stages, each saving its database under build/ |
| `make model` | the two Murphi protocol models (outside CI) |
| `make picture` | the layout picture of the placed database |

Every stage reruns only when the content of its inputs changes.

## Documents

- doc/plan.rst: the plan, with the units, pipeline, clocking and budgets
- doc/interface.rst: ports, packets, registers and behaviour, the specification for verification
- doc/floorplan.rst: floorplan, pins, grid, bumps and scan, with their derivations
- doc/design_review.rst: the review findings and the test or run that covers each
- doc/backend.rst: clock tree, SRAM clock lead, routing, fill, GDS and ECO
- doc/model.rst, doc/testbench.rst, doc/protocol_models.rst, doc/own_checks.rst: verification
- runs/: the run table and a record of each run that decided something
