============================
Noatak-ACL integration notes
============================

Noatak-ACL is delivered to pipeline integration as one hard block, ``acl_top``, of 645.41 x 305.64 um.
It holds eight copies of the hardened partition ``acl_part`` and routes up to M7, with its supply on M8 and M9.
Lookups enter on the west edge and results leave on the east edge exactly 12 cycles later, both on ``clk`` at 1.05 GHz.
The parser's 640-bit header bus crosses the block from west to east in two register stages, and tables are loaded through a register port on ``cfg_clk`` at 250 MHz on the north edge.
The ports, registers and transfer rules are given in the Noatak-ACL interface, and this note adds what the chip's floorplan, clock tree, power grid and test need.

This note describes the layout that is handed off: the partition part-route-15 and the top top-eco-19, which is top-route-18 with the top's ECO stage and its last round applied to its routed database (flow of commit 4d4d4e4).
Each level passes the sign-off command, but the design is not signed off: the flat timing and clock-routing checks fail and stay listed as pending in the sign-off configuration, and the layouts did not come from one ``make signoff`` run.
Every timing figure below comes from those sign-off runs and is an estimate, because the SRAM paths inside the partitions rest on the macros' typical-only views with a 10% derate, and the top is timed on the partitions' views.


Ports
=====

Every port budget is the external delay from the block's mean clock arrival at its port registers, as a maximum, and every minimum delay is 0.
Each input is driven by a ``BUFx4_ASAP7_75t_L`` and each output loaded with 10 fF.
Pin positions are those of top-eco-19, measured from the block's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 8 30 6 9 17 30

   * - Edge
     - Ports
     - Dir
     - Clock
     - Budget
     - Pins
   * - west
     - ``rq_valid``, ``rq_tag[15:0]``, ``rq_key[143:0]``
     - in
     - ``clk``
     - 380 ps
     - M4, y = 141.3 to 164.4
   * - west
     - ``pt_in[639:0]``
     - in
     - ``clk``
     - 450 ps
     - M4, y = 1.1 to 79.3 (bits 0 to 319) and 226.4 to 304.5 (bits 320 to 639)
   * - east
     - ``rs_valid``, ``rs_hit``, ``rs_tag[15:0]``, ``rs_rule_id[13:0]``
     - out
     - ``clk``
     - 430 ps
     - M4, y = 147.1 to 158.6
   * - east
     - ``pt_out[639:0]``
     - out
     - ``clk``
     - 450 ps
     - M4, each bit at the height of its ``pt_in`` bit
   * - north
     - ``clk``, ``cfg_clk``
     - in
     -
     -
     - M5, x = 337.6 and 163.7
   * - north
     - ``rst_n``, ``cfg_rst_n``
     - in
     - none
     - asynchronous
     - M5, x = 307.8 and 98.1
   * - north
     - ``cfg_req``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - ``cfg_clk``
     - 1.6 ns
     - M5, x = 11.7 to 23.5
   * - north
     - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - ``cfg_clk``
     - 1.6 ns
     - M5, x = 24.2 to 167.1
   * - north
     - ``scan_en``, ``test_mode``
     - in
     -
     - held in each mode
     - M5, x = 337.5
   * - north
     - ``scan_in[87:0]``, ``scan_out[87:0]``
     - in, out
     - per chain
     - 30% of the chain clock's period
     - M5, over the column of the partition that each chain serves

Every output is driven straight from a register.
The scan budgets come to 285.6 ps on ``clk`` chains and 1.2 ns on chain 87 in ``func``, and 3.0 ns in ``shift``.
The pass-through inputs are buffered next to their stage-1 registers, which stand about a sixth of the die in from the west edge (x = 107 um), and the stage-2 registers stand as far in from the east edge (x = 538 um).


Clocks
======

The budgets above follow the mean arrival of each clock at the top's own registers, so the chip's tree must treat each clock pin as a sink with the insertion delay below.
A chip register that launches into the block or captures from it then sees the same edge as the block's port registers, and has the whole budget for its clock-to-output and wire.
The figures are the mean clock arrivals of the sign-off run of top-eco-19, in mode ``func``, with the grade's derates applied, and they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Corner
     - ``clk``
     - ``cfg_clk``
   * - SS (0.63 V, 100 C)
     - 618.6 ps
     - 390.8 ps
   * - TT (0.70 V, 25 C)
     - 468.0 ps
     - 289.3 ps
   * - FF (0.77 V, 0 C)
     - 380.3 ps
     - 230.8 ps

Port skew is the largest distance of a port register's arrival from the mean, against sign-off's bar of 47.6 ps.
For ``clk`` it is 24.1 ps at SS in top-eco-19, and sign-off passes it at every corner.
In ``shift`` both pins run at 100 MHz on the same trees.

The Liberty views carry ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on both clock pins. In the view of top-eco-19 the maximum arc of ``clk`` is 618.5 ps at SS, rising, the mean arrival of the table within 0.1 ps, but the minimum arc is 289.7 ps, far below any register's arrival. Why the tool writes the minimum so was not traced.
The chip's tree should be balanced to the table above, not to those arcs.


Resets
======

Both resets are active low and asserted asynchronously, and each is released through its own synchronizer, so the chip may assert and release them at any time.
Inside the block each reset pin reaches its synchronizer within one core period (952 ps).
The edges at which each reset takes effect and ends are given in the Noatak-ACL specification, section Resets, and what the ports show during each reset in the Noatak-ACL interface, section Resets at the ports.
In short:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Empties the lookup pipeline, disables every partition and clears the parity flags. Requests are dropped and ``rs_valid`` stays low. Table contents and range boundaries are kept, and the config port keeps working and reports the reset in STATUS. The first request is taken at the fifth ``clk`` edge after ``rst_n`` rises.
   * - ``cfg_rst_n``
     - Resets the config port, whose ``cfg_ack`` stays low. Lookups and results continue unchanged. The first access is performed at the fifth ``cfg_clk`` edge after ``cfg_rst_n`` rises.

