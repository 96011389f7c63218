..
   ---------------------------------------------------------------------------
   index.rst   Table of implementation runs
   ---------------------------------------------------------------------------

=====================
Shikoku-IDU run table
=====================

Each row is one run of the flow. Slacks are at the slow corner (SS) with the
functional-mode constraints, ideal clocks before the tree, in ps. Area is the
standard-cell area without macros. A dash means that the stage was not reached.
The records beside this table give the cause and fix of each run that decided
something.

====  ==========  =====================  ==========  =========  ========== ========  =====  =========  ===========
Run   Commit      Stage reached          WNS         TNS        Hold WNS   Overflow  DRC    Cells      Area (um2)
====  ==========  =====================  ==========  =========  ========== ========  =====  =========  ===========
r01   ceed414     synthesis, 16 entries  -83         --         --         --        --     79,024     9,481
r02   ceed414+    synthesis, 12 entries  --          --         --         --        --     70,749     8,321
r03   ceed414+    placement, 16 entries  -261.5      -9,172     +12.0      --        --     82,278     10,564
r04   0efd1d1     placement, 12 entries  +28.9       0          +12.0      --        --     74,185     9,481
r05   bb7fd34     clock tree             -134.7      -640       +6.6 (FF)  --        --     79,028     9,945
r05   bb7fd34     global route           -183.0      -6,358     +5.9 (FF)  0         --     80,580     10,089
r06   6ad5891     clock tree             +21.0       0          +6.8 (FF)  --        --     80,182     10,213
r06   6ad5891     global route, stopped  -323.5 [1]  --         -36.0 (FF) 0         --     --         --
r07   492fbb9     placement, stopped     --          --         --         --        --     --         --
r08   76bcaa3     placement              +24.6       0          +12.0      --        --     75,022     9,716
r08   76bcaa3     clock tree             +17.6       0          +6.8 (FF)  --        --     80,565     10,247
r08   76bcaa3     global route           -21.1       -98        -19.0 (FF) 0         --     81,716     10,396
r08   76bcaa3     final, 2 route iters   -44.9 [2]   -303 [2]   -18.2 (FF) --        5,630  81,716     10,396
r09   1f77769+    global route, stopped  --          --         --         26        --     --         --
r10   791112d     placement              +30.6       0          +12.1      --        --     77,426     9,904
r10   791112d     clock tree             +12.2       0          +6.7 (FF)  --        --     82,921     10,451
r10   791112d     global route           +19.8       0          -6.0 (FF)  0         --     83,575     10,518
r10   d0e4758     final, clean route     -21.9 [3]   -103 [3]   -1.4 (FF)  --        0      83,575     10,518
r11   4042c80+    global route, stopped  +38.2       0          +14.1 (FF) 0         --     84,817     10,610
r12   e361166+    global route           +45.4       0          +15.0 (FF) 0         --     85,342     10,680
r12   acc2265     final, clean route     +28.1 [4]   0          +7.8 (FF)  --        0      85,342     10,680
r13   c0067be     final, clean route     +28.1 [5]   0          +7.8 (FF)  --        0      85,342     10,680
r14   ce941a2     global route           +26.2       0          +13.8 (FF) 0         --     85,400     10,678
r14   ce941a2     final, clean route     +16.1 [6]   0          +4.5 (FF)  --        0      85,400     10,678
r15   7e4595c     final, clean route     +16.1 [7]   0          +4.5 (FF)  --        0      85,400     10,678
r16   fb6adf3     ECO trial round        +16.1 [8]   0          +7.1 (FF)  0         3 [8]  85,403     10,678
r17   7807587+    ECO round 1, stopped   --          --         --         0         DRT    --         --
r17   746974b     ECO round 2, stopped   --          --         --         0         1,247  --         --
r17   90dd2a1     ECO round 3, finished  -55.3 [9]   -158 [9]   +5.4 [9]   0         586    86,077     10,783
r18   3c978ba     ECO trials, glob. rte  --          --         --         0         --     --         --
r18   d3e05ff     ECO round, finished    +16.0 [10]  0          +6.1 [10]  0         537    86,342     10,808
r18   b8e1892     ECO release run        +16.0 [10]  0          +8.6 [10]  0         541    86,333     10,807
====  ==========  =====================  ==========  =========  ========== ========  =====  =========  ===========

The synthesis slack of r01 is the floorplan stage's estimate without wires.
r02 and r03 ran on the working tree of their day, on top of the commit named
with the rename changes in progress, and are recorded for the decisions they
made.

[1] Before the repair at global route, which was stopped. r07 stopped on the
flow's own check of unconstrained endpoints (a cut constraint file).

[2] From the sign-off command's own extraction and timing (``make signoff``
on r08). The DRC column gives the detailed router's count after its second
iteration; the sign-off command counted 5,697 routing-rule violations and 428
deck markers on 61 of 304 windows.

[3] From the sign-off command (``make signoff`` on r10). The router left no
violation, and the command's routing, DRC (61 windows) and LVS checks passed.

[4] From the sign-off command (``make signoff`` on r12); routing, DRC and LVS
failed on router patches dropped by the ECO stage.

[5] From the sign-off command (``make signoff`` on r13): SIGNOFF FAIL on clock
slew at TT alone (68.1 ps on 2 pins).

[6] From the sign-off command (``make signoff`` on r14): clock slew 44.7 ps
at TT; SIGNOFF FAIL on clocks alone, whose pending row for r13's slew was
still in that commit and had nothing left under it.

[7] From the sign-off command (``make signoff`` on r15): SIGNOFF PASS, 28
checks passed, clock slew 44.7 ps at TT.

[8] Trial ECO round on r15's database before fill (``make eco-trial``):
three buffers and one moved load, slacks from the flow's own extraction of
the result. The router reported no violation; the DRC column gives the
corner-spacing markers of ``signoff run --only routing`` on the result.

``runs/signoff.csv`` holds the main figures of the last whole sign-off run. It
is written by ``make signoff SIGNOFF_ARGS=--record`` and is not edited by
hand.

[9] r17 (``runs/r17_stall_counter_eco.rst``): release 1.1's functional ECO on
release 1.0's routed database. Round 1 stopped on pins without access
points (DRT-1231), rounds 2 and 3 on router markers left after 64
iterations. Round 3 was finished by hand and signed off: the figures are the
sign-off command's, whose own routing check found none of the router's 586
markers. Cells are placed cells without fill.

[10] r18 (``runs/r18_eco_spread.rst``): the new cells placed by a global
placement of their own. Three trial placements stopped after the
incremental global route; the round on the third ended with 537 router
markers, none of which the sign-off routing check found. The figures are
the sign-off command's on the development database (``make
signoff-stall-eco`` at d3e05ff) and on the release run (``make signoff`` at
b8e1892, SIGNOFF PASS at both levels); cells are placed cells without
fill.
