..
   ---------------------------------------------------------------------------
   r18_eco_spread.rst   Release 1.1 ECO with the new cells placed by cause
   ---------------------------------------------------------------------------

=================================================
r18: stall counter ECO, new cells spread by cause
=================================================

1 Cause and changes
===================

The three routing attempts of r17 ran on one placement, in which every new
register of a module started on one point, the centre of its module's
registers, and the gates followed their nets. 812 of the 903 new cells sat
in one 20 um square beside the register port. The router kept 345 of its
586 markers there, and the counter carry missed setup at SS by 55.3 ps
there. r18 changes, all in one round:

1. Placement (``eco/stall_counters/apply_cones.tcl``): the new cells are
   seeded from their nets as before, then placed by a global placement of
   the new cells alone with every start cell fixed, at a target density of
   0.2, and legalized with the start cells locked (largest move 3.0 um).
2. Judgement before routing (``eco/placement_report.tcl``,
   ``eco/eco_round.tcl``): the new cells' bounding box, the densest 10 um
   bin that the new cells fill by 1% or more against a limit of 0.70, and
   the worst setup slack at SS of any path through a new cell on the
   global-route estimate against the 40 ps margin that release 1.0 kept
   between that estimate and the sign-off figure (r11). The round stops
   before the detailed route when either fails.
