Top: clock slew behind the merger's gates
=========================================

The top's third whole run failed clocks on the slew at seven register clock pins in the merger (61.5 ps at TT against 60). Their leaf buffer stood 60 to 74 um west of its registers, at the west edge of the merger's placement region.

Two causes were found in turn, each with a partial run (``--only clocks,electrical``):

1. Regions drew clock buffers. A buffer joins the region that holds all its loads, and a buffer of the tree above the leaves whose subtree lay in the merger was moved to the region's edge, 400 um from its driver: the slew at ``clkbuf_2_2_0_clk_tap_3_out/A`` rose to 336 ps at SS against the 320 ps limit. Buffers of the tree above the leaves now join no region; leaves, whose loads are registers alone, still join their registers' region.
2. The tree builder left leaves behind the merger's clock gates up to 90 um from their registers. After both trees are built, each leaf that drives only registers moves to their centre before legalization (272 leaves moved more than 10 um). Moving them between the two tree builds did not hold: the second build put them back.

======================================  ===============  ===============  ===============  ===============
Trial (sign-off, partial runs)          Run 3            leaves moved     no clock cell    tree buffers
                                                                          in regions,      out of regions,
                                                                          leaves moved     leaves moved
======================================  ===============  ===============  ===============  ===============
clock slew at TT, worst register pin    61.5 ps (fail)   passed           63.6 ps (fail)   passed
slew at tree buffer inputs, SS          passed           336 ps (fail)    passed           passed
port skew, func SS                      29.1 ps          57.2 ps (fail)   49.1 ps (fail)   59.8 ps (fail)
router's worst clock slew, routed       60.1 ps          31.2 ps          65.2 ps          31.0 ps
======================================  ===============  ===============  ===============  ===============

The port skew of the last trial fell on the first flip-flop of a chain in the merger, which ``scan_in`` on the east edge made a port register; it went with the move of the scan pins. In the trial with no clock cell in any region, the leaves, outside the regions, were legalized back to the regions' edges.

With the scan_in pins moved and the chains' heads beside them (``top_scan_handoff.rst``), the partial run gave clocks, electrical and slack all passing, setup +29.3 ps and hold +9.7 ps. The router's own evening of the routed tree had kept nine pins over its 55 ps target in both of its rounds before these changes.
