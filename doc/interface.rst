====================
Noatak-ACL interface
====================

Noatak-ACL has three functional interfaces at its top.
Lookups come in on the request bus and leave on the result bus, both on ``clk``.
The parser's header bus passes through on ``clk``.
Tables are written, and status read, through the config port on ``cfg_clk``.
Every signal is active high except the two resets, and every clocked port is sampled or driven at the rising edge of its clock.
The design behind these ports, including the key, rule record and node word formats, is described in the Noatak-ACL specification.


Top ports
=========

Input budgets are the external delay before the clock edge and output budgets the external delay after it, both from the mean clock arrival at the port registers.
The minimum input and output delay of every port is 0.
Every port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 9 7 13 42

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - north
     -
     - Core clock, 952 ps
   * - ``cfg_clk``
     - in
     - 1
     -
     - north
     -
     - Config clock, 4.0 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     -
     - Core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     -
     - Config reset, active low
   * - ``rq_valid``
     - in
     - 1
     - ``clk``
     - west
     - 380 ps
     - A lookup is presented
   * - ``rq_tag``
     - in
     - 16
     - ``clk``
     - west
     - 380 ps
     - Tag returned with the result
   * - ``rq_key``
     - in
     - 144
     - ``clk``
     - west
     - 380 ps
     - Lookup key
   * - ``rs_valid``
     - out
     - 1
     - ``clk``
     - east
     - 430 ps
     - A result is presented
   * - ``rs_tag``
     - out
     - 16
     - ``clk``
     - east
     - 430 ps
     - Tag of the lookup
   * - ``rs_hit``
     - out
     - 1
     - ``clk``
     - east
     - 430 ps
     - Some rule matched
   * - ``rs_rule_id``
     - out
     - 14
     - ``clk``
     - east
     - 430 ps
     - {partition 3, bucket 8, lane 3} of the best rule
   * - ``pt_in``
     - in
     - 640
     - ``clk``
     - west
     - 450 ps
     - Header bus from the parser
   * - ``pt_out``
     - out
     - 640
     - ``clk``
     - east
     - 450 ps
     - Header bus to the traffic manager
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - north
     - 1.6 ns
     - Access request
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - north
     - 1.6 ns
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - ``cfg_clk``
     - north
     - 1.6 ns
     - Register number
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - north
     - 1.6 ns
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - north
     - 1.6 ns
     - Access done
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - north
     - 1.6 ns
     - Read data
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - 30% of shift period
     - Scan shift enable, also the test enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     -
     - north
     - 30% of shift period
     - Bypasses both reset synchronizers
   * - ``scan_in``
     - in
     - 88
     - per chain
     - north
     - 30% of shift period
     - Chain inputs
   * - ``scan_out``
     - out
     - 88
     - per chain
     - north
     - 30% of shift period
     - Chain outputs

Every output is driven straight from a register.
Request pins sit on the west edge beside the centre channel, result pins on the east edge beside it, and the pass-through pins along the rest of those edges.


Request and result
==================

At every ``clk`` edge the request register samples ``rq_valid``, and a 1 starts a lookup of ``rq_key`` carrying ``rq_tag``.
There is no back-pressure, and a lookup can start in every cycle.
Each accepted lookup returns exactly one result, 12 cycles later, in the order of the requests.
A request sampled at edge k gives ``rs_valid`` = 1 with its tag in the cycle after edge k + 11, so the receiver samples it at edge k + 12.
In the table below, blank cells belong to other lookups.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Sampled at edge
     - k
     - k+1
     - k+2
     - k+3
     - k+4 to k+11
     - k+12
     - k+13
     - k+14
     - k+15
   * - ``rq_valid``
     - 1
     - 1
     - 0
     - 1
     -
     -
     -
     -
     -
   * - ``rq_tag``
     - A
     - B
     -
     - C
     -
     -
     -
     -
     -
   * - ``rs_valid``
     -
     -
     -
     -
     -
     - 1
     - 1
     - 0
     - 1
   * - ``rs_tag``
     -
     -
     -
     -
     -
     - A
     - B
     - 0
     - C

