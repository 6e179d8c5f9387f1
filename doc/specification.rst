========================
Noatak-ACL specification
========================

Noatak-ACL is the ingress ACL classifier of one 800 Gb/s pipeline of our 12.8 Tb/s switch.
It accepts one lookup per clock cycle, each made of a 16-bit tag and a 144-bit key, and returns the ID of the best matching rule and a hit flag with the same tag a fixed number of cycles later.
The rules are split by wildcard pattern into eight subsets, and each subset lives in its own partition.
A partition narrows its search with a two-level trie, reads one bucket of rule records and verifies the records of the bucket in parallel.
The top sends the key to all eight partitions and merges their eight candidates by priority.
It also carries the parser's 640-bit header bus across the block to the traffic manager in two register stages.

The block is built on ASAP7 at 1.05 GHz as one hardened partition (``acl_part``) placed eight times and a top (``acl_top``).
With five verify lanes per partition, the size that the first synthesis set (see Sizing), it holds 10,240 rules in 56 SRAM macros.
A carrier-edge variant of the die is qualified for 15 years at 105 C junction, so both levels are closed to a long-life grade that adds an ageing derate to the usual on-chip variation.

The ports, registers and the outcome of every pair of colliding requests are given in the Noatak-ACL interface.
The figures here are design figures. Measured results are in the run records, and the README names the run behind each one.


Structure
=========

Every unit is one module in its own file.
The SRAMs, the clock gates and the synchronizers sit behind wrappers, and every clock gate is instantiated in the RTL (see Clock gates).

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Level
     - Module
     - Function
   * - top
     - ``acl_top``
     - Partition instances, both reset trees, tag line
   * - top
     - ``acl_request``
     - Request register at edge 0
   * - top
     - ``acl_slot_fill``
     - Puts a pending table write into a slot that has no request
   * - top
     - ``acl_merge``
     - Merge of the two partitions of one column at edge 10
   * - top
     - ``acl_result``
     - Merge of the four column winners and the result register at edge 11
   * - top
     - ``acl_passthrough``
     - The two register stages of the header bus
   * - top
     - ``acl_cfg_port``
     - Config port, staging registers and status, on ``cfg_clk``
   * - top
     - ``acl_cmd_sync``
     - Carries a table command from ``cfg_clk`` to ``clk`` and its acknowledge back
   * - partition
     - ``acl_part``
     - Partition top and its reset register
   * - partition
     - ``acl_part_slot``
     - Slot pipeline from edge 1 to edge 8, write decode, control register, parity flag
   * - partition
     - ``acl_range_encoder``
     - Range boundaries and the two port range vectors
   * - partition
     - ``acl_trie``
     - Node memories and the two-level walk
   * - partition
     - ``acl_bucket``
     - Rule banks and the record registers
   * - partition
     - ``acl_verify_lane``
     - Match of one record against the key
   * - partition
     - ``acl_best_hit``
     - Lowest-priority hit among the lanes, drives ``cd_*``
   * - wrapper
     - ``acl_sram_256x64``, ``acl_sram_256x128``
     - ASAP7 ``fakeram_256x64`` and ``fakeram_256x128``
   * - wrapper
     - ``acl_sync``, ``acl_reset_sync``
     - Two-flop synchronizer and reset synchronizer
   * - wrapper
     - ``acl_clock_gate``
     - ASAP7 integrated clock gate ``ICGx1_ASAP7_75t_R``


Key and rule record
===================

The key is packed as below, with the most significant bit first.
The six reserved bits are ignored by the control match and the records, but window select 0 walks key bits [15:0], so there they take part in choosing the bucket.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Bits of ``rq_key``
     - Note
   * - source IP
     - [143:112]
     -
   * - destination IP
     - [111:80]
     -
   * - source port
     - [79:64]
     - range encoded
   * - destination port
     - [63:48]
     - range encoded
   * - protocol
     - [47:40]
     -
   * - ingress port
     - [39:32]
     - part of the control match
   * - VLAN
     - [31:20]
     - part of the control match
   * - DSCP
     - [19:14]
     - part of the control match
   * - TCP flags
     - [13:6]
     - part of the control match
   * - reserved
     - [5:0]
     - ignored

A rule record is one 128-bit word of a rule bank.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Bits
     - Meaning
   * - valid
     - [127]
     - The record is a rule
   * - source prefix
     - [126:94]
     - 33-bit prefix code
   * - destination prefix
     - [93:61]
     - 33-bit prefix code
   * - protocol
     - [60:53]
     - 0 matches any protocol
   * - source class mask
     - [52:37]
     - Source port ranges the rule accepts, 0 for any port
   * - destination class mask
     - [36:21]
     - Destination port ranges the rule accepts, 0 for any port
   * - priority
     - [20:7]
     - Lower value wins
   * - parity
     - [6]
     - Even parity, so the XOR of all 128 bits is 0
   * - reserved
     - [5:0]
     - Stored and covered by parity, otherwise ignored

Fourteen priority bits give every rule its own value even at the largest size of 10,240 rules.
This matters because a first-match rule list spread over eight subsets needs a fresh value at almost every step.


Prefix encoding
---------------

A prefix of length L (0 to 32) over address A is stored as the L leading address bits, then a marker one, then 32 - L zeros.
So 33 bits encode every length, and we need no separate length field.
IP bit j is compared when the code has a one at some position from 0 to j, and it is then compared with code bit j + 1.
A code of all zeros has no marker and matches every address, as the /0 code does.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Prefix
     - 33-bit code
   * - 0.0.0.0/0
     - 33'h1_0000_0000
   * - 10.1.0.0/16
     - 33'h0_1403_0000
   * - 192.168.7.0/24
     - 33'h1_8150_0F00
   * - 10.1.2.3/32
     - 33'h0_1402_0407

Take 10.1.0.0/16 as an example.
Its code has the marker at bit 16, so IP bits 16 to 31 are compared with code bits 17 to 32, which hold 0x0A01, and bits 0 to 15 are not compared.


Range encoding
--------------

Each partition holds 32 boundaries of 16 bits for each port field.
Boundaries 2r and 2r + 1 form range r = [low, high] inclusive, so there are 16 ranges per field.
The range encoder sets bit r of the port's 16-bit vector when the port lies inside range r.
A record's port condition holds when its class mask is zero or shares at least one bit with the vector.
A range whose low boundary is above its high boundary contains no port, which is how unused ranges are written.

