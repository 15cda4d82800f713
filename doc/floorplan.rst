..
   ==========================================================================
   floorplan.rst - outlines, placement, power grid and clock
   ==========================================================================

=============================
CHARR-LLR Floorplan Note
=============================

1 Bank partition
================

1.1 Outline
-----------

The bank ``llr_bank`` is sized for 54% utilization at the floorplan. The
outline step of the flow measures the synthesized netlist, with every
flip-flop counted as the scan cell that replaces it after the floorplan,
and adds the six memories. The die is then put on a grid of 2.16 um, which
is a whole number of cell rows (0.27 um), sites (0.054 um) and M4 to M7
tracks, so that the top can place the bank with all of them aligned. The
core has a margin of 1.08 um on every side. The areas of ``bank-place-1``
are listed below.

=========================== ============= ==================================
Item                        Area (um2)    Source
=========================== ============= ==================================
Standard cells (scan cells) 1,859.6       10,707 cells of the synthesis
``fakeram_256x64``          3,511.2       5 x 16.72 x 42.0 um
``fakeram7_128x64``         361.2         1 x 16.72 x 21.6 um
Total                       5,732.0
Core at 54%                 10,614.8      5,732.0 / 0.54
=========================== ============= ==================================

The height is set by the west column of three plane memories, which stack
to 3 x 42.0 = 126 um, with a band of full rows below them for the ingress,
command and configuration logic beside the south pins. The flow asks for a
core of at least 140.04 um, which the grid rounds to 140.40 um. The core
width is then 10,614.8 / 140.40 = 75.60 um. The die is 77.76 x 142.56 um,
the core 75.60 x 140.40 um, and the utilization at the floorplan 0.5400
(``bank-place-1``). Between the two memory columns 75.60 - 2 x 16.72 =
42.16 um of the core width is left for the datapath.

1.2 Memories
------------

The plane and table memories have all their signal pins on their west
edge. They stand in two columns against the west and east edges of the
core, both flush with its north edge. The west column holds planes 0 to 2
mirrored (``MY``), so that their pins face the datapath in the middle. The
east column holds planes 3 and 4 and then the table memory as drawn
(``R0``), with their pins facing west. A memory is found by its master and
instance name, and its position is put on the 0.048 um M4 grid of its
pins. The positions of ``bank-place-1`` are listed below.

================================== ====== ================
Memory                             Orient Origin (um)
================================== ====== ================
``g_plane_memory[0]``              MY     1.080, 99.456
``g_plane_memory[1]``              MY     1.080, 57.456
``g_plane_memory[2]``              MY     1.080, 15.456
``g_plane_memory[3]``              R0     59.960, 99.456
``g_plane_memory[4]``              R0     59.960, 57.456
``u_config.u_table_memory``        R0     59.960, 35.856
================================== ====== ================

In ``bank-place-1`` the memories of a column abut. Each memory has an
output pin 48 nm above its lower edge, which the router cannot reach
without a spacing fault when the next memory abuts it. The flow therefore
leaves 0.48 um (ten M4 tracks) between stacked memories, which moves each
memory below the first of its column down by 0.48 um per memory above it.
No run record holds a layout with this gap yet.

Rows are cut 1.08 um from the west and east edges of every memory and
0.54 um from its north and south edges, and the placer keeps the same halo.

1.3 Pins
--------

All bank pins are on M5, on the south and north edges, because the banks
of the top stand in rows with their neighbours to the east and west. Pins
are spread evenly along their span, in the order given, and each is moved
to the nearest free M5 track. Tracks under an M5 supply strap and its
spacing are skipped, so that no pin is shorted to the supply. The spans
are listed below, with positions from the bank's west edge.

======== ================================================== ===============
Edge     Pins, from the west                                Span (um)
======== ================================================== ===============
south    ``scan_in[0]``, ``scan_out[0]``                    1.0 to 4.0
south    ``in_valid``, ``in_slot``, ``in_plane``,           4.0 to 37.88
         ``in_word``, ``in_data``, ``in_ready``
south    ``clk``                                            38.88 (middle)
south    ``rst_n``, ``scan_en``, ``cmd_``, ``cfg_``,        39.88 to 73.76
         ``slot_full``
south    ``scan_in[1]``, ``scan_out[1]``                    73.76 to 76.76
north    ``llr_valid``, ``llr_data`` in lane order          1.0 to 60.65
north    ``emit_hold``, ``hist_valid``, ``hist_count``      61.65 to 76.76
======== ================================================== ===============

The south edge carries 142 pins, about 0.55 um per pin, and the north edge
80. Each bus runs from its lowest bit. The ingress pins lie west of the
clock and the control pins east of it, which puts each group in front of
the logic that registers it.

