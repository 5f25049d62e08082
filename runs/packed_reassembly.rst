Packed reassembly storage, two built attempts
=============================================

A far end that keeps the XOFF rule loses packets for space, because every packet takes at least one whole 256-byte chunk of the reassembly buffer and one queue entry of the request side, and because admission reserves two packets for a channel in XON, while a channel with the spine to itself can complete and start 2,048-byte packets inside its reaction time (``runs/far_end_window.rst``).
Two changes were built on 2026-12-25 in a scratch copy of commit ``6b972ab`` and are not landed.
Attempt 1 stores each channel's packets back to back, so that a short packet takes about its own size.
Attempt 2 adds a reserve for the far end's reaction time to admission, and forbids drops for space in every run of the testbench.
``runs/packed_reassembly.patch`` is attempt 2 (``git diff`` of the scratch copy, 507 lines added and 97 removed in eleven files of ``rtl/part`` and ``tb``), and ``git apply runs/packed_reassembly.patch`` on ``6b972ab`` rebuilds it.
Attempt 1 left admission's rule, the package and the testbench as they were, and differed in two details of the storage that attempt 2 changed: its release was not registered, and its hold stage kept the whole entry.
Comments and documents were not brought up to date in the patch.

Attempt 1, packed storage
-------------------------

- Ingress starts a packet in the channel's last chunk, behind its last packet, while that chunk has room, the channel's last packet completed without a drop, and the channel's handle is unchanged since that packet. Otherwise it takes a free chunk, as before. The context row gains the packet's start word and a bit that says whether the last packet completed.
- Every reassembly write also marks whether its word ends a packet and whether that word is full. A short last word keeps its byte count in its byte 31, which carries no data.
- The allocator keeps each chunk's committed fill and read position. A chunk that is full is freed by the read of its word 7, as before, and a chunk that is not full is released once every packet in it has been read and no packet is being written into it.
- The request side keeps one entry per chunk for the completed packets that start in it, with their count, the next start word, one handle, and the length of the last packet when it runs on into another chunk. The word count of any other packet comes from the end marks, so its pending chunks are reserved exactly, and its tag's length limit for the return check starts from whole words and takes the exact length once its last word has been read. While a packet is held for commit, no other entry of its channel is selected.
- Admission counts the chunks that each packet takes, which is 0 for a packet that starts and ends in the channel's last chunk, and adds the released chunks to the unsent ones.

Attempt 2, a reserve for the reaction time
------------------------------------------

- Admission counts one packet for each channel that is in XON, has an open packet or may still start one, instead of two for a channel in XON, and keeps ``REACTION_CHUNKS`` (32) spare on top: 28 chunks for a spine word in each of the 216 cycles of the far end's reaction (Wrangell-ILKN Specification, section Flow control) with one chunk to spare, and a partly filled last chunk for each of 4 channels. A channel keeps its count until its XOFF is effective, however many packets it starts.
- A grant reserves one packet (8 chunks), and with the buffer empty 4 channels hold XON, as before.
- The testbench forbids drops for space in every run, runs ``window_flood`` as the last phase of ``short`` and ``long_flood`` as the last phase of ``interleave``, and runs the three floods on their own as well. Two phases needed new loads, because packed packets hold fewer chunks: the drop sweep of ``admission`` fills up to 24 waiting packets instead of 30, and the reclaim phase of ``handle_race`` holds partition 1's requests and floods 256-byte packets until 17 wait, instead of 36 of 4 bytes.

Testbench results
-----------------

