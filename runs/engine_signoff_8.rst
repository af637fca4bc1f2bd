Engine: eighth and ninth whole sign-off runs
============================================

Both runs judged the engine's layout of the sixth run, built again on a new machine from the committed sources (its GDS hashed the same, 65f6825b...). The eighth run, at commit a37492e, was made first because the top's runs read the engine's report. It took 31 minutes and ended in SIGNOFF PASS with 28 checks passed.

The engine is tested in the top's bench, and the bench then gained a reset pulse of one cycle in the test-mode run (commit 1d7db06, for a survivor of the top's mutants). The ninth run judged the same layout with that bench, so that bench, coverage, mutants and the gate-level runs speak for the bench that lands. It took 33 minutes beside CI and the scan check, and ended in SIGNOFF PASS again::

   PASS  mutants      2 of 2 items passed, 1826 s
   PASS  ir           2 of 2 items passed, 1947 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pdec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every figure equals the seventh run's. All twelve bench runs passed on the RTL and, from three random starts and all ones, on the synthesized and routed netlists.

==================================  ==========================
Figure                              Run 9
==================================  ==========================
setup slack, func SS / TT / FF      +30.8 / +162.2 / +214.0 ps
hold slack, func SS / TT / FF       +42.0 / +25.6 / +15.9 ps
clock skew at port registers, SS    7.2 ps (limit 47.2 ps)
clock slew at TT                    27.0 ps
power                               83.1 mW
IR drop, VDD / VSS                  0.443% / 0.445%
cells / cell area                   84,704 placed / 11,675 um2
DRC markers / stock markers         0 / 86,035
LVS                                 clean
mutants, all / control              27 of 30 / 17 of 20
coverage, lines / branches          100% / 97.0%
==================================  ==========================

The DRC deck ran on 77 of the die's 384 windows, as the sign-off draws them, and the memories are black boxes taken as their LEF pins. Their power is the 1.2 mW each that the specification counts, so the power and IR figures are estimates.
