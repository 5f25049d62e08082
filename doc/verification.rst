===========================
Wrangell-ILKN Test Plan
===========================

The testbench ``wrangell_tb`` checks ``wrangell`` at its ports and registers against the Wrangell-ILKN Specification and the Wrangell-ILKN Interface.
It plays the far end of the Interlaken link through a model of the PHY, four cipher clusters and an AXI4-Lite master.
The four partitions are tested where they stand, inside the top.
Every run prints its progress, ends with ``BENCH PASS`` or ``BENCH FAIL``, and stops with ``BENCH FAIL`` when its watchdog (60 us of simulated time) runs out.

You select a run with ``+test=NAME`` and its random stream with ``+seed=N`` (default 1).
``+period_ns`` sets the period of ``phy_refclk`` (default 1.0 ns), and ``axi_aclk`` runs at 2.0 ns.
The bench builds with ``verilator --binary --timing --timescale 1ns/1ps`` and runs in the simulator as well.
It uses no DPI, writes no files, overrides no parameter and reads nothing inside the DUT.
``make bench`` runs the list of ``designs/wrangell.json`` and then the known misses (section Known misses), whose verdicts it prints without letting them change its exit status.
``make bench-misses`` runs the known misses alone and fails if any of them fails, and ``make bench-run TEST=NAME SEED=N`` runs one run.

Testbench
=========

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``tb/wrangell_tb.sv``
     - Clocks, resets, the DUT and four cipher models, port checks during resets, the runs, the counter checks and the verdict
   * - ``tb/ilkn_phy_model.sv``
     - Module ``ilkn_phy``, which replaces the PHY stub. It passes ``refclk`` to ``clk_out``, launches each RX group 150 ps after the rising edge and hands the TX group of every cycle to the package
   * - ``tb/tb_pkg.sv``
     - Package ``tb_pkg``: CRC24, the far end's transmitter and receiver, the per-channel scoreboard, the cipher transform and the AXI4-Lite master tasks
   * - ``tb/cipher_model.sv``
     - One cipher cluster on a link
   * - ``tb/bench.mk``
     - The bench's build, the design's list, single runs and the list of known misses

In gate-level runs every flop and memory of the design starts at random or at all ones, and so does every bench variable without an initial value.
The bench therefore judges no output before the first core reset has reached it, which is 6 ``core_clk`` cycles after ``core_rst_n`` falls at the start of the run (the entry latency in Wrangell-ILKN Specification, section Resets).
Until then the cipher clusters hold their links in reset and the far end's receiver ignores the TX groups.
The AXI4-Lite master makes its first access only after both resets have ended.
The bench sets its own state before it uses it, so no run depends on the start.

Far end
-------

The far end's transmitter builds the RX word stream one 64-bit word at a time, so that each control word carries the calendar and the CRC24 of the moment it leaves.
It sends bursts of at most 256 bytes (a multiple of 32 bytes unless the burst ends its packet), either whole packets or bursts of several open packets in turn.
It keeps the DUT's TX calendar and starts no new packet on a channel whose XOFF left our TX pins more than 64 cycles before, counted to the packet's burst control word at our RX pins, which is the latest that the specification allows.
It counts from the cycle in which a calendar slot first shows the channel's XOFF, and an XON in a later slot lets it start packets again at once.
A run can space the far end's burst control words a given number of word slots apart, with idle control words between them, as BurstShort asks of a sender.
A run can force a control word with Reset Calendar into the next word group, cutting the current burst at a 32-byte boundary, to deliver an XOFF or XON at a chosen cycle.
A run can also keep the far end from ending packets, on every channel or on chosen ones, so that its open packets stay open, or start the bursts that end packets a given number of cycles apart.
While RX is idle, every word is a control word, and a Reset Calendar placed a few words earlier brings any channel's XOFF into a chosen word slot of a chosen group.

The far end's receiver parses every TX group.
It checks the CRC24 of every control word, bursts of exactly 256 bytes except the last of a packet, SOP and EOP order per channel, the calendar order with Reset Calendar on slot 0, and during a core reset the reset idle word ``0x8000_0000_00D6_3DBA`` in every slot.
It checks BurstShort on every TX word: at least four slots, data words or idle control words, must lie between two burst control words (Wrangell-ILKN Specification, section Framer).
It measures every XOFF from the RX group that carries it at the PHY pins to each later TX word of that channel at the PHY pins, its data words and the control word that closes its burst, and fails a word that comes more than 20 cycles later (section Flow control).
``FIGURE xoff_cycles`` is the worst of these over all XOFFs of a run.
The CRC24 is checked against the interface's two values (``123456789`` and the idle word) at the start of every run.

Cipher clusters and data
------------------------

A cluster takes requests with random ``ready`` (90% by default, sometimes low for several cycles in a row) and returns them out of order after 8 to 128 cycles, with random gaps between returns and single-cycle pauses inside them.
Both directions keep the links' ready latency of two cycles (Wrangell-ILKN Interface, section Cipher link protocol).
Its output is a known transform of the request: every payload byte XOR a key byte of the handle and the byte's position, followed by 0 to 64 trailer bytes made from the handle, the length and a checksum.
A run can hold ``req_ready`` at 0 on every link for a stretch, so that completed packets wait in reassembly.
A run can also pace a link, so that the request side always keeps part of a packet handed on.
The cluster then takes the last 16 words of a request only while another completed packet of the partition waits, and starts a packet of at most 18 words only with another waiting behind it, because the request side reads a few words ahead of the link.
It takes a packet that has waited 800 cycles since its EOP anyway, to keep within ``REQUEST_CYCLES``.
Some runs set the latency: the last phase of ``xoff`` returns its first packets 1,500 to 2,000 cycles after their requests, the last phase of ``two_xoff`` returns at 128 cycles and ``xon_wait`` at 8.
In ``faults`` it also breaks the link's rules on purpose: every 23rd return is longer than its request plus 64 bytes, every 31st changes its tag to 63 after the first word, and before every 37th return it sends a return of 1 to 80 bytes for tag 63, which no request can have.
The expansion is a function of handle and length, or fixed for a run (32 bytes in ``workload``).
In ``short_return`` a return keeps the request's whole 256-byte bursts and ends with 1 to 32 bytes, so it can be shorter than its request, as the link allows.
A packet carries its id, channel and length in its first 8 bytes, so a request or TX packet that matches nothing can be named.
A packet shorter than 8 bytes has no room for them, so the cluster takes its request for the oldest started and not yet requested packet of the partition with the same bytes.

The cluster takes every request word shown and fails one shown although ``req_ready`` was 0 two cycles earlier. It drives a return word only where ``rsp_ready`` two cycles earlier permits one. It checks that tag and handle stay constant within a packet, that a tag is not reused while it has work in flight, and that the request equals the far end's packet, reached the right partition and carries an allowed handle.
On ``cipher<p>_rst_n`` at 0 it drops every partial transfer and all work in flight.
It fails a request that leaves a channel with more than 4 packets (``PENDING_CAP``) between request and the channel's TX, unless one of them may be dropped, because the bench cannot see when a dropped packet gives up its place.

Scoreboard
----------

Each channel has a queue of its packets in SOP order.
A TX packet must match the oldest packet of its channel that is not allowed to be dropped, or a later one if every packet before it is marked as dropped.
A packet is marked "must drop" where the specification says so (for example an abort), and "may drop" where the outcome is free (for example a packet in flight at a core reset).
A packet may use either of two handles only when a handle write of its channel was in progress within 16 cycles of its SOP at the RX pins, and every packet whose SOP follows the write's ``bvalid`` must use the new handle.
The drain at the end of a run waits until every packet that must arrive has arrived and every partition's ``STATUS`` reads idle, or until nothing has been delivered for 3,000 cycles, counted from the start of the drain at the earliest.
Then the far end has nothing left to send, and the counters below must agree.

