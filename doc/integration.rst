..
   ---------------------------------------------------------------------------
   integration.rst   Notes for integrating Shikoku-IDU into the core
   ---------------------------------------------------------------------------

==============================
Shikoku-IDU integration notes
==============================

1 Block
=======

Shikoku-IDU is the dispatch unit of one accelerator core, hardened as a flat
block in ASAP7 with a die 184.896 um wide and 154.032 um high. It connects to
the command processor and the management controller on the north edge, to the
four engines on the south edge, and to the load DMA's fill bus on the west and
east edges. In port names E stands for one of the engines ``mat``, ``vec``,
``ld`` and ``st``. Its ports, protocols and registers are specified in the Shikoku-IDU
interface, and its outline, macros and power grid in the Shikoku-IDU
floorplan note. The measured figures of the final run, such as slack, clock
insertion, power and drop, are kept in the README, section 1.

2 Clocks
========

The block takes the two clocks below. Both enter on M7 pins at the north edge,
at the x of the pin centre given in the table.

============  ==========  =========  ==========  ======================================================
Clock         Functional  Shift      Pin x (um)  Source
============  ==========  =========  ==========  ======================================================
``core_clk``  1.111 ns    10.000 ns  92.432      Core clock tree, one eighth of the 7.2 Gb/s HBM pin rate
``reg_clk``   5.000 ns    10.000 ns  178.448     Management controller, asynchronous to ``core_clk``
============  ==========  =========  ==========  ======================================================

The command processor, the engines and both fill-bus neighbours run on
``core_clk``, so the fill bus stays ratio-locked to the HBM. In scan shift
both clocks run at 10 ns and ``scan_en`` is 1. In functional mode
``scan_en`` is held at 0. ``reg_clk`` may stop between register accesses
while ``reg_rst_n`` is high.

The port budgets of section 5 count from the mean clock arrival at the
block's registers. The chip's clock tree therefore treats each clock pin as a
sink whose insertion delay is that mean arrival, and delivers the clock to the
pin early by that amount. The insertion delay of ``core_clk`` inside the
block is at most 350 ps.

3 Macro clock latencies
=======================

Each macro type is assumed to have the internal clock insertion delay below.
The block's clock tree reaches each macro clock pin earlier than the registers
by that amount, so that the clock inside the macro lines up with the
registers. The skew and insertion figures count each macro at its pin arrival
plus its latency.

=====================  =====================================  =========  ==========  =======
Macro type             Use                                    Instances  Clock pins  Latency
=====================  =====================================  =========  ==========  =======
``fakeregfile_64x64``  Instruction buffer, reorder buffer     6          12          60 ps
``fakeram_256x64``     Sequence table                         2          2           80 ps
``fakeregfile_32x46``  Queue payload                          8          16          50 ps
=====================  =====================================  =========  ==========  =======

The block's timing reads the macros' Liberty views as they are, with the
clock at each macro pin early by the latency, so a path into a macro loses
the latency and a path out of it gains it. The delivered constraints and
timing models rest on these values. Characterized macro views with other
internal latencies require the tree to be balanced again and the block to be
timed again.

4 Resets
========

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted and
released asynchronously. Each is synchronized by two flops and a distribution
stage in every domain it resets. A pin sampled low at rising edge k of its
clock puts the domain into reset at edge k+3, that is within 4 cycles of its
clock, and leaving reset takes the same delay.

Every flop is reset synchronously, so the clocks must run while a reset pin is
low. ``core_rst_n`` needs ``core_clk``. ``reg_rst_n`` needs both clocks,
because it also resets the core side of the register port through a
``core_clk`` synchronizer. ``reg_rst_n`` must be held low for at least 5
``reg_clk`` cycles. The testbench holds ``core_rst_n`` low for at least 12
``core_clk`` cycles, and shorter core resets are not verified.

``core_rst_n`` is the reset of the whole core. The four engines, the load DMA
and the scratchpad are reset with it, because the block assumes that no
completion arrives after a core reset for an operation issued before it.

