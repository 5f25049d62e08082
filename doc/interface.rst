=========================
Wrangell-ILKN Interface
=========================

This document specifies what you see at the ports and registers of ``wrangell`` and of its partition ``wrangell_part``.
It gives every rule and number that a testbench needs.
The reasons behind the rules, the throughput derivation and the XOFF budget are in the Wrangell-ILKN Specification, whose sections are named where they apply.

Conventions
===========

Byte 0 of a packet is the first on the wire and the most significant byte of its word.
In a 256-bit word bytes 0 to 31 lie in bits [255:248] down to [7:0].
In a 64-bit Interlaken word bytes 0 to 7 lie in bits [63:56] down to [7:0].
A PHY word group holds four Interlaken words, slot 0 (first in time) in ``[255:192]`` with its sync header in ``header[7:6]``, down to slot 3 in ``[63:0]`` with ``header[1:0]``.

A 5-bit ``bytes`` field gives the valid bytes of a 256-bit word modulo 32, so 0 means 32.
The valid bytes are the first ones, and only the last word of a packet may be partial.
A receiver ignores the bytes after the valid ones.

Channel ``c`` (0 to 255) is served by partition ``c[7:6]``, where it is channel ``c[5:0]``.
A transfer on a valid and ready pair takes place in a cycle in which both are 1 at a rising clock edge, and once a sender raises valid it holds valid and every field with it until the transfer.
The cipher links are the exception, described under the cipher link protocol.

Ports of wrangell
=================

================================================  =======  ======  =================  =================================================================
Port                                              Dir      Width   Clock              Meaning
================================================  =======  ======  =================  =================================================================
``phy_refclk``                                    in       1                          PHY reference, source of ``core_clk`` (1.0 ns)
``core_rst_n``                                    in       1       async              Core reset, active low, at least 8 ns
``axi_aclk``                                      in       1                          Register slave clock, 2.0 ns
``axi_aresetn``                                   in       1       async              Register slave reset, active low, at least 8 ns
``s_axi_awvalid``, ``s_axi_awready``              in, out  1, 1    ``axi_clk``        Write address handshake
``s_axi_awaddr``                                  in       16      ``axi_clk``        Write byte address, bits [1:0] ignored
``s_axi_wvalid``, ``s_axi_wready``                in, out  1, 1    ``axi_clk``        Write data handshake
``s_axi_wdata``, ``s_axi_wstrb``                  in       32, 4   ``axi_clk``        Write data and byte strobes
``s_axi_bvalid``, ``s_axi_bready``                out, in  1, 1    ``axi_clk``        Write response handshake
``s_axi_bresp``                                   out      2       ``axi_clk``        OKAY (00), SLVERR (10) or DECERR (11)
``s_axi_arvalid``, ``s_axi_arready``              in, out  1, 1    ``axi_clk``        Read address handshake
``s_axi_araddr``                                  in       16      ``axi_clk``        Read byte address, bits [1:0] ignored
``s_axi_rvalid``, ``s_axi_rready``                out, in  1, 1    ``axi_clk``        Read data handshake
``s_axi_rdata``, ``s_axi_rresp``                  out      32, 2   ``axi_clk``        Read data and response
``cipher<p>_clk``                                 out      1                          ``core_clk`` forwarded for link p, in phase with the link's flops
``cipher<p>_rst_n``                               out      1       ``cipher<p>_clk``  0 while the core domain is in reset
``cipher<p>_req_valid``, ``cipher<p>_req_ready``  out, in  1, 1    ``cipher<p>_clk``  Request word handshake
``cipher<p>_req_data``                            out      256     ``cipher<p>_clk``  Request word
``cipher<p>_req_tag``                             out      6       ``cipher<p>_clk``  In-flight slot of the packet, 0 to ``IN_FLIGHT`` - 1
``cipher<p>_req_last``, ``cipher<p>_req_bytes``   out      1, 5    ``cipher<p>_clk``  Last word of the packet, and its valid bytes
``cipher<p>_req_handle``                          out      16      ``cipher<p>_clk``  Cipher handle of the packet's channel
``cipher<p>_rsp_valid``, ``cipher<p>_rsp_ready``  in, out  1, 1    ``cipher<p>_clk``  Return word handshake
``cipher<p>_rsp_data``                            in       256     ``cipher<p>_clk``  Return word
``cipher<p>_rsp_tag``                             in       6       ``cipher<p>_clk``  Tag of the request that this return answers
``cipher<p>_rsp_last``, ``cipher<p>_rsp_bytes``   in       1, 5    ``cipher<p>_clk``  Last word of the return, and its valid bytes
``cipher<p>_rsp_error``                           in       1       ``cipher<p>_clk``  On the last word, the cluster failed the packet
``scan_en``                                       in       1       both               Scan shift enable, 0 in functional mode
``scan_in``, ``scan_out``                         in, out  40, 40  see Test ports     Scan chain ends
================================================  =======  ======  =================  =================================================================

