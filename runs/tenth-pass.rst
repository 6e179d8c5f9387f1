Tenth pass: the acknowledge through a core reset, and the top laid out again
===========================================================================

This pass mends the command crossing, whose acknowledge a core reset could
cut, and lays out the top once more with the mended ``acl_cmd_sync``. The
partition's RTL did not change, but the build machine had been replaced with
empty build folders, so both levels were built again from the commit of the
mend (ea634f1): the partition as part-route-14 and the top as top-route-13.

A core reset just after the acknowledge
---------------------------------------

The core raises its acknowledge at edge 7 of a command's slot and holds it
until the synchronized request falls, which takes 9 to 13 core cycles. A
core reset reaches ``acl_cmd_sync``'s core-side registers at edge 3 of the
``rst_n`` fall. Before the mend it cleared ``ack``, ``ack_seq`` and ``taken``
there, whatever the handshake's state. A reset inside that window cut the
acknowledge into a pulse of one or more cycles, which the config side may or
may not catch, and the core, having forgotten that it had served the request,
captured it again after the reset and applied the command a second time. In
some cfg_clk phases busy had already read 0 by then. For a control write
this enables a partition that the reset had just disabled, in the middle of
the reload that software starts on ``core_reset_seen``.

The mend keeps ``ack``, ``ack_seq`` and ``taken`` through a core reset while
the acknowledge is up and the request is still high, and clears them
otherwise. ``taken`` keeps the core from capturing the served request again,
and the acknowledge stays a level until the config side has seen it and
dropped the request. A reset whose edge 3 comes no later than edge 7 of the
slot still stops the acknowledge, so a write that the reset could have
stopped inside a partition is applied again, with busy held.

A directed simulation of ``acl_top`` (not committed) placed edge 1 of the
fall at slot + 4 to + 21 with a pulse between edges, 1- and 3-cycle resets
and four cfg_clk phases:

.. list-table::
   :header-rows: 1

   * - Edge 1 of the fall
     - Before the mend (b73e206)
     - After the mend
   * - slot + 4, + 5
     - acknowledge stopped, applied again, busy held
     - the same
   * - slot + 6 to + 12
     - applied again and acknowledged twice
     - acknowledge stands, busy clears, no second slot
   * - slot + 13, + 20, + 21, and 20- and 40-cycle resets
     - not read
     - acknowledge stands, busy clears, no second slot

The testbench has a new run, ``+test=core_reset_ack`` (56 cases: edge 3 of
the fall from slot + 6 to + 19, four phases of the acknowledge against
cfg_clk, a pulse and resets of 1, 3 and 16 cycles, 120 cycles of full load
with STATUS reads after the reset, then one idle slot). On b73e206 it ends
``BENCH FAIL: 20 errors``, the first at edge 3 of the fall at slot + 8::

   partition 0, slot S = 23047, edge 3 of the fall at S + 8, reset over 3 edges,
   acknowledge 0.37 ns before cfg_clk: hit on rule 0200 for the lookup sampled at edge 23193

and 27 of the 56 cases fail in a build without the error stop, all with
edge 3 at slot + 8 to + 17. On the mended RTL it passes in 1.1 s, as do
``core_reset`` and ``stale_ack``. Its weaknesses, as found while writing it:

- Edge 3 at slot + 18 and + 19, and most 16-cycle resets, pass on the faulty
  RTL, because the request falls before the core leaves reset. Only part of
  the case list detects the fault.
- The phase of the acknowledge against cfg_clk is set by choosing the slot,
  so it is within 0.1 ns of each target, not exact.
- Where the reset stops the acknowledge, the second application rewrites the
  same enable word, so a third application would not show at the ports.
- The model takes the first write as applied at its slot. For edge 1 of the
  fall at slot + 6 or later the lookups between the slot and the fall
  confirm it, for earlier falls nothing does.
- For the pulse between two edges, edge 1 is taken as the first edge after
  the fall.
- Only the control target is used, every key hits, and no config reset is
  combined with these cases.

From power-up the three registers are unknown until the request that the
config reset clears has crossed to the core, three clk edges after the
config reset's edge 3. The four-state start first failed on this
(``u_cmd_sync.taken unknown at 2.856 ns``, 11 samples), and now samples
``taken`` and ``ack`` from that edge. It still fails when the reset does not
clear the acknowledge at all (``ack`` kept as it is: unknown from 13.3 ns).

Both levels built again
-----------------------

The partition's RTL and flow are those of part-route-13 but for the ECO's
moved-cell fix (e3f51c7). Built from empty folders at 8 threads
(synthesis to GDS in 42 minutes), part-route-14 routed with no violation,
its ECO stage routed its hold repair with none, and sign-off printed
``SIGNOFF PASS acl_part: 29 passed`` with part-route-13's figures to the
last digit: setup +55.9 ps, hold +3.6 ps, IR drop 0.343%, 53.04 mW.

