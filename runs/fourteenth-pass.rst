Fourteenth pass: the top's clock trunks on M6-M7
===============================================

top-eco-19, the layout that met the 60 ps clock limit, read 176 trunk wires
(229.9 um) and 118 vias off M6-M7 in the clock-routing report, against 107
wires (143.8 um) and 63 vias in top-eco-17. This pass finds where the wires
leave the trunk layers and mends the detailed route's part, and lays the
top out again from the clock tree on (top-cts-19 to top-eco-20, 12
threads). The new layout stops in its ECO stage, whose second round puts
trunk wire off the layers again, so top-eco-19 stays the layout handed
off. The partition is unchanged (part-route-15).

Where the wires leave the layers
--------------------------------

``scripts/clock_routes.py`` on each database of top-eco-19's build:

.. list-table::
   :header-rows: 1

   * - Database
     - Wires off M6-M7
     - Length
     - Vias
   * - detailed route (``5_route_noeco.odb``)
     - 174
     - 229.4 um
     - 115
   * - first ECO round (``5_route_eco1.odb``)
     - 174
     - 229.4 um
     - 115
   * - second ECO round (``5_route_eco.odb``)
     - 174
     - 229.4 um
     - 115
   * - last round, top-eco-clock
     - 176
     - 229.9 um
     - 118

So the detailed route made almost all of it. The last round added 2 wires
and 3 vias on ``clknet_1_0_0_cfg_clk_regs``, a net it had not changed, and
shortened the off-layer stubs of the two centre nets that it resized. Of
the detailed route's 174 wires, 117 (145.9 um, 90 vias) lay in the centre
channel. The largest, ``clktrunk_reg_c3_net_1``, had its guide on M6 from
x 341 to 394 um and was routed on M4 for 40.6 um, right under the channel's
M6 power pair (VSS at y 152.34 to 152.63 um, VDD at 152.72 to 153.01 um),
with five other clock nets on the next M6 tracks.

Routing the trunk nets alone on the same global route (trial, flow of
d0184cb) still left 119 wires (245.8 um) and 63 vias off the layers, and
``clktrunk_reg_c3_net_1`` ran 52.2 um on M2, straight between its two
buffers' pins. Every trunk buffer stood at the channel's middle, under the
power pair, so no pin reached an M6 track straight up, and the global route
put several trunk nets into the one gcell row beside the pair.

The mend
--------

- ``flow/acl_top/clock_trunk.tcl`` stands the partition trunk's buffers
  1.62 um below the channel's middle and the register trunk's 1.62 um above
  it, and ``clock_long_nets.tcl`` moves a run buffer that would stand under
  an M6 strap to below it.
- ``flow/acl_top/route_trunks.tcl`` routes the 566 trunk nets first, alone,
  on their guides, in a session of its own. The flow's detailed route then
  reads that database and holds the trunk nets while it routes the rest
  (``route_hold.tcl``, ``route_release.tcl``, ``trunk_hold.tcl``): a held
  net keeps its pins but loses its guides and its wire, which is detached
  and kept, and its shapes stand as special wires of a holder net without
  pins. A held net with a wider spacing rule also gets a routing blockage
  of the extra spacing beside its M6 and M7 wires.
- Each ECO round holds every trunk net that it does not route again and
  that shares no cell with a net that it does, and gives each routed net
  without guides guides from its own wire.
- ``clock_routes.py --baseline`` compares a round's result with its input
  and fails on more wires, length or vias off the layers. ``top.mk`` runs
  it after each of the three rounds.

Trials on the flow's small sample block settled how a net is held. With
the other nets made special for the trunk route, the router stopped on
their guides (DRT-0218), and without guides it crashed writing the pins'
access points. A special net's own wire is destroyed when the router writes
its result, hence the detached wire. Without the blockages, signal wires
stood at the layer's spacing from a held net with a rule of twice that.
The first top route with the held nets made special (flow of 29c5c7d)
reached 1 violation and then crashed as the router wrote its result, so
the holder net came in (d0184cb).

The new check, seen to fail::

   clock_routes: FAIL .../eco_clock/5_route.odb adds trunk wire off M6-M7 to .../eco_clock/5_route_in.odb: 2 wires, 0.440 um, 3 vias

on top-eco-19's last round, and on part-route-15 with one trunk segment
moved to M2 (``tests/cases/clock_routes_moved_trunk.py``)::

   clock_routes: FAIL .../part_moved.odb adds trunk wire off M5-M6 to build/acl_part/results/6_final.odb: 1 wire, 42.880 um

It passes on top-eco-19's first round (174, 229.431 um and 115 against the
same).

The new layout
--------------

top-cts-19 and top-grt-19 (flow of 700e659, 12 threads): the clock_long_nets
runs' buffers for the tag-line and merge gates now stand at y 151.47 to
151.74 um, below the VSS strap; global route has no overflow, and after the
stage's repair setup reads +16.4 ps and hold -5.6 ps (top-grt-18: +21.8 and
-6.4 ps).

