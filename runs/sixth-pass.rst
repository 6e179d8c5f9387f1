Sixth pass: derated partition views, shift budget, ECO route, top grid
======================================================================

This pass builds the top again, as far as its detailed route, on views of
part-route-8 that carry the grade's derates in their setup and hold checks
(review row DR-26), with the power grid that the IR breakdown of release 1.0
proposed (runs/top-ir.rst). It also gives the key bus its 50 ps minimum in
shift mode, and finds why the partition ECO's route did not converge. The
partition itself was not built again: part-route-8's database (flow files of
107eff7, which equal this pass's up to the route, and the ECO is off in
both) is signed off again with the new shift constraints.

Derated checks in the partition views
-------------------------------------

write_timing_model sets the derates aside while it builds a view, so a
view's setup and hold values carry the nominal clock insertion and data
delay inside the partition, while flat timing carries the late derate on the
capture clock and the early one on the data. The top derates a view's cell
delays (clock to output) but not its checks. The view step now reads every
input's worst setup and hold slack from each edge after the model is
written, once with the grade's derates and once without, with an input delay
of 0, no uncertainty and no source latency, and writes the derated values
into the view's check arcs. The reading without derates must give the
model's own value, which stops the step otherwise (it was seen to stop on a
unit error during development, 142.47 ps read as 1.4e14)::

   [INFO FLW-9129] Derated checks on 316 arcs of 316: model and nominal reading within 0.000 ps, derates add up to 25.9 ps   (fast)
   [INFO FLW-9129] Derated checks on 316 arcs of 316: model and nominal reading within 0.000 ps, derates add up to 33.0 ps   (typical)
   [INFO FLW-9129] Derated checks on 316 arcs of 316: model and nominal reading within 0.000 ps, derates add up to 45.5 ps   (slow)

.. list-table:: Added by the derates at FF, by port group (ps)
   :header-rows: 1

   * - Ports
     - Hold
     - Setup
   * - ``lk_data`` (144)
     - 19.4 to 20.7
     - 9.2 to 12.1
   * - ``lk_valid``, ``lk_write``
     - 22.0, 20.1
     - 7.9, 8.2
   * - ``rst_n``
     - 21.5
     - 15.5
   * - ``scan_in`` (10)
     - 20.3 to 22.3
     - 13.4 to 16.2
   * - ``scan_en``
     - 22.0
     - 25.9

The review had measured 23 ps between the view and flat timing on
``scan_in[0]`` at FF (row DR-26). The top's constraints need no uncertainty
of their own at the partition pins for this, so sign-off's sdc check is not
touched. At the top's global route the derated views cost setup on the key
bus into column 3, where the view's setup value for ``lk_data[89]`` at SS
moved from -197.8 to -179.1 ps (see the top below).

Shift-mode budget of the key bus
--------------------------------

The shift constraints give ``lk_valid``, ``lk_write`` and ``lk_data`` the
same 50 ps minimum as the functional ones, since the key bus runs the same
wires from the same registers in both modes, and the partition's sign-off
configuration has an entry for them in shift mode ahead of the entry for all
ports (0.5% of the shift period, the first entry that matches binds). The
partition's sign-off run on part-route-8 now misses hold only on
``scan_in[0]`` (-2.2 ps at FF, in both modes). The first run also failed
its record, whose hold figure was the fifth pass's, and after the figures
were written again (``--only slack --record``) a second whole run read
``SIGNOFF OPEN acl_part (not signed off): 27 passed; open: routing,
slack``::

   OPEN  slack        34 of 36 items passed
         fail hold/func/FF: -0.002247 ns (at least 0), scan_in[0] to u_bucket/stage7_records[151]$_DFF_P_/SI; 1 of 6863 endpoints miss
         fail hold/shift/FF: -0.002247 ns (at least 0), scan_in[0] to u_bucket/stage7_records[151]$_DFF_P_/SI; 1 of 6863 endpoints miss

where the fifth pass had 145 shift-mode misses on ``lk_data`` (-46.3 ps at
SS).

Partition ECO route
-------------------

The fifth pass's ECO on part-route-8 put routing blockages along the SRAM
edges before its route. They lay over existing wires and next to cell pins,
and its route kept over 500 violations and stopped on a pin without access
(DRT-1231). Without the blockages the route does not converge either, as
part-eco-4 on part-route-7 had shown (581 violations after its first pass):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Violations after each pass
     - Result
   * - part-eco-5, on part-route-8
     - 4 hold buffers at FF, 9 nets rerouted, no blockages, 8 threads
     - 434, 422 (15 minutes a pass)
     - stopped in its third pass
   * - part-eco-6, same
     - as part-eco-5 without the full global route ahead of the incremental one, 4 threads
     - 434 (28 minutes)
     - stopped after its first pass

