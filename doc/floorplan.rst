..
   ---------------------------------------------------------------------------
   floorplan.rst   Floorplan, pins and power grid of Shikoku-IDU
   ---------------------------------------------------------------------------

=======================
Shikoku-IDU floorplan
=======================

1 Outline
=========

The die is 184.896 um wide and 154.032 um high, 1.2 wide to 1 high. The core
is inset 2.16 um on every side and runs from (2.160, 2.160) to
(182.736, 151.740), which gives 554 rows of 0.270 um with sites 0.054 um
wide. The outline was fixed at RTL freeze from the measured cell area at 52%
utilization, as the Shikoku-IDU specification, section 15.3, derives, and it
stays unchanged to sign-off. Coordinates are in um from the south-west corner
of the die, and x runs east.

Data flows from north to south, and the fill bus crosses from west to east.
The die is divided into three bands.

* The north band, above y 109.7, holds the two sequence-table macros in the
  north-west and north-east corners and the four instruction-buffer macros in
  two pairs under the command pins. The command input registers lie under the
  command pins, the sequencer beside the west sequence-table macro, and the
  register port under its own pins at the north-east. The 36.1 um gap between
  the two buffer pairs is left to the decoders.
* The middle band holds the two reorder-buffer macros at y 74.9 to 102.9,
  with rename between them. Rename's reader counts and region state spread
  over most of the band. The fill rows lie at its south end, from y 26.1 to
  71.0, with the fill stages against the west and east edges.
* The south band holds the four queues in engine order (``mat``, ``vec``,
  ``ld``, ``st`` from west to east). Each queue has a quarter of the core
  width, 45.144 um, with its two payload macros at the ends of its quarter
  against the south edge of the core. The queue logic reaches north into the
  fill rows.

The routed layout of run r15 is shown below. The floorplan, macros, pins and
grid are those of every run on the frozen outline.

.. figure:: ../runs/pictures/layout_small.png
   :alt: Routed layout of Shikoku-IDU

   Routed layout of run r15, north up. Macros are blue and pins red.

2 Macros
========

The pins of each macro lie on its west side on M4 when it is placed R0, so
each macro is placed R0 or MY to turn its pins towards the logic it serves.
Macro origins snap to a grid of 0.432 um in x and 0.048 um in y, and each
macro has a 2 um halo. The macros measure 16.720 x 42.000 um
(``fakeram_256x64``), 8.360 x 28.000 um (``fakeregfile_64x64``) and
6.080 x 16.800 um (``fakeregfile_32x46``).

The placed macros are listed below from north to south and from west to east.
The x and y columns give the lower-left corner of the placed macro, as in
DEF.

====================  =================================================  =====================  =======  =======  ======  =====
Use                   Instance                                           Type                   x        y        Orient  Pins
====================  =================================================  =====================  =======  =======  ======  =====
Sequence table 0      ``u_front.u_sequencer.g_bank[0].u_table.u_macro``  ``fakeram_256x64``     2.160    109.728  MY      East
Instruction buffer 0  ``u_front.u_ibuf.g_macro[0].u_rows.u_macro``       ``fakeregfile_64x64``  45.360   123.696  MY      East
Instruction buffer 1  ``u_front.u_ibuf.g_macro[1].u_rows.u_macro``       ``fakeregfile_64x64``  65.664   123.696  MY      East
Instruction buffer 2  ``u_front.u_ibuf.g_macro[2].u_rows.u_macro``       ``fakeregfile_64x64``  110.160  123.696  R0      West
Instruction buffer 3  ``u_front.u_ibuf.g_macro[3].u_rows.u_macro``       ``fakeregfile_64x64``  130.464  123.696  R0      West
Sequence table 1      ``u_front.u_sequencer.g_bank[1].u_table.u_macro``  ``fakeram_256x64``     165.888  109.728  R0      West
Reorder buffer 0      ``u_rename.u_rob.g_bank[0].u_bank.u_macro``        ``fakeregfile_64x64``  62.208   74.928   MY      East
Reorder buffer 1      ``u_rename.u_rob.g_bank[1].u_bank.u_macro``        ``fakeregfile_64x64``  114.048  74.928   R0      West
Payload, mat, even    ``u_queue_mat.g_payload[0].u_payload.u_macro``     ``fakeregfile_32x46``  2.160    2.160    MY      East
Payload, mat, odd     ``u_queue_mat.g_payload[1].u_payload.u_macro``     ``fakeregfile_32x46``  41.040   2.160    R0      West
Payload, vec, even    ``u_queue_vec.g_payload[0].u_payload.u_macro``     ``fakeregfile_32x46``  47.520   2.160    MY      East
Payload, vec, odd     ``u_queue_vec.g_payload[1].u_payload.u_macro``     ``fakeregfile_32x46``  85.968   2.160    R0      West
Payload, ld, even     ``u_queue_ld.g_payload[0].u_payload.u_macro``      ``fakeregfile_32x46``  92.448   2.160    MY      East
Payload, ld, odd      ``u_queue_ld.g_payload[1].u_payload.u_macro``      ``fakeregfile_32x46``  130.896  2.160    R0      West
Payload, st, even     ``u_queue_st.g_payload[0].u_payload.u_macro``      ``fakeregfile_32x46``  137.376  2.160    MY      East
Payload, st, odd      ``u_queue_st.g_payload[1].u_payload.u_macro``      ``fakeregfile_32x46``  176.256  2.160    R0      West
====================  =================================================  =====================  =======  =======  ======  =====

