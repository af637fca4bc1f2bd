Release 1.2
===========

Release 1.2 is a new layout of both levels from release 1.1's RTL, unchanged, with spare cells in the base layers, so that the next fix can be made in the metal and via layers alone. It is released at commit 1a54012, whose clean clone release run 4 signed off; the commits after it change records and documents only. Release run 3 had signed off commit 1c13d89, whose layout left flat timing's hold path slack 3.9 ps under release 1.1's; the top's boundary hold stage (run t16, Margins) mends that on the same routed layout, and 1c13d89 is not the release. The outlines, pins and pin order, the engine constraint set and the top's constraints are release 1.1's. The one rebudget of the engine constraint set stays the only one.

Spare cells
-----------

The plan's floorplan chapter gives the kit, the reach of 30 um and its derivation, the keep-outs, ties, the registers' clock and scan, names and dont_touch. ``flow/spare_cells.tcl`` places the clusters at the start of the placement stage, before global placement, from the rows, regions and avoided boxes that it finds by query. The floorplan check holds them in CI (the engine's placed and routed layouts, and a routed layout without one cluster, which it refuses) and in ``make checks`` (both levels' final layouts against their placed ones). Counts, from the release run's own checks:

==============================  ==================  ===================
Figure                          Engine              Top
==============================  ==================  ===================
clusters                        42                  89
spare cells, kit and ties       672 and 168         1,424 and 356
cell area                       97.4 um2            206.3 um2
farthest site from a cluster    27.5 um             29.2 um
clusters added, dropped         12, 0               5, 15
==============================  ==================  ===================

.. image:: ../doc/images/engine_placed.png
   :width: 640
   :alt: the placed engine, spare cells highlighted

.. image:: ../doc/images/top_placed.png
   :width: 640
   :alt: the placed top, spare cells highlighted

The spare cells' own power and leakage, from the sign-off's power analysis (power/instances.tsv, the instances named ``spare_*``): 0.056 mW in the engine (0.046 mW of it the spare registers' clock pins, 0.010 mW leakage; release run 2) and 0.117 mW at the top (0.097 mW clock, 0.020 mW leakage; the top's recording run), against 18.2 mW and 3.1 mW of the levels' own cells.

A trial of the metal-only path ran on release run 2's top layout (not kept): an edit list of two lines rewired cluster 00's buffer to drive its first inverter, both still on ties. ``make eco BLOCK=pdec_top`` took 22 s: "0 cells added, 0 removed; placed and routed: overflow 0.0 edges 0 violations 0", "0 wiring faults, 0 router markers". A scratch sign-off configuration with ``[frozen] keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]`` against the final layout passed 6 of 6 items: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2. No fix of the next release was tried, and no spare register was taken into use.

The top's channels between engines carry no rows in release 1.2, so that no cluster and no site stands in them, and their taps and decaps went with them. The die and the core box are release 1.1's, and the sign-off's core area, which it counts from the rows, fell from 315,230 to 268,203 um2 for that reason.

Margins
-------

Release 1.1's two thinnest margins were the top's. Its port-register skew of 46.5 ps at SS was the distance of ``u_ingress.head_llr[7]`` from the mean arrival of all 4,495 top registers: the merger's 2,804 registers on the tap of engine 5 sit behind clock gates and three buffer levels, 392 ps behind their engine pin against 333 ps at the tap of engine 0, and set the mean, so the ingress registers at the west end were early. Its FF hold of +9.2 ps was a scan hop inside the merger between two registers on different clock gates. The flow's hold repair had stopped at its margin of 10 ps, and about 20 other hops stood between 10.1 and 11.0 ps in the flow's view, which sign-off reads about a picosecond lower.

The hold fix went to its cause: register paths are repaired to 20 ps at the top and 25 ps in the engine. Input ports get a margin of their own (flow/hold.tcl), because their hold buffers come out of the input budgets' setup. The port skew was not aimed at by a change of the clock scripts. The new layout's tree put the merger's registers nearer the west end's, and every layout of the attempts below stayed under 42 ps. In release run 4 the register that sets it has moved to the other end of the die: ``port_skew/func/SS/clk`` reads "0.02375 ns (at most 0.04715), u_merger.out_data[54]$_DFF_P_/CLK at 0.9744, mean 0.9982", an output register of the merger at the east end, 23.8 ps ahead of the mean of all top registers (at TT and FF ``out_data[22]``, 19.1 and 16.1 ps). Which registers set the mean in this layout was not measured again, and no step of the flow places the port registers' arrival at it.

