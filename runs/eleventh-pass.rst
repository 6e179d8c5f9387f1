Eleventh pass: the key bus buffered by plan, and the strip groups fed
=====================================================================

top-route-13, the top laid out again with the command-crossing mend, came
out worse than top-route-12 on setup (-46.3 against -28.0 ps at SS), flat
setup (-48.2 against -34.3 ps) and the VSS drop (1.52% against 1.43%). The
RTL change lay on neither path. This pass finds the two causes in the layout,
mends them in the top's flow, lays the top out once more on part-route-14's
views as top-route-14 (commit 49bad46), and repairs what that layout still
missed by an ECO on its routed database, top-eco-15 (commit c087564), which
is the layout handed off.

The key bus
-----------

Read on top-route-13's sign-off databases, the worst bit into column 3 runs
from the request register through two BUFx6f, its inverter (placed at
column 0, 90 um from the register) and a chain of 13 BUFx4f and BUFx6f, one
every 45 um, 727 ps in all for 560 um::

   0.6169 ^ u_request/lk_data[131]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
   0.6787 v u_request/lk_data[131]$_DFF_P_/QN
   0.7837 ^ u_request/_214_/Y (INVx4_ASAP7_75t_SL)      x = 127.6 um
   0.8221 ^ load_slew3740/Y (BUFx4f_ASAP7_75t_L)
   ...
   1.3423 ^ load_slew3728/Y (BUFx3_ASAP7_75t_SL)        x = 595.2 um
   1.3443 ^ g_part[7].u_part/lk_data[131] (acl_part)    slack -46.3 ps

