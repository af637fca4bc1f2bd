Top: the M8 and M9 mesh and the drop at the engines
===================================================

The top's first three whole runs dropped 15.7% to 16.3% against 2.5%. The first mesh had M8 and M9 straps of 1.6 um at 43.2 um, fed every 86.4 um in both directions, so half the M9 straps had no feed at all; an estimate of the M9 straps alone between feed points, at the 0.401 ohm a square that the sign-off reads on M7 to M9, gave about 90 mV, against 99 mV and 103 mV measured.

M8 and M9 carry no signal at the top, so their straps are now 1.8 um, the widest under the deck's 2 um limit (M8.W.5, M9.W.5), VDD and VSS in turn every 10.8 um. The upper grid that feeds them is modelled by straps over every second M8 strap of each net, 43.2 um apart, which feed every M9 strap of that net where they cross: 333 points on VDD and 370 on VSS, written from the floorplan by ``make feed-points``.

=================================================  ================  ================  ====================
Run (``signoff run --only ir`` unless whole)       VDD               VSS               worst place
=================================================  ================  ================  ====================
top sign-off 3, first mesh                         15.73%            16.30%            u_engine_5, u_engine_3
new mesh and feed points                           5.38%             5.08%             u_engine_0, u_engine_4
and M7 straps at the engines' centre lines         4.49%             3.45%             u_engine_2, u_engine_4
(top sign-off 4, whole)
M8 strap over every engine pin                     2.25%             1.65%             u_engine_2, u_engine_4
=================================================  ================  ================  ====================

With the new mesh the top's own cells drop by at most 7 mV and the mesh under 1 mV; the rest is at the engines. The analysis feeds each engine with its power as the engine's own run measured it (83.1 mW), and the segment currents show that the share of each M6 pin enters the pin at its middle and leaves it through the nearest M7 strap of its net: with that strap 3.6 um away, 4 mA ran along the 0.288 um pin. Over each engine the M7 straps now come from the engine's own grid, placed so that a VDD and a VSS strap stand 0.35 um either side of its centre line. That took 0.9 and 1.6 points off, and left 28.3 mV at the centre of ``u_engine_2``, where about 10 mA of each pin passes through one via stack from M6 to M8. More straps and cuts along that line are the next step; in the part, the engine's own grid spreads its current along the whole pin, and its own run judges that (0.44%).

A third IR-only run, made while the engine's seventh run was emptying its report folder, read the engines without power and gave 0.20% and 0.30%. The commit message of 0d346ea quotes those figures; they are not the design's, and the whole run above replaces them.

A trial in a scratch checkout, not taken, added two more straps of each net beside the centre pair over every engine (six in all, 0.7 um apart): ``--only ir`` then gave 3.64% on VDD at ``u_engine_2`` and 3.19% on VSS at ``u_engine_4``, so the straps alone do not close the gap.

M8 over every pin
-----------------

The segment currents of the fourth whole run showed that the drop at an engine's centre came from the run along the M7 strap: a pin's share, about 6 mA, rose to M7 next to the pin's middle and then ran up to 10.8 um along the 0.544 um strap to the nearest M8 strap of its net. M8 carries no signal, so the M8 straps now lie over the M6 pins themselves, 1.6 um wide, VDD and VSS in turn every 2.7 um like the pins, with the 1.1 um that the deck asks between wide M8 straps. The lower row is mirrored and its pins lie 0.54 um off the upper row's, so the grid script centres the straps between the two phases, which it reads from the engines' pins; a 1.6 um strap covers both. The upper grid's rows are now set in the feed point script (one strap of each net every 43.2 um, VSS 5 um above the core's edge), where before they followed every second M8 strap; for the earlier floorplan it writes the same 333 and 370 points as before.

An IR-only run on this layout, in a scratch checkout with the engine's eighth sign-off report, gave::

   PASS  drop/VDD  2.2522 % (at most 2.5), 14.2 mV at u_engine_2 (616.152, 317.79)
   PASS  drop/VSS  1.6535 % (at most 2.5), 10.4 mV at u_engine_4 (429.048, 80.73)

The pin's share now leaves the pin through one stack to M8 (5.5 mA through the V6 cuts next to the pin's middle) and spreads along the M8 strap to the M9 straps on either side, the nearest 5.5 um away at ``u_engine_2``. The upper row drops 14.2 mV at all three engines and the lower row 10.4 to 13.1 mV. No signal uses M8, but the stacks to M8 stand on new places of M7, so the router's result changed: the flow's final report, from the router's own extraction, gave a worst setup slack at SS of +23.5 ps, against -4.7 ps for the layout before it, and hold at FF of +10.3 ps against +10.4 ps.

