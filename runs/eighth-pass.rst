Eighth pass: SRAM pin edge cleared, top sign-off on the new grid
================================================================

This pass reads the wiring at bank 2's pin edge, finds the cause of the
short that every partition route since part-route-7 left there, and fixes
it before global routing. It also takes top-route-11, the seventh pass's
routed top, through its final stage and a sign-off run, which reads the new
top grid's drop for the first time.

Bank 2's pin edge
-----------------

The seventh pass blamed, in part, the V2 to V4 stacks of a VSS strap 1.6 um
east of bank 2's pins. We tested that first, in an ECO trial on part-eco-9
(part-eco-11): every grid via and patch within 2.5 um of an SRAM pin edge
was taken out, and the two violation nets were routed again. The router
ended with the same three violations::

   violation type: Short
     srcs: net:stage5_record\[117\] inst:u_bucket/g_lane\[2\].u_bank/u_macro
     bbox = (99.6150, 122.5920) - (99.6400, 122.6160) on Layer M4

A whole route with the stacks taken out at the floorplan (part-route-10)
ended with four, all at bank 2. So the stacks are not the cause. The
wiring of part-eco-11 around ``wd_in[117]`` (read from the database with
the Python API's wire path iterator) shows what is::

   M5     99.648 114.628  99.672 122.616  stage5_record[117]
   VIA45  99.637 122.581  99.683 122.627  stage5_record[117]
   M4     99.648 122.592 100.857 122.616  stage5_record[117]

The net comes down on the M5 track at x = 99.66 um, which lies over the
macro's edge (99.664 um), and drops a V4 onto the pin. The pin is a
24 x 24 nm square, and the abstract obstructs M1 to M4 over the whole
macro, so the via's M4 pad reaches into the obstruction and the macro's
VSS stripe beside it. M5 itself is free over the macro, so the router is
free to run vertical wires there. Part-route-9's narrow M5 obstruction
(0.1 um either side of each pin column) only moved those wires to tracks
further inside the macro, from where M4 wires then ran into the macro to
the pins. The M2 violations beside the bank are wire ends that serve the
same stacked descent at the macro's edge.

The fix (flow/acl_part/grt_pre.tcl) blocks M5 over each macro and 0.1 um
beyond its pin edge, and M2 in a 60 nm strip along the pin edge, before
global routing. A pin can then be reached only by the planar M4 wire
leaving it outward, with its via in the channel.

.. list-table:: Partition routes, bank 2's pin edge
   :header-rows: 1

   * - Run
     - Change
     - Router violations
   * - part-route-8 (sixth pass)
     - none
     - 1 (``wd_in[117]``)
   * - part-route-9 (seventh pass)
     - M5 0.1 um either side of each pin column, M2 60 nm
     - 5, M4 wires run into bank 2
   * - part-route-10
     - grid stacks out within 2.5 um of the pin edges
     - 4, at bank 2
   * - part-route-11
     - stacks out as part-route-10, M5 over each macro, M2 60 nm
     - 0 (final report stopped on PSM-0069, below)
   * - part-route-12
     - as part-route-11, the stacks' M3 patches out too
     - 0, and 0 after the ECO

In part-route-11 the via deletion left pdngen's M3 patches of 156 stacks at
three pin edges unconnected, and the final report stopped::

   [WARNING PSM-0038] Unconnected shape on net VDD at (135.471um, 133.633um) - (135.561um, 133.667um), layer: M3.
   [ERROR PSM-0069] Check connectivity failed on VDD.

Part-route-12 took those patches out as well. It routed in 18.5 minutes on
9 threads with no violation, and its ECO (20 hold cells, 40 nets routed
again) kept it at none. Its sign-off run passed routing and slack (setup
+54.7 ps, hold +2.0 ps) and failed on two other checks::

   FAIL  ir           0 of 2 items passed, 1457 s
           fail drop/VSS: 0.568 % (at most 0.5), 3.98 mV at clkmacro_5 (136.35, 115.02)
   FAIL  electrical   11 of 13 items passed, 56 s
           fail slew/func/SS: 3 pins over; worst u_trie/_1128_/A 0.1004 ns (at most 0.1)

The drop rose from 0.33% (part-eco-9) because the rails beside bank 4's pin
edge were left with the next strap 5 um away, where a macro clock buffer
draws its current. Since the M5 blockage is what cleared the pin edge, the
stacks are back. The three slew pins were 0.4 ps over after a repair at
global route with the placement's 20% margin, so that repair now keeps 30%
in hand.

Part-route-13 is the flow of commit faa9fba, built from its floorplan on
8 threads: the full grid, M5 blocked over the SRAMs and M2 along their pin
edges, and the 30% slew margin after global route (213 slew violations
repaired there, 264 buffers). Global route read +15.7 ps, the detailed route
ended with no violation in 29.2 minutes, and the ECO added 6 hold cells and
routed 12 nets again with none. A second build beside it with the stacks
taken out within 2.0 um of the pin edges, which would have cleared bank 1's
and bank 2's straps but kept bank 4's, also routed clean; its sign-off was
not needed and was not run. The whole sign-off run of part-route-13
(``signoff run signoff/acl_part.toml -j 8 --record``) printed::

   PASS  electrical   13 of 13 items passed, 43 s
   PASS  slack        36 of 36 items passed, 44 s
   PASS  routing      6 of 6 items passed, 787 s
   PASS  drc          3 of 3 items passed, 1270 s
   PASS  ir           2 of 2 items passed, 1293 s
   SIGNOFF PASS acl_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Partition sign-off
   :header-rows: 1

   * - Check
     - part-eco-9 (seventh pass)
     - part-route-12
     - part-route-13
   * - Verdict
     - OPEN (routing)
     - FAIL (ir, electrical)
     - PASS
   * - Setup, SS
     - +55.2 ps
     - +54.7 ps
     - +55.9 ps
   * - Hold, all corners
     - +2.6 ps
     - +2.0 ps
     - +3.6 ps
   * - Router violations
     - 3
     - 0
     - 0
   * - Slew, SS
     - pass
     - 3 pins, 100.4 ps
     - 92.1 ps worst
   * - IR drop, VDD / VSS
     - 0.33% / 0.33%
     - 0.551% / 0.568%
     - 0.332% / 0.343%
   * - Power at the workload
     - 53.04 mW
     - 53.04 mW
     - 53.04 mW

runs/signoff.csv holds part-route-13's figures, and
runs/images/part-route-13_routed.png is its final report's picture. The M5
over the macro row now carries only the grid's straps. The SRAM paths are timed on
the typical-only views with their derate, so the partition's slack figures
are estimates in that sense.

top-route-11 signed off as built
--------------------------------

The seventh pass's top (top flow files of commit 1dba70d, on views of
part-route-8 before its ECO) was taken through its ECO stage with the repair
off, its final stage and GDS, and ``signoff run signoff/acl_top.toml --only
slack,clocks,electrical,ir,power,routing,parasitics,antenna -j 6``:

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-7 (release)
     - top-route-11
   * - IR drop, VDD / VSS
     - 2.57% / 2.56%
     - 1.41% / 1.34% (limit 1.5%)
   * - Clock slew at TT
     - 4 pins over, 114.2 ps
     - 30.6 ps worst, none over
   * - Port skew, clk at SS
     - passed
     - 19.6 ps (limit 47.6)
   * - Data slew at SS
     - 87 pins, 218.7 ps
     - 62 pins, 137.8 ps
   * - Setup at SS
     - met
     - -31.2 ps, 16 endpoints, key bus into column 3
   * - Hold at FF
     - met
     - -8.6 ps, 12 pass-through inputs
   * - Router violations
     - 1
     - 13
   * - Power at the workload
     - not read
     - 453.6 mW (424.3 mW of it macros)

