Whole runs after the register decode
====================================

Commit ``37fb408`` decodes the partition's own registers by word (``{cfg_addr[11:2], 2'b00}``), so that reads with address bits 1:0 set return the aligned register.
The partition's netlist changed, so both levels were built again from a clean clone and judged by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``.
Three whole runs followed, each on the layouts that its own commit built.

Structure: the partition's address bits 1:0
-------------------------------------------

The whole run of commit ``0e521fc`` failed the partition on one check::

    FAIL  structure    unread_input: cfg_addr[0], cfg_addr[1]

Every other check of the partition passed (26), with setup +68.9 ps at SS and hold +5.0 ps at FF.
The two bits are read by no logic now, which is what the Wrangell-ILKN Interface, section Ports of wrangell, asks of the register port, since bits 1:0 of an address are ignored.
Commit ``47123d9`` lists both under ``[[allow]]`` in ``signoff/wrangell_part.toml`` with that reason.
The top's run was cut off by a restart of the machine before its timing audit ended.

Slew and the SRAM clock lead
----------------------------

The whole run of commit ``ccf1657`` gave the partition SIGNOFF PASS (27 checks) with the same layout and figures as the run above.
The top failed one item of ``electrical``, and ``make checks`` then stopped at the clock check::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst load_slew13431/A 0.3446 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst load_slew13431/A 0.3446 ns (at most 0.32)
    SIGNOFF FAIL wrangell (not signed off): 27 passed; failed: electrical; open: goals

    check_clocks: FAIL memory lead: 10 SRAM clock pins lead the registers that launch into them
      by -2.8 (u_ingress_side.u_ingress.u_context.u_macro/wclk) to 101.2 ps
      (u_ingress_side.u_buffer.g_bank[0].u_low.u_macro/clk); limit 0 to 100 ps

The pin over the slew limit is the load of partition 2's ``out_data[147]``, whose wire leaves the partition at (222.2, 145.6) um and runs round the partition's lower-left corner to a buffer at (246.7, 97.3) um, in the area of Top slew after routing.
The router's own extracted timing of the same layout showed that pin at 371.4 ps and two more just over 320 ps, and the ECO stage on the routed top repaired only setup and hold.
Commit ``3ed27b6`` adds a slew and load repair with a 15% margin to that stage, ahead of the setup repair.
A first version with the router's coupling cures left on added 500 buffers on 499 nets and resized 177 cells, and the router counted 322 of those nets as needing sharper edges against coupling; its detailed route rose from 10 to 39 violations after 24 passes, so it was stopped.
Without those cures (``tools/hooks/pnr_eco.tcl``, commit ``f1dc4ba``) the repair added 23 buffers on 21 nets, the route ended clean, and no pin stayed over the limit in the router's timing.

The partition's tree hangs each SRAM clock pin behind a buffer of its own, aimed at a lead over the registers that launch into its inputs at the fast corner on placement parasitics.
Routing had moved that lead by +6 to +20 ps from the aim of 30 ps, so the slow corner's lead of the reassembly buffer's bank 0 low macro came to 101.2 ps.
The register file's write clock had taken one BUFx2 delay buffer, which adds 30 to 40 ps behind an SRAM pin, and arrived 17.6 ps late instead of 22.5 ps early, so its lead was negative at the slow corner.
Commit ``8ac9129`` aims at 22 ps and lets each delay step choose among BUFx2 (RVT), BUFx4 and BUFx12 (LVT), keeping the one nearest the aim, with lateness counting three times as in the choice of tree net, or none.

