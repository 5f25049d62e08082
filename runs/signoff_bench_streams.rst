Whole runs after the bench's random streams
===========================================

Commit ``47c3e80`` gave the far end's RX words, each of the four cipher cluster models and the test a random stream of their own, so that a seed names one draw in every build (Wrangell-ILKN Test Plan, section Results).
Before, the RX words and the clusters drew from one stream in the same clock edge, and the sign-off's build and ``tb/bench.mk``'s build of the same RTL gave ``one_partition`` 155.3 and 154.8 Gb/s against 146.0 and 169.0 Gb/s with seed 1.
After it, ``signoff run signoff/wrangell.toml --only bench`` gave exactly the figures of ``tb/bench.mk``'s build.
The RTL, the flow and the layouts did not change, so these runs judged the layouts of the release run of ``dfc8ae9`` again, rebuilt in the working checkout's build folder with the same stamps.

Partition mutants below the bar
-------------------------------

CI on commit ``47c3e80`` failed, on the partition's mutant draw::

    FAIL  mutants      1 of 2 items passed, 733 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The new draws no longer caught mutants 17, 20 and 90, which the shared stream had caught only by its draw.
A whole run of ``make signoff`` started on that commit was stopped, since its partition run would fail the same way.
Commit ``073adc2`` added three directed phases to the bench, each seen to catch its mutant with seeds 1 to 3 in a bench built from the draw's files with the draw's command, and to pass without it:

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Mutant
     - Change
     - Phase and failing line (seed 1)
   * - 20
     - ``reasm_alloc``: chunk 25 of packet parity 1 kept at a drop
     - Drop sweep of ``admission``: "partition 1 has 45 reassembly chunks free after drop 1 of channel 81 above 18 waiting packets, not 46"
   * - 17
     - ``cipher_req``: the sweep never takes channel 48 back from the pool
     - Park sweep of ``interleave``: "channels 48 still had packets 8000 cycles after their XON"
   * - 90
     - ``admission``: ``finished[7]`` inverted where a completion revokes XON
     - Open sweep of ``replay``: "channels 68, 69, 70, 71 did not all hold a packet open in 3000 cycles"

The first version of the park sweep did not catch mutant 17.
It completed the packets before the far end held the channels, so the first five took their own places, the pool's packets then used up every tag rather than the pool's 12, and the held packet waited for a tag instead of being parked.
The final version holds the channels first, so that every packet needs the pool.

The top's draw on commit ``47c3e80`` (``signoff run signoff/wrangell.toml --only mutants -j 6``, 1,503 s) caught 28 of 30 and 17 of 20, with the survivors of its earlier draws, 6, 26, 92, 95 and 109.

Partition, whole run
--------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit ``073adc2`` ran the partition first, in 61 minutes::

    PASS  bench        14 of 14 items passed, 1100 s
            note: the runs took 83 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      22 of 22 items passed, 2395 s
    PASS  mutants      2 of 2 items passed, 2815 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wrangell_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its draw caught 27 of 30 (90%) and 19 of 20 in control logic (95%), with the survivors 1, 2, 19 and 107 of the release run.
Timing, layout and the other checks gave the release run's figures.
The workload's new draw moved the partition's power from 93.9 to 94.3 mW at TT (estimate).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run of ``dfc8ae9``
     - Whole run of ``073adc2``
   * - ``bench_rx_gbps``, ``bench_tx_gbps``
     - 245.0, 242.8
     - 244.6, 242.5
   * - ``bench_cycles`` (workload)
     - 10,049
     - 9,921
   * - ``bench_one_channel_gbps``
     - 121.4
     - 121.5
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Power at TT (estimate)
     - 93.9 mW
     - 94.3 mW

The bench runs took 83 s in all in the partition's run, against 52 s in the top's bench check on commit ``47c3e80``, before the three phases, and the check notes this as slowing the gate-level and mutant checks.
``.ci/run`` passed on commit ``073adc2`` in 835 s, while the top's run used 8 of the 15 cores.

Top, whole run
--------------

The top's run followed in the same build folder and took 2 hours 45 minutes (9,911 s, the SDC audit being the last to end)::

    PASS  bench        16 of 16 items passed, 1035 s
    PASS  gatesim      24 of 24 items passed, 3222 s
    PASS  mutants      2 of 2 items passed, 6333 s
    PASS  drc          3 of 3 items passed, 7890 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        5 of 7 items passed, 0 s
            fail bench_rx_one_partition_gbps: 157 (at least 200) [open: ...]
            fail bench_tx_one_partition_gbps: 172.2 (at least 200) [open: ...]
    SIGNOFF OPEN wrangell (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, faults, record

Every check but ``goals`` passed, and ``goals`` failed only on its two pending rows, whose figures are now 157.0 and 172.2 Gb/s against 200.
The draw caught 28 of 30 and 18 of 20 in control logic, with the survivors 6 and 26 and, in control logic, 92 and 95.
Mutant 109, a survivor of every earlier draw of the top, is now caught, by one of the three new phases; which one was not looked up.
Only the bench figures and power moved in ``runs/signoff.csv``: RX and TX 244.6 and 242.5 Gb/s, power 498.9 mW at TT (estimate, 497.6 before).

The project's own checks ran after the top's run in the same ``make signoff`` and passed with the release run's figures: flat timing across both levels +76.3 ps setup at SS and +3.1 ps (functional) and +0.3 ps (shift) hold at FF, 8 chains at each level, and 23 control outputs known after reset.
The whole ``make signoff`` took 3 hours 38 minutes (13,096 s).
