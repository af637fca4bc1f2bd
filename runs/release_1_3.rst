Release 1.3
===========

Release 1.3 mends an assertion of the engine that a legal reset fired, adds the test that finds it, judges the throughput goal at its worst legal case, and makes flat timing fail what it cannot time. It is released at commit b86bfe7, whose clean clone release run 2 of this release signed off; the commits after it change records and documents only, and put release 1.1's ECO edit list back in the tree (4f6de20), which no build or CI step reads. The outlines, pins and pin order, the engine constraint set and the top's constraints are release 1.2's, and so are both levels' layouts (below).

The assertion after a one-cycle reset
-------------------------------------

``info_update_after_six`` (rtl/pdec_engine.sv) checks that an information decision issued six edges earlier is written back. It excused a reset sampled 1 to 5 edges before its check, but not 6 edges before, the edge that samples the issue itself. ``iss_info`` comes from the context state without reset gating, so in the cycle in which ``reset_ctrl`` is high it can be 1. The edge that samples that issue also clears ``s2_valid`` and the stages behind it, so nothing is written back, as the interface chapter's reset rules require, and the assertion fired six edges later. A reset of two cycles or more is still high five edges before the check, so only a one-cycle reset shows it: complete in test mode, and one sampled low edge in functional mode (interface chapter, Reset). The antecedent now also requires ``!$past(reset_ctrl, 6)`` (c145c23).

The other assertions with a window were read for the same fault. ``ctx_ctrl``'s ``info_loop_waits`` and ``info_loop_ready`` excuse no reset and need none: a context that a reset clears is idle and cannot be granted within seven edges, since a candidate takes at least 16 beats to load, and the reset clears ``wait_count``. ``top_dispatch``'s ``one_packet_on_bus`` looks one edge back at registers that the reset clears. The properties written with ``|=>`` are disabled by a reset on either of their edges.

The assertion is not synthesized. Synthesis of c63259a (before the mend) and of the release gave the same netlists byte for byte: sha256 ``6544fe904c63a3bc...`` for the engine and ``beaf3fe9a1c396ce...`` for the top, at eight threads. The flow's stages run again when their inputs' content changes, and from the same netlists at the same thread count they gave release 1.2's layouts again: the release run's final databases and GDS of both levels equal, by sha256, those that the flow built from c63259a's RTL in the project's home, and every layout figure below equals release 1.2's. No ECO was needed.

