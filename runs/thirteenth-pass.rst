Thirteenth pass: clock-network slew against the 60 ps clock limit
=================================================================

A reading of commit 1a42a40 built from a clean checkout found pins in the
clock network over the grade's 60 ps clock limit at both levels, which the
sign-off command passes: in the partition 5 pins at SS (worst
``clkmacro_3/A``, 90.6 ps) and 3 at TT, and at the top 15 pins at SS (worst
``clktrunk_part_c1_1/A``, 95.1 ps), 10 at TT and 8 at FF, in both modes.
The constraints do set the limit (``set_max_transition -clock_path 60
[all_clocks]``), but OpenSTA holds a propagated clock pin to the design's
data limit alone, and sign-off's slew item reads the same, while its clock
item reads register clock pins only. The project's own checks did not read
the clock network either.

The build folders of this machine were empty, so both levels were laid out
again from scratch with the changes below: part-route-15 (commit c78d1a1's
partition flow, 8 threads) and top-route-18 with its ECOs top-eco-18 and
top-eco-19 (12 threads). top-eco-19 is the layout handed off.

The own check
-------------

``scripts/flat_timing.tcl`` now walks the clock network from each clock's
source through every cell output that carries the clock and reads each pin
against the limit that ``constraints/grade.sdc`` sets with ``-clock_path``.
``make flat-timing`` runs the partition alone as well as the whole
hierarchy, at SS, FF and TT, and the check fails on any pin over the limit.

Seen to fail on two bad inputs:

- The partition of commit 1a42a40, built again in a scratch checkout (its
  own extraction, functional mode)::

     func/slow: ... clkmacro_3/A 90.4 ps at the slowest clock-network pin, 5 clock-network pins over the clock limit
     func/typical: ... clkmacro_3/A 67.9 ps at the slowest clock-network pin, 3 clock-network pins over the clock limit
     flat_timing: FAIL func/slow 5 clock-network pins over the clock slew limit, worst clkmacro_3/A 90.4 ps (limit 60); ...

  Its five pins at SS are ``clkmacro_3/A`` 90.4, ``clkmacro_1/A`` 85.5,
  ``clkmacro_2/A`` 85.4, ``clkbal_68/A`` and ``clkbal_13/Y`` 81.0 ps, the
  same count and worst pins as the reading of 1a42a40.

- part-route-15's sign-off parasitics with the net ``clkmacro_3_net``
  scaled by 4 (``tests/cases/flat_slow_net.py``)::

     flat_timing: FAIL func/slow 1 clock-network pins over the clock slew limit, worst u_bucket/g_lane[2].u_bank/u_macro/clk 145.5 ps (limit 60)

Partition: macro clock feeds
----------------------------

Each SRAM's clock buffer hung on the nearest tree net in its latency
window, 34 to 70 um away, and three banks shared one balancing net
(``clkbal_net_13``, a BUFx4), so the far ends of that net read 85 to 90 ps.
``flow/common/clock_balance.tcl`` now gives each macro a feed of its own:
where the tree net is more than 30 um away, a first BUFx8 beside its
driver and one every 30 um at most, and a BUFx16f at the SRAM pin, which
is 25 fF. Each extra buffer sets the latency window 30 ps earlier. The
SRAMs arrive at 244 to 300 ps at SS on placement estimates (252 to 295 ps
before).

