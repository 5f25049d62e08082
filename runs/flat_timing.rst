Flat timing of both routed levels
=================================

``make flat-timing`` (at 2 threads) timed the top of commit ``72cdabf`` flat through its four partition copies.
The top's netlist and SPEF came from the run of ``signoff run --only slack,electrical`` on that layout, and the partition's from the release run of commit ``29d5297``, whose partition layout has the same checksums as the one that the top now uses.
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
     - +76.3
     - +19.7
     - +131.9
     - +87.0
   * - func
     - FF
     - +353.1
     - +3.1
     - +389.0
     - +33.2
   * - shift
     - SS
     - +304.0
     - +16.8
     - +4,187.0
     - +87.0
   * - shift
     - FF
     - +660.2
     - +0.3
     - +4,537.7
     - +33.2

TNS is 0 in every session.
The worst setup path at SS now lies inside the partitions, from ``u_tag_table.shared_chunks[3]`` to ``u_cipher_req.order_capped[1]`` (+76.3 ps in ``u_part1`` and ``u_part3``, against +76.8 ps in the partition's own sign-off).
The worst setup path across a boundary runs from ``u_part1/out_burst_end`` to the merge's ``head_control[14]`` (+131.9 ps), where the layout of ``fd514d4`` had +21.6 ps from the flow control into ``u_part1``.
The worst hold at FF in the functional mode is between two of the merge's FIFO entries (+3.1 ps), and the worst across a boundary runs from the RX spine's ``upper_word[1][9]`` into ``u_part3/in_chan_q[0]`` (+33.2 ps).
In the shift mode the worst hold is from ``scan_in[7]`` into the first stage of the core reset's AXI-side synchronizer (+0.3 ps).

The layout of commit ``fd514d4`` (the release run of ``29d5297``, ``release_1.rst``) gave setup +21.6 ps at SS and hold +4.0 ps (functional) and +1.1 ps (shift) at FF the same way.

Earlier runs
------------

The same check on the layouts of commit ``30b65d2`` (the partition's of ``07ec753``) passed with setup +32.5 ps at SS and hold +2.9 ps at FF, and one on the layouts of commit ``9084d22`` with setup +29.8 ps and hold +1.4 ps.
