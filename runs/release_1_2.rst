Release 1.2
===========

Release 1.2 is a new layout of both levels from release 1.1's RTL, unchanged, with spare cells in the base layers, so that the next fix can be made in the metal and via layers alone. The outlines, pins and pin order, the engine constraint set and the top's constraints are release 1.1's. The one rebudget of the engine constraint set stays the only one.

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

A trial of the metal-only path ran on the top's final layout (not kept): an edit list of two lines rewired cluster 00's buffer to drive its first inverter, both still on ties. ``make eco BLOCK=pdec_top`` took 22 s: "0 cells added, 0 removed; placed and routed: overflow 0.0 edges 0 violations 0", "0 wiring faults, 0 router markers". A scratch sign-off configuration with ``[frozen] keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]`` against the final layout passed 6 of 6 items: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2. No fix of the next release was tried, and no spare register was taken into use.

The top's channels between engines carry no rows in release 1.2, so that no cluster and no site stands in them, and their taps and decaps went with them. The die and the core box are release 1.1's, and the sign-off's core area, which it counts from the rows, fell from 315,230 to 268,203 um2 for that reason.

Margins
-------

Release 1.1's two thinnest margins were the top's. Its port-register skew of 46.5 ps at SS was the distance of ``u_ingress.head_llr[7]`` from the mean arrival of all 4,495 top registers: the merger's 2,804 registers on the tap of engine 5 sit behind clock gates and three buffer levels, 392 ps behind their engine pin against 333 ps at the tap of engine 0, and set the mean, so the ingress registers at the west end were early. Its FF hold of +9.2 ps was a scan hop inside the merger between two registers on different clock gates. The flow's hold repair had stopped at its margin of 10 ps, and about 20 other hops stood between 10.1 and 11.0 ps in the flow's view, which sign-off reads about a picosecond lower.

The hold fix went to its cause: register paths are repaired to 20 ps at the top and 25 ps in the engine. Input ports get a margin of their own (flow/hold.tcl), because their hold buffers come out of the input budgets' setup. The port skew was not aimed at by a change of the clock scripts. The new layout's tree put the merger's registers nearer the west end's, and every layout of the attempts below stayed under 42 ps.

The top was judged by the sign-off's timing group after each attempt (``signoff run signoff/pdec_top.toml --only timing``, runs t1 to t13 in build/signoff, not kept). Figures are the worst at SS for setup and port skew and at FF for hold.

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
t13      top's input margin 25 ps                               +47.8 ps    +22.6 ps    19.6 ps      met: the release's layout
=======  =====================================================  ==========  ==========  ===========  =========================================

Run t10 was stopped before it finished. The engine's own runs: t1 +22.4 ps / +16.3 ps, t2 +25.1 / +24.4, t5 +15.2 / +23.6, t7 +12.8 / +24.8, t8 +22.3 / +22.2, t11 +6.2 / +17.5, t12 +37.9 / +17.0 (setup at SS / hold at FF). The spread between layouts that differ only in the engine's timing views is large at the top (setup from +46.5 to +55.5 ps, port skew from 19.6 to 41.8 ps), so the top's margins are the outcome of this layout and not of a rule that would hold them in the next.

The engine took two changes of its own. Its register paths are repaired to 25 ps of hold, 5 ps more than the top's as before, and its scan_in paths to release 1.1's 15 ps only once routed, since after a repair on placement estimates they came out 10 ps over their margin at the cost of their setup (t7: +12.8 ps). Its repair on routed wires aims 25 ps over the setup limit, since at 5 ps a lane path came out at +6.2 ps with the drive-2 kit (t11).

Sign-off runs
-------------

