..
   ==========================================================================
   bank-route-first.rst - first routed bank partition and its views
   ==========================================================================

==================================================
Run record: first routed bank and its sign-off
==================================================

The bank partition ``llr_bank`` was taken from its placed database through
the clock tree, global and detailed routing with antenna repair and fill,
the ECO stage, the final report, the GDS and the views (``make final-bank
bank-views``). The netlist is the one of ``bank-place-1``, synthesized again
from the same RTL. The runs are called ``bank-route-1`` to ``bank-route-8``
below, and ``bank-route-8`` is the layout that was signed off.

1 Clock tree
============

The tree is built from the south-edge clock pin with a skew limit of 40 ps.
Each of the 55 clock gates is a sink of the register tree, and the gated
clock of each memory is the output of its own gate. The tree builder
reported the following for ``bank-route-8``.

.. code-block:: text

   [INFO CTS-0901]  Latency 258.9 - 281.2 ps, skew 22.3 ps, largest slew at a register 37.8 ps, wire 5110 um
   [WARNING CTS-0927] clk reaches a clock gate or divider 155.5 ps before its last register.

On the tree of ``bank-route-1`` the clock pins of the six memories were
reached at 275 to 300 ps at SS (placement parasitics), against 286 to 301 ps
at the registers (mean 294 ps), so the memories stay on the register tree
through their gates and need no separate handling. The constraints are read
again once the tree is built, and the repair after the tree inserted 1,630
hold buffers at a hold margin of 15 ps.

2 Routing
=========

The first route (``bank-route-1``) left four spacing violations on M4, each
at the lower output pin ``rd_out[0]`` of a memory that abutted the memory
below it in its column.

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_02964_ inst:g_plane_memory\[2\].u_plane_memory.u_macro
       bbox = (17.7760, 57.4560) - (17.8000, 57.5040) on Layer M4

The pin lies 48 nm above the memory's lower edge, so the router had no legal
way in. The memories of a column now stand 0.48 um apart
(``MACRO_STACK_GAP``), and every later route closed with no violation.

Global routing still ended with a few gcell edges over their capacity, all
of them in the datapath between the memory columns and with free tracks.
The trials below were run to remove that overflow. The overflow is the
total of the final congestion report of the global route stage.

============= ============================================ ========= ==========
Run           Change                                       Overflow  Router
                                                                     violations
============= ============================================ ========= ==========
bank-route-1  none                                         6         4
bank-route-2  memories 0.48 um apart                       4         0
bank-route-3  placement density 0.58 (from 0.62)           6         0
bank-route-4  100 congestion rounds                        4         0
bank-route-5  track reserve 20% (from 25%)                 3         0
bank-route-6  reserve 20% and one site of padding          0         0
bank-route-7  padding alone, reserve 25%                   1         0
bank-route-8  reserve 20% and padding (kept)               0         0
============= ============================================ ========= ==========

The lower density and the extra rounds were dropped. The layout keeps a
reserve of 20% on M2 to M5 and a padding of one site on each side of every
cell in global placement.

3 ECO
=====

The ECO stage reads the routed database with the SPEF of a separate
extraction, at SS and FF, and found nothing to fix on ``bank-route-8``.

.. code-block:: text

   [INFO FLW-0960] ECO before: setup WNS 44.8 ps, TNS 0.0 ps, hold WNS 13.2 ps, slew 0, capacitance 0, fanout 0
   [INFO FLW-0961] ECO: no setup, hold, slew, capacitance or fanout violation, nothing to fix

Its repair path was run once outside the make targets on the same database,
with a setup margin of 60 ps so that seven endpoints failed. It resized 7
cells, added 16 hold buffers, routed 64 nets anew with no violation left,
and raised the setup WNS from 44.8 to 53.8 ps. That database was not used.

4 Results
=========

