Release run of commit 16a528b on a new build machine
====================================================

The release run was made from a clean clone of commit ``16a528b`` with an empty build folder, by ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, on a build machine that had not built the design before (15 cores, 48 GiB, ``signoff`` 1.6d).
It took 2 hours 5 minutes, from 00:32 to 02:37, which a CI run in another clean clone shared for its first 6 minutes.
Both levels and the PHY's views were built in 25 minutes, the partition's sign-off took 24 minutes, the top's 74 minutes, and the project's checks the last 2 minutes.

The design is that of commit ``8ac9129``, because the commits between change documents, records, a comment in ``tools/`` and known misses of the testbench that the design's list leaves out.
The layouts that it built have the checksums of those of the whole run of ``8ac9129`` (``signoff_register_decode.rst``) and of the release run of ``fb6d7ee`` (``release_3.rst``)::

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
     - ``record`` passed 20 of 20 items, so every recorded figure equals that of ``runs/signoff.csv``; mutant survivors 1, 2, 19 and 107
   * - ``wrangell``
     - SIGNOFF FAIL, 29 checks passed
     - ``record`` passed 23 of 23 items; ``goals`` failed on the two open goals alone
   * - ``make checks``
     - PASS
     - flat timing across both levels: setup +34.9 ps at SS, hold +3.2 ps (functional) and +1.3 ps (shift) at FF; 40 scan chains pass; 23 control outputs known after reset

The top failed one check, on its two open goals, as in ``release_3.rst``::

    FAIL  goals        5 of 7 items passed, 0 s
            fail bench_rx_one_partition_gbps: 157 (at least 200) [open: ...]
            fail bench_tx_one_partition_gbps: 172.2 (at least 200) [open: ...]
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL wrangell (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, antenna, faults

``make signoff`` exited with status 2 because the top failed, after ``make checks`` had passed.
The clone has no locked limits beside it, so ``lock`` was not applicable there.
The hand-off views and their timing against the flat run (``make views``, ``make view-timing``) were not run again, because the layouts are those from which the whole run of ``8ac9129`` made them.
The testbench's known misses are outside the sign-off and were not part of this run.

The run shows that the committed files rebuild the same layouts and figures on another machine of the same kind.
Release 1.1 stays the design of commit ``fb6d7ee``, and no new release is made, because the design has not changed.
