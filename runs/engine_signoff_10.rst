Engine: tenth whole sign-off run, on the rebudgeted constraint set
==================================================================

The run judged the engine built from a clean checkout of commit 1412a3d, with the rebudgeted constraint set, a tenth of every slew and capacitance limit kept in hand by the repairs, and the outline held at the RTL-freeze figures (``signoff run signoff/pdec_engine.toml --record``, 8 cores, 33 minutes, beside the project's own checks). The engine was synthesized again, because the synthesis constraints changed, and every stage after it ran again. It ended in SIGNOFF PASS::

   PASS  slack        36 of 36 items passed, 282 s
   PASS  mutants      2 of 2 items passed, 1514 s
   SIGNOFF PASS pdec_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run was made in a checkout outside the project's home, so lock had nothing to compare, and record had no figures yet, since this run wrote them. The die-area goal, which the limits now hold, passed at 37,918 um2 (37,850 to 37,950).

=====================================  ============================  ============================
Figure                                 Run 9                         Run 10
=====================================  ============================  ============================
setup slack, func SS / TT / FF         +30.8 / +162.2 / +214.0 ps    +17.0 / +145.1 / +179.0 ps
hold slack, func SS / TT / FF          +42.0 / +25.6 / +15.9 ps      +40.3 / +24.8 / +16.2 ps
setup slack, shift SS                  +5,247 ps                     +3,688 ps
worst slew, SS (limit 320 ps)          not recorded                  198.2 ps
worst capacitance, SS (limit 23.0 fF)  not recorded                  6.2 fF
clock skew at port registers, SS       7.2 ps (limit 47.2 ps)        7.6 ps
clock slew at TT                       27.0 ps                       26.5 ps
power                                  83.1 mW                       83.0 mW
IR drop, VDD / VSS                     0.443% / 0.445%               0.442% / 0.418%
cells / cell area                      84,704 placed / 11,675 um2    84,429 placed / 11,657 um2
DRC markers / stock markers            0 / 86,035                    0 / 87,128
LVS                                    clean                         clean
mutants, all / control                 27 of 30 / 17 of 20           27 of 30 / 17 of 20
coverage, lines / branches             100% / 97.0%                  100% / 97.0%
=====================================  ============================  ============================

The least setup slack at SS is now on a scan input, ``scan_in[1]`` into a pointer register's scan pin (+17.0 ps). The rebudget gave the scan inputs 500 ps outside, which leaves the engine 66 ps less than before, and the scan output 640 ps, which leaves +81.1 ps on the way to ``scan_out[7]``. Shift setup fell to +3,688 ps because the reset's shift budget grew from 4,000 to 5,500 ps. The worst slew and capacitance keep 38% and 73% of their limits in hand.

Survivors of the draw
---------------------

The draw left 8, 16 and 29 of all mutants and 95, 100 and 105 of the control ones. Each was traced to the RTL and the specification, and every run below was made on a scratch copy of the RTL with the mutant's change, built as the sign-off builds it:

* 100 (``ctx_ctrl``, context 1 always counted ahead of context 0 in the issue order) slows the workload run to 2,710 cycles a candidate against 1,914. The bench now fails the workload run above the plan's 2,000 cycles.
* 105 (``psum``, a pointer copy of one chunk stuck at 0 in context 3) changes a payload when a candidate decodes in that context. The list run now sends its first burst of 24 candidates again six places later, so that each decodes one context further on, and fails on this change.
* 8 (``eng_result``, a bit of ``free_ctx`` stuck at 1) only moves a context from its done state to idle, and no request tells the two apart.
* 16 (``eng_column_rom``, a bit of column entry 217) lies outside the entries 0 to 164 that the walk addresses.
* 29 (``pm_sel``, ``s6_valid`` without its reset) acts only on a one-cycle reset in test mode while the stage before is valid, and everything that the extra update writes is loaded again or written before it is read.
* 95 (``psum``, a chunk's own-select of context 3 on every combine) changes nothing, because every combine of a candidate comes before that chunk is written and read.

With the new bench (commit 924635a) a draw with ``--only bench,mutants`` caught 27 of 30 and 19 of 20 (survivors 8, 16, 29 and 95). The reasoning for 8, 16, 29 and 95 rests on reading the RTL and on the twelve bench runs passing on each copy, not on a proof.
