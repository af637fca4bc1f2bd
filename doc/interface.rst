Interface
=========

kallichore-pdec takes PDCCH candidates from the demodulator on one valid/ready stream and returns one result packet for every candidate on another. Everything runs on the single clock ``clk`` (943 ps). This chapter gives what is seen at the ports of ``pdec_top`` and of each ``pdec_engine``, fully enough to verify the design from. The decoding rules that fix every result bit are in the chapter on decoding in the plan.

Top ports
---------

==================  =====  =====  ==========================================================
Port                Dir    Width  Function
==================  =====  =====  ==========================================================
``clk``             in     1      clock, 1.06 GHz
``rst_n``           in     1      reset, active low, asynchronous to nothing but sampled by
                                  a synchroniser (see Reset)
``in_valid``        in     1      ingress beat valid
``in_ready``        out    1      ingress beat accepted when both are high at a rising edge
``in_llr``          in     48     eight 6-bit two's complement LLRs, LLR 0 in bits 5:0
``in_frozen``       in     8      frozen flag of each LLR position, bit 0 for LLR 0
``in_tag``          in     8      candidate index, constant over a packet
``in_cfg``          in     1      beat belongs to a configuration packet
``in_last``         in     1      last beat of a packet
``out_valid``       out    1      result word valid
``out_ready``       in     1      result word taken when both are high at a rising edge
``out_data``        out    64     result word
``out_last``        out    1      last word of a result packet
``scan_en``         in     1      scan shift enable, 0 in functional mode
``test_mode``       in     1      test mode, 0 in functional mode
``scan_in``         in     8      scan chain inputs
``scan_out``        out    8      scan chain outputs
==================  =====  =====  ==========================================================

A positive LLR favours bit 0. Both streams follow the usual valid/ready rules: a source never withdraws a valid beat, and holds its data until the beat is taken. The decoder never makes ``in_ready`` depend combinationally on ``in_valid``, nor ``out_valid`` on ``out_ready``. Both handshake outputs come straight from flip-flops.

Packets
-------

A packet is the sequence of beats up to and including the beat with ``in_last`` = 1. The first beat accepted after a reset starts a packet. The packet type is taken from ``in_cfg`` of its first beat.

Candidate packet
~~~~~~~~~~~~~~~~

A candidate packet holds N/8 beats with ``in_cfg`` = 0. Beat b carries the LLRs of code bits 8b to 8b + 7 and the frozen flags of the same bit indices of the polar code. N is taken from the beat count.

==========  =====  ===========
Beats       N      n = log2 N
==========  =====  ===========
16          128    7
32          256    8
64          512    9
==========  =====  ===========

K is the number of positions with a frozen flag of 0, the 24 CRC bits included, and A = K - 24 is the DCI payload size. A candidate packet is malformed when any of these holds, and is then not decoded:

- its beat count is not 16, 32 or 64,
- K lies outside 36 to 164,
- ``in_cfg`` or ``in_tag`` of a later beat differs from the first beat.

A malformed packet is still taken in full at the ingress. Its beats after the 64th are not stored. It returns one result word with the malformed status.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet has ``in_cfg`` = 1 on every beat. Each beat writes one register, with the address in ``in_llr[3:0]``. ``in_frozen``, ``in_tag`` and the bits of ``in_llr`` outside the fields of the table are not used, and a change of ``in_tag`` within a configuration packet is not an error.

=========  ================  ========================================================
Address    Register          Beat fields
=========  ================  ========================================================
0 to 7     RNTI entry e      ``in_llr[19:4]`` RNTI, ``in_llr[20]`` entry enabled
8          control           ``in_llr[4]`` early termination enabled
9 to 15    none              the beat has no effect
=========  ================  ========================================================

Registers that a packet does not write keep their values. After reset every entry is disabled with RNTI 0, and early termination is disabled. A configuration packet takes effect for exactly the candidates whose first beat is accepted after its last beat. Candidates accepted earlier finish with the configuration that was in force at their first beat. Where two beats of one packet write the same register, the later one wins.

A configuration packet in which ``in_cfg`` falls, or that is longer than 64 beats, is malformed and has no effect at all. A configuration packet returns no result.

Ingress flow control
~~~~~~~~~~~~~~~~~~~~

``in_ready`` falls when the ingress buffer holds two beats. Within a packet the decoder takes beats as fast as they come. It holds the first beat of a packet in these cases:

- a candidate packet while all 24 engine contexts are busy,
- a configuration packet while any context still decodes with the configuration that the packet would overwrite (the configuration that was in force before the last configuration packet that took effect).

A context is busy from the first beat of its candidate until the last word of its result packet has left the engine.

Result packets
--------------

Every candidate packet returns exactly one result packet of one to four 64-bit words, with ``out_last`` on the last word. Word 0 holds the status:

=========  ===============  ==============================================================
Bits       Field            Value
=========  ===============  ==============================================================
7:0        tag              ``in_tag`` of the first beat
9:8        n                0 for N = 128, 1 for 256, 2 for 512, 3 for a malformed packet
17:10      k                K, or 0 for a malformed packet
18         crc_ok           the chosen path passed the CRC with an enabled RNTI entry
21:19      entry            lowest RNTI entry in the chosen path's mask, 0 unless crc_ok
22         early_term       decoding stopped because every path had failed the CRC
23         malformed        the packet was malformed
25:24      words            payload words that follow (0 to 3)
37:26      metric           path metric, see below
63:38      zero
=========  ===============  ==============================================================

