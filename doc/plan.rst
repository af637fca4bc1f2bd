Plan
====

kallichore-pdec is the PDCCH polar decoder of a 5G NR handset modem. It decodes every blind-decoding candidate with a successive-cancellation list (SCL) decoder of list size 8, checks the CRC against up to eight RNTIs and returns the DCI payload. Six identical engines (``pdec_engine``, instances ``u_engine_0`` to ``u_engine_5``) sit in two rows around a spine of top logic (``pdec_top``). The design is built in ASAP7 for one clock of 1.06 GHz (943 ps) and closed at SS, 0.63 V, 100 C with 5% OCV, with hold also met at FF.

The ports, packets, results and reset behaviour are in the interface chapter. This chapter is the rest of the specification: the decoding rules, which fix every result bit, the engine and top micro-architecture, and the floorplan, clock, power and timing budgets with their derivations.

Levels and modes
----------------

=========  ===============  ==========================  ================  ==============================
Level      Module           Instances                   Signal layers     Estimate
=========  ===============  ==========================  ================  ==============================
partition  ``pdec_engine``  ``u_engine_0`` to ``_5``    M1 to M6          28,000 cells, 14 SRAMs
top        ``pdec_top``     one                         M1 to M7          15,000 cells
=========  ===============  ==========================  ================  ==============================

M8 and M9 carry power at the top. There is one clock, ``clk``. Two modes are timed:

======  ========  ===========  =============  =========================================
Mode    Period    ``scan_en``  ``test_mode``  Use
======  ========  ===========  =============  =========================================
func    943 ps    0            0              functional operation and scan capture
shift   10 ns     1            1              scan shift at 100 MHz
======  ========  ===========  =============  =========================================

Corners are the kit's SS, TT and FF. Setup and hold are met at SS and FF. Power and IR drop are judged at SS.

Decoding
--------

The decoder follows the PDCCH coding chain of 3GPP TS 38.212 (NR, Multiplexing and channel coding), section 7.3: CRC attachment with 24 leading ones and RNTI scrambling (7.3.2), and polar coding with the input bit interleaver (I_IL = 1, section 5.3.1.1) and no parity-check bits (7.3.3, section 5.3.1). Rate recovery is done by the demodulator, so the decoder receives the N LLRs of the code bits d_0 to d_N-1 and the frozen flag of each bit index u_i. The frozen set is the demodulator's choice, and the decoder does not check it.

Every rule below is exact. The reference model and the RTL follow the same rules, so their results agree bit for bit.

Number formats
~~~~~~~~~~~~~~

=================  ===========  ===============================================
Quantity           Width        Range
=================  ===========  ===============================================
channel LLR        6 bits       -32 to 31, sign-extended on reading
internal LLR       8 bits       -127 to 127, saturating
path metric        12 bits      0 to 4095, unsigned, saturating
CRC syndrome       24 bits      one per path
=================  ===========  ===============================================

f and g
~~~~~~~

For LLRs a and b and a partial-sum bit s::

   f(a, b)    = sgn * min(|a|, |b|),  sgn = -1 if exactly one of a, b is negative, else +1
   g(a, b, s) = sat(b + a) if s = 0,  sat(b - a) if s = 1

sat() clips to -127 to 127. The hard decision of an LLR L is 1 when L < 0, else 0.

Successive-cancellation tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The code is x = u G_N with G_N the n-fold Kronecker power of F = [[1, 0], [1, 1]] (no bit reversal). A node at level l covers 2^l consecutive bit indices [a, a + 2^l). The root is the node at level n. For a node with input LLRs y of length 2^l (the channel LLRs at the root):

- its left child gets f(y_k, y_k+h) for k = 0 to h - 1, with h = 2^(l-1),
- once the left child is decoded, with partial sums beta_L, the right child gets g(y_k, y_k+h, beta_L,k),
- once the right child is decoded, with partial sums beta_R, the node's partial sums are (beta_L xor beta_R, beta_R).

A leaf (level 0) has one LLR L_i and decides u_i. Its partial sum is u_i.

Path metrics and the list
~~~~~~~~~~~~~~~~~~~~~~~~~

The list always holds eight paths, numbered 0 to 7. Before the first bit, every path has the same empty history, path 0 has metric 0 and paths 1 to 7 have metric 4095. Each path runs the tree above with its own decisions.

At a frozen leaf every path decides u_i = 0, its metric grows by the magnitude of L_i if L_i < 0, and the path keeps its number.

At an information leaf each path p gives two candidates, c = 2p + u for u = 0 and 1, with metric PM_p plus the magnitude of L_i when u differs from the hard decision of L_i, and PM_p otherwise. All sums saturate at 4095. Candidate c ranks before candidate d when its metric is smaller, or when the metrics are equal and c < d. The eight candidates of ranks 0 to 7 survive, and the candidate of rank r becomes path r, with the whole history of its parent p = c / 2 and the decision u = c mod 2.

Because paths 1 to 7 start at 4095, the list fills with true paths over the first three information bits.

CRC check
~~~~~~~~~

