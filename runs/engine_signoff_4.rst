Engine: fourth whole sign-off run
=================================

The fourth whole run took 24 minutes and ended in SIGNOFF PASS with 27 checks passed. It ran on the RTL whose assertions wait for the first reset, so gatesim passed from random starts and from all ones on both netlists.

Since the third run the memory clock buffers stand beside their leaves again, and the core's M5 straps are 0.216 um wide in place of 0.12. A trial with M5 straps of the memories' own at 1.8 um removed the core's straps from the memories' halos and raised the drop beside them (1.02% on VDD at ``clkbuf_leaf_121_clk``), so it was dropped. The drop was weighed between trials with the router's own grid analysis, fed with each instance's power from the third run's workload; on the third run's layout it read 0.79% and 0.74%, against sign-off's 0.75% and 0.69%.

=============================  =====================  =====================
Trial (router's analysis)      VDD                    VSS
=============================  =====================  =====================
third run's layout             0.79%                  0.74%
memory buffers at the leaves   0.78%                  0.74%
memory straps, no halo         0.65%                  0.44%
M5 straps of 0.216 um          0.46%                  0.41%
both                           0.65%                  0.65%
=============================  =====================  =====================

The wider straps left 3 gcell edges over the adjusted capacity in global routing, which the router's routability check accepts, and the detailed router finished with no violation::

   PASS  ir           2 of 2 items passed, 1426 s
           drop/VDD: 0.45175 % (at most 0.5), 2.85 mV at u_input.u_chan_0.u_macro (5.26, 18.048)
           drop/VSS: 0.4281 % (at most 0.5), 2.7 mV at u_input.u_chan_0.u_macro (5.26, 17.664)
   SIGNOFF PASS pdec_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

===============================  ===============  ===============
Figure                           Run 3            Run 4
===============================  ===============  ===============
setup slack, func SS             +25.1 ps         +25.7 ps
hold slack, func FF              +16.3 ps         +16.4 ps
hold slack, SS / TT (ps)         +39.7 / +25.8    +32.1 / +25.8
clock latency, SS                354 ps           307 ps
clock skew                       28.2 ps          23.4 ps
skew at port registers           6.6 ps           11.8 ps
clock slew at TT                 26.9 ps          30.2 ps
power                            83.0 mW          82.3 mW
IR drop, VDD / VSS               0.75% / 0.69%    0.45% / 0.43%
placed cells                     84,948           84,226
cell area                        11,697 um2       11,587 um2
utilization                      55.7%            55.4%
DRC markers                      0                0
mutants, all / control           86.7% / 85%      90% / 85%
===============================  ===============  ===============

Run times of the flow at 8 threads, from synthesis to views: synthesis 5 s, floorplan 1 s, global placement 12 s, placement 5 s, clock tree 36 s, global routing 29 s, detailed routing 23 s, fill and final database 6 s, GDS 9 s, views 10 s.
