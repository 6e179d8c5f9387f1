Top, first pass to GDS (top-route-1)
====================================

The top was taken from its placement through the clock tree, global and detailed
routing to GDS on partition views written from the partition's clock-tree
database (``make top-final PART_VIEW_DB=build/acl_part/results/4_cts.odb``), so
that it could start before the partition was routed. Its timing against the
partitions therefore rests on their estimated parasitics and on the SRAMs'
typical-only views: all figures below are estimates. Three problems had to be
solved on the way, each found in a run that was then stopped.

Global route over the partitions
--------------------------------

The placed top overflowed by 28,712, all vertical, on M5 and M7 over the
partitions, where the router reported zero capacity. The partition abstract has
obstructions on M1 to M6 and none on M7, yet M7's resources were 1.32 million
of a possible 4.82 million::

   M7         Vertical      1320941        891738          32.49%
   M7              891738         40257            4.51%             0 /  2 / 24662

In a scratch session the partitions were swapped for a copy of the abstract
without its M6 obstruction, with that obstruction placed as a routing blockage of
the top instead: M7 came back to 4.82 million and the overflow fell to 0. The
global router also blocks the layer above a macro's obstructions. The top now
reads the abstract with obstructions up to M4 (``acl_part_top.lef``) and places
the M5 and M6 shapes as blockages on each copy (``part_obstructions.py``,
``place_partitions.tcl``), with a notch at each M5 pin. That also opens the M6
band to the router, which it did not see before. Global routing of the top now
ends with no overflow.

Clock tree and the partitions
-----------------------------

