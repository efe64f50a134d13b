Run r05: placement at the head of this session's work
=====================================================

A clean checkout of commit db79bff ran ``.ci/run`` (25 min 36 s, every CI
step passing) and then the placed timing reports. This commit carries the
egress reset, the scan-port rename and the constraint change of rst_n on top
of run r03. Setup at SS with ideal clocks::

   func: worst slack max -75.5, tns max -231.0
   bist: worst slack max 57.3, tns max 0.0

The misses in func are all on one net, bit 200 of the lane-buffer write data,
from its I2 register to the wd_in pins of several lane buffers::

   u_realign/buffer_wdata[200]/QN  lane[2].u_buffer/u_sram/u_macro/wd_in[200]  -75.48
   u_realign/buffer_wdata[200]/QN  lane[1].u_buffer/u_sram/u_macro/wd_in[200]  -62.91
   u_realign/buffer_wdata[200]/QN  lane[6].u_buffer/u_sram/u_macro/wd_in[200]  -39.72

The next worst path has 57.3 ps. In bist the wrapper multiplexers select the
BIST leg, so this net is not on a timed path there. Global placement
estimated 0.52% of its tiles overflowed, against 0.41% in run r03.

The other 255 bits of the same bus meet timing, so the cause is the placement
or buffering of this one net (fanout of nine macro pins and the bypass
register), not the pipeline depth. The placement stage runs repair_design
(slew, capacitance, fanout) but no timing repair. The fix for the next run is
a timing repair after detailed placement, or buffering of the write-data bus
at the spine entry, judged again at placement. It has not been made or run.

The placed target of 5% of the period (-47 ps) is therefore missed at this
commit in func, while run r03 (commit 45c2d9f) met it at +65.3 ps.
