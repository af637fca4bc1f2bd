Trial synthesis and placement
=============================

The first full-size synthesis of the engine counted 69,793 cells and 10,367 flip-flops, against the estimate of 28,000 cells. The state of four contexts and eight paths (leaf registers, LLR and chunk pointers, chunk registers, syndromes, metrics and the pipeline registers) is about 10,400 flip-flops, and the kit's flip-flops have only an inverted output, so most of them cost two cells. The largest units were ``fg_lanes`` (20,400 cells) and ``psum`` (18,900). Four lanes would save about 5,000 cells and miss the throughput goal (2,279 cycles per candidate in the schedule model), so ``LANES`` stayed at 8. The outline was derived again from the count with the plan's formula: 238.0 x 159.3 um for the engine in place of 198 x 132, and 797.5 x 398.5 um for the top in place of 676 x 338.

The first workload run measured 2,058 cycles per candidate against the goal of 2,000. The issue rule gave priority to the context that had started decoding first, so the youngest context of each engine waited behind the other three, and the 24-result window of the run ends on exactly those contexts. With the priority rotating by one context every cycle the run measured 1,914, and all nine bench runs still passed bit for bit. The schedule model with the same rule gives 1,982 for K = 164 and 1,895 for K = 56.

Placement at SS, with ideal clocks, scan flip-flops, clock gates, 5% OCV and 28 ps setup uncertainty:

=========  ================  ============  ==============  ===========  ==============
Level      Synthesized       Placed        Utilization     Setup WNS    Setup TNS
=========  ================  ============  ==============  ===========  ==============
engine     69,793 cells      80,643 inst.  53.2%           +40.6 ps     0
top        8,763 cells       23,744 inst.  73% (engines)   +106.4 ps    0
=========  ================  ============  ==============  ===========  ==============

Early sign-off (``signoff run signoff/NAME.toml --early``) on both placed DEFs gave SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passing. The floorplan and scan check passed on both databases and failed on a copy with ``u_bank_2`` turned R0 and one scan input cut, and on a top copy with ``u_engine_4`` turned R0 and a flip-flop moved into the keep-out.

Hold at FF and setup at more than one corner were not judged at this stage.