2 Top level
===========

2.1 Outline
-----------

The top is a 1.2:1 rectangle around two rows of four banks. The gaps
between the banks are the least that hold their units and that put every
bank at the same place under the top's M6 and M7 straps, whose pitch is
8.64 um (four grid steps). A bank and its gap must therefore add up to a
whole number of strap pitches. The south and north strips are as tall as
their units need at 45% utilization, and the west strip takes the width
that gives the 1.2:1 outline. The core margin is 2.16 um. The unit areas
that the outline step measured for the first top placements
(``top-place-1`` onward) are listed below, with the sizes that follow from
them.

=============== ============ ==================================== ===========
Strip           Units (um2)  Arithmetic                           Size (um)
=============== ============ ==================================== ===========
Column gaps     none         77.76 + 8.64 = 10 x 8.64             8.64
Row gap         233.1        142.56 + 4.32 = 17 x 8.64            4.32
South           1,943.6      1,943.6 / 0.45 / 384.48 = 11.2       12.96
North           2,805.4      2,805.4 / 0.45 / 384.48 = 16.2       17.28
West            261.6        384.48 - 336.96                      47.52
=============== ============ ==================================== ===========

The bank array is 4 x 77.76 + 3 x 8.64 = 336.96 um wide and 2 x 142.56 +
4.32 = 289.44 um tall. The core is 12.96 + 289.44 + 17.28 = 319.68 um tall,
so the die is 324.00 um tall and 1.2 x 324.00 = 388.80 um wide, with a core
width of 384.48 um. The west strip needs only about 2 um for its units, and
its width of 47.52 um comes from the outline ratio alone. The row gap
holds its units at 233.1 / (336.96 x 4.32) = 16% density. The unit areas
moved by a few um2 with the RTL in the later runs, and the outline of
``top-place-4`` is the same.

2.2 Banks and channels
----------------------

The banks stand in orientation ``R0``. Column ``c`` holds bank ``2c`` in the
south row and bank ``2c+1`` in the north row, so each column's LLR pins
face the north edge above it. The bank origins are listed below.

====== ================ ================
Column South row (um)   North row (um)
====== ================ ================
0      49.68, 15.12     49.68, 162.00
1      136.08, 15.12    136.08, 162.00
2      222.48, 15.12    222.48, 162.00
3      308.88, 15.12    308.88, 162.00
====== ================ ================

Each channel between the banks is at most 12 um wide, as the specification
requires, and the flow stops if the gaps it computes are wider. The gaps
between the columns (8.64 um) are routing channels only. Their rows would
be too short for taps, so they are cut out before the tap step. The gap
between the rows (4.32 um) keeps its rows and holds the row gap registers
of the crossbar and the gather registers of the south row. Rows are cut
1.08 um from every edge of a bank.

The south and north units are held to their strips by placement regions.
The regions leave a band of rows 1.08 um deep along the south and north die
edges free for the buffers that placement adds at the ports. The west strip
and the row gap have no region, so they stay open for the other units and
for repair buffers.

The head beat of each channel (64 data bits and 12 bits of slot, plane and
local word) runs along the south strip to the arbiters of all four
columns, more than 600 horizontal wires in all. The top routes on M2 to
M7, so these can also cross the south row of banks on M6 and M7. Routing
has not run yet, so the use of those layers is unchecked.

2.3 Pins
--------

The top's south and north pins are on M5 and its west and east pins on
M4. They are placed with the same rule as the bank's, and the south and
north pins keep off the M5 straps of the strips. The spans are listed
below.

======== ============================================= =====================
Edge     Pins, in order                                Span
======== ============================================= =====================
south    ``chN_valid``, ``chN_tag``, ``chN_data``,     eighth ``N`` of the
         ``chN_ready``, channels 0 to 7 from the west  core width, 48.06 um
north    ``llr_valid``, ``llr_ready``, ``llr_tag``     above the west strip
north    ``llr_data[128c+127:128c]`` from bit 128c     above column ``c``
west     ``clk``                                       middle, at 162.0 um
west     ``rst_n``                                     1 to 2 um south of
                                                       the middle
west     ``reg_req``, ``reg_write``, ``reg_addr``,     middle to north end
         ``reg_wdata``, ``reg_ack``, ``reg_rdata``,
         from the south
east     ``scan_en``                                   middle
east     ``scan_in[k]`` and ``scan_out[k]`` for        whole edge
         chains 0 to 15 from the south
======== ============================================= =====================

