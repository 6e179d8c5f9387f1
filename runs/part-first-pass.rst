Partition, first pass to GDS (part-route-1)
===========================================

``make part-gds`` from the detailed placement of part-lanes5-place: clock tree,
global route with repair and antenna check, detailed route, fill cells, final
report and GDS, 8 threads. It took four attempts at the clock tree and one at
detailed routing before the run went through, and the run then took 58 minutes
from the tree to GDS (45 of them in detailed routing).

Clock tree
----------

The stock tree left the registers behind the 84 clock gates and the ungated
registers at their own latency, 268 to 370 ps at SS, and put the seven SRAMs on
a tree of their own. Hold repair then stopped with ``RSZ-0060 Max buffer count
reached`` after 3,678 buffers, with the SRAM write data still 168 ps short::

   [INFO RSZ-0046] Found 2163 endpoints with hold violations.
   ...       2940 |     326 |       8 |  ... | -136.911 | -471.285 | u_trie/stage5_leaf_bucket[2]$_DFFE_PP_/SI
   [ERROR RSZ-0060] Max buffer count reached.

``flow/common/clock_balance.tcl`` now runs after the tree. It puts delay buffers
in front of each early gate (and behind each early ungated leaf buffer) until
every group is within 11 ps of the latest, and feeds each SRAM clock pin from a
buffer of its own on a tree net 60 to 130 ps ahead of the registers. The first
version hung the SRAMs straight on a shared net: their pin load (157 fF on one
BUFx4) made that net 160 ps slow, and the gate below it late, which is why each
SRAM now has its own buffer.

.. list-table::
   :header-rows: 1

   * - Clock tree
     - Stock
     - Balanced, SRAMs on own buffers
   * - Register groups at SS (ps)
     - 268 to 370
     - 362 to 402
   * - SRAM clock pins at SS (ps)
     - own macro tree
     - 306 to 360
   * - Balancing buffers
     - 0
     - 115
   * - Hold buffers after the tree
     - 3,678, then RSZ-0060
     - 2,957
   * - Setup / hold after the tree (ps)
     - not reached
     - met / +9.6

Detailed routing
----------------

The first detailed route stopped with ``DRT-0255 Maze Route cannot find path``
on the node memories' data nets. Both node memories are mirrored (MX), and at a
row boundary their 139 pins each lay half an M4 pitch off the tracks::

   [WARNING DRT-0418] Term u_trie/u_node1/u_macro/wd_in[9] has no pins on routing grid

The floorplan generator now moves each mirrored memory up to the next position
where its pins land on M4 tracks (24 nm for memory 0). Detailed routing then
converged from 4,152 violations after the first pass to 1 after 64 iterations.

Result
------

