Engine constraint set: the rebudget
===================================

The specification (Deliverables) asks for one rebudget of the engine constraint set, made from the first flat run, with each instance's port slacks before and after and each changed budget with its reason. Until this change every engine port had 566 ps outside, 60% of the period, and 0 early in functional mode, and 4,000 ps and 0 in shift.

The flat check now gives two figures for each instance, mode, corner and port group. The path slack is the worst slack of any path through the group, as before. The budget slack is what the budget leaves once the time that the top uses outside the engine is taken off, counted from the mean clock arrival at that instance's registers, the way the constraint set counts it: the latest and earliest arrival at the engine's first cell for inputs, and the delay that the top's capturing register needs after the engine's last cell for outputs. The check fails on either figure below 0 (see the notes on the checks). Its tables here are printed by ``checks/flat_table.py`` from the check's ``FLAT_TABLE`` output, late figure at SS before the slash and early figure at FF after it.

Before
------

The path slacks of the first flat run, which read the layouts of engine sign-off 6 and top sign-off 3, are those of its record: least setup +58.1 ps (scan, ``u_engine_5``) and least hold +61.0 ps. The budget slacks could not be read on those layouts, which are no longer built. They come from flat run 4, which read the layouts of commit e671c9a (engine sign-off 9 and top sign-off 5, built again from commit 8da2864 with the same GDS hash) with the extended check and the constraint set before the change.

Flat run 4, path slack, func, setup at SS / hold at FF (ps):

==========  ===============  =============  =============  =============  =============  =============  =============
instance    candidate input  credit return  result output  result credit  reset          scan input     scan output
==========  ===============  =============  =============  =============  =============  =============  =============
u_engine_0  401.3 / 69.4     571.1 / 65.2   58.5 / 110.4   601.6 / 59.6   511.0 / 95.0   506.7 / 39.7   280.3 / 164.9
u_engine_1  435.4 / 90.4     450.1 / 96.0   211.5 / 105.1  551.6 / 89.1   496.8 / 108.6  190.1 / 168.7  284.0 / 136.3
u_engine_2  429.9 / 94.0     504.4 / 83.9   424.1 / 52.7   522.4 / 97.8   481.0 / 116.3  154.0 / 182.0  274.4 / 143.7
u_engine_3  468.5 / 77.6     467.2 / 110.8  117.1 / 104.4  413.5 / 143.5  481.0 / 117.6  280.3 / 164.9  190.1 / 168.7
u_engine_4  473.4 / 84.4     152.3 / 128.6  375.6 / 96.6   424.7 / 135.6  479.8 / 107.8  284.0 / 136.3  154.0 / 182.0
u_engine_5  427.2 / 99.9     183.1 / 140.4  530.9 / 64.1   556.6 / 80.5   461.9 / 119.0  274.4 / 143.7  110.2 / 111.3
==========  ===============  =============  =============  =============  =============  =============  =============

Flat run 4, budget slack, func, late at SS / early at FF (ps):

==========  ===============  =============  =============  =============  ============  =============  =============
instance    candidate input  credit return  result output  result credit  reset         scan input     scan output
==========  ===============  =============  =============  =============  ============  =============  =============
u_engine_0  271.5 / -0.5     441.3 / 46.7   -62.6 / 86.0   422.3 / -7.4   347.7 / 20.7  336.9 / -21.1  188.0 / 110.7
u_engine_1  280.0 / 23.3     318.6 / 79.4   87.6 / 74.3    373.7 / 21.6   333.4 / 35.0  82.8 / 108.3   187.4 / 87.9
u_engine_2  265.6 / 30.3     375.2 / 66.4   329.3 / 25.4   348.0 / 30.4   316.3 / 43.0  44.0 / 117.2   208.9 / 98.9
u_engine_3  327.9 / 17.6     328.3 / 92.1   11.6 / 84.0    240.9 / 74.9   317.6 / 43.5  146.7 / 98.9   121.0 / 119.9
u_engine_4  325.3 / 21.1     45.8 / 111.0   258.1 / 67.0   254.5 / 69.7   314.8 / 37.8  131.4 / 65.2   105.2 / 142.4
u_engine_5  286.0 / 34.0     66.4 / 121.7   412.2 / 38.8   379.3 / 12.1   293.1 / 43.6  147.9 / 75.1   49.6 / 75.1
==========  ===============  =============  =============  =============  ============  =============  =============

