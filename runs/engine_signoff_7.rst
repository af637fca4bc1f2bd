Engine: seventh whole sign-off run
==================================

The seventh whole run judged the engine's layout of the sixth run, unchanged to the byte (its GDS and its views were built again from the committed sources and hashed the same), against the RTL of commit bf5421c, whose top-level bench now holds the reset bypass and the scan handoff registers. The engine is tested where it stands in the top's bench, so its bench, coverage, mutants and gate-level runs had to be judged again. It took 29 minutes, beside an IR-only run of the top, and ended in SIGNOFF PASS with 28 checks passed::

   PASS  gatesim      24 of 24 items passed, 1095 s
   SIGNOFF PASS pdec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

==================================  ==========================
Figure                              Run 7
==================================  ==========================
setup slack, func SS / TT / FF      +30.8 / +162.2 / +214.0 ps
hold slack, func SS / TT / FF       +42.0 / +25.6 / +15.9 ps
setup slack, shift SS               +5,247 ps
clock latency, SS                   331 ps
clock skew / at port registers      24.4 ps / 8.3 ps
clock slew at TT                    27.0 ps
power                               83.1 mW
IR drop, VDD / VSS                  0.443% / 0.445%
placed cells / cell area            84,704 / 11,675 um2
utilization                         55.6%
DRC markers / stock markers         0 / 86,035
LVS                                 clean
mutants, all / control              90% / 85%
coverage, lines / branches          100% / 97.0%
==================================  ==========================