``make bench`` and ``make bench-run`` on the scratch copy:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - ``6b972ab``
     - Attempt 1 (seeds 1 to 3)
     - Attempt 2 (seeds 1 to 3)
   * - ``window_flood``
     - FAIL, 9, 7 and 9 dropped for space
     - PASS, 0 dropped
     - PASS, 0 dropped
   * - ``short_flood``
     - FAIL, 9, 8 and 9 dropped
     - PASS, 0 dropped
     - PASS, 0 dropped
   * - ``one_partition_no_drops``
     - FAIL, 3, 2 and 1 dropped
     - PASS, 0 dropped
     - PASS as ``one_partition``, 0 dropped
   * - ``long_flood``
     - FAIL, 3, 2 and 3 dropped
     - FAIL, 3, 1 and 3 dropped
     - PASS, 0 dropped
   * - ``one_partition``, RX and TX Gb/s
     - 157.0 and 172.2 (seed 1)
     - 166.9 and 178.8, 150.9 and 161.5, 154.6 and 175.6
     - 154.0 and 174.3, 138.6 and 171.8, 137.5 and 167.1
   * - ``workload``, RX and TX Gb/s (seed 1)
     - 244.6 and 242.5
     - 244.1 and 241.9
     - 241.5 and 242.1
   * - the other runs of the design's list
     - PASS
     - PASS, except ``handle_race``
     - PASS, except ``starve`` with seed 2

In attempt 1 ``handle_race`` fails in its reclaim phase, whose 36 waiting 4-byte packets take about 5 chunks once packed, so admission is not short and rightly keeps the idle channels in XON::

    ERROR cycle 6871: reclaim: channels 84 and 104 still read XON on our calendar 104 cycles after partition 1 fell short

In attempt 2 ``starve`` fails with seed 2 in its two-XOFF phase, in which the far end holds two channels of partition 1 in XOFF, each with six 2,048-byte packets::

    [18579] two_xoff: other channels sent 9120 bytes in 1000 cycles before the hold and 0 during it, a packet waited up to 0 cycles for its request
    ERROR cycle 18579: two_xoff: the other channels sent nothing while two channels were held in XOFF

The held channels' packets wait in reassembly, and once they hold more than 64 - 32 - 8 = 24 chunks, the reserve leaves no room for a grant, so the partition's other channels stop until the far end releases the held ones.
This is the failing case of DR-4 in the design review, which the old rule avoided by reserving less than a channel with the spine to itself can send.
A reserve that covers a lone channel's reaction time, 27 of the 64 chunks, and a grant for another channel beside two held channels with their late 2,048-byte packets do not fit in the 16 KB buffer together.

