Top: third whole sign-off run
=============================

The third whole run of the top took 45 minutes, on the engine of its sixth run, with the engines' via stacks of the kit's own vias and the taps balanced a third time on extracted wires. It passed 24 checks and ended in SIGNOFF FAIL. drc now passes: the deck ran 258 rules and found no marker outside the rules that stock blocks break too. Port skew passed at every corner (29.1 ps at SS against 47.2 ps).

Three checks failed. gatesim and levels failed only on rows of the pending list that this run no longer needed, since both passed, and the rows were removed. clocks failed on the slew at seven register clock pins behind one leaf buffer of the merger::

   FAIL  clocks       8 of 10 items passed, 295 s
           fail slew/func/TT: 61.491 ps (at most 60), u_merger.g_buffer[4].u_buffer.g_entry[7].word_data[55]$_DFF_P_/CLK; 7 of 4487 pins over

The leaf buffer ``clkbuf_leaf_4__04969_`` stands at (697, 188) um after the clock stage, 60 to 74 um west of its 16 registers at x = 755 to 771 um, so its wire alone brings the slew at the far pins to 57 ps at TT in the router's extraction. The evening of the routed tree kept that leaf over its limit in both rounds (``slew 60.1 ps, 9 pins over a limit``).

ir, equiv, rtl and crossings stayed open under their pending rows.

=========================  ===============  ===============
Figure                     Run 2            Run 3
=========================  ===============  ===============
setup slack, func SS       +18.8 ps         +55.1 ps
hold slack, func FF        +9.5 ps          +9.7 ps
port skew, func SS         60 ps            29.1 ps
clock slew at TT           58.7 ps          61.5 ps
power                      496.1 mW         500.9 mW
IR drop, VDD / VSS         - / 16.1%        15.7% / 16.3%
placed cells               20,529           20,019
cell area                  3,263 um2        3,230 um2
DRC markers                9,184 (M4.W.3)   0
mutants, all / control     -                86.7% / 100%
=========================  ===============  ===============
