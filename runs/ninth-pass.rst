Ninth pass: the top's ECO routes, top-route-12 in detail
=========================================================

This pass takes two routed tops through the ECO stage. The first is
top-route-11 (eighth pass), whose ECO had stopped in the router. The second
is top-route-12, which carries the M7 keep-outs along the strip edges and
reached global route in the eighth pass; here it was routed in detail
and given a whole sign-off run on the views and GDS of part-route-13, the
partition that passes sign-off.

Why the top's ECO route stopped
-------------------------------

top-eco-11 stopped after the router's first pass with a net that it had
not connected::

   Error: g_column\[1\].u_merge/net17317 1 pin not visited #guides = 9
   INSTTERM: (INST/CELL/TERM/NET) g_column\[1\].u_merge/_226_ OA211x2_ASAP7_75t_SL C g_column\[1\].u_merge/net17317
   [ERROR DRT-0206] checkConnectivity error.

Since ``_226_`` had been swapped to SLVT, the first guess was the Vt swap.
The kit's R and SL views of OA211x2 differ only in their implant layers
(a diff of the two LEF macros), so a Vt swap changes no pin. The ECO now
keeps the wires of cells that changed only their threshold voltage, and
top-eco-12 ran with that change and stopped at the same net after 85
minutes.

We then ran the ECO script up to the router and wrote the database out.
Compared with the routed database, 77 cells with an unchanged master had
moved, among them ``hold17318``, which drives ``net17317``, by 1.3 um::

   g_column\[1\].u_merge/hold17318 BUFx2_ASAP7_75t_R (308880 157140) -> (310176 157140)
   g_column\[1\].u_merge/_222_ OA211x2_ASAP7_75t_SL (308934 156870) -> (308880 157140)
   wire3000 BUFx4f_ASAP7_75t_L (313254 157140) -> (313254 156870)

The hook before global routing (flow/acl_top/grt_pre.tcl) gives the drivers
of nets over a partition a BUFx16f and legalizes again. In the ECO session
it found 15 drivers that the repair after global route had sized down,
swapped them back, and the legalization moved their neighbours. The ECO
took its snapshot of the masters before that hook, so the moved cells
counted as unchanged. They were locked at their new places, and their nets
kept wires that ended at the old pins.

The snapshot now holds each cell's place and orientation as well as its
master, and a moved cell counts as changed: it is legalized with the new
cells and its nets are routed again. top-eco-13 started the stage with
this fix on top-route-11 at 5 threads, and was stopped by hand during its
router's first pass, so that top-eco-14 on the cleaner top-route-12 had
the cores.

The same session also showed why the top's ECO left hold short. With both
corners loaded, the port budgets take another reference register than
sign-off's one-corner session does, and top-route-11 read -1.1 ps of hold
there against sign-off's -8.6 ps. The top's ECO hold margin is now 12 ps
(it was 4).

top-route-12 in detail
----------------------

