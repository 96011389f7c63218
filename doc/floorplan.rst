..
   ---------------------------------------------------------------------------
   floorplan.rst   Floorplan, pins and power grid of Shikoku-IDU
   ---------------------------------------------------------------------------

=======================
Shikoku-IDU floorplan
=======================

1 Outline
=========

The outline is a rectangle 1.2 wide to 1 high at 52% utilization. About
6,400 um2 of cells and 3,626 um2 of macros give (6,400 + 3,626) / 0.52, about
19,300 um2, or 152 x 127 um. This size is an estimate from the cell count of
the Shikoku-IDU specification, section 15. At RTL freeze the measured cell
area fixed the die at 184.896 x 154.032 um (specification, section 15.3),
and every coordinate below scales with it. Coordinates are in
um from the south-west corner, and x runs east.

Data flows from north to south, and the fill bus crosses from west to east.
The die is divided into three bands.

* The north band holds the four instruction-buffer macros in a row under the
  command pins, the two sequence-table macros at the north-west and north-east
  corners, the decoders between them and the register interface at the
  north-east.
* The middle band holds rename and the reader counts at the centre, with the
  two reorder-buffer macros on either side of rename, north of the fill-bus
  rows. The fill stages sit at the west and east edges.
* The south band holds the four queues in engine order (mat, vec, ld, st from
  west to east), each in a quarter of the width with its two payload macros
  against the south edge.

2 Macros
========

Macros are placed R0 or MY, so that their pins, which lie on the macro's west
side on M4 in R0, face the logic they serve. Each macro has a 2 um halo. A
macro sits flush with a core edge, or leaves rows tall enough for tap cells.
The positions below are estimates for the 152 x 127 um outline and are
snapped to the placement grid by the floorplan script.

=====================  =====================  ===========  =====  ===========  ====================
Macro                  Type                   x            y      Orient.      Pins face
=====================  =====================  ===========  =====  ===========  ====================
Sequence table 0       ``fakeram_256x64``     0.00         85.00  MY           Decoders (east)
Sequence table 1       ``fakeram_256x64``     135.28       85.00  R0           Decoders (west)
Instruction buffer 0   ``fakeregfile_64x64``  48.28        99.00  MY           Channel to buffer 1
Instruction buffer 1   ``fakeregfile_64x64``  65.64        99.00  R0           Channel to buffer 0
Instruction buffer 2   ``fakeregfile_64x64``  78.00        99.00  MY           Channel to buffer 3
Instruction buffer 3   ``fakeregfile_64x64``  95.36        99.00  R0           Channel to buffer 2
Reorder buffer 0       ``fakeregfile_64x64``  40.00        66.00  MY           Rename (east)
Reorder buffer 1       ``fakeregfile_64x64``  103.64       66.00  R0           Rename (west)
Queue q, even entries  ``fakeregfile_32x46``  38q + 3.00   0.00   MY           Queue q logic (east)
Queue q, odd entries   ``fakeregfile_32x46``  38q + 28.92  0.00   R0           Queue q logic (west)
=====================  =====================  ===========  =====  ===========  ====================

The instruction-buffer row spans x 48.28 to 103.72, centred on the command
pins. Buffers 1 and 2 stand back to back 4 um apart, which their two halos
fill. Between each queue's payload macros lies 19.8 um of queue logic.

The channel on a macro's pin side must hold about five hold buffers per
input. The table below sizes it with the kit's ``HB1xp67`` buffer (0.058 um2)
at 70% density along the pin edge.

=====================  ======  =========  ============  =============
Macro                  Inputs  Pin edge   Buffer area   Channel depth
=====================  ======  =========  ============  =============
``fakeram_256x64``     75      42.0 um    21.9 um2      0.75 um
``fakeregfile_64x64``  144     28.0 um    42.0 um2      2.14 um
``fakeregfile_32x46``  106     16.8 um    30.9 um2      2.63 um
=====================  ======  =========  ============  =============

Each pin side therefore keeps at least 3 um of rows beyond its halo. Where two
pin sides face each other, as in the instruction-buffer row, the channel is
9 um.

3 Pins
======

Pins sit on the outline edges. North and south pins use M5 and M7
alternately, west and east pins M4 and M6 alternately. The order on each edge
is given below, west to east on the north and south edges and south to north
on the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Edge
     - Order
     - Span (estimate)
   * - North
     - ``scan_en``, ``scan_in[0..8]``, ``scan_out[0..8]``, ``core_rst_n``
     - x 22 to 26
   * - North
     - ``cmd_valid``, ``cmd_data[0..127]``, ``core_clk``,
       ``cmd_data[128..255]``, ``cmd_ready``
     - x 51 to 101
   * - North
     - ``reg_req``, ``reg_we``, ``reg_addr[0..31]``, ``reg_wdata[0..31]``,
       ``reg_ack``, ``reg_rdata[0..31]``, ``reg_rst_n``, ``reg_clk``
     - x 110 to 130
   * - South
     - For each engine E in the order mat, vec, ld, st: ``iss_E_valid``,
       ``iss_E_op[0..69]``, ``cmp_E_valid``, ``cmp_E_region[0..7]``
     - x 38q + 11 to 38q + 27 for engine q
   * - West
     - ``fill_in_valid``, ``fill_in_data[0..287]``
     - y 34.08 to 61.73
   * - East
     - ``fill_out_valid``, ``fill_out_data[0..287]``
     - y 34.08 to 61.73

