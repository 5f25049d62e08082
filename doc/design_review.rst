=============
Design review
=============

Two reviews of the plan, each made from the requirements and the plan alone, worked concrete cases through it.
Every case in the first table held against the plan, and the plan was changed as its row states.
Cases DR-1 to DR-11 come from the first review and R2-1 to R2-5 from the second, which also replaced the first form of the admission rule.
The cases W-1 to W-6 in the second table were found later, while the RTL and the protocol models were written.
The last column names the testbench runs (``+test=NAME``) and Murphi models that cover each case.
Every testbench run named there passes on the RTL and on the partition's synthesized and final netlists in the partition's whole sign-off run of commit ``cfdf595`` (Wrangell-ILKN Test Plan, section Results).
The runs ``+test=one_partition``, ``short_return``, ``xoff_worst``, ``two_xoff`` and ``xon_wait``, the BurstShort check and the grant monitor came later with rows W-2 to W-5.
Because the sign-off allows twelve runs for one bench, ``short_return``, ``xoff_worst``, ``xon_wait`` and ``two_xoff`` run as the last phases of ``short``, ``xoff``, ``admission`` and ``starve``, and the names below are those phases.
``+test=one_partition`` still misses its rate goals (C-5), which stand as pending in the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two bursts of one channel three cycles apart. The register file returns the old row on the edge that stores the first update, no bypass still holds it, and the second burst overwrites 32 bytes without an error.
     - serious
     - The read, update and write edges are stated, and each of the distances 1, 2 and 3 has its own bypass.
     - ``formal/context_pipe.m``, ``+test=interleave`` (same-channel gaps of 1, 2 and 3 cycles)
   * - DR-2
     - 1,500-byte packets round robin over 64 channels fill the 16 KB reassembly buffer with partial packets. XOFF for pressure then stops every packet from completing.
     - serious
     - Admission per channel. A channel with an open packet is never put in XOFF for pressure, and every channel that may send holds a reservation of a maximum packet (2,048 bytes, longer ones dropped and counted).
     - ``+test=interleave`` and ``+test=admission``. The message model has no reassembly buffer, so it does not cover this case
   * - DR-3
     - The far end sends XOFF for a burst waiting at the merge. Holding the burst stops the partition's other 63 channels until XON, which Interlaken does not bound.
     - serious
     - The merge discards the head burst and every later burst of its channel from that partition until the replay, and sends a retry. Egress keeps each burst until its ack and rewinds.
     - ``+test=xoff`` (the partition's other channels keep their rate, the channel's packets arrive later, whole and in order)
   * - DR-4
     - One channel held in XOFF for 20 us fills the pending buffer with its returns, and strict arrival order stops the other channels. A 16,352-byte packet would need 65 of 64 pending chunks.
     - serious
     - The request side takes the oldest complete packet among channels under a cap of 4 packets, and a channel at its cap is put in XOFF on RX. The 2,048-byte maximum bounds a reservation at 9 chunks.
     - ``formal/cipher_link.m`` (an XOFF on one channel never stops another), ``+test=xoff`` (one channel held in XOFF)
   * - DR-5
     - A core reset alone leaves half transfers and stale work at a cluster. After the reset a stale return for tag 0 lands in the chunks of the new tag 0, and a packet leaves with the wrong data.
     - serious
     - ``cipher<p>_rst_n`` is asserted during a core reset, and the cluster drops partial transfers and all work in flight.
     - ``+test=reset_core`` (reset in mid-request and in mid-return, traffic after it checked, an access in the first cycle after)
   * - DR-6
     - A bit flip in the control word that closes burst A and opens burst B changes B's channel. A's CRC24 fails, but B's data is encrypted and sent on the wrong channel.
     - serious
     - A control word that fails CRC24 aborts every open packet in every partition, data is discarded until a good burst control word with SOP, and the calendar state of its slot is kept.
     - ``+test=faults`` (flipped channel bit, SOP bit and calendar bit, each with the affected packets dropped and counted)
   * - DR-7
     - The spine's busiest cut carries 1,640 signals, which need 51 um at half use of M3, M5 and M7, and about 57 um with configuration and scan, against a 40 um spine.
     - serious
     - The spine is 60 um wide and the die 384 um wide. Configuration and scan enter from the top edge, so the cut carries about 1,745 signals and needs about 55 um.
     - The top's global route, with no overflow and 910 nets across the cut on 3,669 free tracks (``runs/top_congestion.rst``), and the floorplan check script
   * - DR-8
     - Back-to-back 65-byte packets need 1.2 spine words per cycle at the full PHY rate, so some are dropped, and such returns leave TX slots idle.
     - minor
     - None in the datapath, because a word carrying two bursts would need two context reads and two buffer writes per cycle. The specification states the limits, line rate for every packet of 41 bytes or more and full rate for the 7:4:1 mix.
     - ``+test=workload`` (``rx_gbps`` and ``tx_gbps``), ``+test=short`` (65-byte packets back to back at the line rate, no drop)
   * - DR-9
     - The XOFF table left out a burst's two control words and the framer's backlog, so the stated 18 cycles were really 20.
     - minor
     - The table counts 37 slots (10 cycles) and a 2-cycle calendar decode, 19 in all, and the framer's compaction buffer holds at most 3 slots.
     - ``+test=xoff`` in its worst case (``xoff_cycles`` at most 20)
   * - DR-10
     - Every packet starts at word 0 of a chunk, so 88-byte packets on one partition need 1.33 accesses per cycle from bank 0.
     - minor
     - The bank is word address bit 0 XOR chunk bit 0, and the allocator alternates chunk parity.
     - ``+test=short`` (88-byte packets on one partition at the full PHY rate, rate measured)
   * - DR-11
     - A test-mode pin had no load. The slave could not answer SLVERR without the core reset in its domain, and an access could execute after its SLVERR. A short reset pulse could be missed, and the context macro has no reset.
     - minor
     - The test-mode pin is removed. The core reset is synchronized into ``axi_clk``, the crossing is a four-phase handshake, the minimum width (8 ns) and entry latencies are stated, and each partition marks its channels fresh.
     - ``+test=reset_core`` and ``+test=reset_axi`` (each reset alone in mid-traffic, 8 ns wide, an access in the first cycle after), sign-off gate simulations from random starts
   * - R2-1
     - An empty partition takes 2,048-byte packets interleaved one burst per channel. Idle channels are put in XOFF, but 20 more packets open before it takes effect, and 25 open packets need 51,200 bytes of a 16,384-byte buffer.
     - serious
     - Every packet that may still start or complete reserves 8 chunks. An XON channel reserves two, because after a completion it may start another packet before an XOFF takes effect, and a channel whose XOFF is not yet effective reserves the one it may still start. XON is granted only while the chunks not yet handed on cover all reservations and the two new ones, and it is kept at a completion only while they still cover all reservations, so a busy channel is put in XOFF between its packets under pressure. Grants rotate, and idle XON is withdrawn after 256 cycles or under pressure. The first form reserved one packet for an XON channel, and in ``+test=admission`` eight XON channels completed their packets together, started new ones and lost 7 of them for space.
     - ``+test=admission`` (2,048-byte packets opening on all 64 channels of an empty partition)
   * - R2-2
     - A partition's packets A and B of one channel wait at the merge. XOFF discards A, and XON comes before B arrives, so the merge cannot tell B from the replayed A. The partition also frees A's chunks at ``out_ready``, before the retry.
     - serious
     - The first rewound burst carries ``out_replay``, the merge acks each burst that it sends when it takes the last word, credits replace ``out_ready``, and chunks are freed only on the ack of a packet's last burst.
     - ``formal/cipher_link.m`` (replay and ack), ``+test=replay``
   * - R2-3
     - At full load, 400-byte packets reserve 2 chunks each while a 2,048-byte packet needs 9. Each departure frees 2 chunks, which the next short packet takes, so the long packet waits for ever.
     - serious
     - When the oldest eligible packet cannot reserve, no younger packet reserves until it has, and freed chunks are kept for it.
     - ``formal/cipher_link.m`` progress property, ``+test=starve``
   * - R2-4
     - A burst reads its channel's row, a handle write lands, and the burst writes back the whole row with the old handle. The write was acknowledged, but later packets use the old key.
     - serious
     - Handle writes and reads enter the context pipeline in a free slot with the same bypasses and change only the handle field. A packet uses the handle in its row when its SOP word passes stage 2.
     - ``formal/context_pipe.m`` with the configuration writer, ``+test=handle_race``
   * - R2-5
     - No clock leaves the block at the cipher links. Budgets against an ideal clock need about 500 ps of hold delay on some 270 inputs per partition and leave 20 ps for the outputs' buffers and wire.
     - serious
     - Each partition forwards ``cipher<p>_clk`` from its tree at the link flops' insertion, the 400 ps budgets count from it, and the integration notes state its phase.
     - Sign-off port budgets and hold at the link ports against ``cipher<p>_clk``, the hold-buffer share, and the testbench's check that each ``cipher<p>_clk`` follows ``core_clk``