For example, a subset could set destination range 0 to [80, 88] and range 1 to [1024, 65535] and close ranges 2 to 15 as [1, 0].
Port 85 then gives the vector 0x0001, port 8080 gives 0x0002 and port 443 gives 0x0000.
A rule on ports 80 to 88 carries the destination class mask 0x0001, and a rule on ports 80 to 88 or 1024 and above carries 0x0003.
The boundaries take no reset, so software must write all 64 of a partition before it enables that partition.


Record match
------------

A record hits when all of the following hold for the lookup's key:

* the valid bit is 1 and the parity is good
* the two prefixes match the source and destination IP
* the protocol is 0 or equals the key's protocol
* each class mask is 0 or shares a bit with its port's range vector

A record with bad parity never hits, whatever its valid bit, and sets the partition's sticky parity flag.
Records are checked only for an active lookup, which is defined in the next section.
So memory that was never written raises no flag in a disabled partition or behind an empty trie entry.
An active lookup checks every lane of its bucket, whether the lane holds a rule or not.
A record that was never written fails parity about half the time after power-up, so every lane of a bucket is written before the bucket is linked (see Table writes).


Partition search
================

Partition control
-----------------

Each partition has one control register with a 34-bit match value, a 34-bit match mask, a 4-bit window select and an enable bit.
The match applies to the key's bits [39:6], which hold the ingress port, VLAN, DSCP and TCP flags.
A lookup is enabled in a partition when the enable bit is 1 and the key agrees with the match value in every bit that the mask sets.
A core reset clears the register, so every partition starts disabled and returns no hit.

The window select picks the 16 key bits that the trie walks.
Select value s gives key bits [16s + 15 : 16s] for s from 0 to 8, and values 9 to 15 give a window of zero.
So s = 3 walks the destination port, s = 4 the source port, s = 6 and 5 the upper and lower halves of the destination IP, and s = 8 and 7 those of the source IP.
We set each subset to walk the field that its wildcard pattern leaves exact.


Trie walk
---------

The walk reads one word from each node memory, both 256 x 64.
Node memory 0 is addressed by window[15:8] and returns a level-1 word.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Level-1 field
     - Bits
     - Meaning
   * - base
     - [7:0]
     - First level-2 word of this entry
   * - bitmap
     - [39:8]
     - Bit g (word bit 8 + g) marks group g of window[7:3] as present
   * - leaf bucket
     - [47:40]
     - Bucket of a leaf entry
   * - leaf
     - [48]
     - The entry ends the walk at its leaf bucket
   * - byte counts
     - [63:49]
     - Written by the partition, see below

With g = window[7:3], the walk ends in one of three ways:

* If the leaf bit is set, the bucket is the leaf bucket and the bitmap is ignored.
* If bitmap bit g is set, node memory 1 is read at base plus the number of bitmap ones below bit g, modulo 256.
  That level-2 word holds eight 8-bit bucket indices, and window[2:0] picks index i at bits [8i + 7 : 8i].
* Otherwise the lookup finds no bucket, and no record is checked.

Software writes bits [63:49] of a level-1 word as it likes, because the partition replaces them.
When a level-1 word is written, the partition stores in bits [62:49] the number of bitmap ones below bitmap bytes 1, 2 and 3 (bits [52:49], [57:53] and [62:58]), and 0 in bit 63.
A lookup then adds the stored count of its byte to the ones below bit g within that byte, which is at most seven bits to count, so the level-2 address fits one cycle.
There are no table reads, so the stored counts are not visible at the ports.

All 16 window bits take part in choosing the bucket.
Each level-1 entry packs its level-2 words next to each other, one per set bitmap bit, so all level-1 entries draw on the one node memory 1.
A lookup is active when it is valid, enabled in the partition and finds a bucket.

The bucket index addresses all rule banks at once, and lane l reads bank l.
A bucket therefore holds up to one record per lane.
The trie only narrows the search, and the records verify every field, so a bucket may hold a rule that a lookup reaching it does not match.


Worked example
--------------

Take a subset that walks the destination port (window select 3) with rule A on port 80 and rule B on port 88.
Port 80 is 0x0050 and port 88 is 0x0058, so both use level-1 word 0x00.
They differ only in window bit 3, which falls into groups g = 10 (80) and g = 11 (88).
We give the entry a base of 0x10 and set bitmap bits 10 and 11, and we write an empty bucket 255 whose records are all zero (valid 0, good parity).

.. list-table::
   :header-rows: 1
   :widths: 20 15 35 30

   * - Memory
     - Address
     - Contents
     - Word
   * - node memory 0
     - 0x00
     - base 0x10, bitmap bits 10 and 11, not a leaf
     - 64'h0000_0000_000C_0010
   * - node memory 1
     - 0x10
     - index 0 is bucket 5, indices 1 to 7 are bucket 255
     - 64'hFFFF_FFFF_FFFF_FF05
   * - node memory 1
     - 0x11
     - index 0 is bucket 6, indices 1 to 7 are bucket 255
     - 64'hFFFF_FFFF_FFFF_FF06
   * - bank 0
     - 5
     - rule A
     -
   * - bank 0
     - 6
     - rule B
     -
   * - other banks
     - 5, 6, 255
     - all zero
     -

For port 80, g = 10 and no bitmap bit lies below it, so level 2 reads word 0x10, and window[2:0] = 0 picks bucket 5.
For port 88, g = 11 and one bitmap bit (bit 10) lies below it, so level 2 reads word 0x11 and picks bucket 6.
Port 81 reaches index 1 of word 0x10, which is the empty bucket, and misses.
Port 96 falls into group 12, whose bitmap bit is clear, so the walk ends with no bucket.
Every other level-1 word must be written as well, at least as zero (no leaf, empty bitmap), because the walk can read any of them once the partition is enabled.

A leaf entry covers a whole block of 256 windows with one bucket.
For example, the word 64'h0001_0900_0000_0000 at address 0x10 sends ports 0x1000 to 0x10FF to bucket 9.


Verify and best hit
-------------------

