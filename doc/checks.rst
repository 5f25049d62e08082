=====================
Wrangell-ILKN Checks
=====================

The sign-off command measures most of the targets in the Wrangell-ILKN Specification.
The project's own checks cover the rest, at both levels, from the flow's build folders.
Each check prints its progress, ends with ``PASS`` or ``FAIL``, and exits non-zero on a miss.
A missing, cut-short or unparsed input is a failure, never a pass.
You run them from the repository's root after ``make place``, the clock and scan checks once both levels are routed, or all of them at once with ``make checks``.
The flat timing check needs the sign-off runs of both levels as well.

.. list-table::
   :header-rows: 1
   :widths: 16 26 34 24

   * - Target
     - Script
     - Reads
     - Limit
   * - ``check-targets``
     - ``scripts/check_targets.py``
     - ``3_scan.def`` and ``5_place.def`` of each level, with the LEFs
     - Partition utilization 54% +- 1 point, SLVT at most 32% of cells, hold buffers under 10% of cell area
   * - ``check-clocks``
     - ``scripts/check_clock_tree.tcl``, ``scripts/check_clocks.py``
     - ``final.odb`` of the partition and ``6_final.odb`` of the top, extracted, at SS and FF
     - Insertion from ``clk_out`` at most 600 ps, skew at most 100 ps across both levels, SRAM clock lead 0 to 100 ps
   * - ``check-scan``
     - ``scripts/check_scan.py``
     - ``final.v`` of the partition and ``6_final.v`` of the top, with ``chains.tcl`` of each level
     - Every one of the 40 chains shifts its pattern through
   * - ``check-xprop``
     - ``scripts/check_xprop.py``
     - The top's RTL files in ``designs/wrangell.json``
     - No control output unknown after reset
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``, ``scripts/check_flat_timing.py``
     - ``layout/final.v`` and ``parasitics/CORNER.spef`` of each level's sign-off run
     - Setup and hold slack of at least 0 in both modes at SS and FF, through all four partitions

Scratch files, testbenches and logs go to ``build/checks/``.
The simulator and the router are called through ``tools/``.

Utilization, SLVT and hold buffers
==================================

``make check-targets`` measures the partition's utilization as standard cells, taps and macros over the core, on the floorplan of the scan netlist (``3_scan.def``), and the SLVT share of cells and the hold buffer share of cell area on each level's placed DEF.
The tolerance of one point allows for the floorplan's rounding of the core to whole rows and to the macro columns.
Hold buffers are the instances that the repair step names ``hold<N>``, unless you set ``HOLD_BEFORE_wrangell_part`` (or ``_wrangell``) to the DEF before hold repair, in which case every buffer added since that DEF counts.
Give that variable the database after the clock tree, because buffers of the tree would otherwise count as hold buffers.
Set ``CHECK_DEF_wrangell_part`` to check a later stage.

Clock insertion and skew
========================

``make check-clocks`` times the clock trees of both levels as routed.
It runs ``scripts/check_clock_tree.tcl`` in a router session for each level and corner, on the partition's ``final.odb`` and the top's ``6_final.odb`` (``CLOCK_DB_wrangell_part``, ``CLOCK_DB_wrangell``), with the router's own extraction, as the partition's timing views are written, and with the constraints read again after it.
The top reads the partition's timing view of the same corner.
Each session writes every register and macro clock pin of ``core_clk`` with its late and early arrival to ``build/checks/clocks/LEVEL_CORNER.txt``, at the slow (``SS``) and the fast (``FF``) corner.
Arrivals are measured from the partition's ``clk`` pin and from the PHY's ``clk_out`` pin, with propagated clocks.
The PHY's own pins are the root's source and are not sinks, and the register slave's ``axi_clk`` registers are counted and left out, because the limits bind the tree from the PHY's clock pin.
``scripts/check_clocks.py`` then adds the top's arrival at each partition's ``clk`` pin to the partition's own insertion and judges three figures over both levels, at each corner on its own, against the same limits.
The target fails if either corner does.