Instruction buffer 0 faces the back of buffer 1 across an 11.9 um channel,
and buffer 3 faces the back of buffer 2 across the same. Buffers 1 and 2 face
each other across the 36.1 um centre gap. The reorder-buffer macros face
each other across the 43.5 um that rename takes. Each queue's payload macros
face each other across 32.4 to 32.8 um of queue logic, and neighbouring queues'
macros stand back to back 0.4 um apart. The hold buffers of a macro's inputs
need at most 2.7 um of rows along its pin edge, so every pin side has room for
them. Macros against the north and east edges of the core stand back from
them by less than one grid step.

3 Pins
======

The 1,278 signal pins sit on the die edges, 380 on the north edge, 320 on the
south edge and 289 each on the west and east edges. North and south pins use
M5 (0.024 um wide) and M7 (0.032 um wide) in turn, and west and east pins M4
(0.024 um) and M6 (0.032 um) in turn. Every pin is 0.5 um long and centred on
a track of its layer. The pin groups are listed below, west to east on the
north and south edges and south to north on the west and east edges, with
the span of their centres.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Edge
     - Order
     - Span (um)
   * - North
     - ``core_rst_n``, ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]``
       for k from 0 to 8
     - x 7.404 to 31.440
   * - North
     - ``cmd_data[0..127]``, ``cmd_valid``, ``core_clk``, ``cmd_ready``,
       ``cmd_data[128..255]``
     - x 36.972 to 136.848
   * - North
     - ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[0..31]``,
       ``reg_wdata[0..31]``, ``reg_ack``, ``reg_rdata[0..31]``
     - x 142.380 to 175.632
   * - North
     - ``reg_clk``
     - x 178.448
   * - South
     - For each engine E in the order ``mat``, ``vec``, ``ld``, ``st``:
       ``iss_E_valid``, ``iss_E_op[0..69]``, ``cmp_E_valid``,
       ``cmp_E_region[0..7]``
     - x 11.244 to 38.224, 56.364 to 83.344, 101.532 to 128.528 and
       146.652 to 173.648
   * - West
     - ``fill_in_valid``, ``fill_in_data[0..287]``
     - y 26.076 to 70.956
   * - East
     - ``fill_out_valid``, ``fill_out_data[0..287]``
     - y 26.076 to 70.956

The pins of a group are spread evenly over its span and moved to the nearest
track of their layer, so their spacing varies by a few tracks. A pin keeps at
least one free track to its neighbour on the same layer. ``core_clk`` is on
M7 at the centre of the die, between ``cmd_valid`` and ``cmd_ready``, and
``reg_clk`` on M7 east of the register pins. Command data bits 64k to 64k+63
lie near instruction-buffer macro k, and each engine's pins lie between its
payload macros. The positions of the fill-bus and engine pins are tabulated
in the Shikoku-IDU integration notes, sections 6 and 7.

4 Fill-bus rows and layers
==========================

Fill pin k (0 for the valid bit, i+1 for data bit i) lies on M4 for even k
and on M6 for odd k, at the same height on the west and east edges. The 289
pins are spread from 16% to 46% of the core height and moved onto the tracks
of their layer, 0.048 um apart on M4 and 0.064 um on M6. Neighbouring pins
are therefore 0.108 to 0.204 um apart, 0.156 um on average, from y 26.076 to
70.956. Since both edges use the same positions, a neighbour abuts without a
jog.

The data registers of the west and east fill stages lie within about 9 um of
their edge, between y 24 and 72. No macro or halo lies under the fill rows,
because the payload macros and their halos end at y 20.96 and the
reorder-buffer halos begin at y 72.93.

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
M9 straps of each net. The M9 straps run the full height of the core, from
y 2.151 to 151.749, and are the block's supply pins. The drop is judged with
feed points at their north and south ends, where the chip's grid joins.
Signals use M2 to M7, and M8 and M9 carry power only.

M5 reaches M8 through stacked vias at every crossing of the same net. Each
stack is cut to eight rows of cuts at a 78 nm pitch, because its M6 pad is as
tall as its cut array and the deck allows M6 at most 640 nm across. Full
arrays under the 1.6 um M8 straps left 1,536 nm pads in run r08. M8 is kept to
13% per net, since every M8 strap adds a stack, and with it an M6 and M7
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
are estimates. The sign-off IR analysis judges the whole grid.