``rs_hit`` is 1 when any rule matched, and ``rs_rule_id`` then names the rule with the smallest pair (priority, rule ID).
``rs_rule_id`` is 0 when ``rs_hit`` is 0.
While ``rs_valid`` is 0, ``rs_tag``, ``rs_hit`` and ``rs_rule_id`` are all 0.
A slot without a request may carry a table write, which never shows on the result bus.


Header pass-through
===================

``pt_out`` is ``pt_in`` delayed by exactly two cycles.
A value sampled on ``pt_in`` at edge n is driven on ``pt_out`` after edge n + 1.
The two stages have no reset and no valid bit, so the bus keeps running through both resets, and it is unknown for the first two cycles after power-up.


Config port
===========

The config port is a four-phase request and acknowledge port.

1. The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable.
2. At the first ``cfg_clk`` edge with ``cfg_req`` = 1 and ``cfg_ack`` = 0 at which the access may complete, the port performs it and drives ``cfg_ack`` = 1 from that edge, with read data on ``cfg_rdata``.
3. The master drops ``cfg_req``.
4. At the first edge with ``cfg_req`` = 0 and ``cfg_ack`` = 1, the port drops ``cfg_ack``.

The master may raise ``cfg_req`` again once it has seen ``cfg_ack`` low.
It must hold ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable while ``cfg_req`` is high.
``cfg_rdata`` holds the read data while ``cfg_ack`` is 1 and is 0 otherwise, and it is also 0 for a write.
Every access may complete at once, except that a write to STAGE0 to STAGE3 or COMMAND waits while busy is set.

The table shows a read by a master whose outputs are registered on ``cfg_clk``, which completes one access every four cycles.
The values are those sampled at each edge.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Sampled at ``cfg_clk`` edge
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``cfg_req``
     - 1
     - 1
     - 0
     - 0
     - 1
   * - ``cfg_ack``
     - 0
     - 1
     - 1
     - 0
     - 0
   * - ``cfg_rdata``
     - 0
     - data
     - data
     - 0
     - 0
   * - port action
     - performs
     -
     - drops ``cfg_ack``
     -
     - performs the next

A write to STAGE0 to STAGE3 or COMMAND that arrives while busy is set waits with ``cfg_ack`` low.
It is performed at the first edge that samples busy as 0, and a COMMAND write sets busy again at that edge.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Sampled at ``cfg_clk`` edge
     - 1
     - 2 to n-1
     - n
     - n+1
     - n+2
   * - ``cfg_req`` (COMMAND write)
     - 1
     - 1
     - 1
     - 1
     - 1
   * - busy (STATUS bit 0)
     - 1
     - 1
     - 1
     - 0
     - 1
   * - ``cfg_ack``
     - 0
     - 0
     - 0
     - 0
     - 1
   * - port action
     - waits
     - waits
     - waits
     - performs
     -


Registers
=========

``cfg_addr`` is a register number.
Addresses that are not listed read as 0, ignore writes and are acknowledged at once.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - STAGE0
     - W
     - none
     - Payload bits [31:0] of the next command
   * - 0x01
     - STAGE1
     - W
     - none
     - Payload bits [63:32]
   * - 0x02
     - STAGE2
     - W
     - none
     - Payload bits [95:64]
   * - 0x03
     - STAGE3
     - W
     - none
     - Payload bits [127:96]
   * - 0x04
     - COMMAND
     - W
     - none
     - Starts a command with the staged payload
   * - 0x05
     - STATUS
     - R, W1C
     - see below
     - Busy, core reset seen, parity flags

