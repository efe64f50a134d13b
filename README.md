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

![routed layout, final database of run r27](runs/r27_routed.png)

## State of the block

The block is signed off. Run r27 (runs/r27_clean_build.rst), one `make
signoff SIGNOFF_ARGS=--record` in a fresh clone of commit afdaec7 with an
empty build folder, ran every stage from synthesis through the ECO and
gave **SIGNOFF PASS** (28 passed) with every own check passing.
signoff/pending is empty. Its RTL ends every test once, at the edge of its
abort, BIST start, watchdog or hard-limit expiry or natural end, and keeps
the test registers closed until an expired test's fault reports have left
(doc/interface.rst, sections Watchdog, Abort and Endings at one edge).
Run r26, the same command at commit 9e02f58, stopped in the clock-tree
stage, which commit afdaec7 repaired.

Release 1.2, the test register REPORT_MASK (0x30F) as a functional ECO, is
**not done**. Its ECO on release 1.1's routed database did not finish
detailed routing in run r23 (207 violations on M1 and M2 after eleven
iterations, runs/r23_report_mask.rst), so it was never signed off. Its files
stay in the tree outside the build and CI: the RTL, bench and model patches
and their copy script in `eco/report_mask/`, the logic difference
(`eco/report_mask/diff.py`), the ECO stage (`eco/report_mask/eco.tcl`) and
its sign-off configuration (`signoff/bitonto_itc_report_mask.toml`). The
difference, ECO stage and sign-off run at commit 6c21a8c
(`make signoff-report-mask` there, on release 1.1's database). The patches
apply to the current sources, and `make report-mask-check` runs the patched
model tests and bench on copies.

## Targets and results

Each figure names the run that made it (runs/). Every figure of run r27 is
from its sign-off (SIGNOFF PASS, 28 passed, own checks passing) unless the
row says otherwise. Later commits change documents and run records only.

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock, func and bist | 943 ps, setup uncertainty 28 ps, hold 8 ps | setup WNS +18.0 ps at SS (`noc_rx_data[115]` to `u_ingress/rx_data[115]`); hold WNS +3.01 ps at FF, +8.8 ps at TT, +11.1 ps at SS | r27 |
| clock, shift | 10 ns | setup +2,695.9 ps at SS, hold +3.01 ps at FF | r27 |
| clock port skew | at most 47.15 ps | 44.5 ps at FF, 38.2 ps at SS, none of 611 port registers over | r27 |
| clock slew | 60 ps | 51.2 ps at TT, none of 9,166 register clock pins over | r27 |
| placed setup, 5% of the period | at least -47 ps at SS | +69.8 ps, TNS 0 (`build/place/timing_func.rpt`, ideal clocks) | r27 |
| NoC port budget | 613 ps in and out | inputs +18.0 ps setup at SS (`noc_rx_data[115]`), +30.2 ps hold at FF; outputs +126.4 ps and +39.0 ps (flat, func, `probes/integration/figures.sh` on the ECO database) | r27 |
| fault sideband budget | 425 ps out | +264.8 ps setup at SS, +47.2 ps hold at FF (the same probe) | r27 |
| sustained vote rate | one slice every LANES cycles | 9 cycles a slice (LANES 9) | r27 bench |
| backlog drain | one slice a cycle | 1 cycle a slice | r27 bench |
| power, drain window at SS | not bounded | 76.98 mW, of which the macros 35.8 mW (stated estimates 31.5 mW); an estimate | r27 |
| static IR drop | 2.4% per rail at the peak, 3% at 1.25 times | VDD 1.45%, VSS 1.31% (sign-off); own map 1.811% and 1.642% at 1.25 times | r27 |
| slew | Liberty's 320 ps | worst 296.1 ps at SS, no pin over | r27 |
| outline | die at most 57,000 um2 | 188.464 x 301.542 um, 56,830 um2 | r27 |
| DRC, LVS, routing | clean | drc, lvs and routing pass (0 router violations); sign-off's deck ran on 118 of the die's 589 windows | r27 |
| SLVT share | at most 35% of cells | 16.9% of 63,866 cells | r27 |
| utilization | 48% at the floorplan | 47.8% at the floorplan, 49.0% of the core after the ECO (sign-off's cell area and the macros) | r27 |
| cells | about 52,000 | 58,641 at synthesis at LANES 9 (12.8% over) | r27 |
| bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | all 12 entries pass (13 runs); lines 99.05%, branches 98.25%, mutants 30 of 30 and 20 of 20; gatesim 24 of 24 on the synthesis and ECO netlists | r27 |

### Power and area

Release 1.0.1 (runs r18 and r19) against release 1.1 (run r22), sign-off's
drain window at SS. Cells by kind are counted by
`probes/cell_census/census.tcl` and power by kind by
`probes/cell_census/power_by_kind.py` from sign-off's per-instance table.
Run r18's sign-off folder is no longer on the machine, so its split of the
cell power is not known (runs/r21_ir_margins.rst).

| part | release 1.0.1 | release 1.1 |
| --- | --- | --- |
| cells (Vt-mix count) | 64,485 | 62,603 |
| hold buffers | 3,617 (263.7 um2) | 1,596 (116.3 um2, 0.36 mW) |
| other buffers | 4,849 (508.2 um2) | 4,988 (517.8 um2, 6.91 mW) |
| logic cells, registers | 45,038, 9,166 | 45,038 (9.34 mW), 9,166 (14.85 mW) |
| clock tree buffers | 978 | 978 (183.2 um2, leaves sized to their loads), 8.00 mW |
| dummy loads, SRAM leads, gates | 757, 66, 11 | the same cells, 1.19 mW |
| cell area | 9,303.2 um2 | 9,120.2 um2 |
| power | 78.03 mW | 76.48 mW |
| macros | 35.81 mW | 35.83 mW |
| cells: internal, switching, leakage | not known | 22.14, 17.36, 1.15 mW |
| route stage, peak memory | 2 h 4 min and 1 h 52 min, 35.3 GB | 1 h 37 min, 35.4 GB |
| detailed route, violations after the first pass | about 21,000 | 18,196 |
| full build on 8 threads | 3 h 37 min and 3 h 28 min | 3 h 8 min, with probes beside it |

Run r22 is signed off. Release 1.0.1 (commit 226f63c, tag `v1.0.1` where
tags are kept, doc/release_1.0.1.rst) was built twice with equal figures
(runs r18 and r19). Release 1.0 (commit 779fa41, doc/release_1.0.rst)
passed once but did not repeat (run r15). The ECO stage swaps cells between
threshold-voltage flavours only, so no net is routed after the main route.
The detailed route needs up to 35 GB, so a full build must run alone on
this machine. The block is flat, so no flat-timing script across levels is
needed.

**Since release 1.0.1** the files carry these changes (runs r20 to r27):

- the clock-tree stage stitches the scan chains again once the tree exists,
  leaf by leaf, keeping each chain's ports, end flops and length
  (`flow/scan_order.tcl`), which took the tree stage's hold buffers from
  3,348 to 1,871;
- the clock-tree stage puts each tree buffer over the nearest M5 strap
  pair, which took the worst static drop from 1.48% to 1.32% (VSS) on the
  same grid;
- the clock-tree stage repairs with margins of 19 ps (setup) and 8 ps
  (hold), the gaps measured between its estimate and sign-off
  (`probes/stage_gap`), which left 1,631 hold buffers there;
- the clock-tree stage sizes each leaf buffer to its load, keeping its
  registers' arrival within 2 ps, which cut the tree's power from 9.41 mW
  to 8.00 mW (run r22);
- both hold repairs give the SRAM clock pins a hold uncertainty of their
  own (20 ps and 22 ps) from the gap measured by kind of endpoint, which
  left 8 ECO swaps in run r22 against 56;
- global routing keeps half of M2 free, its setup repair takes a 16 ps
  margin from the gap that runs r18 and r19 measured to sign-off, and its
  hold repair keeps that setup margin;
- the realign assertions wait for the first reset, and the memory-fault
  check has a write-disturb case that catches an inverted BIST data bit;
- the clock-tree stage moves every register that the tree builder leaves
  on a net driving tree buffers to a leaf net, and the ECO stage runs in
  two sessions, counting the port budgets from one register that matches
  sign-off's SS and FF registers (run r25);
- the sequencer refuses test-register writes and starts while any fault
  report of an expired test is pending, so a kind 2 report names the core
  of the test (bench run `expiry_write`), and the clock-tree stage gives a
  leaf that no size keeps within the slew bound back its BUFx12 (runs r26
  and r27);
- `make signoff` writes the placed timing reports (run r27).

**After run r27**: the hand-off views were built from run r27's ECO
database and read back within 0.5 ps of its sign-off (largest difference 0.000 ps in
9 modes and corners). No release
note names the RTL after release 1.1 yet, and no release run (`--release`)
was made of it. Release 1.2's report-mask ECO stays open (State of the
block). The port registers near the SRAM clock leads still come out of
routing up to 59.9 ps from the mean (run r25: 69.1 ps), and the ECO stage's
clock swaps bring them within the limit (44.5 ps). No second build of
commit afdaec7 was made.

**Open after run r22**, listed with their figures in runs/r22_leaf_sizing.rst:

- the tree's long leaf-parent nets (up to 186 um) remain, and with them the
  gap between estimated and extracted clock arrivals at FF (run r21: mean
  -20.5 ps, from -42.5 to -9.2 ps). The gap grows on every net from the
  clock port, since the global-route estimate reads the clock nets' wire
  capacitance about 1.2 times the extraction's; the long nets add its
  tail. Splitting the leaf groups of those nets moved a port register
  65.6 ps from the mean, beyond the 47.15 ps limit, so it was not taken;
- the detailed router's memory (35 GB) did not change, and its cause in
  the grid's lower layers was not studied.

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
| `make ci` | the test command: model tests and generated cases, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset run and BIST fault check of the RTL, synthesis, floorplan and placement, then side by side the floorplan check, the bump-map check, the scan flush, the Vt mix, the four-state reset run of the placed netlist, every own check on a damaged input, and `signoff run --early` on the placed database |
| `make signoff` | the whole flow to GDS with the placed timing reports, sign-off's extraction and timing of the final database (`--only parasitics,slack`), the threshold-voltage ECO on those parasitics, `signoff run signoff/bitonto_itc.toml -D stage=eco/bitonto_itc` on its database, then the own checks on its netlist and the IR map, ending in a `VERDICT` line (outside CI) |
| `make report-mask-check` | the report-mask patches applied to copies, their model tests and `signoff run signoff/bitonto_itc_report_mask.toml --only lock,design,bench` (outside CI) |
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
- doc/release_1.1.rst: the release note of release 1.1, which replaces release 1.0.1
- doc/model.rst, doc/testbench.rst, doc/protocol_models.rst, doc/own_checks.rst: verification
- runs/: the run table and a record of each run that decided something