The records of the bucket are registered straight from the SRAM pins, and one verify lane per record checks it as described under Record match.
The partition forwards the hit with the lowest priority value, and on equal priorities the one in the lowest lane.
Its candidate carries a hit flag, the 14-bit priority and the 11-bit rule {bucket, lane}, and all three are zero when there is no hit.


Merge and result
================

The rule ID is 14 bits wide and made of {partition 3, bucket 8, lane 3}.
The result is the hitting record with the smallest pair (priority, rule ID), so equal priorities go to the lower partition, then to the lower lane.
Partitions 0 to 3 form the north row and 4 to 7 the south row, each numbered west to east, and column c holds partitions c and c + 4.
The merge runs in two stages.
At edge 10 each column keeps the better of its north and south candidates, and at edge 11 the result stage picks the best of the four column winners.
When no partition hits, ``rs_hit`` and ``rs_rule_id`` are 0.

For example, a hit on rule A of the worked example in partition 2 returns rule ID {2, 5, 0}, which is 14'h1028.


Pipeline and latency
====================

Edge 0 of a lookup is the rising ``clk`` edge at which the request register captures it.
Its result is driven after edge 11 and sampled at edge 12, so the latency is 12 cycles counted from ``rq_valid`` to ``rs_valid``.
The bound on latency is 17 cycles, which leaves up to five stages for placed timing to add.
If placed timing needs a stage, it is added to every path of the lookup, the tag line included, and this table and the stated latency change with it.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Edge
     - Where
     - Stage
   * - 0
     - top, west end of the centre channel
     - Request register, which takes a pending table write in a slot without a request
   * - 1
     - partition
     - Input register ``lk_*`` (key or write)
   * - 2
     - partition
     - Range vectors and enable registered and node memory 0 sampled. Control, boundary and node memory 0 writes take effect.
   * - 3
     - partition
     - Level-1 word registered
   * - 4
     - partition
     - Node memory 1 sampled, for a read or a write
   * - 5
     - partition
     - Level-2 word registered
   * - 6
     - partition
     - Banks sampled at the bucket, for a read or a write
   * - 7
     - partition
     - Records registered straight from the SRAM pins
   * - 8
     - partition
     - Lane match and priority registered, parity flag set or cleared
   * - 9
     - partition
     - Best hit registered, drives ``cd_*``
   * - 10
     - top, centre channel at each column
     - Pair merge of partitions c and c + 4
   * - 11
     - top, east end
     - Final merge of four and result register, drives ``rs_*``

Every SRAM output goes straight into a register because the macro's clock-to-output (218 ps typical, about 257 ps with the SRAM derate) leaves little of the cycle for logic.
The deepest logic between two SRAM stages is the level-2 address, a 32-bit masked population count followed by an 8-bit add, between edges 3 and 4.
The tag and valid bit ride a delay line in the centre channel beside the partitions.


Table writes
============

Tables are loaded through the config port on ``cfg_clk``, a four-phase request and acknowledge port with eight-bit register numbers.
There are no table reads.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Address
     - Register
     - Use
   * - 0x00 to 0x03
     - STAGE0 to STAGE3
     - 128-bit payload of the next command, low word first
   * - 0x04
     - COMMAND
     - Partition, target and index. Writing it starts the command.
   * - 0x05
     - STATUS
     - Busy, core reset seen, parity flags of the eight partitions

Software fills the staging registers and then writes COMMAND.
The command write is acknowledged at once and sets the busy flag.
``acl_cmd_sync`` copies the payload and command into holding registers and raises a request toward the core together with a one-bit sequence number.
The core copies the held command when it sees the synchronized request, inserts it into the next slot whose ``rq_valid`` is low, and returns the sequence number.
Busy clears only when the returned number matches the current one, so an acknowledge left over from before a reset is never taken for a new command.
While busy is set, staging and COMMAND writes wait without an acknowledge, and every other access completes.
Software can therefore write commands back to back and let the port hold it off, and it can read STATUS at any time.

A write rides the key bus down the same pipeline as a lookup and is applied at the stage that reads its target, as the pipeline table shows.
So every lookup in a slot before the write sees the old contents and every lookup after it sees the new ones.
Writes are idempotent, which makes a repeated command harmless.
The target codes and payload layouts are given in the Noatak-ACL interface, section Commands.

Note that the 20% recirculation margin in the clock is real load.
At the sized 1,034 M lookups/s only about 1.5% of the slots are idle, and at full request load none are.
A command then waits until the request source leaves a slot idle, and busy shows the wait.

For example, to write rule A of the worked example into partition 2, software writes the record into STAGE0 to STAGE3 and then writes 0x0000_2205 to COMMAND (partition 2, target 2 for bank 0, index 5).

Before enabling a partition, software writes every boundary, every level-1 word, every level-2 word that the level-1 words can reach, all ``LANES`` bank words of every bucket that those words name, and finally the control register.
A lane without a rule is written as zero, which is a record with valid 0 and good parity.
A bucket that is linked later follows the same order, its lanes first and then the node word that names it.
Otherwise a lookup that reaches the bucket reads power-up data in the unused lanes, and the partition's parity flag rises with no fault in the table.


Resets
======

The core reset ``rst_n`` and the config reset ``cfg_rst_n`` are active low and asserted asynchronously.
Each enters its own ``acl_reset_sync``, which clears at once and releases after two clock edges.
Its output is registered once more and then copied into a register per region, one for each partition and one each for the west, centre and east of the top (and one for the config logic).
Each partition registers its ``rst_n`` port once more.
Every other register resets synchronously from one of these copies, so the reset reaches every register on a clock edge that timing covers.
We count the edges below as rising edges of the domain's own clock, with edge 1 the first after the reset input changes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Edge
   * - ``rst_n`` falls
     - Top core registers take their reset values at edge 3, except a raised acknowledge as described below, and partition registers at edge 4. ``rs_valid`` is low from edge 3.
   * - ``rst_n`` rises
     - The request register samples its first request at edge 5, and the partitions see it at their input registers at edge 6.
   * - ``cfg_rst_n`` falls
     - Config registers take their reset values at edge 3 of ``cfg_clk``, and ``cfg_ack`` is low from then on.
   * - ``cfg_rst_n`` rises
     - The config port handles its first ``cfg_req`` at edge 5 of ``cfg_clk``. Busy reads 1 until edge 8, so a staging or COMMAND write is performed at edge 9 at the earliest.

