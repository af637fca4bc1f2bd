Top: scan enable, reset hold and the scan ports
===============================================

The routed top was judged three times with ``--only slack,electrical,clocks`` before its whole run.

The first run found a slow scan enable at one engine and hold missed in shift mode::

   fail slew/func/SS: 1 pins over; worst u_engine_4/scan_en 0.275 ns (at most 0.227)
   fail hold/shift/SS: -0.10999 ns (at least 0), rst_n to u_reset.u_sync.stage1$_DFF_P_/D; 1 of 9520 endpoints miss

The engine's ``scan_en`` pin carried the first level of the engine's scan-enable tree, spread over the whole engine; the engine now puts one buffer behind each of its constant ports. The reset's hold is cut in functional mode and timed in shift mode, which the flow did not load, so the flow now times both modes at SS and FF.

The second run, on the engine of its third whole run, found the merger's scan-enable slew buffer outside the merger region (see the merger region record) and one scan input 2.6 ps short::

   fail slew/func/SS: 97 pins over; worst u_merger.g_buffer[2].u_buffer.g_entry[2].word_data[8]$_DFF_P_/SE 0.4358 ns (at most 0.32)
   fail setup/func/SS: -0.002622 ns (at least 0), scan_in[4] to u_merger.g_buffer[2].u_buffer.g_entry[1].word_data[22]$_DFF_P_/SI

The router's own extraction gave that path +14.2 ps, so sign-off read it 17 ps slower. Setup repair at the top now aims at 20 ps, at global routing and on extracted wires.

=========================  ===============  ===============  ===============
Figure                     First            Second           Third
=========================  ===============  ===============  ===============
setup slack                +7.3 ps          -2.6 ps          +12.5 ps
hold slack                 -110.0 ps        met              +7.7 ps
pins over slew             1                97               0
checks of the three        2 failed         2 failed         all passed
=========================  ===============  ===============  ===============