3. Counter structure (``eco/stall_counters/rtl.patch``): each counter
   counts in four bytes, with a registered flag for each lower byte that
   holds (byte = 8'hFF), so that no carry passes more than one byte in a
   cycle (section 2). The bench's exact counts are unchanged and pass.
4. Power window (``eco/stall_counters/tb.patch``,
   ``signoff/shikoku_idu_stall.toml``, section 5).
5. Router markers (section 4): the round classifies them and goes on; the
   sign-off routing, DRC and LVS checks decide.

2 Counter path
==============

r17's worst path, read on its final database with its extracted parasitics
at SS (``eco/path_breakdown.tcl``):

.. code-block:: text

   endpoints                          u_regport.u_core.stall_counter*/D
   launch_clock_pin                   u_regport.u_core.stall_counter[96]$_DFF_P_/CLK
   logic_levels                       10
   cell_delay_ps                      1023.0
   wire_delay_ps                      40.1
   launch_clock_latency_ps            314.0
   slack_ps                           -55.3

The 32-bit increment was mapped as a ripple of seven OR5x1 cells, an OR3, a
NAND2 and an AND3 from bit 96 to bit 126, 85 to 108 ps each at SS with
loads of 6 to 13 fF. The cells cost the time, 1,023 ps with the launch
flop's clock-to-output of 127.6 ps, against 40.1 ps of wire; the launch
flop's leaf was also 35 ps later than the capture's after pessimism
removal. Spreading the cells shortens the wires only, so the carry could
not keep the 40 ps margin on any placement, and the structure changed as
step 3 says. With bytes, the carry into a byte is the registered flag ANDed
with at most three registered flags, and the increment spans eight bits.

3 Placement trials at global route
==================================

The edits and the incremental global route of the round were run on
release 1.0's database with ``ECO_STOP_AFTER=global_route``, which writes
the database and the reports and stops before the detailed route. Only the
placer's target density differs between the trials (4 to 6 threads).

=======  ==============  ============================  ===================  ========  =============================
Trial    Target density  Densest new-cell bin          Most new cells in a  Overflow  Worst slack through a new
                         (new cells' share)            10 um bin                      cell, global route, SS
=======  ==============  ============================  ===================  ========  =============================
r17      (one point)     0.826 (0.406)                 260                  0         --
1        0.62            0.788 (0.359)                 282                  0         +254.4 ps
2        0.30            0.718 (0.134)                 156                  0         +254.4 ps
3        0.20            0.666 (0.080)                 103                  0         +261.8 ps
=======  ==============  ============================  ===================  ========  =============================

The placer counts a fixed cell at the target density, so new cells may
fill the target times the free share of a bin; at the stock 0.62 they
filled a third of the densest bins. The report of trial 3:

.. code-block:: text

   new_cells                      1167
   new_cells_bbox                 10.3 11.3 179.5 150.9 um (169.2 x 139.6)
   block_mean_density_outside_macros 0.467
   densest_bin_of_block           0.813
   bin_density_90th_percentile    0.584
   bins_with_new_cells            53
   densest_new_cell_bin           0.666 (bin at 150, 140 um, 65 new cells)
   most_new_cells_in_a_bin        103
   densest_new_cell_bin_limit     0.700
   PASS

The bounding box spans the die because the four queue flags stay in their
queues; the counters and the read multiplexer take the bins from x 120 to
170 um, y 100 to 150 um. Release 1.0 alone reads a mean of 0.462 outside
macros, 0.568 at the 90th percentile and 0.813 in its densest bin, beside
the macro pins. The same report on r17's round-3 database reads 0.826 at
(150, 130) um, where the new cells fill 41% of the bin, and fails, as does
``make stall-check-placement-selftest``, which moves every new cell onto
one point of the final database.

The worst path through a new cell on the estimate is a read-multiplexer
path from the register port's address register (reg_clk) into
``read_data``, whose delay limit leaves +261.8 ps. The new cells add 210
hold buffers on the placement estimate (5,801 to 6,011), most of them on
the short scan hops behind the 119 start flops that the spread registers now
follow, against 5 in r17.

4 Round
=======

``make stall-eco THREADS=12`` ran trial 3's placement through the round.

.. code-block:: text

   1167 instances added, 225 removed, 1890 nets to route again
   incremental global route: 1879 nets rerouted, no overflow
   worst setup slack at SS through a new cell on the global-route estimate: 261.8 ps
   1679 nets without wires go to the detailed router
   iteration 0: 2728, 1: 552, then DRT-1231 on the two pins of r17; restart:
   3284, 1089, 1052, 588, 549, 537, and 537 in every iteration from 5 to 64

The same two pins as in r17 lost their access points in the second
iteration, on a placement of the new cells that shares nothing with r17's.
Both lie far from the patch (56, 30 um and 77, 46 um); all their neighbours
within a row and a micron are start cells, and their nets
(``_018537_``, 9 pins, and ``net2761``, 64 pins) keep their wires. So
neither a new neighbour nor a rewired scan net causes it; the pins lose
their access in the router's session, and the round's restart with their
wires off stays (review row E11).

The 537 markers after the last iteration, by class (``reports/eco_marker_classes.txt``):

.. code-block:: text

   Short on M2 233, Short on M3 7, Short on M4 2, Cut Short on V2 3
   Metal Spacing on M2 134, on M3 15, on M1 17
   Lef58EolKeepOut on M2 90, on M3 10, on M4 3
   Lef58SpacingEndOfLine on M2 13, on M3 2
   Lef58CutSpacingTable on V3 4, V4 1, V5 3
   in 103 squares of 10 um; 56 in the square at 140, 110 um

The router did not change one of them in 60 iterations. To see whether they
are in the wiring that the round writes, the router's checker was run
afresh (``drt::check_drc``, ``eco/marker_recheck.tcl``) on the written
database in each of the 103 squares, widened by 1 um, and on release 1.0's
database in the same squares:

.. code-block:: text

   markers of the fresh check on the result        456
   markers of the fresh check on the start         442
   markers of the result not in the start           15

In the square at 140, 110 um the router reported 56 markers; the fresh check
of the written wiring found 4, end-of-line and spacing markers of one start
net (``_026361_``), which release 1.0's database holds identically. The 442
markers that the start also holds are the start's own: release 1.0 passed
the sign-off routing check, the DRC deck and LVS with them. The 15 others
are one corner-spacing marker between a start net and a new leaf net on M4,
end-of-line and spacing markers of three single nets that the round routed
again, and one end-of-line marker of a start clock leaf on M3. The sign-off routing check, which reads the wiring back and
checks it in tiles, and the DRC deck and LVS on the GDS decide whether any
of them is a violation; r17's best database, with 586 router markers,
passed all three. How the sign-off routing check differs from a bare check
in a box, beyond the tile edges that it leaves out, was not found out. The
round therefore writes its result with the markers classified, and
``ECO_RECHECK=1`` adds the fresh check (18 minutes, both sessions), which
would stop it on any marker of the result that the start does not hold;
that check finds new markers when one new cell is moved by a site
(``make stall-recheck-selftest``).

5 Power window
==============

The patched bench reads the four counters at the end of every run, which
added 200 ns of register reads to the workload run: r17's sign-off power
averaged 63.5 nJ over 1,692.6 ns (37.5 mW), release 1.0's 58.6 nJ over
1,492.6 ns (39.2 mW). The energy rose with the new cells and the reads, and
the power fell with the longer, quieter window. The bench now prints
``FIGURE power_window_end_ns`` at the end of each test's own traffic (1,483.9
ns in the workload run), and the ECO level's power and drop use the window
up to it. The stall counters stay at zero in the workload run, because no
operation there waits ready without a credit; their 148 flops are clocked
in every cycle of the window. Of the bench runs, chain, regport and reg_reset
count stalls (2,965, about 500 and about 550 a counter).

6 Development sign-off
======================

The round of section 4 stopped on its router markers under the rule of
3c978ba. Its routed database was taken on as the round's output under the
rule of d3e05ff (markers classified, sign-off decides), and
``make signoff-stall-eco THREADS=8`` ran the threshold-swap stage (one hold
swap), the finish stage, the views, every own check of the ECO level and
the sign-off run on it.

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 396 s
         fail pending/setup/func/SS: nothing fails under the pending row
         shikoku_idu_stall:slack:setup/func/SS: remove the row
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        6 of 6 items passed
   OPEN  record       runs/signoff.csv has no row for shikoku_idu_stall
   figures: setup_slack_ns=0.015953 hold_slack_ns=0.006069 power_mw=39.664
            workload_ns=1483.87 workload_energy_nj=58.856 ir_drop_pct=1.8999
            cells_added=1167 cells_removed=225 cells_moved=0 nets_rerouted=2248
            router_violations=0 cell_area_um2=10808
   SIGNOFF FAIL shikoku_idu_stall (not signed off): 27 passed; failed: slack;
         open: record

=========================  ============  ==================  ==================
Figure                     r15 (v1.0)    r17, attempt 3      r18
=========================  ============  ==================  ==================
Setup at SS                +16.1 ps      -55.3 ps            +16.0 ps
Hold (worst corner)        +4.5 ps       +5.4 ps             +6.1 ps
Power                      39.25 mW      37.53 mW            39.66 mW
Workload window            1,492.6 ns    1,692.6 ns          1,483.9 ns
Static drop                1.90%         1.89%               1.90% (13.3 mV)
Cells added, removed       --            903, 226            1,167, 225
Nets routed again          --            1,796               2,248
Router markers, sign-off   0             586, 0              537, 0
=========================  ============  ==================  ==================

Of the own checks, the four-state check failed: Icarus refused the
counters' loop form (a loop variable in the index of a two-dimensional
packed array inside ``always_comb`` and ``always_ff``). Every other own check
and self-test passed, among them the scan shift through all nine chains,
the views and their read-back (setup 15.9 ps at SS, hold 6.1 ps at FF), the
fill bus at SS and FF, the LEF comparison with release 1.0 (1,280 pins, none
changed) and the placement report. The counters now take a generate form
with constant indices, which passes the four-state check on the patched
sources and gives the same bench results; synthesis maps it to 75,064 cells
against 75,074, so the release run builds the ECO level again from it.

