Trials toward the one-partition rate
====================================

These testbench runs tried whether the changes of the earlier attempts, combined with larger sizes, bring ``+test=one_partition`` to its goals of 200 Gb/s on RX and TX.
They were made on 2026-12-24 in scratch copies of the RTL and testbench of commit ``303d259``, each built on its own and run with seeds 1 to 3.
None of the changes is kept in the repository.
No combination reached 200 Gb/s on RX, so the goals stay in ``signoff/pending``.

Changes tried
-------------

- R, the response side: the pending allocator keeps a return's chunks at one parity, so that the return's writes and egress's reads each alternate banks across chunk boundaries, and the response FIFO holds 7 words instead of 5. This is the third attempt of ``signoff/pending``, built again.
- S, sizes: ``PENDING_CAP`` 8, ``SHARED_CHUNKS`` 36 and ``IN_FLIGHT`` 32. A pool of 36 chunks keeps the pending buffer's guarantee for two held channels with a maximum packet each (9 x 2 + 36 + 9 = 63 of 64 chunks), one fewer than the three of the specification's 27.
- I, an ideal read: reassembly reads are never refused by the spine's writes, through a second read port that exists only in simulation. The macros have one port, so this row is a bound and not a design.
- X, admission open: partition 3 drives every ``fc_req_xoff`` bit as XON. The bench then fails its own checks (channels in XON without a packet for 476 cycles), and RX measures the reassembly buffer filling, not a steady rate. TX shows what the partition carries behind its request side.

Results
-------

Rows marked with a probe were built with counters in the partition, which changed the simulator's process order and so the draw of each seed (see below), so that differences of about 10 Gb/s between rows are not significant.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Build (seeds 1, 2, 3)
     - ``rx_one_partition_gbps``
     - ``tx_one_partition_gbps``
   * - ``303d259`` (``make bench``, ``doc/verification.rst``)
     - 146.0, 150.0, 152.6
     - 169.0, 174.0, 174.8
   * - R
     - 144.6, 172.3, 149.8
     - 192.9, 210.5, 198.6
   * - R, ``PENDING_CAP`` 8, pool 27
     - 164.5, 164.6, 143.2
     - 184.0, 190.9, 183.6
   * - R, ``PENDING_CAP`` 8, pool 27, ``IN_FLIGHT`` 32
     - 164.3, 165.5, 163.6
     - 184.5, 181.9, 179.8
   * - R, S (probe)
     - 177.8, 174.5, 177.3
     - 196.1, 201.3, 193.8
   * - R, S, I (probe)
     - 188.4, 192.1, 183.7
     - 206.2, 205.0, 195.3
   * - R, S, I, ``PENDING_CAP`` 16, ``IN_FLIGHT`` 48 (probe)
     - 188.5, 184.5, 191.5
     - 198.7, 194.2, 205.9
   * - R, X (probe)
     - 244.0, 244.3, 244.3 (buffer filling)
     - 219.0, 220.5, 210.8
   * - R, S, X (probe)
     - 243.8, 244.3, 244.5 (buffer filling)
     - 221.8, 222.2, 222.2

Diagnosis
---------

With admission open, R raises what the partition carries on TX from the 181 Gb/s of case C-5 to 211 to 222 Gb/s, so it removes the TX cause that ``signoff/pending`` names.
It still leaves RX at 145 to 172 Gb/s with ordinary admission.

A probe of R with S at seed 1, over 500-cycle windows from cycle 1,000 to 3,500, found the request link busy in 60 to 72% of the cycles (302 to 362 words per window).
The spine's writes refused 51 to 82 of the 362 to 455 reassembly reads in each window (14 to 18%), because writes to a bank go first.
In 99 to 238 cycles of each window every one of the 18 to 23 completed packets at the request side belonged to a channel at its cap or parked for the shared pool, and partition 3 held 0.3 to 1.0 channels in XON on average.

With the ideal read, RX rose to 184 to 192 Gb/s and no further, also with caps of 16 and 48 tags.
Then no packet waited for its cap, the waiting packets were parked for the pool, and 13 to 19 of the 64 pending chunks were unreserved.

Closing RX therefore needs more than R and larger sizes: a request side that does not lose reads to the spine's writes (for example one that reads ahead into its prefetch from whichever bank is free), more pending room for the channels in XON than the guarantee for held channels leaves, and an admission rule that keeps more channels in XON than two reserved 2,048-byte packets per channel allow in 64 reassembly chunks.
That is an architectural change across admission, the request side and the pending buffer, with its own review, models and a whole sign-off of both levels, and it was not started.

Draws that depend on the build
------------------------------

The four cipher models draw from the bench's one random stream in the same clock edge, in an order that the simulator chooses for each build, so a seed named a different draw in builds that differ only in probe counters (``doc/verification.rst``, known misses).
In two further scratch builds, of R with and without the probe counters, each cipher model drew from a stream of its own, seeded from the run's seed and its partition.
Both builds then gave the same figures for ``one_partition`` with seeds 1 to 3 (RX 173.6, 159.7 and 156.2, TX 200.1, 202.6 and 195.1 Gb/s) and for ``workload`` with seed 1 (RX 244.0, TX 242.1 Gb/s).
That change of the bench is not kept either, because it gives every run a new draw, and with it every figure that the release run and ``runs/signoff.csv`` hold.
It was made in the bench afterwards, with a stream for the RX words as well (Wrangell-ILKN Test Plan, section Results).