The south edge carries 656 pins (82 per channel, about 0.59 um each), the
north edge 530 (about 0.61 um each over a column), the west edge 85 and
the east edge 33.

3 Power grid
============

3.1 Bank grid
-------------

The bank grid has M1 and M2 rails along the cell rows and vertical M5
strap pairs over the whole outline. The M5 straps are the bank's supply
pins. Every memory has a grid of its own that joins its M4 supply pins to
the M5 straps that cross it, so that no memory draws its current through
the cell rails. The settings are listed below.

=================== ======== ============ ============ ====================
Layer               Width    Spacing      Pitch        Offset
=================== ======== ============ ============ ====================
M1, M2 rails        0.018    none         0.54         on the rows
M5 straps           0.12     0.072        4.32         1.056 from the core's
                                                       west edge
=================== ======== ============ ============ ====================

All widths, spacings, pitches and offsets are in um. The offset places the
centre of the first VSS strap 2.136 um from the bank origin, and each VDD
strap lies 0.192 um east of its VSS strap. The rails are joined to the M5
straps by via stacks from M2. The memory grids follow the per-instance
grids of the IHP SG13G2 AMS chip template tutorial, section 6.4.

3.2 Top grid and bank connection
--------------------------------

The top has the same M1 and M2 rails and M5 straps in its strips and row
gap. Its M5 straps stop at the keep-outs of the banks. Horizontal M6 and
vertical M7 strap pairs cross the whole die, and the M7 straps are the
top's supply pins. Each bank has a macro grid of the top that joins the
M6 straps to the bank's M5 straps wherever they cross. The settings are
listed below.

=================== ======== ============ ============ ====================
Layer               Width    Spacing      Pitch        Offset
=================== ======== ============ ============ ====================
M5 straps (strips)  0.12     0.072        4.32         1.056
M6 straps           0.288    0.096        8.64         2.16
M7 straps           0.288    0.096        8.64         2.16
=================== ======== ============ ============ ====================

The vias between M6 and M7 use a cut pitch of 0.078 um, because the
default via arrays break the V6 cut spacing of 45 nm.

Because a bank and its gap are a whole number of strap pitches in both
directions, every bank meets the M6 and M7 straps at the same place. In the
DEF of ``top-place-4`` the VSS straps have their centres 6.480 um and the
VDD straps 6.864 um from each bank's origin, and then every 8.64 um, in
both directions. These positions are part of the bank interface. The bank's
drop analysis is fed only where its M5 straps cross these M6 straps, as
the CHARR-LLR Design Specification, section 5.1, requires.

3.3 Drop budget
---------------

The static drop is shared between the levels as the CHARR-LLR Design
Specification, section 5.2, gives it (1.0% for a bank from the M6 crossings
to its cells and memories, 1.5% for the top from its feed points to the
crossings). No power-grid analysis has run yet at either level.

4 Clock
=======

``clk`` enters at the middle of the top's west edge and reaches each bank
at the middle of the bank's south edge (38.88 um from its west edge). Each
bank builds its own tree when it is hardened. Clock nets route on M4 and
above at both levels.

Both trees are built. The bank's tree has a skew bound of 40 ps and an
insertion delay of about 250 ps at SS (``bank-route-8``). The top's tree
treats each bank's clock pin as a sink with the insertion delay of the
bank's timing view, and clocks its own registers through copies of each
clock gate, one for every 40 um square of the gate's registers, so that no
gate's branch spans the die. At SS the top's registers are clocked at 574
to 622 ps and the bank pins at 315 to 334 ps, which puts the bank's
registers at about 567 to 586 ps (``top-route-4``). The planned trunk
and H-tree to the banks were not built as such: the tree builder made the
tree from the west pin under the skew bound.

5 Bank port budgets
===================

Every bank port is a register with no logic between the pin and the
flip-flop, so a crossing between the levels splits into a part in the top
and a part in the bank. Until the top's routed timing gives the figures,
the top's part of every crossing is 60% of the period, 565 ps. It is
written at the bank as the input and output delay of every port in
``func``, in the bank's constraints and in its sign-off configuration. The
bank then keeps 941 - 565 - 28 = 348 ps, of which a path from a pin to its
register needs only a small part. In ``shift`` every bank port gets 4 ns of
the 10 ns period outside the bank.

The longest crossings are the configuration and start broadcast from the
west strip to the far banks and each channel's beat to the farthest
column. In ``top-place-4`` the worst path ends at ``u_bank6/cfg_addr[8]``
with -461.9 ps before the clock tree and repair. The final budgets are to
be derived from the top's routed timing, as the arrival at each bank pin
plus a margin, and then written into the bank's constraints and sign-off
configuration. That derivation is planned.
