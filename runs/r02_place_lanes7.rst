Run r02: placement of the trial netlist at LANES = 7
====================================================

The whole flow ran from RTL to detailed placement at LANES = 7, before the
size decision of run r01 moved LANES to 9: synthesis 3 min 11 s, floorplan
31 s, placement 10 min 13 s on 8 threads. The run showed that the floorplan,
macro, pin, grid, scan and placement scripts work on the full netlist, and
that the design meets timing at placement with margin.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells, area
     - 45,356, 6,229 um2 (7,760 flops swapped to SDFH)
   * - core, die
     - 166.3 x 267.8 um, 176.9 x 283.0 um, 47.6% utilization
   * - bump sites
     - 18 (9 a rail)
   * - scan chains
     - 16 of 485 flops
   * - setup WNS and TNS at SS, func and bist (ideal clocks)
     - +60.9 ps, 0
   * - hold WNS at SS before the clock tree
     - -9.5 ps at input pins (repaired after the tree)
   * - global placement overflow estimate
     - 0.37% of routing tiles

The worst paths end at output ports (``scan_out[15]`` from a lane buffer's
BIST compare flop, 60.9 ps) and at lane-buffer write data from the BIST
controller (85.7 ps). The lane-buffer read paths have at least 445 ps. Both
legs of the wrapper multiplexers are timed in func, because func leaves the
BIST select free.

``signoff run signoff/bitonto_itc.toml --early build/place/placed.odb`` gave
SIGNOFF PARTIAL with lock, placement (taps), sdc, constrained and exceptions
passing.

.. image:: r02_placed_lanes7.png

Not checked in this run: hold after the clock tree, routing, IR drop.