Both runs report the same mix after the first pass, mostly metal spacing on
M1 (146) and M2 (266), where the routed database had one violation (an M4
short) and the router writes no M1 wire. Every pass sweeps the whole
partition, as a first route's does, whatever the repair changed. The markers do not come from the repair. The same router run on
part-route-8's routed database with nothing changed (fillers taken out, as
for the ECO, part-drt-0) read 498 after its first pass and again after its
second (M1 230, M2 266 metal spacing, one M4 short). Its report puts every
spacing marker on a net of the tree's non-default rule (double spacing),
mostly the root nets of the gated trees against VSS::

   violation type: Metal Spacing
       srcs: net:VSS net:clknet_0_u_range\/g_boundary\[32\].boundary_clk
       bbox = (33.7180, 25.9290) - (33.7550, 25.9560) on Layer M2

   12 net:clknet_0_u_slot\/stage7_clk
   11 net:clknet_0_u_slot\/stage2_clk
    8 net:clknet_0_u_slot\/stage4_clk

Read back from the database, these nets' pin escapes on M1 and M2 break
their rule's spacing to the rails, which the first route had let stand.
Sign-off's rules are the kit's, so the ECO now takes the rules off all 187
such nets before its route. With that, the route after part-route-8's repair
(part-eco-7, 4 hold buffers, 8 threads) read 21 violations after its first
pass of about 8 minutes and 9 after its second, and ended after 64 passes
(66 minutes beside other runs) with 5::

   violation type: Short
       srcs: net:stage5_record\[117\] inst:u_bucket/g_lane\[2\].u_bank/u_macro
       bbox = (87.2050, 121.1040) - (89.6510, 121.1280) on Layer M4
   violation type: Short
       srcs: net:stage5_record\[117\] net:VDD
       bbox = (92.9170, 121.4880) - (99.6160, 121.5120) on Layer M4
   violation type: Metal Spacing
       srcs: net:stage5_record\[126\] inst:u_bucket/g_lane\[2\].u_bank/u_macro
       bbox = (99.6640, 125.6940) - (99.6790, 125.7120) on Layer M2

Four of the five are on ``stage5_record[117]``, the net of the routed
database's one violation, which the ECO routes again inside box guides over
its pins on M2 to M5. The box reaches over bank 2, and the router ran the
net on M4 across the macro, into its obstruction and the rails. The hold
repair itself routed clean, and the ECO session read hold at -1.1 ps and
setup at +209.2 ps at FF afterwards, against -13.5 ps before (this session
reads about 11 ps worse than sign-off on these ports). The box guides were a
way round GRT-0183 when that net lost its wire ahead of the incremental
global route; with the non-default rules now off, the net's own global
route may serve again. The stage stays off until that is tried. The ECO stage stays off
(``ECO_APPLY = 0``) and hands the routed database on. The stage keeps a retry
for DRT-1231 (the pin's net loses its wire and the route runs again, up to
three times), which neither run reached, and its check after the repair now
reads the repair's own corner (FF), because at SS the ECO's session read
``lk_data[11]`` 18 ps worse than sign-off and would stop a flow that
sign-off passes.

Top power grid
--------------

The grid follows the four-part proposal of runs/top-ir.rst: M5 straps
0.408 um wide at the same 10.8 um pitch, a second full-height M5 pair in each
side strip (west 8.456 to 9.344 um, east 635.576 to 636.464 um), 15 M7 pairs
per partition column with one over each partition's middle, and M8 and M9
straps 2.0 um wide every 6.0 um a rail, with the bump feed points of
signoff/acl_top.power.toml written again by flow/acl_top/bump_sources.py.
Before the build, it was judged on release 1.0's routed top with its grid
removed and built again by pdngen, which is no legal layout (new straps cross
existing signal wires) and serves the drop analysis alone. The same method on
the unchanged grid gives the release's figures exactly.

.. list-table:: Sign-off's ir check on top-route-7 with its grid rebuilt (mV, VDD / VSS)
   :header-rows: 1

   * - Region
     - Release grid
     - New grid
   * - West strip
     - 17.96 / 17.89
     - 3.50 / 3.92
   * - East strip
     - 10.59 / 10.57
     - 2.50 / 2.49
   * - South strip
     - 14.92 / 16.44
     - 9.24 / 8.06
   * - North strip
     - 14.16 / 14.97
     - 7.92 / 9.50
   * - Channel
     - 4.53 / 4.80
     - 3.72 / 2.95
   * - Partitions
     - 17.33 / 15.91
     - 7.71 / 5.65
   * - Worst
     - 2.565% / 2.556%
     - 1.319% / 1.358%

The new grid takes 34 more of the 243 M5 tracks in each side strip, about
12 more M5 tracks per 10.8 um elsewhere (9.5% instead of 4.1%), and 14 more
of 2,430 M7 tracks over a partition column. The north and south strips and
the channel lose no horizontal track. pdngen built V2, V3 and V4 arrays of
11, 8 and 7 cuts under the wider straps and extended the side strips' M6
stubs to the new pairs by itself.

Top on the derated views
------------------------

Both tops below were built from synthesis on the derated views of
part-route-8, in one checkout each, on 7 threads. top-route-9 has the
release's grid and top-route-10 the new one.

