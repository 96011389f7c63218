..
   ---------------------------------------------------------------------------
   spec.rst   Specification of the Shikoku-IDU dispatch unit
   ---------------------------------------------------------------------------

==========================
Shikoku-IDU specification
==========================

1 Design
========

Shikoku-IDU is the out-of-order dispatch unit of one accelerator core. It
accepts pairs of 128-bit tensor instructions from the command processor,
buffers them, decodes them into operations for four engines (matrix, vector,
load DMA and store DMA), renames their scratchpad buffers onto physical
regions and issues each operation once its sources are complete. A reorder
buffer retires operations in order and returns regions to the free vector.

The organization is the one described in "A 0.6 um BiCMOS Processor with
Dynamic Execution" (the sections on the register alias table, reservation
station and reorder buffer). Nothing is speculative, because tensor programs
carry no predicted branches, so no operation is cancelled and the map needs no
recovery copy. Results live in scratchpad regions named by an 8-bit number, so
the reorder buffer holds bookkeeping only.

The block is one flat level in ASAP7 at 900 MHz with about 71,000 cells and 16
SRAM macros. It also carries the load DMA's 288-bit fill bus from the west edge
to the east edge through two pipeline stages. The ports are listed in the
Shikoku-IDU interface, section 1.

The main figures of the design are given below.

=====================================  ============================
Item                                   Value
=====================================  ============================
Operations renamed per cycle           2
Instruction buffer                     64 rows of one pair (128 instructions)
Sequence table                         512 templates
Logical buffers, physical regions      64, 256
Reorder buffer                         128 entries, 2 retired per cycle
Queue entries per engine               ``QUEUE_ENTRIES`` (12)
Credits per engine                     16 (``ENGINE_CREDITS``)
Latency, acceptance to issue port      8 cycles by design (limit 10)
Stream of 1,000 operations             507 cycles by design (limit 520)
=====================================  ============================

2 Pipeline
==========

A pair is accepted in the cycle in which ``cmd_valid`` and ``cmd_ready`` are
both high. That cycle is numbered 0, and the stages below are counted from it.
When the instruction buffer is empty the registered pair bypasses the macro
read. The stages are listed in the following table.

=======  =====  ===============================================================
Stage    Cycle  Work
=======  =====  ===============================================================
IN       1      Pair registered at the north edge and written to the instruction buffer
DEC      2      Each decoder forms one operation, or a sequence-table read starts
REN1     3      Map read for six sources and two destinations, with forwarding
REN2     4      Two regions taken from the allocation register, map, ready and retired flags and reorder buffer written
DSP      5      Queue entries written, ready bits from the ready vector and the queue's registered completions; reader counts and dead marks applied
SEL      6      Wakeup, tag compare, age select and credit check, payload read address
PAY      7      Payload macro read into the issue register
Port     8      ``iss_E_valid`` high with ``iss_E_op``
=======  =====  ===============================================================

A simple instruction on an idle unit therefore reaches its issue port 8 cycles
after acceptance, 2 cycles inside the 10-cycle requirement.

The front end writes one pair and reads one pair per cycle, each decoder
produces one operation per cycle, and each queue accepts two operations per
cycle, one per payload bank. A dependency-free stream of 500 pairs accepted
back to back occupies cycles 0 to 499, and its last operations reach their
ports in cycle 507. The stream is made of simple instructions. The requirement
of 520 cycles (500 cycles plus a pipeline depth of at most 20) leaves 13
cycles for stalls. The figure holds when each engine returns its completions
within the latency bound of section 6.2.

3 Formats
=========

3.1 Instruction pair
--------------------

Bits 127:0 of ``cmd_data`` hold the older instruction (slot 0) and bits
255:128 the younger (slot 1). Each 128-bit instruction is laid out as follows.

==========  =========================================================
Bits        Content
==========  =========================================================
127:126     Kind: 00 empty, 01 simple, 10 compound, 11 reserved (treated as empty)
125:64      Simple: ignored
63:0        Simple: one operation template
125:18      Compound: ignored
17:9        Compound: row count (0 gives no operation)
8:0         Compound: start row in the sequence table
==========  =========================================================