When crc_ok is 1, ``words`` = ceil(A / 64) and words 1 to 3 hold the payload, bit a_j of the DCI in word 1 + j / 64 at bit j mod 64, with a_0 the first bit of the payload as the standard numbers it. Bits above A - 1 are 0. When crc_ok is 0, ``words`` is 0 and the packet is word 0 alone.

The metric field is a 12-bit path metric, saturated at 4095 as in the decoder:

===================================  ==========================================================
Result                               metric
===================================  ==========================================================
crc_ok = 1                           metric of the chosen path
crc_ok = 0, well-formed candidate    least metric of the eight paths when decoding ends, after
                                     the last bit or right after the information bit at which
                                     early termination stopped it
malformed packet                     0
===================================  ==========================================================

The metric of a candidate that fails the CRC is new in release 1.1. Until then the field was 0 whenever crc_ok was 0. The rule and its reason are given under Result in the chapter on decoding in the plan.

Result order
~~~~~~~~~~~~

Result packets never interleave on ``out_data``. Each engine returns its results in the order in which it finished decoding them. The order of results across engines is free: a candidate accepted later can return first. The demodulator matches results by tag and must not reuse a tag while a candidate with that tag is in flight. The decoder does not check tags for reuse.

When several engines have a packet ready, the merger serves them in round-robin order by packet. The merger chooses the next packet when it takes the packet's first word, which can be one word ahead of ``out_data``, among the engines that have a word then. A held ``out_ready`` stops the merger, and then each engine, once its result buffer is full, without losing a result.

Reset
-----

``rst_n`` is sampled by a two-flip-flop synchroniser, so both its assertion and its release take effect on clock edges. Every control flip-flop of the design, the handshake outputs included, is reset synchronously from the synchronised reset through a pipeline of the same depth everywhere, so all of them enter and leave reset on the same edges.

=====================================  =====================================================
Event                                  Rising edge, counting the first one that samples
                                       ``rst_n`` at the new level as edge 1
=====================================  =====================================================
``in_ready`` and ``out_valid`` fall    edge 7 (synchroniser 2, reset pipeline 4, the flip-flop)
every control flip-flop in reset       edge 7, the same edge as the handshake outputs
``in_ready`` rises after release       edge 7, when every engine has left reset
=====================================  =====================================================

``rst_n`` must stay low for at least 4 cycles of ``clk``. One sampled low edge already resets every control flip-flop for one cycle, so the 4 cycles are a margin for the synchroniser. The decoder is then in reset for at least one cycle, which clears every pipeline, handshake and context. A shorter pulse may be missed or taken. Reset drops every candidate in flight and every result not yet taken, and restores the configuration of the Configuration packet section. A result packet that a reset cuts never gets its remaining words, so a receiver that keeps running through the decoder's reset discards a packet that it has started. A beat taken on the last edge before ``in_ready`` falls is dropped.

After ``rst_n`` rises, ``in_ready`` rises on edge 7 as the table gives, and the first beat taken then starts a packet. Data registers next to a valid bit have no reset. A result word offered before the reset is never offered again. Because no port transfers while the logic behind it is in reset, a neighbour that keeps running sees only ``in_ready`` and ``out_valid`` low.

With ``test_mode`` = 1 the synchroniser and every stage of the reset pipeline, the engines' stages included, are bypassed, so that scan patterns control the reset directly. Every event of the table then falls on edge 1. The first edge that samples ``rst_n`` low resets every control flip-flop and lowers ``in_ready`` and ``out_valid``, and the first edge that samples it high again takes every flip-flop out of reset and raises ``in_ready``. One cycle of ``rst_n`` low is therefore a complete reset in test mode, with every effect given above.

Engine ports
------------

The six engines are identical. Every engine port except ``scan_en`` and ``test_mode`` is registered inside the engine next to its pin. All ports lie on the engine's spine edge.

=====================  =====  =====  ======================================================
Port                   Dir    Width  Function
=====================  =====  =====  ======================================================
``clk``                in     1      clock
``rst_n``              in     1      synchronous reset, active low, from the top's reset
                                     pipeline
``cin_valid``          in     1      candidate bus beat for this engine
``cin_cfg``            in     1      configuration beat (sent to every engine)
``cin_error``          in     1      with ``cin_last``: the packet is malformed
``cin_ctx``            in     2      context that the candidate beat belongs to
``cin_llr``            in     48     as ``in_llr``
``cin_frozen``         in     8      as ``in_frozen``
``cin_tag``            in     8      as ``in_tag``
``cin_last``           in     1      last beat of the packet
``cin_credit``         out    1      a context is free again
``cin_credit_ctx``     out    2      which context
``res_valid``          out    1      result word valid
``res_data``           out    64     result word, as ``out_data``
``res_last``           out    1      last word of a result packet
``res_credit``         in     1      one result word freed in the top's buffer
``scan_en``            in     1      scan shift enable, to scan flip-flops and clock gates
``test_mode``          in     1      test mode
``scan_in``            in     8      scan chain inputs
``scan_out``           out    8      scan chain outputs
=====================  =====  =====  ======================================================

The top sends a candidate only to a free context, and only beats of one packet at a time, so an engine never refuses a beat. The top forwards every beat of a packet. The engine stores the first 64 beats and ignores the data of later ones. A configuration packet that the top found malformed arrives with ``cin_error`` on its last beat and is discarded by every engine.

``res_valid`` is sent only while the engine holds a result credit. It starts with ``RES_CREDITS`` (8) credits, spends one on each word and gains one for each ``res_credit`` pulse. ``cin_credit`` pulses once per candidate, after the last word of its result packet has left the engine.
