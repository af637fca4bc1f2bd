Release 1.1
===========

Release 1.1 changes one field of the result packet: a well-formed candidate that fails the CRC now reports the least path metric of its eight paths where decoding ended, in place of 0 (interface chapter, result packets; plan, decoding chapter, Result). The modem's DTX detection compares that metric with a threshold. The change was made after RTL freeze, for this change of the specification, and only the engine's RTL changed (``rtl/surv_tb.sv``). It was built as an ECO on the routed engine of release 1.0. The top's RTL, netlist and layout are release 1.0's.

Release 1.1 is commit f681d45 (f681d456c9675cc5fe1ec87965e0bc369efdd4b4). The engine's release sign-off, the own checks and the flow ran on commit eb62c57, and the top's release sign-off on f681d45, which changes only the top's sign-off configuration (see Sign-off runs).

Specification, model and bench
------------------------------

The specification was changed first, then the model and its self-checks, then the test vectors (8 of 12 cases change) and the benches. Both benches compare every result word with the model, the metric field included. The top-level bench checks the metric of 34 failed candidates and 37 early-terminated ones over its runs, all but a few with a metric other than 0. With the old ``surv_tb.sv`` put back in a scratch copy, 7 of 12 top-level bench runs and 6 of 11 engine bench runs failed, the first with ``got 000000000040f005, expected 00000000ec40f005``.

The first form of the RTL change wrote the scanned path's metric and its comparison four times. The sign-off's mutant run then skipped its proofs, because the top's flattened model came out at 40,017,908 bytes, over its limit of 40,000,000, and the top's draw fell to 22 of 30. With the metric and the comparison as one signal each (``scan_metric``, ``scan_lower``, ``scan_chosen``), the same draw gave 26 of 30 and 20 of 20 again (``--only bench,mutants``), with the survivors of release 1.0 (17, 20, 21 and 27).

The start
---------

``make start`` takes release 1.0's sources from the repository's history (``git archive 2a08b5b``) into ``build/release_1_0/src`` and runs that release's own flow there. The rebuilt netlists must have the sha256 of release 1.0's hand-off (engine c15a488a3111, top 8798c82835c2), or the target fails. In this session the rebuilt engine's GDS, LEF and three Liberty views also equalled the hand-off's files byte for byte. The rebuild takes about 5 minutes on 8 threads.

The edit list
-------------

``flow/eco_patch.py`` derives the edit list (``flow/pdec_engine/eco_1_1.edits``, generated, ``make eco-edits``) from the routed netlist of release 1.0 and the synthesis of the changed RTL. It simulates both netlists on 4,096 random patterns, with every register, memory output and input port a free variable of the same name, and compares the function at every register input, clock-gate enable, memory input and output port. Scan outputs are left out, since scan rewires them.

- Edits by hand come first (``flow/pdec_engine/eco_1_1.hand``): 6 gates build best_metric's new enable from the start layout's own path comparison, so that the load and hold nets are two gates after it, and 34 data inputs of best_metric's 12 registers move to them. The script applies them and fails unless all 12 registers then compute what the new synthesis computes.
- The script then copies the new synthesis's cones of the endpoints that still differ, the metric bits of the result word (``res_data[37:26]``), cut at every net whose function the start layout already has: 29 gates.
- Gates that drive nothing afterwards are removed: 26.

The first try took every changed cone from the new synthesis (58 gates added, 42 removed). Its comparison tail and enable added seven levels after the comparison, and setup at SS was 82.7 ps short after placement and 38.7 ps short after sizing, in the flow's own timing. With the edits by hand it was 6.8 ps short after placement and met after one threshold-voltage swap.

Placement and routing
---------------------

The ECO stage (``flow/pdec_engine/eco.tcl``) reads release 1.0's routed database and applies the edit list. Each new cell starts at the middle of the cells that it shares nets with. Every start cell but the fill is fixed while the layout tool places the new cells in free sites and routes the touched nets incrementally to detailed routes. Only the new cells may then be sized where setup is missed. Fill is placed again, and the stage fails on any wiring fault or router marker. It took 23 s. The stage refuses a committed edit list that differs from what the netlists give, and a ``frozen.except`` list in the engine's sign-off configuration that differs from the removed cells.

.. image:: ../doc/images/engine_eco.png
   :width: 640
   :alt: the new cells of the ECO, highlighted on the routed engine

The [frozen] figures of the engine's release sign-off:

=================  =====
Figure             Value
=================  =====
cells_added        35
cells_removed      26
cells_resized      0
cells_moved        0
nets_rerouted      169
=================  =====

``equiv`` proved the ECO netlist equal to the changed RTL's synthesis, and ``rtl`` equal to the RTL. The test command's equivalence check proves it against the RTL with the equivalence checker too (32 s).

Sign-off runs
-------------

- Engine sign-off 11, on the first form of the RTL change: SIGNOFF FAIL on ``frozen`` only, because ``except`` listed the fill (``FILLER_*``), which the check does not count as a change.
- Engine sign-off 12, on the final edits: SIGNOFF PASS, 30 passed, ``frozen`` applicable.
- Release run: from a clean checkout of eb62c57, beside the project's home so that lock compared, ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` took 86 minutes. The engine gave ``SIGNOFF PASS pdec_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults``, and the own checks ``checks: 8 passed, 0 failed``. The top failed only its ``frozen`` check, whose start was the top's final DEF: the sign-off refuses a start that is the final layout itself. Commit f681d45 makes release 1.0's top netlist the start, keeping ports, netlist and clock tree, and the top's release sign-off on that commit gave ``SIGNOFF PASS pdec_top: 31 passed; not applicable: antenna, rebuilt, faults``, with ``frozen`` applicable (82 minutes).

