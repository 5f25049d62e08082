Loss-free reassembly against the progress of held channels
===========================================================

This record decides whether the partition can take every packet of a far end that keeps the XOFF rule while keeping the 16 KB reassembly buffer, the frozen outline and the progress that Wrangell-ILKN Specification, section Cipher requests, gives the other channels while the far end holds some channels in XOFF.
It is worked from the specification's figures and from the runs of ``packed_reassembly.rst``, and no new design was built for it.
The answer is no. Within the 36 SRAMs, any storage and any admission rule that lose nothing let fewer held channels stop every other channel of their partition than the specification allows: one or two with the present 256-byte TX bursts, and three even with 64-byte bursts, where the specification takes four.
The four known misses of the testbench (``window_flood``, ``short_flood``, ``long_flood``, ``one_partition_no_drops``) therefore stay open, and nothing of the mend is landed.

What a grant costs
------------------

A partition that loses nothing must have room, when it grants a channel XON, for every packet that the far end may then start on that channel.
Once the XON has shown in the channel's calendar slot, the far end may start packets until 64 cycles after a later slot of the channel shows the XOFF (section Flow control).
Even if admission withdrew the XON in the cycle after that slot, the XOFF could show only one calendar round later.
Behind back-to-back 256-byte bursts a round is 16 control words of 33 slots each, 132 cycles, and the far end controls that load, since the TX link carries the returns of its own earlier packets.

The far end can therefore start packets on the channel for 132 + 64 = 196 cycles at our RX pins.
In 784 word slots it sends at most 760 data words in 256-byte bursts, 190 spine words, and it can start a 2,048-byte packet (64 spine words) in the last of those cycles.
That is 254 spine words, 32 chunks even when packets are stored back to back to the word.
This is the least that any admission rule needs for a grant.
With the specification's own reaction time, 216 cycles from admission's decision to the last new SOP at admission, it is 216 + 64 = 280 words, 35 chunks.

A channel that the far end holds in XOFF while it holds our XON can leave the same amount in reassembly, because its packets stay there until the far end releases it.
The present rule counts 16 chunks, two maximum packets, for a grant and for what a held channel adds (section Admission).
Two maximum packets are what the far end's 64 cycles alone allow (62 spine words and a last packet of 64, 16 chunks), so the 16 chunks leave out the calendar round, and the partition drops what the far end sends in it.

The cases of the specification
------------------------------

Section Cipher requests states that a grant needs 16 chunks and that parked packets of held channels stop every grant only beyond 48 chunks, so that the others go on beside three held channels with two maximum packets each, and it takes four to stop them.
Case W-3 of the design review and ``two_xoff`` build the case of two held channels with 2,048-byte packets.
The table gives, for each way of storing packets, the chunks that a grant needs and the room left beside the held channels.
Packed storage counts whole words, the pool counts both buffers of the partition as one of 128 chunks, in which held channels also keep their pending chunks (9 x k + 27 for k channels, section Cipher requests) and a granted channel needs its own place (9 chunks), and 64-byte bursts shorten the calendar round to 16 x 9 slots, 36 cycles, so that a grant needs 89 + 64 = 153 spine words, 20 chunks.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Storage and framing
     - A grant needs (chunks)
     - Two held channels, two parked packets each (``two_xoff``)
     - Three held channels, 48 parked chunks (section Cipher requests)
   * - Reassembly buffer, 256-byte bursts, admission of the specification's reaction time
     - 35
     - 32 free, no grant
     - 16 free, no grant
   * - Reassembly buffer, 256-byte bursts, least for any admission
     - 32
     - 32 free, a grant with no margin for any other open packet
     - 16 free, no grant
   * - Reassembly buffer, 64-byte bursts
     - 20
     - 32 free, grants
     - 16 free, no grant
   * - One pool of 128 chunks, 256-byte bursts
     - 32 + 9
     - 128 - 45 - 32 = 51 free, grants
     - 128 - 54 - 48 = 26 free, no grant
   * - One pool of 128 chunks, 64-byte bursts
     - 20 + 9
     - 51 free, grants
     - 26 free, no grant

No row keeps the three held channels that the specification allows, and the first does not keep even the two of ``two_xoff``.
Attempt 2 of ``packed_reassembly.rst``, with a reserve of 32 chunks, failed ``two_xoff`` with seed 2 in this way::

    ERROR cycle 18579: two_xoff: the other channels sent nothing while two channels were held in XOFF

The table also takes the held channels at two parked packets each, the most that the present rule reserves for them.
A far end that keeps the rule can leave as much in reassembly on a held channel as a grant costs, so that with nothing lost one held channel can stop the others in the first row, two in the second and fourth, and three in the third and fifth, against the four of the specification.
The pool and the 64-byte bursts each also change the requirements' design: the pool makes the reassembly and pending buffers one with four ports on the same banks, and 64-byte bursts limit TX to 8/9 of the PHY's 256 Gb/s, about 228 Gb/s before the returns' growth.

Area
----

Packed storage, which every row needs for short packets, cost about 2,100 um2 of cells after synthesis in both built attempts and put the partition at 60.3 and 60.5% utilization on its frozen outline, against 54 +- 1 (``packed_reassembly.rst``).
Utilization counts cells, taps and macros on the outline's 36,359 um2, so the present 54.19% leaves room for about 290 um2 more below 55%.
Short packets need it, because one XON lets the far end start up to about 165 packets of up to 32 bytes (``far_end_window.rst``), and 64 chunks with one packet each cannot hold them.

What a mend needs
-----------------

A loss-free partition needs one of these, and each changes the requirements or the specification:

- A specification in which other channels keep moving only while held channels leave a grant's cost free, 35 chunks, which one held channel with 2,048-byte packets can take.
- A reassembly buffer of at least 48 + 32 = 80 chunks (20 KB) for the three held channels of the specification, 83 with its reaction time, and an outline of about 40,600 um2 for packed storage at 54% (``packed_reassembly.rst``).
- A far end that starts no more in its reaction time than the partition reserves, which forbids what the 64-cycle rule allows.

Not run
-------

No storage, pool or burst length was built for this record, and the figures are bounds from the specification's tables, not measurements.
The bounds take one spine word per 33 word slots of 256-byte bursts, a far end that answers our calendar at once, and chunks filled to the word, all of which favour the mend.