- Release run 1, from a clean clone of 81e098f (``make signoff THREADS=8 SIGNOFF_ARGS=--release``): the flow built both levels from the RTL to GDS in about 6 minutes (the stages' own times: 207 s for the engine, 144 s for the top). The engine gave ``SIGNOFF FAIL pdec_engine (not signed off): 27 passed; failed: record``, since runs/signoff.csv still held release 1.1's figures (cell area 12,296 against 11,658 um2, setup slack 37.9 against 17.0 ps, each outside 2%). The run was then stopped, with the own checks, by a watcher whose pattern matched its own command line; the top was not signed off in it.
- The figures were recorded (``--record`` with ``--only``, the engine's placement and slack in the project's home, the top's size, placement, routing, power, slack and endpoints in the release clone, where the top counts each engine at its own run's power) and committed (44dd2ea).
- Release run 2, the same clone pulled to 44dd2ea, ``make signoff THREADS=8 SIGNOFF_ARGS=--release``, started at 22:03: the layouts were up to date, so the run signed off and checked them. The engine's sign-off and the own checks took 54 minutes side by side.

  - ``SIGNOFF PASS pdec_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
  - ``checks: 9 passed, 0 failed`` (the own checks, ``spare_cells`` among them)
  - ``SIGNOFF FAIL pdec_top (not signed off): 28 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, faults``

  ``lock`` is not applicable in the clone, which has no copy of the locked limits beside it. In the project's home at HEAD, ``signoff run ... --only lock`` passed for both levels (2 of 2 items each).

Flat timing 9
-------------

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

The budget slack of an instance is the least over both modes, corners, port groups and both edges, the path slack the least setup or hold slack of the functional mode. Five instances gained. The miss is one path: from ``u_engine_3``'s result pins to spine slice 3's result register, the top uses 642.4 ps of the 645 ps that the engine constraint set leaves outside the engine at SS (func, result_output, late), and the same path is the top's worst setup in its own sign-off (+47.8 ps in run t13). Its early budget slack, +26.5 ps, is the least of any instance, on the candidate inputs at FF. In the top's timing run t13 the path runs from the pin through an AND2 and two slew buffers over about 27 and 21 fF of wire, then through a string of ten buffers of one load each, 17 to 20 ps apiece (1.570 to 1.742 ns of its arrival, 172 ps). Their names (``rebuffer*``, ``load_slew*``) are those of the setup and slew repairs, not of the hold repair (``hold*``). Release 1.2 raised the top's routed setup margin from 20 to 60 ps, and a repair that rebuffers toward that margin and then keeps its string of buffers is the likeliest cause; it was not shown, and no change for it was made or tried.

Hand-off
--------

Not made: the top did not pass its release sign-off, so release 1.2 has no hand-off.

Against release 1.1
-------------------

Release 1.2 is not released, so the figures stand in the sections above: engine setup +37.9 ps at SS (1.1: +15.2), hold +17.0 ps at FF (+16.2), port skew 10.2 ps (7.8), power 83.28 mW (83.04), IR drop 0.442% VDD (0.442%), 92,019 cells placed (84,438), DRC 0 with 88,799 stock markers, mutants 27 of 30 and 19 of 20, coverage 100% and 97.0%; top setup +47.8 ps at SS (+46.9), hold +22.6 ps at FF (+9.2), port skew 19.6 ps (46.5), from its timing run t13 on the release's layout, which the failed release sign-off read again.

What failed or went unchecked
-----------------------------

- The top failed ``gatesim`` in its release sign-off: 13 of 24 items passed. The final netlist, started from the random register values of seed 3, stops at time 4,000 on engine 2's assertion ``credits_bounded`` (rtl/eng_result.sv, line 93) in every one of its 11 tests. The synthesized netlist and the other starts pass. The cause was not analysed. The spare registers change the set of registers that a random start fills, and the layout's netlist differs from release 1.1's, so either could be at work. Release 1.2 is therefore not released, and release 1.1 stays current.
- The first release run failed ``record`` on the engine, and was stopped before the top (above).
- The top's margins came out of thirteen layouts that differ in the engine's timing views, and moved by up to 22 ps between them (setup) and 41.8 to 11.7 ps (port skew). No rule in the flow holds them; the port skew is not fixed at its cause.
- The input ports' hold margins are set from the measured offset between the layout tool's timing and the sign-off's, which varies bit by bit by up to 12 ps.
- The review's findings P2 and P3 (a fix that needs more than one cluster, the spare register's tap at the top) are written down in the plan and covered by no test.
- No fix was made with the spares beyond the trial above; no spare register was taken into use, and the spare registers are not checked against the RTL beyond the sign-off's ``equiv`` and ``rtl`` (which passed).
- The open items of release 1.1 that this release did not touch stay open: thin scan-hop budgets, mutant survivors (engine 8, 16, 29 and 95), power and IR drop on memory estimates, sampled DRC windows, one extraction for all corners.
