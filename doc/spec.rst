===========================
Wrangell-ILKN Specification
===========================

Wrangell-ILKN is the Interlaken encryption-offload gateway of a security NPU, one per Interlaken port.
It takes 200 Gb/s of Interlaken bursts from a SerDes PHY, checks them, steers each burst by its channel to one of four partitions, and hands whole packets to four cipher clusters.
It puts the returned packets back in channel order, cuts them into bursts again and frames them for transmission.
The kit is ASAP7 and the core clock runs at 1.0 GHz.

Every port is listed in the interface document (Wrangell-ILKN Interface), and the integration notes cover the PHY views, clocks and port budgets for the chip team.
Figures marked as estimates rest on cell counts or on the macros' typical-only views.
The outlines are fixed from the synthesis of the frozen RTL (Floorplan, Outline).

Levels
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 62

   * - Level
     - Module
     - Count
     - Contents
   * - top
     - ``wrangell``
     - 1
     - RX capture and deframer, spine, TX merge and framer, flow control, AXI4-Lite registers, reset synchronizers. Size under Floorplan.
   * - partition
     - ``wrangell_part``
     - 4
     - Reassembly, cipher link, pending buffer, reorder and egress for 64 channels, with 9 macros. One hardened layout, placed four times. Size under Floorplan.
   * - PHY
     - ``ilkn_phy``
     - 1
     - Black box from the SerDes team, 150 x 100 um. The project writes its abstract, timing views and simulation model.

A hardened block is instantiated without parameter overrides, so a partition learns its index from the tie-off port ``part_id[1:0]``.
Channel ``c`` (0 to 255) belongs to partition ``c[7:6]`` and is channel ``c[5:0]`` inside it.
The sizing parameter ``IN_FLIGHT`` (packets in flight per partition, allowed 16 to 48) takes the value that brings a partition nearest 24,000 cells, which is 16, because every allowed value is above that size (Floorplan, Outline).

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 28

   * - Clock
     - Source
     - Period
     - Domain
   * - ``core_clk``
     - top port ``phy_refclk``, through the PHY to its pin ``clk_out``
     - 1.0 ns
     - everything but the register slave
   * - ``axi_clk``
     - top port ``axi_aclk``
     - 2.0 ns
     - AXI4-Lite slave, asynchronous to ``core_clk``
   * - ``cipher<p>_clk``
     - ``core_clk`` forwarded from partition ``p``'s clock tree
     - 1.0 ns
     - reference of the cipher link budgets

The PHY's timing views carry a zero-delay arc from ``refclk`` to ``clk_out``, which models a PLL locked in phase with its reference.
The clock is created on the PHY's ``clk_out`` pin, the PLL output, which is also the root from which insertion is measured.
It is not created on ``phy_refclk``, because the PHY's RX and TX arcs make ``clk_out`` a clock pin of the PHY's own, and the timer ends the common part of two clock paths at such a pin.
A clock that passes through the PHY therefore gets almost no reconvergence credit below ``clk_out``, which read as 36.5 ps of false hold misses on the routed top.
Because the arc has zero delay, the edges at ``clk_out`` are those of ``phy_refclk``.
In shift mode the PLL is bypassed, which the same arc models.

There are two modes.
In ``func`` both clocks run at their periods with ``scan_en`` at 0.
In ``shift`` both clocks run at 10 ns with ``scan_en`` at 1.
There is no test-mode pin, because every reset is synchronous and every clock gate takes ``scan_en`` on its SE input.

The two clock domains cross only in the register slave, by a four-phase request and acknowledge handshake through two-flop synchronizers.
The address and data of an access are held stable while its request is up, so the crossing needs only a delay bound of one core period and no hold check.

Resets
======

``core_rst_n`` and ``axi_aresetn`` are asynchronous, active low, and each is synchronized in its own domain by a two-flop synchronizer behind a wrapper.
``core_rst_n`` is also synchronized into ``axi_clk``, so that the register slave knows when the core is in reset.
The synchronized core reset is registered once more at the top and reaches each partition as ``rst_n``, which the partition registers at its pin.
Every flop that needs a reset has a synchronous one, because no ASAP7 scan flop has an asynchronous reset.
The context macro has no reset, so each partition marks its 64 channels fresh and reads a fresh channel's row as zero until the channel's first write.

Either reset must be held low for at least 8 ns (four ``axi_clk`` periods), so that every synchronizer that sees it takes it.
Both clocks must run while a reset is applied.
A reset of one domain alone leaves the other domain running.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - Core reset (``core_rst_n`` low)
     - AXI reset (``axi_aresetn`` low)
   * - Entry latency
     - Outputs of the core domain reach their reset values within 6 ``core_clk`` cycles of the falling edge. The slave answers core registers with SLVERR within 4 ``axi_clk`` cycles.
     - The slave's outputs are low within 4 ``axi_clk`` cycles of the falling edge.
   * - PHY RX
     - Words are discarded.
     - Unaffected.
   * - PHY TX
     - ``tx_valid`` is 1 and every slot holds the same idle control word, with every calendar bit XOFF and Reset Calendar clear. Wherever the far end's calendar stands, it marks all 256 channels XOFF within four cycles.
     - Unaffected.
   * - Cipher links
     - ``cipher<p>_rst_n`` is 0, so the cluster drops partial transfers and all work in flight. ``req_valid`` and ``rsp_ready`` are 0. ``cipher<p>_clk`` keeps running.
     - Unaffected.
   * - AXI4-Lite
     - ID and STATUS answer normally. Every address of a partition page and every top counter answers SLVERR, with read data 0. Unmapped top addresses answer DECERR. An access already handed to the core is withdrawn by the handshake and never executes after its SLVERR.
     - ``awready``, ``wready``, ``bvalid``, ``arready`` and ``rvalid`` are 0. An access in flight has no response. A write already handed to the core completes there or not at all.
   * - State kept
     - None. Packets, counters, flow-control state and cipher handles are lost. Handles read 0 until they are written again.
     - Everything in the core domain, including handles and traffic.
   * - After the reset
     - A burst that was partly received is lost. The deframer restarts its CRC24 from the initial value and its calendar position at slot 0, and it discards data until a good burst control word with SOP. A packet that the far end opened before the reset and continues after that control word reaches its partition as a burst that continues no packet, and ``IN_MALFORMED`` counts it once. The far end's XOFF state starts as all XOFF until each calendar slot arrives. Admission starts with every channel in XOFF and inside its XOFF grace period, so the first grant waits until that period has ended. Core registers answer SLVERR until the slave's view of the reset has fallen (see the interface document for the first access).
     - The slave accepts a new access once its synchronized reset has fallen and the handshake from before the reset has returned to idle.

Data flow
=========

The receive path runs from the PHY at the bottom of the die up the spine to the partitions.
The transmit path runs from the partitions down the spine to the PHY.
Each direction carries one 256-bit word per cycle.

RX capture
----------

The 265 PHY RX outputs (``rx_data[255:0]``, ``rx_header[7:0]``, ``rx_valid``) are captured on the falling edge of ``core_clk`` and retimed to the rising edge.
The falling edge is what makes hold at these pins independent of insertion.
The PHY's outputs change 120 ps (fast view) to 200 ps (slow view) after the clock root.
A rising-edge flop whose clock arrives L after the root needs the data to stay until L + 8 ps, but the data changes at 120 ps, so it fails hold by L - 112 ps, which is hundreds of picoseconds for an insertion of several hundred.
A falling-edge flop samples at L + 500 ps.
It meets hold while L + 500 + 8 ps stays below the next change at 1,000 + 120 ps, that is for L up to about 600 ps, and it meets setup (30 ps uncertainty and about 30 ps flop setup after data valid at 200 ps) for any L above about -240 ps.
The half-cycle path to the retiming flop is short, because both flops sit at the PHY's pins.

Deframer
--------

``rx_deframer`` classifies each 64-bit word by its sync header (01 data, 10 control), checks CRC24 on every control word, decodes burst and idle control words and the calendar, and compacts each burst's data words into 256-bit spine words with a shifter.
CRC24 is computed over up to four words per cycle with control words in any slot.
A burst's last spine word is held until the control word that closes it has been checked, so that it carries the result.
When that control word fails, the held word is discarded with the rest of the burst, so an abort drops only packets whose first spine word has already left, and a packet that the held word would have opened is not opened at all.
The word and control-word formats are those of the Interlaken Protocol Definition, Revision 1.2, section 5.3.2, and the interface document gives the fields and the CRC24 rule.