The information leaves, in increasing bit index, carry c'_0 to c'_K-1, the interleaved CRC-attached payload: c'_k = c_Pi(k) with the pattern of section 5.3.1.1 for K_IL,max = 164 (table 5.3.1.1-1). The payload is a_0 to a_A-1 = c_0 to c_A-1, and c_A to c_K-1 are the CRC bits p_0 to p_23, of which p_8 to p_23 are scrambled by the RNTI, x_rnti,0 (its most significant bit) onto p_8.

The CRC polynomial is CRC24C of section 5.1::

   g(D) = D^24 + D^23 + D^21 + D^20 + D^17 + D^15 + D^13 + D^12 + D^8 + D^4 + D^2 + D + 1

A 24-bit column col(m) is the remainder of D^(24 + m) divided by g(D), with bit i the coefficient of D^(23 - i). The interleaving pattern is walked with an index t from 0 to 163: entry t is used when Pi_max(t) >= 164 - K, and then it gives the next information bit k. The column of that bit is:

- h(t) = col(139 - Pi_max(t)) when Pi_max(t) < 140 (a payload bit, a_j with j = Pi_max(t) - (164 - K)),
- h(t) = the unit vector of bit Pi_max(t) - 140 otherwise (CRC bit p_i with i = Pi_max(t) - 140).

This column does not depend on K, because a smaller K only drops leading entries. Each path keeps a syndrome S, which starts at C0(A), the remainder of (D^23 + ... + D + 1) D^(24 + A), the share of the 24 leading ones. Each information bit of value 1 adds its column by exclusive or. After the last information bit, S_0 to S_7 are 0 and S_8 to S_23 equal the RNTI bits x_rnti,0 to x_rnti,15 for a valid codeword.

Each path also keeps an entry mask, which starts as the set of enabled RNTI entries of its context's configuration. At CRC bit p_i with i >= 8, after adding the column, entry e leaves the mask when S_i differs from bit 15 - (i - 8) of the RNTI of entry e. At every CRC bit the interleaving pattern has already placed all the payload bits that bit i depends on, so S_i is final there.

A path fails at CRC bit p_i, i < 8, when S_i = 1, and at CRC bit p_i, i >= 8, when its entry mask becomes empty. A failed path stays failed and stays in the list with its metric. Failure alone changes no selection.

Early termination
~~~~~~~~~~~~~~~~~

With early termination enabled in the context's configuration, the candidate stops right after an information bit at which every one of the eight paths has failed. The result then has early_term = 1 and crc_ok = 0. This holds at the last information bit too. With no entry enabled, every mask is empty from the start, so every path fails at the first scrambled CRC bit that it decodes, and with early termination enabled the candidate stops there.

Result
~~~~~~

After the last bit, a path passes when it has not failed and its mask is not empty. The chosen path is the passing path of smallest metric, the lower path number winning a tie. crc_ok is 1 when a path passes. The entry field is then the lowest entry of the chosen path's mask, and the metric field is its metric. The chosen path's decisions at the information bits give c', and the payload bits are a_j = c'_k for the k with Pi(k) = j < A.

With no passing path, or after early termination, the result has crc_ok = 0 and no payload, and the metric field holds the least metric among the eight paths when decoding ends, the lower path number winning a tie. Decoding ends after the last bit, or after the information bit at which early termination stopped it, so the frozen leaves that would have followed that bit add nothing. The value is the 12-bit path metric of the number formats above, saturated at 4095 as before. This rule is the change of release 1.1, before which the field was 0 for every candidate that failed the CRC. The modem's DTX detection compares the best metric of a failed candidate with a threshold to tell a weak PDCCH from no transmission.

Engine
------

Each engine holds four contexts (candidates) that time-interleave through one pipeline. The parameter ``LANES`` in ``pdec_pkg`` is the number of f/g lanes per path. It is 8.

========================  ==========================================================================
Unit                      Function
========================  ==========================================================================
``eng_input``             port registers, channel-buffer write, beat and K counts, configuration
                          tables
``ctx_ctrl``              context states, SC schedule of each context, issue, bank and partial-sum
                          port reservation, end of decoding, credit return
``ptr_xbar``              pointer tables of every context and the 8 x 64-bit crossbar
``fg_lanes``              f and g lanes of all paths, leaf registers (levels 0 to 2)
``pm_sel``                path metrics, 16 candidate metrics and the 8-of-16 selection
``psum``                  partial-sum registers and the partial-sum memory
``crc_chk``               syndromes, entry masks and failure flags of every path, interleaver
                          table walk
``surv_tb``               survivor memory write, choice of the path and traceback
``eng_result``            result packet build, result credits and result port registers
========================  ==========================================================================

Memories
~~~~~~~~

=================  =====  ========================  =====================================================
Use                Count  Macro                     Organisation
=================  =====  ========================  =====================================================
path LLR banks     8      ``fakeram_256x64``        bank p for path p; context c owns words 64c to 64c + 63
channel buffer     2      ``fakeregfile_128x64``    beat b of context c goes to file b[3] xor b[4] xor b[5],
                                                    word 32c + b[4:0]; bits 47:0 LLRs, 55:48 frozen flags
