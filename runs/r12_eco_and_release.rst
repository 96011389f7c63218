..
   ---------------------------------------------------------------------------
   r12_eco_and_release.rst   Closure runs r12 and r13, ECO stage, release
   ---------------------------------------------------------------------------

===================================================
r12 and r13: timing closed, ECO stage, clock slew
===================================================

1 Runs
======

Both runs are one ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from an
empty build folder. r12 started at e361166; during its detailed route the
checkout moved to acc2265 (ECO stage and the queue-size default moved into
``idu_pkg``, same value), with the changed files dated back to the run's
start so that make did not rebuild finished stages. r13 ran on c0067be from
start to end. An earlier start of r12 on abf0994 was cut off in its detailed
route when the machine was shut down, with the same figures to that point.

The two runs give the same layout up to the ECO stage: the leaf-split change
of c0067be chose the same sinks (section 4).

============================  ==========  ==========  ==========  ==========
Stage (flow's own timing)     Setup SS    Hold SS     Hold FF     Cells
============================  ==========  ==========  ==========  ==========
placement                     +30.6       --          +12.1       77,426
clock tree                    +18.1       +25.7       +5.2        83,144
global route, after repair    +45.4       +33.9       +15.0       85,342
detailed route, extracted     +28.1       +29.8       +7.8        85,342
ECO (no swap needed)          +28.1       +29.8       +7.8        85,342
sign-off command, r13         +28.1       met         +7.8        85,342
============================  ==========  ==========  ==========  ==========

The flow's extracted figures equal the sign-off command's to 0.1 ps
(``setup_slack_ns`` 0.028078 and ``hold_slack_ns`` 0.007846 in
``runs/signoff.csv``). With the calibrated estimate the global route read
+45.4 ps against +28.1 ps extracted, 17 ps optimistic, inside the 40 ps
setup margin. r10, without the calibration and the second repair round,
read +19.8 ps at global route against -21.9 ps at sign-off. No slew,
capacitance or hold miss was left, so the slow paths of r10 (``read_valid``
into ``dec_op0``) and its two slew pins closed at global route.

2 ECO stage
===========

r10's ECO repaired hold with new buffers, ran ``global_route
-end_incremental`` and an incremental detailed route, and stopped at 3.2
million violations. A small ORFS case showed that the incremental global
route destroys the wires of every net it marks dirty, and that the detailed
router then skips nets that still carry wires. A second attempt on r10 with
box guides for the touched nets and no global route went from 0 violations
to 1,453,482 between 20% and 30% of its first iteration and was stopped.
The stage now swaps cells only for their twins of another threshold flavour
(same outline, pins and routing obstructions), so no wire changes and no
router runs. A trial on r12's tree database raised setup from +8.7 to
+21.6 ps with 5 swaps; hold repair by swaps is weak (-12.3 to -12.1 ps with
151 swaps), since most hold paths are flop to flop.

r12 failed routing (8,900 corner-spacing markers), DRC (18,224 V1 enclosure
markers) and LVS (2 wires missing from the GDS):

.. code-block:: text

   fail rule/V1.M2.EN.2: 18224 of 'enclosure of V1 by M2 on one side : 5nm'
   note: no wire has a patch: extract_parasitics drops them, so write the
         database and the DEF before it

The ECO stage had written its database after its extraction. It now writes
the list of swaps, and a second session applies it to a fresh read of the
routed database. r13 passed routing, DRC and LVS.

3 Sign-off of r13
=================

``make signoff`` on r13 gave SIGNOFF FAIL on one check. The other 27 passed,
and every own check passed: floorplan, scan shift through nine chains,
four-state, clock skew 62.1 ps at SS and 58.8 ps at FF (insertion 223.5 and
160.0 ps), hold buffers 3.88% of cell area, SLVT 12.58% of cells, fill bus on
the extracted parasitics at SS and FF (worst hold 17.1 ps at FF), the views
read back within 0.0 ps of the flow. The static drop was 1.90%.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 68.089 ps (at most 60), u_front.in_data[14]$_DFF_P_/CLK; 2 of 8598 pins over

4 Clock slew
============

The leaf ``clknet_leaf_12_u_front.in_clk`` has 17 sinks: 15 registers at
x = 122 to 127 um and two (``in_data[14]`` and ``in_data[30]``) at x = 41 um,
near their command pins. The tree stage split the leaf at the median, which
lies inside the east cluster, so both the first buffer (x = 120.6 um) and the
new one stay east, and the first one still drives 80 um of wire to the two
west registers. c0067be moved the half away from the driver instead, which
picks the same half here, so r13 is unchanged. The next run splits at the
largest gap between the sinks along the longer side, which gives the two
west registers a buffer of their own. No further run was made in this
session.

5 Not run or not checked
========================

The split at the largest gap is not written or tried. The release run
(``signoff run --release``) on r13's database with the files of 54b21dd gave
SIGNOFF FAIL: clocks on the open slew item, and record, since that commit's
``runs/signoff.csv`` still held r10's figures.