An earlier release run of eb62c57's parent had rebuilt the engine by a new place and route, since ``make signoff`` asked for the top's feed points through the flow's make file alone, which lacked the ECO rules. Its engine failed ``frozen``, DRC and LVS, and it was stopped. Commit eb62c57 put the ECO rules into the flow's make file.

The top's placement and base layers are not judged by ``frozen``, since the start is a netlist. The top's layout files are copies of release 1.0's, whose netlist sha256 the flow checks, and its GDS is merged again with the changed engine.

Flat timing 8
-------------

Flat run 8 read the release's layouts in both modes at SS and FF with the one engine constraint set, which did not change. It passed: budget slack +16.9 ps late and +30.5 ps early, path slack +94.8 ps setup and +64.9 ps hold.

==========  =================  =================  =================  =================
Instance    Budget slack,      Budget slack,      Path slack,        Path slack,
            flat 7 (ps)        flat 8 (ps)        flat 7 (ps)        flat 8 (ps)
==========  =================  =================  =================  =================
u_engine_0  +42.6              +42.6              +66.4              +66.6
u_engine_1  +24.0              +24.0              +65.7              +65.9
u_engine_2  +17.5              +17.5              +65.0              +65.2
u_engine_3  +36.7              +36.7              +72.4              +72.6
u_engine_4  +38.2              +38.2              +62.1              +64.9
u_engine_5  +16.9              +16.9              +82.0              +82.3
==========  =================  =================  =================  =================

The budget slack of an instance is the least over both modes, corners, port groups and both edges; the path slack the least setup or hold slack of the functional mode. No budget changed.

Hand-off
--------

``make handoff THREADS=8`` on the release checkout took 161 s and wrote 34 files. The SDC files now name the reference pin of each corner and source nothing (one file for each level, mode and corner, since the corners pick different pins; the manifest names them). The SPEF files are the sign-off's own extraction of the final DEF. ``make handoff-timing`` then timed the hand-off alone, one corner a session, and ``make handoff-compare`` held the result against the release's sign-off reports:

============  =====  ======  ==================  ==================
Level         Mode   Corner  Setup (ps)          Hold (ps)
============  =====  ======  ==================  ==================
pdec_engine   func   SS      +15.226             +40.341
pdec_engine   func   FF      +179.216            +16.194
pdec_engine   shift  SS      +3,685.804          +40.341
pdec_engine   shift  FF      +4,087.386          +16.194
pdec_top      func   SS      +46.915             +26.599
pdec_top      func   FF      +259.945            +9.180
pdec_top      shift  SS      +4,471.662          +26.599
pdec_top      shift  FF      +5,171.745          +9.180
============  =====  ======  ==================  ==================

``handoff_compare: PASS, 24 slacks within 1.0 ps or listed``: every slack of the table equals the sign-off's to 0.001 ps.

Against release 1.0
-------------------

======================================  ==============================  ==============================
Figure                                  pdec_engine, 1.0 / 1.1          pdec_top, 1.0 / 1.1
======================================  ==============================  ==============================
setup slack, func SS / TT / FF          +17.0 / +145.1 / +179.0 ps,     +46.9 / +191.7 / +259.9 ps, +46.9 / +191.7 / +259.9 ps
                                        +15.2 / +145.5 / +179.2 ps
hold slack, func SS / TT / FF           +40.3 / +24.8 / +16.2 ps,       +26.6 / +16.8 / +9.2 ps, +26.6 / +16.8 / +9.2 ps
                                        unchanged
setup slack, shift SS                   +3,688 / +3,686 ps              +4,472 / 4,472 ps
port skew, SS (limit 47.2 ps)           7.6 / 7.8 ps                    46.5 / 46.5 ps
IR drop, VDD                            0.442% / 0.442%                 2.25% / 2.25%
power                                   83.0 / 83.0 mW                  500.6 / 500.6 mW
cells placed                            84,429 / 84,438                 unchanged, release 1.0's
synthesized cells                       69,685 / 69,513                 8,327, unchanged
DRC markers / stock markers             0 / 87,128, unchanged           0 / 740,387, 0 / 740,431
mutants, all / control                  27 of 30 / 19 of 20, unchanged  26 of 30 / 20 of 20, 26 of 30 / 20 of 20
coverage, lines / branches              100% / 97.0%, unchanged         100% / 97.6%, 100% / 97.6%
======================================  ==============================  ==============================

The engine's worst setup at SS is a scan input budget path, as in release 1.0, 1.8 ps closer to its limit; the ECO's own paths were met in the flow's timing with 10.7 ps in hand or more. The synthesized cell count is that of the changed RTL's synthesis, which ``equiv`` compares; the layout itself gained 9 cells.

What is still open
------------------

- The top's ``frozen`` check keeps ports, netlist and clock tree, but not placement and base layers, because the sign-off refuses a start that is the final layout itself. The copy of release 1.0's top layout stands in for them.
- CI builds release 1.0 from the repository's history, so it needs a checkout with that history (a shallow clone fails at ``make start``).
- The edit list's endpoint comparison is by simulation on random patterns. The proof is the sign-off's ``equiv`` and ``rtl`` checks and the test command's equivalence check.
- The figures open in release 1.0 stay open: top port skew, hold at FF, thin scan-hop budgets, estimates and sampled DRC (README, Known limitations of the integration notes).
