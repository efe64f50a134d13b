BITONTO-ITC integration
=======================

BITONTO-ITC is delivered as one hard block, ``bitonto_itc``, for the chip
that carries the 64-core stream DSP array. It has one clock pin, one
asynchronous reset, one full-duplex NoC port and the fault sideband on its
south edge, and its scan, reset, clock and BIST pins on its west edge. It
has one supply pair, VDD and VSS, which it takes from C4 bumps placed
directly over it on its own M9 straps. The chip places the block, connects
its signal pins from outside its outline, and routes nothing over it.

The block is signed off. Run r27, one ``make signoff`` from an empty build
folder at commit afdaec7, ended with SIGNOFF PASS and every own check
passing, and ``signoff/pending`` is empty. The views below are built from
the database that the last sign-off run read. Every table in this document
is from run r27's ECO database, its sign-off run and its hand-off views,
unless the table names another run.

Views
-----

``make handoff`` builds the views into ``build/handoff/`` after ``make
signoff``. It takes the ECO database (``build/eco/bitonto_itc``) where one
exists and the final database otherwise, and ``HANDOFF_STAGE`` selects
another one. It stops unless the last sign-off run read exactly that
database and GDS and the three mode SDCs, because the parasitics are that
run's. On run r27's ECO database it took 18 minutes on 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``bitonto_itc.gds``
     - copy of the GDS that sign-off read
   * - ``bitonto_itc.lef``
     - abstract: size, signal pins, the M8 and M9 straps as VDD and VSS pin
       shapes, and an obstruction over the whole outline on every layer
       that holds a shape (M1 to M9 and the threshold-voltage implants)
   * - ``bitonto_itc_SS.lib``, ``_FF.lib``, ``_TT.lib``
     - timing models of the ``func`` mode, one OpenROAD session per corner
   * - ``bitonto_itc.v``
     - netlist without fill and tap cells (the flow places no decap)
   * - ``bitonto_itc_physical.v``
     - netlist with every cell and the supply connections
   * - ``bitonto_itc_SS.spef``, ``_FF.spef``, ``_TT.spef``
     - copies of sign-off's parasitics
   * - ``bitonto_itc_func_SS.sdc`` and the eight others
     - constraints of each mode (``func``, ``shift``, ``bist``) at each
       corner, written by ``write_sdc`` (see Constraints)
   * - ``readback.txt``
     - slack of each hand-off SDC read back in OpenSTA, against sign-off's
   * - ``load.log``
     - the lines that show each view read once, as a top would read it

The SPEF files are sign-off's own rather than a new extraction, so that a
top times the block on exactly the parasitics that sign-off judged. The kit
has one set of extraction rules, so the three corner files are identical.

Each view is then read once. The abstract is read by OpenROAD with the
kit's technology LEF under a one-instance top (``read_lef``,
``read_verilog``, ``link_design``), and both netlists are linked against the
kit's cell LEFs. OpenSTA reads the logic netlist with the SPEF and the
cell libraries of each corner and times it with ``constraints/func.sdc``,
and each Liberty model is timed by OpenSTA under the one-instance top with
the NoC and sideband budgets of ``func.sdc``. Each hand-off SDC is read
back once, as described under Constraints. On run r27's ECO database every
view loaded:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - result (run r27, ECO database)
   * - abstract
     - 188.464 x 301.542 um, class BLOCK, 624 signal pins, VDD pin with 49
       M8 and 31 M9 straps, VSS pin with 50 and 31
   * - ``bitonto_itc.v``
     - 63,878 instances (12 macros, 3 tie cells), 66,027 nets, 624 ports
   * - ``bitonto_itc_physical.v``
     - 938,931 instances (868,543 fill, 6,510 taps), 626 ports with VDD
       and VSS
   * - SPEF with netlist
     - every driver that has a load annotated at each corner. The 773
       unannotated drivers load nothing: they are the dummy loads of the
       clock tree and the unread header inputs.
   * - ``constraints/func.sdc`` on netlist and SPEF
     - setup 19.7 ps at SS and hold 3.0 ps at FF, where sign-off reported
       18.0 ps and 3.01 ps (see below)
   * - hand-off SDCs on netlist and SPEF
     - all nine within 0.5 ps of sign-off's slack (table under Constraints)
   * - Liberty models
     - linked at SS, FF and TT, port slacks in the table under Limits of
       the views

