Top closure and second whole run
================================

The first whole run of the top (commit ``92e5a82``, ``signoff_top_1.rst``) left hold misses at 12,823 scan links, a setup miss of 0.5 ps, a slew and three unbuffered ports, the mutant bars, and a DRC deck that ran out of memory.
Each was traced to its cause on the layouts of the commits below, with ``--only`` runs of the sign-off command in folders of their own, before the second whole run.

Clock reconvergence through the PHY
-----------------------------------

Launch and capture of the failing links shared their clock path down to the leaf buffer behind one clock gate, yet sign-off credited 1 ps of clock reconvergence pessimism where the early and late arrivals at that leaf differ by 45 ps at FF::

     -0.0010    0.3698   clock reconvergence pessimism
                        -0.0365   slack (VIOLATED)

The same database, SPEF and libraries in a session of the timer gave the same figure, and 46.4 ps of credit with the clock created on ``u_phy/clk_out`` instead of ``phy_refclk``.
A copy of the PHY's fast view without its RX and TX arcs also gave full credit, and one with those arcs related to ``refclk`` gave none, so the timer ends the common clock path at a pin that clocks a cell's own arcs.
Commit ``80f90a7`` created ``core_clk`` on ``clk_out``, and commit ``f14c0a1`` made ``phy_refclk`` the reference clock from which ``core_clk`` is generated there, after the ``sdc`` and ``constrained`` checks had failed on an unclocked ``phy_refclk``.

.. list-table:: Hold at FF on the routed top of commit ``a54e881``
   :header-rows: 1

   * - Clock definition
     - Worst hold (ps)
     - Reconvergence credit on the worst link (ps)
   * - Created on ``phy_refclk``
     - -36.5
     - 1.0
   * - Created on ``clk_out``
     - +3.0
     - 46.4

Doubled shapes in the top's GDS
-------------------------------

The DRC deck of the first whole run read about 600,000 markers in each window of the top, against about 620 in a window of the partition (``GATE.S.1`` alone 166,671 in window 0).
Every standard cell of the top's GDS held each of its shapes twice (``DECAPx2_ASAP7_75t_R``: 132 shapes, 66 in the partition's GDS), because the merge added the partition's copies of the cells to those already read.
From commit ``237031f`` a later file replaces a cell of the same name, and the timing-only run's deck (``build/so_top_t3``) then read about 550 KB of markers a window, against 140 MB before.

M4 width at the macros' supply vias
-----------------------------------

That deck, on 484 of the top's 2,418 windows, found one class that stock blocks do not have::

    fail rule/M4.W.3: 13080 of 'M4 vertical width may not be an even integer multiple of its minimum width'
      at (158.17, 270.58) in wrangell ... stock blocks have none

Each marker lay on a generated M4-M5 via onto a macro's supply pin inside a partition, whose M4 takes the pin's 0.096 um height, four times the M4 width.
The partition's own run had drawn no window over a macro.
Commit ``07ec753`` replaces each of the 13,436 vias by one a track lower (0.072 um) with one cut bar, and the partition's whole run of that commit gives SIGNOFF PASS.
Growing the M4 to 0.120 um instead put 13,436 shorts against the macros' M4 obstruction in the router's check.

Slews, ports and hold after routing
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Result
   * - ``ce00b48``
     - A buffer on every port that meets a register, and 15% slew and load margin in the repair before routing
     - Port buffers pass; ``u_part0/scan_out[0]`` still 0.325 ns against 0.32
   * - ``9084d22``
     - Hold repair on the routed and extracted top, new cells legalized around locked ones, their nets routed again
     - 58 hold misses (-6.85 ps) closed by 124 buffers; slack passes at both corners
   * - ``c1f1a13``
     - A BUFx4 at each of the 32 partition scan outputs
     - The last two slews (0.335 and 0.337 ns) close
   * - ``30b65d2``
     - The top's own registers rooted at the foot of the spine
     - Insertion from ``clk_out`` 608.7 to 566.1 ps (``make check-clocks``)

The SRAM clock pins of the partition (commit ``acac611``) get delay buffers where the tree's nets leave them early, so that they lead the registers that launch into them by 54.5 to 97.7 ps at SS, against 134 and 160 ps for two of them before.

Mutants
-------

The bench of commit ``9d07826`` catches 27 of 30 mutants and 16 of 20 in control logic of the top's draw, against 22 and 12 before (test plan, section Mutants).

Second whole run
----------------

``signoff run signoff/wrangell.toml -j 8 --record`` ran on the layout of commit ``30b65d2``.
Every check that judges the design passed, 28 of them, and the run's verdict was FAIL only because three rows of ``signoff/pending`` named items that the run met::

    FAIL  drc          3 of 4 items passed, 3216 s
            fail pending/*: nothing fails under the pending row wrangell:drc: remove the row
            note: the deck ran on 484 of the die's 2418 windows; --seed draws others
            note: 361542 markers lie in 13 rules that stock blocks break too, and are not judged
    FAIL  levels       1 of 2 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL wrangell (not signed off): 28 passed; failed: drc, levels, record; not applicable: frozen, antenna, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run, ``92e5a82``
     - Second whole run, ``30b65d2``
   * - Setup at SS
     - -9.4 ps
     - +39.9 ps
   * - Hold at FF
     - -32.5 ps
     - +2.9 ps
   * - DRC
     - out of memory
     - no marker outside the stock classes, 484 windows
   * - Mutants, all and control
     - 22 and 12
     - 27 and 16
   * - IR drop at the PHY
     - 1.81%
     - 1.82% (VSS)
   * - Power, workload at TT
     -
     - 491.5 mW
   * - Cells at synthesis
     - 47,838
     - 47,950

The three rows were then removed, and the run was repeated on the same layout with ``--record``, so that the top's row of ``runs/signoff.csv`` is that of a run without them.
Before that run, a comment in ``flow/stages/top_cts.tcl`` was corrected, which made ``make`` redo the top from its clock tree: the rebuilt ``6_final.def`` and ``6_final.gds`` were byte for byte those of commit ``30b65d2`` (SHA-256 ``6d29184f...`` and ``4fda2ccf...``).

Third whole run
---------------

``signoff run signoff/wrangell.toml -j 8 --record`` on commit ``5edb418``, with ``signoff/pending`` empty and the same layout, gave the same figures as the second run::

    PASS  mutants      2 of 2 items passed, 2721 s
    PASS  drc          3 of 3 items passed, 3141 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS wrangell: 30 passed; not applicable: frozen, antenna, faults, record