A compound instruction reads rows start, start+1 and onwards, modulo 512. A
pair whose two instructions are both empty is accepted and dropped.

3.2 Operation template
----------------------

A template is 64 bits. It is the low half of a simple instruction or one row
of the sequence table. Its fields are listed below, least significant first.

=======  ==============  ===================================================
Bits     Field           Meaning
=======  ==============  ===================================================
1:0      ``engine``      0 matrix, 1 vector, 2 load DMA, 3 store DMA
2        ``has_dst``     The operation writes a destination buffer
4:3      ``src_count``   Sources used (src0 if 1 or more, src1 if 2 or more, src2 if 3)
10:5     ``dst``         Destination logical buffer
16:11    ``src0``        First source logical buffer
22:17    ``src1``        Second source logical buffer
28:23    ``src2``        Third source logical buffer
63:29    ``func``        35-bit function field, passed to the engine unchanged
=======  ==============  ===================================================

3.3 Issue word
--------------

An issued operation appears on ``iss_E_op`` in the layout below. Bits 45:0
are the payload that the queue keeps in its payload macros, and the source
regions are held in flops beside it.

=======  ==============  ===================================================
Bits     Field           Meaning
=======  ==============  ===================================================
7:0      ``dst_region``  New region of the destination, or the completion tag when ``has_dst`` is 0
42:8     ``func``        Function field of the template
44:43    ``src_count``   Number of sources used
45       ``has_dst``     The operation writes a destination buffer
53:46    ``src0``        Region of the first source, 0 when unused
61:54    ``src1``        Region of the second source, 0 when unused
69:62    ``src2``        Region of the third source, 0 when unused
=======  ==============  ===================================================

4 Front end
===========

The IN register writes each accepted pair into one row of the instruction
buffer. The buffer holds 64 rows in four 64x64 register files, where macro k
holds bits 64k+63 to 64k of a pair. ``cmd_ready`` is registered and is low
while the core is in reset, while ``CTRL.run`` is 0, and while the buffer
could overflow.

Decoder lane d decodes slot d of the pair in DEC, and lane 0 is always older.
A compound instruction streams two templates per cycle from the sequence
table, whose even rows are in SEQ0 and odd rows in SEQ1 (row r is word r/2 of
bank r mod 2). The older row goes to lane 0, and the last cycle may carry one
row. Program order is kept across a pair. An older simple instruction goes
alone in lane 0 while the younger compound instruction's first rows are read,
and a younger simple instruction follows the compound instruction's last row.

A pair holds DEC for the cycle in which it is taken, one cycle for each table
read of its compound instructions, one more cycle while the last rows leave
the table outputs, and a further cycle for a simple instruction behind a
compound one. A compound instruction of N rows, N of 1 or more, needs
ceil(N/2) reads. The cycles per pair are listed below for compound
instructions of N and M rows.

===================================  ========================
Slot 0, slot 1                       Cycles in DEC
===================================  ========================
Simple or empty, simple or empty     1
Compound, empty                      2 + ceil(N/2)
Simple or empty, compound            2 + ceil(N/2)
Compound, simple                     3 + ceil(N/2)
Compound, compound                   2 + ceil(N/2) + ceil(M/2)
===================================  ========================

On an idle unit the first row of a pair's first compound instruction reaches
its issue port 10 cycles after acceptance, and the other rows follow two a
cycle. Dependency-free rows spread over the four engines therefore take the
cycles below from the first acceptance to the last issue.

=========================================================  ======
Stream of 1,000 operations                                 Cycles
=========================================================  ======
One pair of two 500-row compound instructions              509
250 pairs of two 2-row compound instructions               1,007
500 pairs of one 2-row compound instruction and an empty   1,507
500 pairs of two 1-row compound instructions               2,007
=========================================================  ======

Rename accepts the two operations in DEC when it can take them. Otherwise it
raises ``ren_hold`` and the front end presents the same operations again in
the next cycle. Once accepted, operations in REN1, REN2 and DSP never stall.

A skid register of one step stands beside DEC. The instruction buffer, the
expansion control and the table reads move on whenever the skid register is
empty, which is a flop; a step made while rename holds a valid DEC waits in
the skid register and enters DEC when the hold drops, and the front end waits
while it is full. ``ren_hold`` thus reaches only DEC and the skid register,
never a macro enable, and a hold costs no cycle beyond its own.