The load check of the logic netlist runs in OpenSTA without the cell and
macro LEFs. Without them ``func.sdc`` counts the SRAM clock pins into the
mean register arrival, which sign-off leaves out, so it takes another
reference register and reads setup 1.7 ps higher at SS. Read with the LEFs
in OpenROAD, as ``flow/handoff_sdc.tcl`` reads them, the same netlist, SPEF
and ``func.sdc`` give sign-off's 18.037 ps and 3.010 ps and its reference
registers.

Outline and pins
----------------

The die is the core with a 2 um ring, and the east lane column is placed
flush with the core's east edge. The outline of a build is the ``SIZE``
line of ``build/handoff/bitonto_itc.lef``, its pins are the ``PIN``
sections there, and its bump sites are listed in ``flow/bump_map.csv``,
whose header gives the die that the floorplan wrote.

.. list-table:: Outline (run r27)
   :header-rows: 1

   * - figure
     - value
   * - die (um)
     - 188.464 x 301.542
   * - die area (um2), goal at most 57,000
     - 56,830
   * - core (um)
     - 184.464 x 295.920, lower-left corner at (1.728, 2.160)
   * - bump sites (VDD and VSS)
     - 24 (12 and 12)

The outline, core and pin positions are measured on run r27's ECO database
(``probes/integration/pins.py``), and the bump sites are counted in its
bump map, which equals the committed ``flow/bump_map.csv``. The floorplan
sizes the die from the synthesized cell area, so a change of the RTL can
change it.

The origin is the die's lower-left corner. The block is placed unrotated
(R0), since in any other orientation its bump sites miss the chip's
checkerboard unless the die is a multiple of 50 um wide or high.

.. list-table:: Pins
   :header-rows: 1
   :widths: 18 12 10 60

   * - group
     - edge, layer
     - pitch (um)
     - position
   * - ``noc_tx_*`` (284 pins)
     - south, M5
     - 0.24
     - from 2 um east of the south-west corner (run r27: 1.97 to 69.89 um)
   * - ``fault_*`` (17 pins)
     - south, M5
     - 0.24
     - centred on the south edge (run r27: 92.16 to 96.00 um)
   * - ``noc_rx_*`` (284 pins)
     - south, M5
     - 0.24
     - ending 2 um west of the south-east corner (run r27: 118.27 to
       186.19 um)
   * - ``scan_in[i]``, ``scan_out[i]``
     - west, M4
     - 0.48 within a pair
     - one pair in each sixteenth of the core height, in chain order from
       the south (run r27: 11.38 to 289.30 um)
   * - ``clk``, ``rst_n``, ``scan_mode``, ``scan_en``, ``mbist_start``,
       ``mbist_done``, ``mbist_fail``
     - west, M4
     - 0.96
     - in this order from the south, between the second and third scan pairs
       (run r27: 35.76 to 41.52 um)

Each position runs from the first pin of the group to its last, taken at
the pin's west edge on the south side and at its south edge on the west
side. Every pin is 0.024 um wide and reaches 0.288 um into the block from
the die edge. Pins are on the M4 and M5 tracks (0.048 um grid), and the
south pitch is five M5 tracks. Inside the block signals route on M1 to
M7 (clocks on M4 to M7) and M8 and M9 carry only the supply. The abstract
obstructs every layer over the whole outline, so a top reaches the pins
from outside the outline and routes nothing across the block, on any
layer.

Supply
------

The block's grid is a mesh from the cell rails up to M9. M8 and M9 are its
top: the chip's bumps land on them directly, and the chip adds no grid of
its own over the block.

