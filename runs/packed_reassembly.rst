Packed reassembly storage, a first built attempt
================================================

A far end that keeps the XOFF rule loses packets for space, because every packet takes at least one whole 256-byte chunk of the reassembly buffer and one queue entry of the request side (``runs/far_end_window.rst``).
This attempt stores the packets of a channel back to back instead, so that a short packet takes about its own size.
It was built on 2026-12-25 in a scratch copy of commit ``6b972ab`` and is not landed.
``runs/packed_reassembly.patch`` holds the whole change (``git diff`` of that copy, 442 lines added and 59 removed in seven files of ``rtl/part``), and ``git apply runs/packed_reassembly.patch`` on ``6b972ab`` rebuilds it.

What changed
------------

- Ingress starts a packet in the channel's last chunk, behind its last packet, while that chunk has room, the channel's last packet completed without a drop, and the channel's handle is unchanged since that packet. Otherwise it takes a free chunk, as before. The context row gains the packet's start word and a bit that says whether the last packet completed.
- Every reassembly write also marks whether its word ends a packet and whether that word is full. A short last word keeps its byte count in its byte 31, which carries no data.
- The allocator keeps each chunk's committed fill and read position. A chunk that is full is freed by the read of its word 7, as before, and a chunk that is not full is released once every packet in it has been read and no packet is being written into it.
- The request side keeps one entry per chunk for the completed packets that start in it, with their count, the next start word, one handle, and the length of the last packet when it runs on into another chunk. The word count of any other packet comes from the end marks, so its pending chunks are reserved exactly, and its tag's length limit for the return check starts from whole words and takes the exact length once its last word has been read. While a packet is held for commit, no other entry of its channel is selected.
- Admission counts the chunks that each packet takes, which is 0 for a packet that starts and ends in the channel's last chunk, and adds the released chunks to the unsent ones. Its rule is otherwise unchanged.

Testbench results
-----------------

``make bench`` and ``make bench-run`` on the scratch copy, seeds 1 to 3:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - ``6b972ab``
     - With the change
   * - ``window_flood``
     - FAIL, 9, 7 and 9 dropped for space
     - PASS, 0 dropped
   * - ``short_flood``
     - FAIL, 9, 8 and 9 dropped
     - PASS, 0 dropped
   * - ``one_partition_no_drops``
     - FAIL, 3, 2 and 1 dropped
     - PASS, 0 dropped
   * - ``long_flood``
     - FAIL, 3, 2 and 3 dropped
     - FAIL, 3, 1 and 3 dropped
   * - ``one_partition``, RX and TX Gb/s
     - 157.0 and 172.2 (seed 1)
     - 166.9 and 178.8, 150.9 and 161.5, 154.6 and 175.6
   * - the other 11 runs of the design's list
     - PASS
     - PASS, except ``handle_race``

``handle_race`` fails in its reclaim phase::

    ERROR cycle 6871: reclaim: channels 84 and 104 still read XON on our calendar 104 cycles after partition 1 fell short

The phase makes admission short with 36 waiting 4-byte packets, each of which took a chunk.
Packed, they take about 5 chunks, so admission is not short and rightly keeps the idle channels in XON.
The phase needs a new load that holds chunks, and 256-byte packets do not serve: one took a run of 33 word slots, and fewer than 36 waited.

``long_flood`` still loses packets, because a 2,048-byte packet takes 8 chunks however it is stored.
A channel that has the spine to itself completes such a packet in about 66 cycles, so in the far end's reaction time it can start more than the two packets that admission reserves for it, and the loss points to the admission rule.
No trace of the lost packets was taken with the change.
A trial reserve for that reaction time, 28 chunks taken from the spare ones in every cycle, removed every drop of ``long_flood`` with seeds 1 to 3.
It also left fewer channels in XON, so that every run failed the bench's check that four channels of an idle partition hold XON together within 700 cycles of the core reset, and ``one_partition_no_drops`` gave 139.4 to 149.5 Gb/s on RX.
A reserve of 12 chunks gave the same failures.

Area and timing
---------------

The partition was synthesized and placed in the scratch copy (``make place-part`` and ``make check-floorplan``)::

    check_floorplan: FAIL utilization: 60.5% (10523 um2 of cells and taps, 11470 um2 of macros, core 36359 um2; target 54 +- 1)
    worst slack max -12.2
    tns max -33.6

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``8ac9129`` (release run of ``fb6d7ee``)
     - With the change
   * - Cells after synthesis
     - 44,550
     - 62,711
   * - Cell area after synthesis, macros left out (um2)
     - 6,839
     - 8,962
   * - Scan flops
     - 14,029
     - 16,334
   * - Utilization on the frozen outline
     - 54.19%
     - 60.5%

The end marks (1,024 flops), the fill and read position of each chunk (512) and the wider request-side entries (512) are most of the 2,305 new flops, and their write decoders and read multiplexers add the rest.
The worst path at placement runs from the chunk owners through the release choice to a channel's last-chunk bit, and a register stage in the release would mend it.
The outline is fixed at 149.958 x 242.460 um, which the limits hold as the partition's die area, so the change does not fit the frozen floorplan by about 6 points of utilization.

Not run
-------

Mutants, coverage, equivalence, the early sign-off, the gate-level runs, the Murphi models and the flow beyond placement were not run on the change.
The context-pipeline model does not know the new row fields, and the message model does not know entries per chunk.

Conclusion
----------

Packing removes the loss of short packets, which is most of case W-1, without slowing the workload.
The loss of 2,048-byte packets needs an admission rule that reserves for the far end's reaction time as well, and that rule costs channels in XON and rate on one partition.
Both together need about 2,100 um2 more cells than the frozen outline leaves, so the fix stays open in ``signoff/pending``.
