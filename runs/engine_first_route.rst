Engine: first route
===================

The clock tree was built with the SS and FF libraries loaded, setup repaired at SS and hold at both corners with a margin of 15 ps. Global and detailed routing then ran on M1 to M6 with the platform's usual adjustment of 25% on every layer.

Global routing closed with 56 gcell edges over the adjusted capacity after the first route and 28 after the incremental route behind the repair, all of them on M6, whose supply straps already take a third of its tracks. The detailed router finished with no violation. On extracted wires, hold at FF fell 19 ps below the global-route estimate::

   SS  setup      0.1  u_psum_unit.u_psum.u_macro/wd_in[231]
   FF  hold      -3.9  u_ptr_xbar.g_ptr[3].g_level[1].level_q[12]$_DFFE_PP_/SI

Two changes followed. The detailed-routing step repairs timing once more on extracted wires, and M6 keeps 90% of its tracks in global routing. A sweep of the M6 adjustment on the clock-tree database gave these overflows:

========================  ===================
Adjustment                Edges over capacity
========================  ===================
M1 to M6 at 0.30          73
M1 to M6 at 0.25          56
M1 to M6 at 0.20          7
M6 at 0.15, others 0.25   2
M6 at 0.10, others 0.25   0
========================  ===================

The router's own timing of the final database, before and after the repair on extracted wires, and the overflow before and after the new adjustment:

======================  ==========  ==========
Figure                  Before      After
======================  ==========  ==========
setup at SS             +0.1 ps     +7.4 ps
hold at FF              -3.9 ps     +17.2 ps
overflow (edges)        28          0
======================  ==========  ==========
