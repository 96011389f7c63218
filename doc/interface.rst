..
   ---------------------------------------------------------------------------
   interface.rst   Ports, protocols and registers of Shikoku-IDU
   ---------------------------------------------------------------------------

=======================
Shikoku-IDU interface
=======================

1 Ports
=======

Shikoku-IDU takes instruction pairs from the command processor on its north
edge, is controlled by the management controller through a register port on
the same edge, issues operations to four engines and takes their completions
on its south edge, and passes the load DMA's fill bus from its west edge to
its east edge. Its ports are listed below, grouped by interface. Every input
is synchronous to the clock named in the table, except the resets and
``scan_en``. In the port names E stands for ``mat``, ``vec``,
``ld`` and ``st``, the engines from west to east, and each E port exists once
per engine.

==================  ====  =====  ==========  =====  ===========================================
Port                Dir.  Width  Clock       Edge   Meaning
==================  ====  =====  ==========  =====  ===========================================
``cmd_valid``       in    1      core_clk    north  A pair is offered on ``cmd_data``
``cmd_data``        in    256    core_clk    north  Instruction pair, older instruction in bits 127:0
``cmd_ready``       out   1      core_clk    north  The unit takes the pair offered in this cycle
``reg_req``         in    1      reg_clk     north  Register request level
``reg_we``          in    1      reg_clk     north  1 for a write, 0 for a read
``reg_addr``        in    32     reg_clk     north  Byte address, bits 1:0 ignored
``reg_wdata``       in    32     reg_clk     north  Write data
``reg_ack``         out   1      reg_clk     north  Acknowledge level
``reg_rdata``       out   32     reg_clk     north  Read data, meaningful while ``reg_ack`` is 1
``core_clk``        in    1      (clock)     north  Core clock, 900 MHz
``reg_clk``         in    1      (clock)     north  Register port clock, 200 MHz
``core_rst_n``      in    1      async       north  Core reset, active low
``reg_rst_n``       in    1      async       north  Register port reset, active low
``scan_en``         in    1      static      north  1 in scan shift, 0 in functional mode
``scan_in``         in    9      per chain   north  Chain inputs, chains 0 to 7 on core_clk, 8 on reg_clk
``scan_out``        out   9      per chain   north  Chain outputs, same chains
``iss_E_valid``     out   1      core_clk    south  One operation is issued to engine E in this cycle
``iss_E_op``        out   70     core_clk    south  Issue word, meaningful with ``iss_E_valid``
``cmp_E_valid``     in    1      core_clk    south  Engine E completes one operation in this cycle
``cmp_E_region``    in    8      core_clk    south  Destination region (or tag) of the completed operation
``fill_in_valid``   in    1      core_clk    west   A fill beat is on ``fill_in_data``
``fill_in_data``    in    288    core_clk    west   Fill beat, not interpreted
``fill_out_valid``  out   1      core_clk    east   ``fill_in_valid`` delayed by 2 cycles
``fill_out_data``   out   288    core_clk    east   ``fill_in_data`` delayed by 2 cycles, meaningful with ``fill_out_valid``
==================  ====  =====  ==========  =====  ===========================================

The unit has 1,278 pins: 380 on the north edge, 320 on the south edge
and 289 each on the west and east edges. The pin order and positions are
given in the Shikoku-IDU floorplan note, section 3. In the RTL ``scan_out`` is tied to 0 and
``scan_in`` is unread, because the chains are stitched after synthesis.

1.1 Drivers, loads and budgets
------------------------------

Port timing assumes the drivers and loads below.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Port
     - Assumption
     - Reason
   * - Every input except the clocks
     - Driven by ``BUFx2_ASAP7_75t_R``
     - The neighbours are built in the same kit and drive their ports from a
       register through a small buffer, so input paths are timed with a
       realistic transition.
   * - Every port except the clocks
     - 10 fF load
     - The abutment wire and the first inputs of the neighbour, with margin,
       so that output stages are sized for a real load.
   * - ``core_clk``, ``reg_clk``
     - No driving cell, no load
     - The chip's clock tree drives them, and insertion delay is measured
       from the pin.

The input and output delays of each port, and the room left inside the block,
are given in the Shikoku-IDU specification, section 14.

2 Command input
===============

