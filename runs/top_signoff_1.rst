Top: first whole sign-off run
=============================

The first whole run of the top (``signoff run signoff/pdec_top.toml -j 8``) took 59 minutes, the deck on 640 of the die's 3,200 windows finishing last, and passed 22 checks: timing at every mode and corner (setup +12.5 ps, hold +7.7 ps), clocks, electrical, placement, macros, grid, routing, power, DRC and LVS. It failed seven.

The static drop is five times the top's share::

   FAIL  ir           0 of 2 items passed, 1007 s
           fail drop/VDD: 15.705 % (at most 2.5), 98.9 mV at u_engine_5 (677.112, 80.73)
           fail drop/VSS: 16.277 % (at most 2.5), 103 mV at u_engine_3 (181.032, 80.73)

Each engine counts with the 83 mW of its own run, so the top carries 500 mW into its engines from 45 feed points a net. The grid is the plan's: M7 straps of 0.544 um at 10.8 um, M8 and M9 straps of 1.6 um at 43.2 um, fed where each net's straps cross, every 86.4 um. The router's own grid analysis, with the same layer resistances and each engine at 83 mW, reads 11.0% on this layout and shows where the drop lies:

=====================================================  ==========
Change in the router's analysis                        Drop
=====================================================  ==========
none                                                   11.0%
M9 a fifth of its resistance                           9.4%
M8 a fifth of its resistance                           5.7%
M8 and M9 a fifth                                      4.8%
M8 and M9 without resistance                           2.3%
a feed at every crossing, 43.2 um apart                3.2%
both                                                   1.9%
=====================================================  ==========

The mesh is set by the plan and the feed points by the modem's upper grid, so neither was changed here: meeting 2.5% needs both a denser feed and a mesh of much wider straps.

The top's scan chains enter engine 0's ``scan_in`` pins, which the synthesized netlist joins to the ports, so equiv and rtl found eight macro inputs unlike their references. ``[[inserted]]`` takes only ports of the netlist ("u_engine_0/scan_in* matches no port of the final netlist"), so that stays open; with the top's flip-flops at the end of each chain, after engine 5, in place of its head, engine 0's inputs would stay as synthesized.

crossings found the raw reset at the engines' ``rst_n`` pins and at the spine slices' first reset stages in functional mode. Synthesis maps each test-mode bypass of the reset pipeline (``test_mode ? rst_n_in : rst_n_q``) to an OA222 with the consensus term ``rst_n_in + rst_n_q``, so with ``test_mode`` held at 0 the input still reaches the output through that term, although the function no longer depends on it. That stays open.

gatesim failed at the engine bench's assertion ``credits_bounded`` (``eng_result.sv:85``) from random starts, on the synthesized and the final netlist; it is the bench's. mutants failed because a pending row named a check that passed, and levels because the engine's RTL changed after its run.