5 Rename and region life
========================

5.1 State
---------

The map (64 entries of 8 bits), the free, ready, dead and retired vectors
(256 bits each) and the reader counts (256 of 8 bits) are flops. Reset leaves
the state below. An idle unit is in the same state, except that the map may
name other regions.

==============================  ============================================
State                           After reset
==============================  ============================================
Map                             Logical buffer i maps to region i
Regions 0 to 63                 Ready and retired, not dead, not free
Regions 64 to 255               Free (free count 192)
Reader counts                   0
==============================  ============================================

5.2 Renaming a pair
-------------------

REN1 reads the map for the six sources and two destinations of its pair. The
map flops are written only at the end of REN2, so REN1 compares each read with
the destinations of the pair in REN2 and with the destination of the older
operation of its own pair, and the youngest match wins. Sources read the
mapping that holds before their own operation's destination is renamed, so a
buffer that is both source and destination of one operation reads its old
region. The younger operation of a pair sees the older operation's new
region.

Every operation takes one region from the allocation register in REN2. An
operation with a destination maps it to that region and marks the old region
of the buffer dead. An operation without a destination takes the region as its
completion tag, which is marked dead at once. Allocation clears the region's
ready and retired flags. It also clears the dead flag, except for a tag.

The reader count of each distinct source region of an operation is incremented
once. A count therefore never exceeds the 128 operations in flight, and 8 bits
hold it. The increments and the dead marks of a pair are registered at the end
of REN2 and applied together at the end of DSP. Because both move by the same
cycle, no region can meet the free condition between a reader's rename and
its increment.

5.3 Allocation register
-----------------------

The allocation register holds the next two free regions, picked one cycle
ahead from the free vector, so their numbers are known at the start of REN2.
A picked region's free bit is cleared in the cycle of the pick. A region in
the allocation register is therefore outside the free vector and cannot be
returned or picked a second time. A region that enters the free vector can be
picked from the next cycle on. The free count (``STATUS`` bits 16:8) counts
the regions in the free vector and in the allocation register. Regions that
enter the free vector are counted three cycles later (the entries are
registered, counted in groups of 16 and then summed, one step a cycle), so the
count errs low meanwhile, which is safe for the stall decision. The unit is
not idle while an entry is in these steps.

The allocation register takes the lowest-numbered and the highest-numbered
free regions. The reference model still checks dependencies and region life,
not region numbers; only the pressure run's region sweep relies on this rule,
to reach every region.

5.4 Freeing
-----------

A region returns to the free vector when the condition below holds.

* It is dead.
* It is retired (its producer has retired).
* Its reader count is 0.
* It is neither free nor in the allocation register.

Its dead flag is cleared as it enters the free vector. The retired condition
keeps a region from reuse while its own reorder-buffer entry still tests its
ready bit. With the reorder buffer empty exactly 64 regions are held, one per
logical buffer, so the free count of an idle unit is always 192 and rename
cannot wait forever.

5.5 Cases within one cycle
--------------------------

Allocation wins over a free of the same region in the same cycle. With the
pick rule of section 5.3 the two never meet, and the rule stays as a
safeguard.

When both operations of a pair write the same logical buffer, the younger
operation's old region is the older operation's new region. The younger
operation marks it dead, and that mark lands at the end of DSP, after the
older operation's allocation has cleared the flag at the end of REN2, so the
mark stands. The region is then freed once the
older operation has retired and its readers are done. Without this rule each
such pair would hold one region forever, and rename would stop after about 191
such pairs.

5.6 Stalls
----------

Rename holds the pair in DEC while any of the conditions below is true.

* The allocation register lacks the regions that the pair needs.
* The reorder buffer lacks two free entries, counting those in flight.
* A queue named by a valid operation of the pair has ``space_ok`` low.

Each queue drives a registered ``space_ok`` that is high when each of its two
banks has at least 4 free entries, counting the writes of the edge that loads
it and one free that is certain: the selection of the queue's oldest valid
entry when its stored ready bits are all set and its engine has a credit.
Other frees are counted one cycle later, which errs on the safe side by at
most one entry per bank. The 4 entries cover the accepted pair and the three
pairs ahead of it in REN1, REN2 and DSP.