A pair is transferred at a rising edge of ``core_clk`` at which both
``cmd_valid`` and ``cmd_ready`` are high. ``cmd_data`` is sampled only at
that edge, and the unit places no other rule on ``cmd_valid``. ``cmd_ready``
is a register output. It is low while the core is in reset, while
``CTRL.run`` is 0, and while the instruction buffer could overflow, and it
can be high in consecutive cycles, so one pair can be transferred in every
cycle. The instruction format is given in the Shikoku-IDU specification,
section 3.

3 Issue
=======

``iss_E_valid`` is high for exactly one cycle for each operation issued to
engine E, with the issue word on ``iss_E_op``. Both are register outputs.
There is no ready signal. An engine can be issued one operation per cycle, and
it never holds more than 16 issued operations that have not completed, because
of the credits. A simple instruction on an idle unit reaches its issue port 8
cycles after its pair is accepted, and the limit is 10 cycles.

A dependent operation that is already queued when the last completion of its
sources is on its completion port in cycle c appears on its issue port in
cycle c+3, if it is the oldest ready operation of its queue and its engine has
a credit. An operation written into its queue at the end of cycle d appears
on its issue port no earlier than cycle d+3.

4 Completion and the engine contract
====================================

An engine reports a completion by holding ``cmp_E_valid`` high for one cycle
with the operation's ``dst_region`` on ``cmp_E_region``. Completions are
registered at the port. Every engine must obey the contract below, and the
testbench's engine models obey it.

* It accepts every operation issued to it, one per cycle and up to 16
  outstanding.
* It completes every issued operation exactly once, L cycles after the
  operation was on its issue port, with L of 1 or more.
* It reports at most one completion per cycle, in any order among its
  operations.
* It reads the source regions and writes the destination region of an
  operation only between the issue and the completion, because the regions
  may be reused after that.
* A completion means that the operation's results, memory writes of a store
  included, are visible to every operation issued after it.
* It is reset by ``core_rst_n`` together with the unit, so no completion
  follows a core reset for an operation issued before it.

A region number gives the address of a fixed-size scratchpad tile. An
operation with ``has_dst`` equal to 0 writes no region, and its
``dst_region`` is only a completion tag.

The stream of 1,000 dependency-free operations leaves in at most 520 cycles
when every engine keeps L at or below 29 cycles. A credit is away for L+3
cycles, and 16 credits then give the 0.5 issues per cycle that each engine
needs.

5 Register port
===============

5.1 Handshake
-------------

The register port is a four-phase handshake on ``reg_clk``. The controller
drives the inputs from ``reg_clk`` registers.

#. The controller raises ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a
   write, ``reg_wdata``. These must stay stable until ``reg_ack`` is seen
   high.
#. The unit registers ``reg_req`` on ``reg_clk``, passes it through two
   ``core_clk`` flops and performs the access in the ``core_clk`` cycle in
   which the second flop first holds it. It loads the read data (0 for a
   write) into its holding register and raises its acknowledge level. The
   level passes through two ``reg_clk`` flops, and when it arrives
   ``reg_ack`` rises and ``reg_rdata`` is loaded on the same ``reg_clk``
   edge.
#. The controller reads ``reg_rdata`` and drops ``reg_req``. It may change
   the other inputs from then on.
#. The unit sees ``reg_req`` low through the same synchronizer, drops its
   acknowledge level, and ``reg_ack`` falls. The controller waits for
   ``reg_ack`` low before its next request.

With both domains out of reset, ``reg_ack`` rises at most 8 ``reg_clk`` cycles
after the first edge at which ``reg_req`` is high, and falls at most 8
``reg_clk`` cycles after the first edge at which ``reg_req`` is low. These
figures are limits for verification. The controller relies on the handshake
alone. ``reg_rdata`` changes only as ``reg_ack`` rises and holds while
``reg_ack`` is 1.

Addresses are byte addresses and bits 1:0 are ignored. An address with bits
31:8 not all 0, or one not listed in the map, is unmapped. A read of it
returns 0, a write to it is ignored, and the access is acknowledged.

5.2 Register map
----------------

The registers are listed below. Every register is 32 bits wide, bits not
listed read 0, and writes to them and to read-only registers are ignored.