- Insertion: the latest late arrival at any register or macro clock pin, against 600 ps.
- Skew: the spread of late arrivals over the register clock pins, against 100 ps.
- Memory lead: how far each SRAM clock pin arrives ahead of the mean of the registers that launch into its inputs, which must lie between 0 and 100 ps, because each SRAM branch is built ahead of the flops that drive it (Wrangell-ILKN Specification, section Clock). The lead over the mean of all the partition's registers is printed beside it for reference.

The clock tree script writes the launching registers' mean arrival for each SRAM clock pin, and an SRAM without one stops the check.
The check was seen to fail on a report without those lines (``cannot run: no launching registers``), on one with a launching mean moved to 500 ps (lead 236.5 ps), and on the partition of commit ``ce00b48``, whose two bank 1 high macros led by 133.9 and 159.6 ps.

A sink with no buffer between it and the root fails the check, so that a database without a tree never passes on ideal or unbuffered arrivals.
A database that is not routed stops its session, because there is nothing to extract, and the judge refuses reports of different corners or parasitics.
``CLOCK_PARASITICS=placement`` times a database before routing on placement estimates instead, as the check did up to the top's floorplan by region, and each report names its corner and parasitics.

The whole run of commit ``8ac9129`` passed at both corners, with the figures in the Specification's table.
The check failed on the routed partition of commit ``07ec753`` (bank 0 high macro 100.9 ps ahead at the slow corner) and of commit ``ccf1657`` (the register file's write clock 2.8 ps behind its launching registers and bank 0 low 101.2 ps ahead), each of which was mended in the partition's clock tree.
The check also failed on the routed databases with ``INSERTION_LIMIT=500`` (``FAIL insertion: 525.8 ps``), on the top's database before routing given as ``CLOCK_DB_wrangell`` (``is not routed, so it has nothing to extract``, then ``cannot run``), and, in the judge alone, on the partition's slow-corner report against the top's fast-corner one (``cannot run: the partition was timed at SS``).

Scan shift
==========

``make check-scan`` shifts the netlists that ``make views`` hands off, the partition's ``final.v`` and the top's ``6_final.v`` (``CHECK_NETLIST_wrangell_part``, ``CHECK_NETLIST_wrangell``).
The buffers that the clock tree, hold repair and the top's ECO put into the scan links are therefore in the simulation.
For each level it builds a testbench from the netlist and ``chains.tcl`` that holds ``scan_en`` at 1, drives all clocks at the 100 MHz shift rate, and shifts a random pattern through every chain at once.
Every bit must reach the chain's ``scan_out`` exactly the chain's length later, inverted once for each flop, because the kit's scan flops have only ``QN``.
The length is the chain's flop count in ``chains.tcl``, so a buffer in a link adds nothing, and a flop gained or lost fails the chain.
``scan_in`` changes after the falling edge and ``scan_out`` is sampled before the rising edge, so that a chain led by falling-edge flops has the same latency as one without.
The kit's RVT cell models stand in for all three threshold flavours, which share their function, and the project's own models stand in for the SRAMs.

The partition's run shifts its 8 chains.
The top's run reads the partition's ``final.v`` for its four copies and the bench's PHY model, and shifts all 40 chains from the top's ports:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chains
     - Ports
     - Flops
   * - 0 to 7
     - ``scan_in[0..7]`` to ``scan_out[0..7]``
     - The top's own chains, 7 in ``core_clk`` and chain 7 in ``axi_clk``
   * - 8 + 8p + k
     - ``scan_in[8 + 8p + k]`` to ``scan_out[8 + 8p + k]``
     - Chain k of the partition, through copy ``u_partp``

Each run writes a line per chain with its flop count and result, and a total, to ``build/checks/scan/LEVEL/report.txt``.
A chain that cannot be shifted fails.
A missing netlist or chain file, a chain flop that the netlist lacks, a cell without a model, a simulator error and a run of more than 20 minutes each fail every chain of the level.
On a failure the check tells you the input, length and polarity that the chain's output does match, if any.
It also fails when a scan flop of either netlist stands in no chain, except the spare flops (``eco_spare_*``), which are meant to stay out of every chain until an ECO uses them.
Note that a shift does not see the order of the flops within a chain, so a chain that holds its flops in another order than ``chains.tcl`` passes if its length and polarity are right.

The check was seen to fail on each of these copies of the hand-off netlists, given as ``CHECK_NETLIST_wrangell_part`` or ``CHECK_NETLIST_wrangell``, with flops counted from 0 at ``scan_in``:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Input
     - Chains failed
   * - The partition with the ``SI`` pin of flop 900 of chain 3 left open
     - 3 at the partition, and 11, 19, 27 and 35 at the top, all unknown
   * - The partition with the ``SI`` nets of flop 500 of chain 1 and flop 1200 of chain 5 exchanged
     - 1 and 5 at the partition, and their four copies at the top, with chain 5 matching chain 1's input through 1,054 flops
   * - The top with the ``SI`` nets of flop 700 of chains 0 and 4 exchanged
     - 0 and 4, each matching the other's input through 2,342 flops
   * - The top with ``u_part2``'s ``scan_in[0]`` and ``scan_in[1]`` exchanged
     - 24 and 25, each matching the other's input
   * - The top with the input of the hold buffer before flop 1200 of chain 5 left open
     - 5, unknown
   * - The top with ``u_part1``'s ``scan_out[3]`` left open
     - 19, unknown
   * - A top netlist that does not exist
     - All 40, ``cannot run``

Four-state reset
================

``make check-xprop`` simulates the RTL top in four states with the bench's PHY model, which passes ``phy_refclk`` to ``clk_out`` and sends idle control words.
Every other input is held at 0, both resets are held for 20 cycles of ``phy_refclk`` and released together, and each output whose name ends in ``valid``, ``ready``, ``last``, ``rst_n``, ``error`` or ``resp`` is sampled at every falling edge for 400 cycles.
The check fails if any of these outputs is X or Z in any sample.

Flat timing
===========

Sign-off times the top with the partition as its Liberty view, so it never sees a path inside a partition together with the top's clock tree and wires.
``make flat-timing`` times the whole chip instead.
It links ``wrangell`` through the partition's netlist, so that ``u_part0`` to ``u_part3`` hold their own cells, and reads the top's SPEF whole and the partition's SPEF once for each copy, with ``-path`` set to the instance.
Each mode and corner runs in a router session of its own, with two threads:

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Mode
     - Corner
     - Libraries
   * - ``func``, ``shift``
     - ``SS`` (slow)
     - SS cells in LVT, RVT and SLVT, the SRAMs' typical views, ``views/ilkn_phy_ss.lib``
   * - ``func``, ``shift``
     - ``FF`` (fast)
     - FF cells in LVT, RVT and SLVT, the SRAMs' typical views, ``views/ilkn_phy_ff.lib``

The session reads ``constraints/wrangell.sdc`` as sign-off does, with ``SIGNOFF_MODE``, ``SIGNOFF_CORNER`` and ``SIGNOFF_ROLE`` set and every clock propagated.
From ``constraints/wrangell_part.sdc`` it takes only the derates on library cells (10% on the SRAMs, which have typical views alone), because the partition's clocks and port budgets belong to pins that are inside the chip here.
The parasitics are read again after the constraints, since an output load that is set after the SPEF is otherwise timed wrongly.

The check passes only if every mode and corner has a setup and a hold slack of 0 ps or more.
It fails with the reason when any of the following holds:

- An input file is missing, or the session stops before its report is whole.
- An instance is in no library. The kit's taps, fillers and decaps are left out, because they have no timing.
- A partition copy is missing, is another cell, holds no cells, or is not among ``u_part0`` to ``u_part3``.
- A driver with a load has no parasitics, or has them only in part. Drivers whose net has no load are counted apart.
- A SPEF names a net or node that the netlist lacks, or a constraint matches nothing (the message codes are listed in ``tools/``).
- A report section is missing or can't be parsed, a mode and corner has no constrained setup or hold path, or no path crosses a partition boundary.
- The sessions timed different netlists, which happens when a level is rebuilt during the run. Don't run the check while either level is being placed or routed.

Every run writes the following files to ``build/checks/flat/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``MODE_CORNER.txt``
     - Inputs, derates, cells in each copy, annotation counts, worst slack and TNS for setup and hold, the worst paths of each path group, and the worst paths through a partition's pins
   * - ``MODE_CORNER.log``
     - The router's log of the session
   * - ``summary.txt``
     - One line for each mode and corner, the reasons for each failure, the 10 worst paths of each kind with the level at each end, and ``PASS`` or ``FAIL`` on the last line

The inputs default to sign-off's output folders, and you can override each one:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Variable
     - Default
   * - ``FLAT_OUT_wrangell_part``, ``FLAT_OUT_wrangell``
     - ``build/signoff/wrangell_part``, ``build/signoff/wrangell``
   * - ``FLAT_NETLIST_wrangell_part``, ``FLAT_NETLIST_wrangell``
     - ``OUT/layout/final.v``
   * - ``FLAT_PARASITICS_wrangell_part``, ``FLAT_PARASITICS_wrangell``
     - ``OUT/parasitics``, which holds ``SS.spef`` and ``FF.spef``
   * - ``FLAT_THREADS``
     - 2

Before routing
--------------

``make flat-timing FLAT_STAGE=placed`` times the placed netlists (``5_place.v`` of each level) instead.
Each level's parasitics are then estimated from its ``5_place.odb`` and written to ``build/checks/flat/estimate/``, and the clocks stay ideal, because there is no tree yet.
The estimate leaves out tie nets, so their drivers are not counted as missing parasitics in this mode.
Every report and the summary say "placement estimate, not sign-off", and the last line of the summary reads ``PASS (placement estimate, not sign-off)`` or ``FAIL (placement estimate, not sign-off)``.

The first such run, on the placed netlists of both levels, failed at every mode and corner.
All drivers with a load were annotated, and 245,245 cells were timed in each session.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 14 14 20

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Worst setup through a partition pin (ps)
   * - func
     - SS
     - -12.6
     - -99.1
     - -3.3
     - -308.8
     - 154.3
   * - func
     - FF
     - 313.0
     - 0.0
     - -5.3
     - -553.8
     - 382.4
   * - shift
     - SS
     - -855.2
     - -855.2
     - -1.6
     - -103.6
     - 3977.6
   * - shift
     - FF
     - -490.4
     - -490.4
     - -5.3
     - -552.8
     - 4429.8

The worst setup path in ``func`` at SS stays inside each partition, from ``u_ingress_side.u_ingress.finish_chunks[0]`` to ``u_ingress_side.u_admission.keep_q``.
In ``shift``, ``scan_in[0]`` reaches the falling-edge flop ``u_rx_capture.falling_data[248]`` through five slew buffers, after an input delay of half the period, so it has no budget at the falling edge.
Every hold miss runs from a ``cipherN_rsp_data`` port into ``u_partN/crsp_data_q``, before hold repair and with ideal clocks.

Failure on bad inputs
---------------------

The check was seen to fail on each of these inputs, with the reason in the summary:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Reason given
   * - The placed top with ``u_part2`` deleted (``FLAT_STAGE=placed``, ``FLAT_NETLIST_wrangell`` set to the copy)
     - ``no instance u_part2 of wrangell_part in wrangell``, at every mode and corner
   * - The placed netlists with the default parasitics, before sign-off had written any
     - ``missing build/signoff/wrangell/parasitics/SS.spef, build/signoff/wrangell_part/parasitics/SS.spef``
   * - The placed top with one buffer renamed to a cell in no library
     - ``1 instances in no library``
   * - A partition placed again while the check ran
     - ``shift FF``: 181,532 drivers without parasitics and 2,002 SPEF nets missing from the netlist, and the sessions timed different netlists
   * - A report with its last section removed, given to the judge alone
     - ``no hold_boundary paths section``

The check on sign-off's extracted parasitics and routed netlists first ran on commit ``9084d22``, and on commit ``30b65d2`` it passed at every mode and corner (setup +32.5 ps at SS, hold +2.9 ps at FF), as recorded among the runs.
