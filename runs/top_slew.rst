Top slew after routing
======================

The top's whole run of commit ``ee34e93`` failed one check on slew::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 28 pins over; worst rebuffer1829/A 0.4082 ns (at most 0.32),
              u_tx_merge.g_part[2].g_entry[2].value[164]$_DFF_P_/D 0.3898 ns (at most 0.32)
            fail slew/func/TT: 25 pins over
            fail slew/func/FF: 25 pins over

Cause
-----

The routed layout before the ECO (``6_route.odb``), timed on extracted wires at SS, has the same 55 load pins over 320 ps as the final one.
The misses therefore come from routing, not from the ECO's setup buffers, as the closure record first assumed.
Every net over the limit carries partition 2's egress bus from the partition's spine-side pins (x = 222.2 um, y = 112 to 124 um) to the merge's FIFO entries for partition 2, which are placed in the band below the partition (near x = 277 um, y = 84 um).
The wires run down the spine, round the partition's lower-left corner at (222.0, 105.0) and right under the partition, and the router detours them through the crowded bottom of the spine.
``net12488``, for example, leaves its driver at (215, 128) to the left on M4 as far as x = 186 um, runs down to y = 73 um on M3 and M5, comes back right and up to y = 100 um at x = 240 um, and only then runs right to its loads.
The global route's count at the bottom of the lower partition row (y = 105.024 um) has 1,920 nets across the spine on 3,669 free upright tracks (52%).

.. list-table::
   :header-rows: 1

   * - Net
     - Between pins
     - Routed
     - Wire load
     - Slew at the load
   * - ``net12488`` (BUFx10 to eight FIFO entries of bit 164)
     - 106 um
     - 233 um (M4 106, M5 51, M3 36, M7 20, M2 12, M6 8)
     - 42.6 fF
     - 410 ps
   * - ``_016739_`` (``out_data[233]`` to one buffer)
     - 99 um
     - 161 um
     - 34.1 fF
     - 444 ps

The figures are from the flow's own timing session on that database at SS, with the design's constraints and the flow's extraction rules.

Attempts
--------

Four fixes were tried, each judged on the layout it produced, and a fifth and a sixth at global route.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Attempt
     - Slew after it (SS, load pins over 280 ps)
     - Routing
     - Timing (flow, extracted)
   * - 1. The ECO buffers each net over 280 ps (36 nets) at the midpoint between its driver and the middle of its loads, moved out of any block's keep-out ring.
     - 3 pins, worst 317.7 ps
     - 9 shorts left at partition 2's lower-left corner after one router call (19 minutes)
     - setup +34.3 ps, hold +5.1 ps
   * - 2. As 1, with each buffer halfway along the path round the block's corner, and the router called again while violations remain.
     - not measured
     - 14 shorts after the first call, 14 to 15 through the second; stopped
     - not measured
   * - 3. The route stage buffers each net over 250 ps on the global routes (62 nets) before detailed routing (commit ``b7e1c81``).
     - 119 pins, worst 411.9 ps
     - 4 shorts at the same corner; the stage stopped
     - not measured
   * - 4. As 2, and the ECO also takes the wires off every signal net near the corners that the buffered nets turn round (3,593 nets).
     - 244 pins, worst 417.1 ps
     - no violation after the second router call
     - setup +44.3 ps, hold +4.4 ps

A fifth try changed the floorplan and was judged at global route.
A region under the spine, from y = 116 to 256 um, took the merge's FIFO entries for the upper partitions 1 and 3, whose buses come down the spine, so that the band held only the other two.
The band's use fell from about 46% to 23%, but the cut at the bottom of the lower partition row then carried 4,711 nets on 3,669 free upright tracks (128%, against 1,920 and 52% before), since both the writes and the reads of those FIFOs crossed it.
Global routing ended with 76,112 tracks of overflow and setup at -297.6 ps, so the run was stopped there and the change dropped.

