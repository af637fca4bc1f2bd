Integration
===========

``pdec_top`` is a hard block for the modem's baseband in ASAP7. It runs on one clock of 1.06 GHz (943 ps) and is closed at SS, 0.63 V, 100 C with 5% OCV, with hold also met at FF. Inside it six copies of one hardened engine, ``pdec_engine``, sit in two rows around a spine of top logic. The block is delivered with the views listed under Hand-off files. The ports and their protocol are described in the interface chapter, and this chapter gives what is needed to place, power, clock, time and test the block.

Release 1.2 is a new layout of both levels from release 1.1's RTL, with spare cells in the base layers of both (42 clusters of 20 cells in the engine, 89 at the top, every standard-cell site within 30 um of one), so that a later fix can be made in the metal and via layers alone. Outlines, pins and pin order, power pins and the constraints are release 1.1's. Release 1.1 changed the result packet's metric field for candidates that fail the CRC (interface chapter). The hand-off's SDC files are self-contained, one for each level, mode and corner, and its SPEF files are the sign-off's own extraction (Hand-off files).

Outline
-------

Both outlines were frozen at RTL freeze.

===============  ===================  ===================  ==========================================
Level            Die (um)             Core, x and y (um)   Layers
===============  ===================  ===================  ==========================================
``pdec_top``     797.472 x 398.520    1.080 to 796.392,    signals M2 to M7, supply M8 and M9
                                      1.080 to 397.440
``pdec_engine``  238.032 x 159.300    1.080 to 236.952,    signals M2 to M6, supply pins M6
                                      1.080 to 158.220
===============  ===================  ===================  ==========================================

M1 carries the cells' pins and no routing at either level. The engines are placed as follows, with the lower-left corner of each outline in the top's coordinates:

===============  ===========  ====================  ==========================================
Instance         Orientation  Lower-left (um)       Ports
===============  ===========  ====================  ==========================================
``u_engine_0``   R0           1.104, 238.140        down, toward the spine
``u_engine_1``   R0           249.120, 238.140      down
``u_engine_2``   R0           497.136, 238.140      down
``u_engine_3``   MX           62.016, 1.080         up, toward the spine
``u_engine_4``   MX           310.032, 1.080        up
``u_engine_5``   MX           558.096, 1.080        up
===============  ===========  ====================  ==========================================

The spine between the rows is 77.760 um high (y 160.380 to 238.140), and the engines of a row stand 9.984 um apart. The top logic fills the spine, the region above the keep-out at the west end and the region east of the upper row.

Keep-out
~~~~~~~~

The south-west corner, x and y from 0 to 60 um, is kept out for the modem's PLL and its loop filter. It has no placement rows, no cells and no taps, and M1 to M7 are obstructed over it, so no signal wire of the block passes there. The block's M8 and M9 supply straps do cross it (see Power). Nothing else of the block reaches into it.

Pins
----

Every signal pin is a 0.084 x 0.024 um shape on M4, 0.084 um deep from the die edge, at x 0 to 0.084 on the west edge and x 797.388 to 797.472 on the east edge. The north and south edges carry no signal pin. The spans below were read from the routed layout of the top of release 1.0 and give the y range covered by the pins of each bus. The floorplan keeps each group inside the region in the last column, and the exact positions can move within it when the layout is rebuilt, so the hand-off LEF is the reference.

==============  ================================  ====  =====  ======================  ==================
Interface       Ports                             Dir   Edge   Span, y (um)            Region, y (um)
==============  ================================  ====  =====  ======================  ==================
clock           ``clk``                           in    west   63.936 to 63.960        62 to 64
ingress         ``in_llr[47:0]``                  in    west   175.200 to 191.448      64 to 224.14
ingress         ``in_frozen[7:0]``                in    west   190.272 to 191.832      64 to 224.14
ingress         ``in_tag[7:0]``                   in    west   187.392 to 190.200      64 to 224.14
ingress         ``in_last``                       in    west   190.848 to 190.872      64 to 224.14
ingress         ``in_cfg``                        in    west   191.616 to 191.640      64 to 224.14
ingress         ``in_ready``                      out   west   191.904 to 191.928      64 to 224.14
ingress         ``in_valid``                      in    west   191.520 to 191.544      64 to 224.14
reset           ``rst_n``                         in    west   196.704 to 196.728      64 to 224.14
test            ``scan_en``                       in    west   175.008 to 175.032      64 to 224.14
test            ``test_mode``                     in    west   175.104 to 175.128      64 to 224.14
test            ``scan_in[7:0]``                  in    west   235.392 to 236.088      226.14 to 236.14
test            ``scan_out[7:0]``                 out   east   162.432 to 163.128      162.38 to 396.52
egress          ``out_valid``                     out   east   199.296 to 199.320      162.38 to 396.52
egress          ``out_ready``                     in    east   199.392 to 199.416      162.38 to 396.52
egress          ``out_last``                      out   east   199.488 to 199.512      162.38 to 396.52
egress          ``out_data[63:0]``                out   east   199.584 to 225.720      162.38 to 396.52
==============  ================================  ====  =====  ======================  ==================

