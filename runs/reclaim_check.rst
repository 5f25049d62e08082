A reclaim check for the top's mutant 92
=======================================

Mutant 92 of the top's draw sticks bit 4 of the reclaim pointer's increment at 0 in partition 1, so the pointer turns through channels 64 to 79 only.
It survived every whole run, because no run built a short partition with an idle XON channel above 79, and no check judged the time to a reclaim (Wrangell-ILKN Specification, section Admission).

The check
---------

A phase at the end of ``handle_race`` has the far end hold every channel of partition 1 in XOFF but 69, 84 and 104.
Once all three read XON on our calendar, 84 and 104 send one 64-byte packet each, which restarts their idle timers, and 69 sends 48 packets of 4 bytes back to back.
Channel 69 is put in XOFF at its pending cap, and from the cycle in which 36 of its packets wait for their requests the partition has at most 28 unsent chunks against the 32 that the two idle channels reserve.
The first calendar slot of 84 and of 104 that comes 104 cycles later must show one of them in XOFF.
The bound adds 16 cycles from the RX pins to admission, 3 for the sums and the short flag, 63 pointer steps, 4 holdoffs of 3 cycles, 1 to the register and 9 to the TX pins.

The first version waited for 69 and three idle channels (84, 104 and 124) in XON, each idle one granted within the last 50 cycles on our calendar, and failed with seeds 1 to 3 ("reclaim: the flood channel and the three idle channels never held XON together with fresh grants").
With 61 channels held, the room lets three channels hold XON, and the grant pointer gives a withdrawn idle channel XON again within a few cycles, often before its calendar slot has shown the XOFF, so our calendar showed neither the withdrawal nor a fresh grant.
With two idle channels (84 and 104) and the same wait, seed 1 passed, seed 2 found no such moment, and seed 3 tripped the bench's idle limit ("channel 104 has held XON for 476 cycles without a packet"), which the phase therefore leaves unjudged in partition 1.
The packets of the idle channels replace the fresh grants, because an idle timer cannot withdraw a channel until 257 cycles after its last packet.

Results
-------

``make bench-run TEST=handle_race`` on the RTL, and the same run of a bench built from the top draw's files with the draw's command and this bench (``+signoff_mutant=92``, and without a mutant):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Design
     - Seed 1
     - Seed 2
     - Seed 3
   * - RTL
     - PASS, 10,697 cycles, 84 XOFF
     - PASS, 10,313 cycles, 104 XOFF
     - PASS, 10,729 cycles, 84 XOFF
   * - mutated netlist, no mutant
     - PASS, 84 XOFF
     - PASS, 104 XOFF
     - PASS, 84 XOFF
   * - mutated netlist, mutant 92
     - FAIL, both XON
     - FAIL, both XON
     - FAIL, both XON

The mutant's failure reads "reclaim: channels 84 and 104 still read XON on our calendar 104 cycles after partition 1 fell short".
``make bench`` passed the 12 runs of the design's list with seed 1 and the figures of before, ``handle_race`` aside.

``signoff run signoff/wrangell.toml --only design,bench,coverage,mutants -j 7`` then caught 28 of 30 (93.3%) and 19 of 20 in control logic (95%), against 28 and 18 in the whole run of ``8ac9129``, with survivors 6, 26 and 95, and mutant 92 caught by ``handle_race``.
The partition's command caught 27 of 30 and 19 of 20, with survivors 1, 2, 19 and 107 as before, and coverage was 99.9% of lines and 99.7% of branches at the top and 100% at the partition.
On the layouts of the release run of ``fb6d7ee``, whose checkout was brought to commit ``d62e39e`` with nothing rebuilt, ``signoff run signoff/wrangell_part.toml --only gatesim`` passed 22 of 22 items and the top's command 24 of 24, so the gate-level runs pass with this bench. No layout was built and no other check was run on it.

A trial for the partition's mutant 1
------------------------------------

Mutant 1 of the partition's draw makes the eligible flag of order queue entry 36 read the held flag of entry 4.
A second phase on the same setup, not kept, queued 44 packets of 4 bytes on channel 69 and one 64-byte packet of channel 84 or 104 at each new count of 30 to 40 waiting packets.
It passed on the RTL with seeds 1 to 3 (14,485, 14,101 and 14,553 cycles with both phases), and a probe of the RTL with seed 1 showed entry 36 held once, a packet of channel 104 with 37 entries queued.
The partition's mutated netlist, built with the draw's command, passed with mutant 1 and without it, with 329 requests and 329 deliveries each time, so the phase caught nothing and was removed. Why the held entry led to no second selection was not traced.
