Whole runs after the slew fix
=============================

Commit ``72cdabf`` rebuilt the top from its floorplan with the band under partition 2's corner held sparse (``top_slew.rst``).
The partition, its views and every earlier stage were unchanged, with the checksums of the release run of ``29d5297``.
Three runs of the sign-off command judged the result, one after another, in the working checkout's build folder.

Top, whole run
--------------

``signoff run signoff/wrangell.toml --record -j 8`` on commit ``72cdabf`` took 2 hours 26 minutes (8,766 s, the SDC audit being the last to end).
It passed 28 checks, among them every one that had failed or timed out before: electrical (no pin over the slew limit), the SDC audit within its time-out, and the record of its four figures::

    PASS  electrical   13 of 13 items passed, 932 s
    PASS  slack        30 of 30 items passed, 947 s
    PASS  mutants      2 of 2 items passed, 6385 s
    PASS  drc          3 of 3 items passed, 7821 s
    PASS  clocks       13 of 13 items passed, 8763 s
    PASS  sdc          23 of 23 items passed, 8766 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail wrangell_part: no run of its own has judged this GDS; see 'signoff help levels'
    OPEN  goals        5 of 7 items passed, 0 s
            fail bench_rx_one_partition_gbps: 155.3 (at least 200) [open: ...]
            fail bench_tx_one_partition_gbps: 154.8 (at least 200) [open: ...]
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row wrangell:record: remove the row
    SIGNOFF FAIL wrangell (not signed off): 28 passed; failed: levels, record; open: goals

The audit figures are ``timed_endpoints`` 73,896, ``exceptions`` 9, ``excepted_endpoints`` 596 and ``max_delays_ns`` 1, as in the release run, and ``runs/signoff.csv`` now holds them, so the pending row ``wrangell:record`` was removed.

``levels`` failed because the working build folder held no whole run of the partition: the release run's partition run lay in another clone's build folder.
For the same reason the run counted no partition power, and its ``power_mw`` of 121.8 mW is the top's own logic and the PHY's 90 mW only, where the release run gave 496.0 mW with the four partitions.
Both were settled by the next two runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run of ``29d5297``
     - Whole run of ``72cdabf``
   * - Setup at SS (func)
     - +19.6 ps
     - +128.0 ps, ``u_part1/out_burst_end`` to ``u_tx_merge.head_control[14]``
   * - Hold at FF (func, shift)
     - +3.9 ps, +1.0 ps
     - +2.9 ps, +0.3 ps (``scan_in[7]`` into the core reset's AXI-side synchronizer)
   * - Slew at SS
     - 28 pins over, worst 408.2 ps
     - none over, worst 283.1 ps
   * - IR drop, VDD and VSS
     - 1.82% (worst rail)
     - 1.30% and 1.82%
   * - Cell area, wire
     - 11,728 um2, 1,275,483 um
     - 11,774 um2, 1,272,763 um
   * - Mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Coverage, lines and branches
     - 99.9%, 99.7%
     - 99.9%, 99.7%

Partition, whole run
--------------------

``signoff run signoff/wrangell_part.toml --record -j 8`` on commit ``72cdabf`` wrote its run to ``build/signoff/wrangell_part``, where the top's ``levels`` check looks, in 36 minutes (2,150 s)::

    PASS  slack        36 of 36 items passed, 408 s
    PASS  mutants      2 of 2 items passed, 2150 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wrangell_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those already recorded: setup +76.8 ps at SS, hold +5.2 ps, IR drop 0.259%, power 93.95 mW at TT, mutants 27 of 30 and 19 of 20 in control logic, coverage 100% of lines and branches.

Top, power and levels
---------------------

``signoff run signoff/wrangell.toml --only power,levels,record --record`` on commit ``f151bb9`` (the same layouts, with the pending row on the record removed) then took 14 minutes::

    PASS  power        4 of 4 items passed, 851 s
            note: each wrangell_part counts with the 93.95 mW of its own run
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       1 figures were written to runs/signoff.csv, not compared
    figures: power_mw=497.58

``runs/signoff.csv`` holds the figures of these three runs.
On ``72cdabf`` every check of both levels has therefore passed except the top's two goals on one partition, which stay open in ``signoff/pending``.
That verdict comes from three runs and not from one whole run of each level, and no release run was made, since the goals would fail it.