The mutant draw of the partition (``signoff run signoff/wrangell_part.toml --only design,bench,mutants``) on attempt 2, with its final testbench, caught 22 of 30 mutants and 13 of 20 in control logic, against at least 85% and 70%.
The 8 and 7 survivors lie mostly in the new code (the request side's entry count and its order list, the packed and last-chunk bits of the allocator), so the bench does not yet observe those paths.

Area and timing
---------------

The partition was synthesized and placed in the scratch copy (``make place-part`` and ``make check-floorplan``)::

    attempt 1: check_floorplan: FAIL utilization: 60.5% (10523 um2 of cells and taps, 11470 um2 of macros, core 36359 um2; target 54 +- 1)
    attempt 1: worst slack max -12.2
    attempt 2: check_floorplan: FAIL utilization: 60.3% (10466 um2 of cells and taps, 11470 um2 of macros, core 36359 um2; target 54 +- 1)
    attempt 2: worst slack max 0.3

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``8ac9129``
     - Attempt 1
     - Attempt 2
   * - Cells after synthesis
     - 44,550
     - 62,711
     - 62,047
   * - Cell area after synthesis, macros left out (um2)
     - 6,839
     - 8,962
     - 8,906
   * - Registers
     - 14,029
     - 16,334
     - 16,325
   * - Utilization on the frozen outline
     - 54.19%
     - 60.5%
     - 60.3%
   * - Worst setup slack at placement, estimated (ps)
     - not taken
     - -12.2
     - +0.3

The end marks (1,024 flops), the fill and read position of each chunk (512) and the wider request-side entries (512) are most of the new registers, and their write decoders and read multiplexers add the rest.
Attempt 1's worst path ran from the chunk owners through the release choice to a channel's last-chunk bit, and attempt 2 registers the choice and checks the chunk again when it releases it.
The outline is fixed at 149.958 x 242.460 um, which the limits hold as the partition's die area, so either attempt misses the partition's utilization target by about 6 points.

Not run
-------

Coverage passed on attempt 2's RTL with the design's list before the floods were added to it, and was not run again.
Equivalence, the early sign-off, the gate-level runs, the Murphi models and the flow beyond placement were not run on either attempt.
The context-pipeline model does not know the new row fields, and the message model orders packets by completion, not by the chunk entry in which they start.

Faults found later
------------------

Attempt 2's one-partition rates with seeds 2 and 3 in the table above, 138.6 and 137.5 Gb/s on RX, are below the 145.0 to 157.3 Gb/s that Wrangell-ILKN Specification, section Throughput, gives for the present RTL.
Runs of the patch applied to commit ``16a528b``, whose ``rtl/`` and ``tb/`` are those of ``6b972ab``, in builds with ``IN_FLIGHT`` 32 and 48, showed three more faults.
Those runs are not kept in the repository, and the cases below were not run again for this record.

- A reassembly chunk is lost. A packet that starts behind the channel's last packet in a shared chunk and runs on into a new chunk is cut by a new SOP on its channel, and the new packet ends in its first word. The completion's commit of the channel's packed chunks (``commit_mask`` in the patched ``reasm_alloc.sv``) does not leave out the start chunk of the packet that the same operation drops, so that chunk is committed as full, read only to the dropped packet's start and never freed. In a case on channel 5 of partition 0, random traffic with RX errors, ``STATUS`` still read 63 free chunks 36,000 cycles after all traffic had drained. It showed in 2 of 21 runs with ``IN_FLIGHT`` 32.
- Requests leave out of the order of section Cipher requests. With partition 1's request side held while two short packets completed on each of channels 74, 83, 103 and 126, all below the pending cap, the second packet of channel 103 (183 bytes) was requested after the first of channel 126 (33 bytes), which had completed 5,000 cycles later.
- The workload of section Throughput on the 64 channels of one partition carried 135.2 to 140.9 Gb/s on RX over ten random streams in both builds, against 151.9 to 154.7 on the present RTL.

Conclusion
----------

Packing removes the loss of short packets and the loss in the one-partition workload without slowing the workload, and the reaction-time reserve removes the loss of 2,048-byte packets.
Together they cost about 2,100 um2 of cells on an outline that has no room for them, and the reserve takes away the progress of other channels that DR-4 guarantees while two channels are held with 2,048-byte packets.
Neither is landed, and the losses stay in ``signoff/pending`` as known misses.
Closing them needs a larger outline for the storage and a larger reassembly buffer than the requirements' 16 KB, or a far-end rule that bounds what it sends in its reaction time.
At 54% utilization, attempt 2's 10,466 um2 of cells and taps and 11,470 um2 of macros ask for a core of about 40,600 um2 instead of 36,359.
Two held channels can each leave up to 27 chunks of late packets behind their cap, so granting one other channel beside them needs 2 x 27 + 27 + 8 = 89 chunks (22 KB) of reassembly buffer, against 64.
Two other ways were not tried.
Sharing the reassembly and pending buffers as one pool of 128 chunks would give the reserve room within the 36 SRAMs, at the price of bank conflicts among four ports.
Cutting every TX burst at 64 bytes would shorten the worst calendar round from 133 to 37 cycles, so the reaction time would fall from 216 to 120 cycles and its reserve to 15 chunks, and the case of DR-4 would need 2 x 15 + 15 + 8 = 53 chunks, while TX would carry at most 8/9 of the PHY's 256 Gb/s, about 228 Gb/s.
``zero_loss_bound.rst`` works both ways out against the held channels of section Cipher requests, and neither keeps them, alone or together.