top-route-19: the trunk route alone took 12.2 minutes (21 violations after
its first pass, 0 after five), and the route of the rest around the held
trunks 65.1 minutes: 7,404 violations after the first pass, 963, 512, 41,
then 1 from the 17th pass on, which it did not clear in 64 passes::

   violation type: Short
     srcs: net:u_passthrough/_0492_ net:acl_trunk_hold
     bbox = (562.1350, 9.9360) - (562.1720, 9.9540) on Layer M2

The held ``clkbal_net_48``, a balancing buffer's net among the south strip's
registers, runs on M2 across the register's QN pin. The ECO routes both
nets of such a violation again (5cfb396). The clock-routing report of the
routed top::

   Trunk segments off their layers: 95, 141.2 um, and 35 vias

the same as the trunk route alone, 47 of the wires (71.9 um) in the channel
and none longer than 8.5 um (``clktrunk_cross_north_3_net_2``).

top-eco-20, the ECO stage on top-route-19 (flow of 09ee3e2):

- The first round split 213 key-bus and long-hop segments, inserted 158
  hold buffers and routed 745 nets again, to 0 violations in 18 minutes.
  Its trunk check passed: 95 wires, 141.191 um and 35 vias before and
  after. Two earlier runs of this round stopped with nets unrouted
  (FLW-956): the routed top keeps no guides for its trunk nets, which lose
  them while they are held, and the global route does not route a routed
  net again, so ``clkbal_net_48`` and
  ``clknet_leaf_15_clktrunk_group_south_3_net`` had nothing to be routed
  along. A routed net without guides now gets guides from its own wire.
- The second round applied the SS slew plan (43 repeaters, 9 drivers
  resized, among them ``clktrunk_part_root`` to BUFx24 for
  ``clktrunk_part_centre/A`` at 63.1 ps and ``clkbuf_2_0__f_cfg_clk_regs``
  to BUFx12 for ``clkbal_13/A`` at 60.5 ps) and 99 hold buffers, and routed
  307 nets to 0 violations in 19.5 minutes. Its trunk check failed::

     build/acl_top/results/5_route.odb against build/acl_top/results/5_route_eco1.odb: 120 wires, 183.080 um and 62 vias off M6-M7, against 95, 141.191 um and 35
     clock_routes: FAIL build/acl_top/results/5_route.odb adds trunk wire off M6-M7 to build/acl_top/results/5_route_eco1.odb: 25 wires, 41.889 um, 27 vias

  The wire is all on the two nets at the resized ``cfg_clk`` buffer:
  ``clknet_2_0__leaf_cfg_clk_regs`` (8 wires, 25.9 um, 8 vias) and
  ``clknet_1_0_0_cfg_clk_regs`` (17 wires, 16.0 um, 19 vias). The resized
  trunk root did not add any. A net that a round routes again is not held,
  and its guides come from the incremental global route.

The stage stopped there, so top-eco-20 has no last round, no final
database and no sign-off. The layout handed off stays top-eco-19.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-eco-19
     - top-route-19
     - top-eco-20, first round
     - top-eco-20, second round
   * - Trunk wires off M6-M7
     - 176 (229.9 um)
     - 95 (141.2 um)
     - 95 (141.2 um)
     - 120 (183.1 um)
   * - Trunk vias off M6-M7
     - 118
     - 35
     - 35
     - 62
   * - Hold at FF (the round's own reading)
     - +3.7 ps (sign-off)
     - -5.6 ps (global route)
     - -4.5 ps
     - +1.0 ps

The partition's sign-off was run again during this pass, on the partition
flow and sign-off configuration of 582b047 (whole run, with
``--record``), with part-route-15 unchanged::

   SIGNOFF PASS acl_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its flat timing alone passes (``flat_timing: PASS``).

Not run: the top's last ECO round, final stage, sign-off, flat timing and
hand-off on the new flow, since its ECO stage stops.

A trial of the second round on the first round's result, in a scratch
folder (not in the flow), gave the trunk nets that the round routes again
guides from their old wires and from their pins' cells in place of the
incremental global route's. Its route also ended with 0 violations, but its
trunk check failed as well, with less length and more pieces::

   clock_routes: FAIL res/5_route.odb adds trunk wire off M6-M7 to res/5_route_eco1.odb: 34 wires, 14.268 um, 32 vias

again all on ``clknet_1_0_0_cfg_clk_regs`` (22 wires, 10.3 um, 21 vias) and
``clknet_2_0__leaf_cfg_clk_regs`` (12 wires, 3.9 um, 11 vias). Not tried:
routing a round's changed trunk nets in a session of their own before the
rest, as the detailed route does, or meeting the clock limit at
``clkbal_13/A`` without changing a trunk net's pins.
