Run r09: ECO on the routed database of run r08, stopped in detailed routing
===========================================================================

``make eco`` with the ECO script of commit 3766c01, on 8 threads, on the
final database of run r08 and the SS and FF parasitics and hold reports of
its sign-off run. The repairs worked in the ECO session; its detailed
route re-ran the whole design and had not ended when it was stopped for
lack of session time, so there is no ECO database and no sign-off of one.

Repairs, as the session saw them with sign-off's parasitics::

   before:   setup WNS -4.9 ps, TNS -30.8 ps;  hold WNS -5.5 ps, TNS -7.8 ps
   moved:    lane[0].u_buffer/u_sram/check_pending from trunk net net9359
             to leaf net clknet_leaf_32_clk_regs
   slew:     21 nets over the limit, 28 buffers
   setup:    46 endpoints, 6 cells resized; no violator left at the 5 ps margin
   hold:     29 endpoints, 30 hold buffers; worst hold +5.2 ps at the 5 ps margin
   report:   2 BUFx2 before u_voter/read_data[766] and [246] SI, the two
             endpoints of sign-off's FF hold misses
   total:    66 cells new, resized or moved; 135 nets whose wires were removed

Detailed route: the router took its guides for every net, not only the 135
that lost their wires, and its first iteration ran over the whole die::

   iteration 0: 36 min 30 s, 34.3 GB at most, 1,550 violations
                (240 M5 shorts, 173 M3 shorts, 95 M2 shorts, the rest spacing)

In run r08 the second iteration took 48 min, so the ECO would have needed
about another hour, and a sign-off run 50 min more. The run was stopped
there.

What follows
------------

- The ECO's routing costs about as much as the main detailed route,
  because the incremental global route hands every net to the detailed
  router. The next ECO either runs to the end (about 2 h on 8 threads,
  alone in memory) or limits detailed routing to the changed nets.
- The 1,550 violations of the first iteration lie mostly on M5 and M3,
  the layers of the new wires and of the pins they reach; whether they
  clear as in run r08 (20,053 to 0 in seven iterations) was not seen.