The top was judged by the sign-off's timing group after each attempt (``signoff run signoff/pdec_top.toml --only timing``, runs t1 to t16 in build/signoff, not kept). Figures are the worst at SS for setup and port skew and at FF for hold.

=======  =====================================================  ==========  ==========  ===========  =========================================
Run      Change                                                 Setup SS    Hold FF     Port skew    Cause of the miss
=======  =====================================================  ==========  ==========  ===========  =========================================
t1       spare cells, hold margin 10 ps, spare registers        +49.5 ps    +9.6 ps     23.3 ps      hold as in 1.1; 9 spare registers' clock
         dont_touch from the tree on                                                                 pins over the slew limit (152.6 ps at TT),
                                                                                                     because no repair may rewire them
t2       hold margin 20 ps, spare registers dont_touch from     +19.3 ps    +18.8 ps    16.6 ps      scan_in paths took 10 hold buffers; a
         the final stage                                                                             spare register's clock leaf stood 244 um
                                                                                                     away, pushed out of the merger's region
t3       clusters join their region's group; inputs repaired    +23.8 ps    +19.1 ps    11.7 ps      the false path reached the current mode
         to 10 ps, register paths to 20 ps                                                           only, so shift mode padded the inputs
t4       input margin -10 ps                                    +13.0 ps    +16.9 ps    13.8 ps      the same mode fault; reverted
t5       false path set in every mode, input margin 10 ps       +46.6 ps    +2.1 ps     38.3 ps      sign-off reads input hold up to 12 ps
                                                                                                     worse than the flow, bit by bit
t6       input margin 20 ps, routed setup margin 60 ps          +73.7 ps    +8.2 ps     27.6 ps      the same offset
t7       input margin 30 ps                                     +47.6 ps    +21.4 ps    31.6 ps      met at the top; the engine's scan_in path
                                                                                                     came out at +12.8 ps
t8       input ports of both levels wait for routing            +60.9 ps    +8.5 ps     15.9 ps      out_ready: the routed setup margin left
                                                                                                     no room for a whole hold buffer
t9       the top repairs its inputs from the tree on again      +55.3 ps    +19.9 ps    17.8 ps      met
t11      kit of drive 2, redundant clusters dropped, merger     +55.5 ps    +27.8 ps    41.8 ps      met at the top; the engine's lane path
         mouth avoided (design review P1, P5, P6)                                                    came out at +6.2 ps
t12      engine's routed setup margin 25 ps                     +46.5 ps    +27.3 ps    19.6 ps      an ingress input path 0.4 ps under 1.1's
t13      top's input margin 25 ps                               +47.8 ps    +22.6 ps    19.6 ps      met at the top; flat timing 9 found
                                                                                                     engine 3's result path +2.6 ps in budget
t14      a repeater joins its loads' region only as the last    +51.8 ps    +20.8 ps    21.7 ps      met at the top; in flat timing 10 engine
         of a string (flow/pdec_top/groups.tcl)                                                      5's scan output -30.2 ps in budget, its
                                                                                                     port paths padded by hold buffers
t15      the hold repair leaves the scan outputs alone          +50.6 ps    +23.3 ps    23.8 ps      met at the top; flat timing 11 +61.0 ps
                                                                                                     hold, under 1.1's +64.9 ps
t16      boundary hold stage after detailed routing: six hold   +50.6 ps    +23.3 ps    23.8 ps      met: the release's layout; flat timing
         buffers at engine pins (flow/pdec_top/                                                      13 +70.4 ps hold
         boundary_hold.tcl)
=======  =====================================================  ==========  ==========  ===========  =========================================

Run t10 was stopped before it finished. The engine's own runs: t1 +22.4 ps / +16.3 ps, t2 +25.1 / +24.4, t5 +15.2 / +23.6, t7 +12.8 / +24.8, t8 +22.3 / +22.2, t11 +6.2 / +17.5, t12 +37.9 / +17.0 (setup at SS / hold at FF). The spread between layouts that differ only in the engine's timing views is large at the top (setup from +46.5 to +55.5 ps, port skew from 19.6 to 41.8 ps), so the top's margins are the outcome of this layout and not of a rule that would hold them in the next.

