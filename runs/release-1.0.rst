Release 1.0
===========

Release 1.0 is built from commit 77abd09 in a fresh clone on a machine whose
build folders were empty, with ``make -j3 -k signoff handoff NUM_CORES=8
TOP_NUM_CORES=7``. The partition is part-route-7 and the top top-route-7.
Neither level is signed off, so ``signoff run --release`` was not run.
Commits after 77abd09 change records, documents, the pending list and the
bench's SRAM models, none of which the flow reads; each says so.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - Partition, synthesis to GDS
     - 91 min, 55 of them in detailed route
   * - Partition sign-off (``signoff run -j 8``)
     - 53 min, beside the top's build
   * - Top, partition views to global route
     - 27 min
   * - Top, detailed route
     - 106.5 min (86 min in 4 passes, then stubborn tiles at 5 violations down to 1)
   * - Top, final report, fill, GDS
     - 6 min
   * - Top sign-off (``signoff run -j 8``)
     - 93 min, most of it in the KLayout deck's 403 windows
   * - Hand-off views (``make handoff``), beside the top's sign-off
     - 7 min
   * - Flat timing (scripts/flat_timing.py, four mode and corner runs)
     - 13 min

The top's detailed route took twice as long as top-route-4b's 51 minutes,
while trials ran beside it on up to 7 more threads.

Partition, part-route-7
-----------------------

The partition came out as part-route-6 did, figure for figure: the same four
router violations at the SRAM pins of banks 1 and 2, and the same slack::

   SIGNOFF OPEN acl_part (not signed off): 27 passed; open: routing, slack;
   not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - part-route-7
   * - Setup at SS, both modes
     - +34.0 ps
   * - Hold at FF, both modes
     - -2.8 ps (scan_in[0] to u_bucket/stage7_records[151], the pending row)
   * - Router violations
     - 4, at SRAM pins (pending row)
   * - Clock arrival at SS, TT, FF (mean at the registers)
     - 302.3, 220.1, 173.2 ps
   * - Utilization after routing
     - 54.4%
   * - Power at the workload (TT)
     - 53.05 mW, 51.69 mW of it in the SRAM macros
   * - IR drop
     - 0.33%
   * - DRC (KLayout deck), LVS, equivalence, crossings
     - pass
   * - Bench, gate-level simulation, coverage
     - pass; lines and branches 100%
   * - Mutants, all and control
     - 100% and 100%

Top, top-route-7
----------------

The top followed top-route-4b's flow files on the new partition views. Its
global route ended with 0 overflow and -46.9 ps setup and -5.5 ps hold after
the repair (top-route-4b: -44.0 and -4.7 ps), so the builds differ slightly,
and its detailed route ended with one violation, an M6 spacing between a net
and a partition's obstruction at the east end of column 3::

   violation type: Metal Spacing
     srcs: obstruction:  obstruction:  net:net13779
     bbox = (633.7440, 46.6560) - (633.7810, 46.6880) on Layer M6

The whole sign-off run ended::

   SIGNOFF FAIL acl_top (not signed off): 24 passed; failed: routing, slack;
   open: ir, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Slack failed only because the pending row for setup had nothing left under it