.. list-table:: Straps (``flow/pdn.tcl``)
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of one net (um)
     - spacing VDD to VSS (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
     -
   * - M5
     - vertical
     - 0.12
     - 10.8
     - 0.072
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - 0.096
   * - M7
     - vertical
     - 0.544
     - 10.8
     - 0.2
   * - M8
     - horizontal, to the west and east die edges
     - 2.0
     - 6.0
     - 1.0
   * - M9
     - vertical, to the south and north die edges
     - 2.0
     - 6.0
     - 1.0

The macros take their supply from their M4 pins through the M5 straps.
Each M8 and M9 strap is a pin shape of its net in the abstract, so the
chip can check which net lies under each bump.

The chip's C4 bumps are on a 50 um checkerboard, and the block's bump sites
are its points at (25 + 50i, 25 + 50j) um from the block's lower-left
corner, VDD where i + j is even and VSS where it is odd. A site is used
where its 16 um pad lies inside the die. ``flow/bumps.py`` writes the sites
from the floorplan database into ``flow/bump_map.csv`` and checks that each
pad covers at least one M9 strap of its own net. Sign-off feeds each bump
at three points 6 um apart along every such strap under its pad. The chip
must therefore place the block so that its lower-left corner lies 25 um
(modulo 50 um) from the chip's bump grid in both directions, with the same
polarity.

The static drop limit of the specification is 3% per rail at 1.25 times
the peak power, from the bumps to the cells. Sign-off measured the block
alone on run r27's ECO database at the peak, with ideal supplies at the
bumps, and the IR map of the same database was taken at 1.25 times the
load.

.. list-table:: Static drop of the block alone (run r27, ECO database)
   :header-rows: 1

   * - rail
     - at the peak
     - at 1.25 times the load
   * - VDD
     - 1.45% (9.13 mV)
     - 1.811%
   * - VSS
     - 1.31% (8.27 mV)
     - 1.642%

Both rails stay under the 3% limit, so the block leaves the rest of the 3%
to the package and the chip. A chip budget for the bump and package drop
has to be agreed against the block's final figure.

Clocks and modes
----------------

The block has one clock domain and no clock mux. The chip's clock
controller drives ``clk`` at 1.06 GHz (943 ps) in operation and in memory
BIST, and the 100 MHz scan shift clock on the same pin in scan shift,
where the constraints name it ``scan_clk``. Setup uncertainty is 28 ps and
hold uncertainty 8 ps in every mode.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - mode
     - clock
     - how the chip drives the test ports
   * - ``func``
     - ``clk``, 943 ps
     - ``scan_mode`` and ``scan_en`` held at 0. ``mbist_start`` at 0, or
       raised to start a BIST run.
   * - ``bist``
     - ``clk``, 943 ps
     - ``scan_mode`` and ``scan_en`` held at 0. A rising edge of
       ``mbist_start`` starts the run, and the chip waits for
       ``mbist_done``, then reads ``mbist_fail``.
   * - ``shift``
     - ``scan_clk`` on ``clk``, 10 ns
     - ``scan_mode`` held at 1 by the tester for shift and capture.
       ``scan_en`` is 1 for shift and 0 for capture, and switches only
       while ``clk`` is the 100 MHz shift clock.

``scan_mode`` and ``scan_en`` must be 0 in operation. ``scan_en`` switches
every scan flop to its scan input and opens every clock gate.
``mbist_start``, ``mbist_done`` and ``mbist_fail`` are registered at the pin
and timed in ``func`` and ``bist`` with a budget of 65% of the period
(613 ps) outside the block. A BIST run takes 2,571
rising edges (2,570 in release 1.0) from the edge at which the pin register first samples
``mbist_start`` at 1 until ``mbist_done`` rises, aborts any running test
and overwrites every memory (see the interface document, Memory BIST).

The 16 scan chains start at ``scan_in[i]`` and end at ``scan_out[i]``,
balanced to within one flop (9,164 scan flops in run r27). The first and
last flop of every chain are clocked from the free-running clock, not
through a clock gate. ASAP7's scan flop has only an inverted output, so
every chain inverts at each stage. In
``shift`` every scan port has 40% of the shift period (4 ns) outside the
block, and every other port the same share.

The port budgets count from the mean clock arrival at the block's
registers, not from the ``clk`` pin. The chip's clock tree must therefore
clock the router's and the control processor's registers at the block's
mean register arrival, and every picosecond of skew between them comes out
of the budgets below.

.. list-table:: Mean register clock arrival behind the ``clk`` pin (run r27, ECO database)
   :header-rows: 1

   * - corner
     - with an ideal edge at the pin (ps)
     - with a BUFx4 driving the pin, as sign-off (ps)
   * - SS
     - 338.4
     - 354.3
   * - TT
     - 260.7
     - 270.3
   * - FF
     - 216.5
     - 222.8

The Liberty models carry the same latency as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk``.

Constraints
-----------

The hand-off holds one SDC for each mode and corner,
``bitonto_itc_MODE_CORNER.sdc`` (for example ``bitonto_itc_func_SS.sdc``).
A top times a mode at a corner with that file, the logic netlist
``bitonto_itc.v``, the SPEF of the corner and the kit's Liberty of the
corner. The files need nothing else: they source no file and call no
procedure of sign-off's.

Each port delay counts from the clock arrival at one register of the block,
named as the ``-reference_pin`` of every ``set_input_delay`` and
``set_output_delay``. That register is the one whose clock arrives nearest
the mean register arrival, and it is chosen at each corner, since the tree's
delays do not scale alike from corner to corner. On run r27's ECO database
it is a different register at each corner and the same in every mode:

.. list-table:: Reference register of the port budgets (run r27, ECO database)
   :header-rows: 1

   * - corner
     - clock pin
   * - SS
     - ``u_voter/loaded_pattern[2]$_DFF_P_/CLK``
   * - TT
     - ``u_voter/voted_slice[191]$_DFF_P_/CLK``
   * - FF
     - ``u_voter/read_data[1200]$_DFF_P_/CLK``

One file for all corners would count the budgets of two corners from a
register that is not the nearest to the mean there, and the top would not
see the slack that sign-off judged. The hand-off therefore carries nine
files and no corner-free one.

``flow/handoff_sdc.tcl`` writes each file in an OpenROAD session of its own
that loads only the Liberty of its corner. The session reads the hand-off
netlist with the kit's LEF and the corner's SPEF, and sources the mode's
SDC as sign-off does, with ``clock_tree_built`` set and every clock
propagated afterwards. It then writes the constraints with ``write_sdc``.
The session reads the netlist rather than the database, because the
database escapes the slash in the names of the clock nets under the gated
branches and the SPEF does not, so those nets would otherwise be timed
without parasitics. The times are in ps and the loads in fF, as in the
kit's Liberty, and each file states them with ``set_units``.

``write_sdc`` drops comments, so each file begins with a generated header
that names its source and corner and restates, above the written
constraints, the reason that the mode's SDC gives for each exception and
for the SRAM derates. The script stops when the mode's SDC gives no reason
for an exception that the file holds, and when the file still sources a
file or calls sign-off's helper.

The files set on-chip variation with ``set_operating_conditions``. Three
settings of the timer are not SDC and must be set by the top as sign-off
sets them: clock reconvergence pessimism removal, recovery and removal
checks, and clock-gating checks. All three are on by default in OpenSTA.

Read-back
~~~~~~~~~

``make handoff`` reads each file back once in a fresh OpenSTA session
(``flow/handoff_readback.tcl``) with only hand-off files and the kit's
Liberty of the corner: ``bitonto_itc.v``, the corner's SPEF, the kit's cell
Liberty and the fakeram Liberty. ``flow/handoff_readback.py`` compares the
worst setup and hold slack with sign-off's figures of the same run, which
it takes from ``report.json`` and checks against the timing folder
(``timing/MODE/CORNER``). It writes the table into ``readback.txt`` and
``load.log``, and ``make handoff`` fails on a difference above 0.5 ps, a
missing figure, or any line of a read-back log that it cannot parse (a
warning while the SDC is read counts as one). ``make bad-inputs-handoff``
shows it fail on damaged inputs (see the checks outside sign-off, Failure
on bad inputs).

.. list-table:: Worst slack in ps, sign-off and hand-off SDC read back (run r27, ECO database)
   :header-rows: 1

   * - mode
     - corner
     - setup, sign-off
     - setup, hand-off
     - hold, sign-off
     - hold, hand-off
   * - ``func``
     - SS
     - 18.037
     - 18.037
     - 11.115
     - 11.115
   * - ``func``
     - TT
     - 105.339
     - 105.339
     - 8.847
     - 8.847
   * - ``func``
     - FF
     - 149.353
     - 149.353
     - 3.010
     - 3.010
   * - ``shift``
     - SS
     - 2695.862
     - 2695.862
     - 11.115
     - 11.115
   * - ``shift``
     - TT
     - 3559.355
     - 3559.355
     - 8.847
     - 8.847
   * - ``shift``
     - FF
     - 4005.051
     - 4005.051
     - 3.010
     - 3.010
   * - ``bist``
     - SS
     - 18.037
     - 18.037
     - 11.115
     - 11.115
   * - ``bist``
     - TT
     - 105.339
     - 105.339
     - 8.847
     - 8.847
   * - ``bist``
     - FF
     - 149.353
     - 149.353
     - 3.010
     - 3.010

Every figure agrees to the last digit that sign-off reports (1 fs). The
writing session gives the same figures before ``write_sdc``.

Reset
-----

``rst_n`` is asynchronous and active low, and resets the whole block. It
asserts at once through the two-stage reset synchronizer, and every other
register resets at the next edge of ``clk``, so ``clk`` must run during
reset. The synchronizer releases the reset at the second rising edge at
which ``rst_n`` is high. ``noc_rx_stop`` is 1 throughout reset and falls at
the third edge, and a flit presented in the cycle after that edge is
accepted. Flits that arrive while ``noc_rx_stop`` is 1 in reset are dropped.
Memories keep their contents through a reset, but the seeds-loaded and
signatures-loaded status bits are cleared, so a seed and a signature must
be written again before a start is accepted (see the interface document,
Reset).

``rst_n`` has no input delay. Its path from the pin to both synchronizer
stages is bounded by one period with the clock latency ignored, and has no
removal check, so the chip's reset may be released at any time relative to
``clk``. In ``shift`` (``scan_mode`` at 1) the synchronizer is bypassed and
``rst_n`` resets the block directly. The tester then holds it static while
the chains shift and capture.

NoC port
--------

A flit is transferred in every cycle in which its valid bit is 1, and each
side has a stop signal instead of a handshake. The block sends each
stimulus flit once with the group number in its header, and the NoC
multicasts it to every core of the group. Test data sent as packets and
multicast through the routers is the method of the thesis Design for
Testability of the Network-on-Chip Communication Structure
(片上网络通讯结构可测性设计, Abstract). The back-pressure follows the
pause and resume of the test data flow in the thesis Towards a Dependable
Homogeneous Many-Processor System-on-Chip (section 4.4.2.2, Pause/resume
of the dependability test). The router must meet these
obligations:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - obligation
     - rule
   * - stop towards the block
     - The router may still present a flit in the cycle in which it first
       sees ``noc_rx_stop`` at 1 and in the two cycles after it, and none
       later. The block processes those flits during a BIST run and drops
       them in reset.
   * - stop from the router
     - When the router raises ``noc_tx_stop`` in cycle t, the block may
       still present a flit in cycles t and t+1. The router must accept
       both, and the block presents none from cycle t+2 until two cycles
       after ``noc_tx_stop`` falls.
   * - delivery order
     - Waiting response flits are delivered to the block oldest slice
       first, by the slice number in the header. The drain of a backlog at
       one slice a cycle rests on this. Under round-robin arbitration the
       drain slows to the lagging lane's share of the port.
   * - multicast
     - A stimulus flit (kind 4) goes to every core of the group in its
       header's group field.
   * - core wrappers
     - Each response echoes the tag and index of its stimulus.
   * - timing
     - The router's side of each NoC path gets 613 ps of the 943 ps
       period (65%), since the router does its route compute and crossbar
       in the same cycle. That covers the wire between the router and the
       block's pin, and the router's clock-to-output or setup, counted
       from a register clocked at the block's mean register arrival. The
       block's side gets the remaining 330 ps less 28 ps of uncertainty.
       The hold bound is 0 ps outside the block in both directions.

The packet formats, the register map and the test sequence are specified in
the interface document.

Fault sideband
--------------

A fault report is one cycle of ``fault_valid`` at 1 with ``fault_kind``,
``fault_core`` and ``fault_pattern``. There is no handshake and no stop:
reports leave one per cycle while several wait, so the control processor
must capture every cycle in which ``fault_valid`` is 1. All 17 outputs are
driven by registers. Their budget is 425 ps outside the block, counted
from the block's mean register arrival, for the wire and the control
processor's setup, and 0 ps for hold. This leaves the block 943 - 425 -
28 = 490 ps from its registers to the pins. The control processor's
capture registers are therefore synchronous to ``clk`` and clocked at the
block's mean register arrival.

Power
-----

The specification bounds no power figure. Sign-off measures power over the
peak workload, the backlog drain of the testbench's workload run, in which
every lane buffer is read every cycle and egress streams. The kit's macro
views carry only placeholder energies, which the project removes, so each
macro is counted at the specification's estimate (fakeram7_64x256 2.5 mW,
fakeram_256x128 3.5 mW, fakeram_256x64 2 mW), and every figure that
includes them is an estimate.

