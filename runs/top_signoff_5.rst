Top: fifth whole sign-off run
=============================

The fifth whole run of the top judged commit 1d7db06: the M8 straps over the engines' pins (``top_ir_mesh.rst``) and the bench with the reset pulse in test mode, on the engine of its ninth run. It took 62 minutes and ended in SIGNOFF PASS with 29 checks passed. It wrote its figures to ``runs/signoff.csv`` (``--record``), so record had nothing to compare::

   PASS  ir           2 of 2 items passed, 943 s
           drop/VDD 2.2522 % (at most 2.5), 14.2 mV at u_engine_2 (616.152, 317.79)
           drop/VSS 1.6535 % (at most 2.5), 10.4 mV at u_engine_4 (429.048, 80.73)
   PASS  mutants      2 of 2 items passed, 2083 s
           all 86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent)
   PASS  drc          3 of 3 items passed, 3217 s
   SIGNOFF PASS pdec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Together with the engine's ninth run this is the first SIGNOFF PASS at both levels.

=================================  ==========================  ==========================
Figure                             Run 4                       Run 5
=================================  ==========================  ==========================
setup slack, func SS / TT / FF     +13.1 / +160.2 / +241.1 ps  +32.8 / +180.7 / +253.1 ps
hold slack, func SS / TT / FF      +33.9 / +19.7 / +9.5 ps     +35.5 / +19.8 / +9.6 ps
setup slack, shift SS              +4,439 ps                   +4,422 ps
clock arrival at port registers    863 ps                      891 ps (mean, SS)
port skew, SS                      28.2 ps                     38.1 ps (limit 47.2 ps)
clock slew, worst                  22.9 ps                     23.9 ps
power                              500.8 mW                    500.7 mW
IR drop, VDD / VSS                 4.49% / 3.45%               2.25% / 1.65%
cell area                          3,222 um2                   3,165 um2
DRC markers / stock markers        0 / 517,668                 0 / 753,010
LVS                                clean                       clean
mutants, all / control             25 of 30 / 20 of 20         26 of 30 / 20 of 20
coverage, lines / branches         100% / 97.6%                100% / 97.6%
=================================  ==========================  ==========================

The worst setup at SS is the scan input of a merger word register (``u_merger.out_data[18]``, +32.8 ps), and the worst hold at FF a shift path inside the merger (+9.6 ps). The worst slew is 318.1 ps at ``load_slew8340/A`` against 320 ps.

Survivors 17 and 20 (a bit of the pattern and column tables), 21 (a bank's chip enable held at 1 in ``u_engine_3``) and 27 (the table-in-force bit of context 2 in the CRC check's enable) survived as in the fourth run, and the bar is met with them. Each was traced from the draw's own netlist of the RTL to see what a better test would need. None of them changes anything that the ports can show in functional operation, so no bench run was added, and they stand as survivors that the check's proof did not settle:

* 17: the table constant is stored in reverse order, so the inverted bit lies in entry 199 of the pattern table, which the traceback never reads (it walks entries 163 down to 0).
* 20: the inverted bit lies in entry 138 of the column table and toggles syndrome bit 0, which is read only at the CRC bit of entry 65, before entry 138 is reached in the ascending walk.
* 21: a chip enable held at 1 adds reads on idle cycles and no write, and the read data is used only in the cycle after a real read, when the enable was high anyway. Only a scan capture could show the extra reads, and the specification gives no scan response to compare against.
* 27: the mutant inverts the table select of path 6 alone. Path 6 starts at the largest metric, so at the first information bit the survivors all come from paths 0 to 3 and its mask is replaced before any CRC bit is checked. Copies of the RTL simulated with the same change on path 6 of context 2 in every engine passed all the bench's cases, and with the change on path 0 several cases failed, so the bench does reach that context with the two tables differing.

The reasoning for 17, 20 and 21 rests on reading the RTL and the draw's netlist. Only 27 was also simulated.

The markers of the classes that stock blocks break too rose from 517,668 to 753,010. The largest class is V7.M8.AUX.2 (305,497), which asks that a V7 cut be exactly as wide as the M8 over it. Every M7 strap that crosses an M8 strap has such an array, and the M8 straps now lie every 2.7 um, which is the likely cause of the rise; the fourth run's markers were not counted by rule, so this was not confirmed. The deck ran on 640 of the die's 3,200 windows, as the sign-off draws them. Power and IR drop count each engine with its own run's 83.1 mW, in which each memory counts 1.2 mW, so both are estimates.