The ingress pins interleave within 175.200 to 191.832 um. The demodulator therefore sits to the west and the result receiver to the east. The engine's own pins lie on its spine edge on M5, and its supply pins are its M6 straps.

Power
-----

The block has one supply pair, VDD and VSS, and no power domains or switches. Its supply pins are its M9 straps, which the modem's upper grid is expected to feed from above.

======  =====  ======  ========  ======================================  ==================
Net     Layer  Straps  Width     Centre lines, x (um)                    Length, y (um)
======  =====  ======  ========  ======================================  ==================
VDD     M9     37      1.8 um    16.880 + 21.6 k, k = 0 to 36            1.071 to 397.449
VSS     M9     37      1.8 um    6.080 + 21.6 k, k = 0 to 36             1.071 to 397.449
======  =====  ======  ========  ======================================  ==================

Below the pins the grid has these straps:

========  ==========  ===========  ==============================================================
Layer     Direction   Width        Arrangement
========  ==========  ===========  ==============================================================
M9        vertical    1.8 um       VDD and VSS in turn every 10.8 um (the pins above)
M8        horizontal  1.6 um       VDD and VSS in turn every 2.7 um over the whole die, 147 in all,
                                   centred over the engines' M6 pins
M7        vertical    0.544 um     one pair every 10.8 um, over each engine a VDD and a VSS strap
                                   0.35 um either side of its centre line
M6        horizontal  0.288 um     engine supply pins, VDD and VSS in turn every 2.7 um, and the
                                   top cells' own straps at 5.4 um
M5        vertical    0.12 um      top cells, 5.4 um pitch (0.312 um inside the engines)
M1, M2    horizontal  0.018 um     rails of every row
========  ==========  ===========  ==============================================================

M8 and M9 carry no signal.

Feed points
~~~~~~~~~~~

The IR-drop figures below assume the modem's upper grid as the block's sign-off models it, with straps running east to west, one for each net every 43.2 um, each joined to every M9 strap of its net that it crosses. A grid that feeds the M9 straps at least at these points, with no more resistance above them, keeps the figures.

======  ====================================  ====  ===========  ======
Net     Upper grid straps, y (um)             Rows  M9 straps    Points
======  ====================================  ====  ===========  ======
VDD     16.880 + 43.2 k, k = 0 to 8           9     37           333
VSS     6.080 + 43.2 k, k = 0 to 9            10    37           370
======  ====================================  ====  ===========  ======

``make feed-points`` writes the points from the top's floorplan.

IR drop
~~~~~~~

The static IR-drop limit of 3% is shared as 2.5% at the top and 0.5% inside an engine, because the two drops add. Both are judged at SS with the power of the same runs.

========  ======  =================  =================  ==============================  ==================
Level     Share   VDD                VSS                Worst place                     Run
========  ======  =================  =================  ==============================  ==================
top       2.5%    2.28% (14.3 mV)    1.67% (10.5 mV)    ``u_engine_2`` (VDD),           release 1.3, top
                                                        ``u_engine_4`` (VSS)
engine    0.5%    0.442% (2.78 mV)   0.418% (2.63 mV)   at the channel buffer           release 1.3, engine
                                                        ``u_input.u_chan_0``
sum       3%      2.72%              2.09%
========  ======  =================  =================  ==============================  ==================

The top's analysis feeds each engine's M6 pins with the engine's own signed-off power of 84.06 mW. That power counts every memory twice, once with its own energy from the kit's Liberty and once with the 1.2 mW for each memory that the engine's limits add. The power and the IR drop are therefore conservative estimates. The parts at SS on the workload:

