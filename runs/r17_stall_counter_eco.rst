..
   ---------------------------------------------------------------------------
   r17_stall_counter_eco.rst   Release 1.1 stall counters by functional ECO
   ---------------------------------------------------------------------------

==============================================
r17: stall counters by functional ECO
==============================================

1 Flow
======

Release 1.1 adds the four stall counters of the Shikoku-IDU specification,
section 6.3, to the routed release 1.0 database before fill
(``build/shikoku_idu/5_3_eco.odb``). ``make stall-eco`` builds it in
``build/shikoku_idu_stall`` in these stages:

1. ``stall-src`` copies the frozen sources and applies
   ``eco/stall_counters/rtl.patch`` and ``tb.patch``. ``stall-synth`` runs
   the frozen ``flow/synth.tcl`` on the copy, which gives the ECO level's
   reference netlist.
2. ``eco/stall_counters/cone_copy.py`` compares the frozen and the patched
   netlists by function and writes the cells, connections and rewired
   registers (``eco_cones.tcl``).
3. One ECO round (``eco/eco_round.tcl`` with
   ``eco/stall_counters/apply_cones.tcl`` as its edits) adds the cones,
   removes the gates left without loads, places the new cells, joins the new
   registers to the scan chains and the clock tree, repairs the nets that
   the ECO changed, and routes those nets again on the whole block.
4. The release 1.0 threshold-swap stage (``flow/eco.tcl``) and finish stage
   (``flow/finish.tcl``) run on the ECO level's folder.

2 Netlist difference
====================

Synthesis maps the flattened design at once, so the local RTL change moved
gates and their names all over the patched netlist. Of 74,009 gate names in
both netlists, 1,261 kept the same cell and connections, and a comparison of
the registers' fan-in by structure found 6,362 registers changed. The
netlists are therefore compared by function. Both are simulated on 16,384
random values of each of the 10,304 register outputs, inputs and macro
outputs, and a register changes when its next state differs on some value.

.. code-block:: text

   registers added   136
   registers changed 32
   cells added       842 (136 registers, 706 gates)
   cone inputs taken from the database: 381 nets, 0 ports

The 136 registers are the four queue flags, the four sampled flags and the
128 counter bits. The 32 changed registers are ``read_data`` of the register
port, whose read multiplexer gained four words. A net of a copied cone whose
values equal those of a frozen net is taken from the database at that
net's driver. The first version matched on values alone, and a counter bit
took its reset term from a rename gate (``_106679_``, 118 cone inputs) that
agreed with it on all 16,384 values. The placement estimate then showed a
counter path through the rename logic at -23.4 ps. A match now also needs
the same cone inputs, and none was refused on this patch. The sign-off
equivalence check passed on the edited netlist of r15's database before any
routing (6 of 6 items, 32 s).

3 Edits
=======

The round removed 226 gates and hold buffers of the frozen read multiplexer
that no longer drove anything. New registers are placed at the centre of
their own module's registers, so that each queue flag sits in its queue and
the counters sit at the register port. A first placement by the mean of the
connected pins put every new register midway between the queues and the
port. Each new input on a start net is connected to the nearest copy of
that net in its buffer tree (170 inputs), and the new scan enables to the
nearest copy of ``scan_en``.

The new registers join chains 0 to 7 behind the nearest start scan flop
(five start flops), and the chain list is rewritten. They are grouped by
position, 20 at most and within 50 um. A group that a start leaf can take
within 25 sinks and 50 um joins it. Three groups of one or two registers
joined start leaves, and eight groups of 16 or 17 got leaf buffers of their
own, fed from four tree nets of the same depth, two each. Joining start
leaves one register at a time had filled 29 leaves to 25 sinks, up to
49.8 ps at SS on the estimate, where the new leaves read 19.0 to 23.2 ps.

Repair worked only on nets with a new pin, and start cells that it resized
took their masters back. In the third attempt it inserted 31 buffers for
slew and 22 for hold, and the placement estimate read +34.5 ps of setup at
SS, the start design's own worst path.

4 Routing attempts
==================

Each attempt ran the round of step 3 on release 1.0's database (identical
to r15's) and differs only where the table says. All stopped with router
markers left, so the make chain stops at ``5_1_cones.odb``.