5.7 Memory order
----------------

The unit orders operations only through scratchpad buffers. Two DMA
operations that touch one memory address may issue in either order, unless
they are linked by a buffer, which means that the earlier operation names a
destination buffer and the later one names that buffer as a source. Any operation, a store
included, may name a destination buffer, which becomes ready when the
operation completes. Software that needs a load to follow a store to the same
address links them in this way.

6 Queues and issue
==================

6.1 Queues
----------

Each engine has one queue of ``QUEUE_ENTRIES`` entries. Entry i lies in bank
i mod 2, and its payload is row i/2 of that bank's 32x46 payload macro. An
entry's valid bit, its three source tags with ready bits and its row of the
age matrix are flops beside the macros. Two operations for one queue in one
cycle are written one to each bank, and the operation of lane 0 is the older.
A single operation goes to the bank that had more free entries after the
previous edge's writes, and to the even bank when both had the same number.

In DSP each source's ready bit is the ready vector OR-ed with the completions
registered in that cycle, and an unused source is ready.

6.2 Wakeup, select and credits
------------------------------

The four completion buses are registered at the ports by one copy of the
registers inside each queue and one inside rename. A completion on its port in
cycle c is registered at the end of c. In cycle c+1 every queue compares the
registered tags with its source tags, sets the matching ready bits, and
selects its oldest entry whose three sources are ready, if its engine has a
credit. The selected entry is freed and its payload row is addressed. The
payload is read in c+2, and the dependent appears on its issue port in c+3.
Issue in the sense of the requirements is the selection in c+1, the cycle
after the completion is registered. The rename copy sets the ready vector at
the end of c+1.

The dependent can be selected in c+1 only if its queue entry exists then,
which is the case when its DSP cycle is c or earlier. A completion on its port
in the cycle before the dependent's DSP cycle is registered during DSP and
sets the ready bit as the entry is written, so the dependent is selected in
the cycle after DSP and appears on its port in c+4. In general the dependent
is on its port in the later of c+3 and its DSP cycle plus 3.

Each engine starts with 16 credits. A selection takes one, and each registered
completion of the engine's own bus returns one, counted in the credit check of
the same cycle. A credit taken in SEL in cycle s is on the port in s+2. If the
engine takes L cycles, its completion is on the port in s+2+L and the credit
can be used again in s+3+L. Each credit is thus away for L+3 cycles, and 16
credits allow 16/(L+3) issues per cycle. The stream of section 2 needs 0.5
issues per cycle on each engine. 16/(L+3) is at least 0.5 for L up to 29, so
the engine latency bound is 29 cycles.

6.3 Stall counters
------------------

Release 1.1 adds one stall counter per engine, so that software can see which
engine holds a program back. ``STALL_MAT``, ``STALL_VEC``, ``STALL_LD`` and
``STALL_ST`` (Shikoku-IDU interface, section 5.2) count the cycles in which
the queue of their engine holds a ready operation while the engine has no
credit.

Each queue forms this condition from flops alone. Some valid entry has all
three stored ready bits set, the credit count is 0, and no credit returns in
the cycle, which means that the registered completion of the engine's own bus
is low. The wakeup of the same cycle is not used, in the same way as for the
certain free of section 5.6, so the condition needs no tag comparators of its
own. An operation whose last source wakes in cycle t is counted from cycle
t+1.

The condition of cycle t is registered in the queue, registered again beside
the counters in the register port, and added to the counter at the end of
cycle t+2. It is therefore included in the counter value from cycle t+3 on. A
read returns the counter value of the ``core_clk`` cycle in which the access
is performed, as for the other counters. The counters wrap at 2^32, and
their reset is given in the Shikoku-IDU interface, section 5.2.

Each counter counts in four bytes. A registered flag for each of the lower
three bytes holds whether that byte is 8'hFF, so the carry into a byte is the
registered condition ANDed with the flags of the bytes below it, and no
carry passes through more than one byte in a cycle. A 32-bit ripple carry
took ten levels of logic and missed setup at SS in the first ECO attempts
(run record r17). The flags are state derived from the count, and the value
read is the plain 32-bit count in every cycle.

