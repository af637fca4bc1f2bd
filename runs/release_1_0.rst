Release 1.0
===========

Release 1.0 is commit 2a08b5b (2a08b5b8191aafce6e252961c506861d543fa16a). The repository carries no tags, so the release is named by its commit alone. From a clean checkout of that commit, with an empty build folder, one call of ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` built both levels from their sources to GDS and ran the engine's whole sign-off, the project's own checks beside it, and then the top's whole sign-off, each with the release bars. ``make handoff THREADS=8`` followed. The checkout stood beside the project's home, so lock compared the limits with the locked copies, and record compared every main figure with the figures of engine sign-off 10 and top sign-off 6.

Both levels passed, and so did every own check::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pdec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: 8 passed, 0 failed
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff exit 0 after 5343 s
   make handoff exit 0 after 23 s

``make signoff`` took 89 minutes: about 6 for both flows, 38 for the own checks (36 of them the scan check) with the engine's sign-off of about 23 minutes beside them, and 45 for the top's sign-off. ``make handoff`` then took 23 s, since the flows had built the levels and the checks had run the flat timing.

Figures
-------

Every main figure equals the README's, which come from engine sign-off 10, top sign-off 6 and flat run 7 on the same layouts (the GDS hashes equal: engine 28c8e75f..., top 6e4347ef...). The draws of mutants differ from those runs only in the engine's control mutants, which the bench of commit 924635a raised from 17 to 19 of 20.

======================================  ==============================  ==============================
Figure                                  pdec_engine                     pdec_top
======================================  ==============================  ==============================
setup slack, func SS / TT / FF          +17.0 / +145.1 / +179.0 ps      +46.9 / +191.7 / +259.9 ps
hold slack, func SS / TT / FF           +40.3 / +24.8 / +16.2 ps        +26.6 / +16.8 / +9.2 ps
setup slack, shift SS / TT / FF         +3,688 / +3,947 / +4,088 ps     +4,472 / +4,919 / +5,172 ps
TNS                                     0 in every mode and corner      0 in every mode and corner
worst slew / capacitance, SS            198.2 ps of 320 / 6.2 of 23 fF  232.5 ps of 320 / 1.9 of 23 fF
port skew, SS (limit 47.2 ps)           7.6 ps                          46.5 ps
IR drop, VDD / VSS                      0.442% / 0.418% (limit 0.5%)    2.25% / 1.65% (limit 2.5%)
power                                   83.0 mW                         500.6 mW
die area (goal)                         37,918 um2                      317,810 um2
DRC markers / stock markers             0 / 87,128                      0 / 740,387
LVS                                     clean                           clean
mutants, all / control                  27 of 30 / 19 of 20             26 of 30 / 20 of 20
coverage, lines / branches              100% / 97.0%                    100% / 97.6%
======================================  ==============================  ==============================

The own checks gave the README's figures: SLVT 0% at both levels, engine utilization 53.1%, top channels 10.03 um, ingress latency 4 to 5 cycles, decision loop 7 cycles, no unknown control output in 19,992 cycles, scan shift and capture through 8 chains of 1,295 to 1,296 flip-flops in the engine and 8,332 to 8,338 at the top, and flat timing with a least budget slack of +16.9 ps late and +30.5 ps early and a least path slack of +98.0 ps setup and +62.1 ps hold.

Hand-off files
--------------

``make handoff`` wrote 26 files to ``build/handoff`` with a manifest of the commit (tree clean), each file's size and its sha256:

============================  ============  ==============
File                          Bytes         sha256, first 12
============================  ============  ==============
flat_timing/func.tsv                 6,598  8e13c57daa34
flat_timing/func.txt                11,336  a48ecddaf819
flat_timing/shift.tsv                6,994  3095bae113cd
flat_timing/shift.txt               11,400  0169d0248f57
gds/pdec_engine.gds            138,594,536  28c8e75f7680
gds/pdec_top.gds               193,329,478  6e4347ef54f0
lef/pdec_engine.lef                 27,243  f4c52c15c6b2
lef/pdec_top.lef                    27,872  28656b1d2982
lib/pdec_engine_FF.lib             419,102  6d1efa4edff9
lib/pdec_engine_SS.lib             440,012  d85c07804834
lib/pdec_engine_TT.lib             420,905  ca670e8427b4
lib/pdec_top_FF.lib                384,634  b5733c6f20da
lib/pdec_top_SS.lib                379,420  9e598a3710fa
lib/pdec_top_TT.lib                379,105  c0a0c0067291
netlist/pdec_engine.v           15,915,323  c15a488a3111
netlist/pdec_top.v              13,992,609  8798c82835c2
sdc/pdec_engine_func.sdc             2,710  7b77f68e5247
sdc/pdec_engine_shift.sdc            2,673  8a19179e9e45
sdc/pdec_top_func.sdc                2,152  2958eb53ff7f
sdc/pdec_top_shift.sdc               1,152  689cb807d954
spef/pdec_engine_FF.spef        73,133,561  3d9b560f07d1
spef/pdec_engine_SS.spef        73,133,561  3d9b560f07d1
spef/pdec_engine_TT.spef        73,133,561  3d9b560f07d1
spef/pdec_top_FF.spef           18,318,939  982fa5d9cffe
spef/pdec_top_SS.spef           18,318,939  982fa5d9cffe
spef/pdec_top_TT.spef           18,318,939  982fa5d9cffe
============================  ============  ==============

Not checked
-----------

Nothing failed. After the release, ``make -f checks/checks.mk checks-bad`` ran on the same layouts and every check refused its bad input (9 of 9, with the flat timing's new budget input); the scan check's bad input first failed to build, because its pattern looked for a scan-enable buffer named as its net, while the flow adds a suffix to the name, and was fixed in commit 2acdda0. Not applicable, as the sign-off reports: antenna (the kit has no antenna rules), faults (no project fault is listed), frozen and rebuilt (no frozen design or committed views), and levels at the engine. The DRC deck ran on 77 of the engine's 384 windows and 640 of the top's 3,200, as the sign-off draws them. Power and IR drop rest on 1.2 mW for each memory, and memory timing on one typical view. The SPEF files of the three corners are one extraction, since the kit has one set of rules.