The test. The test-mode bench run (``+test=hold_out +test_mode=1``) now ends with a sweep (``+sweep=reset_sweep``, tb/pdec_tb.sv, vectors from the generator's new case reset_sweep): 20 rounds from an idle decoder, each of six candidates of N = 128 and K = 100 with noiseless LLRs, one to each engine, then a one-cycle ``rst_n`` pulse 183 + round edges after the edge that took the first candidate's last beat, then the configuration again and six checked candidates of N = 128 and K = 40. The pulse falls 16 edges earlier in each next candidate's decode, and the bench fails unless every edge from 120 to 200 after some candidate's last beat was met. Bench runs in scratch builds (the simulator of the sign-off's bench check):

- with c63259a's engine RTL: ``FAIL`` after 1.8 s, ``pdec_engine.sv:431: Assertion failed in pdec_tb.dut.u_engine_2.info_update_after_six``;
- with the mended RTL: ``PASS`` in 4.7 to 5.1 s, 240 candidates of the sweep, 120 of them checked;
- with ``+sweep_edge=300``, pulses too late to meet edges 120 to 200: ``FAIL``, "the reset sweep met no candidate 120 edges after its last beat", so the sweep's own coverage check was seen to fail.

In the release run the new run passed ``bench`` at both levels and ``gatesim`` on the synthesized and final netlists of both levels from three random starts and all ones.

Throughput at K = 164
---------------------

The goal ``bench_engine_cycles_per_candidate`` took its figure from 72 candidates with K drawn from 40 to 164, over results 24 to 48. The workload case (model/gen_vectors.py) is now 144 candidates of N = 512 and K = 164 with the frozen set of largest polarization weight, back to back, and the bench measures from the 24th result to the 120th, four more loads of each context, with 24 candidates still loaded when the 120th leaves. It fails the run if any of the first 24 candidates is still in flight at the 24th result, so the window starts only once every context's first load has returned; with the window's start moved to the 12th result it failed ("the throughput window starts at result 12, before candidate 11 of the first load has returned").

Results 24 to 120 took 31,497 cycles, so ``FIGURE engine_cycles_per_candidate 1969``, against the goal of 2,000 (4fb7c40; the release run's ``bench`` and ``goals`` at the top). The mixed run had given 1,914. The plan's schedule model gives 1,982 at K = 164.

The workload run gives the sign-off's power activity. The engine's power rose from 83.28 to 84.06 mW in the release runs, and the block's from 502.63 to 507.32 mW. The recorded figures were renewed before the release run (b86bfe7): ``--record`` with ``--only bench,power`` in the project's home wrote the engine's throughput and power and the top's throughput. The top's power was not recorded there: with no whole engine run beside it, that run counted each engine at its Liberty view's power only (2.97 mW for the block), so the line kept the last recorded 502.629 mW, which the release run's figure lies within 2% of.

Flat timing's parts that it cannot time
---------------------------------------

When the timer found no path through an instance's port group, flat timing printed "-" and counted the group as passed, and it skipped a port for which no budget slack could be computed. Each such part now fails the check by name, and the report lists it (4786141). The new bad input ``bad-flat_unconnected`` (``make -f checks/checks.mk checks-bad``) is the top's final netlist with engine 3's ``res_credit`` pin unconnected. On the release's layouts in the project's home, the new check refused it in both modes ("6 parts cannot be timed: SS u_engine_3 result_credit: no setup path, SS u_engine_3 result_credit: no hold path, SS u_engine_3/res_credit: no budget slack, ..."), and the check as it stood at c145c23 passed it, with "-" in every column of engine 3's result_credit rows.

Documents
---------

Six sentences of the interface chapter and the plan were made exact where a reader had to guess (1df2f09): the configuration hold names the configuration in force before the last configuration packet that took effect; the result's ``entry`` is the lowest entry in the chosen path's mask; the merger chooses the next packet when it takes the packet's first word, up to one word ahead of ``out_data``; a result packet that a reset cuts never gets its remaining words; the bits of ``in_llr`` outside the register table's fields are not used; and the schedule model's figures hold for any frozen set of a K. Each states what the RTL already did, and no test or layout run was made for them. The last rests on the schedule's rules, under which every leaf issues whatever its flag and only an information leaf's longer write-back depends on the flags, and on three scratch runs after the release: the generator's workload case with a random frozen set of K = 164 (NumPy seeds 1 to 3, noiseless LLRs, so that every candidate passes) through the release's bench gave 1,965, 1,980 and 1,983 cycles per candidate, against 1,969 with the frozen set of largest polarization weight. The plan's sentence gives that spread (within 1%).

Sign-off runs
-------------

- Release run 1 was started from a clean clone of 1df2f09 and stopped 40 s in, in the engine's clock-tree stage: the workload's figure had moved by 2.9% (1,969 against the recorded 1,914), over the 2% that ``record`` allows, so the run could not pass. The figures were recorded (above) and committed (b86bfe7).
- Release run 2, a fresh clone of b86bfe7 with an empty build folder, ``make signoff THREADS=8 SIGNOFF_ARGS=--release``, started at 20:45 and took 119 minutes 20 seconds (``real 119m20.171s``).

  - ``SIGNOFF PASS pdec_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
  - ``checks: 10 passed, 0 failed`` (flat timing 15, ``spare_cells`` and ``spare_fixes`` among them)
  - ``SIGNOFF PASS pdec_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults``
  - ``PASS  gatesim      24 of 24 items passed`` at both levels, ``PASS  record`` at both (15 and 16 items)

  ``lock`` is not applicable in the clone, which has no copy of the locked limits beside it. In the project's home at 4f6de20, ``signoff run ... --only lock`` passed for both levels ("0 of 2 locked files are missing or changed"). ``frozen`` is not applicable: release 1.3 is a new run of both levels, not an ECO, so no start layout is frozen. ``levels`` passed at the top on the engine's report of the same run. The top counted each engine at that run's 84.06 mW.
- In the release clone after the run: ``make handoff THREADS=8`` (2 min 36 s) wrote 34 files into build/handoff (``handoff: 34 files in build/handoff, see build/handoff/MANIFEST.txt``), with flat timing 15's reports, and ``make handoff-compare`` gave ``handoff_compare: PASS, 24 slacks within 1.0 ps or listed``, every slack of both levels equal to the sign-off's to the last digit given. The release clone's build folder took 12 GB (``du -sh``).
- CI (``.ci/run``) from a clean clone of 0ef9989, with an empty home folder, passed in 976 s (``ci: passed in 976 s``), under the 20 minutes that the release allows.

Against release 1.2
-------------------

Release 1.2's figures are those of its release run 4 (runs/release_1_2.rst); release 1.3's are release run 2's, the own checks' from that run's ``make checks``.

========================================  ============================  ============================
Figure                                    Release 1.2                   Release 1.3
========================================  ============================  ============================
engine setup, func SS / TT / FF           +37.9 / +158.1 / +184.3 ps    +37.9 / +158.1 / +184.3 ps
engine hold, func SS / TT / FF            +57.5 / +38.0 / +17.0 ps      +57.5 / +38.0 / +17.0 ps
engine port skew, SS (limit 47.2 ps)      10.2 ps                       10.2 ps
top setup, func SS / TT / FF              +50.6 / +180.3 / +245.3 ps    +50.6 / +180.3 / +245.3 ps
top hold, func SS / TT / FF               +54.4 / +36.5 / +23.3 ps      +54.4 / +36.5 / +23.3 ps
top port skew, SS (limit 47.2 ps)         23.8 ps                       23.8 ps
flat path slack, setup / hold             +122.0 / +70.4 ps             +122.0 / +70.4 ps
flat budget slack, late / early           +61.5 / +47.3 ps              +61.5 / +47.3 ps
IR drop, engine, VDD / VSS                0.442% / 0.418%               0.442% / 0.418%
IR drop, top, VDD / VSS                   2.26% / 1.66%                 2.28% / 1.67%
power, engine / block                     83.28 / 502.63 mW             84.06 / 507.32 mW
DRC markers / stock markers, engine       0 / 88,799                    0 / 88,799
DRC markers / stock markers, top          0 / 738,055                   0 / 738,055
LVS                                       clean at both levels          clean at both levels
cells placed, engine / top                92,019 / 26,115               92,019 / 26,115
cell area, engine / top                   12,296 / 3,796 um2            12,296 / 3,796 um2
synthesized cells, engine / top           69,513 / 8,292                69,513 / 8,292
spare cells, engine / top                 840 / 1,780                   840 / 1,780
partition utilization, placed             53.4%                         53.4%
top channels, widest                      10.03 um                      10.03 um
SLVT share                                0% at both levels             0% at both levels
throughput, N = 512, per engine           1,914 cycles, K from 40 to    1,969 cycles, K = 164,
                                          164, results 24 to 48 of 72   results 24 to 120 of 144
ingress register to buffer write          4 to 5 cycles                 4 to 5 cycles
decision loop                             7 cycles                      7 cycles
unknown control outputs after reset       none in 19,992 cycles         none in 19,992 cycles
outline, engine / top                     37,918 / 317,810 um2          37,918 / 317,810 um2
mutants, engine, all / control            27 of 30 / 19 of 20           27 of 30 / 19 of 20
mutants, top, all / control               26 of 30 / 20 of 20           26 of 30 / 20 of 20
coverage, top, lines / branches           100% / 97.6%                  100% / 97.6%
========================================  ============================  ============================

Every figure of timing, layout and the own checks equals release 1.2's. The power and the top's IR drop moved with the workload run, and the engine's IR drop did not move at the digits given.

What failed or went unchecked
-----------------------------

- Release run 1 was stopped before it could pass ``record`` (above).
- The sweep covers one-cycle pulses in test mode at edges 120 to 200 after the last beat of N = 128 candidates of K = 100. One sampled low edge in functional mode, and the other phases of decodes of N = 256 and 512, are not swept by the bench; the mend does not depend on N or on the mode, since the assertion's window is the same.
- The goal's figure comes from the frozen set of largest polarization weight. Random frozen sets at K = 164 ran up to 14 cycles slower in three scratch runs (1,983 cycles, 17 under the goal, against 31 for the goal's run); the frozen set is the demodulator's choice, and no run searched for the slowest set.
- The release commit's recorded power of the top is release 1.2's 502.629 mW, not a run's (above); the release run's 507.32 mW lay within its 2%. After the release run, ``--record`` with ``--only power`` in the release clone, where each engine counts at its run's 84.06 mW, wrote 507.323 mW (136 s), which the records after the release hold.
- The mutant survivors stay: engine 8, 16, 29 and 95, and at the top 17, 20, 21 and 27 (two bits of the ROM tables, a memory enable stuck at 1, a context's table selection). No better test was written for them in this release.
- The open items of release 1.2 stay open: the top's boundary hold stage is a flow step, not a check, and CI builds no top; why the hold repair padded the scan outputs, and why clock-stage scan-input hops at +8.0 ps at FF took no buffer from a 25 ps repair, were not found; the top's margins are not held by a rule, and the port skew is not fixed at its cause; the input-port hold margins rest on a measured offset of 12 ps; the spare-register rule P3 is met by 1.7 ps at SS; the spare-register trial's output and enable were not wired, and the trial was not checked by ``equiv`` or ``rtl``; thin scan-hop budgets, power and IR drop on memory estimates, DRC on sampled windows and one extraction for all corners.