At the ports, the credit of an operation is taken in its select cycle, two
cycles before the operation appears on ``iss_E_valid``, and it returns in the
cycle after the operation's completion is seen on ``cmp_E_valid``. Engine E is
therefore out of credits in cycle t exactly when the operations seen on
``iss_E_valid`` in cycles up to t+1, less the completions seen on
``cmp_E_valid`` in cycles up to t-1, number 16. Consecutive cycles of this
kind form one episode. The last credit of an episode is taken in the cycle
before the episode starts, and its operation appears on the issue port one
cycle after the start, so a count of the issues up to cycle t finds every
episode one cycle late and comes out one cycle short. A stall counter never
exceeds the number of out-of-credit cycles of its engine since the last core
reset. When ready operations of the engine wait in its queue in every cycle
of an episode, the counter advances by exactly the length of that episode.

An idle unit has no queued operation, so every stall counter is still, and
software reads settled values once ``STATUS.idle`` is 1.

7 Reorder buffer
================

The 128 entries are split over two 64x64 register files by index parity, so
REN2 writes one entry per macro and retirement reads one entry per macro in
each cycle. An entry holds the destination region, the distinct source regions
and flags. Each renamed pair takes one row of both macros, so a pair with one
operation leaves its odd entry empty, and a stream of single operations has at
most 64 operations in flight.

The head pair is read one cycle ahead. A register-file read and a write of the
same row on one edge return the old row, so a head register counts as valid
only if its read was issued after the row was written. A row written while it
is in the head pair is forwarded from REN2 into the head register. The read
pointer of the instruction buffer follows the same rule.

An entry retires when its destination region's ready bit is set, and two
entries retire per cycle in order. Retirement decrements the reader count of
each distinct source once and sets the destination's retired flag.

8 Register port
===============

The register port is a four-phase request and acknowledge handshake on
``reg_clk`` with a 32-bit address and 32-bit data. The request and
acknowledge levels cross between the clock domains through two-flop
synchronizers, and the handshake keeps address and data stable while they are
read in the other domain. The read data is loaded into a core-side holding
register and from it into ``reg_rdata``, a ``reg_clk`` register, when the
synchronized acknowledge rises. The protocol, its timing and the register map
are given in the Shikoku-IDU interface, section 5.

A sequence-table write and an expansion read that want the same macro in one
cycle are ordered by the write, and the read waits one cycle.

9 Resets
========

Each reset pin is synchronized in its own clock domain by two flops and one
distribution stage, and every flop is reset synchronously, because no ASAP7
scan flop has an asynchronous reset. A pin sampled low at rising edge k of its
clock puts the domain into reset at edge k+3, and the outputs show their reset
values after that edge. A reset therefore acts within 4 cycles of its clock
after the pin is asserted. Leaving reset takes the same delay.

``core_rst_n`` is the reset of the whole core, so it also resets the four
engines, the load DMA and the scratchpad. No completion arrives for an
operation issued before a core reset. The effects of each reset alone are
listed below.

=============================  ==========================================  ==================================
Part                           ``core_rst_n`` alone                        ``reg_rst_n`` alone
=============================  ==========================================  ==================================
Command input                  ``cmd_ready`` low, buffered pairs dropped   Unaffected
Issue and completion ports     ``iss_E_valid`` low, completions ignored    Unaffected
Rename, queues and reorder     Reset to the state of section 5.1           Unaffected
Fill bus valid stages          Reset, beats in flight dropped              Unaffected
Fill bus data stages           No reset                                    No reset
``CTRL`` and counters          Reset                                       Unaffected
``SEQ_ROW``, ``SEQ_DATA_*``    Unaffected                                  Reset
Handshake, both sides          Kept, an access waits for the core          Return to idle, ``reg_ack`` low
Read-data holding register     Unaffected                                  Reset
Sequence-table contents        Kept                                        Kept
=============================  ==========================================  ==================================