A core reset alone empties the pipeline, clears partition control (so every partition is disabled) and clears the sticky parity flags.
It keeps the SRAM contents and the range boundaries, which take no reset and are table state.
Results registered at edges 1 and 2 of the fall still appear, and every later one is lost.
A request sampled at edge 1 of the fall or later gets no result, and requests are taken again from edge 5 of the rise.
A command that the core holds but has not yet put into a slot is dropped with the pipeline.
Its request is still raised, so the core captures it again once it leaves reset and applies it then, and busy stays set until that happens.
A write that has already taken its slot when the reset falls is applied if the edge that applies its target, counted from its slot as in the pipeline table, comes no later than edge 4 of the fall, where the partition registers take their reset values, and it is dropped otherwise.
For a node memory 1 write, a slot sampled at edge 0 of the fall or earlier is applied, and one sampled at edge 1 or later is dropped.
With the core reset alone the difference cannot be seen, because the held command is applied again after the reset, but with both resets together a dropped write is lost.
The config side sees the reset through the ``core_reset_seen`` status bit, which software uses to rewrite partition control.
The header pass-through has no reset and keeps running.

At the partition's ports the reset shows as follows.
The partition registers its ``rst_n`` once more, so its outputs take their reset values on the second edge at which it samples ``rst_n`` low (edge 4 of the fall, counted at the top's pin).
The values hold through the reset and after it, because a partition leaves the reset disabled and with its pipeline empty.
The first lookup taken after the reset reaches ``cd_*`` at edge 14 of the rise, and it can hit only once a control write has enabled the partition again.
A config reset alone does not change these outputs.
Before the first core reset after power-up they are undefined.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Output
     - From edge 4 of the fall
   * - ``cd_hit``
     - 0 until a lookup hits after a control write has enabled the partition again
   * - ``cd_priority``, ``cd_rule``
     - 0, and 0 in every later cycle in which ``cd_hit`` is 0
   * - ``cd_parity_error``
     - 0 until a lookup in the enabled partition reads a record with bad parity

The top passes ``cd_priority`` and ``cd_rule`` on only with a hit, so its result ports cannot show these values.
Every testbench run therefore also drives a partition of its own at its ports, through a reset from power-up, lookups while it is disabled and a reset in mid-traffic, and expects all four outputs at 0 from the second edge that samples ``rst_n`` low.

The core raises its acknowledge, with the sequence number, at edge 7 of the command's slot, once the write has passed every stage that applies a target and a core reset can no longer stop it inside a partition.
A core reset whose edge 3 comes no later than edge 7 of the slot (edge 1 of the fall at edge 5 of the slot or earlier) stops the acknowledge.
The core then captures the command again after the reset and applies it a second time, and busy stays set until that second application is acknowledged.
The reset clears the returned number to 0 together with the acknowledge, and busy clears only on an acknowledge, so a waiting command that carries 0 is not taken as done.

A core reset whose edge 1 comes at edge 6 of the slot or later finds the acknowledge raised.
The acknowledge, its number and the core's record that it has served the request then keep their values through the reset until the request falls.
The config side therefore sees the acknowledge as a level and clears busy, and the core never applies the command again.
The reset still clears partition control, so a partition that the command enabled stays disabled until software writes its control again.
From power-up these three registers are known only once the request that the config reset clears has passed the core's synchronizer, three ``clk`` edges after edge 3 of the config reset, so both resets are asserted together at power-up.

A config reset alone leaves lookups running.
It clears busy, the sequence number and ``core_reset_seen``, but not the staging, command or holding registers, so a command that the core is about to capture never turns into a write of zeros.
The parity synchronizer takes no reset, so a config reset does not change the parity bits of STATUS.
Busy reads 1 for four ``cfg_clk`` cycles after the config logic leaves reset (edges 5 to 8 of the rise), so an acknowledge still crossing from before the reset has passed before a new command can be accepted. A reset pulse of any width is therefore safe.
A command that the core has already captured is still applied but not acknowledged.
It keeps its place, so it takes the first idle slot, and a command written after the reset takes a later one.
The core acknowledges only a command whose request is still raised, and the reset drops that request, so the held command's number never comes back.
This matters because the number is one bit, and the first command after every config reset carries 1, as the held command may.
One that the core has not yet captured may or may not be applied, and software repeats it.
The first command after a config reset is always applied, and its busy clears only when it has been.
All of this holds for several config resets in a row while one command is held.

When both resets are asserted together, each domain follows its own edges.
A command that the core holds when both resets are asserted may be applied once after the resets or lost, and it is never acknowledged, so software repeats it.
The core captures it again if edge 5 of the ``rst_n`` rise comes no later than the ``clk`` edge at which the request, dropped at edge 3 of the config reset, leaves the core's synchronizer, so a core reset of four cycles or less applies it and one of eleven cycles or more loses it.
``core_reset_seen`` reads 1 only if the core is still in reset or not yet ready when the config logic leaves its own reset.
Software that resets both therefore rewrites partition control and repeats its last commands whatever the bit says.


Sizing
======

The partition's one parameter is ``LANES``, the number of verify lanes and rule banks, from 3 to 5.
The top instantiates the partition without overriding it, and the rule ID keeps a 3-bit lane field at every size.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``LANES``
     - Rules
     - Macros
     - Bank targets
   * - 3
     - 6,144
     - 40
     - 2 to 4
   * - 4
     - 8,192
     - 48
     - 2 to 5
   * - 5
     - 10,240
     - 56
     - 2 to 6

Throughput does not depend on it.
The first synthesis set ``LANES = 5``, the value whose placed cell count comes nearest the planned 21,500 cells per partition (run record Partition size trial).
At 5 the partition places about 13,600 cells, well short of that estimate, so the planned size is corrected to about 14,000 placed cells per partition before the clock tree and repair.
Every size and area figure below is given for 5.


Clocks and modes
================

The core clock follows from the line rate.
At 96-byte packets plus 20 bytes of preamble and gap, 800 Gb/s is 862 Mpps, and 20% for recirculation gives 1,034 MHz.
We round up to 1.05 GHz, so ``clk`` has a period of 952 ps, and the block does one lookup per cycle, 1.05 G lookups/s.

``cfg_clk`` runs at 250 MHz (4.0 ns) and is asynchronous to ``clk``.
The signals that cross between the two clocks through ``acl_sync`` are single-bit levels:

* the command request
* the acknowledge and its sequence number
* the core-ready flag
* the eight parity flags

The held command crosses as data, which is stable from the edge that raises the request until busy clears.
A set_max_delay of one core period, the longest bound on any crossing, keeps the held data ahead of the synchronized request that captures it.

The functional mode is ``func``.
In scan shift (mode ``shift``), ``scan_en`` and ``test_mode`` are 1 and both clock pins run at 100 MHz.


Timing margins
==============

Setup is closed at SS (0.63 V, 100 C) and hold at FF and at SS with the derates.
Setup uncertainty is 3% of each period, which is 28.6 ps on ``clk``, 120 ps on ``cfg_clk`` and 300 ps in shift, and hold uncertainty is 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Derate
     - Early
     - Late
     - Makeup
   * - standard cells
     - 0.95
     - 1.1235
     - 5% OCV, 7% ageing late
   * - nets
     - 0.95
     - 1.05
     - 5% OCV
   * - SRAM macros (typical-only views)
     - 0.90
     - 1.177
     - 10% in place of 5%, 7% ageing late

The late cell figure is 1.05 times 1.07.
Maximum transition is 100 ps on data and 60 ps on clocks at SS with the derates.

The derates and transition limits reach the flow through the grade fragment, an SDC file that ``scripts/derive_grade.py`` writes from the kit's Liberty.
The transition limits can only tighten.
For data and for clock paths the fragment sets the smaller of our figure and the lowest ``default_max_transition`` of any SS cell library or SRAM view, and a comment names the library whose limit is kept.
A pin's own ``max_transition`` under the figure is not repeated, because the timer already applies it from the Liberty.
The derates cannot be derived, because NLDM Liberty carries no variation or ageing data.
The fragment holds the figures of the table above, and the script fails if any of them is under the least derate that sign-off accepts (5%, or 10% on the typical-only views).
The 10% on the SRAM views is our rule for a view without an SS corner, not a figure from the kit.
The script also fails on a Liberty that it cannot read, such as one in other units, one at another corner or one with no transition limit.

The table below shows how the limits come out.
The first two rows are from ``python3 scripts/derive_grade.py`` on the installed kit, where no library or SRAM view is under our figures.
The last row is from the same script on the test input ``tests/cases/strict_transition.lib``, which CI runs.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Library
     - Own limit
     - Data
     - Clocks
     - Outcome
   * - ``asap7sc7p5t_INVBUF_LVT_SS_nldm_220122``
     - 320 ps
     - 100 ps
     - 60 ps
     - tightened
   * - ``fakeram_256x64`` and ``fakeram_256x128`` (typical only)
     - 227 ps
     - 100 ps
     - 60 ps
     - tightened
   * - ``strict_transition_SS`` (test input)
     - 80 ps
     - 80 ps
     - 60 ps
     - library's limit kept

Only the transition limits are derived.
The derates, the clock uncertainties, the capacitance and fanout limits and every figure at TT and FF are not taken from the kit by the script.
The uncertainties are set by mode in the constraints.

SLVT cells may be at most 32% of all cells, and LVT is unrestricted.
Figures that rest on the SRAM views are estimates, because the kit has only typical views of the macros.

The top's port budgets are given in the Noatak-ACL interface, section Top ports.
They are measured from the mean clock arrival at the port registers, with a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load on every port.


Floorplan
=========

Partition
---------

The partition is about 155 x 135 um.
Its seven macros stand in one row along the edge away from the pins.
Banks 0 to 3 form two pairs whose members face each other (MY and R0) across a 10 um channel that holds their record registers and verify lanes, and the two node memories are stacked in a column between the pairs, with their pins toward the trie logic.
Bank 4 stands alone at the east end of the row.
The kit macros have all their pins on one side edge, so the mirrored bank of each pair turns its pins toward the channel.
The macro row is 84 um tall, and a logic band of about 49 um along the pin edge holds the slot pipeline, the range encoder and the best-hit stage.

We size the core from a routed estimate of the cell area.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - two 256 x 64 macros at 16.72 x 42 um
     - 1,404 um2
   * - five 256 x 128 macros at 16.72 x 84 um
     - 7,022 um2
   * - about 3,000 flops and 9,200 other cells at synthesis
     - about 1,660 um2
   * - scan flops, taps and placement buffering
     - about 2,320 um2 placed
   * - cells after repair and clock tree (8 to 24% more)
     - about 2,700 um2

The cell figures come from the first synthesis and placement (run record Partition size trial), not from an estimate.
Macros, taps and placed cells come to about 10,750 um2, and at 52% utilization (cells, taps and macros over the core) the core is about 20,650 um2.
An outline of 155.52 x 135 um holds a core of 153.79 x 132.84 um (20,430 um2) inside a 1 um margin, which gives 52.6% after placement.
The cell area is counted at the first synthesis and the outline is fixed at RTL freeze.

Every partition pin sits on its pin edge, which is the south edge in R0.
A band 20 um wide along the outer (macro) edge is kept free of the partition's own M6 signal wires and holds only its M6 straps.
The partition's abstract shows the band as free, and the top routes over it (see the routing budget below).
The partition routes up to M6.


Top
---

The top is about 644 x 306 um, a ratio of 2.1 to 1.
The eight partitions stand in two rows of four and abut side to side.
The north row is R0, and the south row is mirrored (MX), so both rows face the centre channel with their pin edges.
Four partitions of 155 um and two 12 um edge strips give the width, and two rows of 135 um, the centre channel and two edge strips give the height.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - south strip
     - 0 to 644
     - 0 to 12
     - Half of the pass-through bus, with its stage 1 around x = 107 and stage 2 around x = 538
   * - south row (MX)
     - 12 to 632
     - 12 to 147
     - Partitions 4 to 7, west to east
   * - centre channel
     - 12 to 632
     - 147 to 159
     - Key bus, slot logic, tag line, pair merges (those of columns 0 and 1 at x = 283 to 323)
   * - north row (R0)
     - 12 to 632
     - 159 to 294
     - Partitions 0 to 3, west to east
   * - north strip
     - 0 to 644
     - 294 to 306
     - Half of the pass-through bus with its stages as in the south strip, config port
   * - west strip
     - 0 to 12
     - 0 to 306
     - Request register
   * - east strip
     - 632 to 644
     - 0 to 306
     - Final merge, result register

Column c starts at x = 12 + 155c.
The figures are nominal before they are snapped to the placement grid.
Each pass-through stage stands a sixth of the die in from its edge, because the pins spread over the whole height of both edges: with the stages at the pins, the 636 um between them missed setup by 147 ps at global route.
The pair merges of columns 0 and 1 stand half-way along the channel, so that column 0's pair result does not cross 489 um to the result register in one cycle.
The port buffers of the pass-through inputs stand in the stage-1 region beside their registers. Placed beyond the region's end, they sent each bit along its strip three times, and global routing overflowed into the partitions.
Request pins sit on the west edge beside the centre channel and result pins on the east edge beside it.
Pass-through pins are spread along the rest of the west and east edges, the north half of the bus toward the north strip.
Config, clock, reset and scan pins lie on the north edge.
The top routes up to M7, and M8 and M9 carry power.


Routing budget
--------------

West-to-east signals at the top can use only M2, M4 and M6, because M7 runs north to south and M8 and M9 carry power.
Leaving M2 to the cells, a 12 um strip or channel has 250 M4 tracks (48 nm pitch) and 187 M6 tracks (64 nm pitch), about 327 after the router's 25% derate.
About 890 signals run west to east (640 pass-through, about 154 on the key bus with its strobes, about 80 for the merge and 17 for the tag line).
The north strip, the centre channel and the south strip give about 980 usable tracks, which would be 91% full, and each pass-through half alone would fill 98% of its strip.

The free M6 band solves this.
Its 20 um hold 312 M6 tracks, about 234 after the derate and about 200 once the partition's straps in the band are taken out.
Over each row of partitions that adds about 200 tracks, and the top routes part of each pass-through half over the band.
The total becomes about 1,380 usable tracks, 65% full, and each half has about 527 tracks for its 320 bits.
The centre channel keeps the key bus, the merge and the tag line.

The longest one-cycle hop is the key bus from the request register in the west strip to the input registers of the far column, about 550 um.
That hop, the level-2 address path, the final merge across four columns and the west-to-east routing load are the first things to read after placement and global route.

The key bus is buffered by plan, not by the placer's repair, whose chains of small buffers every 45 um cost about 1.2 ps/um at SS.
Each bit leaves its inverter beside the request register and runs along the channel through BUFx12f repeaters, one at each column's pins, which drives the two partitions there and the next column, and one half-way between columns, so no wire between repeaters is longer than about 80 um.
Later repair may resize these repeaters and delay a bit into column 0, where it arrives early, but adds no buffer along the chain.
Every other chain of buffers longer than 160 um on a path with less than 80 ps of setup slack after placement is rebuilt in the same way, which takes in the final merge from column 0's pair registers, near the middle of the channel, to the result register at the east pins.

The router puts parts of some of these segments on M2 to M4, and nets round a partition's corner run through the west channel and a strip, so slew is repaired again on the routed top, in two rounds of its ECO and a last round for the clock nets.
The first gives every key-bus or long-hop segment whose own wire breaks the slew limit a repeater at its middle.
The second reads the result at SS and gives every load over 95 ps that lies 30 um or more from its driver a repeater of its own where the longer of the two spans is shortest and a cell can stand, which round a corner is a point in the channel, and gives the other nets a stronger driver.
A clock net is changed only where a pin is over the 60 ps clock limit itself, since the router does not keep a net that it routes again on the trunk layers.
The last round gives each clock pin over 55 ps at SS a stronger driver or, on a net that crosses a partition row, a BUFx4 receiver, and gives each hold buffer on an input path that misses setup at SS a BUFx4f.
Each round repairs hold at FF afterwards and holds every clock trunk net that it does not route again and that has no cell in common with a net that it does, as the detailed route does (see Clock tree).
A routed net without guides, as a trunk net is once it has been held, gets guides from its own wire, so that the router can route it again.
The flow stops where a round's result has more trunk wire off M6-M7 than its input.


Clock tree
==========

The top's ``clk`` enters on the north edge, and two root buffers stand in the north strip beside the pin.
From them two trunks run down to the centre channel on M7 and along it on M6, with a buffer beside each driver and a repeater at least every 60 um.
The partition trunk's buffers stand 1.62 um below the channel's middle and the register trunk's 1.62 um above it, because the M6 power pair runs along the middle, and a buffer under it has no M6 track straight above its pins.
The partition trunk ends at each column's middle, where a buffer beside each of the two partition clock pins takes it.
The register trunk feeds one driver for each group of the top's registers: the channel beside each column, the north and south strips above and below the column (over an M7 rib), and the west and east strips.
The tree below each group driver and each clock gate is built by the tree builder.
Inside a partition the trunk above the leaf buffers runs on M5 and M6, and no tree cell stands in the free M6 band.
``cfg_clk`` also enters on the north edge and has a small tree for the config logic, with its trunk on M6 and M7.

A partition's registers are clocked its insertion delay after its clock pin, 345.8 ps at SS in part-route-5 (the mean over its registers, with the grade's derates and the pin driven by a BUFx8).
The register trunk therefore starts with a delay line, which the flow lengthens a buffer at a time until the top's latest register group is no earlier than the latest partition at SS, and the groups are then levelled to within 11 ps.
A group that is more than 30 ps ahead of the top's latest register is first delayed as a whole, by buffers in front of its group driver, and the balancing then levels the gates and leaves below it.
Balanced leaf by leaf alone, the strip groups near their taps got a chain of three or four BUFx8 behind every leaf, all standing among the registers, and 34 of them at the east end of the south strip made the top's worst drop on VSS.
For example, in trial top-trunk-1 five buffers brought the top's registers to a mean of 615 ps at SS, and the partitions' registers came out between 12 ps before and 14 ps after that mean.
Timing across both levels checks the result at SS and FF.