A sixth try, on commit ``8180ef5``, gave each partition's merge FIFO a region of its own in the band, in the order in which the egress buses reach it: partition 0 under the spine's left half, partition 2 under its right half and partition 2's corner, and partitions 3 and 1 further right.
The placement of the commit's layout had mixed the four FIFOs over the same 140 um of the band (medians near x = 238 um for all four), so that each bit's eight entries were spread out and partition 2's nets ran far to the right.
With the regions, global routing ended with 814 tracks of overflow, against 2 before, 1,708,259 um of wire, against 1,456,511, and setup at -226.4 ps at SS.
The worst paths ran from the head control flops of one partition through the round robin to the crossbar's output flops (``u_tx_merge.head_control[5]`` to ``u_tx_merge.m_data[86]``), which now had to span the four regions.
The run was stopped at global route and the change dropped.

Only 7 of the 33 nets over 280 ps after extraction had shown over 280 ps on the global routes, which is why attempt 3 buffered the wrong nets.
Attempts 1, 2 and 4 ran uncommitted versions of the ECO script on the routed database of commit ``a568a10``.
Commit ``893cb42`` takes attempt 3 back, so that the flow again builds the layout that routes clean and misses slew at 28 pins.

Every routed attempt left shorts at partition 2's corner or moved the detours to other nets of the same bus.
The cause lies in the floorplan rather than in any one net: partition 2's 256-bit bus leaves the partition 7 to 20 um above its corner and must cross the bottom of the spine, where the other egress buses, the RX spine's bottom registers and the merge meet, before it turns into the band under the partition.
A fix must give that area more room before placement, for example by spreading the merge's FIFO entries for partition 2 along the band under the partition with a lower density near the spine, and rebuilding the top from its floorplan.

Fix
---

The placement of commit ``fd514d4`` showed where the room was missing.
Standard cells filled 80% of the band under the spine's right edge (x = 200 to 222 um, y = 80 to 95 um) and 61% of the band under partition 2's corner (x = 222 to 260 um, y = 84 to 105 um), but only 29% of the spine's foot above them, where the density cap of 40% already held.
The merge's global placement had packed its cells toward the spine, where three of the four egress buses come down, so the bus of partition 2 found no free vertical tracks where it had to turn down and right.

The seventh try, committed with this record, rebuilds the top from its floorplan with two changes.
Global placement caps the density at 40% in the band under the right-hand corner as well, from 20 um left of the corner to 40 um right of it and 30 um down, and the spine's first register stage keeps to the middle 24 um of the spine, like the stages at the rows, instead of the spine's full width.
The merge region, the other units and the partitions stay where they were.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fd514d4``
     - With the fix
   * - Cell area, band under the spine's right edge (x 200 to 222, y 80 to 95 um)
     - 264 of 330 um2
     - 138 of 330 um2
   * - Cell area, band under partition 2's corner (x 222 to 260, y 84 to 105 um)
     - 484 of 798 um2
     - 195 of 798 um2
   * - Global route: overflow at the end, wire, die above 100%
     - 2 tracks, 1,456,511 um, 2.3%
     - 0, 1,439,915 um, 0.8%
   * - Global route: setup at SS (flow)
     - -62.2 ps
     - +56.7 ps
   * - Detailed route: violations, time on 8 threads
     - 0, about 1,000 s
     - 0, 1,954 s
   * - Routed wire of the net to bit 164 of partition 2's FIFO entries
     - 233.2 um
     - 59.0 um
   * - Sign-off slew at SS (``--only slack,electrical``)
     - 28 pins over, worst 408.2 ps
     - none over, worst 283.1 ps at ``rebuffer17802/A``
   * - Sign-off setup at SS, hold at FF
     - +19.6 ps, +1.0 ps (shift)
     - +128.0 ps, +0.3 ps (shift)

The figures of ``fd514d4`` come from its release run and from the flow's own reports of the same layout, those of the fix from the flow's reports and from ``signoff run --only slack,electrical`` on the rebuilt top, whose electrical check passed every item and failed only on the pending row, which then had nothing left to cover::

    FAIL  electrical   13 of 14 items passed, 1374 s
            fail pending/*: nothing fails under the pending row wrangell:electrical: remove the row
    PASS  slack        30 of 30 items passed, 1377 s
    figures: period_ns=1 setup_slack_ns=0.12795 hold_slack_ns=0.000279

The row was removed.
The worst hold path is the same port-budget path as before (``scan_in[7]`` into a reset synchronizer's first stage in shift mode at FF), now 0.3 ps above its limit instead of 1.0 ps.
The detailed router needed about twice its earlier time, most of it in passes that started with 16 to 36 violations, and ended with none.
