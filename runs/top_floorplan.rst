Top floorplan by region
=======================

The specification places RX capture, the deframer, the merge, the framer and flow control in the band to the PHY's right (Wrangell-ILKN Specification, section PHY band), but the top's global placement had put every unit in the spine, from the PHY's corner up to the upper partition row, and left the band right of the spine empty.
The picture below was drawn from the routed top of commit ``30b65d2``, the layout that the top's sign-off passed, with the present ``scripts/layout_picture.py``.

.. image:: top_floorplan_before.png
   :width: 300
   :alt: The top before: its units in the spine between the partitions, the band right of the spine empty

The floorplan script now derives a region for each unit from the plan, and the top's global placement puts the unit's registers and logic in it (``flow/stages/top_global_place.tcl``).
The regions and the figures of each are listed in the specification (section PHY band), and ``doc/images/wrangell.png`` shows the result.

Runs
----

Both runs start from the synthesized netlist of the signed-off top, so they leave out the merge and framer changes of cases W-4 and W-5 (Design review), and both use the signed-off partition of commit ``07ec753``.
The run before is the flow of commit ``30b65d2``, rebuilt in the build folder ``h5`` with the same layout as the committed one.
The run after is the same flow with the regions, in the build folder ``h5`` with ``make gds-top``, the partition and both netlists held with ``make -o``.
It also carries the 96 groups of spare cells that the flow now adds before the clock tree (Wrangell-ILKN Specification, section Test), which the run before lacks.
Timing is the flow's own reports (``cts_timing``, ``grt_timing``, ``route_timing``, ``eco_timing``) at the slow corner for setup and the fast one for hold.
The sign-off figures are the whole run of commit ``5edb418`` before, and ``signoff run --only slack`` on the new layout after, and the clock figures are ``make check-clocks`` on the routed databases of each.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Before
     - After
   * - Setup WNS after the tree, placement estimate
     - +47.3 ps
     - +59.9 ps
   * - Setup WNS and TNS at global route
     - +8.4 ps, 0
     - +42.2 ps, 0
   * - Hold WNS and TNS at global route, before the route stage's repair
     - -22.1 ps, -2,546.0 ps
     - +2.4 ps, 0
   * - Overflow of the first global routes
     - 12,108 tracks on 4,271 edges
     - 68,949 tracks on 14,487 edges
   * - Overflow at the end of global routing
     - 0
     - 0
   * - Global route wire length
     - 1,083,575 um
     - 1,404,741 um
   * - Nets across the spine's cut, of 3,669 free tracks
     - 696 (19%)
     - 1,969 (54%)
   * - Setup WNS, routed and extracted
     - +24.7 ps
     - +70.6 ps
   * - Hold WNS, routed and extracted, before and after the ECO
     - -1.3 ps, +5.2 ps
     - +5.4 ps, +5.4 ps (no ECO cells)
   * - Detailed route wire length and violations
     - 930,519 um, 0
     - 1,233,280 um, 0
   * - Sign-off setup and hold slack
     - +39.9 ps, +2.9 ps
     - +86.4 ps, +4.2 ps
   * - Hold buffers
     - 10,225 (673.5 um2)
     - 5,875 (360.5 um2)
   * - Standard-cell area without taps and fill
     - 11,275 um2
     - 11,351 um2, of which 71 um2 are spare cells
   * - Clock insertion and skew, slow corner, routed and extracted
     - 559.5 ps, 61.4 ps
     - 525.8 ps, 55.9 ps
   * - Clock insertion and skew, fast corner, routed and extracted
     - 365.3 ps, 69.0 ps
     - 341.9 ps, 65.9 ps

The wire grows by a third, because all four egress ports now run down the spine to the band, as the specification's count of the spine's cut assumes, and the cut carries 1,969 nets where it carried 696.
Timing gains, because each unit's logic stands together and the paths between the band's units are short.

How it was reached
------------------

The legalizer keeps every cell out of a region but its group's own, whatever the region's type (inclusive, exclusive or suggested behaved alike), and the buffers that the repairs and the tree add join no group.
Registers alone in the regions therefore pushed their logic outside, so the logic joins the region of the units that it connects, and the regions are dropped after global placement.

The first plan put the merge right of the spine (x from 264 um) and the deframer under the spine's foot.
The egress of all four partitions then turned across the deframer to reach the merge, the foot overflowed, and the global routes put the band's registers 100 to 140 ps later on the clock than the placement estimate (setup -217 ps at global route).
With the merge under the foot its egress comes straight down, and the clock at global route stayed within 10 ps of the estimate.
A first sorting of the logic also put the read side of the deframer's queue with the spine stage that it feeds, and a gate of the deframer's read pointer with the core registers at the top edge, so that the pointer's path ran 450 um up the spine and back.
Logic that feeds a register stage, or several units, now goes with the unit that feeds it.

With the plan settled, global route still read the paths from the band to the upper row's inputs 40 to 100 ps worse than the placement estimate on which the tree stage repairs, and one such run, with setup at -56.4 ps at global route, routed at +17.0 ps.
Routing the tree's inner nets on M6 and M7 gained about 60 ps at global route, and a setup margin of 40 ps on the tree stage's repair closed the rest (``TOP_SETUP_MARGIN``).
One run left 41 detailed-route violations at the right-hand lower partition's inner corner, where its egress turns down into the band, and a density cap of 40% within 12 um of both corners at global placement cleared them.
The two reset synchronizers into ``axi_clk`` had their flops up to 157 um apart without regions of their own, and the core reset's 80 um apart inside the strip at the PHY's pins, so each now has a region beside its port.

What was not run
----------------

The whole sign-off was not run on this layout, only its slack check, so drop, electrical limits, DRC, LVS and flat timing across both levels are unchecked.
The drop deserves a run first, because 92% of the top's registers now stand in the band, next to the PHY, where the drop already took 73% of its share.
The partition's memory lead misses the clock check's limit by 0.9 ps at the slow corner on the routed partition, a figure of the partition that this change does not touch (Wrangell-ILKN Checks, section Clock insertion and skew).
