..
   ---------------------------------------------------------------------------
   r10_pin_access_and_tree.rst   Pin-dense cells barred, grid stacks, tree fixes
   ---------------------------------------------------------------------------

=========================================================
r10: pin-dense cells barred, grid stacks and tree fixes
=========================================================

1 Cause
=======

r08's detailed route took 40 minutes for its first iteration and left 5,630
violations after its second, most of them M2 end-of-line keep-out. Its
sign-off run found 199 M6 maximum-width markers on the grid's via stacks,
clock slew of 84.1 ps at TT on one leaf, slew over 0.32 ns on 648 pins at SS,
and hold misses on scan inputs. The violations of r08's second iteration were
mapped to the cells under them. Four cell families with closely spaced pins
held most of the M2 end-of-line keep-out, far above their share of the cells.

==========  =======  ============================  ================
Cell        Cells    M2 end-of-line keep-out       Per cell
==========  =======  ============================  ================
AO221x1     1,021    633                           0.62
AO222x2     974      195                           0.20
AO32x1      992      192                           0.19
OA222x2     1,056    171                           0.16
AO21x1      10,432   231                           0.02
==========  =======  ============================  ================

2 Trials
========

Two trials on r08's databases decided what went into the run.

- Legalization padding. r08's global-route database legalized again with one
  site on each side of every cell, routed again and detail-routed for one
  iteration, gave 41,574 violations against r08's 30,240 (27,174 against
  17,967 at 80% of the iteration). Legalization keeps no padding; global
  placement keeps its one site.
- Clock leaf split. On r08's global-route database, the in_clk leaf (102.7 ps
  of slew at SS there) split in two read 70.6 ps at its worst pin.

Two attempts inside r10 failed and were changed. A leaf diameter of 30 um took
the tree's skew at SS from 52.9 to 81.3 ps, so it stays at 50 um. The clock
edits made at global route, inside or between incremental sessions, stopped
the stage three times with EST-0104, so they moved to the tree stage.

3 Run
=====

``make`` on commit 791112d, from synthesis to the ECO stage, eight threads to
placement and fourteen from the tree on. The changes against r08 are these:
the four cell families above barred in every stage; the M5-to-M8 via stacks
cut to eight rows (600 nm M6 pads); M9 straps at 28.2% per net, as the drop
derivation needs; slew repair 20% inside the limit; early registers and
leaves of the tree brought later; the slow leaf split; and the ECO stage on
the routed database.

Stage figures are below (slack in ps at the corner named, areas in um2).

==================  ==========  =========  ==========  ============  ===========  ========
Stage               Setup SS    Hold SS    Hold FF     Utilization   Cell area    Cells
==================  ==========  =========  ==========  ============  ===========  ========
Placement           +30.6       +12.1      --          50.6%         9,904.0      77,426
Clock tree          +12.2       --         +6.7        52.6%         10,451.1     82,921
Global route        +19.8       +30.8      -6.0        52.8%         10,517.6     83,575
==================  ==========  =========  ==========  ============  ===========  ========

The clock figures, macros included, are below. After the edits the tree met
both limits; global route's estimate takes the skew at FF 3.3 ps over the
limit, with the macros' pins up to 41 ps after the latest register there.

.. code-block:: text

   clock tree    ss  skew 59.4 ps  insertion 308.9 ps   ff  skew 67.1 ps  insertion 228.0 ps
   global route  ss  skew 72.7 ps  insertion 329.2 ps   ff  skew 83.3 ps  insertion 249.5 ps

Global route ended with zero overflow (M2 61%, M3 47%, M4 49%, M5 19%, M6 36%
and M7 3% of capacity). Hold buffers were 3.02% of the cell area and SLVT
cells 11.5%.
