..
   ---------------------------------------------------------------------------
   integration.rst   Notes for integrating Shikoku-IDU into the core
   ---------------------------------------------------------------------------

==============================
Shikoku-IDU integration notes
==============================

1 Block
=======

Shikoku-IDU is a flat hard block in ASAP7 for each of the 32 cores. It
connects to the command processor and the management controller on the north
edge, to the four engines on the south edge, and to the load DMA's fill bus on
the west and east edges. Its ports, protocols and registers are specified in
the Shikoku-IDU interface, and its outline, pins and power grid in the
Shikoku-IDU floorplan note.

2 Clocks
========

The block takes two clocks, listed below. Both must run while a reset is
active, because every flop is reset synchronously.

============  =========  ============  ==========================================================
Clock         Frequency  Enters at     Source
============  =========  ============  ==========================================================
``core_clk``  900 MHz    North centre  Core clock tree, one eighth of the 7.2 Gb/s HBM pin rate
``reg_clk``   200 MHz    North-east    Management controller, asynchronous to ``core_clk``
============  =========  ============  ==========================================================

In scan shift both clocks run at 100 MHz and ``scan_en`` is held at 1. The
engines, the load DMA and the fill-bus neighbours run on the same
``core_clk``, so the fill bus stays ratio-locked to the HBM. Port delays are
counted from the mean clock arrival at the block's registers, so the chip's
tree must deliver ``core_clk`` to the pin earlier by the block's own insertion
delay, which is at most 350 ps.

3 Resets
========

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted and
released asynchronously. Each is synchronized inside the block and acts
within 4 cycles of its own clock after the pin changes. Each pin must stay low
for at least 4 cycles of its clock.

``core_rst_n`` is the reset of the whole core. The four engines, the load DMA
and the scratchpad must be reset with it, because the unit assumes that no
completion arrives after a core reset for an operation issued before it.
``reg_rst_n`` belongs to the management controller and resets only the
register port. Either reset can be applied alone, with the effects stated in
the Shikoku-IDU interface, section 6.

4 Port timing budgets
=====================

The block is closed against the port delays below at the SS corner (0.63 V,
100 C) with 5% OCV, and hold at the SS and FF corners. The minimum port delay
is 0 for every port.

============================================================  ========  ============  ============
Ports                                                         Clock     Input delay   Output delay
============================================================  ========  ============  ============
``cmd_valid``, ``cmd_data``                                   core_clk  555 ps
``cmd_ready``                                                 core_clk                555 ps
``cmp_E_valid``, ``cmp_E_region``                             core_clk  500 ps
``iss_E_valid``, ``iss_E_op``                                 core_clk                445 ps
``fill_in_valid``, ``fill_in_data``                           core_clk  390 ps
``fill_out_valid``, ``fill_out_data``                         core_clk                390 ps
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``          reg_clk   2.0 ns (40%)
``reg_ack``, ``reg_rdata``                                    reg_clk                 2.0 ns (40%)
============================================================  ========  ============  ============

The drivers and loads assumed at the ports are given in the Shikoku-IDU
interface, section 1.1. ``reg_ack`` and ``reg_rdata`` come from ``reg_clk``
registers, and the controller must treat them as a handshake, not sample them
at a fixed delay.

5 Fill-bus abutment
===================

The fill bus enters on the west edge and leaves on the east edge two cycles
later, with each bit at the same height on both edges (the Shikoku-IDU
floorplan note, section 4). The west and east neighbours place their pins at
those heights, on the same layers, so the bus abuts without routing in the
channel. The two cycles count toward the load DMA's latency budget.

The budgets of section 4 split each register-to-register path across an
abutment into 1,078 ps. The west neighbour's fill output must reach the pin
within 390 ps of its clock edge, which is an output delay of 688 ps on its
side. The east neighbour has 390 ps from the pin to its register, which is an
input delay of 688 ps on its side. Two Shikoku-IDU blocks abutted directly
would not meet these budgets, because each claims 688 ps of the same path.

6 Macro clock latencies
=======================

The block's timing assumes an internal clock insertion delay for each macro
type, and its clock tree reaches each macro clock pin early by that amount.
The values are listed in the Shikoku-IDU floorplan note, section 6. The
chip's timing must use the same values with the delivered Liberty and SDC,
and must replace them when characterized macro views become available.

7 Power
=======

The M9 straps are the supply pins and run the full height of the block. The
chip's grid connects at their north and south ends. The block's 2% static
drop per rail is measured from those feed points, so the drop in the chip's
grid up to them adds to it and must be budgeted at the chip level.

8 Views
=======

The Makefile builds the views below from the routed database.

=========  ================================================================
View       Content
=========  ================================================================
GDS        Layout of the block. The macros are references to cells without layout, because the kit has abstracts only for them.
LEF        Abstract with outline, signal pins, M9 supply pins and obstructions on M1 to M9
Liberty    Timing model of the ports at the SS and FF corners
Netlist    Verilog netlist after routing, with scan chains
SPEF       Extracted parasitics at the SS and FF corners
SDC        Constraints for the ``func`` and ``shift`` modes
=========  ================================================================

9 Status
========

The measured figures against each target, and what is not yet signed off,
are kept in the README.
