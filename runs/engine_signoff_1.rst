Engine: first whole sign-off run
================================

The first whole run (``signoff run signoff/pdec_engine.toml -j 8``) took 25 minutes and ended in SIGNOFF FAIL with 17 checks passed. Timing, clocks, electrical, placement, macros, grid, routing and LVS passed, with setup at +24.4 ps and hold at +16.5 ps. Two faults of the layout stopped the rest.

Every check that reads the final netlist stopped at its first line of Verilog::

   ERROR rtl          0 of 1 items passed, 21 s
           error run: yosys exited with 1: .../layout/final.v:398381: ERROR: Cannot add cell `\scan_enable_0_0'
           because a signal with the same name was already created at .../layout/final.v:85571.7-85571.22!

The scan-enable tree gave each buffer and the net that it drives the same name, which the database takes and a Verilog reader does not. The same 425 names left their nets without parasitics, so rtl, structure, crossings, equiv, power, ir, parasitics and the final-netlist half of gatesim failed together. The buffers are now named ``scan_enable_LEVEL_GROUP_buffer``. The design checks of every stage now fail on a net that bears an instance's name, and they failed on this database with "425 nets bear the name of an instance, such as scan_enable_0_0".

The deck found one marker that stock blocks do not show::

   FAIL  drc          3 of 4 items passed, 1022 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
           perpendicular to the M1 length' at (80.43, 62.23) in pdec_engine; stock blocks have none

It lies on an input pin of ``_118418_`` (AO21x1), where a routed M1 wire met the pin and widened it beyond the V0 below. Signal routing now starts at M2, and M1 carries the cells' pins alone. With M1 gone the banks' channels crowded their mouths in global routing (2% of the die above the detailed router's reach), so the channels between the banks of a pair got soft placement blockages.

Two function checks failed as well and are the bench's: gatesim on the synthesized netlist stopped at an assertion of the top's bench (``top_dispatch.sv:229``, ``credit_for_busy_slot``) from the third random start and from all ones, and mutants caught 66.7% of all mutants and 65% of the control mutants. ``runs/signoff.csv`` did not exist yet, so record failed.

=================================  ===========  ===========
Figure                             Run 1        Run 2
=================================  ===========  ===========
checks passed                      17           22
setup slack (worst)                +24.4 ps     +44.6 ps
hold slack (worst)                 +16.5 ps     +16.3 ps
DRC markers                        1            0
nets without parasitics            425          0
M1 wire                            1,528 um     0
=================================  ===========  ===========