Three flow-control rules are checked on the TX calendar in every run.
A channel must not hold XON for more than 472 cycles at our TX pins without the far end opening or closing a packet on it (``XON_IDLE_CYCLES`` at its latest, 320 cycles, plus 4 cycles to the top, one calendar round of 133 cycles, the framer's 5 cycles and 10 for the RX side).
The reclaim phase of ``handle_race`` does not judge this in partition 1, because with all other channels held by the far end the grant pointer returns to a withdrawn idle channel within a few cycles, often before its calendar slot has shown the XOFF (in a first version of the phase, channel 104 read XON for 476 cycles with seed 3).
The XOFF latency of every channel is measured as described under Far end.
A channel with an open packet must not be put in XOFF unless it may have been at its pending cap when the partition decided.
The bench judges this only for a packet that was open in the partition over the whole window in which that decision fell (from the last calendar slot that showed the channel XON, less 30 cycles, to the slot that shows the XOFF), that no abort or drop can touch, and that is younger than 270 cycles.
From the first core reset on, ``tx_valid`` must be 1 in every cycle, because the framer sends idle control words when it has no data.

A channel that the far end holds in XOFF must read XOFF on our TX calendar, in burst and idle control words alike, the idle words that pad short bursts included.
A partition never grants XON to a channel whose own view shows the far end's XOFF (Wrangell-ILKN Specification, section Admission), and a channel in XOFF at ``fc_req_xoff`` reads 0 in its calendar bit (Wrangell-ILKN Interface, section TX rules).
A channel that held XON when the hold began may keep it until its next completion or its idle withdrawal, so the bench judges a hold only from the first XOFF that our calendar shows for the channel 197 cycles after the XOFF left the RX pins (64 cycles for the view and one calendar round of 133).
From then on every XON of the channel on our calendar fails, until the far end's XON leaves, and a core reset starts the hold afresh.
The check looks at the holds every 8 cycles, and ``short`` and ``replay`` print how many holds it judged.

The bounds on the wait for XON (Wrangell-ILKN Specification, section Admission) are checked per partition, where a grant is a channel's change from XOFF to XON on our TX calendar.
A channel waits while it is in XOFF there, has no packet open at the far end and has fewer than 4 packets between EOP and TX.
While a channel of the partition waits throughout, two consecutive grants must come within 8,233 cycles, and a waiting channel must be granted within 518,542 cycles.
A bound is judged only where the specification's conditions held over the interval and the 8,100 cycles before it.
These are no core reset, no channel of the partition in XOFF at the far end, every packet of the partition closed by the far end within 512 cycles of its SOP, and every packet closed and not dropped requested within 1,024 cycles of its EOP.
A grant gap is also skipped when a channel of the partition may have been at its pending cap, because such a grant can end before its calendar slot.
A late request shows only 1,024 cycles after its EOP, so a gap past its bound is decided that much later.
Every run notes the number of gaps judged in each partition and the longest.

The first grants after every core reset are checked in each partition on which the far end has started no packet since the reset.
The XOFF grace period ends for all channels at the same tick, nothing is then reserved, and the grant pointer grants four channels one after another from wherever it stands (Wrangell-ILKN Specification, sections Resets and Admission).
They keep XON until the first of them has been idle for 257 cycles, so our calendar must show four of the partition's channels in XON before any of its channels turns back to XOFF, within 700 cycles of the reset.
The four need not be channels 0 to 3, because the pointer passes channels whose own view of the far end still shows the XOFF of the reset.

Counters checked at the end of every run, over the events since the last core reset:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Register
     - Expected
   * - ``RX_OVERRUNS``
     - 0, except in ``short``, where it must be above 0
   * - ``TX_BURSTS``
     - Bursts seen on TX
   * - ``TX_RETRIES``
     - Sum of the partitions' ``OUT_RETRIES``, and 0 with ``TX_DISCARDS`` in runs without XOFF
   * - ``IN_PACKETS``, ``CREQ_PACKETS``
     - Requests seen by the partition's cluster
   * - ``CRSP_RETURNS``, ``CRSP_ERRORS``
     - Returns and failed returns of the cluster
   * - ``CRSP_TAG_ERRORS``, ``CRSP_LENGTH_ERRORS``, ``CRSP_TAG_CHANGES``
     - Returns for tag 63, returns too long and returns with a changed tag sent by the cluster (0 outside ``faults``)
   * - ``OUT_PACKETS``
     - Packets of the partition delivered on TX
   * - ``OUT_BURSTS``
     - Bursts of the partition's channels seen on TX
   * - ``IN_LONG_DROPS``
     - Packets longer than 2,048 bytes sent to the partition, less up to ``IN_SPACE_DROPS``
   * - ``IN_ERROR_DROPS``
     - Packets of the partition's channels that the far end closed with a failed burst, outside a core reset, less up to ``IN_SPACE_DROPS``
   * - ``IN_SPACE_DROPS``
     - 0, except in a partition where a channel may have taken more chunks after its XOFF than admission keeps for it. In ``window_flood``, ``short_flood``, ``long_flood`` and ``one_partition_no_drops``, 0 in every partition
   * - ``IN_MALFORMED``, ``IN_ABORT_DROPS``
     - The counts of the RX reference (below), each less up to ``IN_SPACE_DROPS``. ``IN_ABORT_DROPS`` is not judged in ``short``, whose overruns the reference does not follow.
   * - Partition ``STATUS``
     - ``0x0000_4040`` after the drain, so no chunk or tag is lost
   * - Partition ``CONFIG``
     - ``part_id`` equal to the partition, ``IN_FLIGHT`` from 16 to 48

A packet dropped for space is counted only there, although it may also have grown too long or ended in a failed burst later, so those two counts may fall short by as many packets.

RX reference
------------

The RX reference predicts ``IN_ABORT_DROPS`` and ``IN_MALFORMED`` of every partition from the RX words that the far end sends.
It reads each word as the deframer does (Wrangell-ILKN Specification, section Deframer, and Wrangell-ILKN Interface, section RX rules): its own CRC24 over the words, the failed words that abort unless the deframer is already discarding, the discard up to a good burst control word with SOP, and the cut of each passed burst into spine words.
A spine word leaves at the fifth, ninth and later data words of a burst, and the last one with the control word that closes the burst, unless that control word fails, when the deframer discards it.
The reference applies the partition's rules to each spine word (Wrangell-ILKN Interface, section Spine protocol), so it knows per channel whether a packet is open or discarded, and it counts a drop for every packet open at an abort, and a malformed packet for every replaced packet, partial word and burst that continues no packet.
The spine, the partitions' pin registers and the context pipeline keep the order of words and aborts, so these counts do not depend on timing.

Two cases remain that the reference cannot decide.
After a core reset the deframer takes its first word group from the one launched at the second rising edge of ``core_clk`` after ``core_rst_n`` rises, or the third when the rise falls in the synchronizer's window (Wrangell-ILKN Interface, section RX rules), and a group that it skips can hold the burst control word that ends its discard.
Nine copies of the reference start in the nine cycles after the rise, and the counters of all partitions must match one copy.
A run prints every copy's counts when they differ.
In ``reset_core`` with seeds 1 to 3 they differed in one seed on each RTL of the Results, and the counters matched the copy that starts in the first or second cycle after the rise, where the synchronizer lets the deframer start.
A drop for space, which the reference does not model, leaves a packet that the reference still holds open, so either count may then be lower by up to ``IN_SPACE_DROPS``.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 13 53 17 17

   * - Run
     - What it does
     - Review case
     - Figures
   * - ``workload``
     - The 7:4:1 mix of 64, 576 and 1,500-byte packets over all 256 channels, a word group in every cycle, up to 4 packets open at the far end, returns 32 bytes longer. RX is measured over 3,000 cycles after a 2,500-cycle start. TX is measured in the cycles of the same window in which at least 4 KB of returned payload waits for TX, and the run fails with fewer than 2,000 such cycles.
     - DR-8
     - ``rx_gbps``, ``tx_gbps``
   * - ``xoff``
     - Channels 0 to 15 of partition 0 carry 2,000-byte packets and channels 16 to 63 576-byte packets. Eighteen XOFF pulses of 30 to 40 cycles are sent at phases 0 to 8 cycles after a TX burst of one of channels 0 to 15 starts, each to the channel of that burst and followed by XON. Then partition 0 runs at 12 of 32 word groups, and a channel that admission has in XON is held in XOFF for 3,000 cycles with six 1,500-byte packets queued. The other channels' TX payload in the second 1,500 cycles of the hold must reach 80% of that in 1,500 cycles before it, and the merge must discard nothing in those 1,500 cycles. Last, every channel of partitions 0 and 1 is offered one 600-byte packet, returned late, until each partition has six requests, and then, with the request side held, one 1,500-byte packet, until the completed packets waiting in each partition would reserve 36 pending chunks. All 128 channels then go to XOFF while the far end sends nothing on them and partitions 2 and 3 stay in XON. The tags and pending chunks that each partition holds 100 cycles later, read from ``STATUS``, were taken before the XOFF, and the request side is released. The waiting packets are committed in XOFF, so for 1,000 cycles ``STATUS`` must show at most 12 tags and 27 pending chunks more (the shared pool), and from 300 cycles after the XOFF to the end of that window, while the held returns arrive, the merge must discard nothing. Then the odd and after them the even calendar blocks of both partitions are released and fed for 1,000 cycles each while the other half stays in XOFF, with no discard allowed. Partitions 2 and 3 then go through the same phase.
     - DR-9, DR-3, DR-4
     - ``xoff_cycles``
   * - ``faults``
     - Between good traffic of 296 to 700-byte packets, 300 cycles apart: a flipped data bit (CRC24 error), a flipped CRC24 bit, a flipped channel bit of a SOP control word (twice), a flipped SOP bit of a continuing burst, a flipped calendar bit that would give XON to channel 200 held in XOFF, a sync header of 11, bursts of 264 and 320 bytes, a 40-byte burst without EOP, EOP_Format 0001, two data words outside a burst, a SOP on a channel with an open packet, an undefined EOP_Format, a 2,100-byte packet, a flipped CRC24 bit in a control word whose group has already passed on a spine word of its burst, empty bursts with SOP and with EOP, an empty burst inside a packet (legal), and an EOP in a control word that closes no burst. Every 29th cipher request fails with ``rsp_error``, and the cluster sends the bad returns listed above. Then the clusters hold ``req_ready`` at 0 for 1,700 cycles, and a flipped CRC24 bit 1,000 cycles into the hold aborts the open packets while completed ones wait in reassembly (35 to 41 of 64 chunks in use). After it, in a hold of 900 cycles, every channel that admission has in XON gets a 2,100-byte packet, with no abort after them. The waiting packets must arrive intact and every chunk must come back. Last, after a drain, the far end holds every channel in XOFF except channel 46 and two random channels of each partition, so that admission grants only those twelve, and sends on each of them all but the last burst of a packet of 296 to 2,048 bytes. While nothing else is sent, it then fails the CRC24 of an idle control word, and each partition's ``IN_ABORT_DROPS`` must rise by exactly its three open packets (Wrangell-ILKN Interface, section Spine protocol). Checks ``RX_CRC_ERRORS``, ``RX_CTRL_ERRORS``, ``RX_FRAMING_ERRORS``, ``RX_MALFORMED`` and ``RX_ABORTS``.
     - DR-6
     - ``xoff_cycles``
   * - ``reset_core``
     - Channel 1 is held in XOFF at our TX with eight 576-byte packets queued, so that it is at its pending cap when a long core reset comes in mid-request on link 0 with a handle write in flight. The reset is held while ID, STATUS (bit 0 set), a handle read and a handle write are checked, and an access follows in the first cycle after it. Channel 1's remaining packets must arrive after the reset. Then a reset of exactly 8 ns in mid-return on link 1, with a STATUS read in the first cycle after it. Traffic runs before, during and after each reset, and handles read 0 after the first reset until written. Packets that the far end opened before the second reset and continues after it count in ``IN_MALFORMED``, which the RX reference predicts.
     - DR-5, DR-11
     -
   * - ``reset_axi``
     - Two AXI resets (exactly 8 ns, and 40 ns) with a handle write in flight while traffic flows. The slave's outputs must be low from the fifth axi cycle of a reset, ID must answer in the first cycle after it, and handles and traffic are kept. Then address decode, read-only and unmapped writes, handle writes with strobes 0001, 0010 and 1100 on every partition, and a read in the cycle of a write to the same handle. Then eight resets of 8 ns, 3 to 10 axi cycles into a handle write to channel 97, while partition 1 alone takes 1,500-byte packets at the full PHY rate, each followed in its first cycle by a read of that handle, which must answer OKAY with the old or the new value. Last, 88-byte packets on one channel of partition 1 at the full PHY rate give the partition a spine word in every cycle, so that a handle write to another of its channels cannot finish there. An AXI reset of 8 ns starts 4 axi cycles after the write was taken, when the core side already holds it, and a read of that handle follows in the first cycle after the reset. The slave must keep the read from the core side until the write has finished, so the read answers OKAY with the old or the new value, and a read after the stream must give the same value. After the drain the register reads of ``reg_offsets`` end the run.
     - DR-11
     -
   * - ``interleave``
     - One 1,500-byte packet on every channel of partition 1, sent in 256-byte bursts over up to 64 open packets. Then 200 to 839-byte packets on every channel of partition 2, 400 cycles each with 1, 2 and 3 packets open at the far end in 32-byte bursts, so that bursts of one channel reach the spine 1, 2 and 3 cycles apart, and 400 cycles of 64-byte bursts over 2 open packets on partition 3. Last, the park sweep on partition 0 (see below).
     - DR-2, DR-1
     -
   * - ``short``
     - 65-byte packets back to back at 25 of 32 word groups over all channels with no expansion, then 88-byte packets on partition 2 at the full PHY rate. Every packet must arrive, and the rate of partition 2 is printed. Then 400 cycles of 40-byte packets at the full PHY rate, which need 1.33 spine words per cycle, must raise ``RX_OVERRUNS``, and 88-byte packets at 25 of 32 word groups after them must all arrive. A phase of 8 to 32-byte packets follows. From the start of the run, before the first grant after the reset, the far end holds one channel of every calendar slot in XOFF, each at another position in its slot (channels 5, 28, 35, 58, 65, 88, 111, 118, 141, 148, 171, 178, 201, 208, 231 and 254), so that every bit of the calendar field carries a channel that must read XOFF. These channels never hold XON and carry no packet, so the run still expects no discard.
     - DR-8, DR-10
     -
   * - ``admission``
     - 2,048-byte packets opened on all 64 channels of partition 3 at once, one 256-byte burst per channel in turn, 96 packets in all. Every packet must arrive. Then partition 0's cluster holds ``req_ready`` at 0 while 256-byte packets fill the partition, after which every channel of partition 0 gets one packet over 2,048 bytes, which must be dropped and counted, and ``STATUS`` must show every chunk free after the drain. Last, held returns fill the pending buffer of partition 2 up to chunk 35 and then that of partition 0 up to chunk 53, while short returns pass beside them (see below). Then the drop sweep on partition 1 (see below).
     - R2-1
     -
   * - ``replay``
     - Packets of 300 to 1,000 bytes (one to four bursts with the expansion) on channels 0 to 15, among light traffic on the 240 other channels. Sixteen XOFF pulses of 1 to 8 cycles, each starting 0 to 4 cycles after a TX burst of one of channels 0 to 15 starts, to that burst's channel. Order and data are checked, and ``TX_RETRIES`` must be above 0. Then the calendar slot of every block is brought into each of the four word slots of an RX group in turn, with every channel in XON, and one 32-byte packet on each of the 256 channels must leave within 3,000 cycles in each position (see below). Then 2,048-byte packets on all 256 channels, returned 32 bytes longer, keep bursts of every partition waiting at the merge, and 12 XOFF pulses of one calendar round (4 cycles, with RX idle) go to a channel of partition 2 whose TX burst at byte 1,024 or earlier has just opened, 10 to 25 cycles after it (see below). At least one pulse must make the merge discard more bursts than it sends retries. Then the far end holds the odd calendar blocks of every partition in XOFF for 4,000 cycles with nothing to send, and all 128 held channels must be judged on our calendar. Then two tag holds in partitions 0 and 3 and an open hold on channel 217, and last the open sweep on partition 1 (see below).
     - R2-2
     - ``xoff_cycles``
   * - ``starve``
     - 400-byte packets on 54 channels of partition 3 for 5,000 cycles with returns 64 bytes longer, and three 2,048-byte packets on channel 201 queued 800 cycles apart. Each long packet that the far end could start must arrive before the short-packet load ends.
     - R2-3
     -
   * - ``handle_race``
     - 24 handle writes, each to a channel of partition 1 on which the far end has a packet open, while 64 to 288-byte packets are offered on every channel of the partition at 25 of 32 word groups. Each is read back, and every handle of the partition is read at the end. At the full PHY rate a packet of 4k + 1 or 4k + 2 data words needs more spine words than a quarter of its slots (Wrangell-ILKN Specification, section Throughput), and a run of them overran the deframer's queue with seeds 2 and 3. Then, with every other channel of partition 1 held by the far end, channels 69, 84 and 104 wait for XON together, 84 and 104 send one 64-byte packet each, and 69 sends 48 packets of 4 bytes back to back. From the cycle in which 36 of them wait for their requests, the first calendar slot of 84 and of 104 after 104 cycles must show one of them in XOFF (the reclaim of Wrangell-ILKN Specification, section Admission). The bound is 16 cycles to admission, 3 for its sums, 63 steps and 4 holdoffs of 3 cycles of the reclaim pointer, 1 to the register and 9 to the TX pins.
     - R2-4
     -
   * - ``one_partition``
     - The 7:4:1 mix of ``workload`` on the 64 channels of partition 3 alone, a word group in every cycle, up to 4 packets open at the far end and three queued on every channel, returns 32 bytes longer. RX is measured over 2,000 cycles after a 1,000-cycle start. TX is measured in the cycles of the same window in which at least 1 KB of returned payload waits for TX, a quarter of the workload's 4 KB, because the partition's 16 tags hold only about 6 KB of the mix. The run fails with fewer than 2,000 such cycles or with either figure below 200 Gb/s.
     - W-4
     - ``rx_one_partition_gbps``, ``tx_one_partition_gbps``
   * - ``short_return``
     - Packets of 8 to 40 bytes over all channels at 16 of 32 word groups, returned as 1 to 32 bytes, then packets of 256 to 300 bytes returned as 257 to 288 bytes, so that the last burst of every return has 1 to 32 bytes and those of 1 to 24 bytes must be padded to BurstShort. Every packet must arrive.
     - W-5
     -
   * - ``xoff_worst``
     - 2,048-byte packets on all 256 channels at the full PHY rate, returned 32 bytes longer, so that TX is the limit and every partition keeps 256-byte bursts waiting at the merge. In each of 30 trials the bench takes a TX burst of any channel with at least one more full burst of its packet to come, pauses RX for 14 cycles and sends the channel's XOFF in word slot 3 of the RX group 15 to 34 cycles after that burst opened on TX. Each trial prints the XOFF's latency to the channel's last TX word, and whether the channel's next burst still left and in which word slot it opened.
     - DR-9, W-4, W-5
     - ``xoff_worst_cycles``, ``xoff_cycles``
   * - ``xon_wait``
     - Partition 2 idles for 8,100 cycles, so that the grant bound applies. Its link is then paced, and a 512-byte packet that the request side keeps leaves room for three XON channels but not a fourth. The first three channels granted after it keep three 768-byte packets queued each at 26 of 32 word groups, with their packets ending at least 64 cycles apart, and none ending while an XOFF of the partition may not yet be effective (see below). A 576-byte packet waits on the first channel in XOFF after the third grant, where the grant pointer stands while the three hold the room. The run goes on until that packet has arrived and a grant gap of the partition has been judged, or for 9,800 cycles, long enough for the grant check to decide a gap past its bound. It fails if a busy channel loses XON within 800 cycles of the third grant, before any lease could act.
     - W-2
     -
   * - ``two_xoff``
     - 576-byte packets on partition 1 at 12 of 32 word groups give the other channels' TX over 1,000 cycles. The other partitions then fill TX with 2,048-byte packets, which stretches our calendar round, and two channels of partition 1, each taken at a fresh XON grant, are held in XOFF at the far end in turn, with six 2,048-byte packets each and RX to themselves, until each has 4 of them in flight or its count has stood for 400 cycles. With the 576-byte load back for 1,400 cycles and the hold kept 1,024 cycles longer, every other channel must keep its own place (Wrangell-ILKN Specification, section Cipher requests): a packet whose channel has no packet between request and TX must be requested within 1,024 cycles (``REQUEST_CYCLES``) of its EOP or of its channel's last delivery, whichever is later. The other channels' TX over the last 1,000 cycles of the load must not be zero, and it is printed beside the first but not judged against it, because the held channels may leave every other channel only its own place. The held channels are then released, their packets that never started are withdrawn, and every other packet must arrive. Last, channel 70 alone keeps three 2,048-byte packets queued while the far end holds the other 63 channels of partition 1 in XOFF, so that admission holds them back and the channel loses XON only at its pending cap, with returns at the cluster's longest latency of 128 cycles. Over 3,000 cycles after a 1,000-cycle start, whenever a delivery finds the channel with 4 tags in use (``STATUS``) and a completed packet waiting, ``STATUS`` must show 4 tags again before the next delivery, because the next packet takes the place of the one acked. The channel's TX rate over the window is printed.
     - W-3, C-9
     - ``one_channel_gbps``
   * - ``reg_offsets``
     - Every one of the 256 handles is written with a value of its own, and packets of 64 to 600 bytes run over all channels for 1,500 cycles. After the drain every register of the top's page and of the four partition pages, with the handles of channels 0, 1, 62 and 63 of each page, 95 in all, is read at its aligned address and with address bits 1:0 at 1, 2 and 3. The four reads of a register must give the same response and data, and the aligned read must give OKAY, the written value of a handle, and the interface's value of ``ID``, the top's ``STATUS`` (0), each partition's ``STATUS`` (``0x0000_4040``) and ``CONFIG`` (``0x0000_100p``).
     -
     -
   * - ``window_flood``
     - Channel 157 (channel 29 of partition 2) alone carries 4-byte packets back to back, with a burst control word every 5 word slots and idle control words between them, which is 0.8 packets and 0.8 spine words per cycle. The far end starts a packet whenever its XOFF rule allows, until cycle 12,000. The clusters take every request at once and return it, as long as the request, 8 to 128 cycles later. After the drain every packet started must have reached the cluster and been delivered, and ``IN_SPACE_DROPS`` must read 0 in every partition. The run is a known miss and is not in the design's list.
     -
     - ``space_drops``, ``late_starts``
   * - ``one_partition_no_drops``
     - ``one_partition`` with no drop for space allowed. After the drain every packet started must have been delivered, and ``IN_SPACE_DROPS`` must read 0 in every partition. The run is a known miss and is not in the design's list.
     -
     - ``rx_one_partition_gbps``, ``tx_one_partition_gbps``
   * - ``long_flood``
     - 2,048-byte packets on the 64 channels of partition 1 (channels 64 to 127), a word group in every cycle, two packets queued on every channel and up to 4 open at the far end in interleaved bursts of up to 256 bytes. The far end starts a packet whenever its XOFF rule allows, until cycle 12,000. The clusters take every request at once and return it, as long as the request, 8 to 128 cycles later. After the drain every packet started must have reached the cluster and been delivered, and ``IN_SPACE_DROPS`` must read 0 in every partition. The run is a known miss and is not in the design's list.
     -
     - ``space_drops``, ``late_starts``
   * - ``short_flood``
     - ``window_flood`` with the length of each packet drawn from 1 to 32 bytes. Every packet is a single burst, so the far end still starts 0.8 packets per cycle on channel 157. The checks are those of ``window_flood``. The run is a known miss and is not in the design's list.
     -
     - ``space_drops``, ``late_starts``

The end of ``admission`` fills the pending buffer of an idle partition with held returns, first in partition 2 and then in partition 0, while short returns come and go beside them.
The allocator takes the lowest free chunk of each parity in turn, so 2,048-byte packets whose 2,112-byte returns are held in XOFF take the pending buffer from chunk 0.
Four of them take chunks 0 to 35 of partition 2, and six take chunks 0 to 53 of partition 0, which no other traffic of the run touches at that time.
Before each fill ``STATUS`` must show all 64 pending chunks free and no tag in use, and once the long returns have arrived it must show 9 chunks fewer for each of them.
A packet with a return of two chunks then takes the next two chunks (36 and 37 in partition 2) and links them, and every later return of one chunk in the first of them ends its walk on that link.
One more return, held in XOFF, takes the second, and two more returns of one chunk each follow.
None of these returns may be given a chunk that a held return occupies, and the held returns must arrive intact after the release.
Each long packet is held only once its request has been seen, so that it takes its channel's own place rather than the shared pool (Wrangell-ILKN Specification, section Cipher requests).
Six own places of 9 chunks leave 10 chunks for the short returns.
The order of the allocator is not part of the specification, so a change to it leaves this case passing without reaching chunks 37 and 53.

The drop sweep at the end of ``admission`` checks that a drop returns every chunk of its packet, with either packet parity and low or high in the buffer.
Partition 1's cluster holds ``req_ready`` at 0, and completed 256-byte packets fill the lowest chunks, 6 more at each of six steps (0 to 30 chunks).
At each step one channel sends two packets over 2,048 bytes in turn, which are dropped at their 65th word and so take the next 8 chunks each, with the two packet parities of the channel.
After each drop ``STATUS`` must show exactly the chunks that the waiting packets hold free again, before an abort or a later drop of the same channel could return a chunk that the drop kept.
The sweep reaches chunks 0 to 37 in both parities, and chunks above that only through the load of the earlier drops of ``admission``.

The park sweep at the end of ``interleave`` checks that a channel parked for the shared pool is taken again once the pool has room, also with none of its packets in flight, where only the request side's sweep over the channels can take it (Wrangell-ILKN Specification, section Cipher requests).
In each of four rounds the far end holds all 64 channels of partition 0 in XOFF, so that every packet needs the pool, and with the request side held 12 channels and then a quarter of the partition's channels (those equal to the round modulo 4) each complete a 64-byte packet, which the far end sends whatever our calendar shows.
The 12 oldest take the pool's 12 tags and the quarter is parked.
The far end releases the 12 after 400 cycles and every channel 1,000 cycles later, and every packet of the partition must then be delivered within 8,000 cycles.
A first version completed the packets before the hold, so that the first five took their own places and the held packet then waited for a tag instead of being parked, and it did not park the quarter.

The end of ``replay`` checks that each lane of the calendar reaches every channel of its block (Wrangell-ILKN Specification, sections Deframer and Flow control).
While every burst has four data words, each control word advances the calendar slot by one and its word slot by one, so every slot stays in the same word slot of the group, and an 8-byte packet moves every slot on by one word slot.
In each of the four positions the far end sends one 32-byte packet on each of the 256 channels, whatever our calendar shows, because admission grants only a few channels at a time, and each packet takes one chunk of a reassembly buffer of 64.

The pulses on partition 2 in ``replay`` build the case "XOFF then XON before the channel's next burst reaches the merge" (Wrangell-ILKN Interface, section Where requests meet) behind the other partitions.
While the other three partitions send, a burst of partition 2 waits at the head of its FIFO with its 8 words in the FIFO, and egress stands at the start of the next burst without a credit.
A pulse that meets the waiting burst has it discarded, and the first credit that the discard returns reaches egress with the retry, so egress still issues the next burst, without ``out_replay``, which reaches the merge 8 cycles after the discard began and after XON has returned.
The merge must discard that burst too, and the partition replays both, so the channel's bytes on TX stay in order, which the scoreboard checks.
The bench cannot see the discard itself, so it reads ``TX_DISCARDS`` and ``TX_RETRIES`` after each pulse and counts the pulses after which the discards rose by more than the retries.
With seed 1 on the RTL that was 7 of the 12 pulses.

The odd calendar blocks held at the end of ``replay`` give every partition 32 held channels beside 32 free ones, one block from each held block, while every partition is idle.
Admission then grants the free channels four at a time and withdraws them after their idle time, so each partition's grant pointer passes all its channels in turn, and it must skip every held one.

The tag holds at the end of ``replay`` keep returned packets in most tags of partitions 0 and 3 while the far end holds their channels in XOFF.
With the request side held, channels 0 to 11 of both partitions get one 64-byte packet each, which the far end sends whatever our calendar shows, as in the lane sweep.
The far end then turns both partitions to XOFF, and 100 cycles later, when every view shows it, the request side is released.
The packets are requested and returned, and they must stay in the pending buffer, because egress checks its own view at the start of every burst and that view follows the far end's table within 16 cycles (Wrangell-ILKN Specification, sections Egress and Flow control).
After 300 cycles the far end releases channels 16 to 63 of both partitions and feeds them 64-byte packets for 1,000 cycles, so that they are allocated the 4 free tags beside the held ones.
``TX_DISCARDS`` must not change from the release of the request side to the end of the feed.
The RTL hands out tags fresh first and then in the order they were freed, so the four tags left free in the first hold should be among the twelve held in the second, and the two holds together should hold every tag. The bench does not check which tags were held.

The open hold checks that a channel with an open packet keeps XON until its own completion (Wrangell-ILKN Specification, section Admission).
The far end holds every channel of partition 3 in XOFF except 217 and 218, so that admission grants those two.
It opens a 1,024-byte packet on channel 217 and holds back its last burst, turns 217 to XOFF at the far end, and 40 cycles later sends a 64-byte packet on channel 218.
For 300 cycles after that packet has closed, our calendar must keep channel 217 in XON, because its packet is open and below its cap, and admission puts a channel held back by the far end in XOFF only at its own next completion.
Channel 217 is taken because mutant 102 of the top's draw changes its compare, and any channel would do.

The open sweep then runs such a hold on every channel of partition 1, four channels at a time.
The far end holds the rest of the partition in XOFF, queues a 1,024-byte packet on each of the four, which it sends as admission grants the channel, and holds back each packet's last burst.
Once all four packets are open, the far end holds the four in XOFF as well, and for 300 cycles after a settling time of 40 cycles our calendar must keep each of them in XON.
The packets are then completed and must be delivered within 3,000 cycles, before the next four start.
The sweep takes about 22,000 cycles, so that ``replay`` runs for about 46,000 of its watchdog's 60,000.

Channels 0 to 15 serve as the targets of ``xoff`` and ``replay``, because the far end can send their calendar slot at once with Reset Calendar, and any of them will do.
The targets are taken from whichever channels admission has in XON, because admission turns through the 64 channels of a partition in about 8,000 cycles, and a run that waits for one channel's turn spends most of its time idle.

``xoff_worst`` builds the worst case of the XOFF table (Wrangell-ILKN Specification, section Flow control) from port timing.
A 2,080-byte return leaves its partition as eight 256-byte bursts back to back, so the channel's next burst follows the one just seen on TX once the merge has served the other partitions in turn.
The bench cannot see the cycle in which the merge starts that burst, so it sweeps the XOFF over 20 delays after the burst it saw, and the time from the XOFF's RX group to the next burst's control word on TX shows where each XOFF fell.
The table gives 4 cycles from the RX pins to the merge and 5 from the merge to the TX pins, so a burst that opens on TX 8 cycles after the XOFF's group was started by the merge in the cycle before the XOFF reached it, the latest start that still leaves whole.
The word slot in which that burst's control word leaves shows the framer's backlog ahead of it, and the XOFF stands in the last word slot of its RX group, the latest place in the group from which the latency is counted.
The run prints the worst latency of all trials as ``xoff_worst_cycles``, beside the table's 19 cycles.

``xon_wait`` builds the state of case W-2 (Design review) from the rules of Wrangell-ILKN Specification, section Admission.
With three channels in XON and nothing else reserved, six packets are reserved, so a busy channel keeps XON at a completion while at most 8 chunks are handed on, and a fourth grant needs all 64 chunks unsent, which the paced link never allows.
A seventh reserved packet, from a channel whose XOFF is not yet effective, would put the next busy channel to complete in XOFF.
Until the three hold XON, the far end therefore ends no packet of the partition while such an XOFF may still run, which the bench takes as 330 cycles from our calendar's XOFF, and the busy channels' packets stay open meanwhile, so that no idle withdrawal takes them.
Packets end at least 64 cycles apart, so that the request side has read one before the next completes.
Built with this bench against the RTL of commit ``664a53a``, before the lease, the run fails with seeds 1 to 3: the busy channels hold XON for all 9,800 cycles, and the grant check reports that partition 2 granted no XON on our TX calendar for more than 8,233 cycles while channel 131 waited.
With the lease the waiting channel is granted 1,048 cycles after the third grant.

``reg_offsets`` checks that the slave ignores bits 1:0 of ``s_axi_araddr`` on every page (Wrangell-ILKN Interface, section Ports of wrangell).
The reads run with the DUT idle, so that no counter moves between the four reads of a register.
A register that reads 0 cannot show a read that lands on nothing, so the run writes every handle first and reads the counters after traffic.
The reads take about 8,500 cycles.
The sign-off takes at most twelve runs, so the design's lists carry the reads as the last phase of ``reset_axi``, and ``+test=reg_offsets`` runs them alone with its own handles and traffic.

``window_flood`` builds the loss of case W-1 (Design review) from a far end that keeps the rule of Wrangell-ILKN Specification, section Flow control.
Admission reserves 8 chunks for each packet that a channel may still start or complete, two packets for an XON channel, but each 4-byte packet takes a whole chunk of its own, and the far end may start as many packets as it likes until 64 cycles after our calendar shows the XOFF.
The run keeps 32 packets queued on the channel, so the far end sends whenever the rule allows, and its burst spacing keeps BurstShort, as a sender on a real link must.
It allows no drop for space, which the runs of the design's list allow in a partition where a channel took more than 8 chunks after its XOFF.
It prints each change of the channel's calendar bit with the packets started since the last change, and reads partition 2's ``STATUS`` throughout to print the fewest free reassembly chunks.
``FIGURE space_drops`` is the sum of ``IN_SPACE_DROPS`` over the partitions, and ``FIGURE late_starts`` the most packets that the channel started after one XOFF on our calendar.

Results
=======

The runs below were made in Verilator with ``tb/bench.mk``'s binary, each run of ``designs/wrangell.json`` with ``+seed=1``, ``2`` and ``3``, outside CI.
The first table is the RTL of commit ``664a53a``, unchanged since ``ad0f9e0``, with this bench and its eleven runs, the tree on which the top's mutant draw below ran.
Every run passes with every seed, and ``make bench`` ran the eleven runs with seed 1 in 22.8 s, against a limit of 40 s.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Run
     - Seed 1
     - Seed 2
     - Seed 3
   * - ``workload``
     - PASS, 10,347 cycles, ``rx_gbps`` 244.2, ``tx_gbps`` 229.8
     - PASS, 10,369 cycles, ``rx_gbps`` 244.2, ``tx_gbps`` 229.8
     - PASS, 10,369 cycles, ``rx_gbps`` 244.4, ``tx_gbps`` 230.7
   * - ``xoff``
     - PASS, 22,603 cycles
     - PASS, 22,395 cycles
     - PASS, 22,447 cycles
   * - ``faults``
     - PASS, 20,181 cycles
     - PASS, 15,255 cycles
     - PASS, 15,447 cycles
   * - ``reset_core``
     - PASS, 9,831 cycles
     - PASS, 9,879 cycles
     - PASS, 9,849 cycles
   * - ``reset_axi``
     - PASS, 10,053 cycles
     - PASS, 10,095 cycles
     - PASS, 9,883 cycles
   * - ``interleave``
     - PASS, 13,641 cycles
     - PASS, 13,441 cycles
     - PASS, 13,677 cycles
   * - ``short``
     - PASS, 12,439 cycles
     - PASS, 12,311 cycles
     - PASS, 12,651 cycles
   * - ``admission``
     - PASS, 18,175 cycles
     - PASS, 18,189 cycles
     - PASS, 18,193 cycles
   * - ``replay``
     - PASS, 8,661 cycles
     - PASS, 8,547 cycles
     - PASS, 8,499 cycles
   * - ``starve``
     - PASS, 12,969 cycles
     - PASS, 12,649 cycles
     - PASS, 13,225 cycles
   * - ``handle_race``
     - PASS, 8,241 cycles
     - PASS, 8,305 cycles
     - PASS, 7,921 cycles

The second table is the RTL of commit ``2d1a547``, which holds the changes for W-2 to W-5, with this bench and the five runs added for those changes, each run on its own.
Here 45 of the 48 runs pass.
``one_partition`` failed with every seed, because one partition alone took 146.0, 150.0 and 152.6 Gb/s on RX, below 200 Gb/s.
That is the design's rate, a known fault (Design review, case C-5), and not a fault of the bench.
The run now prints both rates and notes a shortfall without failing, as ``workload`` does, and the sign-off's goals on ``rx_one_partition_gbps`` and ``tx_one_partition_gbps`` judge them.

The sign-off allows twelve runs for one bench, so four of the sixteen run as the last phase of another: ``short_return`` after ``short``, ``xoff_worst`` after ``xoff``, ``xon_wait`` after ``admission`` and ``two_xoff`` after ``starve``.
``designs/wrangell.json`` lists the twelve.
With seed 1 on the RTL of commit ``f52ef98`` all twelve passed, in about 37 s one after another on a loaded machine, and printed ``rx_gbps`` 244.3, ``tx_gbps`` 242.0, ``xoff_cycles`` 16, ``xoff_worst_cycles`` 15, ``rx_one_partition_gbps`` 146.0 and ``tx_one_partition_gbps`` 169.0.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Run
     - Seed 1
     - Seed 2
     - Seed 3
   * - ``workload``
     - PASS, 9,985 cycles, ``rx_gbps`` 244.3, ``tx_gbps`` 242.0
     - PASS, 9,921 cycles, ``rx_gbps`` 244.3, ``tx_gbps`` 242.3
     - PASS, 9,985 cycles, ``rx_gbps`` 244.3, ``tx_gbps`` 242.4
   * - ``xoff``
     - PASS, 25,007 cycles
     - PASS, 25,439 cycles
     - PASS, 25,195 cycles
   * - ``faults``
     - PASS, 20,053 cycles
     - PASS, 20,331 cycles
     - PASS, 17,047 cycles
   * - ``reset_core``
     - PASS, 9,645 cycles
     - PASS, 13,465 cycles
     - PASS, 13,221 cycles
   * - ``reset_axi``
     - PASS, 9,417 cycles
     - PASS, 9,043 cycles
     - PASS, 9,471 cycles
   * - ``interleave``
     - PASS, 13,085 cycles
     - PASS, 12,685 cycles
     - PASS, 12,721 cycles
   * - ``short``
     - PASS, 12,375 cycles
     - PASS, 12,375 cycles
     - PASS, 12,481 cycles
   * - ``admission``
     - PASS, 15,813 cycles
     - PASS, 15,539 cycles
     - PASS, 15,455 cycles
   * - ``replay``
     - PASS, 7,923 cycles
     - PASS, 7,927 cycles
     - PASS, 7,893 cycles
   * - ``starve``
     - PASS, 13,289 cycles
     - PASS, 14,249 cycles
     - PASS, 12,841 cycles
   * - ``handle_race``
     - PASS, 7,377 cycles
     - PASS, 7,313 cycles
     - PASS, 7,329 cycles
   * - ``one_partition``
     - FAIL, 6,625 cycles, ``rx_one_partition_gbps`` 146.0, ``tx_one_partition_gbps`` 169.0
     - FAIL, 6,775 cycles, ``rx_one_partition_gbps`` 150.0, ``tx_one_partition_gbps`` 174.0
     - FAIL, 6,625 cycles, ``rx_one_partition_gbps`` 152.6, ``tx_one_partition_gbps`` 174.8
   * - ``short_return``
     - PASS, 4,905 cycles
     - PASS, 4,969 cycles
     - PASS, 4,969 cycles
   * - ``xoff_worst``
     - PASS, 7,157 cycles, ``xoff_worst_cycles`` 16
     - PASS, 7,125 cycles, ``xoff_worst_cycles`` 16
     - PASS, 7,171 cycles, ``xoff_worst_cycles`` 16
   * - ``xon_wait``
     - PASS, 12,247 cycles
     - PASS, 12,255 cycles
     - PASS, 12,375 cycles
   * - ``two_xoff``
     - PASS, 9,511 cycles
     - PASS, 10,291 cycles
     - PASS, 9,497 cycles

The twelve runs of commit ``53a9c13``, on the same RTL, all pass with seeds 1 to 3, and ``make bench`` ran them with seed 1 in 29.7 s one after another.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Run
     - Seed 1
     - Seed 2
     - Seed 3
   * - ``workload``
     - PASS, 9,985 cycles, ``rx_gbps`` 244.3, ``tx_gbps`` 242.0
     - PASS, 9,921 cycles, ``rx_gbps`` 244.3, ``tx_gbps`` 242.3
     - PASS, 9,985 cycles, ``rx_gbps`` 244.3, ``tx_gbps`` 242.4
   * - ``xoff``
     - PASS, 29,967 cycles, ``xoff_worst_cycles`` 15
     - PASS, 30,421 cycles, ``xoff_worst_cycles`` 16
     - PASS, 30,135 cycles, ``xoff_worst_cycles`` 16
   * - ``faults``
     - PASS, 20,053 cycles
     - PASS, 20,331 cycles
     - PASS, 17,047 cycles
   * - ``reset_core``
     - PASS, 9,645 cycles
     - PASS, 13,465 cycles
     - PASS, 13,221 cycles
   * - ``reset_axi``
     - PASS, 9,417 cycles
     - PASS, 9,043 cycles
     - PASS, 9,471 cycles
   * - ``interleave``
     - PASS, 13,085 cycles
     - PASS, 12,685 cycles
     - PASS, 12,721 cycles
   * - ``short``
     - PASS, 14,955 cycles
     - PASS, 14,955 cycles
     - PASS, 15,061 cycles
   * - ``admission``
     - PASS, 26,639 cycles
     - PASS, 26,381 cycles
     - PASS, 26,129 cycles
   * - ``replay``
     - PASS, 7,923 cycles
     - PASS, 7,927 cycles
     - PASS, 7,893 cycles
   * - ``starve``
     - PASS, 26,315 cycles, ``one_channel_gbps`` 121.5
     - PASS, 26,909 cycles, ``one_channel_gbps`` 111.9
     - PASS, 25,787 cycles, ``one_channel_gbps`` 116.0
   * - ``handle_race``
     - PASS, 7,377 cycles
     - PASS, 7,313 cycles
     - PASS, 7,329 cycles
   * - ``one_partition``
     - PASS, 6,625 cycles, ``rx_one_partition_gbps`` 146.0, ``tx_one_partition_gbps`` 169.0
     - PASS, 6,775 cycles, ``rx_one_partition_gbps`` 150.0, ``tx_one_partition_gbps`` 174.0
     - PASS, 6,625 cycles, ``rx_one_partition_gbps`` 152.6, ``tx_one_partition_gbps`` 174.8

With the check of held channels on our TX calendar in every run, the calendar probes of ``short`` and the new phases at the end of ``replay`` (pulses on partition 2, the odd blocks held, two tag holds and an open hold), the twelve runs passed with seeds 1 to 3 on the RTL of commit ``20942cf``, built with ``tb/bench.mk``'s command and run six at a time.
The held-channel check judged the 16 probes of ``short`` and all 128 held channels at the end of ``replay`` with every seed, and 7, 7 and 10 of the 12 pulses on partition 2 discarded a later burst behind their retry.
Both tag holds held 12 tags in each of partitions 0 and 3.
No run took more than 7.3 s of CPU (``xoff`` with seed 1), and ``replay`` took 6.5 s at most.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Run
     - Seed 1
     - Seed 2
     - Seed 3
   * - ``workload``
     - PASS, 9,985 cycles, ``rx_gbps`` 244.3, ``tx_gbps`` 242.0
     - PASS, 9,921 cycles, ``rx_gbps`` 244.3, ``tx_gbps`` 242.3
     - PASS, 9,985 cycles, ``rx_gbps`` 244.3, ``tx_gbps`` 242.4
   * - ``xoff``
     - PASS, 29,967 cycles, ``xoff_worst_cycles`` 15
     - PASS, 30,421 cycles, ``xoff_worst_cycles`` 16
     - PASS, 30,135 cycles, ``xoff_worst_cycles`` 16
   * - ``faults``
     - PASS, 21,331 cycles
     - PASS, 21,577 cycles
     - PASS, 18,229 cycles
   * - ``reset_core``
     - PASS, 9,645 cycles
     - PASS, 13,465 cycles
     - PASS, 13,221 cycles
   * - ``reset_axi``
     - PASS, 9,417 cycles
     - PASS, 9,043 cycles
     - PASS, 9,471 cycles
   * - ``interleave``
     - PASS, 13,085 cycles
     - PASS, 12,685 cycles
     - PASS, 12,721 cycles
   * - ``short``
     - PASS, 15,021 cycles
     - PASS, 15,021 cycles
     - PASS, 14,957 cycles
   * - ``admission``
     - PASS, 29,265 cycles
     - PASS, 29,073 cycles
     - PASS, 29,523 cycles
   * - ``replay``
     - PASS, 25,363 cycles
     - PASS, 24,021 cycles
     - PASS, 24,533 cycles
   * - ``starve``
     - PASS, 26,315 cycles, ``one_channel_gbps`` 121.5
     - PASS, 26,909 cycles, ``one_channel_gbps`` 111.9
     - PASS, 25,787 cycles, ``one_channel_gbps`` 116.0
   * - ``handle_race``
     - PASS, 7,377 cycles
     - PASS, 7,313 cycles
     - PASS, 7,329 cycles
   * - ``one_partition``
     - PASS, 6,625 cycles, ``rx_one_partition_gbps`` 146.0, ``tx_one_partition_gbps`` 169.0
     - PASS, 6,775 cycles, ``rx_one_partition_gbps`` 150.0, ``tx_one_partition_gbps`` 174.0
     - PASS, 6,625 cycles, ``rx_one_partition_gbps`` 152.6, ``tx_one_partition_gbps`` 174.8

In ``faults``, ``IN_ABORT_DROPS`` and ``IN_MALFORMED`` matched the RX reference in every partition with every seed, for example 13, 10, 8 and 7 aborted packets and 2, 0, 1 and 3 malformed ones with seed 1 on the first RTL.
The old bounds failed with seeds 2 and 3 because the far end counted the packets open at an abort only after it had closed the one that an empty burst with EOP ended, which the partition still held open, so the upper bound was one short.
In ``reset_core`` the reference gave 0, 0, 1 and 2 malformed packets with seed 1 on the first RTL, from packets that the far end continued across the second core reset, and the counters read the same.


The bench then gave each process that draws in a clock edge a random stream of its own: the far end's RX words, each of the four cipher clusters and the test itself.
Before, the RX words and the clusters drew from one stream in the same edge, in an order that Verilator chose for each build, so a seed named a draw only for one build.
``one_partition`` with seed 1 then gave 146.0 and 169.0 Gb/s in ``tb/bench.mk``'s build and 155.3 and 154.8 Gb/s in the sign-off's build of the same RTL, the figures of the release run of commit ``dfc8ae9``.
With the streams apart, ``signoff run signoff/wrangell.toml --only bench`` gave exactly the figures of ``tb/bench.mk``'s build with seed 1 (``rx_gbps`` 244.6, ``tx_gbps`` 242.5, ``xoff_cycles`` 16, ``rx_one_partition_gbps`` 157.0, ``tx_one_partition_gbps`` 172.2).
Every draw changed with it, so the table below replaces the figures above for this bench.
It is the RTL of commit ``81a57f7``, which no later commit changes, with the twelve runs, the drop sweep in ``admission``, the park sweep in ``interleave`` and the open sweep in ``replay``, and seeds 1 to 3, run six at a time in ``tb/bench.mk``'s build. Every run passes with every seed, and the 36 runs took 36.7 s.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Run
     - Seed 1
     - Seed 2
     - Seed 3
   * - ``workload``
     - PASS, 9,921 cycles, ``rx_gbps`` 244.6, ``tx_gbps`` 242.5
     - PASS, 10,049 cycles, ``rx_gbps`` 244.5, ``tx_gbps`` 242.3
     - PASS, 9,985 cycles, ``rx_gbps`` 244.4, ``tx_gbps`` 242.1
   * - ``xoff``
     - PASS, 30,055 cycles, ``xoff_worst_cycles`` 16
     - PASS, 30,519 cycles, ``xoff_worst_cycles`` 16
     - PASS, 30,349 cycles, ``xoff_worst_cycles`` 16
   * - ``faults``
     - PASS, 21,139 cycles
     - PASS, 21,395 cycles
     - PASS, 17,045 cycles
   * - ``reset_core``
     - PASS, 9,721 cycles
     - PASS, 14,539 cycles
     - PASS, 9,643 cycles
   * - ``reset_axi``
     - PASS, 9,043 cycles
     - PASS, 9,385 cycles
     - PASS, 9,279 cycles
   * - ``interleave``
     - PASS, 19,995 cycles
     - PASS, 20,343 cycles
     - PASS, 20,291 cycles
   * - ``short``
     - PASS, 14,893 cycles
     - PASS, 15,021 cycles
     - PASS, 14,893 cycles
   * - ``admission``
     - PASS, 33,379 cycles
     - PASS, 32,671 cycles
     - PASS, 32,589 cycles
   * - ``replay``
     - PASS, 45,681 cycles
     - PASS, 47,295 cycles
     - PASS, 46,591 cycles
   * - ``starve``
     - PASS, 27,279 cycles, ``one_channel_gbps`` 121.5
     - PASS, 25,977 cycles, ``one_channel_gbps`` 121.4
     - PASS, 26,001 cycles, ``one_channel_gbps`` 121.6
   * - ``handle_race``
     - PASS, 7,441 cycles
     - PASS, 7,185 cycles
     - PASS, 7,409 cycles
   * - ``one_partition``
     - PASS, 6,775 cycles, ``rx_one_partition_gbps`` 157.0, ``tx_one_partition_gbps`` 172.2
     - PASS, 7,075 cycles, ``rx_one_partition_gbps`` 153.8, ``tx_one_partition_gbps`` 163.7
     - PASS, 7,375 cycles, ``rx_one_partition_gbps`` 163.4, ``tx_one_partition_gbps`` 176.5

The table below gives the two runs for the faults of address bits 1:0 and of drops for space, on the RTL of commit ``a8e9b28`` in ``tb/bench.mk``'s build, each run on its own.
``reg_offsets`` fails there with every seed, because ``part_cfg`` decodes its own registers from offset 0x180 with all twelve address bits.
Each of the 72 reads that differed was a register from 0x180 up with a value other than 0 (``CREQ_PACKETS``, ``CRSP_RETURNS``, ``OUT_PACKETS``, ``OUT_BURSTS``, ``STATUS`` and ``CONFIG`` of every partition), read as OKAY with 0 at bits 1:0 of 1, 2 and 3 ("reg_offsets: read of 1181 answered 00 with 00000000, but 1180 answered 00 with 00000025" with seed 1).
With the decode of ``{cfg_addr[11:2], 2'b00}`` in ``part_cfg``, ``reg_offsets`` and ``reset_axi`` pass with seeds 1 to 3, and no read differs.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Run
     - Seed 1
     - Seed 2
     - Seed 3
   * - ``reg_offsets``
     - FAIL, 19,785 cycles, 72 of 285 reads differed
     - FAIL, 19,785 cycles, 72 of 285 reads differed
     - FAIL, 19,785 cycles, 72 of 285 reads differed
   * - ``window_flood``
     - FAIL, 17,659 cycles, ``space_drops`` 9, ``late_starts`` 51
     - FAIL, 17,659 cycles, ``space_drops`` 7, ``late_starts`` 51
     - FAIL, 17,659 cycles, ``space_drops`` 9, ``late_starts`` 51

In ``window_flood`` with seed 1 our calendar shows channel 157 XON from cycle 3,877 and XOFF from cycle 3,909.
The far end starts 26 packets in XON and 51 more in the 64 cycles after the XOFF, each of which holds a reassembly chunk of its own until it is requested.
Partition 2's ``STATUS`` shows no free chunk at the fewest, and 9 packets, the first ending at the RX pins in cycle 3,962, never reach the cluster and are counted in ``IN_SPACE_DROPS``.
The run reports "window_flood: 9 of 77 packets of channel 157 never reached the cluster", "IN_SPACE_DROPS of partition 2 reads 9, expected 0", and "packet 69 of channel 157 (4 bytes) was never delivered" and the same for the next seven.
The far end draws nothing in this run, so seeds 2 and 3 send the same 77 packets and change only the cluster's latencies, and they lose 7 and 9 of them.
The channel is not granted again before cycle 12,000 with any seed.

With the two runs added and the decode mended, ``make bench`` with seed 1 passed all 12 runs of the list in 28.4 s.
``reset_axi`` took 17,611 cycles and 1.9 s, against 9,043 cycles and 1.5 s without its register reads.
The figures of the other eleven runs equal those of the bench before the change, and their logs are equal line for line apart from the simulator's closing report, so their random draws are unchanged.
``window_flood`` followed as a known miss and failed as above.

Gate-level runs
---------------

Gate-level runs come from ``signoff run signoff/wrangell_part.toml --only gatesim``, which runs every run on the synthesized and on the final netlist of the partition, each from three random starts (seeds 1 to 3) and from all ones.
Before the bench waited for the first core reset, every one of these 88 runs failed in cycle 1, where a cipher cluster took the random state of a link as a request ("cipher 0: request with tag 29 of 11 bytes carries no far-end packet").

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bench
     - Synthesized netlist
     - Final netlist
     - Time
   * - Waiting for the first core reset only
     - 44 of 44 pass
     - 44 of 44 pass
     - 386 s
   * - This bench
     - 44 of 44 pass
     - 44 of 44 pass
     - 307 s

The check's only failing item is its pending row, which must be removed now that every run passes.

Coverage
--------

Coverage comes from ``signoff run signoff/wrangell.toml --only coverage`` and ``signoff run signoff/wrangell_part.toml --only coverage`` with this bench, which build the bench in Verilator with random initial values.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Lines
     - Branches
     - Not reached
   * - ``wrangell``
     - 99.9% (1,917 of 1,919)
     - 99.7% (698 of 700)
     - ``axi_regs`` default state item, ``core_regs`` ISSUE waiting for ``cfg_ready``
   * - ``wrangell_part``
     - 100% (1,116 of 1,116)
     - 100% (441 of 441)
     -

The top's figures come from the bench and RTL of commit ``b0804dd`` (``--only coverage``), the partition's from an earlier bench, not run again.
The last case of ``reset_axi`` now reaches the slave's wait in ``DECODE`` for the core side after an AXI reset, which the top's run before it did not.

Mutants
-------

Mutants come from ``signoff run signoff/wrangell_part.toml --only mutants``, which runs them from an all-ones start.
The check names partition 0 of the top (``dut.u_part0``) as the place of the partition's mutants, but its bench compiles the mutated netlist as the only ``wrangell_part``, so all four partitions carry the mutant (see mutant 23 below).
On the RTL with the changes for W-2 and W-3, ``signoff run signoff/wrangell_part.toml --only mutants -j 4`` with this bench caught 26 of 30 over all modules (87%, bar 85%) and 19 of 20 in control logic (95%, bar 70%), with one more proved equivalent.
The check still fails, but only on its pending row, which no longer matches a failure and must be removed.
In the release run of commit ``29d5297``, with the bench of the top's new checks, the partition's draw caught 27 of 30 and 19 of 20 in control logic, with survivors 1, 2 and 19 over all modules and 107 in control logic, and the top's draw caught 28 of 30 and 17 of 20.
The same command caught 25 of 30 with the bench before the held packets at the end of ``faults``, and 24 of 30 before the held returns of partition 0, with 19 of 20 in control logic each time, and all three runs drew the same mutants.
The holds of ``faults`` caught the reassembly parity mutants (5 and 20) and a mutant of ``cipher_rsp``'s tag-change logic (4), and the XOFF of a whole partition in ``xoff`` caught the block compare of egress's view (28).

With a random stream for each process (Results), CI's run of the partition's draw on commit ``47c3e80`` (``--only lock,design,bench,coverage,mutants``) caught only 25 of 30 (83.3%, bar 85%) and 18 of 20 in control logic, and failed.
The new survivors were 17, which keeps the request side's sweep from taking channel 48 back from the pool, 20, reassembly chunk 25 of packet parity 1 kept at a drop, and 90 in control logic.
The shared stream had caught all three only by its draw.
The drop sweep of ``admission`` catches 20 with seeds 1 to 3 ("drop sweep: partition 1 has 45 reassembly chunks free after drop 1 of channel 81 above 18 waiting packets, not 46" with seed 1), and the park sweep of ``interleave`` catches 17 with seeds 1 to 3 ("park sweep: channels 48 still had packets 8000 cycles after their XON"), each built from that draw's files with the draw's command, with the mutant and passing without it.
The open sweep of ``replay`` catches 90 with seeds 1 to 3: with seed 3 "open sweep: channel 71 was put in XOFF with packet 2055 open and below its cap", and with seeds 1 and 2 the group of channel 71 did not open its packets ("open sweep: channels 68, 69, 70, 71 did not all hold a packet open in 3000 cycles"). Why the group stalled with the mutant was not traced.
The top's draw on commit ``47c3e80`` (``signoff run signoff/wrangell.toml --only mutants -j 6``, 1,503 s) caught 28 of 30 and 17 of 20 in control logic, with the survivors 6, 26, 92, 95 and 109 of its earlier draws.
In the whole run of commit ``073adc2`` (``runs/signoff_bench_streams.rst``) the partition's draw caught 27 of 30 and 19 of 20, with survivors 1, 2, 19 and 107, and the top's 28 of 30 and 18 of 20, with survivors 6, 26, 92 and 95. Mutant 109 of the top's survivors below is caught there, by one of the three new phases, which was not looked up.

With this bench ``signoff run signoff/wrangell.toml --only bench -j 4`` passed all twelve runs and ``signoff run signoff/wrangell_part.toml --only bench -j 4`` all eleven, each with seed 1, with ``faults`` at 18,085 cycles in 4.0 and 4.2 s.
Both noted that the runs took 42 s in all, above the 40 s past which the gate-level and mutant checks slow down, although no run took more than 7 s.
``faults`` also passed on its own (``make bench-run``) with seeds 1 to 3, in 21,331, 21,577 and 18,229 cycles, and every partition counted its three held packets at the last abort.
With the bench before the held packets, ``admission`` passed with seeds 2 and 3 (28,879 and 32,711 cycles, against 29,137 with seed 1).

The latest catch is mutant 92 of the top's draw, bit 4 of the reclaim pointer's increment stuck at 0 in partition 1.
The pointer then turns through channels 64 to 79 only, so an idle XON channel of 80 to 127 is not reclaimed while the partition is short, and gives XON back only when idle, 257 to 320 cycles after its last packet.
No run had built the short state with such a channel in XON, and no check judged the time to a reclaim.
The reclaim phase at the end of ``handle_race`` builds it in partition 1 with idle channels 84 and 104 (see the table of runs).
With the mutant, built from the draw's files with the draw's command and the present bench, ``handle_race`` failed with seeds 1 to 3 ("reclaim: channels 84 and 104 still read XON on our calendar 104 cycles after partition 1 fell short"), and with no mutant the same binary passed with all three seeds.
On the RTL it passed with seeds 1 to 3 in 10,697, 10,313 and 10,729 cycles, and each time the first slot after the bound showed one of the two channels in XOFF.
``signoff run signoff/wrangell.toml --only design,bench,coverage,mutants -j 7`` with this bench then caught 28 of 30 and 19 of 20 in control logic, with survivors 6, 26 and 95, and the same command for the partition caught 27 of 30 and 19 of 20, with survivors 1, 2, 19 and 107 as before. Coverage stayed at 99.9% and 99.7% at the top and 100% at the partition.

The catch before it is mutant 23, ``open_q[46]`` of ``ingress`` stuck at 0 where ``open_after`` is formed.
The abort count takes channel 46 as closed whenever no word of that channel stands in stage 2, so an abort that finds a packet of channel 46 open counts one packet too few.
At the end of ``faults`` the far end holds packets open on channel 46 and two other channels of every partition and then fails an idle control word, so no word is in stage 2 at the abort.
With the mutant, built from the draw's files with the draw's command, ``faults`` failed with seeds 1 to 3 ("IN_ABORT_DROPS of partition 0 rose by 2 at an abort with 3 packets held open"), and the final comparison with the RX reference failed too (10 against 11 in partition 0 with seed 1).
Partitions 1 to 3 also counted 2 of their 3 held packets, which shows that the mutant stands in every partition of that bench.
With no mutant the same binary passed with all three seeds.

The catch before it is mutant 3, the free of chunk 53 in ``pend_alloc`` inverted.
The mutant marks chunk 53 free in every cycle in which no walk frees it, so a held return that has taken chunk 53 loses it at once.
The held returns of partition 0 at the end of ``admission`` take chunks 0 to 53, and the next return of two chunks is then given chunk 53 again and writes over it.
The held 2,112-byte return of channel 37 therefore left with another packet's bytes ("TX channel 37: a packet of 2112 bytes matches no packet due there"), and ``OUT_PACKETS`` of partition 0 read 40 against 38.

The survivors are these:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Why it survives
   * - 1, ``cipher_req``: the eligible flag of order queue entry 36 reads the held flag of entry 4 (address bit 5 inverted)
     - It differs only while entry 36 is the oldest eligible packet, that is with at least 37 completed packets waiting for their requests and the 36 oldest all of channels at their pending cap or parked for the shared pool. The held packet then stays eligible, and by reasoning on the RTL it is selected again and committed a second time, which the scoreboard would fail as a duplicate. No run builds that queue, and no directed case for it has been written. Admission lets about 48 chunks at most be handed on while one channel holds XON, and each waiting packet holds a chunk. With 16 tags at most 4 channels can be at their cap, and a channel at its cap or held back adds at most two packets. A trial phase, not kept, had channels 84 and 104 send a 64-byte packet at each new count of 30 to 40 waiting 4-byte packets of channel 69 at its cap, with the rest of partition 1 held by the far end. A probe of the RTL showed entry 36 held once with seed 1 (a packet of channel 104, with 37 entries queued), but the mutant, built from the draw's files with the draw's command, passed with seeds 1 to 3 with the same 329 requests and deliveries as without it. Why the held entry did not lead to a second selection was not traced.
   * - 2, ``admission``: ``revoke_chan[5]`` inverted in the timer's logic
     - It only stops the timer of channel 5 from clearing when its XOFF becomes effective. Nothing reads that timer until a grant clears it, because the idle compare is masked in XOFF and the effect compare needs a revoke, which clears the timer too. By this reasoning it changes no output, but the proof did not finish.
   * - 19, ``tag_table``: bit 4 of the allocated tag stuck at 0
     - Tags run 0 to 15, so it changes nothing.
   * - 29, ``tag_table``: the block compare inverted for channel 26 in ``fc_hit``
     - It only sets the view that a packet of channel 26 takes when it is allocated, which the next update of its block corrects within 16 cycles. A packet returns later than that, so egress never acts on the wrong view.
   * - 107, ``admission``: ``EFFECT_TICKS`` one tick shorter (control draw)
     - It moves the end of the XOFF grace period by 64 cycles, which no port shows within the specification's range.

The top's draw with this bench (``signoff run signoff/wrangell.toml --only mutants -j 3``) caught 28 of 30 (93%, bar 85%) and 17 of 20 in control logic (85%, bar 70%), against 27 and 16 with the bench before the RX reference and the directed cases below and 22 and 12 before that.
It drew the same mutants as before.
It ran on a copy of the tree with the RTL of commit ``664a53a`` and this bench's eleven runs, because on commit ``2d1a547`` ``one_partition`` fails (Results), the check needs every run to pass with no mutant on, and the sixteen runs are more than the sign-off takes.
The draw on commit ``2d1a547`` is therefore not run.
The partition's own draw was not run again with this bench.

The top's draw was recorded again on the RTL and bench of commit ``8180ef5``.
In that record mutants 3, 4, 6, 26, 92, 93, 95, 96, 102, 108 and 109 survive, 14 and 98 are set aside, and 2 is caught in ``faults``.
The numbers below are those of this draw, whose mutants of the same number can differ from the earlier one.
With the checks and phases added for them, ``signoff run signoff/wrangell.toml --only bench,mutants -j 4`` on commit ``de7aae9`` caught 28 of 30 (93%, bar 85%) and 17 of 20 in control logic (85%, bar 70%), with 14 and 98 set aside again, against 26 and 13 on commit ``8180ef5``.
It drew the same mutants, and the survivors are 6, 26, 92, 95 and 109.
Mutants 3, 96 and 102 fail ``replay`` in the tag holds and the open hold, 108 and 93 fail ``replay`` in the pulses on partition 2 and the hold of the odd blocks, and 4 fails ``short`` on its calendar probes, each first seen with the draw's netlist and command built with this bench and seed 1.
The catches, by number in the top's draw:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Caught by
   * - 2, bit 3 of partition 1's flow-control block register stuck at 1
     - ``faults`` failed in the draw's record
   * - 3, the XOFF view of tag 9 in partition 3 loaded from every block update
     - The tag follows the bit of its channel's column in the blocks of other partitions, which show XON, so egress starts the held return and the merge discards it. ``replay`` failed in both tag holds ("the merge discarded 96 bursts", and 101 in the second)
   * - 96, the XOFF view of tag 12 in partition 0 loaded at every allocation
     - An allocation for an XON channel clears the view of the held return in tag 12, and the merge discards 31 and 30 bursts in the two tag holds (``replay``)
   * - 102, ``admission``'s finish compare of channel 25 in partition 3 (channel 217)
     - Every completion of the partition counts as one of channel 217, which its far-end XOFF then puts in XOFF with its packet open. ``replay`` failed in the open hold ("channel 217 was put in XOFF with packet 1730 open for 87 cycles and below its pending cap", and the hold's own check)
   * - 17, bit 9 of one lane's calendar bits stuck at XOFF for block 12
     - Channel 201's packet did not leave while its block's slot stood in that lane (``replay``, lane sweep)
   * - 7, ``pend_alloc``'s free walk for chunk 37 of partition 2
     - The walk that ends on chunk 37 frees it while a held return occupies it, the next one-chunk return is written over it, and the held return leaves with another packet's bytes (``admission``, chunk 37 case)
   * - 101, ``admission``'s ``pending_q`` of channel 5 in partition 3
     - The mutant turns ``pending_q`` over in every cycle in which no grant, revoke or effect sets it, so the timer never counts the reset's XOFF of channel 5 to its effect, and its reservation keeps partition 3 at three XON channels (``handle_race``, first grants after the reset)
   * - 9, reassembly drop parity
     - Chunk 33 is lost after the drop of a long packet, so ``STATUS`` shows 63 free chunks (``admission``)
   * - 14, a write strobe stuck at 1
     - A handle written with strobes 0001 reads back ``0x9977`` for ``0x3c77`` (``reset_axi``)
   * - 91, the error drop counter
     - ``IN_ERROR_DROPS`` compared per partition in every run
   * - 108, the replay flag of partition 2's head in the merge stuck at 1
     - A pulse on partition 2 behind the other partitions lets the next burst of the channel leave before the replay, so the packet leaves with a burst twice ("TX channel 173: a packet of 2336 bytes matches no packet due there"), and no pulse discards more bursts than it retries (``replay``, pulses on partition 2)
   * - 4, bit 5 of the calendar in the last idle word that pads a short burst stuck at XON
     - Channel 5, held in XOFF by the far end, reads XON in slot 0 of a padding word ("channel 5 reads XON on our TX calendar in cycle 9050, although the far end has held it in XOFF since cycle 81") (``short``)
   * - 93, ``tag_table``'s block compare for channel 20 of partition 3
     - Channel 212, held with the odd blocks, reads XON on our calendar, because its view follows channel 196 of block 12, which the far end leaves in XON ("channel 212 reads XON on our TX calendar in cycle 12005, although the far end has held it in XOFF since cycle 11210") (``replay``, odd blocks held)

The survivors of the top's draw are these:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Why it survives
   * - 6, the reset of one channel's ``pending_q`` in ``admission`` of partition 1 held on
     - The flag is held at 1, the change that the earlier draw's mutant 5 made to channel 36, which was proved equivalent at ``admission``'s output (below). ``admission`` has not changed since commit ``256308b``, one of the two versions proved, and its channels are alike, so the reasoning holds for any channel, but the proof was not run again for this one. A flag that stays 1 lets the timer of a channel in XOFF count on after its effect, which repeats the effect and changes nothing, and in XON the timer reaches the effect count only together with the idle count, whose revoke wins, or in the cycle in which a packet opens, where it clears ``may_start_q``, which XON masks.
   * - 109, ``cipher_req``'s lookup of the shared flag in partition 0, selection and held packet swapped
     - A packet takes the shared flag of the packet held before it, or, while it waits, of the packet selected behind it. A packet committed in XOFF then takes an own place when its neighbour's channel has its own place free and XON, so channels in XOFF can hold more than the pool's 12 tags and 27 chunks, and an XON channel's packet can be parked for want of pool room. The pool check of ``xoff`` commits only packets of channels in XOFF, whose neighbours are in XOFF too, so it never sees the swap, and no run commits packets in XOFF between packets of XON channels with free own places.
   * - 26, ``tx_valid`` stuck at 1 at the PHY
     - The register always loads 1, so it differs only before the first clock edge, and the check starts from all ones.
   * - 95, ``ingress``'s partial compare
     - The deframer sends a partial word that ends no packet only with ``error`` set, and ``error`` wins over ``partial``, so the top cannot show it. In ``rx_deframer`` a word gets nonzero ``bytes`` only where a control word closes the burst with 1 to 3 data words of the last spine word filled. Without an end of packet that burst is not a multiple of 32 bytes, which sets ``error``, and with one the word carries ``eop``.

The argument recorded before for 93, that the next update of the block corrects the view, was wrong.
The mutated compare takes channel 20 of partition 3 from the updates of block 0, so its view always follows channel 4 and never its own block.
With the far end holding channel 212 and not 196, admission takes channel 212 for a channel that the far end leaves in XON and grants it.
Mutant 93 passed ``xoff`` and ``faults`` with the held-channel check, which hold channel 212 without channel 196 for only 1,000 cycles (``xoff``) or not at all (``faults``).

The numbers in the rest of this section are those of the earlier draw.
The argument recorded before for 5, 101 and 110, that ``pending_q`` only feeds the effect timer and so no output, was wrong for two of them.
The flag decides when a channel's XOFF takes effect, and with it when the channel's reservation is released, which sets the room for grants.
Each mutant was compared with the original ``admission`` at its output ``fc_req_xoff``, with every input free, on the module of commit ``664a53a`` (the draw's) and on that of commit ``256308b`` (W-2 and W-3).
The mutant copy changes ``pending_q`` of the drawn channel only, as the drawn netlist does, and the control and the bad relation below show that each method can fail.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mutant
     - Runs and results, the same on both versions unless stated
   * - 101
     - The equivalence checker, with the synthesized mutant against the original's reference, free registers and both designs reset, found outputs that differ: ``fc_req_xoff[9]`` in cycle 730 (``664a53a``) and ``fc_req_xoff[46]`` in cycle 752 (``256308b``). A control mutant whose revoke leaves ``pending_q`` at 0 differed in cycle 1,350.
   * - 110
     - The equivalence checker gave no answer in 1,800 s, with the mutant on every channel and on channel 11 alone (``664a53a``), and found no relation between the two designs' registers. A simulation of the two modules, with channels 0 to 2 holding XON and open packets, a completion that leaves no room, channel 11 granted when the chunks return and at its cap one cycle later, and channel 12 waiting, shows ``fc_req_xoff[12]`` clear 64 cycles later in the mutant in 2 of 128 phases of the grant against the tick, on both versions.
   * - 5
     - The equivalence checker gave no answer in 1,800 s with the mutant on channel 36 (``664a53a``), and found no relation between the two designs' registers. Yosys with ABC's ``pdr``, standing in for it, then proved a miter of the two modules, channel 36 mutated, every input free and three cycles of reset, whose one property is that ``fc_req_xoff`` agrees and the two states keep this relation: every other register equal, and for channel 36 equal XOFF flags, the original's ``pending_q`` 0 and ``may_start_q`` 1 with equal timers in XON, equal timers and ``may_start_q`` while the original is pending, and otherwise the original's timer at 0, both ``may_start_q`` at 0 and the mutant's timer at most 5. It proved in 118 s (``664a53a``) and 121 s (``256308b``). The same miter with the relation's last term turned false failed at once.

The harnesses are kept outside the repository.

Known misses
============

- ``window_flood`` fails on the present RTL, and it stays a miss while the loss of case W-1 is open (``runs/far_end_window.rst``, ``runs/zero_loss_bound.rst``). A far end that keeps the 64-cycle rule of the XOFF starts more packets of 4 bytes in its reaction time than admission reserves chunks for, because admission counts packets and each such packet takes a whole 256-byte chunk (case W-1, Design review). With seeds 1 to 3 on the RTL of commit ``a8e9b28`` the far end started 77 packets on channel 157, 51 of them after our calendar showed the XOFF, and partition 2 dropped 9, 7 and 9 of them for space, and the same with the decode of address bits 1:0 mended. ``make bench`` runs it after the list and prints its verdict as a known miss, and ``make bench-misses`` runs it alone and fails while it fails.
- ``one_partition_no_drops`` fails on the present RTL for the same cause. The bench's far end starts packets until 64 cycles after our calendar shows a channel's XOFF in every run, and in the 3,000 cycles of the 7:4:1 mix on partition 3 a channel that completes a packet and starts more in that time takes more chunks than admission keeps for it. With seeds 1 to 3 on the RTL of commit ``8ac9129`` partition 3 dropped 3, 2 and 1 packets for space, and the run reports, with seed 1, "IN_SPACE_DROPS of partition 3 reads 3, expected 0" and "packet 339 of channel 206 (64 bytes) was never delivered". ``one_partition`` in the design's list is the same run with drops for space allowed, so its pass does not show that every packet arrived.
- ``long_flood`` fails on the present RTL for the same cause. Partition 1 holds few of its channels in XON at a time, so a channel in XON often has the spine to itself and completes a 2,048-byte packet every 66 cycles, and a packet that it starts in the 64 cycles after our calendar shows its XOFF finds no chunk free (case W-1, Design review). With seeds 1 to 3 on the RTL of commit ``df8fec7``, which is that of ``8ac9129``, the far end started 136, 137 and 139 packets, at most one of them on a channel after one XOFF, and partition 1 dropped 3, 2 and 3 of them for space. The run reports, with seed 1, "long_flood: 3 of 136 packets of channels 64 to 127 never reached the cluster" and "IN_SPACE_DROPS of partition 1 reads 3, expected 0". A trace of the far end's starts and of our calendar, printed in a build that was not kept, showed that each of the 8 packets lost with seeds 1 to 3 was started 2 to 58 cycles after our calendar showed its channel's XOFF, with no other packet open at the far end.
- ``short_flood`` fails on the present RTL for the same cause as ``window_flood``. A packet of 1 to 32 bytes is a single burst and takes a whole chunk, so its length changes neither the far end's rate nor the chunks that the channel takes. With seeds 1 to 6 on the RTL of commit ``df8fec7`` our calendar showed channel 157 XON from cycle 3,877 and XOFF from cycle 3,909 in every seed, the far end started 77 packets, 51 of them after the XOFF, and partition 2 dropped 9, 8, 9, 8, 9 and 9 of them for space. Every seed failed. The seed changes only the lengths and the clusters' latencies. ``make bench`` runs ``long_flood`` and ``short_flood`` after the list and prints their verdicts as known misses, and ``make bench-misses`` runs them with the other misses and fails while either fails.
- ``window_flood`` and ``short_flood`` stop their traffic at cycle 12,000, and with seeds 1 to 3 (1 to 6 for ``short_flood``) the channel was not granted again before then, so each run judges one flood of one channel.
- In ``short_flood`` a packet shorter than 8 bytes is known only by its bytes, and two packets of the channel can have the same bytes, so the cluster may count a request for the older of them. The counts stay right, but a packet that the run names as lost may be another with the same bytes.
- Within ``reset_axi`` most handles and several counters read 0, so for those registers the reads with bits 1:0 set cannot tell a read that lands on nothing from a right one. ``reg_offsets`` on its own gives every handle a value and reads the counters after traffic, but the error counters of both pages, which stay 0 without faults, are judged that way in neither run.
- The held-channel check judges only channels that the far end holds in XOFF. For every other channel the bench knows no request of its own partition, so a calendar bit that reads XON for a channel that admission holds in XOFF is seen only through the rules on XON time and on XOFF with an open packet.
- The probes of ``short`` put one channel of each calendar slot in XOFF, so each bit of the field is judged in one slot only. Mutant 4 is caught only where the padding word that it breaks carries slot 0, first at cycle 9,050 with seed 1, in the phase of 8 to 32-byte packets.
- The pulses that meet a waiting burst behind other partitions go to partition 2 only. Partition 0 gets the earlier pulses of ``replay`` without such a wait, and partitions 1 and 3 get neither. The bench counts the pulses that discarded a later burst from ``TX_DISCARDS`` and ``TX_RETRIES``, not from the merge itself.
- The hold of the odd blocks at the end of ``replay`` relies on each partition's grant pointer passing all its channels within 4,000 cycles, which the bench does not measure. It catches mutant 93 because channel 212 of partition 3 is held while channel 196, whose view the mutant gives it, is free. A mutant that took a view from a held channel makes its channel wait, which no bound of the specification judges while the far end holds channels of the partition.
- ``xoff_worst`` reaches the worst case of the XOFF table only by its sweep. It does not see the merge's start or the framer's backlog, but only their effect at the TX pins, and it takes the split of 4 and 5 cycles around the merge from the specification. A trial hits the latest start only where its delay matches the gap between two bursts of the channel, which changes with the round robin and the framer's pauses, so 30 trials gave 2, 1 and 1 such hits with seeds 1 to 3. No burst control word was seen in word slot 3, so no burst stood behind a backlog of 3 slots, and no trial has pad words of short bursts in the backlog.
- The per-channel bound on the wait for XON, 518,542 cycles at our TX calendar, is longer than any run, so only the grant gap can fail. Neither is judged in a partition during the 8,100 cycles after a core reset, while the far end holds one of its channels in XOFF, or under load that keeps a packet more than 1,024 cycles from its request. With seed 1 gaps were judged in ``workload``, ``xoff``, ``reset_axi``, ``interleave``, ``admission``, ``starve``, ``xon_wait`` and ``two_xoff``, and in none of the other runs, which are shorter or keep a condition broken.
- ``xon_wait`` reaches the state of W-2 only through the bench's own control: a paced link, packets held open while the bench's estimate of an XOFF's grace (330 cycles from our calendar) runs, and packets ending 64 cycles apart. A busy channel that loses XON before the phase is replaced and the phase started again. The run shows the lease acting once, but it does not measure the lease's cost to the busy channels (C-10), and it builds the state only in partition 2 from an idle start.
- ``two_xoff`` does not judge the other channels' rate during the hold, because the specification gives no floor for it and states that held channels can leave every other channel only its own place. Its limit on the wait for the own place, ``REQUEST_CYCLES``, is borrowed from the assumptions of the bound on the wait for XON, because the specification gives none for it. Counted from a packet's EOP alone, a channel that had started five packets back to back waited 1,557 cycles for its fifth with the shared places, so only the wait from the channel's last delivery is judged.
- ``one_partition`` measures TX only in cycles with 1 KB of returned payload waiting. When RX falls well below the TX rate, such cycles are few, and the run fails for want of them rather than for a low TX figure.
- The cases that the reviews of the changes proposed for the testbench are not run: four channels held in XOFF from the start while a fifth must still be granted, the lease's cost to three busy channels among 61 idle ones, and a discard of an 8-word burst while one partition sends at the full rate.
- The one channel at the end of ``two_xoff`` sent 121.4 to 121.6 Gb/s (``one_channel_gbps``, seeds 1 to 3, 134.3 to 138.1 with the shared random stream) at the cluster's longest latency, against the 187 Gb/s that Wrangell-ILKN Specification, section Cipher requests, estimates for four packets in flight. At its cap the channel is put in XOFF (section Admission), and its next packets reach the request side only after its next grant, so the cap is not what limits it. The figure is printed, not judged.
- The depth check of that channel reads the tags in use from ``STATUS``, which counts the one channel only because the rest of the partition is held back, and a tag comes back a few cycles after its packet leaves the cap count, so the check accepts 5 as well. It judges only the intervals that begin at the cap with a packet waiting, 12 to 15 with seeds 1 to 3. Raised to 6 tags, it failed every interval.
- The shared pool check of ``xoff`` reaches its chunk half, 27 chunks with seed 2, but not its tag half: the partitions held 3 to 6 tags at the XOFF and took at most 5 more. It takes what a partition holds 100 cycles after the XOFF, with the request side held, as committed before the XOFF, so a commit in those cycles would loosen the bound. On the RTL of commit ``664a53a``, which has no pool, it failed with 28 and 31 pending chunks.
- The far end's check for drops for space flags a channel that takes more than 8 chunks after its XOFF, which a channel with a 2,048-byte packet open and one more started before the XOFF takes effect does within the two packets that admission keeps for it. With seed 1 this happened in 7 of the 16 runs, ``two_xoff`` among them, and each time every packet of the partition may then be dropped for 512 cycles, which the scoreboard and the cluster's cap check accept.
- The last phase of ``xoff`` holds at most 9 tags of a partition, and in the top's draw of commit ``8180ef5`` mutants 3 and 96 survived it. They are caught by the tag holds of ``replay``, which were run with those mutants only on seed 1.
- The tag holds have the far end send on channels in XOFF at our calendar, as the lane sweep does, and they cover every tag only through the order in which tags are freed, which the specification does not state.
- The open hold with a completion of another channel runs on channels 217 and 218 only. The open sweep holds every channel of partition 1 open, but completes no packet of another channel during the hold, so on other channels a completion that puts an open channel in XOFF is caught only by the general check of open packets, which judges packets younger than 270 cycles.
- No run commits packets of channels in XOFF between packets of XON channels with free own places, so a wrong choice between own place and pool (mutant 109 of the top's draw) is not seen.
- No check judges how soon a reclaim comes once a partition is short, so a reclaim pointer that skips channels (mutant 92 of the top's draw) is not seen.
- ``handle_race`` sends at 25 of 32 word groups, so its handle writes never wait behind a spine word in every cycle. The end of ``reset_axi`` covers that wait.
- The pending cap is not checked for a channel with a packet that may be dropped, and the bench sees requests and deliveries a few cycles after the DUT counts them.
- A return whose tag changes always changes to tag 63, so the case of a change to an outstanding tag is not run.
- ``starve`` notes, and does not fail, a long packet that the far end could not start while the load lasted, and with seed 1 only one of the three starts.
- The RX reference does not follow overruns, so ``IN_ABORT_DROPS`` is not judged in ``short``, nor drops for space, so in a partition with such drops either of its counts may be lower by that many. After a core reset the counts need only match one of nine starts of the reference, so a count that equals another start's passes there.
- The holds of ``faults`` and the XOFF of a whole partition in ``xoff`` reach particular chunks, order queue entries and tags only by the load of the run. With another seed or another ``IN_FLIGHT`` they may miss the same faults.
- ``reset_core`` holds only channel 1 at its pending cap through a core reset. A lost reset of another channel's count shows only where the run starts that count at random or at all ones, as the mutant check does.
- The interface states that a word with a framing error enters the next CRC24 as a data word, but the bench still treats its place as open. It accepts ``RX_CRC_ERRORS`` one higher and lets the packet opened by the next control word be dropped.
- The order of an AXI read and write arriving in one cycle is checked only for a handle register.
- No run drives ``scan_en``. Scan shift is covered by its own simulation.
- The rates of ``short`` (partition 2) and of the held-channel part of ``xoff`` are compared only with each other or printed, because the specification gives no figure for them.
- The held returns at the end of ``admission`` rest on the allocator's order, which the specification does not state. If the order changes, the case still passes but no longer holds chunk 37 while walks end next to it, or chunk 53 while later returns are allocated.
- No run builds an order queue in ``cipher_req`` with 37 completed packets waiting and the 36 oldest ineligible, so mutant 1 of the partition's draw survives (Mutants). The duplicate commit that it would cause comes from reasoning on the RTL and has not been seen in a run.
- The checks of ``STATUS`` before and during the held returns at the end of ``admission`` have not been seen to fail. Mutant 3 leaves the reserved count unchanged, and it is caught by the scoreboard instead.
- The first grants after a reset are judged only in partitions without traffic since the reset, which with seed 1 on commit ``53a9c13`` were 0 to 4 partitions a run, and none in ``workload``, ``faults``, ``reset_core``, ``reset_axi`` and ``short``, whose traffic starts at once.
- The lane sweep at the end of ``replay`` has the far end send on channels that our calendar holds in XOFF, which the far end's rule forbids, and each packet's one chunk keeps the buffer from filling. The sweep shows that every lane's XON reaches every channel, but not that its XOFF does.
- The check that a channel with an open packet is put in XOFF only at its cap judged 1 case in ``workload`` and 3 in ``xoff`` on the unmutated RTL.
- The held packets at the end of ``faults`` are aborted while no word of any channel is in the partitions. An abort that arrives with a word of another channel finds particular channels open only by the load of the run's earlier aborts, where the RX reference judges the count.
