Drops for space within the far end's reaction time
==================================================

A far end that keeps the XOFF rule of Wrangell-ILKN Specification, section Flow control, may start new packets on a channel until 64 cycles after our calendar slot that shows the channel's XOFF has left the TX pins.
The rule limits when it stops, not how many packets it starts before then.
The partition drops some of those packets for space and counts them in ``IN_SPACE_DROPS``, so a far end that honours every XOFF still loses data.
The new bench run ``+test=window_flood`` builds the case, and it stays a known miss, because no admission rule can close it with the partition's present storage.

The run
-------

Channel 157 (channel 29 of partition 2) alone carries 4-byte packets, one burst control word every 5 word slots (BurstShort), 0.8 packets per cycle, and the far end starts a packet whenever the rule allows.
On the RTL of commit ``a8e9b28`` (``make bench-run TEST=window_flood``, seeds 1 to 3)::

    window_flood: 9 of 77 packets of channel 157 never reached the cluster
    IN_SPACE_DROPS of partition 2 reads 9, expected 0

Our calendar showed the channel XON from cycle 3,877 and XOFF from cycle 3,909, 32 cycles later, because the idle TX link carries the calendar in idle control words.
The far end started 26 packets while it saw XON and 51 in the 64 cycles after the XOFF, 77 in all, and partition 2 dropped 9, 7 and 9 of them with seeds 1, 2 and 3.

Cause
-----

Each packet, however short, takes a 256-byte chunk of its own in the reassembly buffer (64 chunks), and the request side keeps one queue entry per chunk, indexed by the packet's first chunk.
Admission reserves 8 chunks for each packet that a channel may still start, two packets for an XON channel (case W-1, Design review).
During the channel's XON and the 64 cycles after it, the request side can pass on only the packets that the channel's pending cap of 4 and the cluster's latency let through, a handful in 96 cycles, so most of the 77 packets wait in reassembly.

The count does not depend on the admission rule.
Even if admission put a channel back in XOFF in the cycle that it granted XON, the far end sees the XON in one calendar slot and the XOFF only in the same slot of the next round.
A round is 16 control words, 4 cycles if the framer sent nothing else, and up to 133 cycles behind back-to-back 256-byte bursts, and admission's decision reaches the TX pins 9 cycles after it is made (Wrangell-ILKN Specification, section Flow control).
One XON of one channel therefore lets the far end start 0.8 x (4 + 64) = 54 packets of up to 32 bytes at the least, 77 with the 32 cycles between the two slots in this run, and 0.8 x (142 + 64) = 165 with a loaded TX link.
With one chunk and one queue entry per packet, 64 chunks hold none of the last two counts even with nothing else stored.

What a fix needs
----------------

A partition that takes every packet of such a far end must store a short packet in about its own size rather than in a whole chunk, and must keep an entry of at least a length and a handle for about 165 waiting packets of one channel, against 64 today.
The present queue holds about 40 bits per entry, so 165 entries would take about 6,600 flops, and a length alone about 2,000.
The partition's outline is fixed at 54.3% utilization on the synthesized scan netlist, and the project's check allows 1% more, about 250 um2 or some 800 flops, while the 36 SRAMs of the requirements are all in use.
A fix therefore needs more storage than the frozen outline and memories give, or a rule for the far end that bounds the packets that it starts in its reaction time.
Both change the requirements, so the loss stays open as case W-1 and as ``bench_window_flood`` in ``signoff/pending``.

Loss in the one-partition workload
----------------------------------

The bench's far end keeps the same rule in every run: it starts packets on a channel until 64 cycles after our calendar shows its XOFF.
The runs of the design's list allow drops for space in a partition once a channel has taken more than 8 chunks after its XOFF, so their passes do not show that every packet arrived.
A look through the logs of ``make bench`` with seed 1 found that this happened in ``xoff``, ``reset_axi``, ``replay``, ``starve`` and ``one_partition``, and that only ``one_partition`` lost packets: partition 3 counted 3 in ``IN_SPACE_DROPS``, and the bench took them as allowed.

``+test=one_partition_no_drops`` is the same run with no drop for space allowed, and it stays in as a second known miss.
On the RTL of commit ``8ac9129`` (``make bench-misses``, and ``make bench-run`` with seeds 2 and 3)::

    ERROR cycle 9585: IN_SPACE_DROPS of partition 3 reads 3, expected 0
    ERROR cycle 9801: packet 339 of channel 206 (64 bytes) was never delivered
    ERROR cycle 9801: packet 340 of channel 206 (64 bytes) was never delivered

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Run
     - Seed 1
     - Seed 2
     - Seed 3
   * - ``one_partition_no_drops``
     - FAIL, 9,801 cycles, 3 dropped for space
     - FAIL, 7,049 cycles, 2 dropped for space
     - FAIL, 10,313 cycles, 1 dropped for space

The rates that the run prints (157.0 and 172.2 Gb/s with seed 1) are those of ``one_partition``, because the check changes only the verdict.

Not run
-------

The run sends 4-byte packets on one channel and judges one flood, because the channel was not granted again before cycle 12,000.
``short_flood`` (lengths of 1 to 32 bytes) and ``long_flood`` (2,048-byte packets on the channels of partition 1) came later, and both lose packets for space with no drop allowed (Wrangell-ILKN Test Plan, section Known misses).
The storage figures above are estimates from the present RTL's widths. Two built attempts at packed storage are in ``runs/packed_reassembly.rst``.