=======  ======================================  =======  ==========================================
Attempt  Change                                  Threads  Router markers by iteration, end
=======  ======================================  =======  ==========================================
1        window route (``ECO_ROUTE=window``)     4        12,204, 3,137, then DRT-1231 on two pins
2        in-place route, new cells unpadded      12       6,930, 1,372, DRT-1231, restart: 8,191 ...
                                                          1,247 from iteration 12 to 64
3        net weights in placement                14       2,804, 680, DRT-1231, restart: 3,408 ...
                                                          586 from iteration 9 to 64
=======  ======================================  =======  ==========================================

Attempt 1 routed 1,599 nets in a window that, with the clock tree nets and
the reset and scan-enable trees among them, covered most of the die (27 GB,
62 minutes of detailed route). The router stopped in its third iteration
because two pins on wired nets had no access point
(``u_queue_vec...tag[9]/SI`` and ``u_rename.u_reader_counts.count[521]/SE``).
The same two pins stopped the first in-place route of attempts 2 and 3 in the
same iteration; the round then takes their wires off and starts again.

Attempt 2's 1,247 markers lay in a channel beside the core reset's driver,
where 93 counter gates had been drawn by the reset's 114 new loads. Attempt
3 weighs each net by the number of its other pins, and its 586 markers lie
where the new cells gather beside the register port: 345 in the 20 um square
at x 140 to 160 um, y 120 to 150 um, which holds 812 of the 903 new cells
on top of the start cells. The third attempt's padding of one site did not
spread them enough. The fallback of the plan, every net routed again with
the placement fixed, was not run.

5 Sign-off of the best database
===============================

Attempt 3's routed database was taken through the finish stage (fill, final
views, GDS) by hand, without the threshold-swap stage, and signed off with
``signoff run signoff/shikoku_idu_stall.toml`` at commit 90dd2a1. The
sign-off command's own routing check found no marker there, and 27 checks
passed, among them equivalence, frozen, routing, DRC, LVS, drop and clocks.
Two failed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 326 s
         fail setup/func/SS: -0.055263 ns (at least 0), u_regport.u_core.stall_counter[96]$_DFF_P_/QN
         to u_regport.u_core.stall_counter[126]$_DFF_P_/D; 4 of 18481 endpoints miss, by 0.1583 ns in all
   ERROR record       0 of 1 items passed, 0 s
   figures: ... cell_area_um2=10783 wire_length_um=8.1652e+05 power_mw=37.529 setup_slack_ns=-0.055263
            hold_slack_ns=0.005411 ...

The table compares it with r15.

=========================  ============  ==================================
Figure                     r15 (v1.0)    r17, attempt 3
=========================  ============  ==================================
Setup at SS                +16.1 ps      -55.3 ps (4 counter endpoints)
Hold (worst corner)        +4.5 ps       +5.4 ps
Clock slew at TT           44.7 ps       45.0 ps
Skew, insertion at SS      62.1, 223.5   62.1, 223.5 ps (``stall-clock-report``)
Static drop                1.90%         1.89% (13.2 mV), 37.5 mW in all
Cells added, removed       --            903, 226; none moved
Nets routed again          --            1,796
Utilization                53.4%         53.8%
Scan shift                 9 chains      9 chains, chain 6 at 1,196 flops
=========================  ============  ==================================

The own checks that ran on it (``stall-check-scan``, ``stall-clock-report``,
``stall-check-floorplan``) passed. The views, the LEF comparison, the fill
bus, shares, four-state and queue-range checks of the ECO level were not run
on it.

6 Open
======

Release 1.1 is not signed off. The next attempt should spread the new
cells over more sites (two sites of padding, or the counters split over
the register port's region), which both the router markers and the counter
setup miss point to, and then run the threshold-swap stage. The round's own
marker count is stricter than the sign-off routing check, which found none
of the 586; the round keeps stopping on them until the difference is
understood.

.. figure:: pictures/r17_route.png
   :width: 600

   Attempt 3 after the finish stage; the dense patch at the upper right,
   between the instruction-buffer and sequence-table macros, is the new
   cells round the register port.