Flat run 4, budget slack, shift, late at SS / early at FF (ps):

==========  ===============  ==============  =============  =============  ==============  ==============  ==============
instance    candidate input  credit return   result output  result credit  reset           scan input      scan output
==========  ===============  ==============  =============  =============  ==============  ==============  ==============
u_engine_0  3705.5 / -0.5    3875.3 / 46.7   3371.4 / 86.0  3856.3 / -7.4  -494.9 / 141.2  3770.9 / -21.1  3622.0 / 110.7
u_engine_1  3714.0 / 23.3    3752.6 / 79.4   3521.6 / 74.3  3807.7 / 21.6  -677.6 / 232.3  3516.8 / 108.3  3621.4 / 87.9
u_engine_2  3699.6 / 30.3    3809.2 / 66.4   3763.3 / 25.4  3782.0 / 30.4  -864.3 / 326.9  3478.0 / 117.2  3642.9 / 98.9
u_engine_3  3761.9 / 17.6    3762.3 / 92.1   3445.6 / 84.0  3674.9 / 74.9  -517.4 / 156.2  3580.7 / 98.9   3555.0 / 119.9
u_engine_4  3759.3 / 21.1    3479.8 / 111.0  3692.1 / 67.0  3688.5 / 69.7  -720.5 / 243.9  3565.4 / 65.2   3539.2 / 142.4
u_engine_5  3720.0 / 34.0    3500.4 / 121.7  3846.2 / 38.8  3813.3 / 12.1  -889.7 / 336.5  3581.9 / 75.1   -139.4 / 75.1
==========  ===============  ==============  =============  =============  ==============  ==============  ==============

The engine's own side, from ``make port-groups`` on the engine of commit 8da2864 with the old set: the worst setup slack at SS through each group was +78.4 ps (candidate input), +133.1 (credit return), +98.0 (result output), +114.4 (result credit), +118.5 (reset), +69.5 (scan input) and +59.0 (scan output), and the worst hold slack at FF +23.2 to +53.1 ps.

Five budget slacks were negative in functional mode. The result output of ``u_engine_0`` needed 628.6 ps outside, because its spine slice register stands about 400 um east of the engine, toward the merger, behind seven repeaters. The spine's registers are clocked about 50 ps before the engines' mean, so their data reached ``u_engine_0``'s scan, candidate and result-credit inputs up to 21.1 ps before the mean at FF, against an early budget of 0. In shift mode every reset input was negative by 495 to 890 ps: the tester's 4,000 ps at the top's ``rst_n`` reaches the engines through the test-mode reset bypass, which the engine's 4,000 ps did not allow for, and the last engine's ``scan_out`` carries the tester's 4,000 ps to the top's port. Every path slack was positive, so the design worked, but one constraint set did not describe all six placements.

Change
------

Each group has its own pair of budgets. A late budget lies about midway between the most time that the top uses outside the farthest instance at SS and the most that the engine's port registers accept (the budget plus the engine's own slack), so that each side keeps about half of the margin. An early budget lies 20 to 40 ps below the earliest arrival seen at FF, and the engine covers it with hold buffers at its inputs. Shift budgets take the tester's 4,000 ps and the top's own way to the engine.

================  ====  ===============  ===============  =========================================================
Port group        Dir   Before           After            Reason, from flat runs 4 to 6 and the engine's own slack
================  ====  ===============  ===============  =========================================================
candidate input   in    566 / 0 ps       470 / -30 ps     top uses 300 to 370 ps (``u_engine_2``, ``u_engine_5``);
                                                          engine accepts 575 to 645; earliest at FF -0.5 ps