The link index p runs from 0 to 3, and link p belongs to partition p.
The PHY's serial lanes leave through its own bumps and are not ports of this block.
The PHY instance ``u_phy`` connects to the core through the pins below, which the testbench drives and reads through its PHY model.

==========================  =======  ======  =====================================================================
PHY pin                     Dir      Width   Meaning
==========================  =======  ======  =====================================================================
``refclk``, ``clk_out``     in, out  1, 1    Reference in, core clock out, zero delay between them
``rx_valid``                out      1       The group in ``rx_header`` and ``rx_data`` is valid
``rx_header``, ``rx_data``  out      8, 256  Four received words with their sync headers
``tx_valid``                in       1       The group in ``tx_header`` and ``tx_data`` is valid, 1 in every cycle
``tx_header``, ``tx_data``  in       8, 256  Four words to transmit with their sync headers
==========================  =======  ======  =====================================================================

Ports of wrangell_part
======================

Every port except ``clk``, ``clink_clk``, ``scan_en``, ``scan_in`` and ``scan_out`` is registered next to its pin.
The outputs reach their reset values two cycles after ``rst_n`` falls at the pin.
The cipher link ports lie on the outer edge and every other port on the inner edge.
The link ports are timed against ``clink_clk`` at the partition pin.

===================================================  =======  ========  =============  =======================================================================================
Port                                                 Dir      Width     Clock          Meaning
===================================================  =======  ========  =============  =======================================================================================
``clk``                                              in       1                        ``core_clk``
``rst_n``                                            in       1         ``clk``        Synchronous reset, active low
``part_id``                                          in       2         static         Tie-off index of the partition
``in_valid``                                         in       1         ``clk``        A spine word for this partition
``in_data``, ``in_chan``                             in       256, 6    ``clk``        Spine word and its channel
``in_sop``, ``in_eop``, ``in_burst_end``             in       1 each    ``clk``        First word of a packet, last word of a packet, last word of a burst
``in_bytes``                                         in       5         ``clk``        Valid bytes of a word with ``in_eop``, 0 on other words
``in_error``                                         in       1         ``clk``        On a ``in_burst_end`` word, the burst failed
``in_abort``                                         in       1         ``clk``        Drop every open packet, after the word of the same cycle
``out_valid``                                        out      1         ``clk``        An egress word
``out_data``, ``out_chan``                           out      256, 6    ``clk``        Egress word and its channel
``out_sop``, ``out_eop``, ``out_burst_end``          out      1 each    ``clk``        First word of a packet, last word of a packet, last word of a burst
``out_bytes``                                        out      5         ``clk``        Valid bytes of a word with ``out_eop``, 0 on other words
``out_replay``                                       out      1         ``clk``        On every word of the first burst of a channel after a retry
``out_credit``                                       in       1         ``clk``        One word of merge space returned
``out_ack_valid``, ``out_ack_chan``                  in       1, 6      ``clk``        The merge has taken the last word of a burst of that channel that it sends
``out_retry_valid``, ``out_retry_chan``              in       1, 6      ``clk``        The merge discarded a burst of that channel
``fc_upd_valid``, ``fc_upd_block``, ``fc_upd_xoff``  in       1, 4, 16  ``clk``        Far end's XOFF state of one calendar slot, bit i for channel 16 x block + i, 1 for XOFF
``fc_req_xoff``                                      out      64        ``clk``        Bit i asks the far end to hold channel i of this partition in XOFF
``cfg_valid``, ``cfg_ready``                         in, out  1, 1      ``clk``        Configuration request handshake
``cfg_write``, ``cfg_addr``                          in       1, 12     ``clk``        Write (1) or read (0), and the byte address in the partition's page
``cfg_wdata``, ``cfg_wstrb``                         in       32, 4     ``clk``        Write data and byte strobes
``cfg_rvalid``, ``cfg_rdata``                        out      1, 32     ``clk``        One response per request, read data or 0 for a write
``clink_clk``                                        out      1                        ``clk`` forwarded from the partition's tree, becomes ``cipher<p>_clk``
``clink_rst_n``                                      out      1         ``clink_clk``  Becomes ``cipher<p>_rst_n``
``creq_valid``, ``creq_ready``                       out, in  1, 1      ``clink_clk``  Request word handshake
``creq_data``, ``creq_tag``                          out      256, 6    ``clink_clk``  Request word and its tag
``creq_last``, ``creq_bytes``                        out      1, 5      ``clink_clk``  Last word of the packet, and its valid bytes
``creq_handle``                                      out      16        ``clink_clk``  Cipher handle of the packet
``crsp_valid``, ``crsp_ready``                       in, out  1, 1      ``clink_clk``  Return word handshake
``crsp_data``, ``crsp_tag``                          in       256, 6    ``clink_clk``  Return word and its tag
``crsp_last``, ``crsp_bytes``                        in       1, 5      ``clink_clk``  Last word of the return, and its valid bytes
``crsp_error``                                       in       1         ``clink_clk``  On the last word, the cluster failed the packet
``scan_en``                                          in       1         ``clk``        Scan shift enable
``scan_in``, ``scan_out``                            in, out  8, 8      ``clk``        Ends of the partition's eight chains
===================================================  =======  ========  =============  =======================================================================================