part-route-15 (whole sign-off run, with ``--record``)::

   SIGNOFF PASS acl_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - part-route-14
     - part-route-15
   * - Setup at SS
     - +55.9 ps
     - +41.6 ps (``stage5_data[32]`` to bank 4's address)
   * - Hold
     - +3.6 ps
     - +4.5 ps
   * - IR drop, worst rail
     - 0.343%
     - 0.456% VDD at ``clkmacro_1`` (limit 0.5%)
   * - Power at the workload
     - 53.04 mW
     - 53.15 mW
   * - Clock-network pins over 60 ps at SS / TT (flat timing, partition alone)
     - 5 / 3 (1a42a40's flow, rebuilt)
     - 0 / 0, slowest 55.1 ps at SS (``clkbuf_4_15_0_u_slot/stage5_clk/A``), 42.7 ps at TT

The new BUFx16f at each SRAM pin is now the partition's IR hot spot, 0.044%
under the partition's share. The slowest clock pin is a tree builder's
buffer under the stage-5 clock gate, which the macro change did not touch.

Top: the trunk
--------------

On placement estimates at SS of this build's own placement (trial
top-cts-18a, the previous trunk) the pins over 40 ps were the trunk's:

.. list-table::
   :header-rows: 1

   * - Pins
     - Cause
     - Estimate at SS
   * - ``clktrunk_{part,reg}_c*_1/A``, 8
     - each centre buffer (BUFx12f) drove the first buffers of four runs, up
       to 100 um each way on M6
     - 72.5 to 78.9 ps
   * - ``clktrunk_part_centre/A``, ``wire13575/A``
     - the runs down from the north strip, 147 um of thin M7 over a
       partition row, the register run from a BUFx4 of the delay line
     - 77.3 to 78.9 ps
   * - ``clktrunk_group_south_0/A``, ``clkgroup_6/7/8/A``
     - each column tap fed the north and south strips' groups across a
       partition row as branches of one net
     - 65.6 to 72.8 ps
   * - ``clktrunk_*_c3_2/A``
     - runs with a buffer every 110 um
     - 53.6 to 53.8 ps

CTS's own long-wire repair had dropped 17 buffers onto five of these nets,
placed where the wire ran, over the partitions too.

``flow/acl_top/clock_trunk.tcl`` now builds:

- runs along the channel with a first buffer beside the driver and a buffer
  at least every 60 um;
- a net of its own, with one BUFx16f driver and one load, for each run that
  crosses a partition row: the two runs down from the north strip and the
  feed of each north or south strip group (seven nets), on a 0.16 um M7
  wire (rule ``acl_clock_cross``), held from repair;
- no CTS repair of the trunk; the common script's long-wire repair keeps
  its own repair but at 200 um at the top.

``flow/acl_top/clock_long_nets.tcl`` gives every clock buffer or gate more
than 60 um from its driver a run of buffers outside the partitions. It took
seven loads in top-cts-18, among them the cfg_clk tree's first buffer, which
the tree builder placed 195 um from the port (166 ps in trial top-cts-18b).

top-grt-18 (12 threads): no overflow; after the stage's repair setup +21.8
ps and hold -6.4 ps (top-route-14: +9.5 / -10.8 ps). The global router
dropped the wide rule of one crossing net in its congestion iterations
(GRT-0273); the database and the detailed router kept it. On the global
route's parasitics the slowest clock-network pin read 45.6 ps at SS.
top-route-18: detailed route 68.5 minutes, 0 violations.

The extraction of the routed top at SS (``eco_before.spef``) then read:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slew at SS
   * - ``clktrunk_part_centre/A`` (BUFx12f, end of the partition run down)
     - 63.0 ps
   * - ``clkbal_13/A``
     - 59.9 ps
   * - ``clktrunk_reg_centre/A`` (BUFx12f, end of the register run down)
     - 59.7 ps
   * - ``clkgroup_5`` to ``clkgroup_9`` (BUFx4, ends of the strip feeds)
     - 51.5 to 55.6 ps

The detailed router did draw the crossing nets 0.16 um wide on M7, but the
kit's extraction rules hold one M7 width (0.032 um), and a crossing net
reads about 2.07 kohm and 18.4 fF, the thin wire's values. The width's gain
is therefore not in any figure here. At the end of such a wire the
receiver's input capacitance counts: a single-stage model of the run at SS
with the grade's derates reads 64.3 ps into a BUFx12f (2.26 fF) and 55.9 ps
into a BUFx4 (0.53 fF). A last ECO round, ``flow/acl_top/eco_receivers.tcl``
with ``eco.tcl``, resizes each receiver over 55 ps at SS to BUFx4 and
repairs hold.

top-eco-18
----------

The ECO stage on top-route-18: the first round split 191 key-bus and
long-hop segments and inserted 749 hold buffers at FF, the second applied
the SS slew plan (36 repeaters, 12 drivers resized; the plan now reads clock
pins against 55 and 60 ps) and 69 hold buffers. Its reading against the
limits left one pin: ``clktrunk_part_centre/A`` at 61.1 ps, whose driver is
already the strongest. The last round, top-eco-clock, read the stage's
result at SS and planned::

   resize clktrunk_part_centre BUFx4_ASAP7_75t_L
   # clktrunk_part_down: clktrunk_part_centre/A 61.1
   resize clktrunk_reg_centre BUFx4_ASAP7_75t_L
   # clktrunk_reg_down: clktrunk_reg_centre/A 59.7
   # open clktrunk_cross_south_3_net_2: receiver clkgroup_6 is a BUFx4_ASAP7_75t_L (clkgroup_6/A 55.7)
   resize clkbuf_2_0__f_cfg_clk_regs BUFx16f_ASAP7_75t_L
   # clknet_2_0__leaf_cfg_clk_regs: clkbal_13/A 57.6

and repaired hold with 95 buffers; its route ended with 0 violations in
22.3 minutes (the first run of the stage stopped at once on a report it
looked for in the wrong folder, fixed in 0adf329). On its own extraction at
SS the two receivers then read 52.7 and 51.4 ps, ``clkbal_13/A`` 50.6 ps,
and the slowest clock-network pin is ``clkgroup_6/A`` at 55.7 ps.

Sign-off of top-eco-18 (whole run, with ``--record``)::

   FAIL  slack        35 of 36 items passed, 50 s
           fail setup/func/SS: -0.026402 ns (at least 0), pt_in[66] to u_passthrough/west_stage[66]$_DFF_P_/D; 14 of 5800 endpoints miss, by 0.1505 ns in all
   SIGNOFF FAIL acl_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The setup row was then added to signoff/pending, and a run of the slack
group alone gave ``SIGNOFF PARTIAL acl_top (not signed off): 0 passed;
open: slack``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-eco-17
     - top-eco-18
   * - Setup at SS
     - +28.8 ps
     - -26.4 ps on 14 pass-through inputs (TNS -150.5 ps)
   * - Hold at FF / SS
     - +1.2 ps / +13.2 ps (flat)
     - +3.6 ps / +6.2 ps
   * - Data slew, worst at SS
     - 95.0 ps
     - 97.4 ps (``wire12664/A``)
   * - Clock arrival at the port registers, mean at SS / TT / FF
     - 547.1 / 418.7 / 345.5 ps
     - 618.5 / 467.9 / 380.3 ps
   * - Port skew at SS
     - 28.1 ps
     - 24.1 ps
   * - IR drop, VDD / VSS
     - 1.46% / 1.48%
     - 1.43% / 1.36%
   * - Power at TT, workload
     - 452.6 mW
     - 454.6 mW

The setup miss
--------------

In the failing path the input's external delay counts from the reference
register that the constraints take as the mean arrival
(``parity_column[7]``, 678.0 ps on the late clock path), and the stage-1
register is captured at 567.0 ps on the early one, with no common-path
credit between the two. The grade's late and early derates on about 600 ps
of clock path alone take about 100 ps of the 952 ps period here, and the
trunk built to the clock limit made the path about 70 ps longer (more
buffers along the channel, the BUFx16f crossings, the BUFx4 receivers), so
about 12 ps more. The same inputs are the tightest for hold at FF, and the
ECO's hold repair put five BUFx2 on ``pt_in[66]`` (about 250 ps at SS).
Fewer trunk buffers (a longer step than 60 um where the slew allows it) or
less insertion delay at the top are the fixes for the cause; neither was run
in this pass.

An OpenSTA session on the sign-off parasitics of top-eco-18 (SS and FF,
the committed constraints, the partition's views) reproduced the -26.4 ps
and read the hold of the 14 failing endpoints at FF: +54.4 to +64.7 ps. The
hold buffers on them were more than their hold needs.

top-eco-19
----------

The planner of the last round (commit 4d4d4e4) also plans each ``hold*``
BUFx2 on the data path of an input that misses setup at SS as a BUFx4f of
its threshold voltage. The round ran again on the ECO stage's result of
top-route-18: 116 hold buffers and the same three clock resizes, 95 hold
buffers added at FF, 410 nets routed again to 0 violations in 25.9 minutes,
FF check +3.67 ps.

Sign-off of top-eco-19 (whole run, with ``--record``; a first whole run was
stopped once its slack group had failed on the setup row left in
signoff/pending with nothing under it, and the row was removed)::

   PASS  slack        36 of 36 items passed, 55 s
   SIGNOFF PASS acl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-eco-17
     - top-eco-18
     - top-eco-19
   * - Setup at SS
     - +28.8 ps
     - -26.4 ps (14 endpoints)
     - +20.9 ps (``pt_in[507]``)
   * - Hold at FF
     - +1.2 ps
     - +3.6 ps
     - +3.7 ps
   * - Data slew, worst at SS
     - 95.0 ps
     - 97.4 ps
     - 95.1 ps
   * - Clock-network slew, worst at SS (flat timing)
     - not read (the reading of 1a42a40 found 15 pins over, 95.1 ps)
     - 55.7 ps
     - 55.7 ps
   * - Flat timing setup at SS / hold at FF
     - +25.0 / -8.8 ps (208)
     - -32.5 / -4.5 ps (253)
     - +14.8 / -5.1 ps (292)
   * - IR drop, VDD / VSS
     - 1.46% / 1.48%
     - 1.43% / 1.36%
     - 1.43% / 1.36%
   * - Power at TT, workload
     - 452.6 mW
     - 454.6 mW
     - 454.6 mW

Port skew 24.1 ps at SS; mean clock arrival at the port registers 618.6 ps
at SS, 468.0 ps at TT, 380.3 ps at FF. Routing, DRC (the deck's 258 rules
on the windows that sign-off draws), LVS, equivalence, clocks (33.1 ps at
the register clock pins at TT), bench, gate-level simulation, coverage and
mutants pass.

Own checks
----------

On the final databases of part-route-15 and top-eco-19 and the sign-off
runs' parasitics (clock_routes, check_floorplan and scan_shift read the
same on top-eco-18):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat_timing, partition alone
     - pass; slowest clock-network pin 55.1 ps at SS, 42.7 ps at TT, 38.8 ps
       at FF, in both modes
   * - flat_timing, whole hierarchy
     - fail: hold -5.1 ps at FF on 292 endpoints, the pass-through inputs
       into their stage-1 registers; 2 unconstrained endpoints in shift
       mode; setup +14.8 ps at SS. No clock-network pin over 60 ps at any
       corner or mode: ``clkgroup_6/A`` 55.7 ps at SS, 52.1 ps at TT, 50.4
       ps at FF (top-eco-18: setup -32.5 ps on 18, hold -4.5 ps on 253)
   * - clock_routes
     - fail: partition 91 wires (150.9 um) and 64 vias off M5-M6; top 176
       wires (229.9 um) and 118 vias off M6-M7 (top-eco-17: 107, 143.8 um,
       63), the largest one ``clktrunk_reg_c3_net_1`` with 39.2 um on M4
   * - check_floorplan, both levels
     - pass (SLVT 14.0% in the partition, 11.5% at the top)
   * - scan_shift
     - pass, 88 chains
   * - fourstate (RTL unchanged)
     - pass

In flat timing the partitions' registers are clocked 12.8 ps before to 13.8
ps after the top's at SS and 21.5 ps before to 1.0 ps after at FF.

``make handoff`` wrote the views of part-route-15 and top-eco-19 (30 views,
manifest PASS) from the checkout of 4d4d4e4 with this pass's records not
yet committed, which the manifest marks as modified.

Open after this pass
--------------------

- Flat timing's hold at FF on the pass-through inputs and the 2
  unconstrained shift endpoints (pending, flat_timing). The top's own setup
  on these inputs keeps +20.9 ps at SS only through the last round's faster
  hold buffers; fewer trunk buffers or less insertion delay at the top were
  not tried.
- The clock-routing report at both levels (pending), now with more off-layer
  segments at the top.
- The CTS balancing reads the crossing nets on placement estimates, which
  do not see the wide M7 either; how far that moved the strips' groups
  against the channel's was not measured apart from the figures above.
- clock_long_nets.tcl runs before the balancing, so a balancing buffer far
  from its driver (``clkbal_13``, 94 um on a cfg_clk leaf net, 59.9 ps
  before the last round) is left to the last ECO round.
- The partition's VDD drop rose from 0.343% to 0.456% with the BUFx16f at
  each SRAM clock pin, 0.044% under its share.
