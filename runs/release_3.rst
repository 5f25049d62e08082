Release run of commit fb6d7ee
=============================

The release run was made from a clean clone of commit ``fb6d7ee`` with an empty build folder, by ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``.
It took 2 hours 13 minutes (7,995 s) on 15 cores, which a CI run in another clean clone shared for its first 5 minutes.
Both levels and the PHY's views were built in 27 minutes, the partition's sign-off took 23 minutes, the top's 81 minutes, and the project's checks the last 2 minutes.

The design is that of commit ``8ac9129``, because the commits between change documents, records, a comment in ``tools/`` and a known miss of the testbench that the design's list leaves out.
The layouts that it built have the checksums of those of the whole run of ``8ac9129`` (``signoff_register_decode.rst``), from which the hand-off views were made::

    45a1445b48a29aee085c4f3690b8568e  wrangell_part/final.def
    254dcc4b65ccd7c8a2699a56e463cd05  wrangell_part/final.gds
    90c0bc7834c40a27b4db24003019df34  wrangell/6_final.def
    7aae8c7c87d5f4acaefee1c47e624a6a  wrangell/6_final.gds

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Level
     - Verdict
     - Main figures
   * - ``wrangell_part``
     - SIGNOFF PASS, 28 checks passed
     - setup +39.3 ps at SS, hold +6.4 ps at FF, IR drop 0.259%, power 94.3 mW at TT (estimate), mutants 27 of 30 and 19 of 20 in control logic (survivors 1, 2, 19 and 107), cell area 8,830 um2
   * - ``wrangell``
     - SIGNOFF FAIL, 29 checks passed
     - setup +32.1 ps at SS, hold +3.3 ps at FF in both modes, IR drop 1.82%, power 498.4 mW at TT (estimate), mutants 28 of 30 and 18 of 20 (survivors 6, 26, 92 and 95), cell area 11,852 um2
   * - ``make checks``
     - PASS
     - flat timing across both levels: setup +34.9 ps at SS, hold +3.2 ps (functional) and +1.3 ps (shift) at FF; utilization 54.19%; SLVT 2.53% and 18.38%; hold buffers 2.95% and 4.32%; 8 chains at each level and 40 in all; 23 control outputs known after reset

Every figure that the sign-off reports equals that of the whole run of ``8ac9129`` but the simulators' run times.
The top failed one check, on its two open goals::

    FAIL  goals        5 of 7 items passed, 0 s
            fail bench_rx_one_partition_gbps: 157 (at least 200) [open: ...]
            fail bench_tx_one_partition_gbps: 172.2 (at least 200) [open: ...]
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL wrangell (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, antenna, faults

A release run judges the pending goals as failures, which the whole run of ``8ac9129`` listed as open, and it runs ``record``, which compared the figures with ``runs/signoff.csv`` and found them equal.
The clone has no locked limits beside it, so ``lock`` was not applicable there. CI compares the lock in the working checkout.
``make signoff`` exited with status 2 because the top failed, after ``make checks`` had passed.

The hand-off views and their timing against the flat run (``make views``, ``make view-timing``) were not run again, because the layouts are those from which the whole run of ``8ac9129`` made them.
The testbench's known misses are outside the sign-off and were not part of this run. On the same RTL ``window_flood`` loses 9, 7 and 9 packets and ``one_partition_no_drops`` 3, 2 and 1 with seeds 1 to 3 (``far_end_window.rst``).

Release 1.1 is made from this run without the top's sign-off, as release 1.0 was, because the goals stay open after three attempts (``one_partition_trials.rst``), and no tag is made.