=======  ================  =====  ======  ===========  ================================================
Address  Register          Bits   Access  Reset value  Meaning
=======  ================  =====  ======  ===========  ================================================
0x00     ``CTRL``          0      RW      1            run (1 lets ``cmd_ready`` rise, 0 stops acceptance)
0x04     ``STATUS``        0      RO      1            idle (nothing buffered, in flight, queued or unretired)
0x04     ``STATUS``        1      RO      1            run (copy of ``CTRL.run``)
0x04     ``STATUS``        16:8   RO      192          Free region count, exactly 192 whenever the unit is idle
0x08     ``PAIR_COUNT``    31:0   RO      0            Pairs accepted, empty pairs included, wraps
0x0C     ``RENAME_COUNT``  31:0   RO      0            Operations renamed, wraps
0x10     ``RETIRE_COUNT``  31:0   RO      0            Operations retired, wraps
0x14     ``HOLD_COUNT``    31:0   RO      0            Cycles in which rename held a valid operation in DEC, wraps
0x20     ``SEQ_ROW``       8:0    RW      0            Next sequence-table row to write
0x24     ``SEQ_DATA_LO``   31:0   RW      0            Template bits 31:0
0x28     ``SEQ_DATA_HI``   31:0   RW      0            Template bits 63:32, a write commits the row
0x30     ``STALL_MAT``     31:0   RO      0            Cycles in which the matrix queue held a ready operation and had no credit, wraps (release 1.1)
0x34     ``STALL_VEC``     31:0   RO      0            The same for the vector queue (release 1.1)
0x38     ``STALL_LD``      31:0   RO      0            The same for the load queue (release 1.1)
0x3C     ``STALL_ST``      31:0   RO      0            The same for the store queue (release 1.1)
=======  ================  =====  ======  ===========  ================================================

``STATUS`` therefore reads 0x0000C003 after reset. A write to ``SEQ_DATA_HI``
writes the template formed by the written value and ``SEQ_DATA_LO`` into row
``SEQ_ROW`` of the sequence table, and then increments ``SEQ_ROW`` modulo
512, so a table is loaded by writing ``SEQ_ROW`` once and then low and high
words in turn. Reads of ``SEQ_DATA_LO`` and ``SEQ_DATA_HI`` return the
registers, not the table, and the table cannot be read. ``CTRL``, ``STATUS``
and the counters are reset by ``core_rst_n``. ``SEQ_ROW``, ``SEQ_DATA_LO`` and
``SEQ_DATA_HI`` are reset by ``reg_rst_n``. The sequence table itself is not
reset and is loaded at boot.

A read returns the register values of the ``core_clk`` cycle in which it is
performed. An acceptance, an operation taken by rename, a retirement or a held
DEC cycle in cycle t is included in ``PAIR_COUNT``, ``RENAME_COUNT``,
``RETIRE_COUNT`` or ``HOLD_COUNT`` from cycle t+2 on. ``RENAME_COUNT`` counts
an operation in the DEC cycle in which rename takes it. Once the unit has
drained, a read performed 6 or more cycles after the last retirement returns
``STATUS.idle`` 1 and a free region count of 192, because freed regions enter
the free vector one cycle after the retirement, the count takes three more
cycles and ``STATUS`` is registered ahead of the read.

Release 1.1 adds the four stall counters. They are cleared by ``core_rst_n``
like the other counters, and a register reset alone leaves them counting. A
write to them is acknowledged and changes nothing. The counting condition,
its fixed lag of three cycles and the out-of-credit cycles as the ports show
them are given in the Shikoku-IDU specification, section 6.3.

Writing 0 to ``CTRL.run`` lowers ``cmd_ready`` from the second cycle after
the write is performed. Pairs already accepted are still processed, so the
unit drains and ``STATUS.idle`` rises.

6 Resets at the ports
=====================

A reset pin sampled low at rising edge k of its clock puts its domain into
reset at edge k+3 (two synchronizer flops and one distribution stage), and the
domain leaves reset with the same delay after the pin rises. ``reg_rst_n``
must be held low for at least 5 ``reg_clk`` cycles. Each side of the register
port synchronizes the pin on its own clock, and a shorter pulse can reset the
two sides at times that do not overlap, so that one access is performed twice.
The ports show the values below from edge k+3, that is within 4 cycles of the
reset's own clock after the pin falls, until the domain leaves reset.