credit return     out   566 / 0          610 / 0          top needs 320 to 520 ps (``u_engine_4``); engine leaves
                                                          up to 700
result output     out   566 / 0          645 / 0          top needs 543 to 629 ps (``u_engine_0``); engine leaves
                                                          up to 664 before the change
result credit     in    566 / 0          500 / -40        top uses 325 to 385 ps; engine accepts about 680;
                                                          earliest at FF -7.4 ps
reset             in    566 / 0          560 / -10        top uses 273 to 485 ps (``u_engine_2`` in flat run 6);
                                                          engine accepts about 630
scan input        in    566 / 0          500 / -60        hops use 460 to 522 ps; engine accepts about 635;
                                                          earliest at FF -21.1 ps
scan output       out   566 / 0          640 / 0          the tester's 377 ps and the way from ``u_engine_5`` to the
                                                          top's ``scan_out``, 516 to 621 ps; engine leaves about 625
reset, shift      in    4,000 / 0        5,500 / -10      tester's 4,000 ps and the reset bypass, up to 4,890 ps
scan, shift       both  4,000 / 0        4,500 / as func  tester's 4,000 ps and the way to ``scan_out``, up to 4,139
other, shift      both  4,000 / 0        4,000 / as func  unchanged
================  ====  ===============  ===============  =========================================================

The set was first written from flat run 4 alone, with 480 ps for the reset and 570 ps for the scan output. The same change also rebuilt the top with slew margins and a new scan order, and the top's placement of its spine registers moved with it. On those layouts flat run 5 found the scan output of ``u_engine_5`` at -51.1 ps (621.1 ps used), so that budget became 640 ps, and flat run 6 found the reset of ``u_engine_2`` at -4.7 ps (484.7 ps used), so that one became 560 ps. Both changes are part of this one rebudget, and none was made after sign-off. The engine rebuilt on each from synthesis, since the synthesis constraints changed, and the top on the engine's new views.

The sign-off configuration's port entries follow the set: the first entry of each mode is the loosest pair, and one entry for each group of port names (``cin_*``, ``res_*``, ``rst_n``, ``scan_*``) holds it to its own pair.

After
-----

Flat run 7 read the final layouts of commit 1412a3d, the same that engine sign-off 10 and top sign-off 6 judged (``make -f checks/checks.mk flat_timing``, 64 s). It passed in both modes at SS and FF: the least budget slack is +16.9 ps late (scan output of ``u_engine_5``) and +30.5 ps early, the least path slack +98.0 ps setup and +62.1 ps hold.

Flat run 7, path slack, func, setup at SS / hold at FF (ps):

==========  ===============  =============  =============  =============  =============  =============  =============
instance    candidate input  credit return  result output  result credit  reset          scan input     scan output
==========  ===============  =============  =============  =============  =============  =============  =============
u_engine_0  285.0 / 119.6    569.7 / 66.4   102.9 / 101.5  378.0 / 149.1  418.2 / 128.8  317.7 / 158.8  203.1 / 161.9
u_engine_1  372.6 / 121.9    446.6 / 65.7   346.6 / 78.2   343.9 / 161.7  450.2 / 117.3  110.2 / 208.3  231.9 / 157.5
u_engine_2  370.8 / 124.2    348.4 / 165.0  501.5 / 65.0   376.4 / 142.9  336.5 / 159.3  104.2 / 209.5  237.4 / 170.8
u_engine_3  391.3 / 113.3    531.7 / 72.4   225.9 / 113.5  342.3 / 171.3  442.6 / 125.8  203.1 / 161.9  110.2 / 208.3
u_engine_4  365.8 / 120.9    300.5 / 117.2  420.2 / 62.1   267.5 / 191.6  345.1 / 148.8  231.9 / 157.5  104.2 / 209.5
u_engine_5  275.4 / 116.6    311.3 / 158.7  508.3 / 82.0   376.7 / 146.5  386.8 / 145.2  237.4 / 170.8  98.0 / 91.0
==========  ===============  =============  =============  =============  =============  =============  =============

