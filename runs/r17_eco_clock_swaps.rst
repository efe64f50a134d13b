Run r17: clock swaps for hold in the ECO, on run r16's final database
====================================================================

Run r16 ended SIGNOFF OPEN on one scan hop, ``lane[1].u_buffer/u_sram/``
``request_addr[2]`` to ``request_we/SI``, at -11.2 ps of hold at FF (design
review DR18). Its data path is the launching flop's QN and one hold buffer,
both RVT after the ECO, so no threshold-voltage swap on the path was left.
Run r17 is the ECO of commit 273dfc2 on r16's final database and sign-off
parasitics, followed by sign-off's ``parasitics``, ``electrical``, ``slack``,
``corners`` and ``clocks`` checks on the ECO database (``--only``, own
``--out``, 4 threads). Nothing before the ECO was built again.

Cause
-----

Sign-off's FF path report of r16 shows the two ends 70 ps apart::

   0.1818 ^ wire8787/Y (BUFx16f_ASAP7_75t_SL)
   0.2361 ^ clkbuf_leaf_25_clk_regs/Y (BUFx12_ASAP7_75t_L)
   0.2744 v lane[1].u_buffer/u_sram/request_addr[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   0.2909 v hold11117/Y (BUFx2_ASAP7_75t_R)
   ...
   0.2042 ^ clkbuf_5_30__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
   0.3050 ^ clkbuf_leaf_26_clk_regs/Y (BUFx12_ASAP7_75t_L)
   -0.0112   slack (VIOLATED)

``probes/clock_estimate`` read every register's clock arrival at FF on
r16's global-route database with the route stage's estimate and on its
final database with sign-off's FF parasitics::

   9178 registers, extracted minus estimated at FF: mean -21.2 ps, deviation 4.6 ps, from -42.8 to -8.0 ps
   clkbuf_leaf_25_clk_regs                     2 registers   -42.8 ps
   clkbuf_leaf_26_clk_regs                    11 registers    -8.3 ps
   lane[1].u_buffer/u_sram/request_addr[2]$_DFF_P_/CLK: estimate 296.6 ps, extracted 253.8 ps
   lane[1].u_buffer/u_sram/request_we$_DFF_P_/CLK: estimate 294.8 ps, extracted 286.2 ps

The hop's two ends sit at either end of the range. The estimate put them
2 ps apart, so the route stage's hold repair (10 ps margin) gave the hop a
single buffer. Both leaves hang on long nets. ``wire8787``, a repeater that
the clock-tree stage put on ``clknet_5_21``, drives eight leaves over about
100 um, and its wire to ``clkbuf_leaf_25`` took 46 ps in the estimate and
33 ps in the extraction. ``clkbuf_5_30__f_clk_regs`` drives nine leaves
over 180 um of the die's height (M5 and M6 runs from y = 68 to 246 um), and
its wire to ``clkbuf_leaf_26`` took 51 ps in the estimate and 62 ps in the
extraction.

Fix
---

The ECO gained a fourth kind of swap (``flow/eco.tcl``, back-end
description, ECO stage). Where an endpoint stays below the hold margin, the
clock buffers that clock only the launching register are made one flavour
slower and those that clock only the capturing register one flavour faster,
leaf buffers first, while the endpoint gains, worst hold stays at or above
its margin, worst setup stays at or above its margin and no port register
moves further from the mean than the worst so far or the 43 ps target. The
ECO's log on r16's final database::

   eco: clock buffer clkbuf_leaf_25_clk_regs to BUFx12_ASAP7_75t_R for hold at lane[1].u_buffer/u_sram/request_we$_DFF_P_/SI, -3.8 ps
   eco: clock buffer clkbuf_leaf_26_clk_regs to BUFx12_ASAP7_75t_SL for hold at lane[1].u_buffer/u_sram/request_we$_DFF_P_/SI, 1.5 ps
   eco: clock buffer wire8787 to BUFx16f_ASAP7_75t_L for hold at lane[1].u_buffer/u_sram/request_we$_DFF_P_/SI, 2.7 ps
   eco: clock buffer clkbuf_5_30__f_clk_regs to BUFx12_ASAP7_75t_SL for hold at lane[1].u_buffer/u_sram/request_we$_DFF_P_/SI, 6.1 ps
   eco: clock buffer clkbuf_leaf_13_clk_regs to BUFx12_ASAP7_75t_R for hold at u_realign/bypass_data[14]$_DFF_P_/SI, 4.4 ps
   eco: pass 1, 0 swaps for setup, 46 for hold, 5 clock buffers for hold, setup 6.8 ps, hold 3.3 ps
   eco: 52 cells swapped: {L to SL} 3 {L to R} 48 {SL to L} 1

Sign-off on the ECO database::

   PASS  parasitics   3 of 3 items passed, 709 s
   PASS  electrical   19 of 19 items passed, 710 s
   FAIL  slack        63 of 64 items passed, 712 s
           fail pending/*: nothing fails under the pending row bitonto_itc:slack:*: remove the row
   PASS  corners      14 of 14 items passed, 712 s
   PASS  clocks       15 of 15 items passed, 1700 s
   figures: period_ns=0.943 setup_slack_ns=0.009278 hold_slack_ns=0.003264

The slack check failed only because the pending row of the miss was still
in place, and the row was removed (commit 226f63c).

.. list-table::
   :header-rows: 1

   * - figure
     - run r16, ECO database
     - run r17, same final database, new ECO
   * - hold at FF (func, shift)
     - -11.2 ps, the hop
     - +3.3 ps, ``u_ingress/cfg_data[6]`` to ``u_compactor`` macro; the
       hop is not among the five worst
   * - hold at TT / SS
     - +1.7 / +15.6 ps
     - +9.9 / +15.6 ps
   * - setup at SS (func, bist)
     - +9.1 ps
     - +9.3 ps
   * - clk port skew at SS
     - 42.8 ps
     - 43.0 ps (limit 47.15 ps), 0 of 612 port registers over
   * - clock slew
     - 40.5 ps
     - 40.5 ps
   * - ECO swaps
     - 47
     - 52, 6 of them clock buffers

Not run on this database: the other sign-off checks (drc, lvs, routing,
IR and power among them) and the project's own checks. The swaps keep every
wire. The full build of the release commit covers them (run r18).

Left alone: the long leaf parents themselves. A tree whose leaf parents
stay within a lane column would shrink the spread between estimate and
extraction at its source, but it changes the tree, the port registers'
offsets and every later stage, and was not tried.