Run t16 is t15's layout through detailed routing, unchanged: its floorplan to detailed-routing stages ran again, because the top's setup script gained the stage's settings, and gave the same routed databases byte for byte (sha256 of 6_1_groute.odb and 6_2_droute.odb equal). Between detailed routing and fill, the top's boundary hold stage (Plan, Timing budgets) found in its report (reports/hold_boundary.txt) six endpoints under 70 ps of hold at FF on paths through an engine's pin: engine 5's result bits 59, 47 and 11 at +62.4, +64.8 and +65.3 ps and its result clock gate's enable at +67.1 ps, and engine 2's bits 53 and 49 at +69.5 and +69.9 ps, each with 590 to 628 ps of setup at SS. It put one BUFx2 in front of each, among fixed cells, and routed them: "round 1: 6 buffers placed and routed: overflow 0.0 edges 0 violations 0"; a second round found none under the margin. The stage took under two minutes. The top's sign-off timing on t16 (``--only timing``) gave t15's figures: setup +50.619 ps at SS, hold +23.343 ps at FF, port skew 23.75 ps at SS against t15's 23.80. Recorded again (``--record`` with ``--only size,placement,routing,power,slack``, 1a54012), the top's cell area rose by 0.44 um2 to 3,795.9 um2 and its wire length by 16 um; power and slack stayed.

The engine took two changes of its own. Its register paths are repaired to 25 ps of hold, 5 ps more than the top's as before, and its scan_in paths to release 1.1's 15 ps only once routed, since after a repair on placement estimates they came out 10 ps over their margin at the cost of their setup (t7: +12.8 ps). Its repair on routed wires aims 25 ps over the setup limit, since at 5 ps a lane path came out at +6.2 ps with the drive-2 kit (t11).

The top's gatesim failure
-------------------------

Release run 2's top failed ``gatesim``: started from the random register values of seed 3, the final netlist stopped at 4 ns on engine 2's assertion ``credits_bounded`` in all 11 tests. A scratch build of the sign-off's own simulation command on that netlist, with a probe bound to engine 2's result unit, printed edge by edge: the unit's reset high at edges 0 and 1 (credits 8 after it, its assertions armed), low at edges 2 and 3 with spine slice 2's ``res_credit`` high, so that the credit count rose to 9 at edge 4. The bench held ``rst_n`` low from time 0, so the reset that the unit saw was the start values of its reset stages, before the pin's reset had passed the stages between the pin and the unit; slice 2's own stages held other start values, and the slice was not reset with it.

The design's reset is sound: the pin's reset reaches an engine's units and its spine slice through matched stages (the slice's two local stages match the engine's pin and unit stages), and the interface chapter's minimum of four cycles low clears every stage. The check was wrong in when it began. The RTL's assertions arm on the first cycle of reset that a unit sees, and a stage's random start value can give a unit a short reset of its own while its neighbour is unreset. The bench now switches the design's assertions off at its start and on at the end of its first reset (tb/pdec_tb.sv, 40fb6cc), as the top unit's bench already did; the assertions and the RTL are unchanged. With the change all 12 runs of random start seed 3 passed on release run 2's final top netlist (the same scratch build), and release run 3's ``gatesim`` passed at both levels. What the change gives up: no bench run now checks the design's assertions between its start and the end of its first reset, a window that holds no state the interface chapter defines.

Sign-off runs
-------------

