Run r03: placement at LANES = 9
===============================

After the size decision of run r01 the flow ran at LANES = 9 from synthesis
to detailed placement with the scripts of run r02 unchanged: the macro
columns, core, die and bump array all follow from LANES and the synthesized
area. The figures are those of a clean checkout of commit 45c2d9f run by
``.ci/run`` (28 minutes for the whole CI, about 13 of them in placement on 8
threads).

.. list-table::
   :header-rows: 1

   * - figure
     - LANES = 7 (r02)
     - LANES = 9
   * - standard cells at synthesis
     - 45,356
     - 57,474
   * - SLVT share at synthesis
     - 22.5%
     - 22.2% (12,761 cells)
   * - core (um)
     - 166.3 x 267.8
     - 183.6 x 293.8
   * - die (um)
     - 176.9 x 283.0
     - 208.1 x 333.0
   * - utilization at the floorplan
     - 47.6%
     - 47.6%
   * - bump sites
     - 18
     - 28
   * - scan chains
     - 16 of 485 flops
     - 16 of 564 or 565 flops
   * - setup WNS and TNS at SS, func and bist (ideal clocks)
     - +60.9 ps, 0
     - +65.3 ps, 0
   * - hold WNS at SS before the clock tree
     - -9.5 ps
     - -6.7 ps
   * - global placement overflow estimate
     - 0.37% of tiles
     - 0.41% of tiles

The die grows faster than the core at LANES = 9. The core and its margins
would end 25.2 um beyond the last bump row, past the 25 um that the floorplan
rule allows, so the die is raised to the next row (see the floorplan
document). The floorplan check passed all its items on this database.

.. image:: r03_placed_lanes9.png

Not checked in this run: hold after the clock tree, routing, IR drop.
