..
   ---------------------------------------------------------------------------
   r11_timing_correlation.rst   Flow timing against sign-off, estimate calibration
   ---------------------------------------------------------------------------

=====================================================
r11: flow timing against sign-off, and its estimate
=====================================================

1 Cause
=======

On r10's routed database the route stage's own timing read setup +200.7 ps
and hold -33.3 ps at SS, where the sign-off command found setup -21.9 ps and
SS hold met. The ECO stage worked from the same figures and saw no setup
violation at all. At global route the flow had read +19.8 ps.

Both sides extract the same layout with the same rules: the flow's SPEF,
written after its ``extract_parasitics``, equals the command's SS SPEF byte
for byte apart from the date line. The difference lies in what the timer
does with it. The flow defines two corners (``ss`` and ``ff``) in one session,
and ``extract_parasitics`` there annotates neither of them:

.. code-block:: text

   flow, after extract_parasitics       Found 85117 unannotated drivers.
   flow, SPEF read for each corner      Found 452 unannotated drivers.

With no wire parasitics every net looks short, so setup looked 220 ps better
and hold looked worse (the clock nets lost their wire delay as well).

2 Fix
=====

The stages after the detailed route now extract, write the SPEF and read it
back with ``read_spef -corner`` for each corner (``extract_routed_parasitics``
in ``flow/post_place.tcl``), and stop when more than 1% of the drivers are
left unannotated. The 452 that remain drive nets without wires (ties and
abutted pins).

The table compares the flow and the sign-off command on r10's final database,
with the sign-off constraints (``scan_en`` held at 0) in both.

=====================================  ===========  ===========  ===========  ===========
Timing of r10's final database         Setup SS     Hold SS      Setup FF     Hold FF
=====================================  ===========  ===========  ===========  ===========
Flow, extraction as before             +200.7       -33.3        +394.1       -23.8
Flow, SPEF read for each corner        -21.9        +24.5        +334.7       -1.4
Sign-off command (r10 run)             -21.9        met          met          -1.4
=====================================  ===========  ===========  ===========  ===========

3 Estimate against extraction
=============================

The global-route estimate of r10 (``estimate_parasitics -global_routing`` on
``5_1_grt.odb``, written with ``-spef_file``) was compared with the extracted
SPEF net by net (``scripts/rc_calibration.py``). In total the two agree:

.. code-block:: text

   class       nets  C est pF  C ext pF  C ratio  C median  R ratio  R median
   signal     80517    138.06    135.22    0.979     1.001    0.873     0.931
   clock        199      1.43      1.20    0.836     0.817    0.822     0.816

By size they do not. Short nets are overestimated, and nets of 5 fF and more,
which carry the long wires of the critical paths, read 6 to 11% more
capacitance extracted than estimated:

=================  =======  ==============  ==============
Estimated C (fF)   Nets     C ratio, M4-M7  C ratio, M4-M7
                            at 1.00         at 1.10
=================  =======  ==============  ==============
0 to 1             58,283   0.604           0.600
1 to 2             6,296    0.870           0.851
2 to 5             7,772    0.988           0.961
5 to 10            4,912    1.058           1.002
10 to 20           2,743    1.066           0.990
20 to 40           511      1.114           1.027
=================  =======  ==============  ==============

The worst path at sign-off runs from the instruction buffer's ``read_valid``
through a chain of six fanout-10 buffers from synthesis into the sequencer's
``dec_op0``. On the estimate it read +24.1 ps, extracted -21.9 ps. Its clock
paths agree (both launch and capture about 18 ps earlier extracted), and the
data path is 46 ps longer extracted, since each buffer net in the chain
carries about 10% more capacitance and the slews grow from stage to stage
(165 ps against 149 ps at the second buffer). The two slew misses of r10 are
one net, a NOR2x1 driving 75 um of wire to two AND2 gates: 14.8 fF of wire
estimated, 19.5 fF extracted, and 253.6 ps of slew estimated (under the
repair's aim of 256 ps) against 325.7 ps extracted.

With the M4-to-M7 capacitance of the platform's layer RC scaled by 1.10
(``layer_cap_scale`` in ``flow/settings.tcl``), the estimate on the same
database reads -6.4 ps for the worst path and 276.2 ps for the slew pin, so
both are repaired at global route.

4 Run
=====

r11 took r10's tree database (``4_cts.odb``) through global route on the
working tree between commits 4042c80 and abf0994: the global-route stage of
abf0994, without the capacitance scale and with a setup margin of 50 ps, a
hold margin of 15 ps and the clock tree's cells held in the legalization.
One repair round was enough.

=====================================  ===========  ===========
Global route                           r10          r11
=====================================  ===========  ===========
Setup at SS (ps)                       +19.8        +38.2
Hold at FF (ps)                        -6.0         +14.1
Overflow                               0            0
Cells                                  83,575       84,817
Cell area (um2)                        10,517.6     10,609.6
Hold buffers (share of cell area)      3.02%        3.83%
Repair time (s)                        519          1,317
=====================================  ===========  ===========

Holding the tree in place kept the hold repair: r10 repaired hold to +10.0 ps
and read -6.0 ps after the legalization and new routes, r11 repaired to
+15.0 ps and kept +14.1 ps. r11 was stopped at the start of its detailed
route, since r12 runs the whole flow with the calibrated estimate.
