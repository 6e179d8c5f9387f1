========================
Noatak-ACL design review
========================

The architecture was reviewed against the requirements before any design work began.
Each finding below comes with a failing case worked through the architecture. The architecture was fixed for each one, and no requirement was eased.

Runs named ``+test=...`` are runs of the top-level testbench, described in the Noatak-ACL specification, section Verification.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The edge table has twelve registers in series from edge 0 to edge 11, so a result driven after edge 11 is 12 cycles after its request, not 11. A testbench or integration note built on 11 would put every result one slot off.
     - high
     - The latency is stated as 12 cycles from ``rq_valid`` to ``rs_valid``, leaving five stages to the 17-cycle bound.
     - Every testbench run, which checks the latency of every result and prints it. The sign-off goals on the largest latency and on its spread.
   * - DR-2
     - Level 2 read one word of eight bucket indices at the child index, so only 11 of the 16 window bits chose the bucket. With a destination port window, ports 80 and 88 reached one bucket and a packet to port 88 hit a rule on port 80.
     - high
     - The level-1 word holds a base and a 32-bit bitmap over window[7:3]. Level 2 is read at the base plus the ones below the group, and window[2:0] picks one of eight indices, so all 16 bits count.
     - ``+test=ports_80_88``, ``+test=trie_random``
   * - DR-3
     - A 10-bit priority has 1,024 values, but a first-match list spread over eight subsets needs a fresh value at nearly every step to a lower partition, about 3,580 at 8,192 rules. The block would then return a later rule.
     - high
     - Priority widened to 14 bits. Prefixes are stored as 33-bit codes with a marker one, which frees the room in the 128-bit record.
     - ``+test=priorities``
   * - DR-4
     - A config reset while a command waited for an idle slot cleared the staging and command registers. The core then wrote zeros to word 0 of target 0 in partition 0, or a master holding ``cfg_req`` high repeated the command with zeroed data.
     - high
     - Staging, command and holding registers take no reset, and the core copies the held command when it captures the request.
     - ``+test=cfg_reset``
   * - DR-5
     - A reset on either side of the handshake left a stale acknowledge. After a config reset, the late acknowledge of command 1 completed command 2, which was never written. After a core reset, command 1 applied again completed command 2 to the same word and left the old data.
     - high
     - A one-bit sequence number travels with each command and comes back with its acknowledge, and busy clears only on the matching number.
     - ``+test=cfg_reset``, ``+test=core_reset``
   * - DR-6
     - Holding ``cfg_ack`` until the command was applied could hang the config port, because the recirculation margin is load. At 1,034 M lookups/s only 1.5% of slots are idle, and at full load none are, so STATUS could not be read in the meantime.
     - high
     - The command write is acknowledged when it is latched, busy shows the wait, and reads always complete. The specification states the idle-slot figure.
     - ``+test=full_load``
   * - DR-7
     - A core reset cleared the 64 range boundaries of every partition while the records that use them survived, so every ranged rule missed after software enabled the partitions again. The clock gate on the boundary registers also blocked the synchronous reset.
     - high
     - Boundaries take no reset. They are table state, kept over a core reset like the SRAM contents.
     - ``+test=core_reset``
   * - DR-8
     - The reset synchronizer drove about 2,000 synchronously reset registers directly, asserted asynchronously and spread over 100 to 200 ps of tree. At the asserting edge ``rs_valid`` could capture 1 while part of ``rs_rule_id`` captured 0, and a half-reset ``lk_data`` could write node memory 0.
     - high
     - The synchronizer output is registered again and fanned out through a register tree in each domain, so every synchronous reset is a timed path. The specification states the edge from which each reset acts.
     - Sign-off slack at both levels, with the reset tree registers as timed endpoints. ``+test=core_reset``, ``+test=cfg_reset``
   * - DR-9
     - Disabled partitions read unwritten memory after power-up, and a random record fails parity half the time, so all eight sticky parity flags were set, or unknown in a four-state simulation, before any table was loaded.
     - medium
     - Parity is checked only for active lookups in enabled partitions. The flags clear on a core reset and by command.
     - ``+test=power_up``, ``+test=parity``
   * - DR-10
     - At 145 x 130 um the partition was at 52% already at synthesis, with no room for taps, repair and the clock tree (8 to 24% more), and the assumed 0.07 um2 per cell is below the platform's smallest usable gates. Routed, it would reach 56 to 59%.
     - high
     - The partition is sized from a routed cell estimate to about 20,300 um2 of core, about 155 x 135 um, and the top to about 644 x 306 um. Cell area is counted at the first synthesis and the outline is fixed at RTL freeze.
     - ``make check-floorplan`` for utilization against 52%, partition and top placement runs in runs/
   * - DR-11
     - The north and south strips were to carry 320 pass-through bits each in 327 usable tracks (98%), and west-to-east demand came to 91% of all usable channel tracks, with nothing left for repeaters, clock and power.
     - high
     - Each partition keeps a 20 um band along its outer edge free of its own M6 signal wires and shows it free in its abstract, which adds about 200 usable M6 tracks over each row for the pass-through.
     - ``make check-floorplan`` for the free band and pin sides, partition and top placement runs in runs/ with their global route overflow
   * - DR-12
     - With one source point per bump on a 40 um grid, the top's share of static IR drop read about 1.9% at the planned power, above its 1.5% share.
     - medium
     - Each bump is modelled as a 16 um pad that feeds the M9 straps under it at several points. The bump pitch is tightened if the first routed run reads over 1.5%.
     - ``signoff ir`` at the top (1.5%) and the partition (0.5%), with the feed points listed in the top's sign-off configuration
   * - DR-13
     - Skew at port registers was listed among the project's own checks, but sign-off already judges it.
     - low
     - Dropped from the project's own checks. The project measures skew and insertion delay across both levels instead, which sign-off does not.
     - Flat timing script (planned)
   * - DR-14
     - The command number is one bit. Command A carries 1 and waits in the core at full request load. A config reset sets busy and the config-side number back to 0, and the next command B carries 1 as well. When a slot is left idle, the core applies A and returns 1, which the config side takes as the acknowledge of B. Busy clears and B is never applied. Two config resets while A waits, and a core reset that clears the returned number to 0 while a command numbered 0 waits, give the same fault.
     - high
     - Already handled by ``acl_cmd_sync``. The core acknowledges only a command whose request is still raised, and a config reset drops the request, so A is applied without an acknowledge and B is captured after it. Busy reads 1 for four cycles after a config reset. A core reset clears the acknowledge together with the number, and the core captures the waiting command again. The specification now states the order of A and B.
     - ``+test=stale_ack``
   * - DR-15
     - After power-up, software writes one rule into lane 0 of bucket 5, links the bucket and enables the partition. The other lanes of bucket 5 still hold power-up data, each fails parity half the time, and the parity flag rises with no fault in the table.
     - medium
     - A walk that ends with no bucket stops before the banks, so it checks no parity. A bucket that is reached is checked in every lane, so the specification requires all ``LANES`` records of a bucket, unused ones as zero, to be written before a node word links it.
     - ``+test=power_up``, which starts from random memory contents
   * - DR-16
     - The parity flags and ``core_reset_seen`` are sticky. If only a reset cleared them, software that has rewritten a bad record could not tell a new parity error from the old one, and a second core reset would look like the first.
     - medium
     - Already handled. Target 10 clears a partition's parity flag in slot order with the lookups, and ``core_reset_seen`` is cleared by writing 1 to STATUS bit 1. An event at the same edge wins over the clear.
     - ``+test=parity`` for the flag of partition 2 set, cleared and set again, ``+test=core_reset`` and ``+test=power_up`` for ``core_reset_seen``
   * - DR-17
     - A core reset that also cleared the pass-through stages would wipe at least two cycles of the parser's header bus, which carries traffic that the classifier does not own.
     - high
     - Already handled. ``acl_passthrough`` has no reset, and the interface states that ``pt_out`` keeps following ``pt_in`` through both resets.
     - Every run compares ``pt_out`` with ``pt_in`` in every cycle, and ``+test=core_reset`` and ``+test=cfg_reset`` apply each reset alone in mid-traffic
   * - DR-18
     - The pass-through input buffers stand in the stage-1 region, a sixth of the die in from the edge. Each ``pt_in`` pin then drives at least 107 um of wire, and up to about 242 um where the pin sits at the far end of the edge, through the outside BUFx4 alone. On the kit's RC the transition at the buffer's input is 99 ps at 107 um, 158 ps at 150 um and 342 ps at 242 um, so about 580 of the 640 inputs break the 100 ps limit.
     - high
     - Not fixed in the layout yet. Design repair now runs before the timing repair at global route with a 20% slew margin, and buffers these nets there. Placing each buffer at its pin in the west strip was tried again in top-route-3e and left global route with 3,911 overflow in the west strip, so the fix needs room for the 640 bits' runs along that strip first.
     - Sign-off slew at SS on the ``pt_in`` nets of the top build
   * - DR-19
     - A partition has no single insertion delay. Its registers are clocked from 155 to 389 ps after its pin at SS, so a top register that is levelled with the partition's mean can be 65 ps from a boundary register, and a short boundary hop at FF then needs about 107 ps of hold against 40 to 60 ps of data path. Balancing to a figure that already carries the derates was also argued to count them twice.
     - medium
     - Partly taken. The top levels its registers with the partitions' mean arrival, since that is what the port budgets and flat timing count from. The boundary registers' own arrivals are in the views' arcs, so the top's timing and flat timing judge each boundary hop with them, and hold repair fixes a short hop. The figure is measured with the derates and compared with the top's derated arrivals, so both sides carry them once. The alignment is set at SS and checked at FF.
     - Flat timing at SS and FF across both levels, the key hop to columns 0 and 1 and ``cd_*`` into the merges of columns 0 and 1
   * - DR-20
     - If the clock trunk's first buffer stood in the channel, the port's BUFx4 would drive 147 um of M7 and the clock transition at that buffer would be 108 ps against 60 ps.
     - low
     - The trunk's two root buffers stand in the north strip, 2 um from the clk pin, and the M7 runs start there. Each run down to the channel, and each feed of a north or south strip group, crosses a partition row as a net of its own with one BUFx16f driver, one load and a 0.16 um M7 wire, since no buffer can stand over the partition. Along the channel the trunk has a buffer at least every 60 um, the first beside its driver.
     - Flat timing's clock-network slew at SS, FF and TT (sign-off's clock slew reads register clock pins only), and the clock-routing report

   * - DR-21
     - A clock gate joins the trunk group of the place where the gate stands, not where its registers stand. In top-route-4b the pair merge gate of column 3 stood at x = 458.6 um at placement, west of the column 2/3 boundary at 478.2 um, and joined column 2's channel group, whose driver is at 431.1 um. Its 27 registers stand between 462.7 and 604.7 um, up to 175 um from that driver, and the clock transition at ``g_column[3].u_merge/pair_priority[0]`` is 94.2 ps at TT against 60 ps.
     - high
     - Not fixed. Grouping each gate by the centre of its registers, and moving it there, was tried alone (top-route-4c): the gate joined column 3's group, but the worst clock transition at these registers stayed at 121.2 ps on the global route's parasitics at SS, because a leaf buffer below the gate drives 12 of them over about 100 um of channel (118.2 ps at ``pair_priority[0]``). The registers' spread along the channel and the tree builder's leaf clusters have to be dealt with as well. In the release (top-route-7) column 3's merge registers stand in two clumps, near x = 463 and x = 602 um, with one leaf buffer of the gate at each; the leaf at 500 um drives the 11 registers of the west clump and ``pair_priority[0]`` in the east clump, 100 um away (106.4 ps at SS), while the other leaf drives its 16 neighbours 4 um from it. A cfg_clk register, ``u_cmd_sync/settle_count[2]``, stands 65 um from its group's balancing buffer (121.3 ps at SS). Reconnecting each such register to the nearest leaf of the same gate or group, after the tree is built, is the fix to try. The flow now moves every register or clock gate more than 75 um from its clock driver to a sibling buffer of the same parent or to a half-way copy of its driver (row DR-29); in top-route-8 that took five sinks, and no routed top has been signed off with it yet.
     - Sign-off clock slew at the top, and flat timing's clock-network slew
   * - DR-22
     - The key bus from the request register in the west strip to the partitions of column 3 is about 570 um and takes 687 ps through 14 repeaters (1.21 ps/um) at SS with the derate. With the request register levelled with the partitions' registers the hop keeps about 4 ps, and in top-route-4b it misses by 4.1 ps at sign-off and by 42.9 ps in flat timing.
     - high
     - Fixed in the top's flow. Each key-bus bit is buffered by plan before global routing: its inverter stands beside the request register, BUFx12f repeaters stand at each column's pins and half-way between, so no wire between them is longer than about 80 um, and later repair adds no buffer along the chain. The placer's repair had built chains of BUFx4f every 45 um, at about 1.2 ps/um. Other buffer chains longer than 160 um on paths with less than 80 ps of setup slack after placement, such as the final merge, are rebuilt the same way. The partition's constraints give ``lk_*`` a minimum input delay of 50 ps (DR-27), so the partition's input path needs fewer hold buffers than with 0. Useful skew on the request register was not taken, because it is a port register, which sign-off's clock check holds within 47.6 ps of the mean arrival. A key-bus stage, which would take the latency from 12 to 13 cycles, was not needed. The key bus into column 3 kept +98.5 ps at global route in trial top-grt-14f and keeps +102.3 ps at sign-off in top-eco-17, where the whole top meets setup by 28.8 ps at SS and flat timing by 25.0 ps.
     - Sign-off setup at SS, flat timing of the key hop
   * - DR-23
     - Hold repair puts the pass-through inputs' hold buffers at the pin end, in the west strip, before the port buffer, and the stage-2 output inverter is not held with its register (``pt_out[242]``: register at 523.2 um, inverter 16 um away, then two repeaters to the output buffer at the pin). Of the 81 pins over the slew limit in top-route-4b, 36 are on pass-through inputs (worst 160.9 ps at ``hold15716/A`` of ``pt_in[454]``) and 14 on pass-through outputs.
     - medium
     - Not fixed yet. The stage-2 inverter is to be held with its register as stage 1's is, and the input hold buffers kept on the register's data net, after the port buffer. The slew misses themselves are repaired after routing: the second round of the top's ECO gives every load over 95 ps at SS that lies 30 um or more from its driver a repeater in the channel, and in top-eco-17 no pin is over the limit (the hold buffers still stand at the pin end).
     - Sign-off slew at SS on the pass-through nets
   * - DR-24
     - The stage regions are dropped after global placement, and nothing then holds the stage registers. The output hop keeps 47.7 ps at SS in top-route-4b, about 40 um of wire at 1.21 ps/um, while the legalizer moved cells up to 59.9 um after the last repair in the same build. There the registers stayed in place (639 of the 640 stage-1 registers inside their box).
     - medium
     - Not fixed yet. The stage registers and their inverters are to be locked after detailed placement, which does not keep other cells out of the strip as a region did, and a register found outside its box is to be reported.
     - Sign-off setup on the pass-through hops
   * - DR-25
     - The pass-through inputs have a minimum input delay of 0 against the mean arrival, while the north stage-1 registers are clocked from 506 to 529 ps at SS and 320.5 to 336.3 ps at FF. Hold from ``pt_in[336]`` to its register passes by 0.12 ps at FF.
     - low
     - Not fixed yet. The stage-1 groups' spread is to be tightened, or hold repair given a margin on these 640 endpoints. In the release (top-route-7) the top's own run passes hold by 3.2 ps at FF, and flat timing, whose mean arrival counts the partitions' registers too, misses it by 8.8 ps on 28 of them (``pt_in[170]`` to ``u_passthrough/west_stage[170]``).
     - Sign-off hold at FF on the pass-through inputs
   * - DR-26
     - The partitions' timing views carry no derate (write_timing_model sets the derates aside while it builds the arcs), so the top's hold check at a partition pin is looser than flat timing. For ``scan_in[0]`` at FF the view asks for data 133.8 ps after the partition's clock pin and flat timing for 156.7 ps. With the key bus budget of DR-22 the top would read about +16 to +19 ps at column 0 and add no hold delay, while flat timing misses there by 10 to 16 ps.
     - high
     - The view step now writes the derated values into the views' setup and hold checks: after write_timing_model it reads each input's worst slack from each edge with the grade's derates and without, checks that the reading without derates equals the model's value (within 0.000 ps on all 316 arcs at each corner), and writes the derated one. At FF the derates add 19.4 to 20.7 ps of hold on ``lk_data`` and 20.3 to 22.3 ps on ``scan_in``, and at SS up to 45.5 ps on a check. The top's constraints keep no uncertainty of their own at the partition pins. Pin uncertainty (33 ps, in the constraints of top-route-8) had failed sign-off's sdc check, which reads a pin's uncertainty for every clock (``cfg_clk setup: 0.0286 ns``).
     - The view step's own comparison; flat timing at FF on the key hop to column 0 (``g_part[0]``, ``g_part[4]``), not run yet on the new views
   * - DR-27
     - The partition's sign-off configuration kept a minimum input budget of 0 for ``lk_*``, which fails its sdc check once the constraints set 50 ps.
     - high
     - ``lk_valid``, ``lk_write`` and ``lk_data`` have their own entry with a minimum of 0.05 ns, and ``rst_n`` keeps 0.
     - Sign-off sdc check of the partition
   * - DR-28
     - A net from the north or south strip to the centre channel crosses a partition on M7 with no room for a repeater. In the release its far end reads up to 218.7 ps at SS (``wire14214/A``, 37.7 fF of which 32.7 fF is coupling to the next crossing nets, 1.91 kohm). A stronger driver alone leaves about 178 ps, and double spacing about 100 ps.
     - medium
     - Before global route, every net whose pins lie on both sides of a partition gets three times the M7 spacing and, where a buffer drives it, a BUFx16f of the same threshold voltage. A 0.16 um M7 wire, the next width the layer allows, was not taken, to keep wide-metal rules away from the router. What the crossing nets still missed in top-eco-15 is repaired by the second round of the top's ECO, and in top-eco-17 no pin is over the limit.
     - Sign-off slew at SS on the crossing nets
   * - DR-29
     - Copying a clock driver next to a far register (the fix of DR-21) moves the long wire onto the parent net, where the 60 ps clock limit applies as well but sign-off's clock-slew item, which reads register clock pins, does not look. The configuration response gate's copy would have put about 125 um on the cfg_clk branch buffer (75 to 85 ps estimated).
     - medium
     - A register or clock gate more than 75 um from its clock driver moves to a sibling buffer of the same parent within 37.5 um (three registers in the release), and otherwise to a copy of its driver placed half-way from the parent's driver to it (two).
     - Sign-off clock slew at register clock pins, and flat timing's slew of every clock-network pin at SS, FF and TT
   * - DR-30
     - The partition ECO repairs hold with the FF corner alone loaded, so nothing in that session guards setup at SS, and the stage's check only printed its figures.
     - low
     - The check after the ECO (one corner, FF for both levels) stops the flow on a negative setup or hold slack. It read the partition at SS first, but there the ECO's session read ``lk_data[11]`` 18 ps worse than sign-off (-14.3 against +3.7 ps, another reference register again) and stopped a flow that sign-off passes, so it reads the repair's own corner, and SS setup is left to sign-off. In the release the two endpoints repaired at FF have 248 ps and 635 ps of setup at SS.
     - The ECO stage's check