Flat run 7, budget slack, func, late at SS / early at FF (ps):

==========  ===============  =============  =============  =============  ============  =============  =============
instance    candidate input  credit return  result output  result credit  reset         scan input     scan output
==========  ===============  =============  =============  =============  ============  =============  =============
u_engine_0  130.8 / 45.7     495.3 / 43.1   54.5 / 81.1    256.5 / 67.2   307.0 / 42.6  190.1 / 91.9   175.2 / 149.8
u_engine_1  204.0 / 48.1     368.1 / 44.5   331.6 / 60.7   240.3 / 80.4   340.9 / 30.5  24.0 / 152.7   177.7 / 144.4
u_engine_2  210.5 / 53.9     265.4 / 138.7  438.3 / 42.0   271.5 / 63.0   234.0 / 71.9  17.5 / 156.6   187.3 / 156.9
u_engine_3  220.3 / 41.2     480.6 / 50.3   180.1 / 95.2   239.3 / 88.6   334.5 / 36.7  121.3 / 103.9  72.8 / 185.6
u_engine_4  214.0 / 53.6     247.4 / 95.5   370.7 / 44.7   162.7 / 112.8  246.9 / 66.1  150.8 / 100.3  81.1 / 197.8
u_engine_5  114.1 / 45.6     236.5 / 136.7  428.3 / 61.3   273.2 / 63.9   281.0 / 57.3  140.1 / 111.0  16.9 / 71.5
==========  ===============  =============  =============  =============  ============  =============  =============

Flat run 7, budget slack, shift, late at SS / early at FF (ps):

==========  ===============  ==============  =============  ==============  =============  ==============  ==============
instance    candidate input  credit return   result output  result credit   reset          scan input      scan output
==========  ===============  ==============  =============  ==============  =============  ==============  ==============
u_engine_0  3660.8 / 45.7    3885.3 / 43.1   3409.5 / 81.1  3756.5 / 67.2   937.0 / 175.4  4190.1 / 91.9   4035.1 / 149.8
u_engine_1  3734.0 / 48.1    3758.1 / 44.5   3686.6 / 60.7  3740.3 / 80.4   814.9 / 240.0  4024.0 / 152.7  4037.7 / 144.4
u_engine_2  3740.5 / 53.9    3655.4 / 138.7  3793.3 / 42.0  3771.5 / 63.0   648.6 / 318.8  4017.5 / 156.6  4047.3 / 156.9
u_engine_3  3750.3 / 41.2    3870.6 / 50.3   3535.1 / 95.2  3739.3 / 88.6   932.3 / 182.0  4121.3 / 103.9  3932.8 / 185.6
u_engine_4  3744.0 / 53.6    3637.4 / 95.5   3725.7 / 44.7  3662.7 / 112.8  788.0 / 244.9  4150.8 / 100.3  3941.1 / 197.8
u_engine_5  3644.1 / 45.6    3626.5 / 136.7  3783.3 / 61.3  3773.2 / 63.9   636.2 / 326.6  4140.1 / 111.0  253.9 / 71.5
==========  ===============  ==============  =============  ==============  =============  ==============  ==============

The engine's own side after the change (``make port-groups``, engine of commit 1412a3d): worst setup slack at SS +85.5 ps (candidate input), +93.4 (credit return), +43.1 (result output), +37.4 (result credit), +48.8 (reset), +12.0 (scan input) and +38.5 (scan output); worst hold slack at FF +28.0 to +50.2 ps. In engine sign-off 10 the least setup slack, +17.0 ps at SS, is on a scan input, and the least hold slack is +16.2 ps at FF, inside the engine.

The thinnest groups are the scan hops, with +12.0 ps inside the engine and +16.9 to +17.5 ps outside. They matter only to the capture cycle at speed, since shift runs at 100 MHz. The outside use also moves with every rebuild of the top, by up to 110 ps for the reset between flat runs 4 and 6, because the top's flow times the engines through their timing views and does not see the budgets. The flat check guards this at every build.