A core reset alone drops the buffered pairs, the queued and unretired
operations and the fill beats in flight. It holds ``cmd_ready``,
``iss_E_valid`` and ``fill_out_valid`` low and ignores completions and fill
input. It keeps the sequence table, its write registers and any register
handshake in progress, and a register access that arrives meanwhile is
performed once the core leaves reset. After the reset ``CTRL.run`` is 1, so
``cmd_ready`` rises without a register write.

A register reset alone returns the handshake to idle with ``reg_ack`` low,
ignores requests while it lasts and resets ``SEQ_ROW``, ``SEQ_DATA_LO``,
``SEQ_DATA_HI`` and the read-data holding register. An access in progress
may have been performed once or not at all. ``reg_rst_n`` also resets the
controller's side of the handshake. The controller drops ``reg_req`` before
``reg_rst_n`` rises and raises no request until it has risen. Command, issue,
completion and fill traffic continue unaffected. The full tables are in the
Shikoku-IDU specification, section 9, and the Shikoku-IDU interface,
section 6.

5 Port budgets
==============

The sign-off constraints of the functional mode give the port delays below. Each delay counts from the clock arrival at the
register nearest the block's mean register arrival, which the constraints
find for each corner once the tree is built (``at_mean_arrival``). The minimum
delay is 0 on every port.

====================================================  ========  ===========  ============
Ports                                                 Clock     Input delay  Output delay
====================================================  ========  ===========  ============
``cmd_valid``, ``cmd_data``                           core_clk  555 ps
``cmd_ready``                                         core_clk               555 ps
``cmp_E_valid``, ``cmp_E_region``                     core_clk  500 ps
``iss_E_valid``, ``iss_E_op``                         core_clk               445 ps
``fill_in_valid``, ``fill_in_data``                   core_clk  390 ps
``fill_out_valid``, ``fill_out_data``                 core_clk               390 ps
``scan_in[7:0]``, ``scan_out[7:0]``                   core_clk  444.4 ps     444.4 ps
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  reg_clk   2,000 ps
``reg_ack``, ``reg_rdata``                            reg_clk                2,000 ps
``scan_in[8]``, ``scan_out[8]``                       reg_clk   2,000 ps     2,000 ps
====================================================  ========  ===========  ============

Setup is checked at the SS corner (0.63 V, 100 C) and hold at the SS, TT
(0.70 V, 25 C) and FF (0.77 V, 0 C) corners, with 5% OCV on cells and nets,
10% on the macros, 33 ps of setup uncertainty and 8 ps of hold uncertainty.
The drivers and loads assumed at the ports are given in the Shikoku-IDU
interface, section 1.1.

A register-to-register path across a port has 1,078 ps, the period less the
setup uncertainty. The port delay above is the neighbour's share of it, and
the neighbour constrains its side with the block's share, which the
Shikoku-IDU specification, section 14, lists as the room inside. The command
processor, for example, gives its ``cmd_data`` outputs an output delay of
523 ps and keeps 555 ps for itself.

The reset pins are bounded by one period of the receiving clock with
``set_max_delay -ignore_clock_latency`` and have no hold check. ``scan_en``
is a constant in each mode. In the shift constraints every port has 40% of
the 10 ns period, 4,000 ps, in each direction. ``reg_ack`` and ``reg_rdata``
come from ``reg_clk`` registers, and the controller treats them as a
handshake, not as data sampled at a fixed delay.

6 Fill-bus abutment
===================

The fill bus enters on the west edge and leaves on the east edge two cycles
later. Bit i leaves at the height at which it enters, on the same layer and
with the same width, so the west neighbour's outputs and the east neighbour's
inputs abut the block without routing between the blocks. The pins are 0.5 um
long and lie on the M4 and M6 tracks, M4 for the valid bit and the odd data
bits and M6 for the even data bits. The two cycles count toward the load
DMA's latency budget.

The west neighbour's ``fill_in`` drivers must reach the pins within 390 ps of
the clock, which is an output delay of 688 ps on its side, and the east
neighbour has 688 ps from the pins to its registers. Two Shikoku-IDU blocks
abutted directly line up pin for pin but miss timing, because each takes
688 ps of the same path.

The neighbours place their pins at the centres in the table below. It is
written by ``scripts/pin_tables.tcl`` from the final database and is not
edited by hand, as its first header row says. Offsets are in um from the
die's south edge.