=====================  =========================================  =========================================
Port                   ``core_rst_n`` alone                       ``reg_rst_n`` alone
=====================  =========================================  =========================================
``cmd_ready``          0                                          Unaffected
``iss_E_valid``        0                                          Unaffected
``cmp_E_*``            Ignored                                    Unaffected
``fill_out_valid``     0, beats in flight dropped                 Unaffected
``fill_in_*``          Ignored                                    Unaffected
``reg_ack``            Handshake kept, a new access waits         0, requests ignored
``scan_out``           Not used in functional mode                Not used in functional mode
=====================  =========================================  =========================================

A pair or completion taken in the cycles between the pin falling and the
reset taking effect is dropped with the rest of the core's state. After a core
reset, ``CTRL.run`` is 1, so ``cmd_ready`` rises at the edge at which the core
leaves reset, without a register write, and a pair can be transferred in the
first cycle in which it is high.

``reg_rst_n`` also resets the controller's side of the handshake. The
controller drops ``reg_req`` before ``reg_rst_n`` rises and raises no request
until it has risen. A register request raised at any time after ``reg_rst_n``
rises, even in the first ``reg_clk`` cycle, is served once the domain has left
reset, because the controller holds the request level until it is
acknowledged.

``iss_E_op``, ``reg_rdata`` and ``fill_out_data`` have no defined reset value
and are meaningful only with their valid or acknowledge signal.

7 Fill bus
==========

A beat on ``fill_in_valid`` and ``fill_in_data`` in cycle t appears on
``fill_out_valid`` and ``fill_out_data`` in cycle t+2, unchanged. There is no
backpressure, and beats may come in any pattern, back to back or with gaps.
Bit i of ``fill_out_data`` leaves the east edge at the same height at which
bit i of ``fill_in_data`` enters the west edge, and the valid bits match in
the same way, so a second block abuts on the east.

8 Requests that meet
====================

The table below states the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Both operations of a pair for one queue
     - Both are written in the same cycle, one to each bank. The operation
       of lane 0 (the older) is older in the age order, and the queue
       selects at most one per cycle.
   * - Several ready operations in one queue
     - The oldest is selected.
   * - Completions on several buses in one cycle
     - All are registered and wake their dependents in the same cycle.
   * - Completion in the cycle its dependent is
       dispatched
     - A completion registered in the dependent's DSP cycle sets its ready
       bit on the way into the queue. One on the port in the DSP cycle
       wakes the new entry in the next cycle. No wakeup is lost.
   * - Free and allocation of one region in a cycle
     - Allocation wins. A region waiting in the allocation register is
       never eligible to be freed, so the two cannot meet in practice.
   * - Map written in REN2 while the next pair
       reads it in REN1
     - The next pair sees the new regions through forwarding, and the
       youngest writer wins.
   * - Reorder-buffer row written while it is in
       the head pair
     - The new entry is forwarded into the head register. A head register
       counts only if its read was issued after the row's write.
   * - Sequence-table write meeting an expansion
       read
     - The register write takes the macro and the expansion read waits one
       cycle. An expansion of a row that is being rewritten reads the old
       or the new template, so that order is free and software loads rows
       before it sends instructions that use them.
   * - Register access during a core reset
     - The access waits until the core leaves reset and is then performed
       once. An access performed before the reset took effect completes its
       handshake, and a ``CTRL`` write performed then is overwritten by the
       reset value.
   * - Register access during a register reset
     - The handshake is abandoned. An access whose request had reached the
       core may have been performed once, and otherwise it is not
       performed.
   * - Two completions for one region
     - Cannot happen for an engine that keeps the contract. A region has
       one owner from allocation until it is freed, and it is freed only
       after its owner has completed and retired.
   * - Two writes to one buffer in one pair
     - The younger operation's old region is the older operation's new
       region and is marked dead one cycle after the allocation clears
       the flag, so the mark stands.
       The map ends at the younger operation's region, and the older region
       is freed after the older operation retires and its readers are done.
   * - An operation reading and writing one buffer
     - The source reads the old region of the buffer.
   * - A store and a load of one memory address
     - The order is free unless they are linked by a buffer, where the
       earlier operation names a destination buffer and the later one names
       it as a source. A linked load issues only after the store completes.
   * - Engine latency above 29 cycles
     - Results stay correct. Only the 520-cycle stream figure depends on
       the bound.