Interlaken words
================

The PHY delivers and takes words after its framing layer, so only data words, burst control words and idle control words pass between the PHY and the core.
The formats follow the Interlaken Protocol Definition, Revision 1.2, section 5.3.2.
A sync header of 01 marks a data word and 10 a control word.

====================  =====  ==============================================================================================================================================================================================
Field                 Bits   Use
====================  =====  ==============================================================================================================================================================================================
Control               63     1 for burst and idle control words
Type                  62     1 burst control word, 0 idle control word
SOP                   61     The burst that this word opens starts a packet
EOP_Format            60:57  For the burst that this word closes. 0000 no end of packet, 1xxx end of packet with xxx valid bytes in the last data word (000 means 8), 0001 end of packet with error, other values undefined
Reset Calendar        56     This word carries calendar slot 0
In-band flow control  55:40  16 channels of the current slot, bit 55 for the slot's lowest channel, 1 for XON
Channel               39:32  Channel of the burst that this word opens, 0 in idle words
Multiple-use          31:24  0 on TX, ignored on RX
CRC24                 23:0   See below
====================  =====  ==============================================================================================================================================================================================

A burst control word opens a burst on its channel, and the next control word closes it.
An idle control word closes a burst and opens nothing.
A burst carries at most 256 bytes (32 data words), and a burst that does not end its packet carries a multiple of 32 bytes.

