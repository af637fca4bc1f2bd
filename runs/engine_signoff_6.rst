Engine: sixth whole sign-off run
================================

The sixth whole run judged the engine with 0.312 um M5 straps and via stacks of the kit's own vias, built at ``THREADS=8`` with nothing else running on the level. It took 24 minutes and ended in SIGNOFF PASS with 27 checks passed::

   PASS  ir           2 of 2 items passed, 1274 s
   SIGNOFF PASS pdec_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The drop stays under 0.5% on both nets (0.443% on VDD at ``_085071_``, 0.445% on VSS at ``_084792_``, both in the gap between the third and fourth pair of banks), and the deck's stock markers rose from 40,150 to 86,035 with the narrower via arrays, all in rules that stock blocks break too (V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2).

===============================  ===============  ===============
Figure                           Run 4            Run 6
===============================  ===============  ===============
M5 straps, via stacks            0.216 um, wide   0.312 um, kit's
setup slack, func SS             +25.7 ps         +30.8 ps
setup slack, func TT / FF        +167 / +220 ps   +162 / +214 ps
hold slack, func SS / TT / FF    +32.1 / +25.8    +42.0 / +25.6
                                 / +16.4 ps       / +15.9 ps
clock latency, SS                307 ps           331 ps
clock skew                       23.4 ps          24.4 ps
skew at port registers           11.8 ps          8.3 ps
clock slew at TT                 30.2 ps          27.0 ps
power                            82.3 mW          83.1 mW
IR drop, VDD / VSS               0.45% / 0.43%    0.44% / 0.44%
placed cells                     84,226           84,704
cell area                        11,587 um2       11,675 um2
utilization                      55.4%            55.6%
DRC markers                      0                0
stock markers                    40,150           86,035
mutants, all / control           90% / 85%        90% / 85%
===============================  ===============  ===============
