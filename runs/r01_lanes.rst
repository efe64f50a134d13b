Run r01: cell count at the first synthesis and the choice of LANES
==================================================================

The full RTL was synthesised with the project's synthesis settings
(OpenROAD-flow-scripts, WC corner, LVT first, empty adder map, hierarchy
kept) at each legal LANES value, with the top's parameter overridden in
synthesis alone. The counts are Yosys' mapped cells of the whole block,
macros included, from ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - cell and macro area (um2)
     - voter cells
     - distance from 52,000
   * - 5
     - 37,745
     - 16,069
     - 19,308
     - -14,255
   * - 7
     - 44,424
     - 20,177
     - 25,200
     - -7,576
   * - 9
     - 57,191
     - 24,801
     - 35,282
     - +5,191

The LANES = 7 row predates the change of the phase-shifter taps, which added
about 940 cells to the decompressor (2,263 to 3,201), so LANES = 7 would now
count about 45,360. LANES = 9 lies nearest 52,000 and was chosen. Its count
is 10% above the planned size. The voter holds 62% of the cells, because the
majority and the disagreement flags grow with LANES and the per-lane
population counts grow with it too. No function was added or removed to move
the count.

Standard-cell area at LANES = 9 is 24,801 - 17,516 = 7,285 um2 after
subtracting the macros, against the plan's estimate of 7,300 um2.
