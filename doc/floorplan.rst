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

This outline was declared at RTL freeze and is now held by the flow
(``OUTLINE_DIE``), since the same sizing gave 75.60 x 146.88 um once the
port budgets had grown the netlist. In ``bank-route-14`` the 10,657 cells
of the synthesis fill it to 0.540 at the floorplan.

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

1.4 Spare cells
---------------

The bank holds groups of spare cells for function changes of a later
release that alter metal layers only. Each group holds one cell of every
kind below and one tie cell, all of regular threshold, since a spare does
nothing but leak until it is used.

=============== ==================================================
Cell            Use in a change
=============== ==================================================
``INVx2``       inversion, or the select inverter of a multiplexer
``BUFx2``       a repeater or a delay on a changed net
``NAND2x1``     two-input gate
``NOR2x1``      two-input gate
``AOI22xp5``    AND-OR term, such as a qualified decode
``OAI22xp5``    OR-AND term
``XOR2xp5``     parity or compare bit
``AO22x1``      with the group's ``INVx2``, a two-input multiplexer
``SDFHx1``      a new register bit, as the design's scan flip-flop
``TIELOx1``     holds every input of the group low
=============== ==================================================

Every input of a spare is tied low by the group's tie cell, the clock,
data, scan input and scan enable of the flip-flop among them, and every
output is left open. The spares therefore never switch, the clock tree
never sees the flip-flop, and the idle power is that of leakage alone.
The gates and the tie are marked ``dont_touch``, so that no repair
removes or resizes them. The flip-flop is not, because the tree builder
stops on a flip-flop so marked (ODB-0370). The scan swap, stitch and
reorder, the clock balance steps, the placed report and the analyses
leave every cell whose name starts with ``spare_`` out.

The groups are placed after global placement and before legalization, as
FIRM cells in the bank's own rows, on sites, clear of the taps and outside
the memories' halos, and the legalizer moves the bank's own cells aside.
Put in before global placement, as first built (``bank-spare-1`` and
``bank-route-32``), they changed the bank's placement enough that its
clock tree took 47 leaf buffers in place of 24 and its sign-off power rose
from 23.83 to 23.89 mW, which eight banks would have taken from the top's
power limit. After global placement the bank signs off at 23.76 mW. A group
is two rows high and 2.16 um wide, and its farthest cell centre lies
1.0 um from the group centre. Group centres stand on a square grid over
the free rows whose pitch keeps every point of the rows within the
distance limit less that extent and less 0.75 um for the sampling of
the rows. Groups are then added at the farthest points until the spares also
make 1% of the cells expected at the end of the flow, 1.25 times the
count at placement. The results of release 1.3 (``bank-route-33``) are
listed below, as ``make spare-report`` measured them on the final layout.

=================================== ================ ======================
Figure                              Target           Release 1.3
=================================== ================ ======================
Groups, grid pitch                  every kind in    18 groups, 25.8 um
                                    each group       (three columns of six)
Spares against placed cells (fill,  at least 1%      162 of 12,210, 1.33%
taps and decap left out)
Own cell to the nearest spare of    at most 20 um    17.34 um (``XOR2xp5``),
each kind, centre to centre                          16.36 to 17.20 um for
                                                     the other kinds
Inputs and clock pins tied,         all              432 of 432 inputs,
outputs open                                         18 of 18 clock pins
=================================== ================ ======================

The map below shows the memories and the 18 groups alone, from the final
layout of release 1.3.

.. image:: images/llr_bank_spares.png
   :width: 250

A change that needs a register takes the flip-flop of the nearest group.
Its clock pin is cut from the tie net and joined to the nearest clock leaf
net that clocks registers of the same enable (a gate copy's output, or a
leaf of the ungated branch), and its data, scan enable and scan input are
wired as the change needs. The changed layout is then extracted and timed
at SS and FF, setup and hold of the new paths and the arrival at the
leaf's other registers, which take one more pin of load, before the level
is signed off again.

2 Top level
===========

2.1 Outline
-----------

The top is a 1.2:1 rectangle around two rows of four banks. The gaps
between the banks are the least that hold their units and that put every
bank at the same place under the top's M6 and M7 straps, whose pitch is
8.64 um (four grid steps). A bank and its gap must therefore add up to a
whole number of strap pitches. The north strip is as tall as its units need
at 45% utilization and the south strip at 25%, and the west strip takes
the width that gives the 1.2:1 outline. The core margin is 2.16 um. The
unit areas that the outline step measured for ``top-place-9`` are listed
below, with the sizes that follow from them.