=======================================  =========  ===================
Part                                     Power      Run
=======================================  =========  ===================
engine standard cells                    18.97 mW   release 1.3, engine
engine memories (14), kit Liberty        48.29 mW   release 1.3, engine
engine memories, 1.2 mW each added       16.80 mW   release 1.3, engine
engine, signed off                       84.06 mW   release 1.3, engine
top standard cells                       2.97 mW    release 1.3, top
six engines at 84.06 mW                  504.36 mW  release 1.3, top
block, signed off                        507.32 mW  release 1.3, top
=======================================  =========  ===================

Without the added 1.2 mW for each memory, the same runs come to 67.26 mW for an engine and 406.52 mW for the block. The spare cells take 0.056 mW of the engine's and 0.117 mW of the top's standard-cell power.

Clock
-----

``clk`` is the only clock. It enters on the west edge just above the keep-out and feeds a trunk along the spine to a tap beside each engine's clock pin, and every top register hangs on its nearest tap. The block has no clock output. The constraints drive ``clk`` with a BUFx4 and count 28 ps of setup and 8 ps of hold uncertainty.

The port budgets count from the mean clock arrival at the registers that drive and take the ports. For its own registers on these interfaces to be balanced with the block's, the modem must bring ``clk`` to the block's pin earlier by the latency below:

======  ====================================  ==========================  ===================
Corner  Mean latency, pin to port registers   Spread at port registers    Run
======  ====================================  ==========================  ===================
SS      998 ps                                46.5 ps (limit 47.2 ps)     top sign-off 6
TT      730 ps                                39.5 ps                     top sign-off 6
FF      576 ps                                35.5 ps                     top sign-off 6
======  ====================================  ==========================  ===================

The worst clock slew inside the block is 23.0 ps at TT (top sign-off 6). Inside each engine the mean latency from its clock pin to its registers is 332 ps at SS, 232 ps at TT and 177 ps at FF (engine sign-off 10).

Reset
-----

``rst_n`` is active low and may come from any source, since a two-flip-flop synchroniser samples it. Its path from the pin is bound to one period without clock latency and has no hold requirement. In functional operation it must stay low for at least 4 cycles of ``clk``. In test mode one cycle is a complete reset. The edges on which each event takes effect, and what a reset drops and restores, are given in the Reset section of the interface chapter.

=====================  ==============================================  ==============================================
Port                   During reset                                    After release
=====================  ==============================================  ==============================================
``in_ready``           low from edge 7 after ``rst_n`` is sampled low  high from edge 7 after ``rst_n`` is sampled
                                                                       high
``out_valid``          low from edge 7                                 low until the first result
``out_data``,          not reset, meaningless while ``out_valid`` is   the same
``out_last``           low
``scan_out``           the last register of each chain                 the same, meaningless outside test
=====================  ==============================================  ==============================================

A beat taken on the last edge before ``in_ready`` falls is dropped, and no port transfers while the logic behind it is in reset.

Port timing
-----------

The budgets below are the time outside the block, counted from the mean clock arrival at its registers, at SS with 5% OCV on cells and nets, 28 ps setup and 8 ps hold uncertainty. Every input is driven by a BUFx4 and every output carries 8 fF. An early budget of 0 means that the modem's register on the far side, clocked at the mean arrival, covers hold with its own clock-to-output.

Top
~~~

Functional mode, 943 ps, ``scan_en`` and ``test_mode`` at 0:

=================================================  ===  ===========  ===========  ============================================
Ports                                              Dir  Late         Early        Reason
=================================================  ===  ===========  ===========  ============================================
``in_valid``, ``in_llr``, ``in_frozen``,           in   377 ps       0            demodulator launch to the pin
``in_tag``, ``in_cfg``, ``in_last``
``in_ready``                                       out  424 ps       0            pin to demodulator capture
``out_valid``, ``out_data``, ``out_last``          out  472 ps       0            pin to receiver capture
``out_ready``                                      in   424 ps       0            receiver launch to the pin
``scan_in``                                        in   377 ps       0            tester's share, for capture at speed
``scan_out``                                       out  377 ps       0            tester's share, for capture at speed
``rst_n``                                          in   943 ps       not timed    sampled only by the synchroniser, counted
                                                                                  from the pin without clock latency
``scan_en``, ``test_mode``                         in   constant 0   constant 0   static in functional operation
=================================================  ===  ===========  ===========  ============================================

