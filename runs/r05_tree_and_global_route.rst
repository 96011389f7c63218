..
   ---------------------------------------------------------------------------
   r05_tree_and_global_route.rst   Clock tree and global route of r04
   ---------------------------------------------------------------------------

==============================================
r05: clock tree and global route on r04
==============================================

1 Run
=====

``make build/shikoku_idu/5_1_grt.odb THREADS=4`` on the r04 placement (commit
bb7fd34 for the stage scripts): clock tree 530 s, global route with repair
1,152 s. The tree takes the 30 macro clock pins off the clock net, builds the
register tree from SLVT buffers with the clock wires estimated on M5, and then
hangs each macro on a tap timed to reach it early by its assumed latency. Hold
is repaired at SS and FF after the tree and again at global route. Setup
repair after the tree is limited to one short pass, because the two-corner
repair did not finish an iteration in ten minutes on the trial database.

2 Results
=========

The clock check (``make clock-report``) on ``4_cts.odb`` passed at both
corners, with every macro counted as pin arrival plus its assumed latency.

.. code-block:: text

   ss   registers   265.1 to   334.4 ps   skew   69.2 ps   insertion  334.4 ps
   ff   registers   172.6 to   232.1 ps   with macros 172.6 to 237.3 ps
        skew   64.7 ps   insertion  237.3 ps
   u_front.u_sequencer.g_bank\[0\].u_table.u_macro/clk  (ff) 156.9 + 80.0 = 236.9
   CLOCK PASS

Global route ended with zero overflow. Usage was 63% on M2, 51% on M3, 55% on
M4, 23% on M5, 35% on M6 and 5% on M7, so vertical demand sits on M3 while M5
and M7 have room.

The stage figures are below (slack in ps, areas in um2).

==================  ===========  =========  ==========  =========  ============
Stage               Setup SS     Hold SS    Hold FF     TNS (ns)   Hold buffers
==================  ===========  =========  ==========  =========  ============
r04 placement       +28.9        +12.0      --          0          0
Clock tree          -134.7       +19.3      +6.6        -0.64      2.88% (3,927)
Global route        -183.0       +29.1      +5.9        -6.36      3.74% (5,176)
==================  ===========  =========  ==========  =========  ============

3 Diagnosis
===========

The worst endpoints at global route are below.

.. code-block:: text

   u_rename.u_rob.u_head_gate.u_cell/ENA (ICGx2)         -183.02
   u_rename.u_region_state.group_count[13]/D             -160.70
   u_front.u_ibuf.g_macro[0].u_rows.u_macro/ren_in       -141.73
   u_front.u_sequencer.g_bank[1].u_table.u_macro/ce_in   -126.04

Three mechanisms appear once the clock is real.

* The reorder buffer's head clock gate sits near the root of its branch, so
  its enable must arrive earlier than a flop's data by the branch's insertion
  delay, and the enable is formed from the ready look-up of the head.
* Paths into a macro lose its assumed latency (50 to 80 ps), because the tree
  reaches the macro earlier by that amount. The instruction-buffer read enables
  and the sequence-table enable are formed late in the cycle from the
  pointers and the rename hold.
* The free-count groups of the region state add 16-region groups after the
  state update in the same cycle.

4 Next
======

The fixes belong in the RTL, ahead of RTL freeze: the head clock gate's enable
from flops (or no gate on those registers), the macro read enables from
registered state one cycle ahead, and the free-count groups one cycle later.
Detailed routing waits for those, as the global-route slack is far from met.