From the flow's final report (``6_finish.rpt``, SS with the grade's derates,
parasitics from the flow's extraction; SRAM paths rest on their typical-only
views, so these are estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Detailed placement
     - Global route
     - Final
   * - Setup WNS (ps)
     - +195.7
     - +11.4
     - 0 violations, worst +39.8
   * - Global-route overflow
     - not run
     - 0
     -
   * - Router violations
     -
     -
     - 1 (M4 spacing between the stacked node memories)
   * - Max slew (limit 100 ps)
     -
     -
     - 149 ps on the scan enable tree
   * - IR drop (flow's own analysis)
     -
     -
     - 1.84% (the partition's share is 0.5%)

Setup fell from +196 to about +11 ps between placement and global route, mostly
through the clock tree: 400 ps of insertion delay with the grade's 0.95 and
1.1235 derates costs every path between two leaves about 17% of its unshared
clock delay.

Fixes for the next pass, all in the flow: a 0.144 um gap between the stacked
node memories (the spacing violation), M5 straps at 2.7 um instead of 5.4 um
(the drop), and a 20% slew margin for repair (the scan enable tree, estimated
at placement, was 49 ps over after routing).

Whole sign-off runs
-------------------

``signoff run signoff/acl_part.toml`` on the first pass, and again on the second
pass (part-route-2, built with the three fixes in its own folder and judged
with ``-D work=...``, ``--record``). The first run also showed that the scan
chains and the clock gates' test enables must be listed as inserted after
synthesis (equiv and rtl had failed on every register), and that the partition's
unread ``test_mode`` needs its reason; both are in signoff/acl_part.toml now.

.. list-table::
   :header-rows: 1

   * - Check
     - part-route-1
     - part-route-2
   * - slack (setup SS, hold FF and SS)
     - hold -0.5 ps at FF, one scan input
     - pass, setup +28.6 ps, hold +4.0 ps
   * - clocks (clock-pin slew at TT, port skew)
     - 71.6 ps on 3 clock pins
     - pass
   * - electrical
     - 58 pins over 100 ps (scan enable), scan_out[5] unbuffered
     - 2 pins at 101 ps, scan_out[1] unbuffered
   * - ir (0.5%)
     - 0.63% VDD, 0.55% VSS
     - pass
   * - routing
     - 1 M4 spacing between the node memories
     - 8 markers and 2 supply shorts at the bank pins under the M6 band
   * - lvs
     - pass
     - 2 shorts (the same)
   * - drc (KLayout deck)
     - pass
     - pass
   * - gatesim
     - config-reset run of the synthesized netlist from all-ones flip-flops could not settle a write
     - pass
   * - equiv, rtl, structure
     - fail (scan not yet listed as inserted)
     - pass

The second pass's new markers sit where the bank pins meet the M6 band (x =
44.3 and 99.6 um, y = 121 to 128 um): with M6 kept free there and M5 straps
every 2.7 um, V4 pin access has too little room, and two signal vias landed on
the SRAMs' M4 supply pins. The drop is worst in the same region, so the next
step is to keep the denser M5 grid away from the band or to widen the straps
instead. Detailed routing also took 98 minutes and ended at 8 markers after 64
iterations, against 45 minutes and 1 marker on the first pass.

The flat timing of the partition alone from its final netlist and parasitics
(scripts/flat_timing.py) passes: setup and hold met in both modes at SS and FF,
setup +28.8 ps at SS, hold +4.0 ps at FF, register clock latency 360 to 430 ps at SS, clock slew at most 50.4 ps.
The clock-routing report (scripts/clock_routes.py) fails: of the trunk wiring
(1,338 um on M5, 1,095 um on M6), 72 wires (145 um) and 41 vias are on M2 to M4,
the longest along the north edge under the band. scan_shift.py passes on the
final partition netlist inside the top's netlist after its tree: 80 partition
chains of 296 and 297 flops and 8 top chains of 277 to 313.

Third build (part-route-3)
--------------------------

The machine was replaced between passes, so the partition was built again from
its committed files (commit ddea76d, 8 threads) with two changes. The M5 straps
now stand every 3.78 um: at 5.4 um the drop had been 0.63% against the
partition's 0.5% share, at 2.7 um it was 0.26% but V4 access at the bank pins
ran short of room, and the rail drop goes with the square of the pitch. The
tree step now keeps the output port nets from setup repair, which part-route-2
had seemed to need for scan_out[1]. Detailed routing took 36 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - part-route-2
     - part-route-3
   * - slack
     - setup +28.6 ps, hold +4.0 ps
     - setup +23.3 ps, hold +3.0 ps
   * - ir (0.5%)
     - 0.26% VDD, 0.23% VSS
     - 0.31% VDD, 0.38% VSS
   * - routing (router markers after 64 iterations)
     - 8, and 2 supply shorts
     - 4, and 1 supply short
   * - lvs
     - 2 shorts
     - 1 short (the same)
   * - clocks (clock-pin slew at TT)
     - pass, 42.9 ps
     - 63.7 ps on 5 of 2,969 pins
   * - electrical
     - 2 pins at 101 ps, scan_out[1] unbuffered
     - scan_out[7] at 133.6 ps, scan_out[6] at 100.8 ps, scan_out[1], [2] and [7] unbuffered
   * - drc, equiv, rtl, gatesim, bench, coverage, mutants, power
     - pass
     - pass

The remaining markers are all at bank 2's pins (x = 99.2 to 99.7 um, y = 121
to 125.5 um), where bank 2 (MY) and bank 3 (R0) face each other's pin edges
across a 10 um channel under the M6 band. Three write-data pins there are
reached only through the macro's own M4::

   Short  net:stage5_record[126]  inst:u_bucket/g_lane[2].u_bank/u_macro
          bbox = (99.2530, 122.4480) - (99.6640, 122.4720) on Layer M4

The channel, not the strap pitch, now limits pin access. Turning bank 2 so that
its pins face the logic band, or widening that channel, is a floorplan change
and waits for its review.

The scan outputs were found never to have had port buffers. The chains are
joined to their ports after the flow buffers the ports, so each scan_out sits on
its last flop's net, and keeping every output port net stopped repair from
buffering three of them (scan_out[7] at 133.6 ps). The tree step now keeps
only nets that a buffer alone drives, which the next build takes up. The clock-pin slew at TT is new in this build and its cause has not
been traced yet.

The own checks on this build: the flat timing of the partition alone from its
sign-off netlist and parasitics passes (setup +23.2 ps at SS, hold +3.0 ps at
FF, register clock latency 370 to 448 ps at SS, clock slew at most 83.9 ps at
SS). The clock-routing report fails with 113 trunk wires (195.8 um) and 91 vias
off M5-M6, the longest an 18.6 um run on M4 along the north edge under the M6
band. scan_shift.py passes on this netlist inside the top's netlist after its
tree (top-grt-4): 80 partition chains of 296 and 297 flops and 8 top chains of
277 to 313 flops.
