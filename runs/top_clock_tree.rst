Top: clock trunk and taps
=========================

The top's clock runs from the port up the west edge to the spine and along it to the spine's centre, then in three branches of equal length to the three pairs of engines; the middle pair's branch runs east and back, so that all three pass the same buffers and wire. Beside each engine's clock pin stands a tap, which drives the engine and the spine slice of that engine, and every other register hangs on its nearest tap. The tree builder then builds the trees below the taps with ``-clk_nets``.

In the first run the taps' nets and the nets behind the clock gates were given to one call. Each tap's tree was balanced to its engine's insertion delay of about 360 ps at SS, but only up to the clock gates, so the registers behind them came up to 480 ps late: the clock reached ``u_engine_3/clk`` at 545 ps and ``u_merger.g_buffer[2].u_buffer.g_entry[1].word_data[29]`` at 1,388 ps, and the scan path from the merger into ``u_engine_0/scan_in[3]`` missed setup by 231 ps.

The trees behind the gates are now built first and the taps' trees after them, so that each tap's tree sees the gated trees' delay and balances it with the rest. The taps' trees still reached their engines between 55 and 212 ps after the tap, depending on how much of the merger they carried, so delay buffers ahead of the earlier taps bring every engine pin to the latest, measured at SS in three rounds.

============================================  ===============  ===============
Figure (SS, placement estimates)              First run        Balanced
============================================  ===============  ===============
earliest engine clock pin                     545 ps           810 ps
latest engine clock pin                       not measured     824 ps
top registers                                 up to 1,388 ps   1,129 to 1,186 ps
worst setup slack                             -231.3 ps        +0.2 ps
============================================  ===============  ===============

On extracted wires the engine pins spread 66 ps at SS, because the estimates before routing price the trunk and the taps' trees unlike the routed wires, and one spine register on a port path came out 60 ps after the mean::

   fail port_skew/func/SS/clk: 0.059993 ns (at most 0.04715), u_spine.g_slice[4].frozen_q[2]$_DFF_P_/CLK at 1.162, mean 1.102

A second balance on global routes, in the routing step, still left 54 ps on extracted wires. The balance now runs a third time after detailed routing, on extracted wires, and the nets of the new delay buffers are routed again before the repair on extracted wires:

=================================  ================  ================  ================
Figure (SS, extracted)             Clock tree only   + global routes   + extracted
=================================  ================  ================  ================
engine clock pins                  788 to 854 ps     690 to 744 ps     709 to 730 ps
registers on port paths            1,058 to 1,148    963 to 1,062      972 to 1,052
port skew at sign-off              60.0 ps (fail)    not run           passed
=================================  ================  ================  ================

The trunk is long: the engines' pins see about 720 ps at SS and the top's registers about 1,000 ps, of which only the part below the taps lies outside the common path of a transfer between the top and an engine. Derates on that part cost hold at the ports, where each input's delay counts from the register nearest the mean arrival.
