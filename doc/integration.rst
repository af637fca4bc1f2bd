Integration notes
=================

``pdec_top`` is a hard block for the modem's baseband. It is delivered as GDS with a LEF abstract, a Liberty timing model per corner, the routed netlist, SPEF and the SDC of each mode. Inside it the six engines are hardened once and placed six times.

Placement in the modem
----------------------

The block's outline is a 2:1 rectangle (see the floorplan section of the plan for its size). Its south-west corner has a 60 x 60 um keep-out for the modem PLL and its loop filter: the block places nothing and routes no signal there. ``clk`` enters on the west edge just above the keep-out, next to the ingress pins. The egress pins are on the east edge, so the result receiver sits to the east.

Signals use M1 to M7. M8 and M9 carry the block's power mesh, which expects the modem's upper grid to feed it from M9 at the points that the power section of the plan gives. The IR-drop budget is 2.5% at the top and 0.5% inside an engine, 3% in all, judged at SS.

Clock and reset
---------------

The block has one clock, ``clk``, at 1.06 GHz from the modem PLL, with no other clock and no clock output. ``rst_n`` may be driven from any source: it is synchronised inside, and both its assertion and its release act on clock edges. Hold it low for at least 4 cycles. The reset figures are in the interface chapter.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, at SS, 0.63 V, 100 C:

================  ========================  ===================================
Ports             Budget outside the block  Meaning
================  ========================  ===================================
``in_*``          377 ps input delay        demodulator launch to block pin
``in_ready``      424 ps output delay       block pin to demodulator capture
``out_*``         472 ps output delay       block pin to receiver capture
``out_ready``     424 ps input delay        receiver launch to block pin
================  ========================  ===================================

Every output comes straight from a flip-flop and every input goes into one through little logic, so the neighbours see a plain registered interface.

Test
----

``test_mode`` and ``scan_en`` are 0 in operation. Scan uses eight chains from ``scan_in`` on the west edge to ``scan_out`` on the east edge, shifted at up to 100 MHz with ``scan_en`` = 1 and ``test_mode`` = 1. Capture runs at the functional clock with ``scan_en`` = 0 and ``test_mode`` = 1. In test mode the reset follows ``rst_n`` directly.