Rows DR-14 to DR-17 were checked against the RTL after it was written, with the runs in their last column.
Rows DR-18 to DR-20 come from a review of the first layout pass's floorplan changes and of the planned clock trunk, worked on the requirements and the specification alone. It also worked the pass-through and key hops, the merge hop, the channel and strip tracks and the output budget without finding a fault; the channel carries about 84% of its usable tracks where the west pair merges stand, against 77% in the plan. The strips' IR drop could not be worked from the specification.
Rows DR-21 to DR-25 come from a review of the fourth pass's pass-through stage placement (one region per strip over its whole height, dropped after global placement, the stage-1 inverters held with their registers) and of its clock grouping, worked on the specification, the scripts and top-route-4b's databases and sign-off reports. It also counted the nets across the strips at the stage regions (318 to 358 against about 516 usable tracks with the band, 62 to 69% full) and the stage-to-stage hop after drift (120.1 ps of slack at SS) without finding a fault, and found nothing wrong with taking the non-default rule off the 57 short clock nets.
Rows DR-26 to DR-30 come from a review of the key bus budget of DR-22, the rule for nets over a partition, the clock outlier moves of DR-21 and the partition ECO, worked on the specification, the scripts and the release's databases and sign-off reports without running a tool. It also found the 8 ps hold uncertainty counted once, CRPR not optimistic at the partition pins, ``rst_n`` at a minimum of 0 with 57.6 to 70.0 ps of slack at FF, column 1 with about 80 ps at FF after the budget, FF hold on the crossing nets at least 46.9 ps at the top, and M7 at 1.37% use at global route.

Later changes to the architecture get the same review, and their findings are added to this table.
