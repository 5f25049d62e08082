Flat timing of both routed levels
=================================

``make flat-timing FLAT_THREADS=2`` timed the top of commit ``30b65d2`` flat through its four partition copies.
The top's netlist and SPEF came from its whole sign-off run of that commit (``build/signoff/wrangell``), and the partition's from its whole run of commit ``07ec753`` (``build/signoff/wrangell_part``), whose layout the later commits leave unchanged.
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
     - +32.5
     - +17.8
     - +67.4
     - +61.3
   * - func
     - FF
     - +340.0
     - +2.9
     - +405.1
     - +6.9
   * - shift
     - SS
     - +303.8
     - +17.8
     - +4,176.7
     - +61.3
   * - shift
     - FF
     - +636.1
     - +2.9
     - +4,534.6
     - +6.9

TNS is 0 in every session.
The worst setup path at SS stays in the top, from ``u_rx_deframer.mode[1]`` to ``u_rx_deframer.ev_malformed[2]``, and the worst across a boundary runs from ``u_part3/out_data[61]`` into the merge's FIFO entries.
The worst hold at FF is a scan link between two of the merge's FIFO entries, and the worst across a boundary runs from the merge's credit register into ``u_part0/credit_q`` (+6.9 ps).
No path inside a partition is worse than +2.9 ps when it is timed flat with the top's clock tree and wires.

An earlier run on the layouts of commit ``9084d22`` (the top's timing-only sign-off run, ``build/so_top_t3``) also passed, with setup +29.8 ps at SS and hold +1.4 ps at FF.