Weaknesses found in the RTL
===========================

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W-1
     - A channel starts, completes and starts again before its XOFF takes effect, with many short packets, each in a whole 256-byte chunk, or with 2,048-byte packets when it has the spine to itself for at least 66 cycles. It takes more than its reserved chunks and another packet finds no chunk free.
     - serious
     - None within the requirements. Whole packets are dropped and counted in ``IN_SPACE_DROPS``, never corrupted, but a far end that keeps the XOFF rule loses them. To lose nothing, a grant must leave room for all that the far end may start in a calendar round and 64 cycles, 32 chunks at the least and 35 with the specification's reaction time, against the 16 that admission counts. Beside the held channels of W-3 that leaves no grant, so two held channels would stop the others where three do not today, and the packed storage that short packets need does not fit the frozen outline (``runs/zero_loss_bound.rst``).
     - ``+test=window_flood``, ``short_flood``, ``long_flood`` and ``one_partition_no_drops``, listed misses, so open
   * - W-2
     - Three channels of a partition keep starting packets, so each keeps XON and its 16 chunks while the request side keeps up. Another channel is granted XON only when 3 x 16 + 16 = 64 chunks are not yet handed on, the whole buffer, and can wait without limit.
     - serious
     - A lease. When no channel has been granted for ``LEASE_CYCLES`` (1,024) while the grant pointer stands at a waiting channel without room, one XON channel is put in XOFF at its next completion, or one without an open packet at once, and the count starts again. Under stated assumptions on the far end and the request side, grants come at most 8,100 cycles apart while a channel waits, and a waiting channel is granted within 518,400 cycles (Wrangell-ILKN Specification, section Admission). The busy channels pay for the turns of the idle ones (C-10).
     - A unit check of admission alone, outside the testbench, reproduced the case (no grant in 37,000 cycles before the change, grants at most 1,029 cycles apart after it). The testbench's grant monitor checks both bounds in every run, and ``+test=xon_wait`` passes, but it also passes on the RTL before the change, so no run of the testbench shows the case yet (C-20)
   * - W-3
     - Two channels are held in XOFF at once, each at its cap of 4 packets of 2,048 bytes. Their reservations claim 72 chunks of the 64 in the pending buffer, and the other channels wait until one of the two gets XON.
     - serious
     - Each channel has an own place for one packet in flight, and every further packet, and every packet that a channel commits while the partition sees it in XOFF, takes its chunks and tag from a pool of 27 chunks and 12 tags. A channel that the partition sees in XOFF is not granted XON and is put in XOFF at its next completion. One channel alone still reaches its cap of 4 with 2,048-byte packets. Packets that a channel holds when the far end turns it to XOFF stay held, so four or more channels turned to XOFF with a maximum packet each, or enough held packets in reassembly, can still stop the others (Wrangell-ILKN Specification, section Cipher requests). No rule on new requests can prevent that.
     - ``+test=two_xoff``, in which the other channels sent nothing during the hold before the change and kept their requests within 98 cycles after it (seeds 1 to 3), and ``formal/cipher_link.m`` with two channels held in XOFF
   * - W-4
     - One partition alone carries the TX traffic, which is ordinary. The merge started a burst only once its last word was in the partition's 8-word FIFO, so the partition sent at most 8 words per 15 cycles with the credit round trip of 8 cycles, 53% of the TX rate. ``+test=one_partition`` measured 138.2 to 141.9 Gb/s on TX (seeds 1 to 3).
     - serious
     - The merge starts a burst as soon as its first word is at the head, after the same XOFF check, and takes a word in every cycle. The 8 credits cover the round trip of exactly 8 cycles, so the rest of the burst always arrives in time (Wrangell-ILKN Specification, section Merge). The XOFF bound stays at 19 cycles. TX on one partition rose to 169.0 to 172.7 Gb/s, and the rest of the gap lies in the partition (C-5).
     - ``+test=one_partition``, which still misses 200 Gb/s (C-5). A trial merge with one more register in the credit return (R = 9) cut started bursts, and ``+test=one_partition`` and ``+test=workload`` failed on it
   * - W-5
     - A packet's last burst of 1 to 24 bytes left as a burst of fewer than four data words, and the next burst control word followed at once, against the Interlaken BurstShort of 32 bytes. This is every return shorter than 25 bytes and every longer return with such a last burst (257 to 280 bytes, for example). The testbench's BurstShort check failed ``+test=xoff``, ``faults``, ``interleave``, ``short`` and ``short_return`` on the earlier framer.
     - serious
     - The framer pads such a burst with idle control words up to the fourth slot after its burst control word. The first closes the burst, and each takes the next calendar slot and its own CRC24. A padded burst takes five slots, as a burst of four data words does, so the framer's backlog stays at most 3 slots and the XOFF bound at 19 cycles.
     - The testbench's BurstShort check on every TX burst control word of every run, and ``+test=short_return`` (returns of 1 to 31 bytes)
   * - W-6
     - The admission grant pointer stepped every cycle and locked to the 64-cycle tick of the reservation timers. With the buffer empty its grants settled on a set of channels that left the busy ones out, and those waited without limit.
     - serious
     - Grants go strictly in channel order. The pointer stops at the next waiting channel until there is room, so a channel waits for at most 63 other grants, and the withdrawal of idle XON has its own pointer.
     - ``+test=admission`` (all 64 channels of partition 3 must get their packets through)

