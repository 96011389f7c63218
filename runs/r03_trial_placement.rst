..
   ---------------------------------------------------------------------------
   r03_trial_placement.rst   First placement of the full design
   ---------------------------------------------------------------------------

=====================================
r03: first placement at 16 entries
=====================================

1 Run
=====

``make place THREADS=4`` on the r01 netlist: floorplan sized by the script to
52% utilization (die 183.6 x 153.1 um, aspect 1.199), scan flops swapped in
and stitched into nine chains (8 x 1,066 to 1,067 on ``core_clk``, 77 on
``reg_clk``), global placement driven by wire length and routability,
``repair_design``, ``repair_timing`` and detailed placement. Times: synthesis
218 s, floorplan 113 s, placement 860 s (of which ``repair_timing`` 457 s).

.. image:: pictures/r03_place.png
   :width: 480

2 Results
=========

The report ``reports/3_place_setup_endpoints.txt`` lists these worst
endpoints at SS.

.. code-block:: text

   u_regport.u_core.read_data[0]/D         1049.64 1311.14 -261.50 (VIOLATED)
   u_queue_mat.space_ok/D                  1048.68 1157.48 -108.80 (VIOLATED)
   u_queue_st.entry_ready[47]/D            1048.24 1141.19  -92.94 (VIOLATED)
   u_rename.u_reader_counts.count[975]/D   1049.56 1137.98  -88.43 (VIOLATED)
   tns max -9171.98

Utilization after placement was 53.7%, SLVT 14.9% of 82,278 cells, and hold
slack +12 ps with ideal clocks.

An earlier attempt with timing-driven global placement took 33 minutes for
global placement alone and ended at -232 ps, so the flow places for wire
length and repairs timing afterwards.

3 Diagnosis and fixes
=====================

Each failing path is RTL structure, not placement.

* STATUS read: the idle bit ANDs the idle terms of every unit of the die and
  fed the register port's read multiplexer in the same cycle. Fix: the
  register port samples idle and the free count one cycle ahead of the
  multiplexer.
* Queue ``space_ok``: it counted the frees of the same edge, so it sat behind
  the whole wakeup and select path. Fix: count only registered state and this
  cycle's writes.
* Queue dispatch: the dispatch lanes arrive from rename across the die and
  then passed through the bank choice before the entry registers. Fix: the
  bank choice and free slots come from registered state, and the lane
  signals enter last.
* Reader counts: the twelve region decoders and the count update fit only
  just. Fix: reworked in the rename unit.

These changes and ``QUEUE_ENTRIES`` = 12 go into the next placement.
