Runs
====

Each row is one run of the flow or of the sign-off command, with the commit it ran on.
Setup WNS is at the slow corner and hold WNS at the fast corner, in the functional mode, from the sign-off command where it ran and from the flow's own extracted report otherwise.
Overflow is the global router's at the end of its rerouting, and DRC is the detailed router's count, or the sign-off deck's judged markers where it ran.
Area is the standard-cell area without taps, fill and macros.
Records of the runs that decided something stand beside this table.

.. list-table::
   :header-rows: 1
   :widths: 10 9 10 12 8 7 7 7 6 8 16

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis at IN_FLIGHT 16, 32, 48
     - ``a4c648a``
     - partition
     - netlist
     - +3, +3, +2 (estimate)
     -
     -
     -
     -
     - 18,107 to 19,559
     - ``synthesis.rst``
   * - place-part
     - ``a4c648a``
     - partition
     - placement, ideal clocks
     - +0.3
     - 0
     -
     -
     -
     -
     -
   * - route 1
     - tree of ``7e8de85``
     - partition
     - detailed route, stopped
     -
     -
     -
     - 0
     - 2,340 pins without access
     -
     - ``part_route.rst``
   * - route 2
     - tree of ``7e8de85``
     - partition
     - detailed route
     -
     -
     -
     - 0
     - 2 faults, 876 markers
     -
     - ``part_route.rst``
   * - route 3
     - tree of ``7e8de85``
     - partition
     - GDS, views
     - +109.6
     - 0
     - -0.7
     - 0
     - 0
     - 8,444
     - ``part_route.rst``
   * - route 4
     - ``7e8de85``
     - partition
     - GDS, views
     - +69.2
     - 0
     - +7.1
     - 0
     - 0
     - 8,575
     - ``part_route.rst``
   * - sign-off 1 (whole)
     - ``7e8de85``
     - partition
     - sign-off FAIL
     - +69.2
     - 0
     - +7.1
     - 0
     - 0
     - 8,575
     - ``signoff_part_1.rst``
   * - grid rebuild
     - ``b082755``
     - partition
     - GDS, views
     - +56.7
     - 0
     - +1.8
     - 0
     - 0
     - 8,578
     - ``signoff_part_1.rst``
   * - place-top
     - ``5bbd30c``
     - top
     - placement, ideal clocks
     - -1.0
     - -2.0
     -
     -
     -
     -
     - ``top_congestion.rst``
   * - route-top
     - ``1fad2e9``
     - top
     - GDS
     - +20.1
     - 0
     - +7.1
     - 0
     - 0
     - 10,745
     - ``top_congestion.rst``
   * - sign-off 2 (whole)
     - ``e813ca3``
     - partition
     - sign-off FAIL (open: gatesim, mutants)
     - +56.7
     - 0
     - +1.8
     - 0
     - 0
     - 8,578
     - ``signoff_part_1.rst``
   * - route-top 2
     - ``ad0f9e0``
     - top
     - GDS, views
     - +31.7
     - 0
     - +3.7
     - 0
     - 0
     - 11,150
     - this table
   * - route-top 3
     - ``a54e881``
     - top
     - GDS
     - -0.5 (sign-off)
     - -0.9
     - -36.5 (sign-off)
     - 0
     - 0
     - 11,308
     - ``signoff_top_1.rst``
   * - sign-off 3 (whole)
     - ``cfdf595``
     - partition
     - SIGNOFF PASS
     - +56.7
     - 0
     - +1.8
     - 0
     - 0
     - 8,578
     - ``signoff_part_1.rst``
   * - sign-off 1 (whole)
     - ``92e5a82``
     - top
     - stopped in DRC (out of memory)
     - -9.4
     - -13.5
     - -32.5
     - 0
     - not judged
     - 11,150
     - ``signoff_top_1.rst``
   * - timing 1 (--only)
     - ``80f90a7``
     - top
     - sign-off timing, crossings
     - pass
     - 0
     - pass
     - 0
     - -
     - -
     - ``signoff_top_2.rst``
   * - route-top 4, ECO
     - ``9084d22``
     - top
     - GDS, hold ECO
     - +20.9
     - 0
     - +5.1
     - 0
     - 0
     - -
     - ``signoff_top_2.rst``
   * - timing 3 (--only)
     - ``9084d22``
     - top
     - sign-off timing, crossings, LVS, DRC
     - +36.1
     - 0
     - +1.3
     - 0
     - 13,080 (M4.W.3)
     - -
     - ``signoff_top_2.rst``
   * - flat timing 1
     - ``9084d22``
     - both
     - flat, extracted
     - +29.8
     - 0
     - +1.4
     - -
     - -
     - -
     - ``flat_timing.rst``
   * - sign-off 4 (whole)
     - ``07ec753``
     - partition
     - SIGNOFF PASS
     - +77.3
     - 0
     - +2.2
     - 0
     - 0
     - 8,585
     - ``signoff_top_2.rst``
   * - route-top 5, ECO
     - ``30b65d2``
     - top
     - GDS, hold ECO
     - +24.7
     - 0
     - +5.2
     - 0
     - 0
     - 11,275
     - ``signoff_top_2.rst``
   * - flat timing 2
     - ``30b65d2``
     - both
     - flat, extracted
     - +32.5
     - 0
     - +2.9
     - -
     - -
     - -
     - ``flat_timing.rst``
   * - sign-off 2 (whole)
     - ``30b65d2``
     - top
     - all checks pass; FAIL on three stale pending rows
     - +39.9
     - 0
     - +2.9
     - 0
     - 0
     - 11,275
     - ``signoff_top_2.rst``
   * - sign-off 3 (whole)
     - ``5edb418``
     - top
     - SIGNOFF PASS
     - +39.9
     - 0
     - +2.9
     - 0
     - 0
     - 11,275
     - ``signoff_top_2.rst``
   * - sign-off (whole)
     - ``fea0ef3``
     - partition
     - SIGNOFF FAIL: mutants, die area
     - +43.8
     - 0
     - +6.4
     - 0
     - 0
     -
     - ``signoff_closure.rst``
   * - flow, SRAM clock lead 42 ps
     - ``96c3b3f``
     - partition
     - GDS; ``make checks`` FAIL on the SRAM clock lead (110.2 ps at SS)
     - +34.2 (flow)
     - 0
     - +5.5 (flow)
     - 0
     - 0
     -
     - ``signoff_closure.rst``
   * - sign-off (whole)
     - ``5a9bf10``
     - partition
     - SIGNOFF FAIL: electrical (one unbuffered input port); mutants open
     - +78.9
     - 0
     - +0.1
     - 0
     - 0
     - 8,824
     - ``signoff_closure.rst``
   * - sign-off (whole)
     - ``8002609``
     - partition
     - SIGNOFF OPEN: mutants (25 of 30 with that commit's bench)
     - +76.8
     - 0
     - +5.2
     - 0
     - 0
     - 8,824
     - ``signoff_closure.rst``
   * - flow, after ECO
     - ``8002609``
     - top
     - GDS
     - +28.7 (flow)
     - 0
     - +5.1 (flow)
     - 0
     - 0
     - 11,594
     - ``signoff_closure.rst``
   * - sign-off (whole)
     - ``ee34e93``
     - top
     - FAIL on electrical (slew at 28 pins); later checks not ended when recorded
     - met
     -
     - met
     - 0
     -
     -
     - ``signoff_closure.rst``
   * - sign-off (whole)
     - ``a568a10``
     - partition
     - SIGNOFF PASS
     - +76.8
     - 0
     - +5.2
     - 0
     - 0
     - 8,824
     - ``signoff_closure.rst``
   * - flow, ECO slew buffers at the midpoint (uncommitted)
     - ``a568a10``
     - top
     - ECO; 9 shorts left
     - +34.3 (flow)
     - 0
     - +5.1 (flow)
     -
     - 9
     -
     - ``top_slew.rst``
   * - flow, ECO slew buffers along the path, router called again (uncommitted)
     - ``a568a10``
     - top
     - ECO stopped at 14 to 15 shorts
     -
     -
     -
     -
     - 14
     -
     - ``top_slew.rst``
   * - flow, route-stage slew buffers
     - ``b7e1c81``
     - top
     - route; 4 shorts, 119 load pins over 280 ps
     -
     -
     -
     -
     - 4
     -
     - ``top_slew.rst``
   * - flow, ECO with the corner's nets routed afresh (uncommitted)
     - ``a568a10``
     - top
     - GDS not made; 244 load pins over 280 ps
     - +44.3 (flow)
     - 0
     - +4.4 (flow)
     -
     - 0
     -
     - ``top_slew.rst``
   * - flow, upper partitions' merge FIFOs in the spine (uncommitted)
     - ``893cb42``
     - top
     - global route, stopped
     - -297.6 (global route)
     - -76,930
     - -59.4 (global route)
     - 76,112
     -
     -
     - ``top_slew.rst``
   * - flow, one merge region a partition (uncommitted)
     - ``8180ef5``
     - top
     - global route, stopped
     - -226.4 (global route)
     - -20,172
     - -12.7 (global route)
     - 814
     -
     -
     - ``top_slew.rst``
   * - flow, band under partition 2's corner held sparse, spine foot stage narrowed
     - ``fd514d4`` with the fix
     - top
     - GDS; sign-off ``--only slack,electrical``: slack passed, electrical passed every item
     - +128.0
     - 0
     - +0.3 (shift)
     - 0
     - 0
     -
     - ``top_slew.rst``
   * - sign-off (whole)
     - ``893cb42``
     - top
     - SIGNOFF FAIL: electrical (slew at 28 pins), mutants (control 13 of 20), SDC audit timed out
     - +19.6
     - 0
     - +1.0
     - 0
     - 0
     - 11,728
     - ``signoff_closure.rst``
   * - sign-off, ``--only sdc,exceptions,constrained,clocks``
     - ``8180ef5``
     - top
     - items passed, failed only on their pending rows
     -
     -
     -
     -
     -
     -
     - ``signoff_closure.rst``
   * - sign-off, ``--only bench,mutants``
     - ``de7aae9``
     - top
     - mutants 28 of 30, 17 of 20 in control logic, failed only on its pending row
     -
     -
     -
     -
     -
     -
     - ``signoff_closure.rst``
   * - release run (``make signoff``, ``--release``)
     - ``29d5297``
     - partition
     - SIGNOFF PASS
     - +76.8
     - 0
     - +5.2
     - 0
     - 0
     - 8,824
     - ``release_1.rst``
   * - release run (``make signoff``, ``--release``)
     - ``29d5297``
     - top
     - SIGNOFF FAIL: electrical (slew at 28 pins), goals (one partition), record (4 audit figures)
     - +19.6
     - 0
     - +1.0
     - 0
     - 0
     - 11,728
     - ``release_1.rst``
   * - sign-off (whole), ``--record``
     - ``72cdabf``
     - top
     - SIGNOFF FAIL: levels (no partition run in the build folder), record (stale pending row); goals open; electrical and the SDC audit passed
     - +128.0
     - 0
     - +2.9 (func), +0.3 (shift)
     - 0
     - 0
     - 11,774
     - ``signoff_top_3.rst``
   * - sign-off (whole), ``--record``
     - ``72cdabf``
     - partition
     - SIGNOFF PASS
     - +76.8
     - 0
     - +5.2
     - 0
     - 0
     - 8,824
     - ``signoff_top_3.rst``
   * - sign-off, ``--only power,levels,record --record``
     - ``f151bb9``
     - top
     - power (497.6 mW) and levels passed
     -
     -
     -
     -
     -
     -
     - ``signoff_top_3.rst``
   * - release run (``make signoff``, ``--release``)
     - ``dfc8ae9``
     - partition
     - SIGNOFF PASS
     - +76.8
     - 0
     - +5.2
     - 0
     - 0
     - 8,824
     - ``release_2.rst``
   * - release run (``make signoff``, ``--release``)
     - ``dfc8ae9``
     - top
     - SIGNOFF FAIL: goals (one partition) only, 30 checks passed
     - +128.0
     - 0
     - +2.9 (func), +0.3 (shift)
     - 0
     - 0
     - 11,774
     - ``release_2.rst``
   * - whole sign-off (``make signoff``, ``--record``)
     - ``073adc2``
     - partition
     - SIGNOFF PASS
     - +76.8
     - 0
     - +5.2
     - 0
     - 0
     - 8,824
     - ``signoff_bench_streams.rst``
   * - whole sign-off (``make signoff``, ``--record``)
     - ``073adc2``
     - top
     - SIGNOFF OPEN: goals (one partition) only, 29 checks passed
     - +128.0
     - 0
     - +2.9 (func), +0.3 (shift)
     - 0
     - 0
     - 11,774
     - ``signoff_bench_streams.rst``
   * - whole sign-off (``make signoff``, ``--record``)
     - ``0e521fc``
     - partition
     - SIGNOFF FAIL: structure (address bits 1:0 read by no logic), 26 checks passed
     - +68.9
     - 0
     - +5.0
     - 4
     - 0
     - 8,777
     - ``signoff_register_decode.rst``
   * - whole sign-off (``make signoff``, ``--record``)
     - ``ccf1657``
     - partition
     - SIGNOFF PASS
     - +68.9
     - 0
     - +5.0
     - 4
     - 0
     - 8,777
     - ``signoff_register_decode.rst``
   * - whole sign-off (``make signoff``, ``--record``)
     - ``ccf1657``
     - top
     - SIGNOFF FAIL: electrical (slew at one pin, 344.6 ps); goals open; 27 checks passed; ``make checks`` failed on the SRAM clock lead
     - +62.5
     - 0
     - +2.8 (func), +2.6 (shift)
     - 0
     - 0
     - 11,719
     - ``signoff_register_decode.rst``
   * - scratch build (``make eco-top check-clocks``, 6 threads)
     - ``8ac9129``
     - both
     - routed, ECO; clock check passed
     - +24.8 (partition), +52.9 (top), flow
     - 0
     - +6.7 (partition), +4.4 (top), flow
     - 4, 0
     - 0, 0
     -
     - ``signoff_register_decode.rst``
   * - whole sign-off (``make signoff``, ``--record``)
     - ``8ac9129``
     - partition
     - SIGNOFF PASS, 27 checks passed
     - +39.3
     - 0
     - +6.4
     - 4
     - 0
     - 8,830
     - ``signoff_register_decode.rst``
   * - whole sign-off (``make signoff``, ``--record``)
     - ``8ac9129``
     - top
     - SIGNOFF OPEN: goals (one partition) only, 28 checks passed; ``make checks`` passed
     - +32.1
     - 0
     - +3.3 (func), +3.3 (shift)
     - 0
     - 0
     - 11,852
     - ``signoff_register_decode.rst``
   * - release run (``make signoff``, ``--release``)
     - ``fb6d7ee``
     - partition
     - SIGNOFF PASS, 28 checks passed
     - +39.3
     - 0
     - +6.4
     - 4
     - 0
     - 8,830
     - ``release_3.rst``
   * - release run (``make signoff``, ``--release``)
     - ``fb6d7ee``
     - top
     - SIGNOFF FAIL: goals (one partition) only, 29 checks passed; ``make checks`` passed
     - +32.1
     - 0
     - +3.3 (func), +3.3 (shift)
     - 0
     - 0
     - 11,852
     - ``release_3.rst``
   * - scratch copy with packed reassembly storage (``make place-part``, not landed)
     - ``6b972ab`` with attempt 1 of ``runs/packed_reassembly.rst``
     - partition
     - placement; floorplan check FAIL on utilization, 60.5%
     - -12.2 (estimate)
     - -33.6
     -
     -
     -
     - 8,962 (synthesis)
     - ``packed_reassembly.rst``
   * - scratch copy with packed storage and a reserve for the reaction time (``make place-part``, not landed)
     - ``6b972ab`` with ``runs/packed_reassembly.patch``
     - partition
     - placement; floorplan check FAIL on utilization, 60.3%
     - +0.3 (estimate)
     - 0
     -
     -
     -
     - 8,906 (synthesis)
     - ``packed_reassembly.rst``
   * - release run on a new build machine (``make signoff``, ``--release``)
     - ``16a528b``
     - partition
     - SIGNOFF PASS, 28 checks passed
     - +39.3
     - 0
     - +6.4
     - 4
     - 0
     - 8,830
     - ``release_4.rst``
   * - release run on a new build machine (``make signoff``, ``--release``)
     - ``16a528b``
     - top
     - SIGNOFF FAIL: goals (one partition) only, 29 checks passed; ``make checks`` passed
     - +32.1
     - 0
     - +3.3 (func), +3.3 (shift)
     - 0
     - 0
     - 11,852
     - ``release_4.rst``