In shift mode (10 ns, ``scan_en`` and ``test_mode`` at 1) every port but these two has 4 ns late and 0 early, 40% of the period. Against these budgets the top's worst setup slack is +46.9 ps at SS, on a functional path inside the merger, and its worst hold slack +9.2 ps at FF, on a scan hop (top sign-off 6).

Engine constraint set
~~~~~~~~~~~~~~~~~~~~~

One constraint set serves all six engine instances. It is the engine's budget against the spine and sets the timing of the engine's hand-off views. The table gives the set after its one rebudget, whose reasons are in the timing budgets of the plan.

=================  ============================================  ====  ========  =======  ==========================================
Port group         Ports                                         Dir   Late      Early    Reason
=================  ============================================  ====  ========  =======  ==========================================
candidate input    ``cin_valid``, ``cin_cfg``, ``cin_error``,    in    470 ps    -30 ps   midway between the spine's use on the
                   ``cin_ctx``, ``cin_llr``, ``cin_frozen``,                              farthest instance and what the engine's
                   ``cin_tag``, ``cin_last``                                              input registers accept
result credit      ``res_credit``                                in    500 ps    -40 ps   as the candidate input
reset              ``rst_n``                                     in    560 ps    -10 ps   as the candidate input
scan input         ``scan_in``                                   in    500 ps    -60 ps   as the candidate input
credit return      ``cin_credit``, ``cin_credit_ctx``            out   610 ps    0        midway between the spine's need and what
                                                                                          the engine's flip-flops leave
result output      ``res_valid``, ``res_data``, ``res_last``     out   645 ps    0        as the credit return
scan output        ``scan_out``                                  out   640 ps    0        the tester's 377 ps at the top's port
                                                                                          and the way there from the last engine
reset, shift       ``rst_n``                                     in    5,500 ps  -10 ps   the tester's 4,000 ps and the reset bypass
scan, shift        ``scan_in``, ``scan_out``                     both  4,500 ps  as func  the tester's 4,000 ps and the way to
                                                                                          the top's ``scan_out``
others, shift      all other ports above                         both  4,000 ps  as func  40% of the 10 ns shift period
=================  ============================================  ====  ========  =======  ==========================================

``scan_en`` and ``test_mode`` are constant in each mode. The flat run judges every instance against this set, by the time used outside each port group (budget slack) beside the path slack, in both modes at SS and FF.

Scan and test
-------------

Every flip-flop of the block is a scan flip-flop, and the memories are in no chain. The eight chains run from the west edge to the east edge. Chain k starts at ``scan_in[k]`` on one of the top flip-flops nearest the pins, passes the top's flip-flops to the handoff register ``scan_handoff_q[k]``, then runs through chain k of the engines in the order 0, 3, 1, 4, 2 and 5, and leaves at ``scan_out[k]``. Every chain is non-inverting from pin to pin.

==========  ======================  ======================  ==========
Chains      Top flip-flops          Each engine's chain     Length
==========  ======================  ======================  ==========
0           573                     1,302                   8,385
1 to 7      573                     1,301                   8,379
==========  ======================  ======================  ==========

