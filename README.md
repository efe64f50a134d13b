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

![routed layout, final database of runs r16 and r18](runs/r16_routed.png)

## Targets and results

Each figure names the run that made it (runs/) and the commit of its files.
Release 1.0.1 is commit 226f63c, tagged `v1.0.1` (doc/release_1.0.1.rst).
Two `make signoff` builds from empty build folders in fresh clones of it,
run r18 (with `--record`) and run r19 (on a new machine, compared with
runs/signoff.csv), both ended SIGNOFF PASS with every own check passing,
and gave the same figures to the last digit that sign-off prints.

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock, func and bist | 943 ps, setup uncertainty 28 ps, hold 8 ps | setup WNS +9.3 ps at SS; hold WNS +3.3 ps at FF, +9.9 ps at TT (r16: +9.1 ps and -11.2 ps at FF on one scan hop, which the ECO now fixes by clock swaps) | r18 and r19, 226f63c |
| clock, shift | 10 ns | setup +2,384 ps at SS, hold +3.3 ps at FF | r18 and r19, 226f63c |
| clock port skew | at most 47.15 ps | 43.0 ps at SS, none of 612 port registers over | r18 and r19, 226f63c |
| clock slew | 60 ps | 40.5 ps | r18 and r19, 226f63c |
| placed setup, 5% of the period | at least -47 ps at SS | +59.5 ps in func and bist, TNS 0 (ideal clocks); not reported by run r13, whose placement is the same to the micron | r10, 98c5fa0 |
| NoC port budget | 613 ps in and out | in the mode SDCs; sign-off sdc, constrained and exceptions pass | r13 |
| fault sideband budget | 425 ps out | in the mode SDCs; sign-off sdc passes | r13 |
| sustained vote rate | one slice every LANES cycles | 9 cycles a slice (LANES 9) | r13 bench |
| backlog drain | one slice a cycle | 1 cycle a slice | r13 bench |
| power, drain window at SS | not bounded | 78.0 mW, of which the macros 35.8 mW (stated estimates 31.5 mW); an estimate | r18 |
| static IR drop | 2.4% per rail at the peak, 3% at 1.25 times | VDD 1.44%, VSS 1.45% (sign-off); own map 1.799% and 1.814% at 1.25 times | r18 |
| slew | Liberty's 320 ps | no pin over | r13 |
| outline | die at most 57,000 um2 | 188.032 x 300.851 um, 56,570 um2 | r13, 779fa41 |
| DRC, LVS, routing | clean | drc, lvs and routing pass (0 router violations); sign-off's deck ran on 118 of the die's 589 windows | r18 and r19, 226f63c |
| SLVT share | at most 35% of cells | 15.5% of 64,485 cells | r18 and r19, 226f63c |
| utilization | 48% at the floorplan | 47.6% (49.5% of the core with all repairs) | r10 and r13 |
| cells | about 52,000 | 57,839 at synthesis at LANES 9 (11.2% over) | r18 |
| bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | all pass; lines 99.05%, branches 98.24%, mutants 30 of 30 and 20 of 20; gatesim 16 of 16 on the ECO netlist | r18 |

Runs r18 and r19 are signed off, and `make handoff` on each ECO database read all
nine hand-off SDCs back within 0.000 ps of sign-off. Run r16, the build
before them, ended `SIGNOFF OPEN` on one scan hop whose data cells were all
RVT after the ECO. The ECO now also swaps the clock buffers of such a path
(run r17). Release 1.0 (commit 779fa41, tag `v1.0`, doc/release_1.0.rst)
passed in run r13 but did not repeat: a second build of its files missed
hold by 0.72 ps, because `optimize_mirroring` made the builds differ (run
r15). The ECO stage swaps cells between
threshold-voltage flavours only, so no net is routed after the main route.
The detailed route needs up to 35 GB, so a full build must run alone on
this machine.
The block is flat, so no flat-timing script across levels is needed.

**Since release 1.0** the files carry these changes, each for a cause
found in the repeat build or the earlier runs:

- every scan chain starts and ends at a flop on the free-running clock,
  next to its ports, so that no scan port's hold rests on a gated branch
  (run r14);
- the SRAM wrappers register the BIST request before their multiplexers,
  for the setup path of the BIST write data (design review DR14 to DR17),
  so a BIST run takes 2,571 edges instead of 2,570;
- the ECO stage times the port budgets at each corner as sign-off does and
  takes its margins from the measured gap to sign-off (doc/backend.rst);
- the place and clock-tree stages leave out `optimize_mirroring`, whose
  order followed memory addresses, so that two builds of one commit give
  the same databases (run r15);
- the ECO swaps clock buffers for a hold path whose data cells are all
  RVT (run r17);
- `make handoff` writes an SDC for each mode and corner that needs no
  sign-off helper, and reads each one back against sign-off's slack.

Runs r16 and r18 built these files and gave the same databases up to the
ECO, detailed route included (runs r15 and r18).

**RTL freeze**: for release 1.0 the RTL was frozen at commit cb71ecf. Later
RTL changes need a reason from a report, a review or a failing test.

## Use

The tools are those of the ASAP7 flow on this machine: Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator,
Icarus Verilog, Python 3 with pytest, and the sign-off command `signoff`,
which the project needs and does not contain. `rumur` (Debian package) runs
the protocol models.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests and generated cases, `signoff run --only lock,design,bench,coverage,mutants`, synthesis, floorplan and placement, the floorplan check, the bump-map check, the scan flush, the four-state reset run of the RTL and of the placed netlist, the Vt mix, every own check on a damaged input, and `signoff run --early` on the placed database |
| `make signoff` | the whole flow to GDS, sign-off's extraction and timing of the final database (`--only parasitics,slack`), the ECO stage (threshold-voltage swaps) on those parasitics, `signoff run signoff/bitonto_itc.toml -D stage=eco/bitonto_itc` on the ECO database, then the own checks on the ECO netlist and the IR map, and one `VERDICT:` line (about 3 h 40 min from an empty build folder in runs r16 and r18, outside CI) |
| `make eco` | the scripted ECO on the routed database, which swaps cells between threshold-voltage flavours and routes nothing |
| `make handoff` | the hand-off views of the database that the last sign-off run read: GDS, abstract LEF, Liberty models of the func mode at SS, FF and TT, netlists, SPEF and an SDC for each mode and corner, each loaded once in OpenROAD or sta, with the SDCs read back against sign-off's slack (run it after `make signoff`) |
| `make bad-inputs-handoff` | the read-back check of the hand-off SDCs on damaged inputs (after `make handoff`, outside CI) |
| `make picture-final`, `make ir-map` | the routed layout picture, and the IR drop map at 1.25 times the load from the last sign-off run |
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
- doc/power_grid.rst: the power grid, its drop budget by layer and the power split
- doc/integration.rst: what a chip team needs to place the block and read its views
- doc/release_1.0.rst: the release note of release 1.0
- doc/release_1.0.1.rst: the release note of release 1.0.1, which replaces it
- doc/model.rst, doc/testbench.rst, doc/protocol_models.rst, doc/own_checks.rst: verification
- runs/: the run table and a record of each run that decided something