.. figure:: pictures/r18_route.png
   :width: 600

   r18's release database after the finish stage, new cells ringed:
   the counters and read multiplexer spread over x 120 to 170 um, y 100 to
   150 um beside the register port; the other rings are the queue flags,
   leaf buffers and hold buffers.

7 Release run
=============

A clean clone at d3e05ff with an empty build folder built release 1.0 to
its GDS and views (``make finish views THREADS=12``), with r15's figures
(setup +16.1 ps at SS, hold +7.1 ps in the stage session). The clone was
then brought to b8e1892, whose changes touch no input of release 1.0's
stages, and ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` ran there: release
1.0's sign-off (SIGNOFF PASS, 27 checks, ``runs/signoff.csv`` unchanged),
then the ECO level from its synthesis with the counters' generate form.

.. code-block:: text

   889 cells added by the netlist difference (148 registers, 741 gates)
   1158 instances added, 225 removed, 1882 nets to route again
   densest new-cell bin 0.662 (limit 0.70); worst path through a new cell
     on the global-route estimate +297.9 ps (margin 40 ps); no overflow
   router: 2778, 606, DRT-1231 on the same two pins, restart: 3337, 1152,
     1042, 599, 541, and 541 from iteration 4 to 64 (2,834 s, 34.7 GB)
   threshold swaps: after the ECO setup 16.0 ps at SS, hold 6.1 ps
   SIGNOFF PASS shikoku_idu_stall: 28 passed; not applicable: lock,
     antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.016007 hold_slack_ns=0.008586 power_mw=39.656
     workload_ns=1483.87 ir_drop_pct=1.8999 clock_slew_ps=44.9
     cells_added=1158 cells_removed=225 cells_moved=0 nets_rerouted=2247
     router_violations=0

Every own check of the ECO level passed on its final database, with its
self-test: floorplan, scan shift through all nine chains, four-state,
shares (hold buffers 4.05%, SLVT 12.26%), fill bus at SS and FF, clock
report (62.1 ps skew and 223.5 ps insertion at SS, 58.8 and 160.0 ps at FF),
views and read-back (setup 16.0 ps at SS, hold 8.6 ps at FF), queue range,
LEF comparison with release 1.0 and the placement report. The worst counter
path now starts at the core reset's register and runs through its buffer
tree into two new gates, +324.2 ps (``make stall-counter-path``: ten levels
with the buffers, 620.5 ps of cells, 100.8 ps of wire).

The records were committed at 97a8ac7, and ``signoff run CONFIG --release``
there gave SIGNOFF PASS for both levels: ``shikoku_idu`` 28 checks,
``shikoku_idu_stall`` 29 checks. The picture above is the release run's
database.

=========================  ============  ==================  ==================
Figure                     r15 (v1.0)    r17, attempt 3      r18 release
=========================  ============  ==================  ==================
Setup at SS                +16.1 ps      -55.3 ps            +16.0 ps
Hold (worst corner)        +4.5 ps       +5.4 ps             +8.6 ps
Power                      39.25 mW      37.53 mW            39.66 mW
Static drop                1.90%         1.89%               1.90% (13.3 mV)
Cells added, removed       --            903, 226            1,158, 225
Nets routed again          --            1,796               2,247
Router markers, sign-off   0             586, 0              541, 0
=========================  ============  ==================  ==================
