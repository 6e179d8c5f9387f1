ECO stage on the routed partition
=================================

The stage (``make part-eco``, ``make top-eco``, ``flow/common/eco_extract.tcl``
and ``flow/common/eco.tcl``) extracts a copy of the routed database in one
session, then reads that SPEF for each corner in a second one, repairs slew
and capacitance with a 20% margin, then setup and hold with margins,
legalizes only the new and resized cells, and routes the nets that changed
and those of the route's own last violations again. Until this pass the
router could not finish the job, and the stage ran with ``ECO_APPLY = 0``.

What the repair found
---------------------

On part-route-5 (routed clean, sign-off setup +20.5 ps and hold +3.4 ps), with
the flow's free test pins::

   worst slack max 31.54
   worst slack min -1.60
   g_lane[0].u_verify/_550_/B   100.00  101.40  -1.40 (VIOLATED)
   g_lane[1].u_verify/_550_/B   100.00  101.22  -1.22 (VIOLATED)
   [INFO RSZ-0038] Inserted 14 buffers in 12 nets.
   [INFO RSZ-0032] Inserted 11 hold buffers.

On the partition of this build (part-route-6, from the clock-gate RTL), with the
8 ps hold margin::

   worst slack max 55.56
   worst slack min -13.05
   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0038] Inserted 18 buffers in 16 nets.
   [INFO RSZ-0032] Inserted 136 hold buffers.
   [INFO FLW-0950] 155 cells added or resized

The repair itself is quick (under two minutes) and the new cells legalize
within 9 um of where the resizer put them.

What the router did
-------------------

.. list-table::
   :header-rows: 1

   * - Database given to ``detailed_route`` (part-route-5 unless noted)
     - Violations after 30% of the first pass
   * - Routed database as it is
     - 178
   * - Fill cells removed
     - 471
   * - Repaired, incremental global route for the touched nets
     - 187,875 (297,321 at 70%)
   * - Repaired, touched nets unrouted with guides of their own
     - 187,941
   * - Repaired, no guide or wire changed
     - 188,861
   * - part-route-6 repaired, supplies connected, routed in a fresh session
     - 178,603 (452,183 at the end of the pass, 2,169 nets left with pins not visited)
   * - part-route-6, design repair alone (18 buffers, 1 resized cell)
     - 179,651

Every repaired case had extracted its parasitics in the same session. We
then took the steps apart on part-route-6, each in a fresh session with no
repair at all (scratch trials, 2 to 4 threads):