=============== ============ ==================================== ===========
Strip           Units (um2)  Arithmetic                           Size (um)
=============== ============ ==================================== ===========
Column gaps     none         77.76 + 8.64 = 10 x 8.64             8.64
Row gap         233.1        142.56 + 4.32 = 17 x 8.64            4.32
South           2,114.0      2,114.0 / 0.25 / 395.28 = 21.4       21.60
North           2,805.8      2,805.8 / 0.45 / 395.28 = 15.8       17.28
West            263.6        395.28 - 336.96                      58.32
=============== ============ ==================================== ===========

The south strip holds the channel heads, the arbiters and the beat
multiplexers of all eight banks. Each channel's head beat (64 data bits and
12 bits of slot, plane and local word) runs along it to the arbiters of
all four columns, and each arbiter's beat runs up into its bank's south
pins. In ``top-route-7`` and ``top-route-8`` the strip was 12.96 um tall at
45%, and global routing left 35 and 24 gcell edges over capacity there,
with the repair buffers of the last stages crowded into the same rows. Its
utilization is therefore 25%.

The bank array is 4 x 77.76 + 3 x 8.64 = 336.96 um wide and 2 x 142.56 +
4.32 = 289.44 um tall. The core is 21.60 + 289.44 + 17.28 = 328.32 um tall,
so the die is 332.64 um tall and, on the 2.16 um grid, 399.60 um wide
(1.201:1), with a core width of 395.28 um. The west strip needs only about
2 um for its units, and its width comes from the outline ratio alone. The
row gap holds its units at 233.1 / (336.96 x 4.32) = 16% density. The
outlines of ``top-place-4`` to ``top-place-6`` had a south strip of 12.96
um and a die of 388.80 x 324.00 um.

2.2 Banks and channels
----------------------

The banks stand in orientation ``R0``. Column ``c`` holds bank ``2c`` in the
south row and bank ``2c+1`` in the north row, so each column's LLR pins
face the north edge above it. The bank origins of ``top-place-9`` are
listed below.

====== ================ ================
Column South row (um)   North row (um)
====== ================ ================
0      60.48, 23.76     60.48, 170.64
1      146.88, 23.76    146.88, 170.64
2      233.28, 23.76    233.28, 170.64
3      319.68, 23.76    319.68, 170.64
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
edges free for the buffers that placement adds at the ports. The south
strip has nine regions. In its lower 10.8 um, each channel's head (skid,
beat checks and its port-group reset synchronizer) has a region over the
eighth of the south edge that holds its pins (49.41 um wide), so that a
port's path to its input registers and their clock gates stays short. The
arbiters and beat multiplexers of all eight banks share the rows above, up
to the banks. The west strip and the row gap have no region, so they stay
open for the other units and for repair buffers. The regions serve global
placement only and are removed before the repair after the clock tree.

The head beats, more than 600 horizontal wires in all, can also cross the
south row of banks on M6, since the banks use M1 to M5 only.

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

2.4 Spare cells
---------------

The top holds groups of the bank's mix (section 1.4), placed by the same
step after global placement in the top's own rows, outside the banks'
halos of 1.08 um. The distance limit is 30 um, since the strips are long
and narrow around the bank array, and the count at the end of the flow is
taken as 1.5 times that at placement. The results of release 1.3
(``top-route-66``) are listed below.

=================================== ================ ======================
Figure                              Target           Release 1.3
=================================== ================ ======================
Groups, grid pitch                  every kind in    61 groups (42 on the
                                    each group       grid, 19 for holes and
                                                     count), 39.9 um
Spares against placed cells (fill,  at least 1%      549 of 37,634, 1.46%
taps and decap left out)
Own cell to the nearest spare of    at most 30 um    25.72 um
each kind, centre to centre                          (``AOI22xp5``), 25.43
                                                     to 25.70 um for the
                                                     other kinds
Inputs and clock pins tied,         all              1,464 of 1,464 inputs,
outputs open                                         61 of 61 clock pins
=================================== ================ ======================

A spare flip-flop of the top is clocked as in the bank, from the nearest
leaf of the top's tree.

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
M6 straps           0.288    0.096        8.64         across the bank rows
M7 straps           0.288    0.096        8.64         2.16
=================== ======== ============ ============ ====================

The vias between M6 and M7 use a cut pitch of 0.078 um, because the
default via arrays break the V6 cut spacing of 45 nm.