A control word that fails CRC24 cannot be trusted for the channel, SOP or calendar bits of the burst it opens.
It therefore aborts every open packet in every partition (the spine's ``abort``), and data is discarded until the next good burst control word with SOP.
Framing errors and control errors abort the same way, and so does an empty burst that starts or ends a packet, because no spine word could carry its mark.
A control error has a good CRC24, so its calendar bits are still used.
While the deframer discards after an abort, further errors raise no further abort.
A burst that breaks only the burst rules, for example by its length, is passed on whole with ``error`` on its last word, so that only its own packet is dropped.
The interface document (Wrangell-ILKN Interface, section RX rules) gives the outcome and the count of every case.

The deframer hands the calendar to flow control as four lanes, one for each word slot of a group (``cal_valid[3:0]``, ``cal_slot[3:0][3:0]``, ``cal_xon[3:0][15:0]``).
Bit i of ``cal_xon[k]`` is channel 16 x ``cal_slot[k]`` + i, so the wire field, whose bit 55 carries the slot's lowest channel, is reversed.
The lanes reach flow control 3 cycles after the PHY pins, 1 for capture and 2 for the deframer.
The deframer reports its events to the counters once per group.
``ev_crc_error``, ``ev_ctrl_error``, ``ev_framing_error`` and ``ev_malformed`` are counts from 0 to 4, ``ev_abort`` is the spine's abort, and ``ev_overflow`` is set in a group that lost spine words.

The deframer queues spine words in an 8-word queue, which absorbs the cycles in which a burst end and a burst start both complete a word.
When the words of a cycle do not all fit, the deframer drops those that do not, marks the last word it takes with an abort and discards until the next good burst control word with SOP.
This happens only for traffic beyond the limits in Throughput.

Spine
-----

``rx_spine`` broadcasts one spine word per cycle up the spine with ``chan``, ``sop``, ``eop``, ``burst_end``, ``bytes``, ``error`` and ``abort``, and a separate ``in_valid`` for each partition from ``chan[7:6]``.
A spine word carries one burst only, so a burst of n data words takes ceil(n/4) spine words.
An abort travels with a word or alone, and an abort alone takes a spine cycle.
The spine is registered at the bottom band and once more at the partition rows, and it never stalls.
A spine word reaches the lower row's partitions (P0 and P2) 6 cycles after the PHY pins, and the upper row's (P1 and P3) one register stage later, after 7 cycles.

Ingress and the context pipeline
--------------------------------

``ingress`` reads the channel's context row from the 64x64 two-port register file, appends the word to the channel's packet in the reassembly buffer, and writes the row back.
A row holds the cipher handle, the handle latched for the open packet, the head and tail chunks, the word count, the channel's arrival sequence and the parity of its last packet.
A fresh vector of 64 flops marks channels not written since reset, and a fresh row reads as zero.

The register file is read on the edge that opens stage 1.
Its output is registered into stage 2, where the row is updated.
The write is stored on the edge that closes stage 3.
The register file returns the old row when it is read on the edge that stores a write, so a word of the same channel that follows an update by one, two or three cycles reads a stale row.
Each of those distances has its own bypass.
Stage 2 compares its channel with the three operations ahead of it (stage 3 and the two rows already written) and takes the newest match, distance 1 before 2 before 3.
Without a match a fresh channel reads as zero, and otherwise the register file's row is used.
A read on the edge that stores a write takes the fresh bit from before that edge.
In reset, setting the fresh vector wins over a write that lands from stage 3.
The pipeline has no stall, and these three bypasses are the only forwarding.

Cipher handle writes and reads from the configuration bus enter the pipeline as an operation in a cycle that has no spine word for this partition, and they use the same bypasses.
A handle write changes only the handle field, so it can never undo an update of the pointers, and a packet's update can never undo a handle write.
A packet uses the handle held in its channel's row when its SOP word passes stage 2.
A handle write is therefore used by every packet whose SOP word passes stage 2 after it, and a packet whose SOP passed before it keeps the old handle.
The configuration response comes on the edge that stores the write.
Because a handle access waits for a free cycle, it answers at best 5 cycles after the ingress takes it, and a counter read answers 2 cycles after.

A completed packet is offered to the request side 3 cycles after its EOP word.
A packet is dropped, and its chunks freed, for the reasons that the interface document lists (Wrangell-ILKN Interface, section Spine protocol), each with its own counter.

Admission
---------

The reassembly buffer holds 64 chunks of 256 bytes, and the largest packet (2,048 bytes) needs 8 chunks.
Admission controls the far end per channel through ``fc_req_xoff``.
A packet that has started must be able to complete, because only its completion frees space and a buffer filled by partial packets deadlocks.

The admission timers count ticks of 64 cycles.
A channel's XOFF is therefore effective 257 to 320 cycles after the partition asserts it, which meets ``XOFF_EFFECT_CYCLES`` of 256 (derived under Flow control).
The rule compares reserved packets, at 8 chunks each, with unsent chunks.
Unsent counts the chunks that are free or held by open packets, which is every chunk not yet handed to the request side.
Reserved counts two packets for every XON channel, the one it is on or may start and the one it may start before an XOFF made at that packet's completion takes effect.
A channel in XOFF counts its open packet, and one more while its XOFF is not yet effective and it has started no packet since the XOFF.

A completion hands up to 8 chunks to the request side while the channel may still send, so the rule is checked again at every completion of an XON channel.
The channel keeps XON only while unsent, less the chunks of that packet, still covers 8 chunks for every reserved packet, and otherwise it is put in XOFF at that completion.
A channel without an open packet that waits in XOFF is granted XON only while unsent is at least 8 chunks for every reserved packet plus 16, and the grant reserves those two packets.
Grants go strictly in channel order.
The grant pointer stops at the next waiting channel (in XOFF, not at its pending cap and not held back) until there is room for it, so a waiting channel waits for at most 63 grants to other channels.
While unsent is below 8 chunks for every packet reserved by a channel that is XON or has an open packet, the partition puts XON channels without an open packet back into XOFF.
A second pointer finds these channels, and such a withdrawal is called a reclaim.
Both pointers move one channel per cycle.
After a grant or a reclaim both stand still for 3 cycles (the holdoff), in which the reserved count, which is summed in two registered stages, and the registered comparison with unsent (the room) catch up.

A lease keeps busy channels from holding the room for ever.
A counter runs from the last grant or lease withdrawal.
Once it reaches ``LEASE_CYCLES`` (1,024) while the grant pointer stands at a waiting channel without room, one XON channel is put in XOFF, the first that completes a packet or, if the reclaim pointer meets one first, one without an open packet, and the counter starts again.
Only the channel at the pointer can be granted, so the channel withdrawn has held XON for longer than the lease.
The lease is longer than the 640 cycles in which a channel granted without traffic gives back its reservation by itself (idle withdrawal and XOFF effect, 320 cycles each), so a busy channel among idle ones loses XON to the lease only while busy channels hold the room.
A channel that holds XON for 257 to 320 cycles without starting a packet (``XON_IDLE_CYCLES`` of 256) is put back in XOFF so that others get their turn.
This is the same budget as an XOFF's, from the decision to the far end's first packet at admission.
A channel at its pending cap (Cipher requests) is put in XOFF even with a packet open, and that packet completes.
A channel whose own view of the far end (Egress) shows XOFF is held back.
It is not granted XON, and if it holds XON it is put in XOFF at its next completion.
After its view shows the XOFF, admission therefore reserves two packets of the channel: the one that it has open or starts, and one more before our XOFF takes effect.
A channel with an open packet is put in XOFF only at its pending cap, never for buffer pressure, the lease or the far end's XOFF.
With the buffer empty, at most 4 channels of a partition hold XON at once.

The rule keeps 8 unsent chunks for every packet that the far end may still start, on an XON channel or before an XOFF takes effect, only if a channel starts at most one packet between an XOFF and its effect.
A far end that keeps the rule of Flow control can start more.
A channel that starts, completes and starts again inside its own reaction time, which takes many short packets or, for 2,048-byte packets, the spine to itself for at least 66 cycles, takes more than its reserved chunks.
A packet that then needs a chunk when none is free is dropped whole and counted in ``IN_SPACE_DROPS``, never cut into another packet.
This loss is an open fault.
To lose nothing, a grant would need room for all that the far end may start in a calendar round and 64 cycles, 32 to 35 chunks instead of 16, and no such grant fits in the 64 chunks beside the held channels that Cipher requests allows (``runs/zero_loss_bound.rst``).

The lease bounds the wait for XON.
The bound needs three assumptions besides the far end's XOFF reaction under Flow control:

- The far end completes every packet of the partition's channels within 512 cycles of its SOP, both at our RX pins (``FAR_PACKET_CYCLES``).
- Every packet of the partition that completes and is not dropped has the last word of its request taken on the cipher link within 1,024 cycles of its EOP at our RX pins (``REQUEST_CYCLES``). This covers the cluster's ready, tags, the pending buffer and transmit.
- A closing control word at our RX pins reaches admission as a completion at most 16 cycles later (10 cycles to the partition's pin register, an estimate, and 3 to the completion).

Suppose a channel is granted in cycle 0 and some channel waits from then on.
The pointer reaches a waiting channel within 3 + 63 + 12 = 78 cycles, because after the grant's holdoff it passes one channel per cycle and pauses for each reclaim, of which there are at most 4 in one pass.
A reclaim withdraws an XON channel, at most 4 channels hold XON (each reserves 16 of 64 chunks), and none is granted before the pointer stands.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycle
   * - The lease is due
     - 1,024
   * - One XON channel is withdrawn, because a packet open then completes at admission within 512 + 16 cycles
     - 1,552
   * - The fourth lease withdrawal, after which no channel holds XON (4 x 1,552)
     - 6,208
   * - Every XOFF is effective (at most 320 cycles), so no packet starts later
     - 6,528
   * - The last packet started before then completes at admission (512 + 16)
     - 7,056
   * - No channel is XON, waits for its XOFF to take effect or has an open packet, so nothing is reserved, and the last completed packet has been read (1,024 after its EOP at 7,040), so all 64 chunks are unsent
     - 8,064
   * - Room registered (3 cycles), holdoff (3) and the grant on ``fc_req_xoff`` (1)
     - 8,071

While a channel waits, the next grant therefore comes within ``GRANT_GAP_CYCLES`` of 8,100 cycles of the previous one, whether the pointer grants or passes the channels on its way.
A waiting channel is reached after at most 63 grants to other channels and is granted within one more gap, so it waits at most ``XON_WAIT_CYCLES`` = 64 x 8,100 = 518,400 cycles.
Both bounds are taken at ``fc_req_xoff``.
Typical waits are far shorter, because with room the pointer passes or grants a channel every 1 to 4 cycles, the lease acts only after 1,024 cycles without a grant, and one lease withdrawal usually makes room.

The testbench checks both bounds at our TX pins.
A change of ``fc_req_xoff`` shows in the channel's calendar slot 9 to 142 cycles later (4 cycles to the top, one calendar round of at most 133 and 5 in the framer).

- Grant gap: while some channel of the partition waits throughout, two consecutive grants (changes from XOFF to XON of any of the partition's 64 channels) are at most 8,100 cycles apart at ``fc_req_xoff``, and 8,233 apart at the TX calendar. A grant that ends within 142 cycles, which happens only when the channel reaches its pending cap at once, may not show at the calendar, so the check skips a gap in which a channel of the partition may have reached its cap.
- Wait: from the later of the first calendar slot that shows a channel in XOFF and the cycle at which it falls below its pending cap, to the first slot that shows it in XON, at most 518,400 cycles at ``fc_req_xoff``, and 518,542 at the TX pins, because the start may be an event inside the partition with no calendar delay.

A bound applies to an interval when, over the interval and the 8,100 cycles before it, there is no core reset, the far end holds none of the partition's 64 channels in XOFF, the far end completes every packet as the first assumption states and the request side meets the second, and the channel (for the wait) stays below its pending cap.

The second assumption is a property of the partition under the load offered, not of the far end or the cluster.
It does not hold under the 7:4:1 mix on the 64 channels of one partition (Throughput), and the bounds then do not apply.
Under load that transmit limits, such as 2,048-byte packets on all four partitions, a completed packet can wait longer than 1,024 cycles for a pending reservation, and the bounds then do not apply.

The lease has a cost.
A busy channel that it puts in XOFF waits for its own turn.
With three busy channels and 61 idle ones in a partition, the first lease withdrawal lets the pointer grant an idle channel, and that grant leaves too little room for the next completion of the two other busy channels, which the keep rule then puts in XOFF as well.
The busy channels then wait while the idle channels take their turns.
A unit check of admission alone, outside the testbench, shows the size of this: three channels each complete a 2,048-byte packet every 64 cycles, and the request side always keeps one chunk handed on, so that unsent never reaches 64.
With the rule before the lease, no channel was granted for the 37,000 cycles of the check.
With the lease, grants came at most 1,029 cycles apart, every idle channel was granted within 11,277 cycles, and the three busy channels held XON 11% of the time (197 packets against 1,734).

Cipher requests
---------------

``cipher_req`` sends whole packets over the request link with a tag (its in-flight slot, 0 to ``IN_FLIGHT`` - 1) and the packet's cipher handle.
Within a channel, packets leave in arrival order.
Across channels, it takes the oldest complete packet that is the oldest of its channel and is eligible, when a tag is free.
A packet is eligible when its channel is under its pending cap and the packet has a place.
It commits at most two packets in three cycles.

A packet is in flight from its commit until the ack of its last burst, or until it is dropped.
Each channel has one own place, and the partition has a shared pool of ``SHARED_CHUNKS`` (27) pending chunks and ``SHARED_TAGS`` (``IN_FLIGHT`` - 4, so 12 at 16) tags.
A packet that a channel commits while its own place is free and its own view of the far end (Egress) shows XON takes the own place, which is free again when that packet leaves flight.
Every other packet takes its reserved chunks and its tag from the shared pool until it leaves flight: a channel's further packets while its own place is taken, and every packet that it commits while its own view shows XOFF.
A packet that does not fit in the pool is parked with the younger packets of its channel.
A sweep over the channels, one per cycle, tries a parked channel again within 64 cycles of its own place becoming usable, or of the pool having room for a largest packet (9 chunks) and a tag.

A packet is sent only after its largest possible return, its length plus the link's maximum expansion of 64 bytes, has been reserved in the pending buffer, that is ceil((length + 64) / 256) chunks and at most 9.
Without the reservation the pending buffer could fill with later packets while an earlier one of the same channel cannot return, and the link would deadlock.

When the oldest eligible packet cannot reserve, no younger packet reserves until it has.
Freed chunks are kept for it, so a long packet cannot be passed for ever by short ones that each fit in the chunks just freed.
A parked packet and a packet of a channel at its cap are not eligible.
An eligible packet waits only for chunks and a tag, and it keeps its place while it waits, because nothing else commits meanwhile.
If its channel turns to XOFF and the packet then needs room in the pool that is not there, it is parked at once.
Under the sizing rule below the barrier therefore never waits for a packet that cannot be sent.

The pending cap (``PENDING_CAP``) is 4 packets per channel, counted from commit until the ack of the packet's last burst.
The pool holds ``PENDING_CAP`` - 1 maximum reservations, so one channel alone reaches its cap with 2,048-byte packets, one on its own place and three in the pool.
When the packet on the own place is acked, the channel's next packet takes the own place, and each later ack frees pool room for the next packet, so the channel keeps four packets in flight, the depth that the cap alone gave it.
A packet parked at the cap is tried again at the ack that takes its channel below the cap.
The pool counts chunks rather than packets, so that many channels with short packets keep several packets each in flight.
With three places counted as packets instead, one partition with the 7:4:1 mix on all its channels took 107 to 123 Gb/s on RX in ``+test=one_partition`` (seeds 1 to 3), against 146 to 153 Gb/s with the pool and 145 to 157 Gb/s before the change.
Without the pool, every channel that the far end holds in XOFF would issue up to its cap, and two of them at their caps with maximum packets could claim 72 chunks, more than the buffer holds.
Channels that commit while their view shows XOFF now share the pool, so together they add at most 27 chunks and 12 tags, however many channels the far end holds.
Those packets are ones that the channels had received before admission held them back.

The pool has a cost.
A channel that the far end holds in XOFF with three maximum packets received fills the pool until its XON, and every XON channel then has only its own place, one packet in flight, which for one channel alone with 2,048-byte packets is about 47 Gb/s at the longest latency.
In ``+test=two_xoff`` (seeds 1 to 3) the other channels of the partition sent 28 to 46% of their bytes before the hold, while their requests were taken within 98 cycles.
The pool keeps those packets out of the reassembly buffer, where they would take room from every grant (Admission).

Packets of a channel that the far end turns to XOFF stay where they are until its XON, in flight on its own place and in the pool, and in reassembly.
Suppose k held channels each had a maximum packet in flight on their own place when their XOFF came.
The held channels then hold at most 9 x k + 27 pending chunks and k + 12 tags, and every XON channel keeps its own place while 9 x k + ``SHARED_CHUNKS`` + 9 <= 64 chunks and k + ``SHARED_TAGS`` + 1 <= ``IN_FLIGHT`` tags, that is for k up to 3 (the held channels then hold at most 54 chunks and 15 tags).
One channel at its cap with maximum packets, k = 1, holds 36 chunks and 4 tags and leaves 28 chunks (three maximum reservations) and 12 tags for the rest, as before the change. Only held short packets can take more tags, up to k + 12.
In reassembly, a grant needs 16 unsent chunks even with nothing reserved, so parked packets of held channels that take more than 48 chunks beyond the pool stop every grant, for example seven maximum packets.
Admission reserves two packets of a held-back channel after its XOFF, so this takes channels that held XON or had completed packets waiting when the far end turned them to XOFF, for example the four channels that can hold XON at once with two maximum packets each.
A far end that starts more on a held channel in its reaction time parks them in chunks that are free at the time, and the partition drops those that find none (Admission).
A far end that holds such channels in XOFF, four with a maximum packet on their own place for the pending buffer or enough for 48 chunks of reassembly, stops the other channels until it releases one.
No rule on new requests or grants can prevent that, because every chunk is held by a channel that the far end can turn to XOFF.

The cap bounds the rate of one channel with long packets while admission keeps it in XON.
A 2,048-byte packet is in flight for its request (64 words, about 71 cycles at the testbench cluster's 90% ready), the cluster's latency, its return (about 70 cycles) and its transmission up to the ack of its last burst (about 80 cycles when one partition alone can send a word in every cycle).
The testbench's cluster returns a packet 8 to 128 cycles after the last word of its request, so a packet is in flight for at most about 350 cycles, and four of them let one channel move 8,192 bytes per 350 cycles, 187 Gb/s, at the longest latency (estimate).

One channel alone, with the other 63 channels of its partition idle, does not come near that bound, because admission is what limits it.
At its first completions the room it needs is taken by the idle channels that the grant pointer has in XON, so the keep rule puts it in XOFF, and it then waits for the pointer's turn through the other channels, about 8,000 cycles.
A scratch run of the testbench, not kept in the repository, fed one channel with 2,048-byte packets, the cluster returning them 8 to 128 cycles after their requests, and measured its TX bytes over 40,000 cycles.
The channel was granted five times and moved 7.5 Gb/s before the change and 7.1 Gb/s after it (seeds 1 and 2 gave the same figures).
The channel held XON for 568 of the 40,000 cycles at the TX calendar after the change and 632 before it, and the cause of that difference has not been looked into.

Responses
---------

``cipher_rsp`` takes returns in any order, each up to 64 bytes longer than its request.
It takes a pending chunk as it writes a return, within the count that was reserved when the packet was committed.
Chunks that egress frees are released one per cycle, and ``crsp_ready`` can drop while that release is still running.
The return side absorbs up to four words after it lowers ``crsp_ready``.
A return with ``error`` on its last word, a return longer than its request plus 64 bytes, and a return whose tag changes before its last word each mark their packet as failed.
A failed packet is dropped at its channel's turn, which releases its sequence position.
A return for a tag with no outstanding request is taken and discarded.
Each case is counted.

Egress
------

``egress`` releases a packet when it has returned and its sequence number is the next one of its channel, so packets leave each channel in arrival order.
It reads the packet from its chunks and cuts it into bursts of 256 bytes, the last burst carrying the rest (1 to 256 bytes).
Among channels with a releasable packet whose XOFF is clear in the partition's own view, it picks one in turn and sends that packet's bursts back to back, unless the partition's own view of the channel turns to XOFF or a retry cuts in.
It checks its own view at the start of every burst.
A burst, once started, leaves in consecutive cycles while the partition holds credits.
A channel has at most one packet between its first burst and the ack of its last.
The packet's tag, its pending chunks and their reserved count come back only after the ack of its last burst, once its chunk chain has been walked at one chunk per cycle.

When the merge returns a retry for a channel, egress rewinds that channel to its first burst without an ack.
It waits until its own view of the channel is XON, walks the chunk chain to that burst (up to 8 cycles), and resends from it with ``out_replay`` set on every word.
If the merge still sees the channel in XOFF, it discards the replay and sends another retry.
The refresh of every partition's view within 16 cycles bounds how often that can happen.

Merge
-----

``tx_merge`` at the bottom of the spine keeps a FIFO of 8 words for each partition and sends one burst at a time, round robin among partitions whose FIFO holds the first word of a burst at its head.
A partition's output pins feed its FIFO with no pipeline register between them.
It returns one credit per word that leaves a FIFO, sent or discarded.
The XOFF check is made here against the far end's XOFF state, in every cycle in which a burst waits at the head of its FIFO, which is what bounds the XOFF latency.
A burst that passes the check starts as soon as its first word is at the head, and the merge then takes one word of it in every cycle.
It acks the burst to its partition when it has taken the burst's last word.

The merge does not wait for the rest of a burst, because egress sends a started burst's words in consecutive cycles while it holds credits, and the 8 credits cover the round trip of a credit.
The round trip R runs from the cycle in which the merge takes a word to the first cycle in which it can take the word that the returned credit pays for.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step of the credit round trip
     - Cycles
   * - Merge's credit register
     - 1
   * - Partition's input pin register
     - 1
   * - Egress's credit counter, after which the next word is issued
     - 1
   * - Pending buffer read and egress's output registers
     - 3
   * - Partition's output pin register
     - 1
   * - FIFO write, after which the word is at the head
     - 1
   * - Round trip R
     - 8

Suppose the merge takes the first word of a burst in cycle s, so that it needs word k of the burst in cycle s + k.
Word k is paid for by the credit of the eighth word that the partition sent before it, or by one of egress's 8 credits after reset.
The merge takes at most one word per cycle from a FIFO, so that eighth word left the FIFO in cycle s + k - 8 or earlier, and its credit lets egress issue word k by cycle s + k - 5.
Egress issued the first word by cycle s - 5 and issues every later word of the burst as soon as it holds a credit, so by induction word k is at the head by cycle s + k, and a started burst leaves the merge without a gap.
The argument needs as many credits, and FIFO entries, as R has cycles.
The 8 entries therefore both keep a started burst whole and let one partition alone send a word in every cycle, and a register added anywhere in the loop would need one more entry and one more credit (``OUT_CREDITS``).
The loop has no spare cycle, so a lost cycle would cut a started burst rather than slow it.

The start decision reads the head word's channel, replay and burst-end bits from a copy in flops rather than through the FIFO's entry multiplexer.
The copy is loaded from the FIFO's input whenever the incoming word becomes the head in the next cycle, that is when the FIFO is empty, or holds one word that is taken in this cycle.
A copy loaded from the entry array would lag the array by a cycle and make R 9.

A head burst whose channel is in XOFF is discarded, not held, and the partition gets a retry with the channel.
The merge then discards every burst of that channel from that partition until a burst with ``out_replay`` arrives, which is checked again.
Holding the burst instead would stop the partition's other 63 channels for as long as the far end keeps the XOFF, which Interlaken does not bound.

Framer
------

``tx_framer`` inserts burst and idle control words with CRC24 and the calendar, and compacts the words into four-slot groups with a shifter, so that a burst's data and control words leave back to back.
Every control word carries the next calendar slot, 0 to 15 in turn, with Reset Calendar set on slot 0.
Idle control words fill every slot that has nothing to send, and ``tx_valid`` is 1 in every cycle.
A new burst may start only while the backlog that the framer will hold when the burst's head reaches it is at most 2 slots, that is while the backlog and the slots of the word in the merge's output register leave at most 2 slots after this cycle's group.
The head then adds at most 5 slots, so the framer's compaction buffer holds at most 3 slots of backlog.
The TX outputs leave rising-edge flops placed at the PHY's pins, with no logic after them.

A burst of fewer than four data words, which is a packet's last burst of 1 to 24 bytes, is padded with idle control words up to the fourth slot after its burst control word.
Burst control words are therefore at least the Interlaken BurstShort of 32 bytes apart.
Such a burst is a single merge word with its burst's head, end and ``eop``, whose ``bytes`` (0 meaning 32) gives fewer than four data words.
The first idle word closes the burst with its EOP_Format, and every idle word takes the next calendar slot and gets its own CRC24, as any other idle word does.
A padded burst takes five slots with its burst control word, as many as a burst of four data words, so the backlog bound of 3 slots still holds.
Every padded burst raises the backlog by one slot, so at most three of them can follow each other before a cycle without a new word drains it.

Flow control
------------

``flow_ctrl`` keeps the far end's XOFF state for 256 channels from the deframer's four calendar lanes, every channel XOFF after reset until its slot arrives.
It gives the state to the merge, which is binding, and to the partitions as 16-channel updates, one block per cycle, a changed block first and otherwise the next block in turn.
A partition's view is therefore within about 16 cycles of the table and serves only to pick other channels.
It also collects the partitions' ``fc_req_xoff`` bits into the calendar that the framer sends (in-band flow control, Interlaken Protocol Definition, Revision 1.2, section 5.3.4.3).

The bound runs from the RX word group that carries an XOFF at the PHY's pins to the last TX word of that channel at the PHY's pins, and it must be 20 cycles or fewer.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - RX capture and retiming
     - 1
   * - Deframer decode of the calendar bits
     - 2
   * - Flow-control state to the merge
     - 1
   * - A 256-byte burst that the merge started the cycle before: 32 data words, its two control words and at most 3 slots of framer backlog, 37 slots
     - 10
   * - Framer pipeline after the merge (compaction, CRC24)
     - 4
   * - TX output flops
     - 1
   * - Total, against a limit of 20
     - 19

The testbench's XOFF run must hit this worst case, an XOFF that arrives in the cycle after the merge starts a 256-byte burst of that channel while the framer holds its backlog.
Neither the merge's start of a burst before its last word has arrived nor the framer's padding of short bursts changes a row.
The merge still checks XOFF in the cycle in which it starts the burst and then sends the burst in 8 consecutive cycles, and a padded burst in the backlog takes no more slots than a burst of four data words, so the backlog stays at most 3 slots.
The unit bench of the transmit path measured at worst 12 cycles from an XOFF at the merge to the channel's last TX word, with the merge that started a burst only once the whole burst was in its FIFO.
With the receive side in front of it, the bound came to at most 17 cycles.
It has not been run again with the present merge and framer.

The far end must honour our XOFF within a stated time.
It may finish a packet that it has started, but it starts no new packet on a channel whose XOFF bit left our TX pins more than 64 cycles earlier, counted to that packet's burst control word at our RX pins.
``XOFF_EFFECT_CYCLES`` covers that time with margin.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step, from the admission decision to the last new SOP at admission
     - Cycles
   * - Admission decision to the partition's pin register, spine registers and ``flow_ctrl``
     - 4
   * - Wait for the channel's calendar slot, worst case one round of 16 control words with back-to-back 256-byte bursts (16 x 33 slots / 4, and one cycle of alignment)
     - 133
   * - Framer pipeline and TX flops
     - 5
   * - Far end, from our TX pins to its last new SOP at our RX pins (assumption)
     - 64
   * - RX capture, deframer, spine and partition pin register (estimate)
     - 10
   * - Total, against ``XOFF_EFFECT_CYCLES`` = 256
     - 216

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 40 22 14 24

   * - Use
     - Macro
     - Per partition
     - Wrapper
   * - Reassembly buffer, 16 KB, 64 chunks of 256 bytes
     - ``fakeram_256x128``
     - 4
     - ``sram_256x128``
   * - Pending buffer, 16 KB, 64 chunks of 256 bytes
     - ``fakeram_256x128``
     - 4
     - ``sram_256x128``
   * - Channel context, 64 channels x 64 bits, one read and one write port
     - ``fakeregfile_64x64``
     - 1
     - ``rf_64x64``

That is 36 macros, all inside the partitions.
The project writes both simulation models, because the kit's RAM model ORs writes and the register file's model has the wrong ports.
Every macro output is registered before any logic.

Each buffer is two banks of 256 bits, each bank a pair of single-port 256x128 macros side by side, and it must serve one write and one read per cycle.
A chunk is 8 words.
Word w of chunk k lies in bank (w[0] XOR k[0]) at row 4k + w[2:1].
Every packet starts at word 0 of a chunk, so without the XOR a 3-word packet would use banks 0, 1, 0, and 88-byte packets on one partition would need 1.33 accesses per cycle from bank 0.
The allocator alternates chunk parity between a channel's packets, so consecutive short packets start in opposite banks and each bank carries one access per cycle.
In the reassembly buffer writes go first, because the spine cannot be stalled, and the request side yields on a bank conflict and refills a small prefetch FIFO.
In the pending buffer reads go first, so that bursts leave without gaps, and the response link is held by ``rsp_ready`` on a conflict.

The macros' views are typical only, so they are timed with a 10% derate and their inputs need 50 ps of hold at every corner.
To keep hold buffers under 10% of cell area, each macro's clock branch is built about 50 ps earlier than the flops that drive it, which costs setup on the input side, where there is room.

Throughput
==========

The internal datapath carries one 256-bit word per cycle each way (256 Gb/s).
A spine or merge word carries one burst only, so a burst of n data words takes ceil(n/4) words against n + 1 PHY slots.
The 200 Gb/s line rate fills at most 25 of every 32 PHY word groups (3.125 slots per cycle), and the full PHY rate is 4 slots per cycle.
The far end is assumed to keep burst control words at least 32 bytes apart (BurstShort, Interlaken Protocol Definition, Revision 1.2, section 5.3.2), so a burst with fewer than four data words still takes five slots.
A stream of equal packets holds when its spine words per cycle stay at 1 or below.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 16 16

   * - Packet
     - Spine words
     - PHY slots
     - Words/cycle, line rate
     - Words/cycle, full rate
   * - 32 bytes
     - 1
     - 5
     - 0.63
     - 0.80
   * - 40 bytes
     - 2
     - 6
     - 1.04
     - 1.33
   * - 41 bytes
     - 2
     - 7
     - 0.89
     - 1.14
   * - 64 bytes
     - 2
     - 9
     - 0.69
     - 0.89
   * - 65 bytes
     - 3
     - 10
     - 0.94
     - 1.20
   * - 576 bytes
     - 18
     - 75
     - 0.75
     - 0.96
   * - 1,500 bytes
     - 47
     - 194
     - 0.76
     - 0.97
   * - Mix 7:4:1 of 64, 576, 1,500 bytes
     - 133
     - 557
     - 0.75
     - 0.96

At the line rate every packet of 41 bytes or more holds, and so does every packet of 32 bytes or fewer.
Packets of 33 to 40 bytes need two spine words per six slots, 1.04 words per cycle.
A packet of more than 256 bytes holds too, because each of its 256-byte bursts (8 words, 33 slots) leaves slack for the last one.
At the full PHY rate the 7:4:1 mix holds (0.96 words per cycle), but not every size does.
Back-to-back 65-byte packets need 1.2 spine words per cycle and overrun the deframer's queue.
The unit bench of the receive path shows both sides of this limit.
At the line rate (25 of 32 word groups) it delivered all 400 back-to-back 65-byte packets with no overflow.
At the full PHY rate it delivered 227 of 300, a loss of 24% in 36 overflows, and counted every loss.
In general a size holds at the full rate when four times its spine words do not exceed its PHY slots.

On TX a returned packet takes the larger of its merge words and a quarter of its slots, in cycles.
The workload returns are 32 bytes longer (96, 608 and 1,532 bytes), and 12 of them take at least 151.25 cycles for 4,636 bytes, at most 245 Gb/s of payload.
The bound is not quite reached, because a 256-byte burst brings 33 slots in 8 cycles and so raises the framer's backlog by a slot, which drains only in a cycle with fewer than four new slots.
Because 244 Gb/s offered on RX would return 266 Gb/s, TX is the limit of the workload, and XOFF holds RX near 4,252 bytes per 151.25 cycles, 225 Gb/s.
Both figures exceed 200 Gb/s.
Back-to-back 65-byte returns take 3 merge words for 10 slots and reach only 173 Gb/s.

The merge starts a burst as soon as its first word is at the head of its FIFO, and the 8 credits cover the round trip of 8 cycles (Merge), so the merge can take a word from one partition alone in every cycle.
One partition then meets limits of its own that four partitions share out.
Its request side commits at most two packets in three cycles.
Its 16 tags and 64 pending chunks are held from a packet's request until the ack of its last TX burst, so they must cover the cluster's latency and the wait for the channel's order.
A channel sends its next packet only after the ack of its current packet's last burst, which limits one channel alone on short packets, and egress is idle whenever no channel has a releasable packet.

A burst of fewer than four data words takes five slots, because the framer pads it to BurstShort (Framer).
Each padded burst raises the framer's backlog by a slot, so back-to-back returns of 1 to 24 bytes take 4/3 cycles each, three in every four cycles, or 144 Gb/s for 24-byte returns.

The workload run of the testbench offers a word group in every cycle, the 7:4:1 mix over all 256 channels, with returns 32 bytes longer.
It prints ``FIGURE rx_gbps`` (payload accepted from the PHY without a drop) and ``FIGURE tx_gbps`` (payload sent to the PHY while bursts are waiting), each over at least 2,000 cycles, and both must reach 200.
Every run that sends XOFF prints ``FIGURE xoff_cycles``, the worst case it saw, which must not exceed 20.
The one-partition run (``+test=one_partition``) offers the same mix on the 64 channels of partition 3 alone and prints ``FIGURE rx_one_partition_gbps`` and ``FIGURE tx_one_partition_gbps``, which must reach 200 as well.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, seeds 1 to 3
     - Merge that waited for a whole burst
     - Present merge and framer
   * - ``rx_gbps`` (``+test=workload``)
     - 244.2 to 244.4
     - 244.3 to 244.8
   * - ``tx_gbps`` (``+test=workload``)
     - 229.8 to 230.7
     - 242.0 to 242.6
   * - ``xoff_cycles`` (``+test=xoff``)
     - 16
     - 16
   * - ``xoff_worst_cycles`` (``+test=xoff_worst``, seed 1)
     - 16
     - 16
   * - ``rx_one_partition_gbps`` (``+test=one_partition``)
     - 121.4 to 137.0
     - 145.0 to 157.3
   * - ``tx_one_partition_gbps`` (``+test=one_partition``)
     - 138.2 to 141.9
     - 169.0 to 172.7

The one-partition figures still miss 200 Gb/s, and the merge is no longer the cause.
Egress seldom lacks a credit but often has no releasable packet, and admission holds few of the partition's channels in XON while completed packets wait at the request side behind their channel's pending cap and fill the reassembly buffer (Design review, case C-5).
Larger sizes alone do not close the gap.
In scratch runs of the testbench, not kept, a pending cap of 8 or 16, 32 or 48 tags and a shared pool of up to 54 chunks gave 133.7 to 177.9 Gb/s on RX and 157.1 to 181.7 Gb/s on TX, and the pending buffer then filled instead.
Admission holds so few channels in XON that the traffic of one partition falls on 3 to 5 channels at a time, and each packet then waits for its channel's order behind the cluster's latency.
The request side also loses reads to the spine's writes, which go first at a bank conflict.
With one partition carrying the whole RX rate, they refused 14 to 18% of its reassembly reads in a probe of a scratch build, and the request link was busy in only 60 to 72% of the cycles.
Scratch trials that added larger sizes, the response side's change of the third attempt and even an ideal second read port still reached at most 192.1 Gb/s on RX (``runs/one_partition_trials.rst``).

Protocol models
===============

The tag and ordering rules of the cipher link and the context pipeline are model-checked in Murphi before their RTL is trusted.
``formal/cipher_link.m`` models the messages, that is issue, return in any order, release in channel order, tag and chunk reuse, reservation with its barrier, per-channel caps, and the merge's discard, retry, ack and replay.
``formal/context_pipe.m`` models the context pipeline cycle by cycle, with the register file's read and write edges, its three bypasses and the configuration writer.
Both check ownership, data, order and deadlock, including that an XOFF on one channel never stops another and that a waiting long packet is eventually sent.
The cipher link model has three channels, own places and the shared pool of the pending buffer, one packet in the model.
Channel 1 is held in XOFF from the start with one packet to send, channel 0 sends two packets and may be held for ever while one of them is in flight, and channel 2 sends short and long packets and toggles its XOFF.
The model checks that the pool and the own places are never exceeded, that channel 2 keeps delivering and that channel 0 delivers what it received unless it is held, and so that the barrier never waits for a parked packet.
With 2 threads (``make model MODEL_THREADS=2``) it explored 1,876,944 states in 133 s, and a variant that let a channel in XOFF take its own place failed the liveness of channel 2.
It leaves out admission and the reassembly buffer, more than two held channels and the depth that a channel keeps, so the reassembly limit under Cipher requests and the rate of one channel alone rest on the testbench.
The rules that the models settled are stated in their own sections: the sizing rule of the pending cap and the barrier under Cipher requests, the order of acks and retries in the Wrangell-ILKN Interface (section Egress and merge protocol), and the bypass priority under Ingress and the context pipeline.

The cipher link model did not finish at its full size.
The smaller model that was run leaves out error and over-length returns, returns shorter than their request, admission, and the order of ack and retry, so these rest on the testbench alone.

Test
====

The design has full scan with 40 chains, each on its own top port pair.
Each partition has 8 chains and the top has 8, 7 in ``core_clk`` and 1 in ``axi_clk``.
Top chains use ports 0 to 7 and partition p uses ports 8 + 8p to 15 + 8p.
Falling-edge flops start their chains, so no lockup latch is needed, and a chain never ends on a synchronizer's first stage.
A partition's 14,029 flops make chains of 1,753 or 1,754 flops.
The top's 16,393 ``core_clk`` flops make seven chains of 2,341 or 2,342, which take about 23 us to load at 100 MHz, and its 104 ``axi_clk`` flops the eighth (``make checks`` on the routed netlists of the whole run of commit ``8ac9129``).
A shift simulation passes a pattern through every chain.

Each level also carries spare cells for metal-only ECOs, which a stage of the flow adds between detailed placement and the clock tree (``make spares-part``, ``make spares-top``).
It puts 88 groups in a partition and 96 at the top, about 1% of the synthesized cells, each group an inverter, a NAND2, a NOR2, a buffer and a scan flop with a tie-high and a tie-low cell.
The groups stand beside logic cells taken at equal steps along a serpentine through bands of rows, so that they follow the density of the logic, and they are legalized with every other cell locked, which leaves the logic's placement as it was.
The tree stage hangs each spare flop on the leaf of the nearest functional flop once the tree is built.
No chain holds a spare flop, and the shift simulation accepts a scan flop outside the chains only under the spare prefix ``eco_spare_``.
The spares' masters and names are listed in Wrangell-ILKN Integration Notes, section Spare cells.

Floorplan
=========

The die is a rectangle with a vertical spine in its middle, which carries the top's wires between the band along the bottom edge and the partitions.
The PHY fills the bottom-left corner and the top's logic the band to its right, the partitions stand in two mirrored pairs on either side of the spine, and the AXI4-Lite and scan ports enter at the top edge.

Outline
-------

The RTL is frozen at commit ``ad0f9e0``, and the outlines below are fixed from its synthesis.
After the freeze an RTL change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Level
     - Plan (cells)
     - Frozen synthesis
   * - partition
     - 24,000
     - 43,778 cells and 13,917 registers at ``IN_FLIGHT`` = 16 (runs/synthesis.rst gives 16, 32 and 48)
   * - top
     - 16,000
     - 47,838 cells and 16,481 registers with the partitions as black boxes, of which 9,313 registers are the merge's burst FIFOs

The merge and framer of cases W-4 and W-5 (Design review) were changed after the freeze.
With the present synthesis script the frozen top gives 47,955 cells, 16,481 registers and 23,425 um2, and the changed top 47,795 cells, 16,497 registers and 23,368 um2 (``make synth-top``).

The plan counted the logic but not the storage that the function needs.
A partition holds a queue of completed packets and the tag table, and the top holds the merge's FIFOs of 8 words for each partition.
Nearly every partition port also has a flop at its pin.
The kit's flops have only an inverted output (QN), so every flop brings an inverter with it.

A partition's macros take 11,470 um2 (8 x 16.72 x 84 um plus 8.36 x 28 um).
With the scan netlist's cells and taps (8,113 um2) at 54% utilization and the width kept at 150 um for four macro columns and two logic strips, the outline is 149.958 x 242.460 um, or 36,359 um2, at a measured utilization of 53.86%.
The two 84 um macros of a column take 168 um of its height.
The die is 12 + 150 + 60 + 150 + 12 = 384 um wide and 100 + 5 + 2 x 242.46 + 0.2 + 20 = 610.1 um high (PHY, its keep-out, two partition rows with 0.2 um between them, the top band), which the floorplan rounds to 383.916 x 610.200 um, or 234,266 um2.
Plain channels between the partitions and from a partition to the die edge are under 12 um.

PHY band
--------

The PHY (150 x 100 um) sits in the bottom-left corner with a 5 um keep-out.
It blocks M1 to M7, and its data and clock pins face right, toward the band of the top's logic.

The band runs from the keep-out to the die's right edge and from the bottom edge to the lower partition row, 229 x 105 um, and it holds the top's units along the data flow.
RX capture and the TX flops stand in an 11 um strip along the PHY's pins, beyond its keep-out, so that both capture flops of a bit and the flop that drives each TX pin lie within 16 um of their pins.
The merge takes the band's upper half, below the spine, where all four egress ports come down.
Below it the deframer, flow control and framer stand side by side in the order of the XOFF path, from the calendar's decode through the XOFF table and the merge's check to the framer, so that the path stays in the band.
A register stage of the spine stands at its foot and one at each row's ingress pins (Spine), and the core registers and the register slave stand under the top edge, where AXI enters.
Each reset synchronizer stands beside its reset port.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 14 14 12

   * - Region
     - Registers (instance names)
     - x (um)
     - y (um)
     - Cells
     - Share of the area
   * - PHY pins
     - ``u_rx_capture``, and those that drive the PHY's TX pins
     - 155.0 to 166.0
     - 5.8 to 90.2
     - 795
     - 31%
   * - Core reset
     - ``u_reset_ctrl.u_core_sync``
     - 155.0 to 166.0
     - 1.0 to 4.8
     - 2
     - 2%
   * - Merge
     - ``u_tx_merge``
     - 168.0 to 381.9
     - 52.0 to 103.0
     - 16,118
     - 39%
   * - Deframer
     - ``u_rx_deframer``
     - 168.0 to 282.0
     - 2.0 to 50.0
     - 17,290
     - 52%
   * - Flow control
     - ``u_flow_ctrl``
     - 284.0 to 306.0
     - 2.0 to 50.0
     - 2,309
     - 36%
   * - Framer
     - ``u_tx_framer``
     - 308.0 to 381.9
     - 2.0 to 50.0
     - 7,095
     - 32%
   * - Spine, foot
     - ``u_rx_spine`` first stage
     - 180.0 to 204.0
     - 105.0 to 114.0
     - 276
     - 47%
   * - Spine, lower row
     - ``u_rx_spine`` lower row's stage
     - 180.0 to 204.0
     - 258.1 to 340.8
     - 276
     - 5%
   * - Spine, upper row
     - ``u_rx_spine`` upper row's stage
     - 180.0 to 204.0
     - 354.4 to 437.1
     - 274
     - 5%
   * - Core registers
     - ``u_core_regs``
     - 166.0 to 218.0
     - 560.2 to 590.2
     - 1,777
     - 18%
   * - Register slave
     - ``u_axi_regs``, the resets' synchronizers into ``axi_clk``
     - 166.0 to 218.0
     - 592.2 to 608.2
     - 365
     - 7%

The floorplan script derives the regions from the plan (the PHY's pins, the spine's edges and the partitions' ingress pins), and the top's global placement puts each unit in its own.
Registers join a region by their instance name, which the RTL keeps for each unit, and the TX flops by the PHY pins that they drive.
Logic joins the region of the one unit whose registers it feeds, or, where it also feeds pins, register stages or other units, that of the one unit that feeds it, so that the read side of the deframer's queue stays with the deframer and not with the spine stage that it feeds.
The cells column counts the cells in each region at global placement, with their share of its area, in the run recorded in Top floorplan by region.
The regions steer global placement only and are dropped before legalization, because the legalizer keeps every other cell out of a region and the buffers of the repairs and the clock tree join none.
The spine's first stage keeps to the middle 24 um of the spine, like the stages at the rows, so that the spine's edges stay free for the egress buses that come down them.
Global placement also holds the density to 40% within 12 um of the lower partitions' inner corners at the spine's foot, where their egress turns down into the band, because detailed routing once left 41 violations at the right-hand corner.
The same cap holds in the band under the right-hand corner, from 20 um left of it to 40 um right of it and 30 um down.
Partition 2's egress leaves the partition 7 to 20 um above that corner and turns right under the partition to the merge's FIFO entries, and with the band under the corner packed to 60 to 80% the router detoured those nets by up to twice their length, which broke the slew limit at 28 pins (Top slew after routing).
The last reset stage, which drives the partitions' ``rst_n`` pins, has no region, and it stands in the spine between the rows.

The merge and the framer need less room than their regions give, so the band's right end holds no logic, above y = 50 um from x = 320 um and below it from x = 350 um to the die's edge, about 4,800 um2.
Filler placement fills its rows with decap cells (13,421 in the routed top), under the top's M8 and M9 mesh and its bumps, and the end keeps room for logic that a later change brings to the merge or the framer.

Spine
-----

The spine rises from the bottom band through the middle of the die to the top edge.
Its busiest cut is at the bottom of the lower partition row, where RX goes up and all four egress ports come down.
The cut carries RX (275 signals), four egress ports (1,088), their XOFF requests (256) and the flow-control updates (21), 1,640 signals, plus 60 for credits, acks and retries and about 45 for the top's counter bus and resets, about 1,745 in all.
M3, M5 and M7 give 27.8 + 20.8 + 15.6 = 64 vertical tracks per um, 32 at half use, so the cut needs about 55 um, and the spine is 60 um wide.
Configuration (about 190 signals) and scan (65) come down from the top edge, where their ports enter, so they never cross this cut.
With them it would carry about 1,820 signals in the plan's first count and about 1,950 now, more than the 60 um hold.
The partitions block M1 to M6 and M8 carries power, so the spine is the only way down.

With the top's logic in the band, the spine holds only the register stages at the rows, the core registers and the register slave under the top edge, the last reset stage and the buffers of its long wires.
In the run recorded in Top floorplan by region, 1,969 nets cross the cut at global route, 54% of the 3,669 tracks that the grid leaves free (918 on M3, 609 on M5 and 442 on M7).

Partitions
----------

The pairs stand above the PHY band, P0 (R0) below P1 (MX) on the left and P2 (MY) below P3 (R180) on the right.
MY turns the right-hand copies so that every inner edge faces the spine and every outer edge, with the cipher link pins, faces the die edge where the ``cipher<p>_`` ports lie.
A partition places its inner-edge pins in groups from the bottom of the edge up (egress, control and clock, configuration, ingress).
MX turns the upper copies so that their ingress pins face the lower copies' ingress pins across the row boundary, and the RX broadcast ends at the middle of the spine with the same wire to all four ingress ports.
The lower copies' egress pins then sit next to the bottom band, and the upper copies' egress runs down the spine past them.

A partition has about 750 pins on its inner edge and 559 on its outer edge.
They are placed on M6 tracks clear of the supply straps, 64 nm apart, which gives well over 2,000 sites on a 241.4 um edge.

Inside a partition the eight 256x128 macros stand in four columns of two, 16.72 um wide each, with their pins (all on the macro's M4 left edge) facing one of two logic strips.
The pending pair faces the strip with the response side and egress, and the reassembly pair faces the strip with ingress and the request side.
In each pair the west column is flipped (MY) so that both face their strip.
The strips take the remaining (150 - 4 x 16.72) / 2 = 41.6 um each.
The register file stands by the ingress pipeline, against the east reassembly column.
M5 and M6 route over the macros, whose obstructions end at M4.

Routing layers and power
------------------------

Partitions route M1 to M6 and the top M1 to M7, and M8 and M9 carry power.
A partition's grid is M1 and M2 rails with M5 and M6 straps, with its supply pins on M6, and the top's M8 straps drop onto them through M7 vias.
M7 over a partition carries only those vias.

Static IR drop is limited to 3% per rail in total, shared as 2.5% at the top, including at the PHY's pins, and 0.5% inside a partition, because the drops of the two levels add.
At 0.7 V those shares are 17.5 mV and 3.5 mV.
The PHY draws 90 mW (129 mA) from the core rail, only through its M7 supply bars along its top and right edges, which the top's M8 straps reach.
Each partition's macros draw 8 x 6 + 2 = 50 mW, and the logic's share comes from the workload run's activity, which has not been run.
The top's feed points are a bump array on M9, whose pitch and strap widths are derived below from the 2.5% share.

Top power grid
--------------

The top's grid joins its own rails, the partitions' M6 supply pins and the PHY's M7 bars to a mesh on M8 and M9, which the bumps feed.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 16 48

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a pair (um)
     - Purpose
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails of the top's rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps over the rails, offset so that every row ends at most 1.85 um past a strap of each net
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps that join M5 to M7
   * - M7
     - vertical
     - 0.288
     - 10.8
     - straps that drop onto the partitions' M6 pins and the top's M6, cut round the PHY
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - mesh, with a pair over the PHY's level bars and straps across its upright bars
   * - M9
     - vertical
     - 1.6
     - 5.4
     - mesh, with VDD over the PHY's upright VDD bar, fed by the bumps

The M8 and M9 pitch and width are the widest pair that keeps the 1.0 um spacing of wide wires on a 5.4 um pitch, which is the M6 strap pitch.
The PHY's bars are 2 um wide and 3 um apart, so the M8 pair over them closes to 2.7 um, and each strap still lies on its bar.
The vias from M6 to M7 use a cut pitch of 0.34 by 0.08 um and those from M8 to M9 one of 0.114 um, because the default arrays break the rule deck's cut spacing there.

The drop is set by the M8 and M9 mesh and by the PHY, whose 129 mA enters at one corner of the die.
The extraction rules give M8 and M9 8.4 and 8.9 ohm/um at their 0.04 um minimum width, that is 0.34 and 0.36 ohm a square, so each net's mesh has about 1.2 ohm a square on each layer.
The bumps are 16 um pads on a 54 um pitch for each net, ten pair pitches, and each bump feeds its net's M8 and M9 crossings under the pad, nine of them.
The sign-off draws the PHY's current into the middle of each of its bars, so a VDD bump is centred over the upright VDD bar and a VSS bump over the level VSS bar.
The bars of the two nets lie 3 um apart, so each net's other bar is about 20 um from its nearest bump, and the nearest VDD and VSS pads are 18.9 um apart in x.
You write these feed points into the sign-off configuration with ``make top-power-sources``.

The sign-off's ir check (``signoff run signoff/wrangell.toml --only ir,grid``) was run on the routed top, with the workload's power of 0.49 W, and ``make ir-top`` on the top after its clock tree at the typical corner.
The flow's own analysis takes 90 mW for each partition and the PHY and 54 mW for the top's cells at a toggle rate of 0.2, and spreads the PHY's current over its pins, so it reads the PHY lower than the sign-off does.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Worst VDD
     - Worst VSS
     - Partition pins, VDD and VSS
   * - sign-off, bumps over the PHY's bars
     - 9.15 mV (1.30%) at the PHY
     - 12.69 mV (1.81%) at the PHY
     - 8.53 and 10.25 mV
   * - sign-off, VDD bump on the PHY's corner, VSS half a pitch off
     - 9.20 mV (1.31%)
     - 34.6 mV (4.94%) at the PHY
     -
   * - ``make ir-top``, bumps over the PHY's bars
     - 7.81 mV (1.12%) at the PHY
     - 8.73 mV (1.25%) at the PHY
     - 5.00 and 3.43 mV
   * - ``make ir-top``, 70.2 um pitch, corner anchor
     - 7.81 mV (1.12%)
     - 14.93 mV (2.13%) at the PHY
     - 6.22 and 10.24 mV

With the VSS bumps half a pitch off, the nearest stood 25 to 36 um from the VSS bars' middles, and the drop there took twice the share.
With a bump over one bar of each net, the worst rail takes 73% of the share at the PHY.
A 70.2 um pitch takes 85% of the share in the flow's own analysis, which reads low at the PHY, so the pitch stays at 54 um.

Clock
-----

The clock trunk runs from ``clk_out`` on the PHY's right edge along the bottom band and up the spine, with a tap at each partition's clock pin.
The top's own registers hang on a root of their own at the foot of the spine, because 92% of them stand in the bottom band (PHY band), and a root at the middle of the spine clocked them later and pushed insertion over its limit.
The tree's inner nets, between its buffers, are routed on M6 and M7 like the trunk, because on the lower layers the router's detours in the crowded band made the band's registers about 70 ps later than the placement estimate on which the tree is balanced against the partitions.
The partitions are identical, so the top balances the four pins and its own flops against one partition's latency.
Insertion from ``clk_out`` is limited to 600 ps, and skew to 100 ps across both levels.
The figures below are measured on the routed layouts with the router's extraction, the partition's final database and the top's, which reads the partition's timing view of the corner (``make check-clocks``, in the whole run of commit ``8ac9129``).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Slow corner
     - Fast corner
     - Limit
   * - Partitions' clock pins from ``clk_out``
     - 197.8 to 198.3 ps
     - 142.2 to 142.7 ps
     -
   * - A partition's latest register behind its clock pin
     - 309.0 ps
     - 186.5 ps
     -
   * - Insertion from ``clk_out``, latest register or macro of both levels
     - 507.3 ps
     - 329.2 ps
     - 600 ps
   * - Skew over the registers of both levels
     - 67.8 ps
     - 72.4 ps
     - 100 ps
   * - Lead of the SRAM clock pins over their launching registers
     - 11.8 to 72.9 ps
     - 20.5 to 36.0 ps
     - 0 to 100 ps

Each SRAM clock pin is hung behind a buffer of its own, aimed 22 ps ahead of the mean arrival of the registers that launch into its inputs, at the fast corner on placement parasitics.
Routing adds up to about 20 ps to that lead, and the slow corner's lead is 1.6 to 2 times the fast corner's, so the lead stays inside the check's 0 to 100 ps at both corners (Wrangell-ILKN Checks, section Clock insertion and skew).
Where the tree's nets leave the pin early, delay buffers beside it take up the difference.
One buffer adds 6 ps (BUFx12) to 40 ps (BUFx2) behind an SRAM pin, so each step takes the size among BUFx2, BUFx4 and BUFx12 that lands nearest the aim, and a late arrival counts three times as much as an early one, because lateness costs hold at the SRAM.
Each partition drives its ``clink_clk`` pin from its own tree at the insertion of its cipher link flops.
