..
   ---------------------------------------------------------------------------
   design_review.rst   Review findings on the plan and their coverage
   ---------------------------------------------------------------------------

==========================
Shikoku-IDU design review
==========================

1 Findings
==========

The plan was reviewed against the requirements before any design work, by
working concrete cases through it step by step and recomputing its budgets.
The first review found R1 to R14, and a second review of the corrected plan
found S1 to S4. The plan of release 1.1, which adds the engine stall counters
by a functional ECO on the routed release 1.0 database, was reviewed in the
same way and gave E1 to E8; the review of the first ECO attempts (r17)
gave E9 to E12. The specification and the ECO flow carry every
fix. The findings, their
fixes and the bench runs or project checks that cover them are listed in the
table below, with the run names of the specification, section 16. Later work
that changes the architecture is reviewed in the same way and added here.
Mutants of the sign-off's draws that no bench run can catch are listed as U1
to U5, with the reason in place of a fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Shown failing
   * - R1
     - Pair k maps buffer B1 to a new region at the end of REN2 while
       pair k+1 reads the map in REN1 in the same cycle and gets the old
       region. A consumer of B1 issues before its producer. A loop that
       rewrites one buffer marks the old region dead twice and the new
       one never, so about 190 such pairs use up every free region and
       rename hangs.
     - Serious
     - REN1 forwards from the destinations of the pair in REN2 and of the
       older operation of its own pair, and the youngest match wins. The
       next two free regions are picked one cycle early.
     - chain (back-to-back dependent pairs), pressure (200-pair loop,
       free count back to 192)
     - yes: without forwarding from REN2 or within the pair, 9 runs fail
   * - R2
     - With the reorder buffer empty at head h, REN2 writes row h on the
       edge at which the read-ahead samples it. The new entry is judged
       on the old row, retires at once and underflows the reader counts of
       stale sources.
     - Serious
     - A head register is valid only if its read was issued after the
       row's write, and a write into the head pair is forwarded from
       REN2. The instruction buffer's read pointer follows the same rule.
     - latency, workload (both buffers wrap), reader-count assertion in
       every run
     - yes: with a row written at the read-ahead edge counted valid, chain and reg_reset fail
   * - R3
     - In the pair {load into B1, compound instruction whose first row
       reads B1} the sequence streamed while the older load waited, so
       the consumer was renamed before the load.
     - Serious
     - Operations leave the decoders in program order. The older simple
       instruction goes alone in lane 0 during the sequence-table read.
     - compound
     - yes: with the older simple instruction held behind the sequence,
       compound fails
   * - R4
     - Counting every source slot lets 128 operations hold 384 reads of
       one region. At 256 reads the 8-bit count wraps to 0 and the region
       is freed while it is still read.
     - Serious
     - Each distinct source region of an operation is counted once, so a
       count never exceeds 128.
     - pressure (128 operations naming one region in all three sources
       behind a slow one)
     - yes: with a count per source slot, pressure fails
   * - R5
     - With 8 credits an engine issues at most 8/(L+3) operations per
       cycle, so the 1,000-operation stream misses 520 cycles for engine
       latencies above 13.
     - Serious
     - 16 credits. The interface states the 29-cycle engine latency bound
       under which the stream figure holds.
     - workload (engine latencies at 29 cycles)
     - yes: with 8 credits, workload gives 1,003 cycles
   * - R6
     - A region freed from its reset mapping is still ready and retired.
       As a store's tag it is freed again while the store is in flight,
       and as a destination it lets consumers issue before the producer.
     - Serious
     - Allocation clears ready, retired and dead (a tag is set dead) and
       wins over a free of the same region in that cycle.
     - random1, random2, pressure (region sweep: every region allocated
       at least twice)
     - yes: with ready and retired kept at allocation, 6 runs fail
   * - R7
     - Engines that run on through a core reset deliver completions for
       operations issued before it. Credits rise above 16 and ready bits
       of reallocated regions are set.
     - Serious
     - ``core_rst_n`` is the reset of the whole core and also resets the
       engines, the load DMA and the scratchpad.
     - core_reset
     - yes: with engine models that run on through a core reset,
       core_reset fails
   * - R8
     - With the core-side acknowledge level reset by ``core_rst_n``, a
       core reset in mid-handshake dropped ``reg_ack`` while ``reg_req``
       was high, and the access could be performed twice.
     - Serious
     - The core-side handshake flops are reset by ``reg_rst_n``
       synchronized into ``core_clk``. An access waits for the core reset
       to end, and ``reg_rdata`` is held in ``reg_clk`` flops.
     - core_reset, reg_reset
     - yes: with the handshake or SEQ_ROW reset by core_rst_n, core_reset fails
   * - R9
     - A core reset dropped fill-bus beats from a load DMA that was not
       in reset.
     - Serious
     - The load DMA is reset by ``core_rst_n`` with the unit. The fill
       data stages have no reset, and ``reg_rst_n`` does not touch the
       fill bus.
     - fill, reg_reset
     - yes: with the fill valid stage not reset, fill fails
   * - R10
     - The timing budget left out the macros' assumed clock latency, and
       the plan counted 16 macro clock pins where the register files'
       separate read and write clocks make 30.
     - Minor
     - The budget subtracts the early macro clock. The clock plan and the
       skew and insertion check cover all 30 pins.
     - Skew and insertion check (lists all 30 macro clock pins)
     - yes: with one macro's write clock cut in the placed database, the
       report fails on that pin
   * - R11
     - The fill bus ran over the reorder-buffer macros, which block M1 to
       M4, leaving M6 alone for 289 wires across them.
     - Minor
     - The reorder-buffer macros sit beside rename, north of the fill-bus
       rows.
     - Floorplan check (no macro under the fill-bus rows)
     - yes: with a reorder-buffer macro moved 10 um south into the
       fill-bus rows, the floorplan check fails
   * - R12
     - The queue size rule was linear, but the age matrix grows with the
       square of the entry count, so 32 entries give about 69,000 cells
       and 11,800 flops.
     - Minor
     - The size estimate models the square. Area, clock sinks and hold
       budget follow the chosen ``QUEUE_ENTRIES``.
     - First synthesis run record (cells per unit)
     - no: a run record holds no fault to plant. The queue flops of r01
       and r02 (714 at 16 and 540 at 12 entries) cannot tell the square
       from a line. ``make synth QUEUE_ENTRIES=32`` at d7e7c07 gave 1,575
       per queue, exactly the 151 + 29N + N(N-1)/2 of the queue's
       registers, and a count off that sum would show the estimate wrong
   * - R13
     - Synchronized resets act late, so ``cmd_ready`` and ``reg_ack``
       could stay high for some cycles after a reset pin falls, with no
       stated bound.
     - Minor
     - The specification states that a reset acts within 4 cycles of its
       clock (2 synchronizer flops and 1 distribution stage).
     - core_reset, reg_reset
     - yes: with a third synchronizer flop in every reset, core_reset
       fails; reg_reset passes on it
   * - R14
     - The requirement's "issues" could mean selection or the port, which
       differ by two cycles.
     - Minor
     - Issue means selection in the cycle after the completion is
       registered. The port shows the operation 3 cycles after the
       completion port.
     - chain
     - yes: with the select waiting for the stored ready bits, chain
       fails
   * - S1
     - Two writes to one buffer in one pair leaked a region. The older
       operation's allocation cleared the dead flag that the younger
       operation's rename set in the same cycle, so the region was never
       freed and rename hung after about 191 such pairs.
     - Serious
     - The dead mark overrides the clear from the allocation.
     - pressure (over 200 pairs writing one buffer twice)
     - yes: with the dead mark lost, pressure stalls
   * - S2
     - A load could overtake an earlier store to the same memory address,
       because only scratchpad buffers are tracked.
     - Serious
     - Memory order is specified as free unless linked by a buffer (the
       earlier operation names a destination buffer and the later one
       names it as a source). Stores may name a destination.
     - memorder
     - yes: with a store's destination dropped, memorder fails
   * - S3
     - A region waiting in the allocation register still met the free
       condition, was returned to the free vector and could be allocated
       twice.
     - Serious
     - A picked region's free bit is cleared on pick, and the dead flag
       is cleared when a region enters the free vector.
     - random1, random2, pressure
     - yes: with the dead flag kept when a region enters the free
       vector, random1, random2 and pressure fail
   * - S4
     - A core reset alone corrupted a register access in progress,
       because the window row and low word and the read data were reset
       by ``core_rst_n``.
     - Serious
     - Those registers and a core-side read-data holding register are
       reset by ``reg_rst_n`` synchronized into ``core_clk``.
     - core_reset
     - yes: with the window and read-data registers reset by
       ``core_rst_n``, core_reset fails
   * - U1
     - Mutant of the default draw. Bit 2 of the constant 0 that REN2 stores
       for an unused source region is inverted.
     - None
     - None needed. Every reader masks an unused source: the queue stores
       region 0 by the source count, and the reader counts and retirement
       use the source mask. The bit reaches only the reorder-buffer macro's
       write data, where the sign-off's proof stops, so the mutant stays a
       survivor.
     - No run, because no port changes
     - no: equivalent at the ports
   * - U2
     - Mutant of the default draw. The region term of the rename hold is
       stuck at 0, which matters only below 6 free regions.
     - None
     - None needed. About 200 regions at most are outside the free vector:
       the 64 mapped when the oldest operation in flight was renamed, 128
       held by operations in flight, 2 in the allocation register and those
       of the last few retirements on their way back. The free count lags by
       at most three cycles of entries, so it stays above 30. The term is
       kept as a safeguard.
     - pressure (194 regions outside the free vector, free count down to 60,
       the extremes of all runs)
     - no: unreachable
   * - U3
     - Mutant of the draw with seed 2. The low prefix term that joins
       regions 220 and 221 in the one-hot pick is stuck at 0, which matters
       only while no region below 220 is free.
     - None
     - None needed. With about 200 regions at most outside the free vector
       (row U2), a region below 220 is always free.
     - pressure (the region sweep lifts the lowest free region to 130, the
       highest of all runs)
     - no: unreachable
   * - U4
     - Mutant of the draw with seed 2. Bit 22 of the next value of
       ``PAIR_COUNT`` is stuck at 0.
     - None
     - None needed. The bit first rises at the 4,194,304th pair accepted
       after a core reset, and the counter is read-only. A run would take
       about 4.2 million cycles, over 100 s at the bench's 40,000 cycles per
       second, against 40 s for all twelve runs.
     - regport (every counter from reset), no run past bit 21
     - no: out of reach of a bench run
   * - U5
     - Mutant of the draw with seed 2. The read enable of the matrix queue's
       odd payload macro is stuck at 1.
     - None
     - None needed. The extra reads fall in cycles without a request in
       that bank. The issue register loads only in the cycle after a select
       and then takes the selected bank, whose read is enabled as before, so
       no port changes. The sign-off's proof stops at the macro's enable pin,
       so the mutant stays a survivor.
     - No run, because no port changes
     - no: equivalent at the ports

   * - E1
     - A stall condition of "every source ready or woken" without the
       credit exists on no net of release 1.0, so the ECO would copy every
       wakeup comparator: about 1,750 cells per queue, 7,000 in all, which
       takes the drop from 1.90% to about 2.06% and loads the
       completion-region flops of the wakeup loop.
     - Serious
     - The condition reads flops only (valid, stored ready bits, zero
       credits with none returning). A source woken in cycle t counts from
       t+1.
     - The synthesized difference (``reports/eco_diff.txt``: 136 registers
       and 706 gates, 226 gates of the old read multiplexer removed), the
       cells-added goal and the drop of the ECO's sign-off run
     - yes: with the woken term in the condition, chain fails on its exact
       count (``make stall-check-faults``)
   * - E2
     - Counted from the issue port alone, an engine with 16 credits and
       20 independent operations is out of credits in cycles 16 to 31 but
       holds 16 operations at its port only in cycles 17 to 31, so a bench
       bound built that way fails once per episode on correct RTL.
     - Serious
     - The specification defines the term from the ports as issues through
       t+1 less completions through t-1 equal to 16.
     - Exact counts for all four engines in regport, chain, core_reset and
       reg_reset; the port bound on every read in every run
     - yes: with the issue-port definition in the RTL, regport, chain,
       core_reset and reg_reset fail
   * - E3
     - About 130 new sinks near the register port cannot all join start
       leaves within 25 sinks, so new leaf buffers are needed, and the
       frozen clock tree check fails on tree cells that the plan did not
       list. Loaded leaves also move paths outside the repair.
     - Serious
     - Added clock buffers and sinks are listed as exceptions of the frozen
       start, with their reason, and counted in the size goal. Repair and
       the clock report cover every sink of a leaf whose load changed.
     - The sign-off frozen check and ``make stall-clock-report`` on the
       ECO's database
     - yes: without the exceptions, the frozen check fails on 144 clock tree
       changes (8 leaf buffers, 136 sinks)
   * - E4
     - The final database has every free site filled, and the incremental
       global and detailed route had failed twice on this block (3.2 and
       1.5 million violations).
     - Serious
     - The ECO starts from the routed database before fill, runs no
       extraction before routing (which drops every router patch, the cause
       of r10's and r12's failures), destroys the wires of every net whose
       pins changed and routes those nets again. The round was tried on a
       trial patch first (``runs/r16_eco_trial_round.rst``).
     - r16 (trial round in a window: no router marker, three corner-spacing
       markers at sign-off); r17 (three rounds on the stall patch, each
       stopped on router markers); r18 (the round on the spread placement,
       whose router markers the sign-off routing, DRC and LVS checks do not
       find)
     - yes: the in-place detailed route of the trial's nets built its first
       iteration over the whole die and was stopped (r16, first attempt)
   * - E5
     - The requirements sign a design off on one ``make signoff`` from a
       clean checkout, ECOs included, and the plan's ``eco`` target was
       already the release 1.0 threshold-swap stage.
     - Minor
     - ``make signoff`` signs off release 1.0 and then the ECO level, whose
       targets are ``stall-eco`` and ``signoff-stall-eco``.
     - The release run of ``make signoff``
     - no: nothing to plant
   * - E6
     - The bench already has twelve runs, the sign-off command's maximum.
     - Minor
     - The directed stall cases go into existing runs.
     - The sign-off design check on the ECO level
     - no: not planted
   * - E7
     - A counter flop on the reg_clk chain would mix clock domains in one
       chain.
     - Minor
     - New flops join the nearest core_clk chain (0 to 7), and the chain
       list is rewritten.
     - ``make stall-check-scan`` (shift through all nine chains of the
       ECO's database) and the floorplan check's chain items
     - no: not planted
   * - E8
     - The tree stage's estimate under-reads the routed clock slew at TT by
       up to 19% on short leaves.
     - Minor
     - New leaves follow the release 1.0 rule, 50 ps at SS on the estimate.
     - ``reports/eco_clock_leaves.txt`` of the ECO round and the clock slew
       of the ECO's sign-off run
     - no: not planted
   * - E9
     - Every new register of a module started on one point, the centre of
       its module's registers, and the gates followed their nets: 812 of
       r17's 903 new cells sat in one 20 um square beside the register
       port, whose two densest 10 um bins the new cells filled by 40% (0.83
       and 0.80 in all). The router kept 345 of its 586 markers there, and
       the 32-bit ripple carry of each counter, ten levels of logic, missed
       setup at SS by 55.3 ps there.
     - Serious
     - The new cells are placed by a global placement of their own with
       every start cell fixed, at a target density of 0.2, and legalized
       from there. The round judges the placement before any routing: no
       10 um bin that the new cells fill by 1% or more may exceed a density
       of 0.70, and every path through a new cell keeps 40 ps at SS on the
       global-route estimate. The counters count by bytes, with a
       registered flag per lower byte that holds (byte = 8'hFF).
     - ``reports/eco_placement.txt`` and ``eco_new_cell_paths_grt.txt`` of
       the round; ``make stall-check-placement`` on the final database;
       the bench's exact counts (stall_exact, stall_wake)
     - yes: r17's round-3 database fails the placement report (0.826), and
       ``make stall-check-placement-selftest`` moves the new cells onto one
       point and requires the report to fail
   * - E10
     - The round's own router count and the sign-off checks disagree: r17's
       router reported 586 markers after its last iteration, the sign-off
       routing check and the DRC deck none on the same wires.
     - Serious
     - The round classifies the markers by type and layer and goes on; the
       sign-off routing, DRC and LVS checks of the finished database decide
       (run record r18, section 4). ``ECO_RECHECK=1`` runs the router's
       checker afresh in every square that holds a marker, on the result
       and on the start, and stops on a marker that the start does not
       hold.
     - ``reports/eco_marker_classes.txt`` of the round; the sign-off
       routing, DRC and LVS checks of the ECO's database
     - yes: the fresh check finds new markers round one new cell moved by a
       site (``make stall-recheck-selftest``)
   * - E11
     - Two start pins (``u_queue_vec...tag[9]/SI`` and
       ``u_rename.u_reader_counts.count[521]/SE``) have no access point in
       the router's second iteration of every in-place ECO route. Their
       neighbours within a row and a micron are all start cells and their
       nets keep their wires, in r17 and again on r18's different
       placement, so neither new neighbours nor rewired scan nets cause it.
     - Minor
     - The round takes those nets' wires off and routes again, at most five
       times, as the sign-off command's own notes on ECO routing advise.
     - The round's ``reports/eco_route_inplace.log``
     - no: the loss comes from the router's session, not from the edits
   * - E12
     - The patched bench reads the four counters at the end of every run,
       which added 200 ns of register reads to the workload run (1,692.6
       against 1,492.6 ns). The sign-off power averages over the whole run,
       so r17 read 37.5 mW against release 1.0's 39.2 mW while the energy
       rose from 58.6 to 63.5 nJ, and the drop rested on that lower power.
     - Serious
     - The bench prints the end of each test's own traffic
       (``FIGURE power_window_end_ns``), and the ECO level's power window
       ends there.
     - The power and drop figures of the ECO's sign-off run
       (``workload_ns``)
     - yes: without the window, r17's sign-off run read 37.5 mW over
       1,692.6 ns

2 Showing that each run detects its fault
=========================================

A passing run shows only that the fix works, not that the run would catch the
fault. The run or check of each finding is therefore shown failing once with
that fix disabled, and the result is entered in the last column. Bench runs
use a scratch copy of the RTL with the RTL assertions left out. The faults of
R1, R2, R4 to R6, R8, R9 and S1 were planted one at a time and the twelve runs
repeated on each.

The faults of R3, R7, R13, R14 and S2 to S4 are kept as patches to the
sources, and those of R10 and R11 as damage scripts for the placed database,
in tests/cases/review_faults. ``make check-review-faults`` plants each fault
on its own scratch copy and runs only the covering runs or check item of its
row, which must pass on the clean sources and fail on the fault. At commit
d7e7c07 it caught all nine rows in 666 s. R7's fault is planted in the
bench's engine models, because the fix is the reset of the whole core that
those models stand for. R13's fault fails core_reset only. In reg_reset the
core side of the port, whose reset counts ``core_clk`` cycles, drops the
acknowledge in time, so ``reg_ack`` still falls within 4 ``reg_clk`` cycles.
The placed database has no clock tree and fails the report's skew and
insertion items, so R10 judges only its list of 30 macro clock pins.
