Design review
=============

The plan was reviewed against the requirements before design work, by reviewers with no part in it, who worked concrete cases through it. A second set of cases came later from a reading of the plan and the requirements. Each finding below was checked against the plan, and the plan was changed as stated. No requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Beat 8 of an N = 128 candidate belongs to the second channel file, but to the first for N = 256 or 512. N is known only at the last beat, seven beats after the write must happen, so the write either breaks the 5-cycle limit or the root reads the wrong pair.
     - serious
     - Beat b of context c goes to file b[3] xor b[4] xor b[5] at word 32c + b[4:0]. The root pair (b, b + N/16) always lies in different files.
     - bench run mixed_n (N = 128, 256 and 512 back to back in one context); assertion in the engine that the two root reads of a cycle go to different files
   * - R2
     - Candidate A (N = 512, RNTI 0x1234 in entry 0) is loaded and a configuration packet rewriting entry 0 follows it. A is checked against the new table and its valid DCI is reported as no match. Early termination has the same fault.
     - serious
     - Configuration beats ride the candidate bus in order with candidates. Each engine keeps two tables, each context records the table in force at its first beat, and the ingress holds a configuration packet while any context still uses the older table.
     - bench run cfg_change
   * - R3
     - ``rst_n`` falls while a candidate streams. Only the synchroniser clears at once, the synchronously reset ``in_ready`` stays 1, and beats are taken by logic in reset. A short pulse reset the top two edges before the engines.
     - serious
     - Handshake outputs from flip-flops, every flip-flop reset through a pipeline of equal depth from one synchroniser, a minimum reset length in the interface chapter, clock-gate enables that include reset, and the first beat after reset starting a packet.
     - bench run reset_mid (reset at the minimum length in mid-packet and between packets, no handshake during reset, first access after reset)
   * - R4
     - ``out_ready`` is low while engines 3, 1 and 0 complete in that order. The packet round robin sends them 0, 1, 3, against the stated completion order.
     - serious
     - Each engine's results leave in its own completion order, the order across engines is free, and results are matched by tag.
     - bench run hold_out (``out_ready`` held low while all engines complete, checked by tag)
   * - R5
     - f at a 64-LLR node needs words j and j + 4 of one single-port bank for eight outputs, so one bank cannot feed eight lanes per cycle, and the throughput figure had no derivation.
     - serious
     - B1 and B2 read the two words in consecutive cycles and the write-back slot is reserved. The schedule model gives cycles per candidate for ``LANES`` = 4 and 8.
     - schedule model figures in the plan; workload run, ``FIGURE engine_cycles_per_candidate`` against 2,000
   * - R6
     - In a launch-on-capture pattern a registered ``scan_en`` reaches the engines one edge late, so they shift once more at launch and the at-speed response is lost.
     - serious
     - ``scan_en`` and ``test_mode`` are buffered straight to the scan flip-flops and clock gates, never registered.
     - floorplan and scan check (no register between ``scan_en`` and a scan-enable pin); scan shift simulation with a capture cycle
   * - R7
     - (8,789 + 4,200) / (192 x 128) is already 52.9% before taps, SRAM hold buffers and repair, so the placed engine reaches about 56%.
     - serious
     - Core sized as (macros + 1.08 x synthesized cell area + SRAM hold buffers + taps) / 0.53.
     - floorplan check on the placed engine
   * - R8
     - IR drop was planned at TT. At SS (0.63 V) the 3% limit is 18.9 mV and each SRAM draws 11% more current, and the top's share was too small.
     - serious
     - Power and IR drop are judged at SS. The 3% budget is shared as 0.5% inside an engine and 2.5% at the top.
     - sign-off power and ir checks at both levels
   * - m1
     - A 7-bit beat counter reads 144 beats as 16, and K above 192 writes into the next context's survivor words.
     - minor
     - Type decided on the first beat, counters saturate, writes stop after 64 beats, K outside 36 to 164 is malformed, and ``cin_error`` carries what only the ingress sees.
     - bench run malformed
   * - m2
     - A context freed before its traceback lets the next candidate overwrite survivor words still being read.
     - minor
     - The credit returns after the traceback and the last result word have left the engine.
     - bench runs mixed_n and workload
   * - m3
     - The kit's SRAM models OR new data into the word, model the register file as single-port, or are empty.
     - minor
     - The project carries its own macro models.
     - every bench run
   * - m4
     - A path checked against one RNTI is cut off by early termination although another enabled RNTI matches.
     - minor
     - A path fails a scrambled CRC bit only when no enabled entry still agrees with every scrambled bit so far.
     - bench run early_term (two RNTIs enabled)
   * - m5
     - A maximum delay alone leaves hold at the nearest instance unbudgeted, the nearest and farthest instances differ by port group, and 5% OCV on unshared clock paths costs up to about 55 ps across the boundary.
     - minor
     - A minimum delay on each engine port, a rebudget record with every instance's slacks, and spine registers clocked from the trunk tap nearest their engine.
     - flat timing run and rebudget record
   * - m6
     - M8 runs parallel to M6, so via stacks from an M8 mesh meet the engines' M6 pins only by chance, and mirrored rows shift them.
     - minor
     - M6 pins symmetric about the engine's centre. At the top an M8 strap lies over every M6 pin, centred between the two rows' pins, and a via stack through an M7 strap joins them.
     - sign-off grid and ir checks at the top

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With two alternating configuration tables and no copy between them, packet 1 writes only entry 0 into table B, and packet 2 writes only entry 1 into table A, which then comes into force with entry 0 at its reset value. Candidates for entry 0's RNTI report no match.
     - serious
     - On the first beat of a configuration packet the table in force is copied into the other one, the beats write the copy, and it comes into force on the last beat. Registers that a packet does not write keep their values.
     - bench run cfg_change (three packets writing one entry each, then candidates for entry 0)
   * - S2
     - The synchroniser's asynchronous assertion pulled ``in_ready`` and ``out_valid`` low in mid-cycle, inside the neighbours' setup window, while the demodulator and the result receiver keep running. Timing and zero-delay simulation both pass.
     - serious
     - The synchroniser samples both the assertion and the release of ``rst_n``. The design has no asynchronous reset, and both handshake outputs are flip-flops reset synchronously on the same edge as every other flip-flop. The added cycles are in the reset figures of the interface chapter.
     - bench run reset_mid (handshake outputs checked against the reset figures); crossing check of ``rst_n`` in sign-off