The core-side handshake flops, the window registers and the read-data holding
register are reset by ``reg_rst_n`` synchronized into ``core_clk``, so a core
reset never breaks a handshake in progress and never performs an access twice.
A register access that arrives while the core is in reset waits until the core
leaves reset. While ``reg_rst_n`` is active, requests are ignored.

10 Clock gating and scan
========================

Clock gates use the kit's integrated gate behind the ``idu_clock_gate``
wrapper, with ``scan_en`` on its test enable. There are about 20 of them, and
the fill-bus data stages are gated by their incoming valid bit.

Scan is full and mux-D. Eight chains run on ``core_clk`` (``scan_in[7:0]`` to
``scan_out[7:0]``) and one, index 8, on ``reg_clk``, so no chain mixes
domains. Chains are stitched after placement in placement order. In shift mode
both clocks run at 10 ns and ``scan_en`` is 1 by case analysis. In functional
mode ``scan_en`` is 0.

11 Fill bus
===========

``fill_in_valid`` and ``fill_in_data`` are registered by a stage at the west
edge in cycle 1 and again by a stage at the east edge in cycle 2, which drives
``fill_out_valid`` and ``fill_out_data``. The latency is exactly 2 cycles and
the 288 data bits are passed unchanged. Each data stage is clock-gated by its
incoming valid bit and has no reset, so ``fill_out_data`` has meaning only
while ``fill_out_valid`` is high. Bit i of ``fill_out_data`` leaves at the
same height as bit i of ``fill_in_data`` enters, so the neighbours abut. The two
stages belong to the load DMA's latency budget.

12 Memories
===========

The 16 macros are assigned as in the following table. Each sits behind a
wrapper of its type, and each register file has separate read and write clock
pins, so the macros have 30 clock pins.

==================  =====================  =====  =============  =============================================
Use                 Macro                  Count  Clock latency  Organization
==================  =====================  =====  =============  =============================================
Instruction buffer  ``fakeregfile_64x64``  4      60 ps          Macro k holds bits 64k+63 to 64k of a pair, 64 rows
Sequence table      ``fakeram_256x64``     2      80 ps          Even rows in SEQ0, odd rows in SEQ1, single port
Queue payload       ``fakeregfile_32x46``  8      50 ps          Two per queue, even and odd entries
Reorder buffer      ``fakeregfile_64x64``  2      60 ps          Even and odd entries
==================  =====================  =====  =============  =============================================

The clock latency in the table is assumed for each macro's internal insertion
delay. The clock tree reaches the macro pin earlier by that amount, the skew
and insertion figures add it to the pin arrival, and it is handed over with
the views. The kit's models of the register files have the wrong ports and its
RAM model combines writes with OR, so the project uses its own behavioural
models. The macros' Liberty views are typical-only and are derated by 10%
(access 218 ps becomes 240 ps, setup 50 ps becomes 55 ps). Every figure that
rests on them is an estimate.

13 Clocks and modes
===================

The clocks and modes are listed below.

============  ==========  =========  ==============================================
Clock         Functional  Shift      Source and use
============  ==========  =========  ==============================================
``core_clk``  1.111 ns    10.000 ns  One eighth of the 7.2 Gb/s HBM pin rate, so fills stay ratio-locked
``reg_clk``   5.000 ns    10.000 ns  Management controller, asynchronous to ``core_clk``
============  ==========  =========  ==============================================

``core_clk`` enters at the north centre and drives about 8,000 flops, about 20
clock gates and the 30 macro clock pins. Its targets are an insertion delay of
at most 350 ps and a skew of at most 80 ps, both measured at every flop and
macro clock pin, including the assumed macro latency. ``reg_clk`` enters at
the north-east and drives about 300 flops. The modes are ``func`` and
``shift``. Setup uncertainty is 33 ps and hold uncertainty 8 ps in both.

14 Timing budgets
=================

The period of 1,111 ps less 33 ps of setup uncertainty leaves 1,078 ps. Port
delays count from the mean clock arrival at the registers, minimum port delays
are 0, and OCV is 5% (10% on the macros). The room left inside the block for
each path follows in the table.