.. list-table::
   :header-rows: 1

   * - Figure (routed, router's extraction)
     - ``ccf1657``
     - Scratch build of ``8ac9129``
   * - SRAM clock lead at SS
     - -2.8 to 101.2 ps
     - 11.8 to 72.9 ps
   * - SRAM clock lead at FF
     - 12.6 to 50.3 ps
     - 20.5 to 36.0 ps
   * - Partition setup at SS, hold at FF (flow)
     - +53.0, +5.3 ps
     - +24.8, +6.7 ps
   * - Top after its ECO: setup at SS, hold at FF (flow)
     - +46.3, +5.1 ps
     - +52.9, +4.4 ps
   * - Insertion and skew over both levels at SS
     - 567.1, 49.4 ps
     - 507.3, 67.8 ps

The scratch build ran at 6 threads from the commit's content in a second checkout, with ``make eco-top`` and ``make check-clocks``.
Its worst partition setup path runs from ``u_ingress.pkt_chan[1]`` to an admission timer, whose capture clock came out 33 ps earlier than the launch in the new tree.

Whole run of commit 8ac9129
---------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of commit ``8ac9129`` built both levels, ran the sign-off of each and the project's own checks, and was followed by ``make views`` and ``make view-timing`` on the same layouts.
The partition's DEF has the checksum of the scratch build above, so the scratch figures are those of this layout.
It took 1 hour 55 minutes to the end of ``make checks`` on 15 cores, of which a CI run and a scratch build used up to 10 in the first 10 minutes, and the top's sign-off alone took 3,604 s::

    SIGNOFF PASS wrangell_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  electrical   13 of 13 items passed, 387 s
    OPEN  goals        5 of 7 items passed, 0 s
    SIGNOFF OPEN wrangell (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, faults, record
    check_clocks: pass memory lead: 10 SRAM clock pins lead the registers that launch into them by 11.8
      (u_ingress_side.u_buffer.g_bank[1].u_low.u_macro/clk) to 72.9 ps (u_ingress_side.u_buffer.g_bank[0].u_low.u_macro/clk); limit 0 to 100 ps
    check_scan: PASS 40 chains

``lock`` was not applicable in the clean clone, which has no locked limits beside it.
The top's ECO repaired two slew misses with two buffers, and its worst slew at sign-off is 318.7 ps at ``u_tx_merge.m_data[103]``'s scan enable pin, 1.3 ps inside the limit.
The new partition tree cost setup, 39.3 ps against 68.9 ps, on the admission timer path named above, and the top's worst setup path (+32.1 ps) now leaves partition 3's ``fc_req_xoff[31]`` pin for the flow control's XOFF request register.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ccf1657``
     - ``8ac9129``
   * - Partition: setup at SS, hold at FF
     - +68.9, +5.0 ps
     - +39.3, +6.4 ps
   * - Top: setup at SS, hold at FF (functional, shift)
     - +62.5, +2.8, +2.6 ps
     - +32.1, +3.3, +3.3 ps
   * - Top: slew over 320 ps at SS
     - 1 pin, 344.6 ps
     - none, worst 318.7 ps
   * - Flat timing over both levels: setup at SS, hold at FF (functional, shift)
     - not run
     - +34.9, +3.2, +1.3 ps
   * - Cell area, partition and top
     - 8,777 and 11,719 um2
     - 8,830 and 11,852 um2
   * - Power at TT, partition and top (estimate)
     - 94.2 and 496.7 mW
     - 94.3 and 498.4 mW
   * - SLVT share, hold-buffer share (partition, top)
     - 1.85%, 2.94%; 12.13%, 5.64%
     - 2.53%, 2.95%; 18.38%, 4.32%
   * - Mutants, partition and top (all, control)
     - 27 of 30, 19 of 20; 28 of 30, 18 of 20
     - 27 of 30, 19 of 20; 28 of 30, 18 of 20
   * - Scan shift (``make check-scan``)
     - not run
     - 8 chains of the partition, 40 of the top (8 own, 32 through the four copies)

The bench figures did not move: the workload 244.6 and 242.5 Gb/s, one partition 157.0 and 172.2 Gb/s, XOFF 16 cycles.
The top's mutant survivors were 6, 26, 92 and 95, and the partition's 1, 2, 19 and 107, as in the earlier runs of the same bench.

The delivered functional SDC of each level was read in OpenSTA (``sta``) on these views, with SS Liberty, the views' netlist and SS SPEF, and with the sign-off's installation folder hidden under an empty mount (``unshare -m``).
Both read without an error, and the worst setup slack came out at +39.33 ps for the partition and +32.10 ps for the top, the sign-off's figures.
``make view-timing`` compared the views with flat timing in the functional mode and passed (Wrangell-ILKN Integration Notes, section View-based timing).

Not run
-------

No release run (``--release``) was made of commit ``8ac9129``; it would fail on the open goals.
The ``make check-scan`` and flat timing of the run of ``ccf1657`` did not run, because ``make checks`` stopped at the clock check.
