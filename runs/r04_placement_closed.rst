..
   ---------------------------------------------------------------------------
   r04_placement_closed.rst   Placement at 12 entries after the RTL fixes
   ---------------------------------------------------------------------------

===============================================
r04: placement at 12 entries, setup met at SS
===============================================

1 Run
=====

``make ci-flow THREADS=4`` from a clean clone of commit 0efd1d1, as CI runs
it: synthesis 191 s, floorplan 158 s, placement 433 s. The netlist has 71,138
cells and 8,215 flops (rename 45,417, each queue about 5,000). The floorplan
script sized the die to 176.7 x 147.2 um (aspect 1.201) for 52% utilization.
Placement now repairs setup to a margin of 35 ps.

.. image:: pictures/r04_place.png
   :width: 480

2 Results
=========

The figures written by ``flow/place.tcl`` are below.

.. code-block:: text

   core_area_um2                 24619.3
   cell_area_um2                  9480.6
   utilization_pct                  53.7
   std_cells                       74185
   slvt_pct                          9.9
   wns_core_clk_ps                  28.9   u_rename.u_reader_counts.count[1138] -> u_rename.u_region_state.group_count[43]
   tns_ps                            0.0
   wns_hold_ps                      12.0

The table compares the worst endpoints with r03.

==============================================  ================  ===============
Path                                            r03 (ps)          r04 (ps)
==============================================  ================  ===============
STATUS read into the register port              -261.5            met
Queue ``space_ok``                              -108.8            met
Dispatch lanes into the queue entries           -92.9             met
Reader counts                                   -88.4             +28.9 (worst)
Whole design WNS / TNS                          -261.5 / -9,172   +28.9 / 0
==============================================  ================  ===============

3 Changes that made the difference
==================================

The register port samples STATUS a cycle ahead of its read multiplexer. The
queues take ``space_ok`` from registered state, this edge's writes and the one
free that is certain, and let the dispatch lanes enter only the last select
level. Rename registers its reader-count changes and dead marks at the end of
REN2 and applies them together at the end of DSP, and drives ``ren_hold``,
the allocation flags and the reorder-buffer head look-up from flops.
``QUEUE_ENTRIES`` went from 16 to 12. The bench passes with the same figures
(stream 507 cycles, latency 8 cycles).

4 Not checked
=============

Clocks are ideal and parasitics are estimated from placement. The net
``scan_en`` (8,631 loads) is not buffered by the flow yet, because the case
analysis of the functional constraints hides it from ``repair_design``; the
electrical checks after routing will fail on it until the flow buffers it.