Spare cells
-----------

Release 1.2's section on spare cells (plan, floorplan chapter) was read against the requirements and the rest of the plan by a reading with no part in the section. It worked a fix at the far corner of the engine's lane array, a fix in a spine slice beside the keep-out and a fix that needs a register through it, and measured each on the layouts of the section's first version. Every finding was checked, and the section and the layouts were changed as stated. P2 and P3 got their test after release 1.2 was released, in the check of what a fix finds, run on the release's layouts; it showed P3's first fix to be faulty, as its row says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Six of the kit's gates were of drive 1 (AO32x1, AO332x1, OA332x1, AO21x1, NAND2x1, NOR2x1), with 4.9 to 5.8 kOhm at SS, while the reach was derived for 2.6 kOhm. An AO32x1 at the lane array's east corner, (175.9, 73.6) um, 27.5 um from its cluster, costs 60 ps against the 40 ps allowed.
     - serious
     - Every gate of the kit is of drive 2, one site wider each, and the reach is derived for the weakest of them (AO332x2, 3.05 kOhm, 42 ps at 30 um).
     - floorplan check, line "spare kit" (each cluster holds exactly the kit of the level's settings), on every layout of CI and ``make checks``
   * - P2
     - The reach covers the nearest cluster alone. A fix that needs two registers, or two of any cell that the kit holds once, finds the second one up to 50 um away in the engine and 51 um at the top. Release 1.1's change, replayed on the spares, would take AO332 cells up to 73 um away.
     - serious
     - The plan states the limit: the second-nearest cluster within twice the reach, 60 um, with its distance on release 1.2's layouts (50.0 um in the engine, 51.3 um at the top) and the detour's cost, and that a change of release 1.1's size remains an ECO with new cells.
     - ``make checks`` and CI (the engine), check spare_fixes, second cluster of every site; bad input: the engine without the six clusters within 50 um of its middle one
   * - P3
     - At the top a spare register hangs on the tap of the nearest engine clock pin, a spine slice's registers on their engine's tap. At the spine's west end 28 of 76 registers of slice 0 have their nearest spare register on tap 3, whose clock comes 43 to 61 ps earlier, so a fix with it can miss setup or hold.
     - serious
     - The plan first said that a fix in slice k takes a spare register whose clock net descends from ``clk_tap_k``. The check of what a fix finds showed on release 1.2's layout that such a register stands up to 480 um from a slice register, since a slice's registers stand along the spine, so that rule sent a fix across the die. The plan now chooses by clock arrival: among the spare registers within reach of the register that a fix joins, the one whose clock arrives nearest, at most 40 ps apart (38.3 ps at SS and 34.0 ps at FF at worst on release 1.2's layout).
     - ``make checks``, check spare_fixes, slice registers at SS and FF; bad inputs: the top without the cluster beside spine slice 0's configuration register, and with that cluster's register clocked from engine 0's tap
   * - P4
     - The section's table of counts and areas held no figures, its cost figures were promised but given nowhere, the avoided region's area was misstated and the top's cell count was 9,000 against 10,897.
     - minor
     - The table takes the figures of the release run's floorplan check, the record gives leakage and power of the spare cells from the release run's power analysis, and the numbers are corrected.
     - ``make checks``, check spare_cells (counts, area and farthest site of each level); the release record
   * - P5
     - The lattice points moved up to 21 um, not 5 um as the section said, and at the top a lattice row inside the lower engines was pulled onto the spine beside another, so that 15 of 104 clusters were not needed for the reach.
     - minor
     - The section states the moves as they are, and the placement script drops a lattice cluster that moved more than 5 um wherever every site stays within reach without it.
     - floorplan check, line "spare reach" (every site within 30 um), and the placement log's count of dropped clusters
   * - P6
     - The congestion rule kept clusters out of the engine's crossbar only. At the top one cluster stood 7.7 um from the gcell that read 411% in the top's first global route.
     - minor
     - The top's clusters keep out of (722, 229) to (742, 249) um.
     - floorplan check, line "spare keep-outs"
