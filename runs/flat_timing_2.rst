Flat timing: second run, on the layouts of the fourth top run
=============================================================

The second flat run read the top's final netlist and SPEF of its fourth whole sign-off run (commit 0d346ea, with the scan handoff registers, ``scan_in`` on the west edge, the new clock leaves and the new supply mesh) and the engine's of its sixth and seventh runs, and passed in both modes at SS and FF (``make -f checks/checks.mk flat_timing``). The least port slack of any instance is +39.6 ps of setup, on the path from the last engine's ``scan_out`` to the top's port, and +59.6 ps of hold, on the credit return of ``u_engine_0``. Inside the design the worst setup at SS is +19.2 ps at ``u_engine_3/u_pm_sel.s7_metric[45]`` and the worst hold at FF +10.4 ps in the merger. The top's own output ``out_data[16]`` reads +5.8 ps against the flat mean arrival, and is judged by the top's sign-off (``top_signoff_4.rst``).

Worst slack in ps through each port group, setup at SS and hold at FF, mode ``func``:

===========  ================  ================  ================  ================  ================  ================
instance     candidate input   credit return     result output     result credit     reset             scan
===========  ================  ================  ================  ================  ================  ================
u_engine_0   360.3 / 93.8      581.2 / 59.6      50.1 / 141.8      553.0 / 78.5      456.8 / 114.8     252.2 / 60.5
u_engine_1   428.0 / 90.0      469.9 / 93.0      222.1 / 111.7     526.8 / 89.9      500.5 / 100.9     183.6 / 150.2
u_engine_2   437.1 / 91.3      460.4 / 101.7     441.9 / 81.5      510.8 / 100.7     389.3 / 152.1     216.7 / 156.8
u_engine_3   496.8 / 84.1      495.0 / 96.2      155.4 / 120.8     466.1 / 121.3     487.4 / 113.7     183.6 / 157.9
u_engine_4   492.1 / 82.7      286.1 / 121.5     367.8 / 93.5      430.3 / 133.1     500.8 / 103.7     216.7 / 150.2
u_engine_5   438.7 / 95.3      282.8 / 164.7     526.6 / 65.8      571.5 / 71.4      515.8 / 94.2      39.6 / 102.5
===========  ================  ================  ================  ================  ================  ================

=============  =====================  =====================
Instance       worst port slack,      worst port slack,
               ``func``               ``shift``
=============  =====================  =====================
u_engine_0     +50.1 ps               +59.6 ps
u_engine_1     +89.9 ps               +89.9 ps
u_engine_2     +81.5 ps               +81.5 ps
u_engine_3     +84.1 ps               +84.1 ps
u_engine_4     +82.7 ps               +82.7 ps
u_engine_5     +39.6 ps               +65.8 ps
=============  =====================  =====================

Against the first run, the result output of ``u_engine_0`` lost 110 ps of setup (+160.8 to +50.1 ps); the path was not traced yet. The rebudget of the engine constraint set starts from these figures.
