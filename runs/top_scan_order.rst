Top: scan chain order trial
===========================

equiv and rtl fail on the eight ``scan_in`` pins of ``u_engine_0``, which the top's chains enter after its own flip-flops while the synthesized netlist joins them to the ports. A trial put the top's flip-flops at the end of each chain instead, from engine 5's ``scan_out`` to the port, so that every engine's scan pins stay as synthesized. It was built to the final database and not taken.

With the scan pins on the east edge, as the plan has them, the way from ``scan_in`` to engine 0 crosses the die after the tester's 377 ps::

   func  SS  setup   -107.3  u_engine_0/scan_in[2]

With ``scan_in`` moved to the west edge, next to engine 0, as the integration notes have it, setup closed at +60.8 ps, but the ingress pins, which then shared that stretch of the edge, missed hold at FF::

   func  FF  hold      -3.4  u_ingress.skid_cfg$_DFF_P_/D

===========================  =====================  =====================  =====================
Figure (router, final)       Chain as planned       Top last, east pins    Top last, west input
===========================  =====================  =====================  =====================
setup, func SS               +29.1 ps               -107.3 ps              +60.8 ps
hold, func FF                +10.1 ps               +10.6 ps               -3.4 ps
port registers, SS spread    80.0 ps                42.4 ps                53.6 ps
===========================  =====================  =====================  =====================

The plan and the integration notes disagree on where ``scan_in`` stands; the order of the chain and the place of the scan inputs are the plan's to settle before the top's equiv and rtl can close.