partial sums       1      ``fakeram7_64x256``       word 16c + q holds chunk q (bits 32q to 32q + 31) of
                                                    the partial-sum array of all eight paths, path p in
                                                    bits 32p + 31 to 32p
survivors          3      ``fakeram7_256x32``       information bit k of context c at word 192c + k of the
                                                    three macros read as one 768-word memory; path r in
                                                    bits 4r + 3 to 4r (parent in 3:1, decision in 0)
=================  =====  ========================  =====================================================

Each macro sits behind a wrapper (``sram_bank``, ``sram_chan``, ``sram_psum``, ``sram_surv``). The testbench uses its own models of the macros, because the kit's models OR new data into the stored word, model the register file as single-port, or are empty. A read returns the word as it was before a write in the same cycle.

Bank words hold eight 8-bit LLRs, LLR 0 in bits 7:0. The levels of 8 to 256 LLRs lie in each context's 64 words at these offsets:

=======  ======  =====  ======
Level    LLRs    Words  Offset
=======  ======  =====  ======
8        256     32     0
7        128     16     32
6        64      8      48
5        32      4      56
4        16      2      60
3        8       1      62
=======  ======  =====  ======

The root's children (level n - 1) are read from the channel buffer. Word j of a level-l output takes words j and j + 2^l / 8 of level l + 1, which lie in the same bank. At level n - 1 it takes beats j and j + N/16, which lie in different files for every N.

Levels 0 to 2 live in leaf registers of each path and context: four LLRs at level 2, two at level 1, and the frozen flags of the current level-3 node.

Lazy copy
~~~~~~~~~

A pointer table gives, for each context, path and bank level, the bank that holds that path's LLRs. Every operation computes one level for all eight paths at once, reads the parent level of path p from the bank that its pointer names, through the crossbar, and writes its own bank p. The pointer of p for the written level then names p. At an information bit, survivor r takes the whole pointer row of its parent. Because all paths write the same level in the same operation, no write can destroy a word that another path still reads.

The partial sums use the in-place array P of N bits per path. A leaf writes P[i] = u_i. When the right child of a node [a, a + 2^l) is decoded, P[a .. a + 2^(l-1)) is replaced by its exclusive or with P[a + 2^(l-1) .. a + 2^l). P then holds, for every left child on the current path, exactly the partial sums that the g of its right sibling needs. The 32 bits of the current chunk live in registers, where the combines up to level 5 are done in one cycle. A finished chunk is written to the partial-sum memory, and chunk pointers (one per context, path and chunk) give the slot that holds each path's chunk, as the LLR pointers do. Combines at level 6 and above are operations of their own that read two chunk words and write one.

At an information bit the leaf registers, the current chunk, the syndrome, entry mask and failure flag of survivor r are copied from its parent.

Operations and pipeline
~~~~~~~~~~~~~~~~~~~~~~~

The decision loop has seven stages:

=====  =====  ==================================================================================
Stage  Name   Work
=====  =====  ==================================================================================
1      ISS    context chosen, pointer table read, bank, channel and partial-sum addresses driven
2      RD     bank or leaf-register read, crossbar, register
3      FG     f/g lanes, register
4      PM     16 candidate metrics; internal operations and frozen leaves write back
5      S1     survivor selection, pairwise comparisons
6      S2     survivor selection, ranks, parents and decisions
7      UPD    pointer rows, leaf registers, partial sums, syndromes and metrics written;
              survivor word written
=====  =====  ==================================================================================

One operation issues per cycle. Before leaf i, with l = ctz(i) (l = n for i = 0), the schedule computes the right child at level l by g (not for i = 0), then left children down to level 1 by f, then the leaf:

=========  =================  ===========================  ======================================
Kind       Output level       Issues                       Reads, writes
=========  =================  ===========================  ======================================
root       n - 1              1 per output word            both channel files; all banks at stage 4
bank       3 to n - 2         2 per output word (B1, B2)   bank word at B1 and at B2, held
                                                           between; all banks at stage 4 of B2
leaf 2     2                  1                            one bank word; leaf registers; frozen
                                                           flags from the channel buffer
leaf 1     1                  1                            leaf registers
decision   0                  1                            leaf registers; metrics at stage 4
                                                           (frozen) or 7 (information)
combine    partial sums       2 per chunk pair             two partial-sum words, one written
=========  =================  ===========================  ======================================

B1 and B2 of one word issue in consecutive cycles. The words of one node's f or g are independent and may issue back to back. Any other operation of a context waits until the previous operation of that context has written back: 4 cycles after its issue for internal operations and frozen leaves, 7 for information leaves. A bank or partial-sum read cannot issue in a cycle in which an earlier operation writes that memory. Among ready contexts, priority rotates by one context every cycle. The plan first gave priority to the context that had started decoding first, which starved the youngest context: on 72 candidates of N = 512 with K drawn from 40 to 164 it measured 2,058 cycles per candidate, against 1,914 with the rotation.