STAGE0 to STAGE3 and COMMAND read as 0.
They take no reset, so a config reset never changes a command that the core may still be capturing.
The payload is copied when COMMAND is written, and the staging registers keep their values for the next command.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - COMMAND bits
     - Field
     - Meaning
   * - [7:0]
     - index
     - Word, boundary or ignored, by target
   * - [11:8]
     - target
     - Table to write, listed under Commands
   * - [14:12]
     - partition
     - Partition 0 to 7
   * - [31:15]
     -
     - Ignored

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - STATUS bits
     - Field
     - Access
     - Meaning
   * - [0]
     - busy
     - R
     - A command is held or waiting for its acknowledge. Also 1 for the four ``cfg_clk`` cycles after a config reset ends (edges 5 to 8 of the rise), while an acknowledge from before the reset may still be crossing.
   * - [1]
     - core_reset_seen
     - R, W1C
     - Set while the core is in reset or not yet ready. Ready falls at edge 3 of the ``rst_n`` fall and rises at edge 20 of its rise, and the bit follows it through a two-flop synchronizer, so a STATUS read returns 1 from the fourth ``cfg_clk`` edge after ready falls and a core reset pulse of any width sets the bit. Stays set until software writes 1 to this bit. 0 after a config reset, and set again at edge 5 of the rise if the core is in reset or not yet ready, so a read performed at edge 5 returns 0 and later reads return 1.
   * - [7:2]
     -
     - R
     - 0
   * - [15:8]
     - parity
     - R
     - Bit 8 + p is the sticky parity flag of partition p. It passes two ``clk`` registers and a two-flop ``cfg_clk`` synchronizer, so a STATUS read returns a change of the flag from the third ``cfg_clk`` edge after the second ``clk`` edge that follows it. The parity synchronizer takes no reset, so a config reset does not change these bits.
   * - [31:16]
     -
     - R
     - 0

A write to STATUS completes at once, even while busy is set, and only bit 1 of the written data has an effect.
Setting ``core_reset_seen`` wins over clearing it at the same edge.


Commands
========

Writing COMMAND while busy is 0 copies the staged payload, index, target and partition and sets busy.
The command reaches the core through a synchronizer, waits for the first slot whose ``rq_valid`` is low, and takes that slot as a write.
Busy clears once the core's acknowledge for this command has returned through the synchronizers.
A lookup presented before that slot sees the old table contents and one presented after it sees the new ones.

The first slot that can carry a command is the one sampled at the fourth ``clk`` edge after the ``cfg_clk`` edge that performs the COMMAND write, and never before edge 9 of the previous command's slot.
The command takes the first idle slot from then on.
The core raises its acknowledge at edge 7 of the slot, and the sixth ``cfg_clk`` edge after that is the first to sample busy as 0.
A synchronizer that resolves late adds one edge to its crossing, so the slot can come at the fifth ``clk`` edge, and busy can read 0 first at the seventh or eighth ``cfg_clk`` edge.
With no idle slot the command waits without limit, so software either reads busy or lets its next staging or COMMAND write wait.

.. list-table::
   :header-rows: 1
   :widths: 12 38 35 15

   * - Target
     - Effect
     - Payload used
     - Applied at
   * - 0
     - Node memory 0 word [index]
     - [63:0], a level-1 word
     - edge 2
   * - 1
     - Node memory 1 word [index]
     - [63:0], a level-2 word
     - edge 4
   * - 2 to 1 + LANES
     - Bank (target - 2) word [index]
     - [127:0], a rule record
     - edge 6
   * - 8
     - Boundary n = index[4:0] of field index[5] (0 source port, 1 destination port), index[7:6] ignored
     - [15:0]
     - edge 2
   * - 9
     - Partition control, index ignored
     - [72:0], laid out below
     - edge 2
   * - 10
     - Clears the partition's parity flag, index ignored
     - none
     - edge 8
   * - others
     - No effect (banks above LANES and 11 to 15 included)
     -
     -

