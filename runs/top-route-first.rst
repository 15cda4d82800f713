..
   ==========================================================================
   top-route-first.rst - first clock tree, routing and GDS of the top level
   ==========================================================================

===========================================================
Run record: first routed top level and its sign-off
===========================================================

The top level ``charr_llr`` was taken from synthesis through placement with
the routed bank's views (``bank-route-8``), and then through the clock tree,
global and detailed routing, fill, one ECO round, the final report and the
GDS merge with the eight banks (``make place-top final-top``). The bank's
views, its GDS and the top's stages up to the one being run were held with
make's ``-o``, because the flow's make include is newer than the bank's
netlist and make would otherwise have rebuilt the whole bank. The runs are
called ``top-route-1`` onward below, and the layout that went to sign-off is
``top-route-7``.

1 Placement
===========

The placement stage now ends with a timing repair after detailed
placement, whose database is the placed one. The placed report
(``top-place-5``) passed every check (``check_setup`` clean, placement
legal, supplies connected, no unmatched constraint).

=================== ============
Figure              top-place-5
=================== ============
Setup WNS (SS)      +37.5 ps
Setup TNS           0
Hold WNS            +36.1 ps
Cells               33,436
Cell area           5,891.4 um2
Placement overflow  0.096
=================== ============

2 Clock tree
============

2.1 Trials
----------

The tree builder balances the top's registers against each bank's clock pin
plus the insertion delay of the bank's SS view (about 252 ps at the pin's
slew), with a skew bound of 40 ps. The first tree (``top-route-1``) came
out far deeper than the die needs:

.. code-block:: text

   [INFO CTS-0901]  Latency 452.1 - 761.1 ps, skew 309.0 ps, largest slew at a register 63.7 ps, wire 62829 um
   [WARNING CTS-0927] clk reaches a clock gate or divider 327.3 ps before its last register.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 7694 buffers

At SS the top's registers were clocked at 747 to 799 ps and the bank pins
at 475 to 517 ps. Each of the 138 clock gates clocks registers spread
over much of the die (a skid entry of a channel over up to 340 um, an
output queue over 380 um), so the tree behind a single gate took about
300 ps, and the rest of the tree, the bank pins included, was delayed to
match it. The 5% derates then apply to the whole latency, and a port path, whose
budget counts from the mean arrival at another register, has no common
clock path to take back. Every port and scan path lost some 40 ps of hold
at FF, and the repair ran out of buffers. The worst setup path ran from
``ch1_valid`` to the enable of a skid entry gate (-80.8 ps), whose clock
came 330 ps ahead of its registers.

The trials below followed, with the flow's repair after the tree at SS and
FF on placement parasitics.

============ ================================== ============ ========= ======== ============
Run          Change                             Registers    Setup WNS Hold WNS Hold buffers
                                                (ps)
============ ================================== ============ ========= ======== ============
top-route-1  none                               747 - 799    -80.8     -56.6    7,694 (cap)
top-route-2  gates copied per 40 um square      up to 585    -45.5     -68.0    2,970
top-route-3  strips' regions removed before     up to 585    -50.3     +15.0    9,572
             the repair
top-route-4  gates in the low-Vt flavour        574 - 622    -9.2      +15.0    about 7,500
============ ================================== ============ ========= ======== ============

The setup and hold figures are the last that the repair printed. The
clock latency at the registers is at SS from a separate timing session on the saved
database, except "up to 585", which is the tree builder's own figure.

In ``top-route-2`` the hold repair stopped because its buffers found no
rows beside the south registers: the strips' regions keep every cell that
is not one of their units outside, repair buffers included. The regions
are only needed in global placement, so they are removed ahead of the
repair after the tree. ``top-route-4`` keeps all three changes. Its worst
setup path is still a channel valid into the enable of a skid gate copy,
where the ICG's own setup at SS (57 ps in the regular flavour, 41 ps in
the low-Vt one) weighs most.

2.2 Tree of ``top-route-4``
---------------------------

Every gate clocks its registers in each 40 um square through a copy of its
own (494 copies, 5,101 registers moved), and all gates are
``ICGx1_ASAP7_75t_L``. At SS the registers are clocked at 574 to 622 ps
(median 593 ps), and the eight bank pins at 315 to 334 ps, so the bank's
own registers see about 567 to 586 ps. The tree has 1,269 buffers and up
to 18 levels.

3 Global routing
================

The overflow below is that of the final congestion report of the global
route stage. In every trial no gcell edge was short of real tracks. The
count is against the capacity left after the reserve.