.. list-table::
   :header-rows: 1

   * - Steps before ``detailed_route``, nothing repaired
     - Violations after 30% of the first pass
   * - Fill cells removed, supplies connected
     - 144
   * - Fill cells removed, every cell locked, detailed placement
     - 170
   * - Via resistance set on the cut layers (via_resistance.tcl)
     - 176
   * - ``extract_parasitics`` (setRC.tcl and the kit's rules)
     - 180,542

So the extraction alone sets the router off: it rewrites the wires it reads,
and the router then takes every net of the session as new and lays fresh
routes over the old ones. The trials with 19 or 155 repaired cells only
looked like a response to the repair because every one of them had
extracted first. An earlier trial recorded 182 violations at 50% after
extraction; its script was not kept, and the trial above does not reproduce
it. Incremental global route from a
database read from disk still reroutes every net in this version, so the
stage does not call it; the resizer gives the nets it changes guides of its
own.

The fix
-------

The stage now extracts in a session of its own (``eco_extract.tcl``), which
writes the SPEF and nothing else, and repairs and routes in a second session
that only reads that SPEF. Trial G on part-route-6 (4 threads) with design
repair and hold repair, as the stage now does it::

   worst slack max 55.56
   worst slack min -13.05
   [INFO RSZ-0038] Inserted 18 buffers in 16 nets.
   [INFO RSZ-0032] Inserted 136 hold buffers.
   Completing 30% with 190 violations.
   [INFO DRT-0199]   Number of violations = 600.    (end of the first pass)
   [INFO DRT-0199]   Number of violations = 6.      (fifth pass)
   [INFO DRT-0199]   Number of violations = 2.      (64th pass)
   worst slack max 28.09                             (extracted afterwards)
   worst slack min 7.17

The router took 52 minutes. The nets of the route's own last violations are
unrouted with the repaired ones; in this trial only two of the four were
found by name, and those two violations went away. The two left are the M4
short of stage5_record[124] at bank 2 and the M4 spacing of u_bucket/net9027
at bank 1, where the other two nets had kept their wires. The stage reads
the names from the route's report as written, which finds all four.

A second fault kept the stage from ever running ``eco.tcl``: its recipe
quoted the flow's command in single quotes, and the dont-use list inside it
ended them, so the flow's make ran with no goal. In the full builds every
result was newer than its inputs and the default goal found little to do,
so nothing showed; in a copied build folder it rebuilt the partition from
synthesis. The recipe now uses double quotes.

The stage's own runs
--------------------

Run through ``make part-gds`` on a copy of part-route-6's build with
``ECO_APPLY = 1`` (part-eco-1), the stage repaired and routed as trial G did
and ended with the same two violations, but sign-off found 154 nets open::

   fail opens: 154 of 18006 nets open: net9203 (u_range/boundary[578]$_DFF_P_/D on V1
     at 54.297 38.997 um does not reach place4969/A), net9217 (hold9218/Y on M1 ...
   fail SS: 154 of 18002 loaded nets have no or partial parasitics (unrouted or open?)

Every one is a net of a new buffer. In the routed database these nets had no
guides and no wire (``design_is_routed`` listed them as not routed): the
resizer's guides do not survive the legalization that moves its cells, and
the router leaves a net without guides alone. Trial G's database has the same 154 nets without a wire; we
had only read the router's violation count. The stage now gives every net it
reroutes guides over its pins' box on M2 to M5, and it fails when
``design_is_routed`` does not pass.

With that, part-eco-2 (6 threads) routed the 311 nets (155 changed cells, the
four nets of the route's violations found by name)::

   [INFO DRT-0199]   Number of violations = 1644.   (first pass)
   [INFO DRT-0199]   Number of violations = 101.    (fourth pass)
   [INFO DRT-0199]   Number of violations = 46.     (sixth pass)

The later passes took over 15 minutes each, so the run did not finish in time
to be signed off here. The top's trial (top-eco-4b, on top-route-4b, 389
cells added or resized and 697 nets rerouted, 5 threads) raised 43,253
violations at 70% of its first pass after 27 minutes and was stopped: at the
top the long nets need M6 and M7, and guides on M2 to M5 over their whole box
crowd them into the channel.

Guides from an incremental global route (part-eco-3)
----------------------------------------------------

On part-route-7 (the release build, equal to part-route-6) we ran the stage
with the repairs inside an incremental global route, so that every net they
change gets guides along its own global route, and without the box guides.
The repair was the same as before (18 buffers for slew, 136 hold buffers, 155
cells added or resized, 311 nets with their wires taken off, 4 of them from
the route's violations). A first version also ran a whole global route ahead
of the incremental one; it routed no net (``GRT-0014 Routed nets: 0``, the
nets all have wires), and the router's first pass then ended as in the version
without it. With 8 threads::

   [INFO DRT-0199]   Number of violations = 644.   (first pass, 13 min)
   [INFO DRT-0199]   Number of violations = 463.   (second pass)
   [INFO DRT-0199]   Number of violations = 460.   (third pass)

The run was stopped there, about 28 minutes into the route, so the stage is
still off. Whether the new nets were all routed was not reached. The next
attempt takes every wire off and routes the whole partition from its guides,
the new nets' guides included. The sign-off tool's notes on closing (section
asap7, at 20,000 cells and more) give about 20 minutes for that on a routed
block, with slack within 7 ps.

Open
----

* The stage stays off at both levels (``ECO_APPLY = 0``). The guides it makes
  should follow each net's own global route (its layers and its path) rather
  than a box on the lower layers; for the top that is a condition.
* The partition's four router violations at SRAM pins and its 2.8 ps hold
  miss, and the top's 4.1 ps setup miss and 81 slew pins, wait for it.

Fifth pass
----------

The stage now repairs with one corner loaded, named by the level's
configuration (FF and hold alone for the partition), since the port budgets'
reference register depends on the corners loaded. After a repair it checks the
result at another corner and stops the flow on a miss there; with the ECO off
it only reports. On part-route-7 it took 15
hold buffers and its route came down to 4 violations in 49 passes; on
part-route-8 its route stopped on ``DRT-1231`` at a pin it had not touched, and
the stage is off again (runs/fifth-pass.rst).

Sixth pass
----------

Without the blockages along the SRAM edges, the route after part-route-8's
repair (4 hold buffers, 9 nets) read 434 and then 422 violations, mostly M1
and M2 metal spacing, after passes of 15 minutes that swept the whole
partition; without the full global route ahead of the incremental one it
read the same 434 after its first pass. The router alone on the unchanged
routed partition read 498, all on nets of the tree's non-default rule, whose
pin escapes break its double spacing once read back. The stage now takes
those rules off before its route, which then read 21 after its first pass
and ended with 5 (part-eco-7), four on the routed database's violation net,
whose box guides let it cross bank 2 on M4. It stays off until a whole run
ends with a clean route. Its check reads the repair's own corner (FF), and a
DRT-1231 stop makes it take the pin's net up too and route again, up to
three times (runs/sixth-pass.rst).

The routed database's violation nets now lose their wires inside the
incremental global route, as the repaired nets do, and get guides from it
instead of box guides over their pins. The tree's non-default rules come
off ahead of that global route. This version of the stage has not run yet,
and it stays off. The partition rebuilt at commit a7651dd on a new build
machine came out with part-route-8's one violation on the same net, so the
next ECO trial starts from the same case.
