Second pass to GDS (part-route-5, top-route-2)
==============================================

Both levels were built again from the first pass's sign-off findings, with
the flow files of commit edfbf6b: the partition in a second checkout, and the
top in this one from views written from part-route-5. Figures that time SRAM paths rest
on the SRAMs' typical-only views, and the top's on the partition's views, so all
timing figures are estimates.

Clock balancing buffers
-----------------------

The partition's five clock pins at 63.7 ps at TT hung on ``clkbal_net_1``, a
BUFx4 balancing buffer that stood where its leaf buffer stood and drove ten
registers spread from y = 3 to 78 um. The top's cfg_clk pins at 100 ps had the
same cause at a larger scale: ``clkbal_12`` stood at (23.6, 295.1) um, about
100 um from the seven synchronizer and counter registers that it drove near
(8, 200) um. A leaf's delay buffer is now a BUFx8 placed at the centre of its
registers (commit cf34738). The partition's clock slew at sign-off is now
51.7 ps, and the top's cfg_clk pins fell from 100 to 66.1 ps, with four
still over.

Bank 2's pins
-------------

The partition rebuilt with that change alone (part-route-4) still routed with
the same short as part-route-3, stage5_record[116] to VSS on M4 at
(99.25, 123.41) um. A pair of M5 straps lay exactly over bank 2's pin column:
VSS at x = 99.384 to 99.504 um and VDD at 99.576 to 99.696 um, with the pins at
99.652 um. With V4 taken along the whole column, and M6 kept out of the band,
three pins under the band could leave only along M4. Bank 1's column lay under
a pair too. flow/common/pdn.tcl now places the straps at the offset, in steps of
one M5 track, that keeps them farthest from every SRAM pin column::

   [INFO FLW-0942] M5 straps at offset 2.16 um, 0.564 um clear of 6 SRAM pin columns

