Top: scan handoff registers and scan_in on the west edge
========================================================

equiv and rtl failed in every whole run of the top on the eight ``scan_in`` pins of ``u_engine_0``: the top's chains enter them after the top's own flip-flops, while the synthesized netlist joins them to the ports, and the sign-off's ``[[inserted]]`` entry names only ports::

   error run: [[inserted]] ports: u_engine_0/scan_in* matches no port of the final netlist

(a trial configuration with ``u_engine_0/scan_in*`` among the ports, run with ``--only equiv``). The trial recorded in ``top_scan_order.rst``, with the top's flip-flops at the end of each chain, broke the chain order of the plan and timing.

The RTL now ends each top chain on a register of its own, ``scan_handoff_q[k]``, which samples ``scan_in[k]`` in functional operation and drives ``scan_in[k]`` of engine 0. The engine's scan inputs then have the same driver in the synthesized netlist and in the layout, and the chain order stays the plan's: ``scan_in[k]``, the top's flip-flops, the handoff register, engines 0, 3, 1, 4, 2 and 5, ``scan_out[k]``.

With the handoff register beside engine 0, ``scan_in`` went to the west edge as the plan asks, at the spine's west end. The first build then missed setup by 85 ps at SS, from ``scan_in[4]`` to the first flip-flop of its chain in the merger, because a chain's stretch of the curve can lie wholly in the east. Each chain now starts on one of the eight flip-flops nearest the ``scan_in`` pins, and the long ways east and back are paths between registers.

In the IR-only and partial runs that followed, equiv, rtl and crossings passed and their pending rows were removed; the top's fourth whole run judged them again (``top_signoff_4.rst``). The floorplan check of the routed top passed with 8 chains of 561 or 562 flip-flops, all 4,495 scan flip-flops, none inverting, and ``scan_in`` west and ``scan_out`` east.