The M6 straps are placed so that one VSS and VDD pair straddles the middle
row of each bank: the grid step computes the offset from the bank
placements (6.288 um from the core's south edge in ``top-place-9``) and
stops if the two bank rows are not a whole number of pitches apart. The
top's drop analysis lays each bank's current on the bank's M5 straps at
their middle row. With the straps at the former offset of 2.16 um that
current ran some 4 um along each 0.12 um M5 strap to the nearest M6 strap,
which gave most of the drop of 2.51% (VDD) and 2.53% (VSS) in the
sign-off of ``top-route-7``. Trial analyses of the ``top-place-6`` grid with
the same solver and the same loads read 2.59% as built and 0.66% with a
pair across each middle row, both fed over the whole M7 straps.

Because a bank and its gap are a whole number of strap pitches in both
directions, every bank meets the M6 and M7 straps at the same place. In the
DEF of ``top-place-9`` the M6 VSS straps have their centres 1.968 um and the
VDD straps 2.352 um from each bank's origin, and then every 8.64 um; the
pair at 71.088 and 71.472 um straddles the middle row at 71.28 um. The M7
VSS straps lie 4.320 um and the VDD straps 4.704 um from each bank's west
edge, and then every 8.64 um. These positions are part of the bank
interface. The bank's drop analysis is fed only where its M5 straps cross
these M6 straps, as the CHARR-LLR Design Specification, section 5.1,
requires (``signoff/llr_bank.power.toml``, written by
``scripts/bank_feed_points.py`` from the bank's and the top's DEF).

3.3 Chip grid and drop budget
-----------------------------

The top is fed where its M7 straps cross an assumed chip-level M8 grid of
horizontal strap pairs, VSS below VDD with their centres 1.6 um apart. One
pair lies across the middle row of each bank row (95.04 um and 241.92 um
from the die's south edge in ``top-place-9``) and further pairs follow at
a sixth of the row pitch, 146.88 / 6 = 24.48 um, over the whole die, so
that a feed lies within about 12 um of every point of an M7 strap.
``scripts/power_sources.py`` writes these feed points
(``signoff/charr_llr.power.toml``, 598 per net in ``top-place-9``) from the
top's placed DEF and the bank's LEF. In trial analyses of the
``top-place-6`` grid with a pair across each bank row, VDD dropped 0.83%
at these feeds; M8 lines every 25 um that miss the bank rows gave 1.48% to
2.04% for VDD and over 5% for VSS. The VSS figures of those trials also
showed a worst point at the east end of the south strip that the sign-off
of ``top-route-7`` did not show. The sign-off of ``top-route-14``, fed at
the 598 points of each net, read 1.29% on VDD and 1.26% on VSS, and the
bank's own sign-off at the new M6 positions 0.211%, which adds to 1.50%
against the 2.5% of the specification.

The static drop is shared between the levels as the CHARR-LLR Design
Specification, section 5.2, gives it (1.0% for a bank from the M6 crossings
to its cells and memories, 1.5% for the top from its feed points to the
crossings).

4 Clock
=======

``clk`` enters at the middle of the top's west edge and reaches each bank
at the middle of the bank's south edge (38.88 um from its west edge). Each
bank carries its own tree, built when it is hardened. Clock nets route on M4
and above at both levels. The figures below are those of the layout flow at
SS for ``bank-route-20`` and ``top-route-40``, the layouts of release 1.1,
and the routed arrivals those of ``make clock-arrival`` on them.

4.1 Bank tree
-------------

The bank's leaf clock gates hang on one root gate (CHARR-LLR Design
Specification, section 3.6). ``flow/llr_bank/clock_tree.tcl`` places the
root gate at the clock pin, so that the pin drives it and one ``BUFx12f``
for the ungated branch (the three port gates and six registers) and
nothing else. Every other register gate stands at the centre of its
registers (``ICGx3`` for up to five, ``ICGx5`` above) and is copied for
every 32 registers within 20 um (129 copies), so that the tree ends at the
copies. The tree builder builds the root's tree alone, of low-Vt buffers
under a skew bound of 20 ps, and reports 188.3 to 210.6 ps behind the
root. ``flow/llr_bank/post_cts.tcl`` then hangs each memory gate
(``ICGx8DC``) on a tap behind the root through ``BUFx12f`` buffers, aimed
50 ps ahead of the mean register arrival, and puts ``BUFx2`` delay cells
ahead of the ungated branch until its registers meet the root's on the mean
at SS (nine cells). At FF the branch comes some 30 ps earlier, which suits
the port inputs' hold.

When the builder built the whole tree, it put two buffers ahead of the root
(some 95 ps at SS, ``bank-route-15``). Copies of every 16 registers took
0.55 mW more from each bank in the workload (``bank-route-17``), and no
copies at all left gates of up to 416 registers with slews of 670 ps behind
the root (``bank-route-18``).

4.2 Top tree
------------

``flow/charr_llr/clock_gates.tcl`` gives each of the top's 138 clock gates
the cell ``ICGx5`` and copies it for every 60 um square that holds its
registers, and halves a square until each part has at most 48 registers
(233 copies). The gates of release 1.0 (``ICGx1``, 40 um squares) had up
to five levels of buffers behind them, and the builder balanced the whole
tree to those. Copies of 16 registers in 20 um squares (971 copies) ended
the tree at the copies, but every copy's clock pin toggles while the block
idles, and they took 2.1 mW more of the top's workload power
(``runs/clock-power-second.rst``). ``flow/charr_llr/clock_tree.tcl`` takes
the eight bank clock pins off the clock net, and the tree builder grows its
tree from the west pin over the top's registers and gates alone, with
clusters of at most 64 sinks within 60 um and a skew bound of 40 ps, and
buffers behind a copy where its registers need it. It reports 443.0 to
484.8 ps at SS, with 768 buffers.

``flow/charr_llr/clock_banks.tcl`` builds the banks' trunk. A ``BUFx16f``
at the west pin drives a ``BUFx16f`` at the middle of the channel between
the two bank rows, which drives one ``BUFx12f`` over each bank column.
Each column buffer drives one ``BUFx12f`` per bank, placed just below the
bank's clock pin, so that the lower bank's pin sees a sharp edge after the
wire over the upper bank, which the router takes on M6 and M7. The lower
banks' drivers are legalized into the south strip, some 20 um below their
pins.

A bank's registers are clocked the insertion delay of its view after its
clock pin. ``flow/charr_llr/clock_balance.tcl`` first delays the top's tree
until no bank is later than its aim, then delays each early bank ahead of
its own driver. Each bank aims 2 ps ahead of the top's registers at the
tree stage, within 6 ps, since routed the banks came 12 ps earlier to 3 ps
later against the top than the estimate had it. In ``top-route-40`` the
lower banks came last (up to 564 ps against the top's 494 ps), the top
took four cells and the early banks 17, 21 in all. Routed, the top's
registers are clocked at 491.6 ps on the mean at SS, and every bank's
between 10.4 ps ahead and 5.4 ps behind them (``make clock-arrival``).

The aim of 400 ps at the top is not met, and stands open in
``signoff/pending``. Three trees were built and routed for it on release
1.0's bank: the builder's on copies of 16 (411.0 ps), the builder's with
strong cells alone (443.7 ps), and a designed tree rooted at the pin with
four branches a level and repeaters on long wires (436.5 ps, with skew of
290 ps across the die and setup missed by 4 ps). Two bank trunks and four
settings of the bank's own tree were tried on release 1.1
(``runs/clock-power-second.rst``, section 5). The banks, whose pins lie at
their south edges up to 522 um of wire from the west pin and whose own
trees take some 200 ps behind the pin, set the top's arrival.

4.3 Scan order by clock leaf
----------------------------

The scan chains are stitched by location after global placement, before
the tree exists. ``flow/common/scan_reorder.tcl`` then takes each chain's
cells again leaf by leaf, so that most shift paths start and end on one
leaf net, where the two ends share the whole tree. Each chain keeps its
cells and its scan ports. 2,576 of the bank's 2,705 and 9,707 of the top's
10,557 shift paths are within one leaf. Shift paths had taken two thirds
of both levels' hold buffers (``runs/clock-tree-first.rst``).

After the reorder each bank chain gets a lock-up latch between its last
cell and its scan output buffer (``flow/common/scan_lockup.tcl``). The latch
takes the clock of the bank's ungated branch, which comes before every leaf
of the root gate's tree, so that it closes before its chain's next output
arrives, and it stands beside the output's buffer. On the last cell's own
leaf it launched the output 54 ps later and missed the output's maximum
budget by 1.4 ps (``runs/boundary-first.rst``, section 3).

4.4 Hold repair
---------------

Hold is mended where the wires are known. The top leaves it to its routed
ECO, whose repair keeps no slack in hand beyond its margin of 10 ps at ends
that already meet it, with the kit's delay cells ``HB3xp67`` and
``HB4xp67``. Each channel and register input's own buffer is an
``HB4xp67`` (``flow/charr_llr/port_delays.tcl``): an input counts from the
mean clock arrival and shares no clock path with its register, so the
derates on the whole tree cost a port register some 35 ps of hold at FF,
and the slow port buffer pays most of that. The ECO times both corners in
one session and counts the minimum port delays from the register nearest
the fast corner's mean, as sign-off does at FF. The bank's tree and routing
stages mend hold to -1 ps, which keeps nothing in hand, and its ECO takes
every end to 5 ps without padding and without giving up its setup margin.
Both schemes and the trials that
led to them are given in ``runs/boundary-first.rst``, sections 2 and 4.

5 Bank port budgets
===================

Every bank port is a register with no logic between the pin and the
flip-flop, on the bank's ungated clock branch, so a crossing between the levels splits into a part in the top
and a part in the bank. ``make port-budgets`` reads the top's routed
database with its extracted parasitics and the bank's views, and gives for
every bank pin and each of the eight placements the top's latest and
earliest arrival (inputs), or its required times (outputs), counted from
the bank's reference register as the bank's constraints count port delays.
The worst placement of each bus sets its draft. The maximum takes 15 ps
of margin at SS and is rounded up to 5 ps, and the minimum takes 15 ps at
the lower of SS and FF and is rounded down.

A top path into a bank that has slack against the bank's view is not made
shorter, so the drafts move from one top to the next: between
``top-route-51`` and ``top-route-52``, built alike on two banks, the
maximum of ``cmd_die`` moved from 610 to 730 ps. Release 1.2 hardened the
bank under the stricter of each pair of those two drafts, and its final
top (``top-route-60``) drafted a minimum of -25 ps for ``rst_n`` that the
bank missed by 2.8 ps (``runs/boundary-first.rst``).

Release 1.3 makes the budgets a contract that both levels are built
against (CHARR-LLR Integration Notes, section 2). They are fixed once,
for each bus as the higher maximum and the lower minimum of release 1.2's
budgets and of the drafts of ``top-route-60``, both of which the 1.2
layouts met but for ``rst_n``'s minimum at the bank. ``in_data`` keeps
release 1.2's budgets: the bank had 4.9 ps of setup room above 680 ps and
2.8 ps of hold room at the draft's -20 ps, and the draft's 670 ps maximum
crowded the top's crossbar paths into the banks (``top-route-61``). The
top's flow times the banks through budget views of them, and ``make
budgets-met`` judges the top's side of every pin and the bank against the
drafts of the final top. The budgets are listed below with release 1.2's
and the drafts of ``top-route-60``, each as maximum and minimum.

=============== ================ ==== ============ ============ ======== ========
Group           Bus              Dir  1.2 (ps)     Draft (ps)   Max      Min
=============== ================ ==== ============ ============ ======== ========
Ingress         ``in_data``      in   680 / -15    670 / -20    680      -15
Ingress         ``in_plane``     in   540 / -5     580 / -5     580      -5
Ingress         ``in_slot``      in   545 / -5     530 / 0      545      -5
Ingress         ``in_valid``     in   415 / -5     540 / -20    540      -20
Ingress         ``in_word``      in   550 / 0      585 / 5      585      0
Commands        ``cmd_die``      in   730 / 25     665 / 70     730      25
Commands        ``cmd_op``       in   720 / 25     645 / 70     720      25
Commands        ``cmd_page``     in   690 / 35     630 / 50     690      35
Commands        ``cmd_slot``     in   690 / 25     730 / 50     730      25
Commands        ``cmd_valid``    in   590 / 10     645 / 25     645      10
Configuration   ``cfg_addr``     in   710 / 5      690 / 0      710      0
Configuration   ``cfg_data``     in   740 / 20     730 / 15     740      15
Configuration   ``cfg_valid``    in   645 / 20     565 / 20     645      20
Emission hold   ``emit_hold``    in   550 / 15     505 / 5      550      5
Reset           ``rst_n``        in   450 / -10    350 / -25    450      -25
Scan            ``scan_in``      in   555 / 0      560 / -5     560      -5
Ingress         ``in_ready``     out  475 / -75    420 / -70    475      -75
LLR words       ``llr_data``     out  395 / -110   255 / -115   395      -115
LLR words       ``llr_valid``    out  705 / -25    660 / -5     705      -25
Histogram       ``hist_count``   out  340 / -95    240 / -110   340      -110
Histogram       ``hist_valid``   out  610 / 5      580 / -15    610      -15
Slot status     ``slot_full``    out  745 / -5     745 / -5     745      -5
Scan            ``scan_out``     out  290 / -45    295 / -70    295      -70
=============== ================ ==== ============ ============ ======== ========

The same figures stand in ``constraints/llr_bank.budgets.sdc`` and in the
bank's sign-off configuration, both written by ``scripts/port_budgets.py``.
In ``shift`` every bus keeps its minimum, and its maximum is 4 ns of the
10 ns shift period, 5 ns for the scan inputs. A negative minimum means that the top's capture
register needs the bank's output to hold past the clock edge at the bank's
reference register. Flat timing of both levels (``make flat-timing``)
judges the crossings as built.