The chain is the placement repair's long-wire buffering, which puts a
BUFx4f about every 45 um and costs about 40 ps a stage at SS. The
repair at global route then has nothing left to gain on it, so the path
leaves global route with no margin (+1.2 ps in the flow's report) and the
detailed route's detours decide the sign-off figure. The other choices named
in review row DR-22 do not reach far enough: the request register is a port
register, which sign-off's clock check holds within 47.6 ps of the mean
arrival, and a 35 ps lead had gained 10 ps (top-cts-7a).

keybus.tcl, run before global routing, rebuilds every ``lk_*`` bit: its
inverter moves beside its register (an INVx1 becomes an INVx4), and BUFx12f
repeaters stand at each column's pins, where each drives the two partitions
and the next column, and half-way between columns. The nets between the
repeaters are held from later repair, except the one into column 0, where
hold repair may delay the bit. long_hops.tcl does the same for every other
buffer chain longer than 160 um on a path with less than 80 ps of setup
slack after placement, which takes in the final merge from column 0's pair
registers (x = 317 um) to the result register at the east pins
(``rs_rule_id[11]``, the next worst endpoint of top-route-13 at -2.2 ps).

Trials on top-route-13's placement, each a global route with its repair:
top-grt-14a and 14b on top-route-13's clock tree, the others on the tree of
top-cts-14c. The column-3 figure is the worst key-bus endpoint into
column 3, timed at SS on a fresh global route of the repaired database (a
script of its own, not the flow's report):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Flow's report after repair: setup / hold
     - Key bus into column 3
   * - top-route-13 (reference)
     - none
     - +1.2 / -7.8 ps
     - worst path of the run
   * - top-grt-14a
     - repeaters every 160 um, not held
     - -5.5 / -12.9 ps
     - not read
   * - top-grt-14b
     - repeaters every 80 um, not held
     - +0.8 / -9.8 ps
     - +12.3 ps: the repair's long-wire buffering put a BUFx12f between
       every two repeaters
   * - top-cts-14c
     - as 14b, strip groups delayed at their drivers (below)
     - +3.6 / -9.8 ps
     - not read
   * - top-grt-14d
     - as 14c, chain held from repair
     - +2.8 / -10.2 ps
     - +50.4 ps (``lk_write[7]``, whose INVx1 drove the first 80 um at
       199 ps of slew); worst path now the final merge, -7.3 ps
   * - top-grt-14e
     - as 14d, a repeater beside each driver
     - stopped: the 153 new repeaters at the request register were spread
       up to 67.7 um by the legalizer
     - not read
   * - top-grt-14f
     - as 14d, inverters beside their registers and sized up, long hops
       rebuilt (15 chains, 60 repeaters)
     - +9.5 / -10.4 ps
     - +98.5 ps; worst path +9.9 ps (``rq_valid`` into
       ``u_cmd_sync/apply_count``)

top-route-14 is top-grt-14f's flow, built from the placement of
top-route-13 at 12 threads: clock tree 1.9 minutes (32 buffers in front of
group drivers, 165 balancing buffers), global route 7.3 minutes (+9.5 /
-10.8 ps after repair, no overflow), detailed route 87.6 minutes (7,378
violations after the first pass, 0 at the end, peak 34.5 GB).

The VSS drop in the south strip
-------------------------------

The worst VSS point of top-route-13 (10.6 mV at ``clkbal_272``, 527.6, 7.8)
sits among the clock buffers of the south strip's column-3 group
(``clktrunk_group_south_3``, 320 pass-through output registers). That group
stands close to its tap, so its leaves arrived well before the latest
register group, and the balancing, which delays each leaf behind its own
leaf buffer by a BUFx8 at the centre of its registers, a round at a time,
gave each of the 10 leaves a chain of three or four. Between x = 508 and
548 um of the strip stand 34 balancing BUFx8 and the group's 10 leaf
buffers, and the balancing drew 431 buffers in all.

clock_delay.tcl now delays such a group as a whole first: while a group's
latest register is more than 30 ps ahead of the top's latest, a BUFx4 goes
in front of its group driver. The per-leaf balancing then levels what is
left. In top-cts-14c the group delays took 32 buffers and the balancing 165
(431 before). A drop analysis with OpenROAD's ``analyze_power_grid`` on the
global-route databases (a scratch script, not committed), with the feed
points and layer resistances of the top's sign-off configuration, each
instance's power taken by name from top-route-13's sign-off power report,
and clock buffers and new cells at the median of their cell, read:

.. list-table::
   :header-rows: 1

   * - Database
     - Worst VSS drop
     - At the south strip's column-3 group (520 to 540 um)
   * - top-route-13, global route
     - 8.84 mV (1.26%)
     - 8.84 mV
   * - top-cts-14c, global route
     - 7.98 mV (1.14%), at 460 to 480 um of the south strip
     - 7.72 mV

This estimate reads 1.2 times lower than sign-off did on top-route-13's
routed database, so it only ranks the two.

top-route-14 at sign-off
------------------------

The whole sign-off run of top-route-14 was stopped once its timing checks
had reported, because they showed two new misses (the log's lines)::

   FAIL  slack        32 of 37 items passed
        fail pending/setup/*: nothing fails under the pending row acl_top:slack:setup/*: remove the row
        fail hold/func/FF: -0.008859 ns (at least 0), pt_in[581] to u_passthrough/west_stage[581]$_DFF_P_/D; 15 of 5642 endpoints miss
   OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 96 pins over; worst wire13040/A 0.1359 ns (at most 0.1)
        fail slew/func/TT: 44 pins over; worst keybus_691/A 0.1173 ns (at most 0.1)

Setup passes for the first time since release 1.0: +28.1 ps at SS, on
``rq_valid`` into ``u_cmd_sync/apply_count[1]``. The key bus into column 3
keeps +106.9 ps (``lk_data[121]``) and the final merge +39.5 ps. But 62 of
the 96 slew pins at SS are inputs of the key bus's own repeaters, which the
flow holds from repair: the router put parts of their 80 um segments on M2
to M4, and one segment of 77.7 um read 2.72 kohm and 18.2 fF, so the wire
alone gives about 117 ps of slew at every corner (119.7 ps at SS, 117.0 ps
at FF). Hold at FF missed by 8.9 ps on 15 pass-through inputs, against 3.0
ps on 10 in top-route-13. Both are worse than top-route-13, so this layout
was not handed off.

ECO on the routed top, top-eco-15
---------------------------------

The top's ECO stage (flow/acl_top/eco.tcl, the flow's ECO with the top's
own repairs) runs in one session with the fast corner alone, whose port
budgets take the same reference register as sign-off's FF run. Each held
segment whose load reads more than 80 ps of slew there gets a repeater of
the same master at its middle, and hold is repaired with 4 ps of margin. The
flow's full repair stays out, since on top-route-12 its 523 buffers went
into the full strips and its route did not close.

::

   [INFO FLW-0965] 205 key-bus and long-hop segments split
   [INFO RSZ-0032] Inserted 36 hold buffers.
   [INFO FLW-0950] 241 cells added, resized or moved, 0 swapped in Vt only
   [INFO FLW-0951] 482 nets routed again, 0 of them from the route's violations

Its route went 2,555, 43, 21 and 0 violations in about 20 minutes, and the
check at FF after it read +2.1 ps of hold. The first attempts of the stage
stopped on two faults of the new script, fixed in 1f0d4cb and c087564: it
sourced the hook before global routing, which built the key bus a second
time, and it named an STA function that does not exist.

The whole sign-off run of top-eco-15 on part-route-14 (12 jobs, about 31
minutes, with ``--record``) printed::

   SIGNOFF OPEN acl_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=452.59 period_ns=0.952 setup_slack_ns=0.028723 hold_slack_ns=0.000103 ...

A first run on the same databases reported slack as failed only because
its hold pending row had nothing left under it, and was stopped there. The
row was removed and the whole run started again, and the figures are that
run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-12
     - top-route-13
     - top-route-14
     - top-eco-15
   * - Setup at SS, sign-off
     - -28.0 ps, 25 endpoints
     - -46.3 ps, 36 endpoints
     - +28.1 ps
     - +28.7 ps (key bus +100.9 ps, final merge +42.3 ps)
   * - Hold, sign-off (worst corner)
     - -7.7 ps, 4 endpoints
     - -3.0 ps at FF, 10 endpoints
     - -8.9 ps at FF, 15 endpoints
     - +0.1 ps at FF (+5.6 at TT, +11.6 at SS)
   * - Slew pins over 100 ps, SS
     - 62 (137.7 ps)
     - 46 (122.0 ps)
     - 96 (135.9 ps)
     - 40 (135.9 ps), 3 at TT, 1 at FF
   * - IR drop, VSS / VDD
     - 1.43% / 1.46%
     - 1.52% / 1.48%
     - not read
     - 1.48% / 1.46%
   * - Flat timing, setup at SS
     - -34.3 ps, 34 endpoints
     - -48.2 ps, 47 endpoints
     - not run
     - +24.0 ps
   * - Flat timing, hold at FF
     - not read here
     - -21.0 ps, 360 endpoints
     - not run
     - -11.8 ps, 313 endpoints
   * - Clock trunk wires off M6-M7
     - 167 (206.2 um), 95 vias
     - 127 (179.9 um), 68 vias
     - not run
     - 108 (143.9 um), 65 vias

Routing (no router violation), DRC (the deck's 258 rules on the windows
that sign-off draws), LVS, equivalence, clocks (clock slew 30.2 ps, port
skew 27.3 ps at SS against 47.6 ps), power (452.6 mW at TT on the
workload), the bench on RTL and on both netlists, coverage (100% of lines
and branches) and mutants (all killed, control too) pass.

The worst VSS point did not move: 10.3 mV at ``clkbal_85`` (527.6, 7.8),
against 10.6 mV there in top-route-13, and VDD's worst is the same spot.
Within 20 um of it stand 12 balancing BUFx8 where there were 34, with the
152 output registers of the pass-through's south half. The drop passes by
0.02% of the supply, so a grid or placement change there is still worth
making before the next layout. The estimate above (a 13% lower drop at the
spot) was too hopeful: it gave every clock buffer the median power of its
cell, while the leaf and balancing buffers there draw about twice that.

The slew pins over the limit at SS are now the long nets between the
strips, which cross a partition where no repeater can stand, and 3 of the
ECO's own split segments at TT and 1 at FF (``keybus_1024/A``, 104.0 ps).
The worst at SS, ``wire13040/A``, read 119.9 ps in top-route-13 and 135.9
ps now, on the same net; why its wire grew worse was not traced.

Own checks
----------

On the final databases of part-route-14 and top-eco-15:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan_shift
     - pass, 88 chains (partition chains 296 and 297 flops, the top's 277
       to 313)
   * - check_floorplan, both levels
     - pass (SLVT 14.0% in the partition, 12.1% at the top, against 32%)
   * - fourstate (RTL of c087564, unchanged since ea634f1)
     - pass
   * - clock_routes
     - fail: partition 91 wires (150.0 um) and 65 vias off M5-M6, top 108
       wires (143.9 um) and 65 vias off M6-M7
   * - flat_timing
     - fail: setup +24.0 ps and hold +10.5 ps at SS pass; hold -11.8 ps at
       FF on 313 pass-through inputs inside the top, and 2 unconstrained
       endpoints in shift mode

In flat timing the partitions' registers are clocked 8.1 ps after to 4.3 ps
before the top's at SS and 3.3 to 23.4 ps before at FF. The pass-through
inputs' port budget there counts from the mean of both levels' registers,
which is why flat hold at FF misses where the top's own run passes.

``make handoff`` wrote the views of part-route-14 and top-eco-15 (30 views,
manifest PASS) from the checkout of c087564 with the uncommitted pending
rows and records of this pass, which the manifest marks as modified.

Open after this pass
--------------------

- 40 slew pins at SS on the long nets between the strips (pending).
- Flat hold at FF on the pass-through inputs, and 2 unconstrained shift
  endpoints (pending, flat_timing).
- Clock trunk segments off their layers at both levels (pending,
  clock_routes).
- The VSS drop passes by 0.02% at the same spot as before.
- Hold at FF passes by 0.1 ps, with no margin for the next layout.
- The key bus's held segments partly run on M2 to M4. A rule that keeps
  them on M6, or 60 um segments, would save the ECO's 205 splits.