part-route-5 then routed with no violation in 32 minutes. The four M4.S.1
markers that the deck found at the top in top-route-1 were this same short, in
two of the eight partition copies (at x = 99.11, y = 121.25 um in the
partition's own coordinates).

.. list-table::
   :header-rows: 1

   * - Partition
     - part-route-3
     - part-route-5
   * - Router markers, LVS shorts
     - 4, 1
     - 0, 0
   * - Setup / hold at sign-off (ps)
     - +23.3 / +3.0
     - +20.5 / +3.4
   * - Clock slew at TT (ps)
     - 63.7 (5 pins)
     - 51.7
   * - Data slew at SS (ps)
     - 133.6 (scan_out[7])
     - 101.4 (2 pins)
   * - IR drop VDD / VSS
     - 0.31% / 0.38%
     - 0.33% / 0.35%
   * - Placed cells, utilization
     - 17,519, 54.4%
     - 17,956, 54.6%
   * - Detailed route
     - 36 min
     - 32 min

The scan outputs now get buffers from repair, but scan_out[0] still meets its
chain's last flop with none between (the port-buffer check), and two verify-lane
XOR inputs are 1.4 ps over the slew limit, both driven by one BUFx3 57 um away.
Repair met the limit on its estimates, and the flow leaves no slew margin.
Both need a new build of the partition and stand in signoff/pending.

``signoff run signoff/acl_part.toml -j 8 --record`` on part-route-5 passed 26
checks and left electrical open on the two items above. Its first run also
failed routing, LVS and clocks, only because their pending rows from
part-route-3 no longer had anything under them. The rows were removed and the
run repeated.

Scan enable at the top
----------------------

In top-route-1 the top's flow read the functional constraints with scan_en and
test_mode held at 0, so buffer_ports passed over them and repair_design left
their nets alone: 2,282 scan-enable pins at 60 ns. The top now frees them in
the flow, as the partition always has. In the first trial of that
(top-trial-1, commit 4e8061a) repair_design made scan_en one chain of about 40
buffers in series, 2.4 ns from its port, and after the tree setup repair
stopped at -1,485 ps (TNS -1.27 us) on those paths. flow/acl_top/test_trees.tcl
now builds both trees after global placement, by halving each net's pins along
the longer side into groups of at most 24, with a buffer at the centre of each
group and groups of eight above::

   [INFO FLW-9163] scan_en: 2290 pins under 146 buffers in 3 levels
   [INFO FLW-9163] test_mode: 12 pins under 1 buffers in 1 levels

Both modes hold the two controls constant, so the flow leaves their setup
untimed. Sign-off holds them by case analysis as before.

Hold repair and the north strip
-------------------------------

top-route-1 repaired hold after the tree, on placement estimates. Its worst
pass-through input, pt_in[211], then carried six hold buffers (321 ps at SS,
and setup -54.1 ps at sign-off), yet sign-off found 76 ps of hold to spare on
that path at FF. The estimates put the registers' clock late by 51 ps on average
(sd 12 ps) against the routed latencies, or 23 ps (sd 15 ps) with the clock
wires on M6, where the top's trunks run.

top-trial-1 repaired hold after the tree with a 20 ps margin: 7,375 buffers.
Global route then overflowed in the north strip (157 gcells after 25 extra
rounds, 96 of them between x = 80 and 120 um), where the tree database held 1,239 hold
buffers, 247 repeaters and 847 pass-through cells, against 998, 119 and 737 in
top-route-1. That trial also had the top's M5 straps at 5.376 um for the drop,
which took 1 to 3% of the M3 to M5 tracks. They are back at 10.8 um.

So the tree step now repairs setup alone, with clock wires estimated on M6, and
hold is repaired after global route on its parasitics
(flow/acl_top/grt_post.tcl). In global-route mode the resizer reroutes every
net that it changes, and in top-trial-2 (commit adacbd8) hold repair had not
finished its first pass after ten minutes. The hook now writes the
global-route parasitics to SPEF and reads them back over placement estimates,
so only the new nets are estimated, and the incremental route then routes them
all at once. On the tree database of that trial the repair took 49 s.

.. list-table::
   :header-rows: 1

   * - top-route-2 at global route
     - Before repair
     - After repair
   * - Setup WNS / TNS (ps)
     - -44.1 / -1,896
     - -6.0 / -31.1
   * - Hold WNS (ps)
     - -133.8
     - -2.2
   * - Hold buffers
     - none
     - 5,521
   * - Overflow
     - 0
     - 0

Detailed route and sign-off (top-route-2)
-----------------------------------------

The top then routed with no violation in 75 minutes (8,098 violations after the
first pass), and the final stage and GDS took 5 minutes. ``signoff run
signoff/acl_top.toml -j 10 --record`` ended open on ir, slack, clocks,
electrical and levels, with 24 checks passed. An earlier run of slack,
electrical, clocks and ir alone set the pending rows.

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-1
     - top-route-2
   * - Setup at SS
     - -54.1 ps, 191 endpoints
     - -34.9 ps, 41 endpoints (pass-through inputs)
   * - Hold at FF / TT / SS
     - -21.6 / -12.7 / -2.5 ps
     - -9.5 ps (9 scan inputs in the east strip) / met / met
   * - Data slew at SS
     - 3,727 pins, 60 ns on scan-enable pins
     - 1,746 pins, 486 ps worst
   * - Clock slew at TT
     - 100.0 ps, 22 cfg_clk pins
     - 66.1 ps, 4 cfg_clk pins
   * - Port skew at SS
     - 39.4 ps
     - 59.7 ps (96 of 1,487 port registers)
   * - IR drop VDD / VSS
     - 3.14% / 3.29%
     - 2.48% / 2.82%
   * - DRC (403 of 2,015 windows)
     - 4 M4.S.1 markers
     - clean
   * - Structure, crossings
     - fail (entries missing)
     - pass
   * - Cells, taps aside
     - 26,154
     - 25,778
   * - Hold buffers
     - 6,060 (after the tree)
     - 5,521 (after global route)

The setup misses are pass-through inputs that still carry five hold buffers
each (315 ps of them on pt_in[422]). After the repair at global route, setup
stood at -6.0 ps on that stage's parasitics, and extraction took 29 ps more.
The slew misses are on 661 A, 339 QN, 265 SI and 251 SE pins, among others.
Among them, the scan_en tree's leaf buffers whose group centre
fell inside a partition were legalized up to 70 um from their pins
(scan_en_tree_1_116 drives 18 pins from x = 564 to 635 um and y = 236 to
305 um), after repair_design had run. The east pass-through registers ended
up to 60 ps after the mean of the port registers (96 of them more than
47.6 ps). Their clock was balanced on
estimates whose error ranged from 13 ps in the east strip to 39 ps in the
centre channel in top-route-1's registers, with clock wires on M6.

A third trial (top-trial-3, commit 404a982 with two changes in its checkout
that were not committed) put repair_design into the repair after global route
and each tree buffer at the group member nearest the centre. Design
repair then found 788 slew misses at global route and fixed them with 1,376
buffers in 7 s, but after the hold repair 1,013 pins were over again at global
route (391 A, 220 SE, 166 Y, 90 QN, 47 SI), and the scan outputs, whose port
nets the flow keeps, reached 342 ps. Setup came to -20.3 ps there against
-6.0 ps in top-route-2. It was not taken up.

Drop at the top
---------------

The bump array now continues past the outline, and a pad that straddles an edge
feeds the straps inside it, which gave each edge strip bumps of both rails. The
drop fell from 3.14% and 3.29% to 2.48% and 2.82%, still worst in the south
strip at (95.1, 6.2) um for VSS. An IR-only run on the same layout with the
bumps on a 30 um grid read 2.66% on VSS, so the pitch is not the main cause.
Its VDD item stopped on a feed point that the generator had put on a strap
beyond the die (``power.sources: ['M9', 645.032, 9.0] lies on no wire of VDD``),
and the generator now keeps only straps that lie wholly inside. The strips
drop three times as much as the centre channel, whose grid is the same, and the
trial with M5 at 5.376 um overflowed before it reached the drop analysis, so the
strips' share of the current and the path through M5 to the rails are the next
things to measure.

Flat timing and the clock across the levels
-------------------------------------------

scripts/flat_timing.py on the sign-off netlists and parasitics of
part-route-5 and top-route-2:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Setup endpoints
     - Hold WNS (ps)
     - Hold endpoints
   * - func, SS
     - -114.1
     - 737
     - +15.5
     - 0
   * - func, FF
     - +188.7
     - 0
     - -10.0
     - 17

The partitions' registers are clocked 71 to 106 ps after the top's at SS (25 to
46 ps at FF), against 28 to 66 ps at FF in top-route-1. Flat, the mean arrival
that the input budgets follow is that of all 25,699 registers, so the
pass-through inputs lose another 80 ps against the sign-off run. Paths from the
top into the partitions miss setup by 6.1 ps and hold by 10.0 ps. The hold
misses inside the partitions (8.4 ps at worst) come from the top's side.

Own checks
----------

scan_shift.py and fourstate.py pass, and check_floorplan.py passes on both
final databases (partition SLVT 14.2% of 17,956 cells, top 7.6% of 25,778).
The clock-routing report fails at both levels: 53 partition trunk wires and 34
vias off M5-M6, 19 of them on one balancing buffer's net under the M6 band
(clkbal_net_63), where M6 is kept free, and 207 top trunk wires (776.4 um) and
119 vias off M6-M7.

