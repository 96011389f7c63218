..
   ---------------------------------------------------------------------------
   r14_clock_leaves.rst   Runs r14 and r15, clock leaves by position, release
   ---------------------------------------------------------------------------

=================================================
r14 and r15: clock leaves by position, release
=================================================

1 Runs
======

Both runs are one ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from an
empty build folder, except that r14 on ce941a2 started from the synthesis,
floorplan and placement of a 12-thread rerun of those stages on 02542a4,
which gave r13's placement (the same picture). r14's sign-off run still
held r13's pending row for clock slew. r15 ran on 7e4595c from an empty build
folder, with the pending rows removed, the queue size taken from the package
alone, the stages rebuilt by checksums and the review faults in the
repository. The flow scripts of the two commits are the same, and r15 gave
r14's layout and figures (section 4).

2 Cause
=======

r13 failed clock slew at TT on two pins of one leaf:

.. code-block:: text

   fail slew/func/TT: 68.089 ps (at most 60), u_front.in_data[14]$_DFF_P_/CLK; 2 of 8598 pins over

The clock gate ``u_front.in_clk`` drives the 256 command input registers,
which stand in a strip 15 um high along the north edge, from x = 37 to
128 um, in four groups beside their pins (37 to 43, 56 to 63, 76 to 108 and
121 to 128 um). The tree builder clusters sinks in groups of up to 20 within
50 um:

.. code-block:: text

   [INFO CTS-0010]  Clock net "u_front.in_clk" has 256 sinks.
   [INFO CTS-0029]  Register sinks will be clustered in groups of up to 20 and with maximum cluster diameter of 50.0 um.
   [INFO CTS-0019]  Total number of sinks after clustering: 13.
   [INFO CTS-0101]  Average sink wire length 47.79 um

Leaves 0 to 11 of the gate each took exactly 20 sinks in the builder's own
order, and leaf 12 took the 17 left over: 15 at x = 121 to 127 um and two
(``in_data[14]`` and ``in_data[30]``) at x = 41 to 42 um, 84 um apart. The
builder fills its clusters to their size and does not hold the last one to
the diameter. The average sink wire of this gate, 47.8 um, is twice that of
the other gates. r12 split the leaf at the median and r13 moved the half
away from the driver, and both kept the two west registers on an east
buffer.

3 Fix
=====

The tree stage now regroups leaves by position (``regroup_clock_leaves`` in
``flow/post_place.tcl``). A leaf whose register sinks span more than the
50 um cluster diameter is cut at the widest gaps between them along the
longer side of their box until each group fits, and a leaf whose register
pins read more than 55 ps at SS on the stage's estimate is cut once at its
widest gap. The group nearest the driver stays. Another group joins the
nearest leaf of the same clock gate if the joined leaf stays within the
diameter and 25 sinks; otherwise it gets a buffer of the same master at its
centre, fed from the input net of the nearest leaf driver of that gate, so
that its depth in the tree is unchanged. Tree buffers on a net are never
moved. In r14 three groups moved and no buffer was added:

.. code-block:: text

   clock leaf clknet_1_1__leaf_u_rename.u_rob.g_head\[1\].g_gate\[0\].u_head_gate.gated_clk (wide): 2 of 5 sinks at (55.2, 87.6) um to clknet_1_0__leaf_...
   clock leaf clknet_leaf_12_u_front.in_clk (slow): 2 of 16 sinks at (42.2, 144.8) um to clknet_leaf_0_u_front.in_clk
   clock leaf clknet_leaf_16_u_rename.u_reader_counts.gated_clk (wide): 5 of 19 sinks at (57.3, 81.9) um to clknet_leaf_10_u_rename.u_reader_counts.gated_clk

