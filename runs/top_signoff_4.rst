Top: fourth whole sign-off run
==============================

The fourth whole run of the top judged commit 0d346ea: the scan handoff registers, ``scan_in`` on the west edge (``top_scan_handoff.rst``), the reset bypass of kit cells, the clock leaves at their registers (``top_clock_slew.rst``) and the new M8 and M9 mesh (``top_ir_mesh.rst``), on the engine of its seventh run. It took 71 minutes beside other work and ended in SIGNOFF FAIL with 27 checks passed. equiv, rtl, crossings, clocks, levels, DRC and LVS passed::

   FAIL  ir           0 of 2 items passed, 761 s
           fail drop/VDD: 4.4919 % (at most 2.5), 28.3 mV at u_engine_2 (616.152, 317.79)
           fail drop/VSS: 3.4524 % (at most 2.5), 21.8 mV at u_engine_4 (429.048, 80.73)
   FAIL  mutants      1 of 2 items passed, 2053 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
   SIGNOFF FAIL pdec_top (not signed off): 27 passed; failed: mutants, ir, record

The new draw of mutants, made on the changed RTL, left survivor 14 in the reset bypass (``test_mode`` held at 0 at one bypass of spine slice 3), besides the four that survived before; no bench run gives a reset pulse of one cycle in test mode while that slice holds state. Both rows stand in ``signoff/pending``. record failed on figures of the third run in ``runs/signoff.csv``, which now holds this run's.

=================================  ===============  ==========================
Figure                             Run 3            Run 4
=================================  ===============  ==========================
setup slack, func SS / TT / FF     +55.1 ps SS      +13.1 / +160.2 / +241.1 ps
hold slack, func SS / TT / FF      +9.7 ps FF       +33.9 / +19.7 / +9.5 ps
setup slack, shift SS              -                +4,439 ps
clock latency, SS                  993 ps           863 ps
clock skew / at port registers     74.9 / 50.4 ps   66.4 / 28.2 ps
clock slew, worst                  61.5 ps (fail)   22.9 ps
power                              500.9 mW         500.8 mW
IR drop, VDD / VSS                 15.7% / 16.3%    4.49% / 3.45%
placed cells / cell area           20,019 / 3,230   19,817 / 3,222 um2
utilization                        73.3%            73.3%
DRC markers / stock markers        0 / 500,447      0 / 517,668
mutants, all / control             86.7% / 100%     83.3% / 100%
coverage, lines / branches         100% / 97.6%     100% / 97.6%
=================================  ===============  ==========================
