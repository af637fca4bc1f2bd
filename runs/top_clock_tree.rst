Top: clock trunk and taps
=========================

The top's clock runs from the port up the west edge to the spine and along it to the spine's centre, then in three branches of equal length to the three pairs of engines; the middle pair's branch runs east and back, so that all three pass the same buffers and wire. Beside each engine's clock pin stands a tap, which drives the engine and the spine slice of that engine, and every other register hangs on its nearest tap. The tree builder then builds the trees below the taps with ``-clk_nets``.

In the first run the taps' nets and the nets behind the clock gates were given to one call. Each tap's tree was balanced to its engine's insertion delay of about 360 ps at SS, but only up to the clock gates, so the registers behind them came up to 480 ps late::

   network latency u_engine_3/clk                                          545.40
   network latency u_merger.g_buffer[2].u_buffer.g_entry[1].word_data[29]  1387.72
   -231.3  slack (VIOLATED)  u_merger...word_data[50] to u_engine_0/scan_in[3]

The trees behind the gates are now built first and the taps' trees after them, so that each tap's tree sees the gated trees' delay and balances it with the rest. The taps' trees still reached their engines between 55 and 212 ps after the tap, depending on how much of the merger they carried, so delay buffers ahead of the earlier taps bring every engine pin to the latest, measured at SS in three rounds.

============================================  ===============  ===============
Figure (SS, placement estimates)              First run        Balanced
============================================  ===============  ===============
earliest engine clock pin                     545 ps           810 ps
latest engine clock pin                       not measured     824 ps
top registers                                 up to 1,388 ps   1,129 to 1,186 ps
worst setup slack                             -231.3 ps        +0.2 ps
============================================  ===============  ===============

The trunk is long: the engines' pins see about 700 ps at SS, and the top's registers about 1,040 ps. Only the part below the taps is outside the common path of a top-to-engine transfer.