At the top the trunk nets are routed before every other net, alone, on their global-route guides, and are then held as fixed wires while the rest is routed.
In one route of the whole design the router moved trunk wire onto M2 to M5 wherever the channel's M6 was crowded beside the power straps, because it keeps no layer range of its own.
A held trunk net with a wider spacing rule gets a routing blockage of the extra spacing beside its wires on M6 and M7, since the router keeps only the layer's spacing to a fixed wire.
A clock-routing report lists every trunk segment with its layers and shows that each lies on its assigned pair.

Clock gates
-----------

A register group that loads only on a condition is clocked through its own ``acl_clock_gate``, and the group is written on the gated clock with no enable of its own.
The gates sit mainly on the slot pipeline, the SRAM output registers, the boundary registers and the tag line, so an idle slot and a quiet table cost little clock power.
Where a synchronous reset must act while the group is idle, the reset is part of the gate's enable, as in ``reset || control_write`` for the partition control register.
Every gate takes ``scan_en`` as its test enable, so the gates are held open in shift and work as in functional mode in a capture cycle.
Each gate is the kit's x1 cell, and the clock tree builder buffers its output.

.. list-table::
   :header-rows: 1
   :widths: 14 20 28 24 7 7

   * - Level
     - Module
     - Registers
     - Enable
     - Gates
     - Flops per gate
   * - partition
     - ``acl_part_slot``
     - ``stage1_data``
     - lookup or write at the input
     - 1
     - 144
   * - partition
     - ``acl_part_slot``
     - ``stage2_data`` to ``stage5_data``
     - a lookup or a write that goes on
     - 4
     - 136
   * - partition
     - ``acl_part_slot``
     - ``stage6_data``, ``stage7_data``
     - lookup
     - 2
     - 112
   * - partition
     - ``acl_part_slot``
     - ``stage8_bucket``
     - lookup
     - 1
     - 8
   * - partition
     - ``acl_part_slot``
     - control register
     - reset or control write
     - 1
     - 73
   * - partition
     - ``acl_range_encoder``
     - one boundary
     - write of that boundary
     - 64
     - 16
   * - partition
     - ``acl_trie``
     - level-1 word and group decode (edge 3)
     - lookup
     - 1
     - 91
   * - partition
     - ``acl_trie``
     - leaf flag and bucket (edges 4 and 5)
     - lookup
     - 2
     - 9
   * - partition
     - ``acl_trie``
     - level-2 word
     - lookup that did not end at a leaf
     - 1
     - 64
   * - partition
     - ``acl_bucket``
     - records of one lane (edge 7)
     - lookup
     - 5
     - 128
   * - partition
     - ``acl_verify_lane``
     - ``stage8_priority``
     - lookup
     - 5
     - 14
   * - partition
     - ``acl_best_hit``
     - ``cd_hit``, ``cd_priority``, ``cd_rule``
     - reset, a hit, or a hit to clear
     - 1
     - 26
   * - top
     - ``acl_request``
     - ``lk_data``
     - slot loaded
     - 1
     - 144
   * - top
     - ``acl_request``
     - request tag
     - ``rq_valid``
     - 1
     - 16
   * - top
     - ``acl_top``
     - one tag line stage
     - lookup in the slot
     - 10
     - 16
   * - top
     - ``acl_top``
     - ready count
     - reset or count below 15
     - 1
     - 4
   * - top
     - ``acl_merge``
     - pair result
     - ``line_valid[9]``
     - 4
     - 27
   * - top
     - ``acl_cmd_sync``
     - pending command copy
     - capture
     - 1
     - 144
   * - top, ``cfg_clk``
     - ``acl_cmd_sync``
     - holding registers
     - command write
     - 1
     - 144
   * - top, ``cfg_clk``
     - ``acl_cfg_port``
     - one staging register
     - write of that register
     - 4
     - 32
   * - top, ``cfg_clk``
     - ``acl_cfg_port``
     - ``cfg_ack``, ``cfg_rdata``
     - reset, an access, or ``cfg_req`` low
     - 1
     - 11