(``fail pending/setup/*: nothing fails under the pending row``): the top meets
setup and hold at sign-off for the first time. Routing failed on the router's
one violation, for which no row existed. Both rows are corrected in the
pending list of the commit that carries this record, and ``signoff run --only slack,routing`` with the corrected list reads slack PASS (36 of 36 items) and routing OPEN, so the top's run is open, not failed, on the release's databases. Because ``signoff-top``
failed, ``make -k`` did not run ``flat-timing``, which depends on it, and
flat timing was run by hand on the same sign-off outputs (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-4b
     - top-route-7
   * - Setup at SS, both modes
     - -4.1 ps, 8 endpoints
     - +6.5 ps
   * - Hold at FF / SS
     - +0.1 ps
     - +3.0 ps / +6.7 ps
   * - Slew at SS
     - 81 pins, 160.9 ps worst
     - 87 pins, 218.7 ps worst (wire14214/A)
   * - Clock slew at TT
     - 4 pins, 94.2 ps
     - 4 pins, 114.2 ps (u_cmd_sync/settle_count[2])
   * - Port skew, clk at SS
     - pass
     - 20.4 ps, pass
   * - Mean clock arrival, clk, at SS / TT / FF
     -
     - 527.9 / 403.2 / 332.9 ps
   * - IR drop, VDD / VSS
     - 2.55% / 2.58%
     - 2.57% / 2.56%, worst at a hold buffer in the west strip (10.4, 47.5 um)
   * - Router violations
     - 0
     - 1
   * - DRC (KLayout deck), LVS
     - pass
     - pass
   * - Power at the workload (TT)
     - 453.5 mW
     - 453.5 mW, 424.4 mW of it in the partitions' SRAM macros
   * - Gate-level simulation, bench, coverage, mutants
     - pass
     - pass; mutants 100%, control 100%
   * - Record (figures within 2% of runs/signoff.csv)
     - 
     - pass

Of the 87 slew pins, 46 are on partition scan nets that run from the north
strip across a partition row to the channel, 138 um over a partition where no
repeater can stand (``scan_in[19]`` to ``g_part[1].u_part/scan_in[9]`` reads
197.3 ps), 31 on the pass-through inputs' hold buffers at the pin end of the
west strip (review row DR-23) and 7 in the east strip. Each of the four clock
pins is a register far from the buffer that drives it (review row DR-21).

Flat timing
-----------

``scripts/flat_timing.py --source signoff`` on both sign-off runs::

   flat_timing: FAIL func/slow setup -33.1 ps, 140 endpoints; func/fast hold -8.8 ps, 28 endpoints;
   shift/slow 2 unconstrained endpoints; shift/fast hold -8.8 ps, 28 endpoints; shift/fast 2 unconstrained endpoints

The partitions' registers sit -9.6 to +17.1 ps from the top's at SS (column 3
the latest), against -4.4 to +14.7 ps in top-route-4b. The worst setup path
runs from ``u_request/lk_data[90]`` to ``g_part[7].u_part/u_slot/stage1_data[90]``.
It spends 570 ps on the top's inverter and 13 repeaters, and inside the partition the bit
then passes its input buffer and five hold buffers before its register::

   1241.0 v wire3196/Y (BUFx4f_ASAP7_75t_SL)
   1287.5 v g_part[7].u_part/hold8434/Y (BUFx2_ASAP7_75t_R)
   1318.3 v g_part[7].u_part/hold6852/Y (BUFx2_ASAP7_75t_R)
   1348.9 v g_part[7].u_part/hold8435/Y (BUFx2_ASAP7_75t_R)
   1372.2 v g_part[7].u_part/input145/Y (BUFx2_ASAP7_75t_L)
   1401.6 v g_part[7].u_part/hold8436/Y (BUFx2_ASAP7_75t_R)
   1432.0 v g_part[7].u_part/hold6853/Y (BUFx2_ASAP7_75t_R)
   1432.0 v g_part[7].u_part/u_slot/stage1_data[90]$_DFF_P_/D
   -33.1   slack (VIOLATED)

Those five buffers, 175 ps at SS, come from the partition's hold repair. Its
constraints give ``lk_*`` a minimum input delay of 0 against the mean clock
arrival, and ``stage1_data`` is clocked behind its gate and two balancing
buffers, later than the mean. At the top the key bus reaches even column 0
through hundreds of micrometres of repeated wire, so that minimum is far
below what the top delivers. Raising it for ``lk_*`` in the partition's
constraints is the next fix of review row DR-22; the top's hold check at the
partition pins then holds the top to it. The hold miss is on pass-through
inputs into their stage-1 registers (``pt_in[170]`` to
``u_passthrough/west_stage[170]``, review row DR-25).

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scripts/fourstate.py
     - pass
   * - scripts/scan_shift.py
     - pass, 88 chains
   * - scripts/check_floorplan.py, both levels
     - pass; partition 54.4% utilized, SLVT 13.7% of 17,142 cells; chains of 296 and 297 flops in the partition, 277 to 313 at the top
   * - scripts/clock_routes.py
     - fail, see below
   * - scripts/flat_timing.py
     - fail, see above
   * - scripts/derive_grade.py (in ``make handoff``)
     - the fragment equals constraints/grade.sdc
   * - ``make handoff`` manifest
     - pass, 30 views (``manifest: PASS 30 views, MANIFEST.tsv written (commit 77abd090daf8)``)

Clock-routing report
--------------------

The totals of ``build/check/clock_routes.txt`` (``make clock-routes``)::

   Database build/acl_part/results/6_final.odb, trunk layers M5-M6
   Trunk wire by layer (um): M2 132.0 M3 164.3 M4 214.5 M5 1188.0 M6 756.4
   Leaf wire by layer (um): M2 1438.2 M3 2250.3 M4 138.6 M5 61.7 M6 451.9 over 357 leaf nets
   Trunk segments off their layers: 75, 137.5 um, and 52 vias
   Clock nets without a routed wire: 0

   Database build/acl_top/results/6_final.odb, trunk layers M6-M7
   Trunk wire by layer (um): M2 202.1 M3 286.4 M4 230.2 M5 126.1 M6 3254.1 M7 2055.4
   Leaf wire by layer (um): M2 2207.2 M3 1499.7 M4 235.1 M5 17.1 M6 2.2 over 227 leaf nets
   Trunk segments off their layers: 129, 278.6 um, and 81 vias
   Clock nets without a routed wire: 0

   clock_routes: FAIL 127 segments off their layers in build/acl_part/results/6_final.odb (75 wires, 52 vias);
   210 segments off their layers in build/acl_top/results/6_final.odb (129 wires, 81 vias)

The partition's figures equal part-route-6's. At the top, 129 wires of
278.6 um are off M6-M7, against 137 of 386.4 um in top-route-4b.

Pending rows
------------

Every miss of the release stands in signoff/pending with its best figure and
cause:

.. list-table::
   :header-rows: 1

   * - Row
     - Figure in the release
     - Cause
   * - ``acl_part:routing:rules/*``
     - 4 router violations
     - SRAM pins of banks 1 and 2 under the M6 band; the ECO stage that would reroute them is off
   * - ``acl_part:slack:hold/*``
     - -2.8 ps at FF
     - ``scan_in[0]`` to an SI pin, minimum input delay 0; left for the ECO stage
   * - ``acl_top:electrical:slew/*``
     - 87 pins at SS, 218.7 ps worst
     - partition scan nets across a partition row (46), pass-through input hold buffers in the west strip (31, DR-23)
   * - ``acl_top:clocks:slew/*``
     - 4 pins at TT, 114.2 ps worst
     - registers far from their leaf or balancing buffer (DR-21)
   * - ``acl_top:ir:drop/*``
     - 2.57% VDD, 2.56% VSS
     - the grid of top-route-2 under the west strip's current; the designed grid is not tried with these regions
   * - ``acl_top:routing:rules/*``
     - 1 M6 spacing
     - a net against a partition obstruction at the east end of column 3
   * - ``acl_top:levels:acl_part``
     - partition open
     - the partition's own rows above
   * - ``flat_timing``
     - -33.1 ps setup at SS, -8.8 ps hold at FF
     - hold buffers on ``lk_data`` inside the partition (DR-22), pass-through input hold margin (DR-25)
   * - ``clock_routes``
     - 75 and 129 trunk wires off their layers
     - pin escapes and small gated trees

Trials beside the release
-------------------------

Two trials ran on the release's databases, neither committed to the flow.

top-cts-7a took top-route-7's placement and gave the balancing a 35 ps lead
for the request register's groups (their latency counted 35 ps late), with
the tree builder's leaf clusters held to 30 um across. After the repair at
global route it read -36.6 ps setup and -12.7 ps hold (TNS -1,558 ps),
against -46.9 ps, -5.5 ps and -3,075 ps for top-route-7. On placement
estimates its key bus to column 3 improved from -13.5 to -2.5 ps, but the
request register's clock gate then missed its enable setup by 19.1 ps,
since the gate is clocked early too. The clock transition at column 3's
pair merge was not measured.

part-eco-3 ran the ECO stage on part-route-7 with the repairs inside an
incremental global route (runs/eco.rst): 644, 463 and 460 violations after
its first three passes, stopped.

Bench power-up run
------------------

The ``power_up`` run of the bench failed with Verilator's default seed and
with seed 7 (2 of 15 seeds), and passed with seed 1, which sign-off uses.
Its last check expects the parity flag after 32 lookups read records that were
never written. Verilator's random start gave every word of each SRAM model the
same value, so the four unwritten lanes had even parity 1 time in 16. The
SRAM models now draw each word on its own when the start is random, and all
12 seeds tried pass. That change came after 77abd09 and is not in the release
run, which used seed 1.