.. list-table:: Power at SS, 0.63 V, 100 C, 1.06 GHz (run r27, ECO database)
   :header-rows: 1
   :widths: 28 16 56

   * - mode and window
     - power (mW)
     - basis
   * - ``func``, backlog drain
     - 77.0, estimate
     - sign-off power check over 1,324.9 to 1,384.3 ns of the workload
       run: clock 9.3, registers 14.9, combinational 16.9, macros 35.8
       (the stated estimates). Leakage is 1.2 of the total.
   * - ``func``, sustained or idle
     - not measured
     - No run has measured them. The drain is the peak.
   * - ``bist``
     - not measured
     - Every macro is read or written in every cycle of March C-, so the
       macros' share rests wholly on the stated estimates.
   * - ``shift``
     - not measured
     - At 100 MHz with every chain shifting.

Activity comes from a simulation without cell delays, so glitch power is
left out.

Limits of the views
-------------------

- The SRAM macros have typical timing views only (the kit's fakeram
  Liberty), which sign-off uses at SS, TT and FF with a derate of 10% in
  place of the 5% on cells and nets. Every figure and model that includes
  an SRAM path is an estimate.
- ``write_timing_model`` sets the SDC's derates aside, so the Liberty
  models carry no OCV at all. They are also written without
  ``set_driving_cell``, so that the top's own drivers count once, and
  each clock-to-output arc holds only the latest arrival, which the top's
  hold checks use too. The models therefore read the port slacks better
  than the flat block timing with the derates of ``func.sdc``:

  .. list-table:: Worst port slack under the ``func`` budgets at SS (run r27, ECO database)
     :header-rows: 1

     * - check
       - netlist, SPEF and ``func.sdc`` (ps)
       - Liberty model (ps)
     * - input setup
       - 18.0 (``noc_rx_data[115]``)
       - 75.6 (``noc_rx_data[25]``)
     * - input hold
       - 55.0 (``noc_rx_data[76]``)
       - 99.6 (``noc_rx_data[76]``)
     * - output setup
       - 56.2 (``mbist_done``)
       - 59.4 (``mbist_done``)
     * - output hold
       - 79.4 (``scan_out[4]``)
       - 94.8 (``scan_out[4]``)

  The flat figures are read with the LEFs, so they count from sign-off's
  reference register (see Views). At FF the worst NoC input hold slack is
  +30.2 ps flat (``noc_rx_data[126]``) and +59.1 ps in the model
  (``noc_rx_data[68]``), and ``scan_in[15]`` reads +3.3 ps flat and
  +33.6 ps in the model. On run
  r12's views the worst pair, at ``scan_in[14]``, read -4.0 ps flat and
  +24.8 ps in the model, and the flat timing with the derates removed
  (``unset_timing_derate`` after ``func.sdc``) gave +25.7 ps, so the
  difference is the 5% OCV that the model leaves out.
  A top should time the NoC, sideband and BIST paths flat, with
  ``bitonto_itc.v`` and the SPEF and hand-off SDC of each corner, or keep
  the differences above as margin when it uses the models.
- The models cover the ``func`` mode only. ``shift`` and ``bist`` are
  timed from the netlist, the SPEF and their hand-off SDCs.
- The hand-off SDCs name each port budget's reference register, so they
  fit only the netlist of the database they were written from. A database
  changed by an ECO needs a new sign-off run and a new ``make handoff``.
- The kit has no layout for the fakeram macros, so they are empty cells
  in the GDS and a chip's GDS merge must allow them empty
  (``GDS_ALLOW_EMPTY``).
