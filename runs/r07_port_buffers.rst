Run r07: port buffers, through global route
===========================================

Flow files of commit 1ab864c, on 8 threads (global route on 6), from the
netlist of run r06. The placement stage now puts a BUFx4 on every input and
output port after the chains are stitched, and one on ``scan_mode``, which
``buffer_ports`` skips because the mode constraints hold it by case analysis.
``insert_buffer`` crashed on that net until the buffer and its new net were
named. The run was stopped after the global-route repair, its question
answered, and the build folder was lost with the machine afterwards; run r08
repeats it to GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - r06 (no port buffers)
     - r07
   * - setup WNS at SS, placed, func / bist (ideal clocks)
     - +60.7 / +61.2 ps
     - +44.1 / +44.1 ps
   * - hold WNS at FF, placed (ideal clocks)
     - -8.2 ps
     - +6.8 ps
   * - after the clock tree and its repair: setup / hold
     - +11.4 / +4.2 ps
     - +17.3 / +7.3 ps
   * - hold buffers at the clock tree
     - 4,047
     - 3,461
   * - SRAM clock lead at SS (window 40 to 60 ps)
     - 29.5 to 49.7 ps (lane 3 below)
     - 41.5 to 52.4 ps
   * - mean register leaf arrival, SS / FF
     - 425.4 / 230.6 ps
     - 417.1 / 226.6 ps
   * - global route overflow
     - none
     - none
   * - global route, before repair: setup / hold
     - -17.8 / -15.7 ps
     - -36.9 / -11.8 ps
   * - global route, after repair: setup / hold
     - -9.8 / -4.1 ps
     - -2.4 / +4.4 ps
   * - hold buffers at global route
     - 643
     - 488

The port buffers cost 16.6 ps of placed slack, on paths that start at the
NoC inputs, and still leave 44 ps. The worst path before the global-route
repair ran from the BIST element counter to the write data of lane 7, and
the repair closed it to -2.4 ps under the flow constraints. All SRAM clock
leads came inside the plan's window in this run.

The scan flush passed on the placed database and the floorplan check passed
all its items.