Throughput
~~~~~~~~~~

The schedule model (``make model``) issues every operation of one engine cycle by cycle with the rules above, with four contexts loaded and a new candidate loading as soon as a credit returns. Per N = 512 candidate it counts 1,600 issues and 1,152 bank-port cycles at ``LANES`` = 8, as the arithmetic of the review predicted, plus 34 combine issues.

===========  ==================  ==================  ======================================
``LANES``    Cycles, K = 164     Cycles, K = 56      Note
===========  ==================  ==================  ======================================
8            1,982               1,895               chosen
4            2,279               2,222               a third bank issue per word, since four
                                                     lanes give only four outputs per issue
===========  ==================  ==================  ======================================

The figures hold for any frozen set of that K, to within 1%: in the testbench's workload run at K = 164, three random frozen sets gave 1,965, 1,980 and 1,983 cycles, against 1,969 with the frozen set of largest polarization weight (runs/release_1_3.rst).

Four lanes miss the 2,000-cycle goal, so ``LANES`` stays at 8 although the engine is larger than its estimate (see Size). The goal is judged at its worst legal case, K = 164. The testbench's workload run sends 144 candidates of N = 512 and K = 164, with the frozen set of largest polarization weight, back to back, and measures from the 24th result, once the bench has seen every context's first load return, to the 120th, four more loads of each context later, with every context loaded throughout: 1,969 cycles per candidate per engine at the top (release 1.3's release run).

End of a candidate
~~~~~~~~~~~~~~~~~~

A context starts decoding in the cycle after its last beat is written. Frozen leaves (stage 4) and information leaves (stage 7) share one update slot, so a frozen decision never issues three cycles after an information decision of another context. A bank g at level 5 and above reads the partial-sum memory at its second issue, the root g at its issue. The next entry of the interleaving pattern is taken when an information decision issues, from one table lookup per cycle shared round robin by the contexts.

When a context has decided its last bit or terminated early, it queues for ``surv_tb``. That unit scans the eight paths in 8 cycles for the chosen path, or for the least metric when no path passes. For a chosen path it then walks the survivor words from the last information bit back to the first, one a cycle, and maps each decision to its payload position with the interleaving pattern. The status, and the payload if there is one, go to ``eng_result``. After the result's last word has left the engine, the context returns its credit on ``cin_credit``.

Configuration
~~~~~~~~~~~~~

Each engine keeps two configuration tables and a pointer to the one in force. On the first beat of a configuration packet the table in force is copied into the other one. The beats then write that copy, and on the last beat, unless ``cin_error`` is set, it comes into force. Each context records at its first beat which table is in force and uses it until its result has left. The top holds a configuration packet while any context in any engine still uses the table that the copy would overwrite.

Top logic
---------

==================  ==========  ================================================================
Unit                Place       Function
==================  ==========  ================================================================
``top_ingress``     west end    ingress buffer (two beats), packet framing and checks,
                                configuration hold
``top_dispatch``    west end    context busy and table bits for 24 contexts, free-context
                                choice, candidate bus drive
``top_spine``       spine       pipeline registers of the candidate bus, credits, results and
                                reset
``top_merger``      east end    result buffer of ``RES_CREDITS`` words per engine, packet
                                round robin, egress register
``top_reset``       west end    reset synchroniser and the reset pipeline
==================  ==========  ================================================================

A candidate goes to the engine with the most free contexts, the lower engine number winning a tie, and there to its lowest free context. A context counts as busy in the top from its dispatch until its credit has come back through the spine, two edges after ``cin_credit``. ``cin_cfg`` carries the packet type of the first beat on every beat of the packet, so a candidate whose ``in_cfg`` rises still goes to its one engine, and a configuration packet whose ``in_cfg`` falls still goes to all six. ``cin_error`` is set only on the last beat, and ``cin_ctx`` means nothing on configuration beats. A malformed configuration packet is held like a good one, because its beats write the spare table of every engine before ``cin_error`` discards it. The spine has one slice for each engine, with that engine's copy of the candidate bus, its credit, result and result-credit registers and its reset stages, so that each slice is placed next to its engine. The merger's round robin starts with engine 0, and a packet that has started waits for its own engine's next word. The beat path from the ingress register to the channel-buffer write is ingress register, dispatch register, mid-spine register, engine input register and the macro write: four cycles against the limit of five.

Size
----

The first synthesis replaced the estimates of the requirements (run record "Trial synthesis and placement" in runs/):

=========  ==================  ==============  ===========  ======================
Level      Estimate            Synthesized     Flip-flops   Placed cell area
=========  ==================  ==============  ===========  ======================
engine     28,000 cells        69,793 cells    10,367       10,945 um2
top        15,000 cells        8,763 cells     4,487        2,665 um2
=========  ==================  ==============  ===========  ======================

The engine's state alone is about 10,400 flip-flops (leaf registers, pointer rows and chunk pointers, chunk registers, syndromes and metrics of four contexts, and the pipeline of eight paths), and the kit's flip-flops have only an inverted output, so most cost two cells. ``LANES`` = 4 would remove a quarter of the lanes, about 5,000 cells, and miss the throughput goal (see Throughput), so it is not taken. The sign-off size bar of the engine is 1.5 x 56,000 cells.

Floorplan
---------

Engine
~~~~~~

The core is sized from the synthesized netlist as (memories + 1.08 x cells + hold buffers + taps) / 0.53:

- the fourteen memories cover 8,789 um2 (8 x 16.72 x 42, 2 x 8.36 x 33.6, 33.25 x 46.8 and 3 x 8.36 x 42 um),
- the cells cover 9,546 um2 after synthesis, and the factor 1.08 is the swap to scan flip-flops, 0.073 um2 more for each of 10,367 flip-flops (7.9%),
- the hold buffers are five BUFx2 on each of the 1,126 memory inputs, 410 um2, because the memories need about 50 ps of hold at every corner,
- the taps take 0.3% of the core at their 25 um spacing.

The core is 37,020 um2, which at 3:2 gives 235.9 x 157.1 um, and the die 238.0 x 159.3 um with a 1.08 um margin. The eight banks need 4 x (2 x 16.72 + 10) + 3 x 2.16 = 180.2 um of the north edge, so they fit. The floorplan script derives these figures from the netlist on every run.

Inside the engine (R0, ports on the south edge) the eight banks form a row along the north edge as four face-to-face pairs, the left bank of each pair placed MY, so that each pair's pins share one channel of about 10 um above the lanes of its two paths. The crossbar and the lanes fill the band below the banks, with the partial-sum memory in the middle. The two channel-buffer files stand at the west end of the south edge near the ``cin_`` pins, the three survivor memories at the east end near the ``res_`` pins. Memories are placed only R0, MY, MX or R180, which keeps their M4 pins horizontal.

Top
~~~

The lower row starts 62 um from the west edge, east of the 60 x 60 um keep-out, and holds three engines with two 10 um channels: 62 + 3 x 238.0 + 2 x 10 + margins gives a die 797.5 um wide. The 2:1 outline makes it 398.5 um high, so the spine between the rows is 396.4 - 2 x 159.3 = 77.8 um high. Both outlines are frozen at these figures, engine 238.032 x 159.300 um and top 797.472 x 398.520 um, and the floorplan scripts only print the utilization that the netlist would give at them. Engines 0 to 2 form the upper row from the west edge, placed R0, and engines 3 to 5 the lower row, placed MX, so that every engine's ports face the spine. Ingress, dispatch and reset are kept to the region above the keep-out, and the merger to the region east of the upper row, by placement regions. A region holds its registers by name; other logic joins the region that holds most of its neighbours, and a buffer or inverter joins its loads' region only as the last repeater of a string, so that a string of repeaters on its way to a region stays along its wire and is not drawn into the region. The ingress pins and ``clk`` are on the west edge above the keep-out, the egress pins on the east edge. ``scan_in`` stands on the west edge at the spine's west end, next to engine 0 and its chains' handoff registers, and ``scan_out`` on the east edge, next to engine 5.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells in the base layers, so that a fix after tape-out can be made in the metal and via layers alone. They stand in clusters of one kit, placed before global placement, so that the placer, the clock tree, the repairs and the router all see them.

The kit follows the fixes that the block can expect. Release 1.1's edit list is the one measured fix: 35 cells, of which 10 AO32, 8 AO332, 5 inverters, 4 OA332, 2 AO22, 2 AO21 and one each of AOI211, AO211, AND3 and AND2. A fix that adds a register, a multiplexer in front of a register, an inverted or gated enable, or a buffer for a long new wire finds what it needs in one cluster:

==========  ====================  =====  ==========================================================
Kind        Cell                  Count  Use
==========  ====================  =====  ==========================================================
register    SDFHx2_ASAP7_75t_L    1      a register, on the clock tree and a scan chain
mux         AO22x2_ASAP7_75t_L    2      a multiplexer in front of a register, with an inverter
inverter    INVx2_ASAP7_75t_L     3      inverted enables and selects
buffer      BUFx4_ASAP7_75t_L     1      a long new wire
nand        NAND2x2_ASAP7_75t_L   1      gated enables
nor         NOR2x2_ASAP7_75t_L    1      gated enables
and         AND2x2_ASAP7_75t_L    1      gated enables
andor       AO21x2_ASAP7_75t_L    1      an enable with a priority term
orand       OA21x2_ASAP7_75t_L    1      an enable with a priority term
andor32     AO32x2_ASAP7_75t_L    2      the measured fix's most common gate
andor332    AO332x2_ASAP7_75t_L   1      the measured fix's second gate
orand332    OA332x2_ASAP7_75t_L   1      its dual
tie         TIELOx1_ASAP7_75t_L   4      one for every 16 inputs, 51 in the kit
==========  ====================  =====  ==========================================================

Every spare is LVT, the faster of the two thresholds that the design uses, and every gate is of drive 2 (the buffer of drive 4), because a fix most often lands on a path with little slack, and a later change of size or threshold would touch the base layers.

A fix reaches a cluster and comes back, so the wire that it can afford sets the distance. At SS the kit's gates drive with 2.6 to 3.05 kOhm (the slope of delay over load at 20 ps input slew, from AO22x2 to AO332x2), and the flow's signal wire has 32 Ohm and 0.173 fF per um. A detour of L um driven with R kOhm then costs about R x 0.173 L + 0.5 x 0.032 x 0.173 L^2 ps (Elmore). Allowing it one gate delay, 40 ps, gives L = 58 to 64 um there and back. Every standard-cell site of a level therefore lies within 30 um of a cluster's centre, counted as Manhattan distance, where the weakest gate's detour costs 42 ps. The clusters stand on a lattice whose rows are 25 um apart, with points every 50 um along a row and every other row shifted by 25 um, so that each site is within 25 um of a point. Each point moves to the nearest place where a cluster fits, up to one pitch away. Sites that the moved lattice leaves beyond reach get a cluster of their own, at the nearest place to the first such site, and a lattice cluster that moved more than 5 um is then dropped wherever every site stays within reach without it. A cluster takes three rows and 4 um of width. Its inputs go to its own tie cells, at most 16 to one, and its outputs are left open.

The reach covers the nearest cluster only. A fix that needs two of a kind that the kit holds once, a second register for example, takes the second from the next cluster. The check of what a fix finds (``make checks``, check spare_fixes) holds every site's second-nearest cluster within twice the reach, 60 um, and on release 1.2's layouts it stands at most 50.0 um away in the engine and 51.3 um at the top. At 51.3 um the weakest gate's detour costs about 83 ps by the formula above, two gate delays, so a fix that takes a second cell of a kind needs that slack on its path. Release 1.1's change, 35 cells that include 8 AO332 and 10 AO32 within 60 x 15 um, would draw on clusters up to 73 um away, so a change of that size remains an ECO with new cells in the base layers.

Clusters stand only on rows, so they keep out of the memories' halos, whose rows are cut. At the top, the channels between engines carry no rows in release 1.2 (rows narrower than 12 um are dropped), so no cluster and no site stands there. In the engine, the clusters keep out of the crossbar's densest region, (110, 105) to (125, 125) um, the gap between ``u_bank_3`` and ``u_bank_4`` and the band below it. There the cells between the banks' read outputs and the lanes' operand registers stand densest, and the band below the banks reads the highest routing congestion (engine congestion picture, doc/images/engine_congestion.png). At the top, they keep out of (722, 229) to (742, 249) um, where the spine meets the column east of engine 2 and the top's first global route read 411% of capacity. Clusters may stand in the bank pairs' channels, whose soft blockage keeps logic out, because the sites there are otherwise beyond reach and a cluster adds no wire but its ties. A cluster inside a placement region of the top joins that region, and none may straddle a region's edge.

The spare register hangs on the clock tree in the base layers, so that a fix that takes it into use changes no clock net. At the top it hangs on the tap of the nearest engine clock pin, like every register outside the spine slices, while a slice's registers hang on their own engine's tap. The tap does not choose the spare register for a fix, because a slice's registers stand along the spine, some of them far from their engine: on release 1.2's layout the nearest spare register on a slice's own tap stands up to 480 um from one of its registers, and 70 to 121 of each slice's 143 registers have another tap's spare register nearest. A fix therefore takes, among the spare registers within reach of the register that it joins, the one whose clock arrives nearest to that register's. The check of what a fix finds measures this for every register of the six spine slices, at SS and at FF, each corner in a timing session of its own with the layout's parasitics, and holds the best difference to 40 ps, the one gate delay that the reach allows a detour. On release 1.2's layout every slice register has a spare register within 30 um, and the best differs by at most 38.3 ps at SS and 34.0 ps at FF; among those within 60 um, by at most 23.4 and 16.3 ps. The check's report lists the best spare register of every slice register. A fix with a spare register within reach can thus lose up to 40 ps to the clock and up to 42 ps to the detour, and one that cannot afford it takes the best one within 60 um and pays the longer wire instead. It is in a scan chain, with its scan input from the chain and its scan enable from the scan-enable tree, so that a register taken into use is scanned like every other and the fix rewires no chain. Its data input is tied low.

The cells are named ``spare_NN_KIND_INDEX``, NN being the cluster's number, the tie cells ``spare_NN_tie_K`` and their nets ``spare_NN_low_K``, so that a fix finds them by query (``get_cells spare_*``). They are placed FIRM. The gates, the tie cells and the tie nets are dont_touch from placement on. The registers become dont_touch in the final routing stage, because the tree builder stops at a sink that may not be touched (ODB-0370), and because the repairs must still be able to buffer their clock, scan-enable and chain nets: with the registers dont_touch from the tree on, twelve of the top's spare registers in the end columns kept clock pins at 141 ps of slew at TT against the limit of 60 ps. The floorplan check holds the kit, the reach, the ties, the keep-outs and that no spare cell moved or changed size after placement, and the check of what a fix finds holds the second-nearest cluster and the spare registers' clock.

The figures come from the floorplan check of release 1.2's layouts (``make checks``, check spare_cells):

======================  ==================  ===================
Figure                  Engine              Top
======================  ==================  ===================
clusters                42                  89
cells (kit and ties)    840 (672 and 168)   1,780 (1,424 and 356)
cell area               97.4 um2            206.3 um2
share of the core       0.26%               0.065%
======================  ==================  ===================

The engine's clusters add 0.26% to its utilization, which stays in the band of 53 +/- 3% at placement, and the outline does not change. At the top the count is set by reach, not by logic: its rows are a spine of 795 x 73 um and two end columns that hold about 10,900 placed cells other than spares and taps, so its 1,780 spare cells are a larger share of its cells than the usual 1 to 2%, while their area is a small share of its rows. Leakage and clock power of the spare cells are given with the release record's power figures.

Clock, reset and scan
---------------------

``clk`` enters on the west edge just above the keep-out. In each engine the memory clock pins hang on the register tree, not on a tree of their own. The top tree runs along the spine to each engine's clock pin at the middle of its spine edge, and the top registers are balanced to the engines' insertion delay as their timing views give it.

In test mode every stage of the top's reset pipeline passes ``rst_n`` straight on, so that scan patterns control the reset. Each such bypass is the wrapper ``reset_bypass``, an inverter and an AND-OR cell of the kit, so that with ``test_mode`` at 0 the pin's reset meets an AND gate held at 0 and only the stage's register passes. Written as a multiplexer, the bypasses were merged by synthesis into cells whose consensus term passed the raw reset with ``test_mode`` at 0, and the crossing check of the top's first whole sign-off run found ``rst_n`` reaching the engines' reset pins.

Every flip-flop is a scan flip-flop. Each engine has eight chains, ordered along a Hilbert curve over the die, which keeps the hops short. The kit's scan flip-flops have only an inverted output, so a chain ends in an inverter or a buffer that makes the whole chain non-inverting, and the polarity of each flip-flop is recorded with the chain. Top chain k runs from ``scan_in[k]`` through the top's flip-flops and then chain k of engines 0, 3, 1, 4, 2 and 5 to ``scan_out[k]``. It starts on one of the eight top flip-flops nearest the ``scan_in`` pins, so that the path from the port, which keeps the tester's 377 ps in capture, stays short. The top's flip-flops lie along the spine and in the regions at its two ends, so they are ranked by height within 25 um columns and cut into sixteen layers, and chain k runs east along layer 2k and back west along layer 2k + 1, so that no hop crosses the die. The chain ends on the top's handoff register ``scan_handoff_q[k]``, which the RTL itself places before ``scan_in[k]`` of engine 0: in functional operation it samples ``scan_in[k]``, which nothing else reads, and since the engine's scan inputs have the same driver in the synthesized netlist and in the layout, the layout stays provably equal to the synthesized netlist and the RTL at the engines' pins. ``scan_en`` reaches every scan enable and clock-gate test enable through a buffer tree and is never registered.

Power
-----

The engine has M1 and M2 rails, M5 straps and M6 straps of 0.288 um at a 5.4 um pitch, VDD and VSS alternating every 2.7 um and centred on the core, so that an engine placed MX shows the same pins as one placed R0. The M6 straps are the engine's supply pins. The top adds M7 straps of 0.544 um at 10.8 um over everything, an M8 strap of 1.6 um over every M6 pin of the engines, and M9 straps. M8 and M9 carry no signal. The M8 straps run parallel to the M6 pins, VDD and VSS in turn every 2.7 um, and leave 1.1 um between them, the kit's spacing for wide M8. Because the lower row is mirrored, its pins lie 0.54 um off the upper row's in phase, so the straps are centred between the two, which the grid script finds from the engines' pins. Each pin's share of its engine's current then rises through one via stack to M8. The M9 straps are 1.8 um wide, the widest under the kit's 2 um limit, VDD and VSS in turn every 10.8 um, so each net's straps stand 21.6 um apart. The modem's upper grid is modelled by straps that run east to west, one for each net every 43.2 um, and feed every M9 strap of that net where they cross it (333 points on VDD and 370 on VSS, which ``make feed-points`` writes from the floorplan for the sign-off). The first mesh, of 1.6 um straps at 43.2 um fed every 86.4 um in both directions, dropped 15.7% on VDD and 16.3% on VSS in the top's first whole sign-off run, almost all of it along the M9 straps between feed points. With M8 straps 21.6 um apart for each net, a pin's share ran up to 10.8 um along an M7 strap to the nearest one, and the drop was 4.49% at an engine's centre, where the analysis feeds the pins. The M7 straps over each engine come from a grid of the engine's own, with a VDD and a VSS strap 0.35 um either side of its centre line. The 3% budget is shared as 0.5% inside an engine and 2.5% at the top, because their drops add.

IR drop is judged at SS with the sign-off's power on the workload, which counts every memory twice. Each memory's own energy comes from the kit's Liberty. On ``fakeram7_256x32`` that is 1.345 pJ for each edge of the clock pin and 128.9 uW of leakage, 2.98 mW at 1.06 GHz, and ``fakeregfile_128x64`` draws twice the clock energy, from its read and its write clock. The engine's limits then add 1.2 mW for each memory (``power.macro_mw``). The top takes each engine at its own run's power. Both the power and the IR drop are therefore conservative estimates.

==================================  =========  ===================
Part                                Power      Run
==================================  =========  ===================
engine standard cells               17.96 mW   release 1.1, engine
engine memories (14), kit Liberty   48.28 mW   release 1.1, engine
engine memories, 1.2 mW each added  16.80 mW   release 1.1, engine
engine, signed off                  83.04 mW   release 1.1, engine
top standard cells                  2.34 mW    release 1.1, top
six engines at 83.04 mW             498.24 mW  release 1.1, top
block, signed off                   500.58 mW  release 1.1, top
==================================  =========  ===================

Timing budgets
--------------

All budgets count from the mean clock arrival at the registers, at SS with 5% OCV, 28 ps setup and 8 ps hold uncertainty. The memories have one typical timing view for every corner, so they carry a 10% derate.

==============  ======================  ========================================================
Ports           Budget outside          Reason
==============  ======================  ========================================================
top ``in_*``    377 ps input            requirements
``in_ready``    424 ps output           requirements
top ``out_*``   472 ps output           requirements
``out_ready``   424 ps input            requirements
engine inputs   see below               one pair for each port group, set by the rebudget
engine outputs  see below               the same
==============  ======================  ========================================================

Every input of both levels is driven by a BUFx4 (the spine's repeaters for an engine, the demodulator's output buffers for the top), and every output carries 8 fF, about 40 um of M4 and M5 wire at 0.18 fF/um and one flip-flop input. The top's minimum delays are 0: the register on the far side of a port is clocked at the mean arrival, and its clock-to-output at FF (about 30 ps) covers the 30 ps that sign-off allows between port registers and the mean arrival.

The engine's budgets started at 566 ps each way, 60% of the period, with 0 early. The first flat run showed that one set can't serve that way: the top used 629 ps outside the result outputs of ``u_engine_0``, whose slice register stands far east toward the merger, and the spine's registers, clocked some 50 ps before the engines' mean, reached the scan inputs 22 ps before it. The rebudget sets each group's late budget about midway between the most that the top uses outside at SS on the farthest instance and the most that the engine's own port registers can accept, so that both sides keep a margin, and each early budget 30 ps or more below the earliest arrival at FF, which the engine covers with hold buffers at its inputs:

================  ====  ========  ========  ===========================================================
Port group        Dir   Late      Early     Reason
================  ====  ========  ========  ===========================================================
candidate input   in    470 ps    -30 ps    top uses 300 to 370 ps on the farthest instance, the
                                            engine's input registers accept about 575
credit return     out   610 ps    0         top needs up to 520 ps, the engine's credit flip-flops
                                            leave about 700
result output     out   645 ps    0         top needs up to 629 ps for ``u_engine_0``, the engine's
                                            result flip-flops leave about 664
result credit     in    500 ps    -40 ps    top uses up to 342 ps, the engine accepts about 680
reset             in    560 ps    -10 ps    the spine's reset stages use up to 485 ps on ``u_engine_2``,
                                            the engine's reset register accepts about 630
scan input        in    500 ps    -60 ps    hops from the handoff registers and the engine before use
                                            up to 482 ps, and arrive up to 22 ps before the mean
scan output       out   640 ps    0         the last engine's ``scan_out`` carries the tester's 377 ps
                                            to the top's port, 621 ps in all
shift, reset      in    5,500 ps  -10 ps    the tester's 4,000 ps and the top's reset bypass, up to 4,900
shift, scan       both  4,500 ps  as func   the tester's 4,000 ps and the way to the top's ``scan_out``
shift, others     both  4,000 ps  as func   40% of the 10 ns period
================  ====  ========  ========  ===========================================================

The same engine constraint set serves all six instances, and the flat timing run checks it for the nearest and farthest instances.

The top holds every hold path through an engine's pin to at least 70 ps at FF, in both modes. The hold repair aims at 20 ps for the register hops and 25 ps for the ports, and what a boundary path keeps above that is what the repair's padding and the layout happen to give: in release 1.2's layout before the stage below, engine 5's result word held by +62.3 ps in the top's timing and +61.0 ps in flat timing, under release 1.1's +64.9 ps. The top's boundary hold stage, a scripted ECO on the routed database between detailed routing and fill, puts a BUFx2 in front of each endpoint under 70 ps, among fixed cells, and routes it, in rounds until none is left; an endpoint with under 120 ps of setup at SS is left alone and named in its report. The 70 ps leave about 5 ps above release 1.1's figure, since flat timing reads these paths about 1.3 ps under the top's own timing, and a buffer costs its path about 30 ps of setup at SS, where the six paths that took one in release 1.2 had 590 to 628 ps.