.. csv-table:: Fill-bus pins, west and east edges
   :file: fill_bus_pins.csv
   :header-rows: 2
   :widths: auto

7 Engine pins
=============

The issue and completion ports of the four engines lie on the south edge, on
M5 (0.024 um wide) and M7 (0.032 um wide) in turn, 0.5 um long. Each engine's
80 pins sit between its two payload macros, in the engine order ``mat``,
``vec``, ``ld`` and ``st`` from west to east, and run ``iss_E_valid``,
``iss_E_op[0]`` to ``iss_E_op[69]``, ``cmp_E_valid`` and ``cmp_E_region[0]``
to ``cmp_E_region[7]`` from west to east.

The pin centres are listed below in order of x, in um from the die's west
edge. The table is written by ``scripts/pin_tables.tcl`` from the final
database and is not edited by hand.

.. csv-table:: Engine pins along the south edge
   :file: engine_pins.csv
   :header-rows: 2
   :widths: auto

8 Power
=======

The supply pins are the M9 straps, 32 of ``VDD`` and 32 of ``VSS``, each
1.6 um wide. Each net has a strap every 5.68 um and the nets alternate
2.84 um apart. The strap centres lie at x = 3.58 + 5.68 n for ``VSS`` and
x = 6.42 + 5.68 n for ``VDD``, n from 0 to 31, and every strap runs from
y 2.151 to 151.749. The chip's grid joins the straps at their north and south
ends. M8 and M9 carry power only, and the block's signals use M2 to M7.

The block's static drop is limited to 2% of the 0.7 V supply per rail, or
14 mV, measured from feed points 0.8 um inside both ends of every strap. The
drop in the chip's grid up to those points adds to it and belongs to the
chip's budget.

The drop and the block's power are judged with the macro power below, which
the requirements assume.

=====================  =========  =========  ========
Macro type             Instances  Each       Total
=====================  =========  =========  ========
``fakeram_256x64``     2          1.5 mW     3.0 mW
``fakeregfile_64x64``  6          0.8 mW     4.8 mW
``fakeregfile_32x46``  8          0.8 mW     6.4 mW
All macros             16                    14.2 mW
=====================  =========  =========  ========

The kit's macro views give about 5 mW for each register file from their clock
pins alone. The sign-off analysis therefore reads copies of them without
power and adds the figures above, and a chip analysis has to do the same.

9 Views
=======

``make views`` builds the views below from the final database into
``build/shikoku_idu/views``. They are build outputs and are not committed.

=======  ================================  =======================================================
View     File                              Content
=======  ================================  =======================================================
GDS      ``gds/shikoku_idu.gds``           Layout, with the macros as references to empty cells
LEF      ``lef/shikoku_idu.lef``           Outline, signal pins, M9 supply pins and obstructions
Liberty  ``lib/shikoku_idu_ss.lib``        Timing model of the ports at SS
Liberty  ``lib/shikoku_idu_ff.lib``        Timing model of the ports at FF
Netlist  ``netlist/shikoku_idu.v``         Routed netlist with scan chains, taps and fillers
Netlist  ``netlist/shikoku_idu_logic.v``   Routed netlist without physical-only cells
SPEF     ``spef/shikoku_idu_ss.spef``      Extracted parasitics for SS
SPEF     ``spef/shikoku_idu_ff.spef``      Extracted parasitics for FF
SDC      ``sdc/shikoku_idu_func_ss.sdc``   Functional constraints for SS
SDC      ``sdc/shikoku_idu_func_ff.sdc``   Functional constraints for FF
SDC      ``sdc/shikoku_idu_shift_ss.sdc``  Shift constraints for SS
SDC      ``sdc/shikoku_idu_shift_ff.sdc``  Shift constraints for FF
=======  ================================  =======================================================

The macros have no layout in the GDS, because the kit has abstracts only for
them. The LEF blocks every layer that holds a shape, M1 to M9, over the whole
block, so nothing is routed across it. The timing models leave the port
constraints' driving cell out of their arcs, so the chip's own driver is
counted once. Both SPEF files hold the one extraction, since the kit's
extraction rules have a single corner. The constraints are those of section 5
as sign-off reads them, one file for each corner, because the register that the port
delays count from differs by corner.
