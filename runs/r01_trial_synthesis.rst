..
   ---------------------------------------------------------------------------
   r01_trial_synthesis.rst   Trial synthesis and the choice of queue size
   ---------------------------------------------------------------------------

==================================================
r01 and r02: trial synthesis and ``QUEUE_ENTRIES``
==================================================

1 Runs
======

The full RTL was synthesized with ``make synth`` (Yosys with ``read_slang``,
ASAP7 SS Liberty, flattened) at the planned 16 entries per queue (r01), and
again with ``make synth QUEUE_ENTRIES=12`` (r02). The cells per unit, as
written by ``flow/synth.tcl`` to ``reports/synth_summary.txt``, are below.

================  =============  ===========  =============  ===========
Unit              Cells, 16      Flops, 16    Cells, 12      Flops, 12
================  =============  ===========  =============  ===========
u_rename          47,851         4,355        45,270         4,361
each queue        6,422-6,447    714          4,915-4,987    540
u_front           2,783          502          3,011          500
u_regport         1,453          320          1,458          330
each fill stage   581            289          581            289
reset syncs, top  27             9            27             9
Total             79,024         8,620        70,749         7,938
================  =============  ===========  =============  ===========

The r02 netlist was made from a working tree in which the rename unit had
already been reduced by about 2,500 cells, so the rename row is not the
effect of the queue size.

2 Diagnosis
===========

The plan estimated about 49,000 cells. The four queues come out at about 4,500
to 6,400 cells each against 4,250 planned, mostly the 12 x 3 x 4 (or 16 x 3 x
4) eight-bit tag comparators of the wakeup. The rename unit is the larger
miss: about 45,000 cells against 18,000 planned. Its reader counts (256
eight-bit counters, each with an increment and decrement of up to two per
cycle from twelve region decoders) take about 18,500 cells, the region state
(free, ready, dead and retired vectors with the free rule and the free count)
about 8,500, and the map with its REN1 forwarding and ready look-ups about
13,700.

3 Decision
==========

Every accepted queue size gives more than 50,000 cells, and 12 comes nearest,
so ``QUEUE_ENTRIES`` is set to 12 in the top. The limit on synthesized cells
(1.5 times the specified ceiling of 100,000) is not at risk. The bench's
stream and latency runs are repeated at 12 entries (the figures are in the
README). Reducing the rename unit toward the planned size is open work.
