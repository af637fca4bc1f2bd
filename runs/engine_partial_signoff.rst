Engine: ports and memory clocks
===============================

The first routed engine was judged with ``--only slack,electrical,clocks``. Slack passed at every mode and corner (setup +14.0 ps, hold +10.4 ps), and two checks failed::

   FAIL  electrical   12 of 13 items passed, 287 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: cin_valid, res_credit, rst_n
   FAIL  clocks       8 of 10 items passed, 704 s
           fail slew/func/TT: 150.61 ps (at most 60), u_fg_lanes.opb[354]$_DFF_P_/CLK; 85 of 10367 pins over

Three inputs drove logic straight from the pin. The placement step now buffers every input and output port.

The slow clock edges were on the leaf nets that the memories' clock pins had joined after the tree was built. Each memory clock pin takes 25 fF, and ``clkbuf_leaf_28_clk``, a BUFx4, drove two of them beside 13 registers, so its net carried 60 fF. Each memory now gets a BUFx12f of its own, fed from the input of the nearest leaf, so that it sits at the leaves' level of the tree without loading them.

=========================  ==========  =========
Figure                     Before      After
=========================  ==========  =========
clock slew at TT           150.6 ps    29.9 ps
pins over 60 ps            85          0
skew of the tree at SS     25.3 ps     12.8 ps
ports without a buffer     3           0
=========================  ==========  =========

The figures after the change are those of the first whole run.