Review of the changes after RTL freeze
======================================

The changes of W-2 to W-5 were reviewed from the specification and a statement of each change before the RTL was changed.
The reviewer worked concrete cases through them, and each fault found is listed here with its fix.
Counts of how often a run meets a case come from a probe of the merge and framer that the testbench does not carry.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C-1
     - The merge now discards a burst from its first word on, so a retry can reach the partition up to 5 cycles before the discarded burst's last word leaves its pins, while egress is still issuing it. The interface stated only a retry during a later burst of the channel.
     - minor
     - The interface states the case (Wrangell-ILKN Interface, section Where requests meet). Egress already finishes the burst, the merge discards the rest, and the rewind includes it.
     - ``+test=xoff`` (17 such retries at seed 1) and ``+test=replay`` (7)
   * - C-2
     - The first form of the partition's timing rule spoke of the word that a returned credit pays for, which the ports do not define, and it could not hold for a burst's first word or for an idle egress.
     - minor
     - The rule is stated per word of a burst, counted from reset against the credits counted from reset (Wrangell-ILKN Interface, section Egress and merge protocol).
     - No bench checks the rule at the partition's pins, so open. The merge's own check is C-3's
   * - C-3
     - A copy of each FIFO head's channel, replay and burst-end bits, loaded from the entry array, would lag the array by a cycle and make the round trip 9 cycles. The XOFF check would then read the previous burst's channel, and bursts would end a word early or late.
     - serious
     - The copy is loaded from the FIFO's input whenever the incoming word becomes the head in the next cycle (Wrangell-ILKN Specification, section Merge).
     - A probe that compares the copy with the head entry and checks that a started burst never finds its FIFO empty passed every run of the design's list and ``+test=one_partition``, and fired on the trial merge with R = 9
   * - C-4
     - The first text of W-4 said that one partition takes the same TX cycles as four. One partition has limits of its own: two packets in three cycles on the request side, 16 tags and 64 pending chunks against the cluster's latency, the wait for the ack of a channel's last burst, and egress cycles without a releasable packet.
     - minor
     - The specification names these limits (Wrangell-ILKN Specification, section Throughput).
     - ``+test=one_partition``
   * - C-5
     - The 200 Gb/s targets of ``+test=one_partition`` were not derived, and the run misses them: RX 145.0 to 157.3 and TX 169.0 to 172.7 Gb/s (seeds 1 to 3). A probe of partition 3 over a 2,500-cycle window of the run found 0.33 to 0.40 channels in XON on average and 6 to 11 grants in 2,500 cycles, 14 to 15 of 64 reassembly chunks unsent, and about 22 completed packets at the request side, 16 of them behind their channel's pending cap. Egress lacked a credit in 26 to 36 cycles and had nothing to send in 860 to 1,006. With admission forced to XON on every channel, RX reached 244 Gb/s but TX stayed at 181 Gb/s with the pending buffer full, and at 180 Gb/s with ``IN_FLIGHT`` = 32 as well. Scratch runs with larger sizes, not kept, missed 200 Gb/s too: ``PENDING_CAP`` of 8 or 16, ``IN_FLIGHT`` of 32 or 48 and a shared pool of up to 54 chunks gave RX 133.7 to 177.9 and TX 157.1 to 181.7 Gb/s (five size sets, seeds 1 to 3). A probe of seed 1 with the present sizes found packets of only 3 to 5 channels in flight, the request link idle in about a third of the cycles while about 20 completed packets waited on those channels, and a tag in flight for about 230 cycles, half of them in the cluster. With the larger sizes the wait moved to the pending buffer, which had 4 to 17 of its 64 chunks unreserved.
     - serious
     - None in the top. The limits are the partition's admission, which holds few channels in XON while packets wait for their channel's pending cap, and its 64 pending chunks against the cluster model's return latency and the pending buffer's bank conflicts, which held ``crsp_ready`` low in 23% of the cycles. Larger caps and more tags do not reach the rate, because admission lets so few channels carry the traffic that each packet waits behind its channel's order and the pending buffer fills. A fix needs more channels in XON than the reservation of two 2,048-byte packets per channel allows in 64 reassembly chunks, which is an architectural change. Later scratch trials (``runs/one_partition_trials.rst``) combined the response side's change of the third attempt, which raises what one partition carries on TX with admission open from 181 to 211 to 222 Gb/s, with larger caps, tags and pool and with an ideal second read port of the reassembly buffer, and RX reached at most 192.1 Gb/s. They also found the spine's writes refusing 14 to 18% of the request side's reads, a third limit besides admission and the pool.
     - ``+test=one_partition``, a listed miss, so open
   * - C-6
     - The first text of W-5 gave 1.25 cycles for each back-to-back short return. Each padded burst raises the framer's backlog by a slot, and the start rule, which counted the backlog before the cycle's group, let only three short returns through in five cycles. The workload's 151.25 cycles are also a bound, not a figure.
     - minor
     - The start rule counts the backlog left after the cycle's group, which lets three short returns through in four cycles and keeps the backlog at most 3 slots. The specification states both figures as bounds. The workload's ``tx_gbps`` rose from 229.8 to 230.7 to 242.0 to 242.6.
     - ``+test=workload``. No run measures the short-return rate
   * - C-7
     - The first text of W-5 keyed the padding on ceil(bytes / 8) < 4, which reads a 32-byte last burst (``bytes`` 0) as empty and would drop its data if built so.
     - minor
     - The specification states that ``bytes`` 0 means 32, and the framer pads only when the word's data words, counted that way, are fewer than four.
     - ``+test=short`` (28 such bursts at seed 1), ``+test=short_return`` (12), ``+test=xoff`` and ``+test=handle_race``
   * - C-8
     - No run was known to send a padded last burst after 256-byte bursts, or to put pad words in the framer's backlog ahead of the XOFF bound's worst case.
     - minor
     - Padded bursts after full bursts occur in ``+test=xoff`` (14 at seed 1), ``faults`` (23), ``interleave`` (10), ``replay`` (5) and ``handle_race`` (35). An XOFF trial with pad words in the backlog has been proposed for the xoff run.
     - The first part by the runs named. The XOFF case with pad words in the backlog is open
   * - C-9
     - The first form of W-3 gave a channel its own place only with nothing in flight, and every further packet kept its shared place until its ack. One channel alone then kept 3 packets in flight once its first was acked, 140 Gb/s instead of 187 at the longest cluster latency.
     - serious
     - The own place is free again when its packet leaves flight, and the channel's next packet may take it, so one channel alone keeps 4 packets in flight.
     - ``formal/cipher_link.m`` (one packet on each own place). No run measures the depth of one channel alone, so open
   * - C-10
     - The lease of the first form of W-2 put every XON channel in XOFF. With three busy channels and 61 idle ones the busy channels then received traffic about a sixth of the time.
     - serious
     - Partly. The lease puts one channel in XOFF at a time, but each grant to an idle channel then leaves too little room for the next completion of the other busy channels, which the keep rule puts in XOFF. In a unit check of admission alone, outside the testbench, the three busy channels held XON 11% of the time. The specification states this cost (section Admission).
     - The unit check named. No run of the testbench measures it, so open
   * - C-11
     - The first form of W-3 held back a channel that the partition sees in XOFF only while every shared place was taken. Channels held in XOFF by the far end from the start were then granted whenever a place was free, and their parked packets could fill reassembly, so that no channel was granted again.
     - serious
     - Every channel that the partition sees in XOFF is held back: it is not granted XON, and an XON one is put in XOFF at its next completion.
     - ``+test=two_xoff`` holds its two channels only after a grant. The reviewer's case, four channels held from the start with traffic beside one turned to XOFF after it issued, is not run, so open in part
   * - C-12
     - A channel held in XOFF by the far end with three maximum packets received fills the shared pool, and every XON channel then has one packet in flight.
     - minor
     - None. Keeping such packets in reassembly instead was tried: in ``+test=two_xoff`` (seed 2) the held channels' packets then filled reassembly and the other channels sent nothing during the hold. The specification states the cost.
     - ``+test=two_xoff`` reports the other channels' bytes, 28 to 46% of those before the hold (seeds 1 to 3)
   * - C-13
     - The first statement of W-3's limits gave only the pending buffer's threshold and not the reassembly buffer's, and the model's scope was not stated.
     - minor
     - Both thresholds are stated (Wrangell-ILKN Specification, section Cipher requests), and section Protocol models names what the cipher link model leaves out.
     - Documents only
   * - C-14
     - The lease counter of the first form of W-2 was cleared whenever the grant pointer moved, also when it passed a channel that stopped waiting without a grant, so a grant gap could exceed the stated bound.
     - minor
     - The counter is cleared only by a grant or a lease withdrawal.
     - The testbench's grant monitor in every run
   * - C-15
     - The wait bound at the TX calendar added only 133 cycles, but a wait may start at an event inside the partition that has no calendar delay.
     - minor
     - The bound at the TX calendar is the bound at ``fc_req_xoff`` plus 142 cycles.
     - The testbench's grant monitor in every run
   * - C-16
     - A grant that the pending cap ends within 142 cycles may never show at the TX calendar, so a gap measured there could exceed the bound although admission met it.
     - minor
     - The specification lets the gap check skip a gap in which a channel of the partition may have reached its cap.
     - The testbench's grant monitor in every run
   * - C-17
     - The assumption that every completed packet is read out within 1,024 cycles is a property of the partition, and it fails under load that transmit limits, so the bounds do not apply in exactly the loaded cases.
     - minor
     - None. The specification states that the bounds then do not apply.
     - The grant monitor checks the assumption in each interval, so open
   * - C-18
     - The bound's derivation used a reclaim, a holdoff and a registered room that the specification did not define, and its count of at most 4 reclaims in one pass was not derived.
     - minor
     - The specification defines them and derives the count: a reclaim withdraws an XON channel, at most 4 channels hold XON, and none is granted before the pointer stands.
     - Documents only
   * - C-19
     - With shared places counted as three packets, one partition with the 7:4:1 mix on all its channels took 107 to 123 Gb/s on RX, against 145 to 157 Gb/s before the change, because short packets also used up a place each.
     - serious
     - The shared pool counts 27 chunks and 12 tags, which keeps the pending buffer's guarantee and brought RX back to 146.0 to 152.6 Gb/s.
     - ``+test=one_partition`` (seeds 1 to 3), which still misses its own target (C-5)
   * - C-20
     - ``+test=xon_wait`` passed on the RTL before the lease as well. Its three busy channels were put in XOFF by buffer pressure soon after they started, so the partition never reached the state of W-2.
     - minor
     - None in the RTL. The run now paces the link so that the request side keeps part of a packet, and three freshly granted channels end packets at least 64 cycles apart.
     - ``xon_wait`` (last phase of ``+test=admission``) fails on the RTL before the lease with seeds 1 to 3 (no grant for more than 8,233 cycles while a channel waited) and passes with it

Open items
==========

This weakness remains after the fixes and is listed until a run settles it.

- The top's 2.5% IR share at the PHY's pins could not be judged at review, because the bump pitch and strap widths were not designed. The power plan derives them, and the top's IR run will show the figure.