The edges are those of the pipeline in the Noatak-ACL specification, section Pipeline and latency, counted from the slot that carries the write.
Targets 0 to 1 + LANES use the whole index as the word address.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Control payload
     - Field
     - Meaning
   * - [33:0]
     - match value
     - Compared with key bits [39:6]
   * - [67:34]
     - match mask
     - 1 marks a key bit that must equal the value
   * - [71:68]
     - window select
     - Key bits [16s + 15 : 16s] for s up to 8, zero window for 9 to 15
   * - [72]
     - enable
     - The partition takes part in lookups

For example, COMMAND = 0x0000_2205 writes the staged record into bank 0, word 5, of partition 2.


Partition ports
===============

The partition ``acl_part`` has one clock and all its pins on its pin edge, which faces the top's centre channel.
Its inputs go straight into registers at edge 1 of the slot. ``cd_hit``, ``cd_priority`` and ``cd_rule`` are driven from registers at edge 9, and ``cd_parity_error`` is the flag register itself, which changes at edge 8.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from a register of the top's reset tree. The partition registers it once more.
   * - ``lk_valid``
     - in
     - 1
     - The slot carries a lookup
   * - ``lk_write``
     - in
     - 1
     - The slot carries a write to this partition
   * - ``lk_data``
     - in
     - 144
     - Key of a lookup, or the write laid out below
   * - ``cd_hit``
     - out
     - 1
     - The partition has a hit for the lookup
   * - ``cd_priority``
     - out
     - 14
     - Priority of the best hit
   * - ``cd_rule``
     - out
     - 11
     - {bucket 8, lane 3} of the best hit
   * - ``cd_parity_error``
     - out
     - 1
     - Sticky parity flag, a level
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - Test mode
   * - ``scan_in``
     - in
     - 10
     - Chain inputs, top bits [10p + 9 : 10p] for partition p
   * - ``scan_out``
     - out
     - 10
     - Chain outputs, top bits [10p + 9 : 10p]

The top never drives ``lk_valid`` and ``lk_write`` to 1 in the same slot.
In a write slot only the addressed partition sees ``lk_write`` = 1, and every partition sees ``lk_valid`` = 0.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``lk_data`` in a write slot
     - Field
   * - [127:0]
     - payload
   * - [135:128]
     - index
   * - [139:136]
     - target
   * - [143:140]
     - zero

``cd_hit``, ``cd_priority`` and ``cd_rule`` are defined in every cycle and are all 0 unless the partition has a hit.
A hit requires an active lookup, meaning a valid lookup that is enabled in the partition and finds a bucket.
``cd_parity_error`` is set at edge 8 of an active lookup that reads a record with bad parity, and cleared by target 10 and by a core reset.
What the four outputs hold through and after a core reset is given in the Noatak-ACL specification, section Resets.

Port budgets are taken against the mean clock arrival at the partition's registers, as at the top.
``lk_valid``, ``lk_write`` and ``lk_data`` must arrive at least 50 ps after it, and every other port has a minimum input and output delay of 0.
The key bus reaches column 0 about 20 ps after the mean at FF, so the top adds hold delay on the branches to its two copies, while the other columns are later by 92 ps or more.
With a minimum of 0, each ``lk_data`` bit took five hold buffers inside every copy, which is the reason for the budget (review row DR-22).


