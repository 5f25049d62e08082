Release run of commit dfc8ae9
=============================

The release run was made from a clean clone of commit ``dfc8ae9`` with an empty build folder, by ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``.
It took 3 hours 44 minutes (13,451 s) on 15 cores, of which testbench builds of scratch experiments used 2 to 6 at times.
Both levels and the PHY's views were built in about 55 minutes, the partition's sign-off took about 44 minutes, the top's 7,306 s, and the project's checks the last few minutes.
The layouts that it built have the DEF, GDS and netlist checksums of those built at commit ``72cdabf`` in the working checkout (the commits between them change documents only), so every figure of that commit's runs applies to them.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Level
     - Verdict
     - Main figures
   * - ``wrangell_part``
     - SIGNOFF PASS, 29 checks passed
     - setup +76.8 ps at SS, hold +5.2 ps at FF, IR drop 0.259%, power 93.9 mW at TT (estimate), mutants 27 of 30 and 19 of 20 in control logic, coverage 100% of lines and branches
   * - ``wrangell``
     - SIGNOFF FAIL, 30 checks passed
     - setup +128.0 ps at SS, hold +2.9 ps (functional) and +0.3 ps (shift) at FF, IR drop 1.82%, power 497.6 mW at TT (estimate), mutants 28 of 30 and 17 of 20, coverage 99.9% of lines and 99.7% of branches, cell area 11,774 um2
   * - ``make checks``
     - PASS
     - flat timing across both levels: setup +76.3 ps at SS, hold +3.1 ps (functional) and +0.3 ps (shift) at FF; insertion 507.1 ps (SS) and 325.6 ps (FF), skew 51.8 ps (SS) and 63.5 ps (FF); SLVT 3.15% and 18.02%; hold buffers 2.50% and 4.41%; 8 chains at each level; no unknown control output after reset

The top failed one check, on its two open goals::

    FAIL  goals        5 of 7 items passed, 0 s
            fail bench_rx_one_partition_gbps: 155.3 (at least 200) [open: ...]
            fail bench_tx_one_partition_gbps: 154.8 (at least 200) [open: ...]
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL wrangell (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, faults

This is the first single run in which every check of the top but the goals passed, ``levels`` included, since the partition's run came first in the same build folder.
Slew, the SDC audit (``sdc``, ``exceptions``, ``constrained``, ``clocks``) and ``record`` passed, which the release run of commit ``29d5297`` had failed (``release_1.rst``).

Because a release run cannot record, ``runs/signoff.csv`` was not written by this run, and its ``record`` check found the figures equal to those that the file holds.
The hand-off views and their timing against the flat run (``make views``, ``make view-timing``) were not part of this run; they were made from the same layouts at commit ``72cdabf`` (``flat_timing.rst``).

Release 1.0 is not cut and no tag is made, because the two goals stay open (``signoff/pending``).
Since three attempts and the later trials (``one_partition_trials.rst``) missed those goals, release 1.0 was then made from this run without the top's sign-off, and the README says so.