============== ====================================== ===============
Run            Change                                 Overflow
============== ====================================== ===============
top-route-4    platform reserve, 25% on M2 to M7      8,006
top-route-5    20% on M2 to M5, 5% on M6 and M7,      4,195 edges
               repair at global routing               after repair
top-route-6    15% on M2 to M5, none on M6 and M7     151
top-route-7    20% and 5%, no repair at global        35
               routing, 100 congestion rounds
============== ====================================== ===============

The reserve was first set in the flow's routing hook, which the flow reads
at the floorplan only, so ``top-route-4`` ran with the platform's 25%. The
reserve is now set just before global routing, and placement keeps the
platform's. The tightest area is at the south edge of the bank in column 1
(125% of what detailed routing can fill), where the channels' head beats
meet the bank's south pins. In ``top-route-5`` the repair at global routing
added 7,851 hold buffers on top of those of the tree stage, and the
incremental routes of its changes left 4,195 gcell edges over capacity,
with a setup WNS of -167 ps. The repair there is therefore skipped, and
the last repair is left to the ECO. ``top-route-7`` is the layout that was
detailed routed, with 35 gcell edges still over the reserved capacity.

4 Detailed routing and ECO
==========================

Detailed routing of ``top-route-7`` closed with no violation in 100 s.
ASAP7 has no antenna rules, so antenna repair found nothing. The
extracted layout then showed the long nets that global routing had
estimated without repair:

.. code-block:: text

   [INFO FLW-0960] ECO before: setup WNS -144.7 ps, TNS -11717.3 ps, hold WNS -1.3 ps, slew 191, capacitance 0, fanout 0

The ECO stage reads the routed database with the SPEF of a separate
extraction, at SS and FF with the banks' views of the same corners. Its
first run on ``top-route-7`` resized 480 cells, added 1,696 hold buffers
and routed 5,776 nets anew with no violation left, but setup came out
worse than before, since the nets of its new buffers were longer once
routed than the repair had estimated. The sign-off's timing run on that
layout also failed ``port_buffers`` at ``ch5_valid`` and ``ch6_tag[9]``,
which was taken for a repair of the ECO. The ECO now holds every port
buffer, and its run on the same database gave the layout that went to
sign-off. That diagnosis was wrong: the placed netlist of ``top-place-5``
already feeds both ports straight into logic, so the timing repair at
placement took those buffers, and the item still fails. Holding the
buffers cost the ECO 13 ps of setup WNS.

.. code-block:: text

   [INFO RSZ-0051] Resized 376 instances: 274 up, 0 up match, 3 down, 99 VT
   [INFO RSZ-0032] Inserted 1708 hold buffers.
   [INFO FLW-0962] ECO: 5652 nets routed anew
   [INFO FLW-0960] ECO after: setup WNS -208.6 ps, TNS -21373.3 ps, hold WNS 0.2 ps, slew 81, capacitance 0, fanout 0

The worst paths after the ECO run from the crossbar arbiters in the south
strip to the gap registers between the bank rows and to the bank pins,
across the south row of banks, on chains of weak buffers. In the first
run the worst stage of the worst path was a ``BUFx2`` driving 39.8 fF
with a slew of 330 ps.

.. code-block:: text

   g_crossbar[1].u_arbiter.out_beat[31] -> g_crossbar[1].g_gap.u_gap.out_beat[31]   -208.6 (VIOLATED)
   g_channel[7].u_skid.head_drop -> u_reg_file.drop_total[3]                         -138.9 (VIOLATED)
   g_channel[0].u_skid.head_entry[38] -> g_crossbar[7].u_arbiter.out_beat[38]        -133.0 (VIOLATED)
   channel_reset_n[6] -> ch6_ready (output)                                          -129.9 (VIOLATED)
   g_crossbar[0].u_arbiter.out_beat[51] -> u_bank0 (in)                              -128.3 (VIOLATED)

Two further trials did not close detailed routing and were stopped. A
repair with a slew margin of 30% (to drive those nets harder) routed 7,630
nets anew and still had 3,037 violations after 12 rounds of the detailed
router, most of them shorts on M7 and cut spacing on V6. A second ECO
round on the result of the first routed 1,703 nets anew and stood between
1,100 and 2,600 violations after ten rounds. The layout therefore keeps
one round, and its setup miss stands.

5 Results
=========

The stage figures of the layout that went to sign-off are given below.
Up to placement the timing is at SS with ideal clocks. From the tree on it
is the flow's own timing over SS and FF with propagated clocks (at global
routing its estimate without repair), and the sign-off row is that of the
sign-off run on the extracted layout. The area is that of the standard
cells without taps, fill and the banks.

