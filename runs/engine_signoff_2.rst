Engine: memory clocks behind clock gates
========================================

The second whole run took 24 minutes and passed 22 checks, DRC and mutants among them, but the final netlist no longer did what the synthesized one did::

   FAIL  equiv        5 of 6 items passed, 304 s
           fail macros: 7 of 1286 macro inputs differ from the synthesised netlist: u_surv_tb.u_surv_2.u_macro/clk,
           u_surv_tb.u_surv_1.u_macro/clk, u_surv_tb.u_surv_0.u_macro/clk, u_input.u_chan_1.u_macro/rclk, ...
   ERROR power        0 of 1 items passed, 972 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL tag 0 word 0:
           got 000000000041c600 last 1, expected 000000048e0dc600 last 0 (test workload, cycle 872)

The clock step hung each memory's clock pin on a buffer fed from the nearest leaf of the tree, and for seven memories that leaf lay behind a clock gate, so they were clocked only when the gate's unit was enabled. The leaves are now taken from the part of the tree that the port reaches through buffers alone, and only those that drive registers, and each memory buffer stands at its memory's clock pin. rtl, gatesim on the final netlist, power and ir failed from the same cause.

In the same round the flow learned to time the shift mode: the clock, routing and final steps load both modes at SS and FF as four scenes, so hold repair covers the shift paths too. The engine's ``scan_en`` and ``test_mode`` ports got a buffer each, so that the top drives one pin and not the scan-enable tree (the top had read a slew of 0.275 ns at ``u_engine_4/scan_en``). The partial-sum memory got a clear strip in front of its pins and round its lower corner, where one gcell edge overflowed, and the layers below M6 keep a fifth of their tracks back in global routing in place of a quarter.

==============================  =================  =================
Figure                          Run 2              Run 3
==============================  =================  =================
macro inputs unlike synthesis   7 of 1286          0
memory clock arrival, SS        259 to 364 ps      297 to 386 ps
global routing overflow         0                  0
setup at SS (router)            +33.2 ps           +16.2 ps
hold at FF (router)             +16.7 ps           +17.0 ps
==============================  =================  =================