top-route-12 (flow of 268fba8, views of part-route-12, whose abstract is
the same as part-route-13's) was routed in detail at 10 threads. The
router reached 0 violations at its sixth pass, in 145.7 minutes. So the
M7 keep-outs along the strip edges cleared the twelve M6 wire ends of
top-route-11 at column 3's east edge, and the M4 spacing at g_part[0]'s
west edge did not come back.

Read in the ECO session on the routed parasitics, with both corners
loaded and part-route-13's views, it kept the two misses that global route
had hidden and the slew of the long nets::

   worst slack max -28.04
   worst slack min -4.68
   wire13651/A                           100.00  137.72  -37.72 (VIOLATED)

Setup at global route read -0.3 ps after the repair there, so the routed
key bus into column 3 is 28 ps slower than its estimate. There were 63
pins over the slew limit at SS, nearly all on repeaters of the long nets
between the strips, as in top-route-11.

Sign-off of top-route-12
------------------------

The ECO stage writes its result over the routed database, so for a
sign-off of the route alone its final and GDS steps (the flow's
``do-finish`` and ``do-gds`` under the top's configuration) were run by hand
on a copy of the routed database, in a build folder of its own. The whole
sign-off run read it with part-route-13's views and GDS
(``signoff run signoff/acl_top.toml -D top_work=... -D views=build/acl_top/views``)::

   PASS  routing      6 of 6 items passed, 1930 s
   PASS  ir           2 of 2 items passed, 2055 s
   PASS  clocks       16 of 16 items passed, 1905 s
   fail setup/func/SS: -0.028042 ns (at least 0), u_request/lk_data[128]$_DFF_P_/QN to g_part[7].u_part/lk_data[128]; 25 of 5800 endpoints miss, by 0.3154 ns in all
   fail hold/func/FF: -0.007747 ns (at least 0), pt_in[81] to u_passthrough/west_stage[81]$_DFF_P_/D; 4 of 5642 endpoints miss, by 0.01298 ns in all
   fail slew/func/SS: 62 pins over; worst wire13651/A 0.1377 ns (at most 0.1), wire13134/A 0.1355 ns (at most 0.1)

.. list-table:: The top's sign-off, top-route-11 against top-route-12
   :header-rows: 1

   * - Check
     - top-route-11
     - top-route-12
   * - router violations (routing)
     - 13, open
     - 0, pass
   * - setup at SS
     - -33.1 ps, 20 endpoints
     - -28.0 ps, 25 endpoints, TNS -315.4 ps
   * - hold at FF
     - -8.6 ps, 12 endpoints
     - -7.7 ps, 4 endpoints (and -5.2 ps at SS on one)
   * - pins over the slew limit at SS
     - 62, 137.8 ps worst
     - 62, 137.7 ps worst
   * - clock slew, port skew (clocks)
     - pass
     - pass

The rest of the run passes, DRC, LVS, the check that the partition
passed its own run, the bench and the mutants included, and it ends::

   SIGNOFF OPEN acl_top (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

IR drop is 1.46% on VDD and 1.43% on VSS against the top's share of 1.5%
(top-route-11: 1.41% and 1.34%), and power 453.76 mW at the workload.

The project's own checks on top-route-12's final database: the floorplan
check passes, the scan-shift simulation passes through all 88 chains with
part-route-13's netlist (scripts/scan_shift.py), and 167 clock-trunk wires (206.2 um) and 95 vias lie off
M6-M7 (scripts/clock_routes.py; top-route-11 had 155 wires, 191.7 um).
Flat timing of top-route-12 with part-route-13 (scripts/flat_timing.py on
both sign-off runs' netlists and parasitics) misses setup by 34.3 ps at SS
on 34 key-bus endpoints and hold by 23.1 ps at FF on 173 and by 11.7 ps at
SS on 2, all pass-through inputs into their stage-1 registers, and finds
the same 2 unconstrained endpoints in shift mode. The partitions' mean
register arrival lies 12.8 ps before to 3.7 ps after the top's at SS, and
13.7 to 24.8 ps before it at FF.

The ECO on top-route-12
-----------------------

top-eco-14 ran the ECO stage with the fix above on top-route-12 and
part-route-13's views, at 10 threads. Before its repair it read setup
-28.0 ps, hold -4.7 ps (both corners loaded) and 63 pins over the slew
limit. It inserted 210 buffers for slew, swapped 31 cells to a faster
threshold voltage for setup (+5.3 ps on its estimates, which time the new
nets without parasitics, EST-0027), and inserted 313 hold buffers. With
the cells that the hook before global routing moved, 670 cells changed
and 1,302 nets were routed again.

The router's first attempt stopped in its second pass on a pin that it
found no access point for::

   [ERROR DRT-1231] Pin u_passthrough/west_stage\[579\]$_DFF_P_/SI does not have access point

The stage took that net's wire off and routed again from the start, as
it is written to. The second attempt ran all 64 passes and was stuck at
191 violations from the fourth pass on (114 shorts, 40 end-of-line
keep-outs, 17 cut spacings, mostly on M2 and M3). Counted by 50 um tile,
49 lie in the west strip beside the channel, where the request register
and the pass-through stage 1 stand, and most of the rest in the north and
south strips at columns 0 and 3, at the pass-through registers. Those are
the places where the ECO's 313 hold buffers and most of its slew buffers
went, so the new cells probably crowd the strips' pin access. The markers
name 196 nets, 104 of them nets that the repair made (``net17967`` and the
like), and 27 markers touch VDD or VSS. The report was not read net by net. The routed ECO database is not signed off, and
the stage needs a limit on where hold buffers go, or fewer of them, before
it can serve the top.

A shared trunk root (trial at global route)
-------------------------------------------

Review row DR-22 traces the key bus's miss partly to the two trunks'
separate root buffers, so that the check removes no reconvergence
pessimism. In a scratch build from top-route-12's detailed placement, the
trunk script gave both trunks one root buffer beside the pin and one
centre buffer in the channel, with the register trunk's delay line after
the centre buffer. The worst key-bus path, read on placement estimates at
SS, then carried 25.5 ps of reconvergence credit (0.0 before)::

   1   24.0   16.9   28.0   33.6 ^ clktrunk_root/Y (BUFx16f_ASAP7_75t_L)
   5   40.5   43.7  129.8  163.4 ^ clktrunk_centre/Y (BUFx12f_ASAP7_75t_L)
   ...
                      25.5 1313.3   clock reconvergence pessimism
                           -24.3   slack (VIOLATED)

Most of the credit was lost again to balancing. The partition pins of
column 3 arrived 19 ps later than in top-route-12 (two balancing buffers
in place of one), and the delay line overshot the partitions by 26.5 ps
(its one BUFx4 step is 28 ps).

.. list-table:: Global route, top-route-12 against the shared root
   :header-rows: 1

   * - Figure (SS setup, FF hold, ps)
     - top-route-12
     - shared root
   * - setup before the repair at global route
     - -30.6 (TNS -449.9)
     - -29.7 (TNS -302.9)
   * - after the repair: setup, hold
     - -0.3, -5.7
     - -3.8, -7.8
   * - hold buffers of the repair
     - 3,149
     - 3,034

The shared root is not adopted. It would only help together with a finer
delay line and balancing that does not undo the credit, and a routed top
takes two and a half hours, so that is left for a later build.

What failed or went unchecked
-----------------------------

- No top is signed off. top-route-12 misses setup, hold and slew, and its
  ECO result has 191 router violations.
- The ECO's reading after its route (setup +198.9 ps, hold +5.0 ps) comes
  from a database with shorts and was not taken as a figure.
- The top's ECO ran its repairs with both corners loaded, whose port
  reference differs from sign-off's. The 12 ps hold margin covers the
  difference that top-route-11 showed, and was not checked on a routed
  result.
- runs/signoff.csv holds top-route-12's slack, routing, power and IR
  figures from a run of those groups alone (``--only slack,routing,power,ir --record``).
- The shared-root trial was judged at global route only. Its trunk script
  was not committed.
- The flat timing script still takes the port reference from the registers
  of both levels. The partitions' registers arrive 13.7 to 24.8 ps before
  the top's own at FF, and the pass-through input hold misses in flat
  timing come from that difference (review row DR-25). The clock was not
  changed for it.