- Release run 1, from a clean clone of 81e098f (``make signoff THREADS=8 SIGNOFF_ARGS=--release``): the flow built both levels from the RTL to GDS in about 6 minutes (the stages' own times: 207 s for the engine, 144 s for the top). The engine gave ``SIGNOFF FAIL pdec_engine (not signed off): 27 passed; failed: record``, since runs/signoff.csv still held release 1.1's figures (cell area 12,296 against 11,658 um2, setup slack 37.9 against 17.0 ps, each outside 2%). The run was then stopped, with the own checks, by a watcher whose pattern matched its own command line; the top was not signed off in it.
- The figures were recorded (``--record`` with ``--only``, the engine's placement and slack in the project's home, the top's size, placement, routing, power, slack and endpoints in the release clone, where the top counts each engine at its own run's power) and committed (44dd2ea).
- Release run 2, the same clone pulled to 44dd2ea, ``make signoff THREADS=8 SIGNOFF_ARGS=--release``, started at 22:03: the layouts were up to date, so the run signed off and checked them. The engine's sign-off and the own checks took 54 minutes side by side.

  - ``SIGNOFF PASS pdec_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
  - ``checks: 9 passed, 0 failed`` (the own checks, ``spare_cells`` among them)
  - ``SIGNOFF FAIL pdec_top (not signed off): 28 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, faults``

  ``lock`` is not applicable in the clone, which has no copy of the locked limits beside it. In the project's home at HEAD, ``signoff run ... --only lock`` passed for both levels (2 of 2 items each).

- The top's gatesim failure was traced to the bench (above) and two layout causes of flat timing were fixed (below, runs t14 and t15). The top's figures were recorded again (``--record`` with ``--only size,placement,routing,power,slack``, on t15's layout, each engine at release run 2's 83.28 mW), since its cell area had fallen 2.4%, and committed with the new pictures (1c13d89).
- Release run 3, a fresh clone of 1c13d89 with an empty build folder, ``make signoff THREADS=8 SIGNOFF_ARGS=--release``, started at 01:55 and took 104 minutes 22 seconds (``real 104m22.045s``). Its layouts are t15's, the same final netlists of both levels.

  - ``SIGNOFF PASS pdec_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
  - ``checks: 9 passed, 0 failed`` (flat timing 12 and ``spare_cells`` among them)
  - ``SIGNOFF PASS pdec_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults``
  - ``PASS  gatesim      24 of 24 items passed`` at both levels

  ``lock`` passed for both levels in the project's home at 1c13d89 (``signoff run ... --only lock``, 2 of 2 items each). ``frozen`` is not applicable: release 1.2 is a new layout of both levels, so no start layout is frozen. ``levels`` passed at the top in the same clone, on the engine's report of the same run.

- The top's boundary hold stage was added (ce0c7ed, run t16), and the top's figures were recorded again on t16's layout and committed with its routed picture (1a54012).
- Release run 4, a fresh clone of 1a54012 with an empty build folder, ``make signoff THREADS=8 SIGNOFF_ARGS=--release``, started at 04:57 and took 116 minutes 47 seconds (``real 116m46.829s``). Its layouts are t16's: the engine's final netlist is release run 3's, and the top's is t15's with the six boundary hold buffers (26,115 placed cells).

  - ``SIGNOFF PASS pdec_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
  - ``checks: 9 passed, 0 failed`` (flat timing 14 and ``spare_cells`` among them)
  - ``SIGNOFF PASS pdec_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults``
  - ``PASS  gatesim      24 of 24 items passed`` at both levels, ``PASS  record`` at both (15 and 16 items)

  ``lock`` passed for both levels in the project's home at 1a54012 (``signoff run ... --only lock``: "0 of 2 locked files are missing or changed"). The engine's timing figures equal release run 3's to the last digit; the top's differ from release run 3's by at most 0.09 ps (port skew 23.75 against 23.80 ps, output setup +147.26 against +147.35 ps).
- CI (``.ci/run``) from a clean clone of 8befc75, with an empty home folder, passed in 1,019 s (``ci: passed in 1019 s``), under the 20 minutes that the release allows.
- CI on 30d774b failed after 270 s: the machine's disk was full, so synthesis of the top could not write its netlist and the mutants check stopped ("No space left on device"). After old build folders outside the project were removed, CI from a clean clone of 30d774b, with an empty home folder, passed in 963 s (``ci: passed in 963 s``). The design and the flow were not changed between the two runs.

Flat timing
-----------

Flat run 9 read the release's layouts in both modes at SS and FF with the one engine constraint set, which did not change. It passed (``CHECK flat_timing PASS``): budget slack +2.6 ps late and +26.5 ps early, path slack +92.2 ps setup and +73.5 ps hold. Three of these four come out thinner than release 1.1's (+16.9, +30.5, +94.8 and +64.9 ps), which the release was not to allow; this is not met.

==========  =================  =================  =================  =================
Instance    Budget slack,      Budget slack,      Path slack,        Path slack,
            flat 8 (ps)        flat 9 (ps)        flat 8 (ps)        flat 9 (ps)
==========  =================  =================  =================  =================
u_engine_0  +42.6              +52.6              +66.6              +100.4
u_engine_1  +24.0              +51.6              +65.9              +87.2
u_engine_2  +17.5              +46.2              +65.2              +96.8
u_engine_3  +36.7              +2.6               +72.6              +73.5
u_engine_4  +38.2              +49.8              +64.9              +105.8
u_engine_5  +16.9              +28.6              +82.3              +77.4
==========  =================  =================  =================  =================

The budget slack of an instance is the least over both modes, corners, port groups and both edges, the path slack the least setup or hold slack of the functional mode. Five instances gained. The miss was one path: from ``u_engine_3``'s result pins to spine slice 3's result register, the top used 642.4 ps of the 645 ps that the engine constraint set leaves outside the engine at SS (func, result_output, late), and the same path was the top's worst setup in its own sign-off (+47.8 ps in run t13). In the top's layout the path ran from the pin through an AND2 at the engine's edge and then over about 500 um to the register, where a string of ten buffers of one load each stood within 2 um of one another beside it (17 to 20 ps apiece, 172 ps). The string was made by the slew and setup repairs along the wire; the region script then drew it whole into the merger's east region, one buffer after another from the register back, because each buffer's only load had joined the region in the pass before, and legalisation piled the buffers at the region's edge. The region script now lets a buffer or an inverter join its loads' region only when none of its loads is a repeater, so that only the last of a string joins (run t14). The first guess, the top's routed setup margin of 60 ps, was not the cause.

Flat run 10, on t14's layout, gave engine 3's result output +215.7 ps of budget at SS, but engine 5's scan output -30.2 ps, its setup path slack +40.0 ps (``CHECK flat_timing FAIL``): the top's scan outputs come straight from engine 5's chain ends, and their ports' paths had three hold buffers each, though they stood about +47 ps over their hold at FF after global routing, against a margin of 25 ps. The hold repair now leaves the scan output ports alone, and the sign-off still judges their hold (+104.6 ps at FF or more in run t15, where the least output hold is another port's). Flat run 11, on t15's layout, passed:

==========  =================  =================  =================  =================
Instance    Budget slack,      Budget slack,      Path slack,        Path slack,
            flat 9 (ps)        flat 11 (ps)       flat 9 (ps)        flat 11 (ps)
==========  =================  =================  =================  =================
u_engine_0  +52.6              +57.0              +100.4             +75.2
u_engine_1  +51.6              +60.2              +87.2              +80.9
u_engine_2  +46.2              +49.0              +96.8              +68.2
u_engine_3  +2.6               +47.3              +73.5              +72.8
u_engine_4  +49.8              +54.3              +105.8             +84.9
u_engine_5  +28.6              +48.3              +77.4              +61.0
==========  =================  =================  =================  =================

Flat run 11's four figures: budget slack +61.5 ps late and +47.3 ps early, path slack +122.0 ps setup and +61.0 ps hold. Three are wider than release 1.1's; the hold path slack is 3.9 ps thinner than release 1.1's +64.9 ps, which the release was not to allow, and this is not met. Its path is engine 5's result word into spine slice 5's data registers at FF: the engine's clock pin is about 240 ps ahead of the slice's registers, and the path meets hold through four hold buffers (about 58 ps at FF), without which it would meet it by about 4 ps. The flow repairs hold to 20 and 25 ps, so a figure near 65 ps is what a layout happens to give, not what the flow aims at; the faster result paths of the new region rule took 20 to 30 ps of it from engines 2 and 5. The reading recorded with release run 3, that lifting it would cost the result paths' setup budget at SS, was wrong: at the top those paths have about 590 ps of setup at SS, and engine 5's result output 431 ps of late budget in flat timing.

Flat run 12, among release run 3's own checks on that run's layouts, which are t15's (the same final netlists), gave the same figures: ``CHECK flat_timing PASS func: port path slack setup 122.0 ps, hold 61.0 ps, budget slack late 61.5 ps, early 47.3 ps, 6 instances at SS and FF, with SPEF``; shift mode +4,201.6 ps setup, +61.0 ps hold, +298.5 ps and +47.3 ps of budget.

Flat run 13 read t16's layout in the project's home, and flat run 14, among release run 4's own checks, the release's, which is t16's (the same final netlists). Both gave ``CHECK flat_timing PASS func: port path slack setup 122.0 ps, hold 70.4 ps, budget slack late 61.5 ps, early 47.3 ps, 6 instances at SS and FF, with SPEF``; shift mode +4,201.6 ps setup, +70.4 ps hold, +298.5 ps and +47.3 ps of budget. All four figures are wider than release 1.1's. The least hold path is now engine 5's scan output at FF (+70.4 ps), which the stage leaves alone, since in the top's own timing those port paths hold by +104.6 ps or more at FF.

==========  =================  =================  =================  =================
Instance    Budget slack,      Budget slack,      Path slack,        Path slack,
            flat 11 (ps)       flat 14 (ps)       flat 11 (ps)       flat 14 (ps)
==========  =================  =================  =================  =================
u_engine_0  +57.0              +57.0              +75.2              +75.2
u_engine_1  +60.2              +60.2              +80.9              +80.9
u_engine_2  +49.0              +49.0              +68.2              +72.1
u_engine_3  +47.3              +47.3              +72.8              +72.8
u_engine_4  +54.3              +54.3              +84.9              +84.9
u_engine_5  +48.3              +49.7              +61.0              +70.4
==========  =================  =================  =================  =================

Hand-off
--------

In the release clone after release run 4: ``make handoff THREADS=8`` (3 minutes) wrote 34 files into build/handoff (``handoff: 34 files in build/handoff, see build/handoff/MANIFEST.txt``), with flat timing 14's reports, and ``make handoff-compare`` (2 minutes) read the hand-off alone in a fresh timing session of each level, mode and corner, each view written in a session of its own corner: ``handoff_compare: PASS, 24 slacks within 1.0 ps or listed``, every slack equal to the sign-off's to 0.001 ps (top +50.619 ps setup at SS, +23.343 ps hold at FF; engine +37.890 ps and +16.996 ps).

What a fix finds, after the release
-----------------------------------

The review's findings P2 and P3 (design review, Spare cells) had no test at the release. The own check ``spare_fixes`` (checks/spare_fixes.tcl, commit 58d18f3) was added after it and run at 58d18f3 in the project's home (``make -f checks/checks.mk spare_fixes bad-spare_fixes CHECK_THREADS=4``, 10 s) on the final layouts of both levels, whose databases and SPEF are byte for byte those of release run 4 (sha256 of 6_final.odb of both levels and of the top's 6_final.spef equal to the release clone's). No layout, constraint or flow stage changed.

- Second-nearest cluster, held to twice the reach: ``pdec_engine second cluster: 1766717 sites on 42 clusters, the farthest from its second-nearest cluster 50.0 um at (186.1, 86.0) um ... limit 60.0 um``; ``pdec_top second cluster: 5074913 sites on 89 clusters, the farthest ... 51.3 um at (737.2, 338.4) um``. The review's reading of the first layouts had 50 and 51 um.
- Spine slice registers of the top: ``858 slice registers, each with a spare register within 30.0 um, the worst best clock difference 38.3 ps ... limit 40.0 ps; within 60.0 um at most 23.4 ps`` at SS, and 34.0 ps and 16.3 ps at FF.
- The plan's rule for P3, a spare register on the slice's own tap, did not hold up: the nearest spare register on the own tap stands up to 409.2, 297.3, 407.9, 479.7, 255.7 and 310.9 um from a register of slices 0 to 5, and 104, 121, 78, 91, 100 and 70 of each slice's 143 registers have another tap's spare register nearest (the check's report, SS). A slice's registers stand along the spine, some of them far from their engine, so the rule would send a fix across the die. The plan now chooses the spare register by clock arrival within reach, and the review's row says so.
- Bad inputs, each refused (``BAD spare_fixes: refused the bad input``): the engine without the six clusters within 50 um of its middle one (74.9 um to a second cluster); the top without ``spare_15``, beside spine slice 0's configuration register (35 of 858 registers with no spare register within 30 um); the top with ``spare_15_register_0``'s clock pin on the output of ``clk_tap_0`` (492.6 ps). A missing database fails as "cannot run".

The whole suite then ran at 9fd3733 in the project's home on the same layouts (``make -f checks/checks.mk checks CHECK_THREADS=4``, 42 min 22 s): ``checks: 10 passed, 0 failed``, every figure of the nine earlier checks equal to release run 4's (flat timing: path slack +122.0 ps setup and +70.4 ps hold, budget slack +61.5 ps late and +47.3 ps early).

The 40 ps limit is the plan's allowance of one gate delay for a detour, taken over for the clock; the worst slice register's best spare register within reach comes within 1.7 ps of it at SS, and a fix there may lose both allowances. The clock arrival is the mean of early and late from the one extraction of the layout, as the port budgets count it.

Hold repair and the mode of commands, after the release
-------------------------------------------------------

The flow's hold repair (flow/hold.tcl) sets and lifts its false paths in every mode with ``set_mode``, and leaves shift as the mode of commands for the repair itself. ``make probe-hold-mode THREADS=4`` at eb41d35 loaded the top's clock-stage database with its four scenes (func and shift at SS and FF) and repaired hold twice, once with func and once with shift as the mode of commands, each in a session of its own, with no false path. The make rebuilt both levels' stages up to the top's clock stage at four threads, since the stage stamps hold the thread count, and the databases came out byte for byte release run 4's (sha256 of the engine's 6_final.odb and the top's 5_clock.odb equal to the release clone's).

=============  ==============================  ==============  ==================================
Margin         Mode of commands                Cells added     Worst hold after, func / shift,
                                                               SS and FF (ps)
=============  ==============================  ==============  ==================================
25 ps          func                            16              +12.71, +8.00 / +12.71, +8.00
25 ps          shift                           16              +12.71, +8.00 / +12.71, +8.00
40 ps          func                            5,283           +38.78, +23.03 / +38.78, +23.03
40 ps          shift                           5,283           +38.78, +23.03 / +38.78, +23.03
=============  ==============================  ==============  ==================================

Before the repair the worst hold was +12.73 ps at SS and +8.00 ps at FF in both modes. The repair works on every scene whatever the mode of commands: at 40 ps it lifted the FF scenes, which are not the first scene of either mode, and it reached the same figures from either mode. At 40 ps it stopped at its buffer limit (5,283 buffers). At 25 ps it found 2,252 endpoints under the margin and inserted 16 buffers, and the worst endpoints at FF, scan inputs of the ingress and merger registers at +8.00 ps, did not move; why was not found. The routed layout's sign-off hold at FF is +23.3 ps. The runs at 40 ps ran the same script directly (``PROBE_MARGIN=40``, four threads) on the same database; the make target runs 25 ps unless PROBE_MARGIN says otherwise.

A spare register taken into use, after the release
--------------------------------------------------

A second trial of the metal-only path took a spare register into use on the release's routed top, following the plan's rule for a spare register (Plan, Floorplan, Spare cells), and was not kept. Its edit list, flow/pdec_top/trial_spare_register.edits (one line, written for the trial), connects the data input of ``spare_65_register_0`` to the net that feeds spine slice 1's ``data_q[39]``: among the spare registers within 30 um of that register, spare_65's clocks nearest to it, 38.3 ps apart at SS, the widest such difference of all slice registers (check spare_fixes). The spare register's output stays on its scan chain alone, so the function does not change, and its clock stays on the tree where it was placed.

- ``make eco BLOCK=pdec_top ECO_START=build/pdec_top/6_final.odb ECO_EDITS=flow/pdec_top/trial_spare_register.edits THREADS=4`` at a3deedc with the edit list as 9fd3733 commits it, on release run 4's routed top (sha256 of 6_final.odb equal to the release clone's), took 13 s: "eco: 0 cells added, 0 removed; placed and routed: overflow 0.0 edges 0 violations 0", "eco: 0 wiring faults, 0 router markers".
- A scratch sign-off configuration, the top's own with the ECO's DEF and ``[frozen] start`` the release's final DEF, ``keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]``, run with ``--only frozen,slack``: ``PASS frozen 6 of 6 items passed`` (cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2) and ``PASS slack 36 of 36 items passed``, with the release's worst slacks unchanged (+50.619 ps setup at SS, +23.343 ps hold at FF).
- The new path, from engine 1's pin ``res_data[39]``, in the sign-off's timing of the trial: setup at SS +427.1 ps into the spare register against +481.8 ps into ``data_q[39]``, and hold at FF +112.9 ps against +108.3 ps. The spare register costs this path 54.6 ps of setup, its clock difference and the detour to a cluster 6.5 um away.

What the trial did not cover: a register taken into use for a real fix also needs its output wired and, where its neighbour is clock-gated as ``data_q[39]`` is, an enable in front of its data input from the same cluster; neither was tried, and the netlist of the trial was not compared by ``equiv`` or ``rtl``.

Against release 1.1
-------------------

Release 1.1's figures are those of its release run (runs/release_1_1.rst, the README of release 1.1); release 1.2's are release run 4's, the own checks' from that run's ``make checks``.

========================================  ============================  ============================
Figure                                    Release 1.1                   Release 1.2
========================================  ============================  ============================
engine setup, func SS / TT / FF           +15.2 / +145.5 / +179.2 ps    +37.9 / +158.1 / +184.3 ps
engine hold, func SS / TT / FF            +40.3 / +24.8 / +16.2 ps      +57.5 / +38.0 / +17.0 ps
engine port skew, SS (limit 47.2 ps)      7.8 ps                        10.2 ps
top setup, func SS / TT / FF              +46.9 / +191.7 / +259.9 ps    +50.6 / +180.3 / +245.3 ps
top hold, func SS / TT / FF               +26.6 / +16.8 / +9.2 ps       +54.4 / +36.5 / +23.3 ps
top port skew, SS (limit 47.2 ps)         46.5 ps                       23.8 ps
flat path slack, setup / hold             +94.8 / +64.9 ps              +122.0 / +70.4 ps
flat budget slack, late / early           +16.9 / +30.5 ps              +61.5 / +47.3 ps
IR drop, engine, VDD / VSS                0.442% / 0.418%               0.442% / 0.418%
IR drop, top, VDD / VSS                   2.25% / 1.65%                 2.26% / 1.66%
power, engine / block                     83.04 / 500.58 mW             83.28 / 502.63 mW
DRC markers / stock markers, engine       0 / 87,128                    0 / 88,799
DRC markers / stock markers, top          0 / 740,431                   0 / 738,055
LVS                                       clean at both levels          clean at both levels
cells placed, engine / top                84,438 / release 1.0's        92,019 / 26,115
cell area, engine / top                   11,658 / 3,198 um2            12,296 / 3,796 um2
synthesized cells, engine / top           69,513 / 8,327                69,513 / 8,292
spare cells, engine / top                 none                          840 / 1,780
partition utilization, placed             53.1%                         53.4%
top channels, widest                      10.03 um                      10.03 um
SLVT share                                0% at both levels             0% at both levels
throughput, N = 512, per engine           1,914 cycles                  1,914 cycles
ingress register to buffer write          4 to 5 cycles                 4 to 5 cycles
decision loop                             7 cycles                      7 cycles
unknown control outputs after reset       none in 19,992 cycles         none in 19,992 cycles
outline, engine / top                     37,918 / 317,810 um2          37,918 / 317,810 um2
mutants, engine, all / control            27 of 30 / 19 of 20           27 of 30 / 19 of 20
mutants, top, all / control               26 of 30 / 20 of 20           26 of 30 / 20 of 20
coverage, top, lines / branches           100% / 97.6%                  100% / 97.6%
========================================  ============================  ============================

Release 1.1's top kept release 1.0's netlist of 8,327 cells; release 1.2 synthesizes the same RTL afresh, to 8,292 cells, which ``equiv`` and ``rtl`` compare with the layout and the RTL.

What failed or went unchecked
-----------------------------

- Release run 3's layout (1c13d89) left flat timing's hold path slack at +61.0 ps (engine 5's result word at FF), 3.9 ps thinner than release 1.1's +64.9 ps, though the release was to leave no margin thinner. The top's boundary hold stage lifted it to +70.4 ps (run t16, flat runs 13 and 14), and release run 4 signed off that layout. Every margin of the requirement is now wider than release 1.1's.
- The boundary hold stage is a step of the flow, not a check: it aims at 70 ps in the top's own timing, which flat timing read about 1.3 ps lower on t15, and its report names any endpoint still under the margin or left alone for its setup; flat timing and the sign-off judge the result. CI does not run it, since CI builds no top layout.
- Release run 2's top failed ``gatesim`` (13 of 24 items passed): an assertion armed by a random start's short reset, which the bench now leaves unchecked until the end of its first reset (above). Release run 3 passed it at both levels.
- The first release run failed ``record`` on the engine, and was stopped before the top (above).
- The top's margins came out of fifteen layouts, and moved by up to 22 ps between them (setup) and 41.8 to 11.7 ps (port skew). No rule in the flow holds them; the port skew is not fixed at its cause.
- The hold repair leaves the scan output ports alone; their hold rests on the sign-off (+104.6 ps at FF or more). Why the repair padded those paths beyond its margin was not found. A related reading, not analysed further: read in a session of their own on t15's databases, engine 5's result paths held by +12.3 ps at the least after the clock-tree stage (bit 43, with no hold buffer), under that stage's repair margins of 20 and 25 ps, and by +52.7 ps at the least after global routing, whose second repair round notes in its log that it pads endpoints that meet hold narrowly, with more allowance where skew is on purpose.
- The flow's hold repair sets its false paths in every mode with ``set_mode``, which leaves shift as the mode of commands, and makes that mode's first scene the scene of commands. A probe after the release (``make probe-hold-mode``, flow/probe_hold_mode.tcl, below) showed that the repair does not depend on it. What it did not reach: why the worst hold endpoints of the clock-stage database at FF, scan inputs at +8.0 ps on placement estimates, took no buffer from a repair to 25 ps.
- The input ports' hold margins are set from the measured offset between the layout tool's timing and the sign-off's, which varies bit by bit by up to 12 ps.
- The review's findings P2 and P3 had no test at the release; the check ``spare_fixes`` covers them since 58d18f3, after the release, on its layouts (above). It found P3's first fix, the tap rule, faulty; the plan's new rule is held to 40 ps, which the worst slice register's best spare register within reach meets by 1.7 ps at SS. The release run's ``make checks`` did not run this check; the suite of ten passed at 9fd3733 on the release's layouts, and CI runs only the check's engine part.
- No fix was made with the spares beyond the two trials above (the second, after the release, took a spare register into use on one data input and left its output unwired), and the spare registers are not checked against the RTL beyond the sign-off's ``equiv`` and ``rtl`` (which passed).
- The open items of release 1.1 that this release did not touch stay open: thin scan-hop budgets, mutant survivors (engine 8, 16, 29 and 95), power and IR drop on memory estimates, sampled DRC windows, one extraction for all corners.
