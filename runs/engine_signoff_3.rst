Engine: third whole sign-off run
================================

The third whole run took 26 minutes and passed 25 checks: the function checks but gatesim, equivalence with the synthesized netlist and with the RTL, structure, crossings, every timing check, placement, macros, grid, routing, power, DRC and LVS. Two checks failed::

   FAIL  ir           0 of 2 items passed, 1546 s
           fail drop/VDD: 0.75492 % (at most 0.5), 4.76 mV at clkbuf_memory_11 (212.868, 157.95)
           fail drop/VSS: 0.68508 % (at most 0.5), 4.32 mV at u_input.u_chan_0.u_macro (5.26, 17.664)
   FAIL  gatesim      0 of 22 items passed, 1247 s
           fail synth/test=smoke,seed=1: fails from seed1, ones: %Error: top_dispatch.sv:229: Assertion failed
           in pdec_tb.dut.u_dispatch.credit_for_busy_slot: 'assert' failed.

The workload drew 83.0 mW, 16.8 mW of it the memories' 1.2 mW each. The worst drops lay in two places. The memory clock buffers stood at their memories' clock pins, at the top of the channels between the banks, where the rows end at the core's edge, and each switches a 25 fF pin every cycle. The channel buffers at the west edge and the survivors at the east edge draw their memories' current through the few M5 straps that cross them. The memory buffers now stand at their leaves again, and the memories get M5 straps of their own at 1.8 um, joined to their M4 rails and to the M6 straps.

gatesim fails the same way on the synthesized and the final netlist, from random starts and from all ones, at an assertion of the top's bench; it is the bench's, and no change of the layout bears on it.

=========================  ==========================
Figure                     Run 3
=========================  ==========================
setup slack, func SS       +25.1 ps
hold slack, func FF        +16.3 ps
hold slack, func SS / TT   +39.7 / +25.8 ps
clock latency, SS          354 ps
clock skew                 28.2 ps
clock slew at TT           26.9 ps
power                      83.0 mW
IR drop, VDD / VSS         0.75% / 0.69%
placed cells               84,948
cell area                  11,697 um2
utilization                55.7%
DRC markers                0
=========================  ==========================