The top has 4,584 scan flip-flops and each engine 10,409, the spare flip-flops (89 and 42) included, split as evenly as the eight chains allow (release 1.2's layouts), 67,038 in all. One full load takes 8,385 shift cycles, 83.9 us at the 100 MHz shift clock.

=============  ==============  ===============  ==========  ================================================
Operation      ``scan_en``     ``test_mode``    Clock       Timed as
=============  ==============  ===============  ==========  ================================================
shift          1               1                100 MHz     shift mode, 4 ns in and out
capture        0               0 or 1           943 ps      functional mode, ``scan_in`` and ``scan_out``
                                                            at 377 ps
=============  ==============  ===============  ==========  ================================================

``scan_en`` selects every flip-flop's scan input and enables every clock gate through a buffer tree, and is never registered. ``test_mode`` changes only the reset. With ``test_mode`` at 1 the synchroniser and every stage of the reset pipeline, the engines' stages included, are bypassed, so that ``rst_n`` acts on the next edge and scan patterns control the reset. That path from ``rst_n`` to the registers is timed at 943 ps only with ``test_mode`` at 0, so ``rst_n`` must not change in a cycle that is captured at speed with ``test_mode`` at 1.

Spare cells
-----------

Both levels hold spare cells in the base layers for fixes in metal alone (plan, floorplan chapter, spare cells): 42 clusters in each engine and 89 at the top, every standard-cell site within 30 um of one. A cluster holds one scan flip-flop, two AO22, three inverters, a BUFx4, NAND2, NOR2, AND2, AO21, OA21, two AO32, an AO332 and an OA332, all LVT and of drive 2, and four TIELO cells. The cells are named ``spare_NN_KIND_INDEX`` and found by ``get_cells spare_*``. Their inputs are tied low and their outputs open. The flip-flop is on the clock tree and in a scan chain, with its data input tied. Every spare cell is placed fixed and dont_touch, so a fix lifts dont_touch on the cells that it rewires, as the flow's ECO stage does (``make eco``). At the top a fix takes, among the spare flip-flops within 30 um of the register that it joins, the one whose clock arrives nearest to that register's; for every spine slice register one lies within 40 ps at SS and FF (``make checks``, check spare_fixes, whose report lists it). A fix that needs a second cell of a kind that a cluster holds once finds it within 60 um (50.0 um in the engine, 51.3 um at the top on release 1.2's layouts).

Hand-off files
--------------

``make handoff`` writes ``build/handoff/``, building first whatever it needs. Every file is made from the same commit, which the manifest records with each file's size and sha256. The target fails when a view is missing or empty, when a clock-to-output arc of a Liberty view is not faster at FF than at TT and at TT than at SS, when the top's GDS does not place the engine once for each instance, or when the last flat run did not pass.

The SPEF files are the sign-off's own extraction of the final layout, with the kit's rules and the cut resistances of the kit's RC settings. The kit has one set of extraction rules, so the three SPEF files of a level are the same extraction under each corner's name. The router's extraction, which the flow times with, reads the worst functional setup slack at SS 6 ps lower at the engine and 19 ps lower at the top than the sign-off does.

Each SDC file is the level's constraint set with its port budgets written against a named pin. The constraint set counts the budgets from the mean clock arrival at the level's registers through the sign-off's budget helper, which gives the clock pin of the register nearest that mean once the tree is built, memories and clock gates left out. The hand-off writes that pin into every budget as ``-clock clk -reference_pin``, so the files source nothing. The pin is picked on the level's SPEF at each corner. The corners pick different pins, so there is one file for each level, mode and corner (``pdec_engine_func_SS.sdc`` and so on), and the manifest names each pin. Writing the files fails when a constraint sources another file or when a budget cannot be written out.

OpenSTA misreads the kit's clock gate (``ICGx1``) once ``SE`` is tied high, as in shift mode. Its falling arc from ``CLK`` to ``GCLK`` carries the condition ``ENA`` or ``SE``, which then holds, and the timer drops the unconditional arc, so no rising edge reaches the gated registers. The sign-off and the hand-off's own sessions read the kit's sequential Liberty without that one condition, and an OpenSTA session on the hand-off must do the same.

``make handoff-timing`` times the hand-off alone in a fresh session for each level, mode and corner, with the kit's Liberty and, at the top, the engine's hand-off Liberty, and writes the worst setup and hold slack of each to ``build/handoff_timing/slack.tsv``. ``make handoff-compare`` holds that table against the reports of the last sign-off run of each level and fails where a slack differs by more than 1 ps, unless the difference is listed with its cause.

====================  =======================================  =========================  ==============================
Contents              Levels                                   Views                      Built by
====================  =======================================  =========================  ==============================
GDS                   engine, and the top with the six         one each                   ``make handoff``, from
                      engines merged                                                      ``make BLOCK=... gds``
LEF abstract          engine, top                              one each                   ``make handoff``, the
                                                                                          engine's from ``make views``
Liberty               engine, top                              SS, TT and FF              ``make handoff``, the
                                                                                          engine's from ``make views``
routed netlist        engine, top                              one each                   ``make handoff``, from
                                                                                          ``make BLOCK=... route``
SPEF                  engine, top                              one per corner             ``make handoff``
SDC                   engine, top                              ``func`` and ``shift``,    ``make handoff``
                                                               one per corner
flat timing reports   top with all six engines                 both modes at SS and FF    ``make handoff``
manifest              every file above                         size, sha256, commit       ``make handoff``
====================  =======================================  =========================  ==============================

Estimates and models
--------------------

The memories are the kit's abstract macros (``fakeram_256x64``, ``fakeregfile_128x64``, ``fakeram7_64x256`` and ``fakeram7_256x32``), 14 in each engine and 84 in the block. The kit ships no drawing of them, so they are empty cells in the GDS with their pins in the LEF, and the DRC of both levels takes them as black boxes. The testbench uses its own models of them, because the kit's models are wrong or empty. These figures rest on estimates or on those models:

=======================  ========================================================  ==============================
Figure                   Rests on                                                  Run
=======================  ========================================================  ==============================
power, 507.32 mW block,  each memory's Liberty energy plus an added 1.2 mW for     release 1.3, top,
84.06 mW per engine      every memory (100.8 mW of the block's), so the memories   release 1.3, engine
                         count twice
IR drop, every figure    the same power, and the upper grid as modelled under      release 1.3, top,
                         Feed points                                               release 1.3, engine
memory timing            one typical view for every corner, with a derate of 10%   every timing run
                         late and early, twice the cells'
memory hold              about 50 ps at every corner, covered by five BUFx2 on     Plan, Floorplan
                         every memory input
=======================  ========================================================  ==============================

DRC classes left
~~~~~~~~~~~~~~~~

Both levels are free of DRC markers outside the rule classes that stock blocks of the kit break too. Those classes are counted apart from the faults and left, because the stock blocks show the same markers. At engine sign-off 10 the engine counted 87,128 such markers in 12 rules, and at top sign-off 6 the top counted 740,387 in 15 rules, on the windows that the sign-off draws.

=======  ======================  ===========================================  ==========================
Level    Rule                    Where                                        Markers
=======  ======================  ===========================================  ==========================
engine   V2.M3.AUX.2             via arrays of the supply grid                38,811
engine   V4.M5.AUX.2             via arrays of the supply grid                25,017
engine   V5.M6.AUX.2             via arrays of the supply grid                12,423
engine   nine other rules        cells' own shapes and M4/M5 spacing          10,877
top      V7.M8.AUX.2             V7 arrays where M7 straps cross M8 straps    305,461
top      V2.M3.AUX.2             via arrays of the supply grid                150,290
top      V4.M5.AUX.2             via arrays of the supply grid                139,362
top      V6.M7.AUX.2             via arrays of the supply grid                57,189
top      V5.M6.AUX.2             via arrays of the supply grid                51,063
top      ten other rules         cells' own shapes and M4/M5 spacing          37,022
=======  ======================  ===========================================  ==========================

The counts are those of engine sign-off 10 and top sign-off 6. Each rule is one that the kit's stock blocks break too, so the sign-off counts its markers apart and does not judge them.

Known limitations
-----------------

===========================================================  ====================================  ==============================
Limitation                                                   Figure                                Run
===========================================================  ====================================  ==============================
The top's IR drop is close to its share and holds only       2.28% of 2.5% on VDD                  release 1.3, top
with the upper grid feeding at every point of Feed points
Power and IR drop are conservative, because every memory     100.8 mW of 507.32 mW added           release 1.3, top
counts with its Liberty energy and another 1.2 mW
Memory timing comes from one typical view with a doubled     engine setup +37.9 ps at SS, hold     release 1.3, engine
derate                                                       +17.0 ps at FF
The scan hops have the thinnest port budgets                 +12.0 ps inside the engine, +16.9     engine sign-off 10,
                                                             ps outside                            flat timing 7
The time that the top uses outside an engine moves with      up to 110 ps for the reset            flat timing 4 to 6
each rebuild of the top, whose flow does not see the
engine's budgets
DRC ran on the windows that the sign-off draws, not on       77 of 384 windows (engine),           engine sign-off 10,
the whole die                                                640 of 3,200 (top)                    top sign-off 6
The memories are empty cells in the GDS and black boxes      84 memories                           engine sign-off 10
in DRC
Antenna rules and scan fault coverage were not judged,       not applicable at sign-off            engine sign-off 10,
and no test patterns are delivered                                                                 top sign-off 6
Four of the top's 30 mutants survive, and none changes what  26 of 30 caught                       top sign-off 6
the ports show in functional operation
Four of the engine's mutants survive, traced to changes      27 of 30, 19 of 20 caught             engine draw, bench of
that the ports can't show                                                                          commit 924635a
===========================================================  ====================================  ==============================