==================== ========= =========== ========= ========= ===== ===========
Stage                WNS (ps)  TNS (ps)    Hold (ps) Overflow  DRC   Area (um2)
==================== ========= =========== ========= ========= ===== ===========
Placement            +37.5     0           +36.1     0.096     n/a   5,891.4
Clock tree           -9.2      -20.0       +15.0     n/a       n/a   6,816.5
Global route         -408.2    -56,594.7   -12.0     35        n/a   6,816.5
Detailed route       n/a       n/a         n/a       n/a       0     6,816.5
ECO                  -208.6    -21,373.3   +0.2      n/a       0     7,005.3
Sign-off             -193.4    -18,570     see below n/a       see   7,005.3
                                                               below
==================== ========= =========== ========= ========= ===== ===========

The GDS merge placed the bank's own GDS (``build/llr_bank/final.gds``) at
all eight bank instances, as read back from ``final.gds``. The flow's own
drop analysis in the final report, fed over the whole length of the M7
straps, read a worst drop of 6.3 mV on VDD and 6.2 mV on VSS.

The whole sign-off run on ``top-route-7`` gave the results below. The
first timing run, on the earlier ECO layout, had read a setup WNS of
-178.0 ps (448 endpoints), -53.2 ps at ``ch6_ready``, 75 slew violations
at SS and the same two ports without a buffer.

================ =========== ==================================================
Check            Result      Figure or failing item
================ =========== ==================================================
slack            fail        setup at SS -193.4 ps (497 of 22,350 endpoints,
                             18.57 ns in all), output setup -47.6 ps at
                             ``ch6_ready``, hold met at every corner
electrical       fail        slew over 320 ps at 85 pins (SS), 27 (TT), 14
                             (FF), worst 557 ps; ``ch5_valid`` and
                             ``ch6_tag[9]`` without a port buffer
ir               fail        2.51% on VDD, 2.53% on VSS (limit 1.5%), worst
                             at ``u_bank2``, fed over the whole M7 straps
equiv            fail        16 bank ``scan_in`` pins differ from the
                             synthesized netlist (scan stitched after it)
structure        fail        8 unread inputs, ``ch0_tag[10]`` to
                             ``ch7_tag[10]``
crossings        fail        ``rst_n`` into ``u_reset_sync.first_stage`` has
                             no crossing entry
rtl              fail        the same 16 bank pins, and 23 registers
                             (``u_proposal_table.rdata``) left undecided
clocks, sdc,     pass
constrained,
exceptions
placement, grid, pass        each bank counts with 23.48 mW of its own run
macros, routing,
power, lvs
drc              pass        on 258 of the die's 1,287 windows, with the banks'
                             own GDS merged
levels           fail        the bank's sign-off report predates changes to
                             ``rtl/reset_sync.v`` and ``rtl/charr_llr.v``
record           error       ``runs/signoff.csv`` has no row for the top
================ =========== ==================================================

The verdict was ``SIGNOFF FAIL``. Hold was met by 5.1 ps at FF and
setup at TT and FF by 59.8 ps and 125.3 ps. The clock reached the
registers 523 ps after the edge at SS, with a skew of 70.8 ps, a skew of
34.1 ps at the port registers and a clock slew of 49.7 ps. The power was
207.8 mW, of which 187.8 mW is that of the eight banks by their own run.

The setup miss is the ECO's, as described in section 4. The drop miss is
in the top's grid of M6 and M7 straps of 0.288 um at 8.64 um, which was
drawn before any drop analysis had run. Where in that path the drop
arises was not analysed further. The unread inputs, the crossing and the bank scan pins are
matters of the design and the sign-off configuration, not of the
layout.


6 Not checked
=============

The top is timed by the bank's Liberty views, so paths inside the banks
are not part of its figures, and no flat timing with the banks' netlists
was run. The balance of the top's registers against the banks' insertion
delay was measured on the tree stage's database with placement parasitics,
not on the routed layout. Global routing left 35 gcell edges over the
reserved capacity (none short of real tracks), so the aim of no overflow
before detailed routing is missed. The routed netlist was not run through
the flow's own equivalence check or the scan shift simulation, which both
still read the placed netlists. The clock gate copies are covered only by
the sign-off's equivalence check. The first sign-off timing run, on the
ECO layout that did not hold the port buffers, was stopped in its
constraint audit after 11 minutes once that layout had been replaced.
Its slack and electrical items are quoted above. The layout group did not
run on its own: it ran inside the whole sign-off run.
