Flat timing: first run with parasitics
======================================

The first flat run read the top's final netlist and SPEF of the third whole sign-off run and the engine's of its sixth, the engine's SPEF once for each of the six instances under its instance path, and timed both modes at SS and FF with the top's constraints and the engine constraint set's derates and case analysis on every instance (``make -f checks/checks.mk flat_timing``, 48 s on four threads). It passed: no port of any instance, and no path inside the design, has negative slack.

Its first attempt failed on every port of the top, with the worst output at -959 ps: the top's constraints count the port budgets from the mean clock arrival at the registers, and the router's timer finds that mean only once it is told that the clock tree stands. The script now says so before it reads the constraints. The flat mean then takes in the engines' 62,000 registers as well as the top's 4,487; with the engine pins at about 720 ps and the engine's own latency of 331 ps at SS, it lies about 50 ps after the top's own mean of 993 ps, so paths from and to the top's ports are reported but not judged; the top's sign-off judges them (``out_data[48]`` reads -9.2 ps here and +89.3 ps there).

Worst slack in ps through each port group, setup at SS and hold at FF, mode ``func``:

===========  ================  ================  ================  ================  ================  ================
instance     candidate input   credit return     result output     result credit     reset             scan            
===========  ================  ================  ================  ================  ================  ================
u_engine_0   378.9 / 101.2     574.8 / 61.0      160.8 / 110.8     512.1 / 103.2     428.9 / 117.9     159.0 / 78.0
u_engine_1   416.6 / 93.5      471.4 / 62.9      291.6 / 75.4      486.8 / 109.9     375.9 / 117.8     144.7 / 124.2
u_engine_2   430.8 / 95.6      324.7 / 84.2      448.6 / 61.0      524.7 / 93.7      162.4 / 117.6     172.8 / 133.2
u_engine_3   488.9 / 84.0      563.7 / 63.3      187.3 / 119.7     350.8 / 173.2     445.9 / 113.2     144.7 / 143.2
u_engine_4   459.1 / 69.9      388.9 / 87.3      360.3 / 85.9      529.5 / 85.8      343.8 / 98.6      172.8 / 124.2
u_engine_5   386.9 / 104.3     250.8 / 125.7     533.6 / 67.7      559.2 / 77.5      82.8 / 142.7      58.1 / 97.3
===========  ================  ================  ================  ================  ================  ================

The scan group's setup is the path from the last engine's ``scan_out`` to the top's port, which keeps the tester's 377 ps in ``func``; ``u_engine_5`` has the least there (+58.1 ps). The least hold is +61.0 ps, on the credit return of ``u_engine_0`` and the result output of ``u_engine_2``. In ``shift`` every setup slack is over 4.4 ns and the hold figures are those of ``func``. Inside the design the worst setup at SS is +19.2 ps at ``u_engine_4/u_pm_sel.s7_metric[45]`` and the worst hold at FF +10.5 ps in the merger.

The placed estimate without parasitics had given +323.8 ps of setup and +33.7 ps of hold at the engine ports. This run is the one that the rebudget of the engine constraint set starts from.