The CRC24 of a control word covers every data word since the previous control word, and then the control word itself with its CRC24 field taken as zero (Interlaken Protocol Definition, Revision 1.2, section 5.3.2 and Appendix B).
The 2-bit sync headers are not covered.
Each word enters with bit 63 first.
The polynomial is x^24 + x^21 + x^20 + x^17 + x^15 + x^11 + x^9 + x^8 + x^6 + x^5 + x + 1 (0x328B63), the register starts at all ones after every control word, and the result is inverted.
Over the ASCII string ``123456789`` this CRC gives 0xB4F3E6 (the catalogue's check value of CRC-24/INTERLAKEN), and the idle word ``0x8000_0000_0000_0000`` gets the CRC24 0xD63DBA.

The calendar has 16 slots, and slot k carries channels 16k to 16k + 15 (in-band flow control, section 5.3.4.3).
Each control word carries the next slot, and a word with Reset Calendar carries slot 0.

RX rules
--------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - What arrives at the RX pins
     - What the core does
   * - A control word whose CRC24 fails
     - Abort, which drops the packet of the burst it closes with every other open packet. Data is discarded until a good burst control word with SOP. The slot position advances, its 16 channels keep their XOFF state, and a Reset Calendar in it is ignored. Counted as a CRC error.
   * - A sync header of 00 or 11, or a control header (10) with bit 63 clear
     - Abort, as above. The word still enters the CRC24 as a data word. Counted as a framing error.
   * - A good control word with an undefined EOP_Format (0010 to 0111), or a good idle control word with SOP
     - Abort, as above, but its calendar bits are used. Counted as a control error.
   * - A good control word that closes an empty burst with SOP, or that ends a packet with an empty burst
     - Abort, as above. Counted as malformed.
   * - Any of the errors above while data is being discarded after an abort
     - No further abort.
   * - A burst longer than 256 bytes, or a burst without end of packet that is not a multiple of 32 bytes
     - The burst is passed on whole and ends with ``error``, so its packet is dropped. Counted as malformed.
   * - EOP_Format 0001
     - The burst ends with ``error`` and ``eop``.
   * - A data word outside a burst
     - Discarded and counted as malformed, except while data is being discarded after an abort. Data words count for the CRC24 in either case.
   * - An end of packet in a control word that closes no burst
     - Counted as malformed, with no abort, except while data is being discarded after an abort.
   * - A burst control word without SOP while data is being discarded
     - Its burst is discarded too.
   * - More spine words in a cycle than the deframer's 8-word queue can take
     - The words that do not fit are dropped, the last word taken carries ``abort``, and data is discarded until a good burst control word with SOP. The group is counted in ``RX_OVERRUNS``.
   * - A group while the core is in reset, or launched before the second rising edge of ``core_clk`` after ``core_rst_n`` rises
     - Discarded, with every burst partly received before the reset. The group that the PHY launches at the second edge is the first taken, and every later group is taken. A rise inside the reset synchronizer's setup and hold window at the first edge can move this to the third edge. The deframer leaves reset with its CRC24 at the initial value and its calendar position at slot 0. The far end's calendar does not restart with our reset, and the block counts the first control word after reset as slot 0 until a Reset Calendar puts it in step. The deframer discards until a good burst control word with SOP.

After reset the far end's state of every channel is XOFF until a good control word arrives in the slot that the deframer counts for it.
When two good control words of one group carry the same slot, the later one wins.

TX rules
--------

The core sends a group in every cycle with ``tx_valid`` at 1, in reset too.
In reset and for 3 cycles after it, every slot holds the idle control word ``0x8000_0000_00D6_3DBA`` with header 10, that is every calendar bit XOFF and Reset Calendar clear.
After reset, and until the far end is told otherwise by our calendar, every channel of ours is XOFF.

A packet leaves in bursts of 256 bytes, the last burst carrying the rest, and a burst's data and control words leave in consecutive slots.
Idle control words fill every remaining slot, and a burst that no burst follows at once is closed by an idle control word.
The burst control word of a packet's first burst has SOP set, and the channel field is ``{part_id, chan}``.
The word that closes the last burst carries 1xxx, and every other closing word carries 0000.
Calendar slots go 0 to 15 in turn, one for every control word, with Reset Calendar on slot 0, and the bit of a channel is 0 while its partition asks for XOFF on ``fc_req_xoff``.
A burst of fewer than four data words is followed by idle control words up to the fourth slot after its burst control word, and the first of them closes it, so burst control words are at least 32 bytes (BurstShort) apart.
Each of these idle words carries the next calendar slot and its own CRC24.

Spine protocol
==============

The spine carries at most one word per cycle, with ``in_valid`` set for the partition that serves its channel, and it never waits.
A word carries bytes of one burst only.
A burst of a packet arrives as consecutive words of its channel, but words of other channels may come between bursts.
``in_sop`` is set on the first word of a packet, ``in_burst_end`` on the last word of each burst, and ``in_eop`` together with ``in_burst_end`` on the last word of a packet.
``in_error`` is meaningful only on ``in_burst_end`` words.
``in_abort`` goes to every partition, with or without a word, and it acts after the word of the same cycle.
An abort without a word comes in a cycle with ``in_valid`` at 0 in every partition.
Bytes after the valid ones are zero in whole 8-byte lanes, because the deframer clears the lanes that a word does not use.

A partition handles each word as follows, in this order.

1. A word with ``in_sop`` on a channel whose packet is open drops that packet (counted as malformed) and starts a new one.
2. A word without ``in_sop`` on a channel with no open packet, unless the channel is discarding the rest of a dropped packet, is discarded and counted once as malformed, and the channel then discards the rest of the packet without a count.
3. A ``in_burst_end`` word with ``in_error`` drops the packet (burst error). ``in_error`` on any other word is ignored.
4. A partial word without ``in_eop`` drops the packet (malformed).
5. A word that takes the packet beyond 2,048 bytes, which is its 65th word, drops it (too long). A packet of 64 words is accepted.
6. A word with ``in_sop``, or a word that starts a new chunk, drops the packet when no chunk is free (no space).
7. Otherwise the word is appended, and a word with ``in_eop`` completes the packet.
8. Then, if ``in_abort`` is set, every packet still open is dropped (abort).

After a drop the channel discards words without a count up to the dropped packet's ``in_eop`` or the next ``in_sop``.
A dropped packet is counted once, under the first reason that applies.

Egress and merge protocol
=========================

Egress sends at most one word per cycle, and only while it holds a credit.
It starts with ``OUT_CREDITS`` = 8 credits after reset, spends one per word, and gains one for every cycle with ``out_credit`` at 1.
The merge returns one credit for every word that leaves its FIFO, whether it is sent or discarded.
A burst's words leave in consecutive cycles while credits last, with ``out_chan`` constant, and each burst holds 8 words at most.
``out_sop``, ``out_eop``, ``out_burst_end`` and ``out_bytes`` follow the spine's rules.
A channel's packets leave in the order in which their SOP words arrived on the spine, without the dropped ones.
A channel starts its next packet only after the ack of the current packet's last burst.

The merge holds a FIFO of 8 words for each partition.
It takes one burst at a time round robin among the partitions, starts a burst as soon as its first word is at the head of the FIFO, and checks the far end's XOFF state for the channel in every cycle in which that word waits at the head.
Once it has started a burst it takes one word of it in every cycle, so it relies on the partition's timing inside a burst.
Count the partition's words from reset, sent or discarded, as word 0, 1, 2 and so on, and the cycles with ``out_credit`` at 1 as credit 1, 2, 3 and so on.
A word n of a burst other than its first must be at the ``out_`` pins no later than the cycle after the burst's previous word, or, if n is 8 or more, no later than 6 cycles after the cycle that carried credit n - 7, whichever is later.
The merge's own part of the round trip is 2 cycles, and the 8 cycles in all are covered by the 8 credits (Wrangell-ILKN Specification, section Merge).

- A burst that passes the check is sent whole. One cycle after the merge takes its last word it sends ``out_ack_valid`` with the channel. Acks of one channel come in the order of its bursts.
- A burst whose channel is in XOFF is discarded, and one cycle after its first word is taken the merge sends ``out_retry_valid`` with the channel. From then on it discards, without a further retry, every burst of that channel from that partition until a burst with ``out_replay`` arrives, which it checks again. A replayed burst that passes clears the discard state, and one that is still in XOFF is discarded with a new retry.

The partition relies on three rules of the merge.
It sends one retry for each discard episode, so a second retry before the replay is a protocol error.
An ack always comes before a retry for a later burst of the same channel.
An ack and a retry never come in the same cycle, because they share one channel register for each partition.

On a retry, egress rewinds the channel to its first burst without an ack.
It waits until its own view of the channel (from ``fc_upd``) is XON and then resends from that burst with ``out_replay`` set on every word of it.
The packet's pending chunks and its tag stay held until the ack of its last burst.

Flow-control buses
==================

``flow_ctrl`` sends one block per cycle on ``fc_upd`` to all partitions, a changed block first and otherwise the next block in turn, so every block is refreshed at least once in 16 cycles.
A partition takes the blocks with ``fc_upd_block[3:2]`` equal to its ``part_id``, which cover its channels ``16 x fc_upd_block[1:0]`` to ``16 x fc_upd_block[1:0] + 15``.
``fc_upd_valid`` is 0 in reset and 1 in every cycle after it.

``fc_req_xoff`` is a level for each channel, all ones in reset.
The top places it in the next TX calendar round.
The rules by which a partition sets and clears these bits are in the specification, section Admission.
The numbers a test needs are these:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Reassembly buffer
     - 64 chunks of 256 bytes
   * - Maximum packet, longer ones dropped and counted
     - 2,048 bytes (8 chunks)
   * - Chunks reserved for a packet that may still start or complete
     - 8, two packets for an XON channel
   * - XON grant, counted in chunks not yet handed to the request side
     - at least 8 x (reserved packets) + 16
   * - XON kept at a completion, counted after the packet is handed on
     - at least 8 x (reserved packets)
   * - Channels of a partition in XON with the buffer empty
     - at most 4
   * - ``XOFF_EFFECT_CYCLES``, from asserting XOFF until its reservation is released
     - 256, reached after 257 to 320 cycles in 64-cycle ticks
   * - ``XON_IDLE_CYCLES``, XON without a new packet before it is withdrawn
     - 256, reached after 257 to 320 cycles in 64-cycle ticks
   * - ``LEASE_CYCLES``, cycles after a grant or a lease withdrawal, without a grant, after which one XON channel is put in XOFF at its next completion
     - 1,024
   * - ``GRANT_GAP_CYCLES``, the longest gap between two grants of a partition while one of its channels waits, at ``fc_req_xoff`` (conditions in the specification, section Admission)
     - 8,100, or 8,233 at the TX calendar
   * - ``XON_WAIT_CYCLES``, the longest wait of a waiting channel for XON, at ``fc_req_xoff`` (same conditions)
     - 518,400, or 518,542 at the TX calendar
   * - Channels not granted XON, and put in XOFF at their next completion
     - those whose XOFF from the far end the partition sees (``fc_upd``)
   * - ``SHARED_CHUNKS`` and ``SHARED_TAGS``, the pool for every packet in flight beyond a channel's own place, which includes every packet that a channel commits while the partition sees it in XOFF
     - 27 pending chunks and ``IN_FLIGHT`` - 4 tags (12 at 16)
   * - First XON grant after a core reset
     - about 300 cycles
   * - Far end, from our XOFF bit at the TX pins to its last new SOP at the RX pins
     - 64 cycles at most (assumption)
   * - XOFF at the RX pins to the channel's last TX word
     - 20 cycles at most

Cipher link protocol
====================

Both directions of a cipher link use a ready latency of two cycles, because every partition port has a flop at its pin.
A sender may drive valid at 1 in cycle t only if ready was 1 at the pins in cycle t-2, and every cycle with valid at 1 is a transfer, so the receiver must take every word that it permitted.
A sender that sees ready fall therefore stops within two cycles, and a receiver that drops ready must still take up to two words.
Valid at 1 in a cycle whose ready two cycles earlier was 0 is a protocol error of the sender.

The request side sends a packet as consecutive transfers of one tag, with ``creq_tag`` and ``creq_handle`` constant, ``creq_last`` on the final word and ``creq_bytes`` valid there.
Valid may drop between the words of a packet, because a reassembly read yields to a spine write on a bank conflict.
Words of two packets never interleave.
A tag is outstanding from the transfer of its request's first word until the return's last word has been taken, and it is not reused before its packet's last TX burst has been acked.
A packet reaches the cluster only when its pending chunks are reserved, so the block can always take its return.

The cluster returns each request exactly once, in any order among tags, as consecutive transfers of one tag with ``crsp_last`` on the final word, ``crsp_bytes`` valid there, and ``crsp_error`` meaningful there.
A return holds 1 to (request length + 64) bytes, and the maximum expansion is 64 bytes, so the longest return is 2,112 bytes.
Valid may drop between the words of a return, but returns never interleave.
``crsp_ready`` can be 0 in any cycle, in particular for single cycles when an egress read takes the bank that the return word needs, and while freed pending chunks are still being released.
On ``cipher<p>_rst_n`` at 0 the cluster drops any partial transfer and all work in flight, and it must not return a tag issued before the reset.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Return from the cluster
     - What the block does
   * - ``crsp_error`` on the last word
     - The packet is dropped at its channel's turn, which releases its sequence position. Counted.
   * - Longer than its request plus 64 bytes
     - Words past that length are taken and discarded, and the packet is dropped at its channel's turn. Counted.
   * - A tag that changes before ``crsp_last``
     - The rest of the return is taken and discarded, and the first tag's packet is dropped at its channel's turn. Counted.
   * - A tag with no outstanding request, or ``IN_FLIGHT`` and above
     - The whole return is taken and discarded. Counted. No packet is affected.
   * - Valid at 1 although ``crsp_ready`` was 0 two cycles earlier
     - The word is taken as a transfer. The sender has broken the protocol.

A return for a tag that was released and issued again cannot be told from a good one, which is why the cluster must drop its work on ``cipher<p>_rst_n``.

Configuration bus
=================

The top sends one request at a time to one partition.
A request is taken in a cycle with ``cfg_valid`` and ``cfg_ready`` both 1, and every taken request gets exactly one cycle of ``cfg_rvalid`` with ``cfg_rdata`` (0 for a write).
The top sends the next request only after that response.
``cfg_ready`` is 0 in reset and for one cycle after it, and from the cycle that takes a request until its ``cfg_rvalid``.
A HANDLE access waits for a cycle in which the spine has no word for the partition, and a write's response comes after the write has been stored.
Counter and status reads answer within a few cycles.

Registers
=========

The AXI4-Lite slave decodes a 16-bit byte address.
``addr[15:12]`` = 0 selects the top's page and 1 to 4 select partition 0 to 3, where ``cfg_addr`` = ``addr[11:0]``.
Higher pages and unmapped top addresses answer DECERR, and unmapped partition addresses read 0 and ignore writes with OKAY.
Writes to read-only registers are ignored with OKAY.
Every counter is 32 bits, read only, wrapping, and 0 after a core reset.
The RX error counters count every word, so they can step by up to 4 in one cycle.

Top page
--------

=======  =================  ======  ==========  ==============================================================================================================================================
Address  Name               Access  Reset       Fields
=======  =================  ======  ==========  ==============================================================================================================================================
0x000    ID                 RO      0x574C4B31  Constant. Answered in ``axi_clk``, also in core reset
0x004    STATUS             RO      live        Bit 0 CORE_RESET, 1 while the slave sees the core in reset. Bits 31:1 read 0. Answered in ``axi_clk``
0x100    RX_CRC_ERRORS      RO      0           Control words that failed CRC24
0x104    RX_CTRL_ERRORS     RO      0           Good control words with an undefined EOP_Format, good idle control words with SOP
0x108    RX_FRAMING_ERRORS  RO      0           Words with sync header 00 or 11, control headers with bit 63 clear
0x10C    RX_MALFORMED       RO      0           Data words outside a burst (not while discarding), end of packet with no burst (not while discarding), bursts too long or not a multiple of 32 bytes, empty bursts with SOP or end of packet
0x110    RX_ABORTS          RO      0           Aborts sent on the spine, at most one per word group
0x114    RX_OVERRUNS        RO      0           Word groups that lost spine words because the spine queue was full
0x118    TX_BURSTS          RO      0           Bursts sent on TX
0x11C    TX_DISCARDS        RO      0           Bursts discarded by the merge, all partitions
0x120    TX_RETRIES         RO      0           Retries sent to the partitions
=======  =================  ======  ==========  ==============================================================================================================================================

Partition page
--------------

==========  ==================  ======  ===========  ===============================================================================================================
Offset      Name                Access  Reset        Fields
==========  ==================  ======  ===========  ===============================================================================================================
0x000 + 4c  HANDLE[c]           RW      0            Bits 15:0 cipher handle of channel c (0 to 63), written per byte by ``wstrb[1:0]``. Bits 31:16 read 0
0x100       IN_PACKETS          RO      0            Good packets handed to the request side
0x104       IN_ERROR_DROPS      RO      0            Packets dropped for a burst with ``in_error``
0x108       IN_ABORT_DROPS      RO      0            Open packets dropped by ``in_abort``, counted 4 cycles after the abort
0x10C       IN_LONG_DROPS       RO      0            Packets dropped beyond 2,048 bytes
0x110       IN_SPACE_DROPS      RO      0            Packets dropped because no chunk was free
0x114       IN_MALFORMED        RO      0            Packets replaced by a new SOP, packets with a partial word before their end, and packets that continue no open packet
0x180       CREQ_PACKETS        RO      0            Packets sent to the cluster
0x184       CRSP_RETURNS        RO      0            Returns taken for an outstanding tag
0x188       CRSP_ERRORS         RO      0            Returns with ``crsp_error``
0x18C       CRSP_TAG_ERRORS     RO      0            Returns for a tag with no outstanding request
0x190       CRSP_LENGTH_ERRORS  RO      0            Returns longer than their request plus 64 bytes
0x194       CRSP_TAG_CHANGES    RO      0            Returns whose tag changed before the last word
0x198       OUT_PACKETS         RO      0            Packets whose last burst was acked
0x19C       OUT_BURSTS          RO      0            Bursts acked
0x1A0       OUT_RETRIES         RO      0            Retries received
0x1F0       STATUS              RO      0x0000_4040  Bits 6:0 free reassembly chunks (about 3 cycles behind), 14:8 pending chunks neither reserved nor in use, 21:16 tags in use
0x1F4       CONFIG              RO      0x0000_100p  Bits 1:0 ``part_id`` (p), 13:8 ``IN_FLIGHT`` (16)
==========  ==================  ======  ===========  ===============================================================================================================

A handle read after a core reset returns 0 until the handle is written again.
Offsets 0x118 to 0x17F, 0x1A4 to 0x1EC and 0x1F8 and above are unmapped.

AXI4-Lite behaviour
-------------------

The slave handles one access at a time and takes no new one until the response of the last has been taken.
It takes a write when address and data are both valid, and then raises ``awready`` and ``wready`` together.
A write's strobes apply to the HANDLE registers only.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI read and write valid in the same cycle
     - The write goes first, and a read of the same address returns the written value. A read that arrives while only one of write address and data is valid goes first. Each time the slave takes an access, it takes a write if its address and data are both valid, and otherwise a valid read.
   * - AXI access to a partition page or a top counter during a core reset
     - SLVERR, with read data 0. Unmapped top addresses answer DECERR.
   * - AXI access in flight when a core reset begins
     - SLVERR, or OKAY if the core finished it before the slave saw the reset. The slave sees both edges of the core reset later than the core, so a write answered SLVERR may have taken effect before the reset, but never after it. Its effect is lost with the reset anyway.
   * - AXI access in the first ``axi_clk`` cycle after ``core_rst_n`` rises
     - ID and STATUS answer OKAY. A core register answers SLVERR, or OKAY with its reset value once the slave's view of the reset has fallen, which takes 2 to 4 ``axi_clk`` cycles. The first accesses after the reset can therefore still get SLVERR.
   * - AXI reset during an access
     - No response is given. A write already handed to the core either takes effect whole or not at all, and the order is free.
   * - AXI access in the first ``axi_clk`` cycle after ``axi_aresetn`` rises
     - The slave raises ready once its reset has left the synchronizer, and it hands the access to the core only when the core side's acknowledge and busy are both low, so an interrupted access finishes first. It then completes the access normally.
   * - HANDLE write and a burst of the same channel in the context pipeline
     - The write takes a cycle with no spine word for the partition. A packet uses the handle in its row when its SOP word passes stage 2, so the order of the two slots decides. Every packet whose burst control word with SOP reaches the RX pins after the write's ``bvalid`` uses the new handle. For packets already in flight the order is free, but a packet never mixes two handles.
   * - HANDLE write followed by a read of the same register
     - The read returns the written value.
   * - Counter read while the counter counts
     - The value of some cycle between the request and the response.
   * - Spine word and ``in_abort`` in the same cycle
     - The word is handled first, so a word with ``in_eop`` completes its packet and is kept. Every packet still open is then dropped.
   * - Reassembly bank conflict between a spine write and a request read
     - The write goes first and the read waits, which can pause ``creq_valid``.
   * - Pending bank conflict between an egress read and a return write
     - The read goes first and ``crsp_ready`` is 0 for that cycle.
   * - Ack and retry in the same cycle
     - The merge never sends both in one cycle, and the partition relies on it (section Egress and merge protocol).
   * - Retry while egress sends a later burst of the channel
     - Egress finishes that burst, the merge discards it, and the rewind includes it.
   * - Retry while egress still sends the discarded burst itself
     - The merge discards a burst from its first word on, before the rest has arrived, so the retry can reach the partition up to 5 cycles before the burst's last word leaves its pins, while egress is still issuing it. Egress finishes the burst, the merge discards the rest of it, and the rewind includes it.
   * - XOFF arriving while a burst of the channel is sent
     - The burst goes whole, and the check applies from the next burst of the channel. The XOFF bound counts this case.
   * - XOFF then XON before the channel's next burst reaches the merge
     - The merge keeps discarding the channel's bursts from that partition until the replayed burst, so a later burst never overtakes it.
   * - ``out_credit`` and ``out_valid`` in the same cycle
     - The word uses a credit held before the cycle, and the returned credit can be used from the next cycle.
   * - Two good control words of one group with the same calendar slot
     - The later one sets the slot.
   * - Request and return on one link in the same cycle
     - Independent. A return's tag can never be the tag of the request being sent.
   * - Core reset during a TX burst
     - The burst is cut. The next word is the reset idle word, whose CRC24 covers only itself, so the far end sees the cut burst fail.
   * - Core reset during a request or a return
     - ``cipher<p>_rst_n`` falls, partial transfers are abandoned, and tags start afresh after the reset.
   * - Configuration request and a spine word for the same partition
     - A HANDLE access waits for a cycle without a spine word. The spine never waits.

Test ports
==========

``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i.
Chains 0 to 6 are in ``core_clk`` and chain 7 in ``axi_clk``, all in the top.
Chains 8 + 8p to 15 + 8p belong to partition p, which numbers them 0 to 7 on its own ``scan_in`` and ``scan_out``.
In shift mode both clocks run at 10 ns with ``scan_en`` at 1.