Scan ports
==========

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz.
The 88 chains are split as follows, and no chain mixes clock domains.
In the RTL, ``scan_in`` is unread and ``scan_out`` is tied to 0 until scan is inserted.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ``scan_in``, ``scan_out`` bits
     - Clock
     - Chains
   * - [10p + 9 : 10p], p = 0 to 7
     - ``clk``
     - Ten chains of partition p
   * - [86:80]
     - ``clk``
     - The top's core chains
   * - [87]
     - ``cfg_clk``
     - The top's config chain


Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset.
The edges at which each reset takes effect and ends are given in the Noatak-ACL specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - What the ports show
   * - core reset alone
     - Requests are dropped and ``rs_valid`` stays 0. The config port keeps working, STATUS reads complete, ``core_reset_seen`` is set, and a COMMAND write is accepted and applied after the core leaves reset. After the reset every partition is disabled and the parity flags are clear. Table contents and boundaries are kept.
   * - config reset alone
     - ``cfg_ack`` stays 0 and requests on the config port wait. Lookups and results continue unchanged.
   * - either reset
     - ``pt_out`` keeps following ``pt_in`` in every cycle, during the reset and after it.


Colliding requests
==================

The table gives the outcome wherever two requests meet on one address or resource, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A table write and a lookup on one table word
     - Slot order decides. A write takes only a slot without a request, so the two never share a slot. Every lookup in an earlier slot sees the old contents and every lookup in a later slot sees the new ones, for every target.
   * - A request and a pending write in the same cycle
     - The request takes the slot and the write waits for a slot with ``rq_valid`` = 0. At full request load the write waits indefinitely, busy stays 1, and every other config access still completes.
   * - Two commands in a row
     - The second COMMAND write, and any staging write before it, waits without an acknowledge until busy clears. Commands are applied in the order written, so two writes to one word leave the second.
   * - STATUS read while busy
     - Completes at once and returns busy = 1.
   * - STATUS write while busy
     - Completes at once.
   * - COMMAND write while the core is in reset
     - Accepted and acknowledged if busy is 0. The write is applied after the core leaves reset, and busy stays 1 until then.
   * - Core reset with a command held by the core but not yet in a slot
     - The core drops its copy, captures the command again after the reset, and applies it then. Busy stays 1 until then, also for a command numbered 0, the number that the reset leaves on the acknowledge.
   * - Core reset whose edge 1 comes no later than edge 5 of the command's slot
     - The top's registers reset at edge 3 of the fall, no later than edge 7 of the slot, where the acknowledge would rise, so the reset stops it. The core captures the command again after the reset and applies it a second time, and busy clears only then.
   * - Core reset whose edge 1 comes at edge 6 of the command's slot or later
     - The acknowledge has been raised and stays raised through the reset until the request falls. Busy clears, the core never applies the command again, and a partition that the command enabled stays disabled until its control is written again.
   * - Any config access while the config logic is in reset
     - Not acknowledged. A request held high through the reset is performed once the port leaves reset, with the staged data, which the reset does not change.
   * - Config reset with a command captured by the core
     - Applied but not acknowledged, in the first idle slot and ahead of every command written after the reset. The same holds over several config resets in a row. Busy reads 0 after the four settling cycles.
   * - Config reset with a command not yet captured by the core
     - The order is free. The command may or may not be applied, and it is never acknowledged.
   * - First COMMAND write after a config reset
     - Performed at edge 9 of the rise, after the four settling cycles, and always applied. Busy clears only after it is applied, never on an acknowledge left over from before the reset, even when a command held by the core carries the same number. A read raised at the same time is performed at edge 5.
   * - Both resets together
     - A command that the core holds when both resets are asserted may be applied once after the resets or lost, and it is never acknowledged, so software repeats it. ``core_reset_seen`` reads 1 only if the core is still in reset or not yet ready when the config logic leaves its reset.
   * - W1C of ``core_reset_seen`` while the core is in reset
     - The bit is set again at once and reads 1.
   * - Equal priorities
     - The smaller rule ID wins, so the lower partition, and within a partition the lower lane.
   * - A lookup with a parity error and a parity clear at edge 8
     - Slot order decides. A failing lookup in an earlier slot sets the flag and the clear then clears it. A failing lookup in a later slot sets it again.
   * - Parity flag change and a STATUS read
     - The read returns the flag as synchronized, two ``clk`` edges and three ``cfg_clk`` edges behind the partition, as given under STATUS bits.