The new grid meets the top's 1.5% share. With the partition's 0.33% of
part-eco-9 the sum is 1.74%, under 2%. The worst drop sits at a repeater in
the south strip (wire13857 at 537.4, 8.6 um). The clock items that were
pending (clock slew, port skew) pass, so the pending rows for IR and clock
slew are gone.

The setup miss is review row DR-22's path with its launch clock at
594.6 ps and the partition's clock pin at 221.6 ps, no reconvergence
credit, and 754 ps of repeated wire from the west strip to column 3. The
twelve M6 wire ends at column 3 belong to nets that run north on M7 just
inside the partition's east edge and then drop to M6 to reach the strip::

   M7           633.536  18.688 633.568  60.320  net13627
   M6           633.536  60.288 633.868  60.320  net13627
   VIA67        633.525  60.277 633.579  60.331  net13627

The V6 lands on the copy's M6 blockage. The floorplan now keeps M7 1 um
inside each copy's strip-facing edge (flow/acl_top/edge_keepouts.tcl), so
that such a net turns into the strip before it descends.

Top ECO trial
-------------

The top's ECO stage was then run on top-route-11 with design, setup and
hold repair on both corners, the violation nets routed again and the M7
keep-outs added (top-eco-11, 6 threads). The session read setup -31.19 ps
and hold -1.10 ps before repair. It inserted 198 buffers for slew, resized
19 cells for setup (16 of them to a faster threshold voltage, +5.0 ps on its
own estimates) and added 13 hold buffers, and took the wires off 617 nets.
The router's first pass took 66 minutes and ended at 3,609 violations, and
the router then stopped::

   Error: g_column\[1\].u_merge/net17317 1 pin not visited #guides = 9
   [ERROR DRT-0206] checkConnectivity error.