The top, top-route-13, was built on part-route-14's views with the mended
``acl_cmd_sync`` and the top's ECO repair off, at 12 threads (one more
router thread than any earlier top, so its route is not comparable cell for
cell with top-route-12). Views to the start of detailed routing took 20
minutes, detailed routing 87.6 minutes (7,220 violations after the first
pass, 0 at the end, peak 34.5 GB), final report and GDS 4 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-12 (ninth pass)
     - top-route-13
   * - Setup at global route, after repair (flow, two corners)
     - -0.3 ps
     - +1.2 ps
   * - Hold at global route, after repair
     - -5.7 ps
     - -7.8 ps
   * - Router violations
     - 0
     - 0
   * - Setup at sign-off, SS
     - -28.0 ps, 25 endpoints
     - -46.3 ps, 36 endpoints, TNS -544.4 ps
   * - Hold at sign-off, FF
     - -7.7 ps, 4 endpoints
     - -3.0 ps, 10 endpoints
   * - Slew pins over 100 ps, SS
     - 62 (137.7 ps)
     - 46 (122.0 ps), 1 at TT
   * - Clock trunk wires off M6-M7
     - 167 (206.2 um), 95 vias
     - 127 (179.9 um), 68 vias

The worst setup path is again the key bus into column 3. The request
register's clock arrives at 617 ps, the partition's at 1,168 ps, and the
data spends 727 ps between them on about 17 repeaters over 570 um::

   0.6169 ^ u_request/lk_data[131]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
   1.3443 ^ g_part[7].u_part/lk_data[131] (acl_part)
   1.1681 ^ g_part[7].u_part/clk (acl_part)
   0.1586    library setup time
   -0.0463   slack (VIOLATED)

The path was not compared stage by stage with top-route-12's, whose
database is gone with the old build machine; its sign-off reported the same
endpoint group (``lk_data[128]`` into ``g_part[7]``). The flow closes this
path at global route with no margin (+1.2 ps), and its estimate there does
not see the detailed route's detours, so the two runs land 18 ps apart.
The fixes named in the review (useful skew on the request registers, a
key-bus pipeline stage) were not tried in this pass, which holds only the
RTL mend.

Sign-off of the top
-------------------

The whole sign-off run of top-route-13 on part-route-14 (12 jobs, 31
minutes) printed::

   SIGNOFF FAIL acl_top (not signed off): 26 passed; failed: ir; open: slack, electrical

Routing, DRC (the deck on the 403 of 2,015 windows that sign-off drew), LVS,
clocks (clock slew 31.4 ps at TT, port skew 24.5 ps at SS), power (453.5 mW
at TT on the workload), levels, the bench on RTL and on both netlists with
the new run, coverage (369 of 369 lines, 111 of 111 branches) and mutants
(30 of 30, control 20 of 20) pass. IR drop failed on VSS::

   fail drop/VSS: 1.5186 % (at most 1.5), 10.6 mV at clkbal_272 (527.634, 7.83)

and VDD read 1.48% at the same spot, against 1.43% and 1.46% on top-route-12
with the same grid. Within 15 um of that point stand 133 of the pass-through
output registers (``u_passthrough/pt_out``) and 51 BUFx8 clock buffers, at
the east end of the south strip. How that cluster differs from
top-route-12's was not read, since that database is gone. The item has a
pending row now, and the run was repeated with it in place (below).

With the pending row for the VSS drop in place, the whole run was repeated
on the same databases (10 jobs, 38 minutes) and printed::

   SIGNOFF OPEN acl_top (not signed off): 27 passed; open: ir, slack, electrical

Its record check compared the figures with runs/signoff.csv as written by
the first run (19 of 19 within 2%).

Own checks
----------

On the final databases of part-route-14 and top-route-13:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan_shift
     - pass, 88 chains
   * - check_floorplan, both levels
     - pass (SLVT 14.0% in the partition, 6.1% at the top)
   * - fourstate (RTL of ea634f1)
     - pass
   * - clock_routes
     - fail: partition 91 wires (150.0 um) and 65 vias off M5-M6, top 127
       wires (179.9 um) and 68 vias off M6-M7
   * - flat_timing
     - fail: setup -48.2 ps at SS on 47 endpoints (key bus into column 3),
       hold -3.5 ps at SS on 2 and -21.0 ps at FF on 360 pass-through
       inputs inside the top, 2 unconstrained endpoints in shift mode

In flat timing the partitions' registers are clocked 1.0 to 14.3 ps before
the top's at SS and 19.0 to 24.3 ps before at FF. The pass-through inputs'
port budget there counts from the mean of both levels' registers, which is
why flat hold at FF reads -21.0 ps where the top's own run reads -3.0 ps.

CI (.ci/run in a fresh clone of 1c18702 with an empty HOME) passed all four
jobs in 23 minutes while the repeated sign-off run was going on.

Open after this pass
--------------------

- Top setup on the key bus into column 3 (DR-22), hold on 10 pass-through
  inputs (DR-25), 46 slew pins and the VSS drop, all in signoff/pending.
- The top's ECO repair stays off. Its last run (top-eco-14, commit e3f51c7)
  did not route clean.
- The weaknesses of ``+test=core_reset_ack`` listed above.
