Flat timing of both routed levels
=================================

``make flat-timing FLAT_OUT_wrangell=build/so_top_t3 FLAT_THREADS=2`` timed the top of commit ``9084d22`` flat through its four partition copies.
The top's netlist and SPEF came from sign-off's run of the timing, crossing, LVS and DRC checks on that layout (``--out build/so_top_t3``), and the partition's from its whole run of the same commit (``build/signoff/wrangell_part``).
Every driver with a load was annotated, and every mode and corner passed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst setup across a partition pin (ps)
     - Worst hold across a partition pin (ps)
   * - func
     - SS
     - +29.8
     - +17.4
     - +138.5
     - +61.3
   * - func
     - FF
     - +335.2
     - +1.4
     - +405.1
     - +21.5
   * - shift
     - SS
     - +288.8
     - +17.4
     - +4,153.6
     - +61.3
   * - shift
     - FF
     - +616.2
     - +1.4
     - +4,521.9
     - +21.5

TNS is 0 in every session.
The worst setup path at SS stays in the top, from ``u_rx_deframer.mode[0]`` to ``u_rx_deframer.ev_malformed[2]``, and the worst across a boundary runs from ``u_part1/out_data[15]`` into the merge's FIFO entries.
The worst hold at FF lies inside the top as well, so no path inside a partition is worse than +1.4 ps when it is timed flat with the top's clock tree and wires.