The failing net feeds pin C of ``g_column[1].u_merge/_226_``, which the
setup repair had moved to SLVT. Why its guides miss that pin was not found.
The stage stays scripted as it is, and top-route-11 has no ECO result.

top-route-12 at global route
----------------------------

The top was built again to global route on views of part-route-12's final
database, with the keep-outs (5 threads): four keep-outs made, no overflow
(M7 at 2.78% of its capacity), and the stage's repair took setup from
-30.6 to -0.3 ps and hold from -111.1 to -5.7 ps on global-route
parasitics. It was not routed in detail, since its route takes about three
hours.

top-route-11 on part-route-13's views
-------------------------------------

Once part-route-13 had passed, its views were written (one corner a session,
the mean register arrival at SS moving from 294.35 to 291.12 ps; the
abstract and the blockages are unchanged), top-route-11's GDS was merged
with its GDS again, and the whole top sign-off run was started
(``signoff run signoff/acl_top.toml -j 6``). Against the timing-only run
above, setup reads -33.1 ps on 20 endpoints (every one a key-bus input,
``lk_data`` or ``lk_valid``, of column 3's two partitions) and hold the same
-8.6 ps at FF; slew, IR, clocks and routing read as before.

The whole run ended::

   PASS  drc          3 of 3 items passed, 3622 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail acl_part: no run of its own has judged this GDS
   SIGNOFF FAIL acl_top (not signed off): 23 passed; failed: ir, slack, clocks, record; open: routing, electrical, levels

IR and clocks failed only on their stale pending rows, which are now
removed. Levels was open because the top's run started while part-route-13's
own run was still going; ``--only levels,power`` after it found the
partition's PASS on the same GDS and counted each copy at 53.04 mW (top
power 453.62 mW), so that pending row is removed as well. The record check
failed because runs/signoff.csv still held top-route-7's figures; a run of
slack, routing and power with ``--record`` rewrote them from top-route-11.
Bench, coverage, mutants, gate-level simulation, equivalence, DRC, LVS and
the goals on the outline all passed.

The clock-routing script on both final databases reads 91 partition trunk
wires (150.0 um) and 65 vias off M5-M6 and 155 top trunk wires (191.7 um)
and 92 vias off M6-M7 (release: 75 wires, 137.5 um, and 129 wires,
278.6 um). The scan-shift simulation passes through all 88 chains of the two
final netlists, and the floorplan and scan check passes on both final
databases.

Flat timing of the whole hierarchy (``scripts/flat_timing.py`` on both
sign-off runs' netlists and parasitics) reads:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Setup endpoints
     - Hold WNS (ps)
     - Hold endpoints
   * - func, SS
     - -35.1
     - 27
     - -10.3
     - 10
   * - func, FF
     - +217.7
     - 0
     - -26.1
     - 453

Inside the partitions hold is +6.2 ps at FF and setup +55.9 ps at SS. The
setup misses are DR-22's key bus. The hold misses are the pass-through
inputs. In the flat session their port budget counts from a register inside
a partition (``g_part[4].u_part/u_range/boundary[917]``, clocked at
291.2 ps at FF), while the stage-1 register's clock arrives at 374.6 ps,
so the 83 ps between the partitions' registers and the south strip's
registers at FF shows up as a hold miss. The top's own sign-off takes its
reference from the top's registers and reads -8.6 ps on 12 of these inputs.

Not run
-------

* The top's ECO has no routed result (DRT-0206 above), and top-route-12 was
  not routed in detail, so the M7 keep-outs are judged at global route only.
* The cause of DRT-0206 on ``g_column[1].u_merge/net17317`` was not found.
* No change was made to the top's clock for DR-22 or for the pass-through
  inputs' hold.