North and south pins are spaced 0.192 um apart, so each layer carries one pin
every 0.384 um, which is 8 M5 tracks or 6 M7 tracks. ``core_clk`` sits at the
centre of the command pins (x 76), and ``reg_clk`` at the north-east end of
the register pins. Command data bits 64k to 64k+63 lie near
instruction-buffer macro k, and each engine's pins lie over its queue.

4 Fill-bus rows and layers
==========================

Fill pin k (0 for the valid bit, i+1 for data bit i) sits at
y = 34.080 + 0.096 k on both the west and east edges, on M4 for even k and on
M6 for odd k. Each layer then carries one pin every 0.192 um, which is 4 M4
tracks or 3 M6 tracks, so the same positions lie on track on both edges and a
neighbour abuts without a jog. The 289 pins fill the rows from y 34.08 to
61.73.

The fill wires run straight from west to east on the layer of their pins. The west
stage occupies about 10 um next to the west edge and the east stage about
10 um next to the east edge, both within those rows. No macro or halo lies
under the rows, because the payload macros and their halos end at y 18.8 and
the reorder-buffer halos begin at y 64.0. The north-south dispatch wires cross the
bus on M5 and M7.

5 Power grid
============

The grid has four levels, listed below.

=====  ===========  =====================================  ==========================================
Layer  Direction    Width and pitch                        Role
=====  ===========  =====================================  ==========================================
M1/M2  East-west    0.018 um, on every row boundary        Standard-cell rails
M5     North-south  0.12 um, a pair every 5.4 um           Straps over rows and macros, joined to the rails and to the macros' M4 power pins
M8     East-west    1.6 um, 12.32 um per net               Mesh joining M5 to M9
M9     North-south  1.6 um, 5.68 um per net                Mesh and supply pins
=====  ===========  =====================================  ==========================================

VDD and VSS straps alternate on M8 and M9, half a pitch apart, which gives 32
M9 straps of each net. The M9 straps run the full height and are the block's
supply pins. The drop is judged with feed points at their north and south
ends, where the chip's grid joins. Signals use M2 to M7, and M8 and M9 carry
power only.

M5 reaches M8 through stacked vias at every crossing of the same net. Each
stack is cut to eight rows of cuts at a 78 nm pitch, because its M6 pad is as
tall as its cut array and the deck allows M6 at most 640 nm across; full
arrays under the 1.6 um M8 straps left 1,536 nm pads (r08). M8 is kept to 13%
per net, since every M8 strap adds a stack, and with it an M6 and M7
blockage, at each M5 strap.

The M9 width and pitch are derived for the limit of 2% static drop per rail
at 0.7 V, which is 14 mV. The block draws about 30 mW in logic and 14.2 mW in
macros (2 x 1.5 mW for the 256x64 macros and 14 x 0.8 mW for the others),
44.2 mW in all, so each rail carries 63.1 mA. Of the 14 mV, 10 mV is given to
the M9 straps and 4 mV is left for M8, the vias, M5 and the rails.

A strap of length H fed at both ends with its current I_s drawn evenly along
it drops I_s R_s / 8 at its middle, where R_s is the sheet resistance times
H / w. With N = W / p straps per net across the width W, the drop is
I x 0.4 ohm x H x p / (8 x W x w), so the coverage w / p must be at least
I x 0.4 x H / (8 x W x 10 mV), which is 26.1% on the frozen outline. The
figures of the chosen straps are listed below.

==============================  ==================
Quantity                        Value
==============================  ==================
M9 sheet resistance             0.4 ohm per square
Strap length H                  149.6 um
Width W                         180.6 um
Current per rail I              63.1 mA
Strap width w, pitch p          1.6 um, 5.68 um
Coverage per net                28.2%
Straps per net                  32
Current per strap               1.97 mA
Resistance per strap            37.4 ohm
Drop at the middle              9.2 mV (1.32%)
==============================  ==================

The power figures are assumptions of the requirements, so the drop figures
are estimates. The sign-off IR analysis judges the
whole grid.

6 Macro clock latencies
=======================

The clock tree reaches each macro clock pin earlier than the flops by the
macro's assumed internal insertion delay, so that the macro's internal clock
lines up with the flops. The skew and insertion figures add the latency to
the pin arrival, and the values below are handed over with the views.

=====================  =========  ==========  ===============
Macro type             Instances  Clock pins  Assumed latency
=====================  =========  ==========  ===============
``fakeram_256x64``     2          2           80 ps
``fakeregfile_64x64``  6          12          60 ps
``fakeregfile_32x46``  8          16          50 ps
=====================  =========  ==========  ===============

The clock tree balances all 30 macro clock pins, and the skew and insertion
check measures each of them.