The stock tree gave the eight partitions a tree of their own that shared only
the clock port (and three placement buffers) with the registers' tree. With
the grade's derates (0.95 early, 1.1235 late) every hop between a partition's
registers and the top's then carried about 160 ps of pessimism, and the tree
builder's allowance for the partitions' insertion delay left the top's own
registers spread from 752 to 942 ps. The partitions are now taken off before
the tree is built and each hung, through a buffer of its own, on the register
tree at a net 30 to 70 ps ahead of its insertion delay (334 ps, the mid-range
of its slow view's clock tree path). The balancing step then brings the top's
register groups within 11 to 30 ps of each other.

.. list-table::
   :header-rows: 1

   * - Top clock tree, SS
     - Stock
     - Partitions on the register tree, balanced
   * - Top register groups (ps)
     - 752 to 942
     - 627 to 657
   * - Partition clock pins (ps)
     - 428 to 467
     - 284 to 359
   * - Setup WNS after repair (ps)
     - not reached
     - -12.4
   * - Hold WNS after repair (ps)
     - RSZ-0060 after 5,306 buffers
     - +7.9

Hold repair first stopped at its buffer allowance (RSZ-0060): every request and
pass-through input has a minimum input delay of 0, and each needs about five
buffers at FF. ``flow/acl_top/cts_post.tcl`` raises the allowance to 60%.

Pass-through at global route
----------------------------

At global route the pass-through from stage 1 at the west pins to stage 2 at the
east pins (636 um) missed setup by 147 ps, and repair_design spent 19 minutes
on 1,200 slew buffers along it::

   [INFO RSZ-0094] Found 421 endpoints with setup violations.
      1394* | ... | -147.118 |    -2195.8 |    -3103.6 |    421 | u_passthrough/pt_out\[306\]$_DFF_P_/D

The run was stopped there. The pass-through pins are spread over the whole
height of both edges, so every bit also runs along its edge to a strip. A first
move of stage 1 alone, a third of the way east, left the stage-to-stage hop at
-84 ps after placement. Each stage now stands a sixth of the die in from its
edge, in the outer halves of the north and south strips, and the pair merges of
columns 0 and 1 half-way along the centre channel, where column 0's pair result
had 489 um to the result register (-76 ps). After detailed placement:

.. list-table::
   :header-rows: 1

   * - Worst setup path by group, SS, placed (ps)
     - Stages at the pins
     - Stages a sixth in, west merges half-way
   * - pass-through input
     - +104.1
     - -51.9 (one bit)
   * - pass-through stage to stage
     - -84.4 (stage 1 a third in)
     - +149.1
   * - pass-through output
     - +307.9
     - +74.3
   * - column 0 pair merge to result
     - -75.6
     - +70.3
   * - key hop to the far column
     - +71.9
     - +103.0
   * - setup WNS / TNS
     - -84.4 / -1,248.6
     - -51.9 / -51.9

Where the run stands (top-cts-2)
--------------------------------

On that placement the clock tree and its repair gave setup WNS -14.5 ps (TNS
-52.0 ps) and hold -3.0 ps after legalization, with the register groups at 702
to 727 ps and the partition clock pins at 388 to 439 ps (836 balancing buffers,
4,732 hold buffers). Global routing then ended with no overflow::

   M6              918066        135874           14.80%             0 /  0 /  0
   M7             3253926         74902            2.30%             0 /  0 /  0
   Total          7526511       1337949           17.78%             0 /  0 /  0

Its repair (repair_design over 27,000 nets) was still running after 40 minutes
when the run was stopped, so the top has no detailed route, GDS or sign-off run
yet. The floorplan check passes on the database after the tree (channels 11.66
to 11.88 um, SLVT 6.6% of 26,061 cells).

Views of the routed partition
-----------------------------

The machine was replaced before the next run, and the top was rebuilt from its
committed files. A first rebuild on views of the partition's clock-tree database
(as above) was stopped in detailed routing once the routed partition's views
existed: they put its clock tree path at 200 to 360 ps at SS, against 283 to
426 ps in the clock-tree database's views (45 to 65 ps earlier at FF as well).
The top hangs each partition on its tree by that figure, so it would have
clocked them 60 to 80 ps late. The top is now built only on views of the routed
partition, and skips repair at global route (its repair_design ran past 40
minutes on the first pass). A scripted ECO on the routed database
(``flow/acl_top/eco.tcl``, ``make top-eco``) repairs setup and hold with
extracted parasitics and routes again only the nets whose pins changed or moved.

On those views, placement improved to +53.8 ps (-46.3 before), and the tree to
-25.7 ps setup and -3.6 ps hold. Global routing then failed after 44 minutes
(top-grt-3)::

   M6              918066        151159           16.46%             4 /  1 / 3066
   Total          7526484       1416148           18.82%            10 /  4 / 3195
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing cell lay over partition column 0, between x = 120 and 160 um,
where the router had sent strip wires across the partitions for want of room in
the strips. The pass-through inputs' port buffers were the cause. The placer
had put them just beyond the east end of the stage-1 region (x = 158 to 161 um),
so each bit ran from its pin along the strip to its buffer and back to its
register::

   pt_in pin (x = 0) -> wire12451 (10, 75) -> wire12450 (109, 11)
                     -> input309 (161, 11) -> west_stage[306] (149, 4)

The ports are now buffered in a placement hook (``flow/acl_top/port_buffers.tcl``)
that holds the 640 pass-through input buffers with their registers. A first try
held them at their pins, in the west port region, instead. That left the whole
hop to the stage-1 registers to repair and moved the registers to the west end
of their region; the pass-through scan chains then needed 6,566 hold buffers
after the tree (against 1,651), setup after the tree fell to -239.7 ps on scan
paths, and global routing overflowed in the strips again (5,446 cells at its
fifth extra iteration), so it was stopped. With the buffers in the stage-1
region beside their registers (top-grt-4):

.. list-table::
   :header-rows: 1

   * - Top, SS (ps)
     - top-grt-3
     - top-grt-4
   * - Setup WNS after placement
     - +53.8
     - +18.5
   * - Setup / hold WNS after the tree
     - -25.7 / -3.6
     - -14.8 / -3.2
   * - Hold buffers after the tree
     - 1,651
     - 6,060
   * - Global route
     - 3,195 overflow after 44 minutes (GRT-0116)
     - no overflow after 5.7 minutes

Most of the hold buffers still go to the pass-through registers' scan inputs
(338 of the worst endpoints, up to -136 ps before repair), which points at skew
between the stage registers that the chain links. That is open.

A scripted ECO after routing was also tried, on the routed partition's
database: hold repair with extracted parasitics, then an incremental global
route and a detailed route of the changed nets. Its detailed route started over
on every net (437,000 violations in the first iteration) and then crashed, so
the top goes from detailed routing to its final stage without it.

First route and whole sign-off run (top-route-1)
------------------------------------------------

From that global route the top was routed, filled and streamed with the
partition's GDS (commit 742e4c6, 7 threads). Detailed routing took 85 minutes
and 16 iterations (8,472 violations after the first, 0 at the end), and the
final stage and GDS 5 minutes. ``signoff run signoff/acl_top.toml -j 12
--record`` then judged it:

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-1
   * - slack
     - setup -54.1 ps at SS (191 endpoints, worst pt_in[211] to its stage-1
       register); hold -21.6 ps at FF (61 endpoints)
   * - electrical
     - 3,727 pins over the slew limit at SS, 2,282 of them scan-enable pins at
       60 ns
   * - clocks
     - 22 clock pins at up to 100.0 ps at TT, on the cfg_clk tree
   * - ir (1.5%)
     - 3.14% VDD, 3.29% VSS, worst in the north and south strips near x = 95 um
   * - drc (KLayout deck, 403 of 2,015 windows)
     - 4 M4 spacing markers (M4.S.1) in the north and south strips
   * - levels
     - fail, since the partition's own run fails
   * - structure, crossings
     - fail (constant read-data bits and crossings not listed; both pass on the
       same layout with the entries added since)
   * - lvs, equiv, rtl, gatesim, bench, coverage, power, grid, placement
     - pass
   * - routing, mutants, goals
     - pass

The router's own check passes, so the 4 M4 markers are the deck's alone and
have not been traced yet. The slew misses are mostly the scan enable: the top's
scan_en port, and the partitions' scan_en and test_mode pins, had no loads when
the ports were buffered, since the chains and clock-gate test enables are
joined later, so 2,282 scan-enable pins hang on the port with no buffer tree
(60 ns at SS). The drop is worst in the north and south strips, where the top's
M5 straps stand 10.8 um apart.

The flat timing of the hierarchy (scripts/flat_timing.py on both levels'
sign-off netlists, with each partition copy's parasitics) fails:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Setup endpoints
     - Hold WNS (ps)
     - Hold endpoints
   * - func, SS
     - -144.3
     - 822
     - -24.8
     - 3
   * - func, FF
     - +163.6
     - 0
     - -29.7
     - 73

It is 90 ps worse in setup than the sign-off run, which times each partition by
its view. Flat, the partitions' registers are clocked 28 to 66 ps after the top's
at FF (the widest pair of registers 125 ps apart), and paths from the top into
the partitions miss setup by 37.6 ps and hold by 29.7 ps. The clock-routing
report finds 175 trunk wires (591.6 um) and 108 vias of the top off M6-M7, out
of 9,995 um of trunk, and the floorplan check passes on the final top (SLVT 7.1%
of 26,154 cells, taps aside). scan_shift.py passes on both final netlists.