With five lanes a partition has 88 gates over 2,926 of its 2,969 flops, and the top has 24 gates over 859 of its 2,262 flops.
These counts come from the synthesized netlists of the run record Clock gates in the RTL.


Power
=====

Partitions have M1 and M2 rails and M5 and M6 straps, and their M6 straps are the supply pins of the block.
The M5 straps stand 3.78 um apart, at the offset that keeps them farthest from the SRAMs' pin columns, because a pair over a column takes the pins' V4 access, and under the M6 band their only other way out is M4.
The SRAM pins are 24 nm squares on M4 at the macro's edge, and the macro obstructs M1 to M4 behind them, so a pin can only be left by an M4 wire running outward.
Signal routing therefore gets no M5 over a macro or within 0.1 um of its pin edge, and no M2 within 60 nm of that edge, so that no via is dropped onto a pin (the grid's own M5 straps still cross the macros).
The top has M8 and M9 meshes and drops vias through M7 onto the partitions' M6 straps.
The top's own rows in the strips and the channel have M1 and M2 rails, which climb through V2 to V4 stacks onto M5 straps 0.408 um wide, every 10.8 um for each rail.
The west and east strips have a second full-height M5 pair each, so that every rail of a side strip has a stack within about 3 um.
The M5 straps join a pair of 0.288 um M6 straps in the middle of each strip and of the channel, and these join M7.
The 0.544 um M7 straps stand 15 pairs to each partition column, 10.4 um apart, so that one pair lies over the middle of every partition.
M8 and M9 straps are 2.0 um wide, the kit's widest, with each rail every 6 um.

The static IR drop limit of 2% per rail is split between the levels because their drops add.
A partition may drop 0.5%, measured from its M6 strap pins, and the top 1.5%.
Each 256 x 64 macro is budgeted at 3 mW and each 256 x 128 at 5 mW, which gives 26 mW per partition and 208 mW for the block.
With about 100 mW of logic, the block draws about 310 mW over 0.197 mm2, about 1.6 W/mm2.

The top is fed from a bump array with each rail's bumps on a 40 um grid over the block, not from all its straps.
One source point per bump would overstate the drop, at about 1.9%.
So each bump is modelled as a 16 um pad that feeds the M9 straps under it at several points, and the top's sign-off configuration lists these points.
The die's array runs on past the block's outline, so a pad that straddles an edge feeds the straps inside the outline from the points that lie inside it.
Cut off at the outline, the last VDD row stood 34 um short of the north strip and the first VSS row 28 um above the south strip.
The grid, not the bump pitch, sets the top's drop.
Most of the top's own current is drawn in the north and south strips, beside the pass-through stages, and each M5 strap there serves a slice of the strip's rows through its stack, strap and vias.
Sign-off's drop analysis feeds each partition's whole current into the middle of its M6 strap pins, which is why an M7 pair stands there.
With 0.12 um M5 straps, one M5 pair in each side strip, 14 M7 pairs to a column and 1.6 um M8 and M9 straps every 8 um, release 1.0 dropped 2.57% (VDD) and 2.56% (VSS), worst in the west strip, where a single 0.12 um strap per rail carried the strip's current to M6.
The wider M5 straps cut the strap and stack terms of the north and south strips without a new stack position, so those strips lose no horizontal track, and the side strips' second pair shortens their rails.
Rebuilt into release 1.0's routed top, this grid reads 1.32% and 1.36% in sign-off's drop analysis (run record Sixth pass), so with the partition's 0.33% and 0.35% the block drops about 1.7% on each rail.


Scan and test
=============

The design is full scan, inserted after synthesis.
Chains hold at most 400 flops and never mix clock domains.
A partition has ten chains (about 350 flops each) and the top eight, seven for ``clk`` and one for ``cfg_clk``.
Each chain has its own top-level port pair, which gives 88 pairs.
Partition p uses ``scan_in[10p + 9 : 10p]`` and ``scan_out[10p + 9 : 10p]``, and the top's own chains use bits 80 to 87, with chain 87 on ``cfg_clk``.

The two flops of each reset synchronizer are not scanned.
``test_mode`` bypasses them, so the reset pin drives the reset tree directly in test.
The registers of the tree still clock, so in test mode the request register samples its first request at edge 3 of the rise instead of edge 5, and a core reset pin held low across one ``clk`` edge resets every core register for exactly one cycle.
Scan ports have 30% of the shift period as their input and output budgets.


Verification
============

A reference model and the self-checking top-level testbench are written from this specification.
Every run checks the latency of every result and prints it, and the partition is checked where it stands in the top.
Every run also compares ``pt_out`` in every cycle with ``pt_in`` of two cycles before, so the reset runs check the pass-through in every cycle of each reset and in the first cycle after it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - What it does
   * - ``+test=workload``
     - One lookup every cycle over loaded tables in all partitions and pass-through data every cycle. It measures lookups per cycle and gives the activity for power.
   * - ``+test=random_writes``
     - Random lookups with table writes of every target in idle slots, checking write order by slot
   * - ``+test=trie_random``
     - Random full-window tries with leaf and bitmap entries and every window select, against the model, then every single-bit difference from a /32 prefix in each lane of every partition
   * - ``+test=ports_80_88``
     - The worked example, with range rules, then all 64 boundaries of every partition written as increasing ranges, with a lookup on each side of every range edge and an exact count of hits
   * - ``+test=priorities``
     - 1,280 records (one bucket in each group of eight, in every lane of every partition), each with its own priority drawn from the whole 14-bit range, equal priorities across partitions and lanes, and level-1 words whose bitmap bytes cover every value of the stored byte counts
   * - ``+test=full_load``
     - Full request load with STATUS reads while a command waits, which is applied in the first idle slot
   * - ``+test=parity``
     - Parity errors injected in partition 2, no flag from unwritten memory or disabled partitions, the clear command, and the flag set again by a failing lookup after the clear. A one-cycle core reset in test mode must stop the failing lookups in the pipeline, so no flag may be set after it, and a core reset then clears every flag.
   * - ``+test=core_reset``
     - Core reset alone in mid-traffic with a command at each phase, range rules across the reset, an access in the first cycle after the reset, and a second command to the same address. After every reset, keys that would hit with a partition's enable alone must miss, memories must be unchanged even where a write was in flight, and short pulses at 16 phases of ``cfg_clk`` check that the core stays not ready for 16 cycles. A W1C of ``core_reset_seen`` while a reset is held must leave the bit set, and one after the reset must clear it. Both resets together then meet a node memory 1 write whose slot lies just before or just after the fall (one offset in every partition, two more in one partition), and the lookup after the reset must see the old word where the write is dropped and the new one where it is applied.
   * - ``+test=core_reset_ack``
     - A control write that enables a disabled partition takes its only idle slot at full request load, and a core reset falls with its edge 3 from one cycle before the core's acknowledge to 12 cycles after it, at four ``cfg_clk`` phases and four reset lengths (a pulse between two edges, 1, 3 and 16 cycles). Full load then holds for 120 cycles with STATUS reads every few ``cfg_clk`` cycles, and one idle slot follows. Where the acknowledge had risen, busy must clear and the partition must return no hit, also after the idle slot, until software writes its control again. Where the reset came first, busy must read 1 until the command has been applied again in that idle slot, and the partition must hit from the next slot on.
   * - ``+test=cfg_reset``
     - Config reset alone in mid-traffic with a command at each phase, a command in the first cycle after the reset, and a second command to the same address
   * - ``+test=stale_ack``
     - Command numbers across resets at full request load. A command held by the core meets one or two config resets, with and without a command written between them, and the next command carries the same number. The held command must take the first idle slot, busy must stay set while the new command has no slot, and the new one must take the second idle slot. A core reset then meets a command numbered 0, held or one cycle after its slot, and busy must stay set until an idle slot after the reset. The tables are compared with the model at the end.
   * - ``+test=power_up``
     - Both resets from power-up, with disabled partitions returning no hit. The run starts the memories and every register without a reset from random data (``+verilator+rand+reset+2``). One partition is then loaded as Table writes requires, and lookups that end on its fully written bucket or with no bucket must raise no parity flag. Eight buckets with only lane 0 written are linked next, and their lookups must set the flag. After a start of all zeros or all ones, whose records all have good parity, the run expects no flag there.

Each level is signed off with the ``signoff`` command and its own configuration, which includes the specification's limits for that level.
The project's own floorplan and scan check holds the placed databases to the floorplan and scan targets.
``make signoff`` also runs the project's own scripts. On the final databases of both levels they run flat timing with skew and insertion delay across both levels, a scan shift simulation through every chain and the check that every clock trunk segment lies on its assigned layers. On the RTL they run a four-state start from power-up in which no control output is unknown after reset.
