Runs
====

Each row is a run that decided something, in order, with its record. Slacks are the worst at SS for setup and at FF for hold unless the row says otherwise. Placement rows use ideal clocks. ``runs/signoff.csv`` holds the figures of the last recorded whole sign-off run.

========================  ===========  ==========  =====  ===========  ========  =====  ==============  ===============================
Run                       Stage        WNS         TNS    Hold         Overflow  DRC    Area            Record
========================  ===========  ==========  =====  ===========  ========  =====  ==============  ===============================
engine trial              placement    +40.6 ps    0      not judged   -         -      10,945 um2      trial_placement.rst
top trial                 placement    +106.4 ps   0      not judged   -         -      2,665 um2       trial_placement.rst
engine first route        route        +0.1 ps     0      -3.9 ps      28        -      -               engine_first_route.rst
engine first route, fix   route        +7.4 ps     0      +17.2 ps     0         -      -               engine_first_route.rst
engine partial sign-off   sign-off     +14.0 ps    0      +10.4 ps     0         -      -               engine_partial_signoff.rst
engine sign-off 1         sign-off     +24.4 ps    0      +16.5 ps     0         1      -               engine_signoff_1.rst
engine sign-off 2         sign-off     +44.6 ps    0      +16.3 ps     0         0      -               engine_signoff_2.rst
engine sign-off 3         sign-off     +25.1 ps    0      +16.3 ps     0         0      11,697 um2      engine_signoff_3.rst
engine sign-off 4         sign-off     +25.7 ps    0      +16.4 ps     3         0      11,587 um2      engine_signoff_4.rst
top clock tree            clock tree   +0.2 ps     0      not judged   -         -      -               top_clock_tree.rst
top first global route    route        -           -      -            13,753    -      -               top_congestion.rst
top global route, fix     route        -           -      -            0         0      -               top_congestion.rst
top partial sign-off 3    sign-off     +12.5 ps    0      +7.7 ps      0         -      -               top_partial_signoff.rst
top sign-off 1            sign-off     +12.5 ps    0      +7.7 ps      0         0      3,330 um2       top_signoff_1.rst
engine sign-off 4         sign-off     +25.7 ps    0      +16.4 ps     3         0      11,587 um2      engine_signoff_4.rst
top partial sign-off 4    sign-off     +7.2 ps     0      +8.7 ps      0         -      -               top_clock_tree.rst
top partial sign-off 5    sign-off     +18.8 ps    0      +9.5 ps      0         -      -               top_clock_tree.rst
top scan order trial      route        -107.3 ps   -      +10.6 ps     0         0      -               top_scan_order.rst
top sign-off 2            sign-off     +18.8 ps    0      +9.5 ps      0         9,184  3,263 um2       top_signoff_2.rst
engine sign-off 5         sign-off     -           -      -            2         -      -               engine_signoff_5.rst
engine sign-off 6         sign-off     +30.8 ps    0      +15.9 ps     2         0      11,675 um2      engine_signoff_6.rst
top sign-off 3            sign-off     +55.1 ps    0      +9.7 ps      0         0      3,230 um2       top_signoff_3.rst
flat timing 1             sign-off     +19.2 ps    0      +10.5 ps     -         -      -               flat_timing_1.rst
engine sign-off 7         sign-off     +30.8 ps    0      +15.9 ps     2         0      11,675 um2      engine_signoff_7.rst
top clock slew trials     sign-off     +29.3 ps    0      +9.7 ps      -         -      -               top_clock_slew.rst
top IR trials             sign-off     -           -      -            -         -      -               top_ir_mesh.rst
top scan handoff          sign-off     +29.3 ps    0      +9.7 ps      0         -      -               top_scan_handoff.rst
top sign-off 4            sign-off     +13.1 ps    0      +9.5 ps      0         0      3,222 um2       top_signoff_4.rst
flat timing 2             sign-off     +19.2 ps    0      +10.4 ps     -         -      -               flat_timing_2.rst
engine sign-off 8         sign-off     +30.8 ps    0      +15.9 ps     2         0      11,675 um2      engine_signoff_8.rst
top IR, M8 over the pins  sign-off     -           -      -            -         -      -               top_ir_mesh.rst
engine sign-off 9         sign-off     +30.8 ps    0      +15.9 ps     2         0      11,675 um2      engine_signoff_8.rst
top sign-off 5            sign-off     +32.8 ps    0      +9.6 ps      0         0      3,165 um2       top_signoff_5.rst
flat timing 3             sign-off     +19.2 ps    0      +10.3 ps     -         -      -               flat_timing_3.rst
flat timing 4             sign-off     +19.2 ps    0      +10.3 ps     -         -      -               engine_rebudget.rst
flat timing 5             sign-off     +14.3 ps    0      +10.1 ps     -         -      -               engine_rebudget.rst
flat timing 6             sign-off     +24.2 ps    0      +10.1 ps     -         -      -               engine_rebudget.rst
engine sign-off 10        sign-off     +17.0 ps    0      +16.2 ps     0         0      11,657 um2      engine_signoff_10.rst
top sign-off 6            sign-off     +46.9 ps    0      +9.2 ps      0         0      3,198 um2       top_signoff_6.rst
flat timing 7             sign-off     +10.9 ps    0      +10.1 ps     -         -      -               engine_rebudget.rst
release 1.0, engine       sign-off     +17.0 ps    0      +16.2 ps     0         0      11,657 um2      release_1_0.rst
release 1.0, top          sign-off     +46.9 ps    0      +9.2 ps      0         0      3,198 um2       release_1_0.rst
engine sign-off 11        sign-off     +17.0 ps    0      +16.2 ps     0         0      11,661 um2      release_1_1.rst
engine sign-off 12        sign-off     +15.2 ps    0      +16.2 ps     0         0      11,658 um2      release_1_1.rst
flat timing 8             sign-off     +94.8 ps    0      +64.9 ps     -         -      -               release_1_1.rst
release 1.1, engine       sign-off     +15.2 ps    0      +16.2 ps     0         0      11,658 um2      release_1_1.rst
release 1.1, top          sign-off     +46.9 ps    0      +9.2 ps      0         0      3,198 um2       release_1_1.rst
top timing t1             sign-off     +49.5 ps    0      +9.6 ps      -         -      -               release_1_2.rst
top timing t13            sign-off     +47.8 ps    0      +22.6 ps     -         -      -               release_1_2.rst
engine timing t12         sign-off     +37.9 ps    0      +17.0 ps     -         -      -               release_1_2.rst
release 1.2, run 1, eng.  sign-off     +37.9 ps    0      +17.0 ps     0         0      12,296 um2      release_1_2.rst
release 1.2, run 2, eng.  sign-off     +37.9 ps    0      +17.0 ps     0         0      12,296 um2      release_1_2.rst
flat timing 9             sign-off     +92.2 ps    0      +73.5 ps     -         -      -               release_1_2.rst
release 1.2, run 2, top   sign-off     +47.8 ps    0      +22.6 ps     0         0      3,890 um2       release_1_2.rst
top timing t14            sign-off     +51.8 ps    0      +20.8 ps     -         -      -               release_1_2.rst
flat timing 10            sign-off     +40.0 ps    0      +64.2 ps     -         -      -               release_1_2.rst
top timing t15            sign-off     +50.6 ps    0      +23.3 ps     -         -      -               release_1_2.rst
flat timing 11            sign-off     +122.0 ps   0      +61.0 ps     -         -      -               release_1_2.rst
release 1.2, run 3, eng.  sign-off     +37.9 ps    0      +17.0 ps     0         0      12,296 um2      release_1_2.rst
flat timing 12            sign-off     +122.0 ps   0      +61.0 ps     -         -      -               release_1_2.rst
release 1.2, run 3, top   sign-off     +50.6 ps    0      +23.3 ps     0         0      3,795 um2       release_1_2.rst
top timing t16            sign-off     +50.6 ps    0      +23.3 ps     -         -      -               release_1_2.rst
flat timing 13            sign-off     +122.0 ps   0      +70.4 ps     -         -      -               release_1_2.rst
release 1.2, engine       sign-off     +37.9 ps    0      +17.0 ps     0         0      12,296 um2      release_1_2.rst
flat timing 14            sign-off     +122.0 ps   0      +70.4 ps     -         -      -               release_1_2.rst
release 1.2, top          sign-off     +50.6 ps    0      +23.3 ps     0         0      3,796 um2       release_1_2.rst
release 1.3, engine       sign-off     +37.9 ps    0      +17.0 ps     0         0      12,296 um2      release_1_3.rst
flat timing 15            sign-off     +122.0 ps   0      +70.4 ps     -         -      -               release_1_3.rst
release 1.3, top          sign-off     +50.6 ps    0      +23.3 ps     0         0      3,796 um2       release_1_3.rst
========================  ===========  ==========  =====  ===========  ========  =====  ==============  ===============================

A dash marks a figure that the run did not give. Areas are the cell area without fill, taps and memories. The sign-off rows come from ``signoff run`` of the level, whole or with ``--only slack,electrical,clocks``, and the route rows from the router's own extraction. Overflow counts the gcell edges over the adjusted capacity, which keeps tracks back for the detailed router; global routing itself stops on an overflow of real tracks, and the routing step stops where the router's routability check finds that the design will not route or the detailed router leaves a violation.