.. list-table:: Global route, SS, before and after the stage's repair
   :header-rows: 1

   * - Run
     - Setup before (ps)
     - Hold before (ps)
     - Setup after (ps)
     - TNS after (ps)
     - Hold after (ps)
     - Hold buffers
     - Slew repair
     - Overflow
   * - top-route-8 (fifth pass, views without derates)
     - -54.8
     - 
     - -11.9
     - -157
     - -3.8
     - 3,203
     - 
     - 0
   * - top-route-9 (release grid)
     - -70.3
     - -112.6
     - -26.5
     - -708
     - -5.3
     - 3,147
     - 940 buffers on 582 nets
     - 0
   * - top-route-10 (new grid)
     - -71.0
     - -112.8
     - -26.7
     - -661
     - -11.6
     - 3,237
     - 998 buffers on 640 nets
     - 0

The grid costs nothing measurable at global route: M5 use rises from 6.7%
to 7.3% and M7 from 2.5% to 2.6%, with no overflow. The derated views cost
about 15 ps of setup on the key bus into column 3 against top-route-8, where
the view's setup value for ``lk_data[89]`` at SS moved from -197.8 to
-179.1 ps. The worst path of top-route-9 before repair shows where the rest
goes::

   u_request/lk_data[89]$_DFF_P_/CLK   631.59   (clock arrival, SS)
   g_part[7].u_part/lk_data[89]       1413.94   (data arrival, 16 repeaters over about 550 um)
   g_part[7].u_part/clk                234.82   (plus one period)
   library setup time                 -178.69
   slack                               -77.03

The request register is clocked behind its clock gate and four levels of
its own tree, at 631.6 ps, while column 3's partitions get their clock at
234.8 ps and their registers' mean about 294 ps later, at 529 ps. The key bus
so starts about 100 ps after the partitions' registers, the same gap that
review row DR-22 describes; the request register's tree is not changed in
this pass.

Detailed route of top-route-10
------------------------------

The router's first pass on the new grid took 12 h 48 min of CPU time
(1 h 58 min on 7 threads) and ended at 7,138 violations. The fifth pass's
flow had already made this pass far slower than the release's, and the grid
adds to it:

.. list-table:: First pass of the top's detailed route
   :header-rows: 1

   * - Run
     - CPU time
     - Violations
     - M3 shorts
     - V3 cut spacing
   * - top-route-7 (release)
     - 4 h 07 min
     - 5,485
     - 131
     - 148
   * - top-route-8 (fifth pass, release grid)
     - 10 h 07 min
     - 5,295
     - 111
     - 123
   * - top-route-10 (new grid)
     - 12 h 48 min
     - 7,138
     - 952
     - 230

The grid's share is mostly M3: under each 0.408 um M5 strap pdngen puts a
V2 to V4 stack on every rail, whose M3 pads cover about 11 M3 tracks instead
of 3, and the M3 shorts rose from 111 to 952. What made the fifth pass's
first pass two and a half times slower than the release's was not found; its
changes at the top were the rule for the 148 nets over a partition (triple
M7 spacing and BUFx16f drivers) and the clock outlier moves. The second pass was
stopped at a tenth (5,920 violations) once the partition's ECO route worked
(see Partition ECO route above), since a partition with the ECO gives the
top new views; the top has no routed database of this pass.

A probe took the rule for the nets over a partition (``acl_cross``, triple
M7 spacing) off the 165 nets that carry it in top-route-10's global-route
database and ran the router's first pass again on 7 threads beside the
partition's ECO (part-drt-1, stopped at three tenths of the pass: 2,040 violations at 11:45, against 2,044 at 20:25 with the rule):

.. list-table:: First pass of the top's route, elapsed time to each tenth
   :header-rows: 1

   * - Run
     - 10%
     - 20%
     - Violations at 20%
   * - top-route-7 (release grid, no rule)
     - 3:01
     - 5:41
     - 1,057
   * - top-route-10 (new grid, rule on)
     - 7:23
     - 15:46
     - 1,306
   * - part-drt-1 (new grid, rule off)
     - 3:41
     - 7:59
     - 1,302

The rule doubles the router's time at the same violation counts. Without
it the new grid is still about 40% slower than the release's to the same
mark, though other runs shared the machine in both cases. The rule stays in
the flow until its slew benefit (DR-28) is weighed against that, which no
run has done yet.

Not run
-------

* No top of this pass was routed, so the top has no sign-off run, no flat
  timing and no check of the new grid's shapes (the 0.408 um M5 straps and
  their via arrays, 2.0 um M8 and M9 at 1.0 um spacing) against the DRC deck.
  Its pending rows keep release 1.0's figures, apart from IR.
* The partition's ECO result (part-eco-7) was not signed off, and the stage
  is off, so the partition's final database is part-route-8's.
* The request register's late clock at the top (about 100 ps after the
  partitions' registers at SS) was read, not changed.
