Run r06: first pass, stopped in detailed routing
================================================

The flow ran from an empty build folder through synthesis, floorplan,
placement, clock tree and global routing, on 8 threads, and was in its third
iteration of detailed routing when the machine stopped; the build folder was
lost with it, so this run has no routed database, GDS or sign-off result.
Synthesis to placement ran with the flow files of commit 7802f62, the clock
tree and routing with those of commit ddd6890, whose only flow change is the
name of the SRAM clock nets. The first full pass to GDS is run r08.

Placement
---------

Two changes against run r05 were made before this run. Stacked macros now
stand 2.16 um apart under a hard placement blockage, because every abutting
pair left an M4 spacing marker in run r04. The placement stage now repairs
setup after detailed placement. The first attempt stopped in
``check_placement`` (DPL-0004) on a tap cell east of the signature memory,
where the gap blockage under lane 8 spanned the lane buffer's whole width.
The blockage now spans only the edge that two macros share.

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (db79bff)
     - r06
   * - setup WNS at SS, func (ideal clocks)
     - -75.5 ps
     - +60.7 ps
   * - setup WNS at SS, bist (ideal clocks)
     - +57.3 ps
     - +61.2 ps
   * - setup TNS, func
     - -231.0 ps
     - 0
   * - hold WNS at FF, func (ideal clocks)
     - not reported
     - -8.2 ps (scan_in[0] to a scan input)
   * - overflowed tiles (placer estimate)
     - 0.52%
     - 0.38%
   * - utilization at the floorplan
     - 47.6%
     - 47.6%

The repair after detailed placement found one violating endpoint with the
flow constraints and its 20 ps margin. The worst func path is now on the
lane-buffer write data, as before, at +60.7 ps::

   u_realign/buffer_wdata[186]$_DFF_P_/QN  lane[0].u_buffer/u_sram/u_macro/wd_in[186]  60.69

The floorplan check passed all its items, including the new stack gap, and
``signoff run --early`` passed lock, placement, exceptions, constrained and
sdc.

.. image:: r06_placed.png

Clock tree
----------

The tree took 7 min. The mean register leaf arrives at 425.4 ps at SS and
230.6 ps at FF. Every SRAM clock pin leads it by 45.8 to 49.7 ps at SS,
except lane 3, at 29.5 ps. Its chain of four repeaters starts at a tree pin
about 160 um away, and none of the pins within 60 um of its first repeater
gave an earlier start. The plan's window is 40 to 60 ps, so lane 3 is below
it; its paths are judged by the sign-off timing below.

Before repair, hold at FF missed on 2,547 endpoints, down to -89.6 ps, nearly
all on scan-chain hops and scan inputs. After repair at both corners::

   worst slack max 11.4
   worst slack min 4.2

4,047 hold buffers were inserted, and the cell count rose from 60,052 to
64,167.

Global route
------------

Global routing ended with no overflow (M3 at 28.7% and M5 at 22.1% of their
resources were the fullest). Before repair, setup missed by 17.8 ps on the
fan-out of ``u_ingress/cfg_addr[7]`` to the egress slot data, and hold by
15.7 ps on scan hops. After repair and 643 more hold buffers::

   worst slack max -9.8    (scan_in[11] to u_ingress/cfg_data[93]/SI)
   worst slack min -4.1    (a scan hop inside the voter)

The setup misses left are scan inputs, which the flow constraints time at
the functional clock because ``scan_en`` is left free there. Sign-off times
them at the 10 ns shift clock.

Detailed route
--------------

The router's own violation counts, after each of the iterations that ended
before the stop::

   iteration 0   19,661 violations   (about 40 min, pin access included)
   iteration 1    2,162 violations   (about 40 min)
   iteration 2    1,308 violations   (about 18 min)

The process held about 33 GB at 8 threads, so no second detailed route can
run beside it on this 48 GB machine.

What it decided
---------------

Reading the electrical check of the sign-off manual against this database
showed that no stage of the flow puts a buffer at the ports: the placement
stage placed the pins and stitched the chains, but every switching port was
wired straight to the logic or to a scan flop. The electrical check wants a
buffer at each digital port, so this database would have failed it. Run r07
adds port buffers after the chains are stitched.
