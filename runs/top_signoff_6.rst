Top: sixth whole sign-off run, on the rebudgeted engine
=======================================================

The run judged the top built from the same clean checkout of commit 1412a3d as engine sign-off 10, on that engine's views, and read that run's report for the engines' power (``signoff run signoff/pdec_top.toml --record``, 8 cores, 51 minutes). Beside the engine's new constraint set, the top's flow now keeps a tenth of every slew and capacitance limit in hand, and its scan chains run in layers of the spine. It ended in SIGNOFF PASS::

   PASS  ir           2 of 2 items passed, 817 s
   PASS  mutants      2 of 2 items passed, 1900 s
   PASS  drc          3 of 3 items passed, 3059 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pdec_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The die-area goal passed at 317,810 um2 (317,500 to 318,100). As for the engine, lock had nothing to compare outside the project's home, and this run wrote the figures that record compares.

=====================================  ============================  ============================
Figure                                 Run 5                         Run 6
=====================================  ============================  ============================
setup slack, func SS / TT / FF         +32.8 / +180.7 / +253.1 ps    +46.9 / +191.7 / +259.9 ps
hold slack, func SS / TT / FF          +35.5 / +19.8 / +9.6 ps       +26.6 / +16.8 / +9.2 ps
setup slack, shift SS                  +4,422 ps                     +4,472 ps
worst slew, SS (limit 320 ps)          318.1 ps                      232.5 ps
worst capacitance, SS (limit 23.0 fF)  not recorded                  1.9 fF
clock skew at port registers, SS       38.1 ps (limit 47.2 ps)       46.5 ps
clock slew at TT                       23.9 ps                       23.0 ps
mean clock arrival, SS / TT / FF       891 ps at SS                  998 / 730 / 576 ps
power                                  500.7 mW                      500.6 mW
IR drop, VDD / VSS                     2.25% / 1.65%                 2.25% / 1.65%
cells / cell area                      19,644 placed / 3,165 um2     19,740 placed / 3,198 um2
DRC markers / stock markers            0 / 753,010                   0 / 740,387
LVS                                    clean                         clean
mutants, all / control                 26 of 30 / 20 of 20           26 of 30 / 20 of 20
coverage, lines / branches             100% / 97.6%                  100% / 97.6%
=====================================  ============================  ============================

The worst slew fell from 318.1 ps at ``load_slew8340/A``, a repeater of a long spine net, to 232.5 ps at a merger flip-flop's scan enable, because every repair now aims 10% below each limit. Every net at both levels keeps at least 27% of its slew limit and 73% of its capacitance limit in hand at SS (engine sign-off 10 and this run).

The worst setup path at SS is now functional, from a merger buffer's count to the merger's skid register (+46.9 ps), so the worst functional path and the worst overall are the same. In run 5 the worst was a scan hop that crossed the die into ``u_merger.out_data[18]`` (+32.8 ps). The chains now take the top's flip-flops in sixteen layers by their height in each 25 um column, east along one layer and back west along the next, so no hop crosses the die. The worst hold at FF is still a scan hop inside a merger buffer (+9.2 ps), and in the flat run the six worst hold paths among the top's own registers are all scan hops, of +10.2 ps or more.

Two margins are thin. The clock skew at the port registers is 46.5 ps at SS against 47.2 ps, at an ingress register clocked 46.5 ps before the mean; in run 5 it was 38.1 ps. The hold at FF is +9.2 ps.

The survivors are the same four as in run 5 (17, 20, 21, 27). For 21 (a bank's chip enable held at 1 in ``u_engine_3``) a count of bank reads per candidate was written into a scratch copy of the bench and caught it in simulation (24,954 enabled cycles against 13,824, which is 12 candidates times the schedule model's 1,152), but the sign-off's design check refuses a bench that reaches inside the design, and the same bench runs on the engine's gate netlist, where the signal does not exist. It is not in the bench, and 21 stays a survivor.
