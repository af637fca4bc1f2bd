Flat timing: third run, on the layouts of the fifth top run
===========================================================

The third flat run read the top's final netlist and SPEF from the flow at commit e671c9a, whose grid puts an M8 strap over every M6 pin of the engines, and the engine's from the same commit, unchanged since the engine's sixth run. It passed in both modes at SS and FF (``make -f checks/checks.mk flat_timing``)::

   CHECK flat_timing PASS func: port slack setup 58.5 ps, hold 39.7 ps, 6 instances at SS and FF, with SPEF; shift: port slack setup 4308.4 ps, hold 39.7 ps, 6 instances at SS and FF, with SPEF

The least setup slack at an engine port is +58.5 ps, on the result output of ``u_engine_0``, and the least hold slack +39.7 ps, on its scan input. Inside the design the worst setup at SS is +19.2 ps at ``u_engine_4/u_pm_sel.s7_metric[45]``, and the worst hold at FF +10.3 ps in the merger. The top's own ports are reported and left to the top's sign-off.

Worst slack in ps through each port group, setup at SS and hold at FF, mode ``func``:

===========  ================  ================  ================  ================  ================  ================
instance     candidate input   credit return     result output     result credit     reset             scan
===========  ================  ================  ================  ================  ================  ================
u_engine_0   401.3 / 69.4      571.1 / 65.2      58.5 / 110.4      601.6 / 59.6      511.0 / 95.0      280.3 / 39.7
u_engine_1   435.4 / 90.4      450.1 / 96.0      211.5 / 105.1     551.6 / 89.1      496.8 / 108.6     190.1 / 136.3
u_engine_2   429.9 / 94.0      504.4 / 83.9      424.1 / 52.7      522.4 / 97.8      481.0 / 116.3     154.0 / 143.7
u_engine_3   468.5 / 77.6      467.2 / 110.8     117.1 / 104.4     413.5 / 143.5     481.0 / 117.6     190.1 / 164.9
u_engine_4   473.4 / 84.4      152.3 / 128.6     375.6 / 96.6      424.7 / 135.6     479.8 / 107.8     154.0 / 136.3
u_engine_5   427.2 / 99.9      183.1 / 140.4     530.9 / 64.1      556.6 / 80.5      461.9 / 119.0     110.2 / 111.3
===========  ================  ================  ================  ================  ================  ================

Worst port slack of each instance, either check, both modes: ``u_engine_0`` +39.7 ps, ``u_engine_1`` +89.1, ``u_engine_2`` +52.7, ``u_engine_3`` +77.6, ``u_engine_4`` +84.4, ``u_engine_5`` +64.1.

Against the second run, the new grid changed the top's routing. The result output of ``u_engine_0`` gained 8 ps of setup (+50.1 to +58.5), the scan output of ``u_engine_5`` gained 71 ps (+39.6 to +110.2), and the hold of ``u_engine_0``'s scan input fell from +60.5 to +39.7 ps. No port group of any instance is negative, so the engine constraint set still serves all six instances. Its rebudget, which the specification asks for once from the first flat run, has not been made yet.
