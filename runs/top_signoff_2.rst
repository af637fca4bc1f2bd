Top: second whole sign-off run
==============================

The second whole run of the top took 47 minutes, on the engine of its fourth run. It passed 22 checks, slack among them (setup +18.8 ps, hold +9.5 ps), clocks, electrical, power, LVS and mutants, and ended in SIGNOFF FAIL. Its open rows covered gatesim, equiv, rtl, crossings and ir, and three checks failed.

The deck found a rule that the engine's own run had not reported::

   FAIL  drc          3 of 4 items passed, 2799 s
           fail rule/M4.W.3: 9184 of 'M4 vertical width may not be an even integer multiple of its minimum width'
           at (731.11, 244.28) in pdec_top, (730.90, 244.28) in pdec_top, (730.90, 247.36) in pdec_top and 9181 more

The markers lie inside every engine, on the via stacks between the rails and the M5 straps. With the 0.216 um straps the grid's generator chose stacks whose M4 pads are 96 nm high, four minimum widths, and the same arrays join the memories' M4 rails. The kit's deck, run on a 20 x 30 um clip of the engine's own GDS, found 434 of these markers there as well, so the engine's run had missed them. The stacks now keep to the kit's own vias (VIA23, VIA34, VIA45), whose M4 pads are one minimum width high; on the same clip the deck then finds no M4.W.3 and only more of the stock via rules (V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2). The narrower arrays cost drop, so the straps went to 0.312 um: the router's analysis gave 0.52% and 0.48% at 0.216 um and 0.44% and 0.41% at 0.312 um.

levels and record failed only on rows of the pending list that this run no longer needed: the engine's run covered the RTL, and the run wrote its figures.

=========================  ===============  ===============
Figure                     Run 1            Run 2
=========================  ===============  ===============
setup slack, func SS       +12.5 ps         +18.8 ps
hold slack, func FF        +7.7 ps          +9.5 ps
clock latency, SS          1,035 ps         1,013 ps
clock skew                 103 ps           98 ps
skew at port registers     67 ps            60 ps
clock slew at TT           57.2 ps          58.7 ps
power                      500.4 mW         496.1 mW
IR drop, VSS               16.3%            16.1%
placed cells               21,342           20,529
cell area                  3,330 um2        3,263 um2
DRC markers                0                9,184 (M4.W.3)
=========================  ===============  ===============