The stage figures of ``bank-route-8`` are given below. Up to placement the
timing is at SS with ideal clocks. From the tree on it is the flow's own
timing over SS and FF with propagated clocks, and the sign-off row is the
sign-off run on the extracted layout (setup at SS, hold at FF). The area is
that of the standard cells without taps, fill and macros.

================= ========= ======== ========= ========= ========= ===========
Stage             WNS (ps)  TNS (ps) Hold (ps) Overflow  DRC       Area (um2)
================= ========= ======== ========= ========= ========= ===========
Placement         +67.2     0        +16.1     0.099     n/a       1,946.1
Clock tree        +46.1     0        +15.0     n/a       n/a       2,102.1
Global route      +28.4     0        +15.0     0         n/a       2,118.6
Detailed route    +43.7     0        n/a       n/a       0         2,118.6
ECO               +44.8     0        +13.2     n/a       0         2,118.6
Sign-off          +53.3     0        +12.3     n/a       0         2,118.6
================= ========= ======== ========= ========= ========= ===========

The sign-off run of the timing group passed every item in both modes at SS,
TT and FF. Skew at the 216 port registers was at most 7.6 ps from the mean
arrival, and the clock slew at TT at most 27.3 ps. The layout group passed
placement, grid, macros, routing, power (23.48 mW at TT, 20.70 mW of it in
the memories) and the drop check, whose figure of 0.107% is fed
over the whole length of the M5 straps. Each memory joins the M5 straps that
cross it with 220 vias per supply (112 for the table memory), one for each
crossing of its M4 supply stripes.

The drop was also run with feed points only where the top's M6 straps cross
the bank's M5 straps, at 6.864 um from the bank's origin and then every
8.64 um up the bank, on each of the 18 straps of each supply (288 points per
net). The table below compares the two feeds.

===================== ============= ===================================
Feed                  Worst drop    Place
===================== ============= ===================================
Whole M5 straps       0.107% VDD,   ``g_plane_memory[0]`` (VDD)
                      0.106% VSS
M6 crossings only     0.215% VDD,   ``g_plane_memory[0]`` (VDD),
                      0.213% VSS    ``g_plane_memory[3]`` (VSS)
===================== ============= ===================================

The bank's share of the drop budget is 1.0%, which both feeds meet.

The whole sign-off run then ended in FAIL, and every layout, logic and
timing check passed in it. The three failing checks are bench, coverage and
gatesim, each on the run ``test=commands`` of the top-level testbench, which
stopped at cycle 6,985 with ``op 213: unknown operation 10`` on the RTL and
on both netlists alike. The testbench file was changed while the run was in
progress, and the failure does not depend on the layout. The run wrote its
figures to ``runs/signoff.csv``.

The DRC deck ran on 36 of the die's 120 windows of 10 um and found no marker
outside the rules that stock blocks also break. Those markers, 13,343 in
all, are listed below and are not judged.

===================== ========
Rule                  Markers
===================== ========
V4.M5.AUX.2           5,832
V2.M3.AUX.2           2,827
LIG.S.4-5             2,008
M1.S.2                2,006
M4.S.5                610
V0.S.1                44
M4.S.3                10
M4.S.4                6
===================== ========

5 Views
=======

The abstract, the netlist, the timing views at SS, TT and FF, and a SPEF for
each corner were written from the final database, each corner in a session
of its own with the port drivers left out of the constraints. The supply
pins of the abstract are the 18 M5 straps of each supply, and the signal
pins are on M5 at the south and north edges. The kit has one set of RC
rules, so the three SPEF files hold the same extraction.

6 Not checked
=============

The drop with feed points at the M6 crossings was run from a copy of the
bank's sign-off configuration with those points added, since the
configuration in the project does not yet name them. The crossing height of
6.864 um is that of the bank interface and was not measured on a top
layout, and both supplies were fed at the same heights. Flat timing with the top, the
equivalence check of the routed netlist against the RTL and the scan shift
simulation were not run on this layout. The cell count is less than half of
the planned 24,000, so the figures will move with the RTL.