============================================  ==========  ==================
Path                                          Outside     Room inside
============================================  ==========  ==================
Completion port to the per-queue registers    500 ps      578 ps
Command port to the input register            555 ps      523 ps
``cmd_ready`` to its port                     555 ps      523 ps
Issue register to port                        445 ps      633 ps
Fill port to west stage                       390 ps      688 ps
East stage to fill port                       390 ps      688 ps
West stage to east stage, about 150 um                    1,078 ps
Registered completion to payload address                  973 ps
Register port inputs and outputs              2,000 ps    2,967 ps
============================================  ==========  ==================

The registered-completion path ends at a payload macro, so it loses 50 ps of
early macro clock and 55 ps of derated setup (1,078 - 50 - 55 = 973 ps). In
general a path into a macro loses that macro's assumed clock latency and a
path out of it gains the same. The register port budget is 40% of the 5 ns
``reg_clk`` period (5,000 - 33 - 2,000 = 2,967 ps). Each clock-domain crossing
is bounded by ``set_max_delay -ignore_clock_latency`` of one destination
period, with ``set_false_path -hold``, because a synchronizer or the
handshake, not the clock relation, makes the transfer safe. Figures that
involve a macro are estimates.

15 Size and floorplan
=====================

15.1 Cell count
---------------

The plan's estimate below is for 16 entries per queue. Tags and comparators
grow with the entry count and the age matrix with its square (N(N-1)/2 flops
per queue). The first synthesis of the full RTL (runs r01 and r02) measured
79,024 cells and 8,620 flops at 16 entries and 70,749 cells and 7,938 flops at
12 entries, before scan, tree and repair. The rename unit takes about 45,000
of them against about 18,000 estimated, mostly in the reader counts (about
18,500 cells for 256 counters that move by up to two in each direction per
cycle) and the region state (about 8,500).

===================================================  ======  =======
Unit                                                 Flops   Cells
===================================================  ======  =======
Command input, instruction buffer control            300     1,500
Decoders and sequencer                               500     3,500
Map, vectors, allocation                             1,400   7,000
Reader counts (256 x 8 bits)                         2,048   9,000
Reorder-buffer control                               300     2,000
Queues (4 x 16)                                      2,500   17,000
Issue registers and credits                          320     1,000
Fill stages                                          578     800
Register port and synchronizers                      400     1,500
Tree, repair, scan and hold cells                            6,000
Total                                                8,300   49,000
===================================================  ======  =======

15.2 Sizing parameter
---------------------

``QUEUE_ENTRIES`` is even and accepted from 12 to 32, and throughput must
hold across that range. The size is set by ``QUEUE_ENTRIES_DEFAULT`` in the
package ``idu_pkg`` alone, which synthesis and the testbench both read. An
odd size or one outside the range stops synthesis and every simulator build
at elaboration. The value used is 12, the accepted size that comes nearest
50,000 cells, because every accepted size exceeds it. The record of
the first synthesis run in runs/ gives the cells per unit. The cell area, clock sinks and hold-buffer budget follow from that
value before the outline is fixed.

15.3 Core area
--------------

The 8,300 scan flops of 0.36 um2 (SDFHx1) take about 3,000 um2. The other
40,700 cells, at an assumed average of 0.083 um2, take about 3,400 um2, for
about 6,400 um2 of cells. The macros take 3,626 um2 (2 x 16.72 x 42.0,
6 x 8.36 x 28.0 and 8 x 6.08 x 16.8 um). At 52% utilization the core needs
(6,400 + 3,626) / 0.52, about 19,300 um2, which at 1.2 wide to 1 high gives
about 152 x 127 um. This is the plan's estimate. The floorplan script sizes
the core from the synthesized area instead: with 8,433 um2 of cells, 599 um2
for scan and 140 um2 of taps the trial floorplan of run r04 is a die of 176.7
x 147.2 um.

The outline was fixed at RTL freeze from the cell area measured after the
tree, repair and hold cells: 10,088.6 um2 at the global route of run r05,
plus 187.3 um2 that synthesis gives for the last RTL changes, or 10,275.9
um2. With 3,626.1 um2 of macros and 151.9 um2 of taps, 52% utilization at
1.2 wide to 1 high gives a core of 27,024 um2 and a die of 184.896 x 154.032
um. The Shikoku-IDU floorplan note gives the bands, macro positions, pins and
power grid.