The header pass-through has no reset and keeps running through both.
After a core reset, software must enable the partitions again, as the specification describes.
In ``test_mode`` the reset pins drive the reset trees directly, bypassing the synchronizers.


Config port
===========

The config port is the four-phase request and acknowledge register port of the Noatak-ACL interface, sections Config port, Registers and Commands.
Its ports are sampled and driven on ``cfg_clk``, which is asynchronous to ``clk``, and no timing is assumed between the two clocks at the chip level.
A table command waits for a slot without a lookup, so the chip's request source must leave idle slots for table loading, since at full request load a command waits indefinitely.


Header pass-through
===================

``pt_out`` is ``pt_in`` delayed by exactly two ``clk`` cycles, with no reset and no valid bit.
The lower half of the bus (bits 0 to 319) enters and leaves along the south part of the west and east edges, and the upper half along the north part, one pin about every 0.245 um on M4.
Inside, each half runs along its edge strip and over the 20 um band along the outer edge of its partition row, which the partitions keep free of their own M6 signal wires.
The chip must bring each bit to its pin from the parser in the west and take it from its pin to the traffic manager in the east within the 450 ps budgets.


Power
=====

The block has one supply, VDD and VSS, whose pins are the M9 straps of the top's mesh.
The straps are 2.0 um wide and run north to south over the whole height, and each rail has one every 6 um.
The chip feeds them from a bump array with each rail's bumps on a 40 um grid over the block (128 VDD and 136 VSS bumps), each modelled as a 16 um pad feeding the straps under it.
The static IR drop limit of 2% per rail is shared as 0.5% inside a partition and 1.5% at the top, because the two add.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Run
   * - Power at the workload (TT, ``+test=workload``)
     - 454.6 mW, of which 425.2 mW in the partitions' SRAM macros
     - top-eco-19
   * - Power of one partition at the workload
     - 53.15 mW
     - part-route-15
   * - Partition IR drop, worst rail (limit 0.5%)
     - 0.456%
     - part-route-15
   * - Top IR drop, VDD and VSS (limit 1.5%)
     - 1.43% and 1.36%
     - top-eco-19

The SRAM macros' power is what their Liberty states, so the power and drop figures are estimates.


Scan
====

The block is full scan with 88 chains, each with its own port pair.
Chains 0 to 79 belong to the partitions (ten each, partition p on bits 10p to 10p + 9), chains 80 to 86 to the top on ``clk`` and chain 87 to the top on ``cfg_clk``.
No chain holds more than 400 flops, and none mixes clocks.
The partition chains hold 296 or 297 flops and the top's 277 to 313 (scripts/check_floorplan.py and scripts/scan_shift.py on part-route-15 and top-eco-19).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.05 GHz, ``cfg_clk`` 250 MHz
   * - ``shift``
     - 1
     - 1
     - both at 100 MHz

``scan_en`` is also the test enable of every clock gate, and ``test_mode`` bypasses both reset synchronizers.


Views
=====

``make handoff`` writes the views into build/handoff/ from the routed databases of both levels, and its MANIFEST.tsv lists every file with its level, kind, corner or mode, source database with its SHA-256, the commit of the checkout and its size.
The views handed off were written from part-route-15 and top-eco-19 (30 views, manifest of the checkout of commit 4d4d4e4 with the records of that layout not yet committed, which the manifest marks as modified).

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Kind
     - Corners or modes
     - Contents
   * - GDS
     - none
     - ``acl_top`` with every ``acl_part`` merged, and ``acl_part`` alone. The SRAM macros ``fakeram_256x64`` and ``fakeram_256x128`` are empty cells, because the kit has abstracts only.
   * - LEF
     - none
     - ``acl_top`` as a block (pins, VDD and VSS on M9, every layer obstructed), and the ``acl_part`` abstract with its free M6 band
   * - Liberty
     - SS, TT, FF
     - Timing models of both levels, one tool session a corner, from the ``func`` constraints without the port driver
   * - Verilog
     - none
     - ``acl_top`` with ``acl_part`` as a black box, and ``acl_part``
   * - SPEF
     - SS, TT, FF
     - Extracted from each routed database. The kit's extraction rules hold one process corner, so the three files carry the same RC.
   * - SDC
     - ``func``, ``shift``
     - The sign-off modes' constraints with the fragments they source
   * - Reports
     - none
     - The clock-routing report of both levels, and the grade fragment and log of scripts/derive_grade.py

The SDC files take their clock reference from the sign-off tool's ``at_mean_arrival`` procedure, which returns the register clock pin nearest the mean arrival as ``-reference_pin``, so a chip-level run needs that procedure or a fixed reference pin in its place.
The top's Liberty views are written on the partition views of the same hand-off, which include the partition's routed wire parasitics.
The partition views that top-eco-19 was built and timed with were written the same way, one corner a session from the routed partition with its extracted parasitics.


Estimates
=========

The following figures rest on estimates:

* every timing figure of both levels, because the SRAM paths rest on the kit's typical-only macro views with a 10% derate in place of 5%
* the top's timing, which also rests on the partitions' views
* the power and IR drop of both levels, because the macros' power is what their Liberty states
* the clock insertion delays and port skew above, which are timed with the same views
