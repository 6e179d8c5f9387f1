Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C) with
the grade's derates (cells 0.95 early and 1.1235 late, nets 5%, typical-only SRAM
views 0.90 and 1.177), the clock ideal before the tree. Hold is at FF. Area is the
core's. "Not run" means the run stopped before that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - part-lanes4-place
     - acl_part, LANES 4
     - detailed placement
     - +188.7
     - 0
     - -6.5
     - 0 (scratch global route)
     - not run
     - 20,430
     - Partition size trial
   * - part-lanes5-place
     - acl_part, LANES 5
     - detailed placement
     - +195.7
     - 0
     - -8.0
     - not run
     - not run
     - 20,430
     - Partition placement
   * - top-place-first
     - acl_top
     - detailed placement
     - -163.3
     - -416.1
     - +3.0
     - not run
     - not run
     - 197,263 (die)
     - Top placement
   * - top-place
     - acl_top
     - detailed placement
     - -48.6
     - -191.2
     - -0.0
     - 28,712 (global route)
     - not run
     - 197,263 (die)
     - Top placement
   * - part-route-1
     - acl_part
     - GDS, whole sign-off run
     - +38.0 (sign-off, SS)
     - 0
     - -0.5 (sign-off, FF)
     - 0
     - 1 (M4 spacing)
     - 20,430
     - Partition, first pass to GDS
   * - top-grt-trial
     - acl_top, views from the partition's tree
     - global route (stopped in repair)
     - -147.1
     - -3,103.6
     - +7.9 (after the tree)
     - 0
     - not run
     - 197,263 (die)
     - Top, first pass to GDS
   * - part-route-2
     - acl_part
     - GDS, whole sign-off run
     - +28.6 (sign-off, SS)
     - 0
     - +4.0 (sign-off)
     - 0
     - 8 router markers, 2 supply shorts
     - 20,430
     - Partition, first pass to GDS
   * - top-cts-2
     - acl_top, views from the partition's tree
     - global route (stopped in repair)
     - -14.5 (after the tree)
     - -52.0
     - -3.0 (after the tree)
     - 0
     - not run
     - 197,263 (die)
     - Top, first pass to GDS
   * - part-route-3
     - acl_part
     - GDS, whole sign-off run
     - +23.3 (sign-off, SS)
     - 0
     - +3.0 (sign-off)
     - 0
     - 4 router markers, 1 supply short
     - 20,430
     - Partition, first pass to GDS
   * - top-grt-3
     - acl_top, views from the routed partition
     - global route (failed, GRT-0116)
     - -25.7 (after the tree)
     - -38.7
     - -3.6 (after the tree)
     - 3,195
     - not run
     - 197,263 (die)
     - Top, first pass to GDS
   * - top-grt-4
     - acl_top, views from the routed partition
     - global route
     - -14.8 (after the tree)
     - -43.7
     - -3.2 (after the tree)
     - 0
     - not run
     - 197,263 (die)
     - Top, first pass to GDS
   * - top-route-1
     - acl_top, views from the routed partition
     - GDS, whole sign-off run
     - -54.1 (sign-off, SS); -144.3 flat
     - -2,726
     - -21.6 (sign-off, FF); -29.7 flat
     - 0
     - 4 (M4 spacing, KLayout deck)
     - 197,263 (die)
     - Top, first pass to GDS
   * - part-route-4
     - acl_part
     - GDS (superseded before sign-off)
     - +16.7 (flow, SS)
     - 0
     - not run
     - 0
     - 2 router markers (one short)
     - 20,430
     - Second pass to GDS
   * - part-route-5
     - acl_part
     - GDS, whole sign-off run
     - +20.5 (sign-off, SS)
     - 0
     - +3.4 (sign-off)
     - 0
     - 0
     - 20,430
     - Second pass to GDS
   * - top-trial-1
     - acl_top, views of part-route-3
     - global route (stopped)
     - -1,485 (after the tree, scan_en)
     - -1.27e6
     - not repaired
     - 157 (25th extra round)
     - not run
     - 197,263 (die)
     - Second pass to GDS
   * - top-trial-2
     - acl_top, views of part-route-3
     - repair after global route (stopped)
     - -125.2 (global route)
     - -125.2
     - -154.5 (global route)
     - 0
     - not run
     - 197,263 (die)
     - Second pass to GDS
   * - top-route-2
     - acl_top, views of part-route-5
     - GDS, whole sign-off run
     - -34.9 (sign-off, SS); -114.1 flat
     - -376
     - -9.5 (sign-off, FF); -10.0 flat
     - 0
     - 0
     - 197,263 (die)
     - Second pass to GDS
   * - top-trial-3
     - acl_top, views of part-route-5
     - repair after global route
     - -20.3 (global route)
     - -478
     - +2.6 (global route)
     - 0
     - not run
     - 197,263 (die)
     - Second pass to GDS
   * - part-gates-synth
     - acl_part, clock gates in the RTL
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1,853.2 (cells)
     - Clock gates in the RTL
   * - top-gates-synth
     - acl_top, clock gates in the RTL
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 906.3 (cells)
     - Clock gates in the RTL
   * - top-trunk-1
     - acl_top, placement of top-route-2, views of part-route-5 timed on SPEF
     - repair after global route
     - -25.2 (global route)
     - -545
     - +3.1 (global route)
     - 0
     - not run
     - 197,263 (die)
     - Top clock
   * - top-ir-1, top-ir-2
     - acl_top, grid trials on the copied top-route-2 results
     - repair after global route, drop on the grid rebuilt into top-route-2
     - -27.0, -13.1 (global route)
     - -179, -65
     - not read
     - 0, 0
     - not run
     - 197,263 (die)
     - Top power grid
   * - eco-part-5, eco-part-6
     - acl_part, ECO on part-route-5 and part-route-6
     - repair on extracted parasitics, first router pass
     - +31.5, +55.6 (extracted, before repair)
     - 0
     - -1.6, -13.1 (extracted, before repair)
     - not run
     - 187,941 and 178,603 in the first pass
     - 20,430
     - ECO stage on the routed partition
   * - part-route-6
     - acl_part, clock gates in the RTL, flow files of fbdc633
     - GDS, whole sign-off run
     - +34.0 (sign-off, SS)
     - 0
     - -2.8 (sign-off)
     - 0
     - 4 (router, at SRAM pins)
     - 20,430
     - Third pass
   * - top-route-3, top-route-3b
     - acl_top, views of part-route-6, new grid (M5 every 5.376 and 10.752 um)
     - global route, stopped
     - not read
     - not read
     - not read
     - 1,064 and 806, not converging
     - not run
     - 197,263 (die)
     - Third pass
   * - top-route-3c
     - acl_top, views of part-route-6, grid of top-route-2
     - repair after global route
     - -90.5 (global route)
     - -2,996
     - -4.1 (global route)
     - 167 after 30 iterations, 0 after 31 of 100
     - not run
     - 197,263 (die)
     - Third pass
   * - top-route-3d
     - acl_top, as top-route-3c, design repair before timing repair
     - repair after global route
     - -62.4 (global route)
     - -2,668
     - +8.0 (global route)
     - 0
     - not run
     - 197,263 (die)
     - Third pass
   * - top-route-3e
     - acl_top, as top-route-3d, pass-through input buffers in the west port region
     - global route, stopped
     - not read
     - not read
     - not read
     - 3,911 after 30 of 100 iterations
     - not run
     - 197,263 (die)
     - Third pass
   * - top-route-3f
     - acl_top, views of part-route-6, stage-1 inverters held with their registers (half-strip regions)
     - global route, stopped
     - +26.4 (placement)
     - 0 (placement)
     - not read
     - 3,093 after 40 of 100 rounds, not converging
     - not run
     - 197,263 (die)
     - Top pass-through hop
   * - top-route-3g
     - acl_top, as top-route-3f, regions over the whole strip height, dropped after global placement
     - detailed placement, stopped
     - -122.5 (placement)
     - -139 (placement)
     - not read
     - not run
     - not run
     - 197,263 (die)
     - Top pass-through hop
   * - top-route-3h
     - acl_top, as top-route-3g, one region per strip
     - global route, stopped
     - +19.7 (placement)
     - 0 (placement)
     - not read
     - 184 in one gcell in every round
     - not run
     - 197,263 (die)
     - Top pass-through hop
   * - top-route-4
     - acl_top, as top-route-3h, short clock nets without the non-default rule (commit f78265d)
     - repair after global route
     - -370.8 (global route)
     - -16,641
     - -2.7 (global route)
     - 0
     - not run
     - 197,263 (die)
     - Top pass-through hop
   * - top-route-4b
     - acl_top, as top-route-4, clock groups with the side strips first (commit c09977f), views of part-route-6
     - GDS, whole sign-off run
     - -4.1 (sign-off, SS); -44.0 at global route
     - -22.8 (sign-off)
     - pass (sign-off); -4.7 at global route
     - 0
     - 0 (router), routing check passes
     - 197,263 (die)
     - Top pass-through hop
   * - part-eco-1, part-eco-2
     - acl_part, ECO stage on part-route-6 (ECO_APPLY = 1), before and after the guides
     - ECO route; part-eco-2 stopped after six passes
     - +28.1 (part-eco-1, extracted)
     - 0
     - +7.2 (part-eco-1, extracted, test pins free)
     - not run
     - 2 and 154 opens (part-eco-1); 46 after six passes (part-eco-2)
     - 20,430
     - ECO stage on the routed partition
   * - top-eco-4b
     - acl_top, ECO stage on top-route-4b (ECO_APPLY = 1)
     - ECO route, stopped
     - -4.1 (extracted, before repair)
     - not read
     - -0.2 (extracted, before repair)
     - not run
     - 43,253 at 70% of the first pass
     - 197,263 (die)
     - ECO stage on the routed partition
   * - eco-part-6g
     - acl_part, ECO trial on part-route-6, extraction in a session of its own
     - ECO route, 64 passes
     - +28.1 (extracted, after)
     - 0
     - +7.2 (extracted, after, test pins free)
     - not run
     - 2 (router, at SRAM pins)
     - 20,430
     - ECO stage on the routed partition
   * - top-route-5
     - acl_top, trial: stage-2 output inverters held with their registers, clock gates grouped by their registers' centre (not committed)
     - repair after global route
     - -100.7 (global route, a scan path timed only in the flow); key bus -43.9
     - -2,642
     - -6.1 (global route)
     - 0
     - not run
     - 197,263 (die)
     - Top pass-through hop
   * - top-route-4c
     - acl_top, trial on top-route-4b's placement: clock gates grouped by their registers' centre (not committed)
     - repair after global route
     - -40.7 (global route)
     - -2,377
     - -3.9 (global route)
     - 0
     - not run
     - 197,263 (die)
     - Top pass-through hop
   * - part-route-7
     - acl_part, release 1.0 (commit 77abd09, fresh build folders)
     - GDS, whole sign-off run
     - +34.0 (sign-off, SS)
     - 0
     - -2.8 (sign-off)
     - 0
     - 4 (router, at SRAM pins)
     - 20,430
     - Release 1.0
   * - top-route-7
     - acl_top, release 1.0 (commit 77abd09), views of part-route-7
     - GDS, whole sign-off run
     - +6.5 (sign-off, SS); -46.9 at global route
     - 0 (sign-off)
     - +3.0 (sign-off, FF); -5.5 at global route
     - 0
     - 1 (router, M6 spacing to a partition obstruction)
     - 197,263 (die)
     - Release 1.0
   * - top-cts-7a
     - acl_top, trial on top-route-7's placement: request register's group 35 ps ahead in the balancing, leaf clusters of at most 30 um (not committed)
     - repair after global route
     - -36.6 (global route)
     - -1,558
     - -12.7 (global route)
     - 0
     - not run
     - 197,263 (die)
     - Release 1.0
   * - part-eco-3
     - acl_part, ECO stage on part-route-7 with the repairs inside an incremental global route (not committed)
     - ECO route, stopped after three passes
     - +55.6 (extracted, before repair)
     - 0
     - -13.1 (extracted, before repair, test pins free)
     - not run
     - 644, 463 and 460 after passes 1 to 3
     - 20,430
     - Release 1.0
   * - part-eco-4
     - acl_part, ECO stage on part-route-7 with hold repaired at FF alone (15 buffers), the fifth pass's ECO without the SRAM edge blockages
     - ECO route, stopped after 49 passes (2 h 20 min on shared cores)
     - +55.6 (extracted, before repair)
     - 0
     - -14.0 (extracted, FF alone, before repair)
     - not run
     - 581 after the first pass, 4 when stopped
     - 20,430
     - Fifth pass
   * - part-route-8
     - acl_part, minimum input delay of 50 ps on ``lk_*``; ECO stopped on DRT-1231 and off
     - GDS, whole sign-off run
     - +55.9 (sign-off, SS)
     - 0 (sign-off)
     - -2.2 (FF, scan_in[0]); shift mode -46.3 at SS on 145 ``lk_data`` endpoints
     - 0
     - 1 (router, M4 short at an SRAM pin)
     - 20,430
     - Fifth pass
   * - top-cts-8a
     - acl_top, trial on release views: double spacing on the nets over a partition, driver copies at the far clock sinks (not committed in this form)
     - global route, stopped in detailed route
     - -48.1 (fresh global route of the saved database; -65.3 printed by the stage)
     - not read
     - -12.6 (fresh global route)
     - 0
     - not run
     - 197,263 (die)
     - Fifth pass
   * - top-route-8
     - acl_top on the views of part-route-8, the fifth pass's flow
     - detailed route, stopped in its second pass (5,295 violations after the first)
     - -11.9 (global route, after repair); -54.8 before repair
     - -157 (global route)
     - -3.8 (global route)
     - 0
     - not run
     - 197,263 (die)
     - Fifth pass

   * - part-route-8, signed off again
     - acl_part, the same database with the key bus's 50 ps minimum in the shift constraints too
     - whole sign-off run, ``SIGNOFF OPEN`` (27 passed; open: routing, slack)
     - +55.9 (sign-off, SS)
     - 0 (sign-off)
     - -2.2 (FF, scan_in[0], both modes); shift-mode ``lk_data`` passes
     - 0
     - 1 (router, M4 short at an SRAM pin)
     - 20,430
     - Sixth pass
   * - part-eco-5
     - acl_part, ECO on part-route-8 without SRAM-edge blockages: 4 hold buffers at FF, 9 nets
     - ECO route, stopped in its third pass
     - not read
     - not read
     - -13.5 (ECO session, FF, before repair)
     - not run
     - 434, then 422
     - 20,430
     - Sixth pass
   * - part-eco-6
     - acl_part, as part-eco-5 without the full global route ahead of the incremental one, 4 threads
     - ECO route, stopped after its first pass
     - not read
     - not read
     - -13.5 (ECO session, FF, before repair)
     - not run
     - 434
     - 20,430
     - Sixth pass
   * - top-ir-3
     - acl_top, top-route-7's routed database with its grid built again as the sixth pass's grid (drop analysis only, no legal layout)
     - sign-off ir check
     - not run
     - not run
     - not run
     - not run
     - not run
     - 197,263 (die)
     - Sixth pass (IR 1.32% VDD, 1.36% VSS)
   * - top-route-9
     - acl_top on the derated views of part-route-8, release grid
     - detailed route, stopped in its first pass to give its cores to top-route-10
     - -26.5 (global route, after repair); -70.3 before repair
     - -708 (global route)
     - -5.3 (global route)
     - 0
     - not run
     - 197,263 (die)
     - Sixth pass
   * - top-route-10
     - acl_top on the derated views of part-route-8, the sixth pass's grid
     - detailed route, stopped in its second pass (7,138 violations after the first, 5,920 at a tenth of the second) once the partition's ECO worked, since the top is built again on the ECO's views
     - -26.7 (global route, after repair); -71.0 before repair
     - -661 (global route)
     - -11.6 (global route)
     - 0
     - not run
     - 197,263 (die)
     - Sixth pass
   * - part-drt-0
     - acl_part, the router alone on part-route-8's routed database, nothing changed
     - detailed route, two passes
     - not read
     - not read
     - not read
     - not run
     - 498, then 498 (all on nets of the tree's non-default rule)
     - 20,430
     - Sixth pass
   * - part-drt-1
     - acl_top, top-route-10's global-route database with the rule for nets over a partition taken off, router alone
     - detailed route, stopped at three tenths of the first pass
     - not read
     - not read
     - not read
     - 0
     - 2,040 at three tenths of the first pass (top-route-10: 2,044), in 11:45 against 20:25
     - 197,263 (die)
     - Sixth pass
   * - part-eco-7
     - acl_part, ECO on part-route-8 with the tree's non-default rules taken off before the route: 4 hold buffers at FF, 9 nets
     - ECO route, 64 passes (66 minutes on shared cores)
     - +209.2 (ECO session, FF, after)
     - 0
     - -1.1 (ECO session, FF, after; -13.5 before)
     - not run
     - 21 after the first pass, 5 at the end (4 on the rerouted violation net over bank 2)
     - 20,430
     - Sixth pass
   * - part-route-8, rebuilt
     - acl_part rebuilt from synthesis to GDS at commit a7651dd on a new build machine with empty build folders, 8 threads
     - GDS (sign-off not run)
     - +50.8 (flow's final report)
     - 0
     - not read
     - not run
     - 1, the same M4 short of ``stage5_record[117]`` at bank 2 as part-route-8
     - 20,430
     - Sixth pass
   * - part-route-8, rebuilt again
     - acl_part rebuilt from synthesis to route at 6a051ee on a new build machine, 8 threads
     - detailed route (47.5 minutes)
     - not read
     - not read
     - -13.5 (ECO session, FF, before)
     - 0
     - 1, the same M4 short of ``stage5_record[117]`` at bank 2
     - 20,430
     - Seventh pass
   * - part-eco-8
     - acl_part, ECO at a hold margin of 1 ps, violation net routed again on guides from the incremental global route
     - ECO route; the stage's check stopped the flow
     - +209.2 (ECO session, FF)
     - 0
     - -1.1 (ECO session, FF)
     - not run
     - 3, the same short at ``wd_in[117]`` of bank 2 and two spacing
     - 20,430
     - Seventh pass
   * - part-eco-9
     - acl_part, ECO on hold alone at a margin of 6 ps, no net routed again for the route's violations (49 cells)
     - GDS (the partition's database of this pass)
     - +209.2 (ECO session, FF)
     - 0
     - +4.35 (ECO session, FF)
     - not run
     - 3, at bank 2's pins
     - 20,430
     - Seventh pass
   * - part-eco-10
     - acl_part, trial: part-eco-9 with an M5 obstruction over the SRAM pin columns and the violation net routed again
     - ECO route
     - +209.2 (ECO session, FF)
     - 0
     - +4.27 (ECO session, FF)
     - not run
     - 2 (``wd_in[126]``, ``wd_in[127]``); the short at ``wd_in[117]`` gone
     - 20,430
     - Seventh pass
   * - part-route-9
     - acl_part, M5 and M2 obstructions over the SRAM pin columns from global route on (taken out again)
     - detailed route (32.5 minutes)
     - not read
     - not read
     - not read
     - 0
     - 5, M4 wires of ``wd_in[117]`` to ``wd_in[127]`` into bank 2's outline
     - 20,430
     - Seventh pass
   * - acl_top_early
     - acl_top on views of the partition's 4_cts.odb, flow of 6a051ee, 6 threads
     - global route; router's first pass to its 20% mark
     - -36.3 (-78.0 before repair)
     - -1,020
     - -6.5 (global route)
     - 0
     - 1,577 at the first pass's 20% mark (6:31)
     - 197,263 (die)
     - Seventh pass
   * - acl_top_early2
     - acl_top_early with M2 to M5 stacks of 4 cut columns
     - global route; router's first pass to its 20% mark
     - -24.1 (-65.4 before repair)
     - -814
     - +0.5 (global route)
     - 0
     - 1,234 at the first pass's 20% mark (5:53)
     - 197,263 (die)
     - Seventh pass
   * - acl_top_early3
     - acl_top_early's clock-tree database routed globally by layer resistance
     - global route
     - -39.3 (-32.5 before repair)
     - -163
     - +0.7 (global route)
     - 0
     - not run
     - 197,263 (die)
     - Seventh pass
   * - top-route-11
     - acl_top with resistance-aware global route and M2 to M5 stacks of 4 cut columns, on views of the partition's routed database before its ECO, 7 threads
     - detailed route (3 h 03 min)
     - -3.0 (global route, after repair; -13.9 before)
     - -5.6 (global route)
     - -15.4 (global route)
     - 0
     - 13 (12 M6 at column 3's east edge against the partition obstruction, 1 M4 at ``g_part[0]``)
     - 197,263 (die)
     - Seventh pass
   * - part-eco-11
     - acl_part, ECO trial on part-eco-9 with the grid's stacks taken out within 2.5 um of the SRAM pin edges and the two violation nets routed again
     - ECO route
     - not read
     - not read
     - not read
     - not run
     - 3, the same as part-eco-9's
     - 20,430
     - Eighth pass
   * - part-route-10
     - acl_part, grid stacks taken out within 2.5 um of the SRAM pin edges at the floorplan, 8 threads
     - detailed route (35.7 min); stopped in its ECO
     - not read
     - not read
     - not read
     - not read
     - 4, at bank 2's pin edge
     - 20,430
     - Eighth pass
   * - part-route-11
     - part-route-10 with M5 blocked over the SRAMs and M2 along their pin edges before global routing, 6 threads
     - ECO; the final report stopped on PSM-0069 (unconnected M3 patches of the deleted stacks)
     - +15.7 (global route)
     - 0
     - +3.8 (ECO session, FF)
     - 0
     - 0 (route 33.5 min), 0 after the ECO
     - 20,430
     - Eighth pass
   * - part-route-12
     - part-route-11 with the stacks' M3 patches taken out too, 9 threads
     - sign-off (FAIL on ir and electrical)
     - +54.7 (sign-off)
     - 0
     - +2.0 (sign-off, worst of all corners)
     - 0
     - 0 (route 18.5 min), 0 after the ECO
     - 20,430
     - Eighth pass
   * - top-route-11 final
     - top-route-11 through its ECO stage with the repair off, final stage and GDS, on its own views (part-route-8 before its ECO)
     - sign-off, timing and layout checks only
     - -31.2 (sign-off)
     - -179.7
     - -8.6 (sign-off)
     - 0
     - 13
     - 197,263 (die)
     - Eighth pass
   * - top-eco-11
     - acl_top, ECO stage on top-route-11 (slew, setup, hold at SS and FF, violation nets again, M7 keep-outs), 6 threads
     - ECO route, stopped on DRT-0206 after its first pass (66 min)
     - -31.2 (before repair), +5.0 (repair's estimate)
     - not read
     - -1.1 (before repair, both corners), +4.8 (repair's estimate)
     - not run
     - 3,609 after the first pass
     - 197,263 (die)
     - Eighth pass
   * - top-route-12
     - acl_top on views of part-route-12's final database, M7 keep-outs along the strip edges; global route at 5 threads, detailed route at 10
     - sign-off (on part-route-13's views and GDS; ECO, final and GDS run by hand in a copy of the build)
     - -28.0 (sign-off; -0.3 at global route after repair, -30.6 before)
     - -315.4 (sign-off, 25 endpoints)
     - -7.7 (sign-off, FF; -5.7 at global route)
     - 0
     - 0 (route 145.7 min); sign-off routing passes
     - 197,263 (die)
     - Ninth pass
   * - top-eco-12
     - acl_top, ECO stage on top-route-11, Vt-only swaps keep their wires, hold margin 12 ps, 5 threads
     - ECO route, stopped on DRT-0206 after its first pass (85 min)
     - -33.1 (before repair)
     - not read
     - -1.1 (before repair, both corners)
     - not run
     - 4,431 after the first pass
     - 197,263 (die)
     - Ninth pass
   * - top-eco-13
     - acl_top, ECO stage on top-route-11 with moved cells routed again, 5 threads
     - ECO route, stopped by hand in its first pass to give its cores to top-eco-14
     - -33.1 (before repair)
     - not read
     - -1.1 (before repair, both corners)
     - not run
     - not read
     - 197,263 (die)
     - Ninth pass
   * - top-cts-12a
     - acl_top, top-route-12's detailed placement with one shared trunk root and centre buffer (scratch copy of the trunk script), 5 threads
     - global route
     - -3.8 (global route, after repair; -29.7 before)
     - -3.8
     - -7.8 (global route)
     - 0
     - not run
     - 197,263 (die)
     - Ninth pass
   * - top-eco-14
     - acl_top, ECO stage on top-route-12 with moved cells routed again, part-route-13's views, 10 threads
     - ECO route to its 64th pass; the first attempt stopped on DRT-1231 in its second pass and was routed again
     - -28.0 (before repair), +5.3 (repair's estimate)
     - -315.4 (before repair)
     - -4.7 (before repair, both corners)
     - not run
     - 191 after 64 passes (114 shorts)
     - 197,263 (die)
     - Ninth pass
   * - part-route-13
     - acl_part, flow of faa9fba (full grid, M5 blocked over the SRAMs, 30% slew margin after global route), 8 threads
     - sign-off: SIGNOFF PASS
     - +55.9 (sign-off)
     - 0
     - +3.6 (sign-off, worst of all corners)
     - 0
     - 0 (route 29.2 min), 0 after the ECO
     - 20,430
     - Eighth pass
   * - part-route-14
     - acl_part, commit ea634f1 (part-route-13's flow with the ECO fix of e3f51c7), built from empty folders, 8 threads
     - sign-off: SIGNOFF PASS
     - +55.9 (sign-off)
     - 0
     - +3.6 (sign-off, worst of all corners)
     - 0
     - 0, 0 after the ECO
     - 20,430
     - Tenth pass
   * - top-route-13
     - acl_top, commit ea634f1 (acl_cmd_sync mended, ECO repair off) on part-route-14's views, built from empty folders, 12 threads
     - sign-off (whole run)
     - -46.3 (sign-off, 36 endpoints; +1.2 at global route after repair, -25.8 before)
     - -544.4 (sign-off)
     - -3.0 (sign-off, FF, 10 endpoints; -7.8 at global route)
     - 0
     - 0 (route 87.6 min); sign-off routing passes
     - 197,263 (die)
     - Tenth pass
   * - top-grt-14a
     - acl_top, trial: key bus rebuilt with a repeater every 160 um, on top-route-13's clock-tree database
     - global route with repair
     - -5.5 (flow's report after repair)
     - -14.1
     - -12.9 (global route)
     - 0
     - not run
     - 197,263 (die)
     - Eleventh pass
   * - top-grt-14b
     - acl_top, trial: key bus rebuilt every 80 um, not held from repair
     - global route with repair
     - +0.8 (flow); key bus into column 3 +12.3
     - 0
     - -9.8 (global route)
     - 0
     - not run
     - 197,263 (die)
     - Eleventh pass
   * - top-cts-14c
     - acl_top, trial: as 14b, strip groups delayed in front of their group drivers (32 buffers, balancing 431 to 165)
     - global route with repair
     - +3.6 (flow)
     - 0
     - -9.8 (global route)
     - 0
     - not run
     - 197,263 (die)
     - Eleventh pass
   * - top-grt-14d
     - acl_top, trial: as 14c, key-bus chain held from repair
     - global route with repair
     - +2.8 (flow); key bus into column 3 +50.4, final merge -7.3
     - 0
     - -10.2 (global route)
     - 0
     - not run
     - 197,263 (die)
     - Eleventh pass
   * - top-grt-14e
     - acl_top, trial: as 14d, a repeater beside each bit's driver
     - stopped in the incremental route after repair (153 repeaters spread up to 67.7 um by the legalizer)
     - not read
     - not read
     - not read
     - not read
     - not run
     - 197,263 (die)
     - Eleventh pass
   * - top-grt-14f
     - acl_top, trial: as 14d, inverters beside their registers, INVx1 to INVx4, long hops rebuilt (15 chains)
     - global route with repair
     - +9.5 (flow); key bus into column 3 +98.5
     - 0
     - -10.4 (global route)
     - 0
     - not run
     - 197,263 (die)
     - Eleventh pass
   * - top-route-14
     - acl_top, commit 49bad46 (top-grt-14f's flow) on part-route-14's views, from top-route-13's placement, 12 threads
     - sign-off, stopped after its timing checks
     - +28.1 (sign-off; key bus into column 3 +106.9; +9.5 at global route after repair)
     - 0
     - -8.9 (sign-off, FF, 15 endpoints)
     - 0
     - 0 (route 87.6 min)
     - 197,263 (die)
     - Eleventh pass
   * - top-eco-15
     - acl_top, commit c087564: ECO on top-route-14 (205 segments split, 36 hold buffers)
     - sign-off (whole run)
     - +28.7 (sign-off; key bus +100.9, final merge +42.3)
     - 0
     - +0.1 (sign-off, FF)
     - 0
     - 0 (ECO route about 20 min)
     - 197,263 (die)
     - Eleventh pass
   * - top-grt-16r
     - acl_top, trial: top-route-14's clock-tree database routed globally again with the comment-only change of f56b04e, 12 threads
     - global route with repair
     - +9.5 (flow)
     - 0
     - -10.38 (global route; -10.76 in top-route-14, guides differ)
     - 0
     - not run
     - 197,263 (die)
     - Twelfth pass
   * - top-eco-16
     - acl_top, commit cf4a52e: two ECO rounds on top-route-14, the second from the SS slew plan (41 repeaters, 11 drivers resized, 39 hold buffers)
     - sign-off (whole run), PASS
     - +27.3 (sign-off)
     - 0
     - +0.39 (sign-off, FF)
     - 0
     - 0 (stage 44.9 min)
     - 197,263 (die)
     - Twelfth pass
   * - top-eco-17
     - acl_top, commit 14d82a4: as top-eco-16, clock nets changed only over the limit (41 repeaters, 10 drivers resized, 38 hold buffers)
     - sign-off (whole run), PASS
     - +28.8 (sign-off; key bus into column 3 +102.3)
     - 0
     - +1.2 (sign-off, FF)
     - 0
     - 0 (stage 55.2 min)
     - 197,263 (die)
     - Twelfth pass
   * - part-route-15
     - acl_part, flow of commit c78d1a1 (macro clock feeds built to length), 8 threads, from empty folders
     - sign-off (whole run, with --record), PASS
     - +41.6 (sign-off)
     - 0
     - +4.5 (sign-off)
     - 0
     - 0
     - 20,430
     - Thirteenth pass
   * - top-cts-18a
     - acl_top, trial: the previous trunk on this build's placement (7 threads)
     - clock tree
     - -52.3 (flow)
     - -52.3
     - -121.6 (before repair at global route)
     - not run
     - not run
     - 197,263 (die)
     - Thirteenth pass
   * - top-cts-18b
     - acl_top, trial: the trunk built to the clock limit, without clock_long_nets.tcl (7 threads)
     - clock tree
     - -52.2 (flow)
     - -52.2
     - -115.6 (before repair at global route)
     - not run
     - not run
     - 197,263 (die)
     - Thirteenth pass
   * - top-route-18
     - acl_top, commit e12e45f: the trunk built to the clock limit, on part-route-15's views, 12 threads from empty folders
     - detailed route
     - +21.8 (global route, after repair)
     - 0
     - -6.4 (global route, after repair)
     - 0
     - 0 (68.5 min)
     - 197,263 (die)
     - Thirteenth pass
   * - top-eco-18
     - acl_top, commit 0adf329: the ECO stage on top-route-18 (191 segments split, 36 repeaters, 12 drivers resized, 818 hold buffers), then top-eco-clock (2 receivers to BUFx4, 1 driver to BUFx16f, 95 hold buffers)
     - sign-off (whole run, with --record), FAIL on setup; its database is replaced by top-eco-19
     - -26.4 (sign-off, 14 pass-through inputs)
     - -150.5
     - +3.6 (sign-off, FF)
     - 0
     - 0
     - 197,263 (die)
     - Thirteenth pass
   * - top-eco-19
     - acl_top, commit 4d4d4e4: as top-eco-18, the last round also with 116 hold buffers on input paths under 0 ps of setup made BUFx4f (95 hold buffers added)
     - sign-off (whole run, with --record), PASS
     - +20.9 (sign-off)
     - 0
     - +3.7 (sign-off, FF)
     - 0
     - 0 (round 25.9 min)
     - 197,263 (die)
     - Thirteenth pass
   * - top-route-18t
     - acl_top, commit 29c5c7d: trunk nets routed first and held as special nets, on top-grt-18
     - detailed route, crashed writing its result
     - not run
     - not run
     - not run
     - 0
     - 1 (64 passes)
     - 197,263 (die)
     - Fourteenth pass
   * - top-trunks-18
     - acl_top, commit d0184cb: the trunk route alone on top-grt-18 (stopped after it)
     - trunk route
     - not run
     - not run
     - not run
     - 0
     - 0 (trunk nets only)
     - 197,263 (die)
     - Fourteenth pass
   * - top-grt-19
     - acl_top, commit 700e659: trunk buffers clear of the channel's M6 power pair, 12 threads
     - global route
     - +16.4 (after repair)
     - 0
     - -5.6 (after repair)
     - 0
     - not run
     - 197,263 (die)
     - Fourteenth pass
   * - top-route-19
     - acl_top, commit 700e659: trunk route alone, then the rest with the trunks held
     - detailed route
     - not read
     - not read
     - not read
     - 0
     - 1 (M2 short against a held trunk)
     - 197,263 (die)
     - Fourteenth pass
   * - top-eco-20
     - acl_top, commit 09ee3e2: the ECO stage on top-route-19 (213 segments split, 158 and 99 hold buffers, 43 repeaters, 9 drivers resized)
     - second ECO round, stopped by its trunk check (25 wires, 41.9 um, 27 vias added)
     - not read
     - not read
     - +1.0 (the round's own reading, FF)
     - 0
     - 0
     - 197,263 (die)
     - Fourteenth pass
   * - part-route-15 (again)
     - acl_part, part-route-15's databases signed off again (configuration of 582b047)
     - sign-off (whole run, with --record), PASS
     - +41.6 (sign-off)
     - 0
     - +4.5 (sign-off)
     - 0
     - 0
     - 20,430
     - Fourteenth pass