The flow also reports the clock pin slew of every leaf at SS and TT, each
corner in a session of its own (``scripts/clock_slew.tcl``): on the
estimate after the tree, and on the flow's own extraction after detailed
route, ECO and finish (``reports/*_clock_slew_tt.txt``).

The 55 ps threshold of r14 and r15 was set from r13, where the tree stage's
estimate read 70.0 ps at SS and 63.9 ps at TT on the failing leaf against
the sign-off command's 68.1 ps. r14 shows that the estimate under-reads
short leaves more. Over its 580 leaves the extracted TT slew was 4% over the
TT estimate at the median and 53% over at most, and 19% over the SS estimate
at most (``clknet_leaf_101_core_clk_regs``: 37.7 ps at SS estimated,
29.2 ps at TT estimated, 44.7 ps at TT extracted). By that ratio a leaf just
under 55 ps at SS could reach 65 ps at TT after routing, so the threshold is
now 50 ps, which keeps a leaf under 60 ps. A tree stage with 50 ps, run on
r15's placement after the release, wrote a clock tree database equal to
r15's byte for byte (SHA-256 of ``4_cts.odb``), with the same three moves,
so the released layout stands for the flow with 50 ps too.

The five slowest leaves at TT after the fix, estimated after the tree and
extracted on r15's final database (r14's were the same):

===============================================  =====  =======  =========  =========
Leaf                                             Sinks  Span um  Estimate   Extracted
===============================================  =====  =======  =========  =========
clknet_leaf_101_core_clk_regs                    20     24.4     29.2       44.7
clknet_leaf_114_core_clk_regs                    20     26.7     29.2       43.0
clknet_leaf_5_u_rename.dsp_clk                   20     38.3     34.9       42.9
clknet_leaf_54_u_rename.u_reader_counts...       20     32.3     32.6       39.1
clknet_leaf_0_core_clk (one clock gate)          1      0.0      38.3       38.0
===============================================  =====  =======  =========  =========

The sign-off command read 44.705 ps (``clock_slew_ps``), equal to the flow's
figure for ``u_rename.u_region_state.retired[227]``.

4 Figures
=========

The table compares r13 with r14 and r15. Slack and slew are the sign-off
command's, the shares and clock figures the project's own checks on the
final database.

===================================  ============  ============
Figure                               r13           r14, r15
===================================  ============  ============
Clock slew at TT (limit 60 ps)       68.1          44.7
Setup slack at SS                    +28.1         +16.1
Hold slack (worst corner)            +7.8          +4.5
Setup at global route, calibrated    +45.4         +26.2
Clock skew, SS / FF (limit 80 ps)    62.1 / 58.8   62.1 / 58.8
Insertion, SS / FF (limit 350 ps)    223.5 / 160.0 223.5 / 160.0
Hold buffers, share of cell area     3.88%         3.95%
SLVT, share of cells                 12.58%        12.31%
Cells after detailed route           85,342        85,400
Power                                39.28 mW      39.25 mW
===================================  ============  ============

The moved sinks changed the hold repair, and setup at SS came out 12 ps
lower than r13's, still positive. The worst hold path is the scan input
``scan_in[4]`` into ``u_front.in_data[128]``. The stage sessions, which load
SS and FF together, read it at +7.1 ps at FF. The sign-off command and the
views read-back, one corner a session, read +4.5 ps, since the input delay
counts from the registers' mean clock arrival, which a session with both
corners loaded mixes. The skew and insertion extremes lie on leaves that
the regrouping did not touch, and equal r13's.

5 Sign-off and release
======================

r15 ended in SIGNOFF PASS, and every own check passed on its final
database (floorplan, scan shift through nine chains, four-state, cell
shares, fill bus at SS and FF, clock report, views read-back within 0.0 ps,
queue range at 12, 16 and 32 entries, and each self-test):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 834 s
   SIGNOFF PASS shikoku_idu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

r14's sign-off run had the same figures and failed clocks only on its
stale pending row (``nothing fails under the pending row
shikoku_idu:clocks: remove the row``). ``runs/signoff.csv`` holds r15's
figures. r15 took 82 minutes to the GDS with 12 threads (detailed route
2,740 s) and 20 minutes more for the views and the sign-off run.
Its routed layout is ``runs/pictures/r15_route.png``; its placement is r13's
(``runs/pictures/r13_place.png``, the same picture).

The release run is recorded in the README with its commit and verdict.

6 Not run or not checked
========================

Only the tree stage was run with the 50 ps threshold; the stages after it
take the same database. The tree builder's own clustering was not changed,
and clock gate copies for the command input registers were not tried, since
regrouping closed the item.