16 Verification
===============

16.1 Bench runs
---------------

A self-checking testbench runs the RTL and the netlists with models of the
four engines and the management controller, and checks the results against a
reference model. The engine models obey the engine contract of the Shikoku-IDU
interface, section 4, and are reset with the core. A passing run ends with the line
``BENCH PASS``. The runs are listed in the table below.

============  ================================  ==================================================
Run           Arguments                         Content and pass criterion
============  ================================  ==================================================
workload      ``+test=workload``                500 dependency-free pairs back to back, spread evenly over the engines, with engine latencies at the 29-cycle bound. Prints ``FIGURE stream_cycles N`` (last issue cycle minus first acceptance cycle), at most 520. Gives the activity for power.
latency       ``+test=latency``                 One simple instruction on an idle unit for each engine. Prints ``FIGURE issue_latency_cycles N`` (worst case), at most 10.
chain         ``+test=chain``                   Dependent chains within and across engines, issue exactly 3 cycles after the producer's completion, both operations of a pair into one queue, a completion in the cycle its dependent is dispatched, back-to-back dependent pairs, two writes to one buffer in a pair, a full queue without credits (back-to-back pairs and single operations a few cycles apart), and an operation held for space that enters rename in the cycle after the select of the oldest entry frees room.
random1       ``+test=random +seed=1``          Random programs with dependencies, simple and compound, against the reference model.
random2       ``+test=random +seed=2 +slow=1``  As random1 with engine latencies up to 29 cycles and stalls, so credits run out and queues fill.
compound      ``+test=compound``                Compound expansion, simple and compound instructions in both orders with dependencies across them, sequence-table writes meeting expansion reads, a simple and a compound instruction behind a rename hold with the rows one cycle after the simple operation.
pressure      ``+test=pressure``                Region pressure, a 200-pair loop rewriting one buffer, over 200 pairs writing one buffer twice, 128 operations naming one region in all three sources behind a slow one, and a region sweep that gives every region 64 readers at once and allocates every region at least twice. The free count returns to 192 when idle.
core_reset    ``+test=core_reset``              ``core_rst_n`` alone in mid-traffic and mid-access, ports checked from 4 cycles after the pin, a command in the first cycle ``cmd_ready`` is back, register accesses during and right after.
reg_reset     ``+test=reg_reset``               ``reg_rst_n`` alone at each phase of a write and a read, command and fill traffic unharmed, an access in the first ``reg_clk`` cycle after it ends.
regport       ``+test=regport``                 Every register, unmapped addresses, table loading through the window, row increment and wrap, ``STATUS`` busy while pairs wait in the instruction buffer.
fill          ``+test=fill``                    Fill bus latency, data, gaps, and a core reset mid-stream with beats dropped at both ends.
memorder      ``+test=memorder``                A store and a load of one address, linked by a buffer and unlinked, in both orders. The linked pair issues in order.
============  ================================  ==================================================

Throughout every run the testbench asserts that no reader count is
decremented at 0 or exceeds 128, and that ``iss_E_valid`` is high for exactly one cycle per
operation.

16.2 Project checks
-------------------

The sign-off command covers simulation, equivalence, crossings, timing,
physical checks and IR drop. The project's own scripts cover the rest, as
listed below.

==============================  ===============================================
Check                           Pass criterion
==============================  ===============================================
Scan shift simulation           A pattern shifted through each of the 9 chains comes out unchanged after the chain length
Four-state simulation (Icarus)  ``cmd_ready``, ``iss_E_valid``, ``fill_out_valid`` and ``reg_ack`` are never unknown after reset
Skew and insertion              At every flop and all 30 macro clock pins, skew at most 80 ps and insertion at most 350 ps
Hold-buffer share               Hold buffers at most 10% of cell area
SLVT share                      SLVT cells at most 32% of cells
Floorplan check                 Utilization, keep-outs, pin sides and order, macro orientation, chains, routing layers, no macro under the fill rows
Fill-bus pin positions          Bit i of ``fill_out_data`` at the height and on the layer of bit i of ``fill_in_data``
==============================  ===============================================

The runs and checks that were made, and their figures, are recorded in runs/
and summarized in the README.
