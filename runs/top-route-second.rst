..
   ==========================================================================
   top-route-second.rst - second pass of the top: arbiter, strips, grid
   ==========================================================================

==========================================================
Run record: second pass of the top to GDS and sign-off
==========================================================

This record covers the runs from the failing paths of ``top-route-8`` to
the layout that went to the second whole sign-off of the top. All layout
runs used 8 threads. Timing figures of the ECO are the ECO's own reading
(its extraction, SS and FF, the banks by their views); the sign-off rows
are those of ``signoff run``.

1 Findings on ``top-route-8``
=============================

``report_failing_paths`` of the layout tool on the extracted
``top-route-8`` layout (before its ECO, -122.3 ps) split the worst paths
into three classes:

- a far channel's head or second request into an arbiter's grant and
  priority mask: 12 gates and some 430 ps of logic after 280 to 300 um of
  wire (the arbiter of bank 0 from the skid of channel 6);
- a grant bit into the 76-bit beat multiplexer and the beat register: some
  470 ps of buffers, since one grant bit selects all 76 bits of its channel;
- the channel ports into their skids' registers and clock gate copies, with
  470 ps of port delay and up to 300 um of wire, the registers having been
  pulled towards the arbiters of all columns.

The clock reached the skid registers (behind clock gates) up to 70 ps after
the arbiter registers, which took that much more from the first class.

A trial of the layout tool's own routed repair (``repair_routed_timing``,
now ``tools/routed_repair.tcl``) on the same database closed detailed
routing in every round, where the one-shot ECO had stopped at 371
violations, but moved setup from -152 to -182 ps by its own reading, with
hold at +5.3 ps: the paths needed changes to the layout and the RTL.

2 Drop analysis of ``top-route-7``
==================================

The sign-off's drop analysis (``--only ir`` on ``top-route-7``) reads each
bank as one load on the middle row of its M5 straps. With M6 straps 4 um
from that row, every bank's current ran along 0.12 um wide M5 into the M6
straps, and the worst node was each bank's middle (2.51% on VDD). Trial
analyses with the same solver (OpenROAD's, the kit's resistances, the
banks at 23.48 mW each and 20 mW spread over the top's cells) on the
placed ``top-place-6`` with its grid rebuilt gave the following.

====== ========================== ============================= ========
Trial  Grid                       Feeds                          VDD drop
====== ========================== ============================= ========
v0     as built                   whole M7 straps (2 um steps)   2.59%
v1     M6 pair across bank middle whole M7 straps                0.66%
v2     v1                         M8 lines every 25 um           2.04%
v3     v1, M7 0.576 um            M8 lines every 25 um           1.48%
v4     v1, M6 and M7 0.576 um     M8 lines every 25 um           1.63%
v5     v1                         M8 pairs across bank middles,  0.83%
                                  24.48 um pitch
v6     v1, M7 0.576 um            as v5                          0.85%
====== ========================== ============================= ========

The VSS figures of these trials (5.6 to 6.1%) put their worst node at the
east end of the south strip, which the sign-off of ``top-route-7`` did not
show; they are taken as a fault of the rebuilt trial grid and not used.
The layout keeps v5: M6 pairs across each bank's middle row, M7 at 0.288
um, fed at the crossings with assumed chip M8 pairs across the bank middle
rows and every 24.48 um (CHARR-LLR Floorplan Note, sections 3.2 and 3.3).

3 Changes
=========

- RTL: the arbiter's choice and new mask from two prefix ORs side by side,
  four copies of the grant register for the slices of the beat
  multiplexer, and the beat gate's enable from a register.
- South strip at 25% utilization (21.60 um, was 12.96 um at 45%); die
  399.60 x 332.64 um.
- M6 pairs across the bank middle rows; the top's and the bank's feed
  points generated again.
- The top's ECO is the routed repair.
- Each channel head in a region over its eighth of the south edge
  (``top-route-10`` on), the scan enable's nets repaired after the tree,
  and a tree-stage hold margin of 20 ps (``top-route-12``).

4 Runs
======

=============== =================================================== ========== ========== ========== ========= ======== ========
Run             Change                                              Placed     GRT        ECO before ECO after Hold     Slew
                                                                    WNS (ps)   overflow   WNS / TNS  WNS / TNS after    after
                                                                               (edges)    (ps)       (ps)      (ps)     (pins)
=============== =================================================== ========== ========== ========== ========= ======== ========
top-route-9     arbiter, south strip, grid                          +33.9      195        -53.8 /    -61.4 /   +5.8     0
                                                                                          -1,868.6   -2,775.4
top-route-10    channel regions                                     n/a        44         -25.7 /    -20.5 /   -14.0    122
                                                                                          -105.6     -59.1
top-route-11    regions per column for the arbiters, hold margin    -400.1     stopped    n/a        n/a       n/a      n/a
                30 ps
top-route-12    channel regions, scan enable repair, hold margin    see below  66         -24.7 /    +0.2 / 0  +8.6     0
                20 ps                                                                     -234.3
=============== =================================================== ========== ========== ========== ========= ======== ========

In ``top-route-9`` the worst paths after the ECO ran from the channel ports
(``ch3_valid`` and others) into the enables of skid clock gate copies up to
260 um from the port, whose clock comes some 130 ps before the mean. In
``top-route-10`` every ECO round broke hold (-44 to -63 ps after routing)
and was undone, two trials with a hold margin of 0 ps and six rounds did
the same, and 122 gate SE pins kept slews up to 1.08 ns: the scan enable
nets, which the repairs leave alone since the functional constraints hold
``scan_en`` low. ``top-route-11`` put the arbiters of each column under it;
the head beats' long wires then found no room for repeaters at placement
(-400.1 ps), the tree came out with a skew of 853 ps and the hold repair
ran out of buffers, so the run stopped at the tree. ``top-route-12`` is the
layout of section 5.

5 Layout of ``top-route-14``
============================

``top-route-14`` is ``top-route-12`` with the ECO aiming 35 ps above setup
and 20 ps above hold, since sign-off read ``top-route-12`` 12 ps worse in setup
and 14 ps worse in hold than the ECO, and ``top-route-13``, with margins
of 20 ps, 23 ps worse at one bank output into a clock gate's enable). The
layout was built again in the project's own build folder from the
committed flow, and its DEF equalled that of the trial folder byte for
byte.

=================================== ===========================================
Figure                              ``top-route-14``
=================================== ===========================================
Die                                 399.60 x 332.64 um (132,923 um2)
Placed (``top-place-12``)           setup +10.0 ps, hold +10.8 ps, 34,972
                                    cells, 6,138.7 um2 of cells
Clock tree                          138 gates with 390 copies; latency 356.1
                                    to 657.3 ps at SS, 13,426 hold buffers
Global routing                      66 gcell edges over the reserve (20% on
                                    M2 to M5, 5% on M6 and M7)
Detailed routing                    0 violations
ECO before                          setup -24.7 ps (TNS -234.3 ps), hold
                                    +1.4 ps, 112 pins over the slew limit
ECO after three rounds              setup +33.7 ps, hold +20.3 ps, no slew,
                                    capacitance or fanout violation
=================================== ===========================================

Global routing did not reach zero overflow: 66 gcell edges (68 tracks,
most on M4) stayed over the capacity left after the reserve, though none
was short of real tracks, and detailed routing then closed with no
violation. The target of no overflow before detailed routing is not met
by the router's own measure, which counts the reserve. Two trials from the
same tree with less reserve on M2 to M5 (``top-route-15`` at 15%,
``top-route-16`` at 10%) still left 8 and 2 gcell edges over, so the
overflow sits in a few local spots rather than in the strip as a whole;
``top-route-15`` closed detailed routing and its ECO (+35.8 ps setup,
+20.2 ps hold by the ECO), ``top-route-16`` was stopped in detailed
routing, and neither was taken, since neither met the target either.

6 Sign-off of ``top-route-14``
==============================

The whole sign-off run (``signoff run signoff/charr_llr.toml -j 14
--record``, 49 minutes) ended in SIGNOFF OPEN: every check passed except
``equiv`` and ``rtl``, whose failing items are the rows of
``signoff/pending``. Its verdict lines, with the times left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  equiv        5 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          22 of 22 items passed
   PASS  ir           2 of 2 items passed
   OPEN  rtl          4 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN charr_llr (not signed off): 27 passed; open: equiv, rtl; not applicable: frozen, antenna, rebuilt, faults, record

The figures of the run are listed below.

=================================== ===========================================
Figure                              Value
=================================== ===========================================
Setup at SS, TT, FF (func)          +31.7, +162.7, +220.2 ps
Setup at SS (shift)                 +39.9 ps
Hold at FF, TT, SS (both modes)     +6.7, +17.7, +26.9 ps
Clock latency, skew at SS           580 ps, 63.4 ps (26.7 ps at port registers)
Static drop, VDD / VSS              1.29% / 1.26% at the M8 feeds (limit 1.5%)
Power at TT, workload               207.9 mW (187.8 mW the eight banks, by
                                    their own run)
Synthesized cells of the top        27,049
Placed cells (top, without banks)   58,051
Wire length                         775,812 um
Coverage, lines / branches          99.7% / 99.3%
Mutants                             29 of 30, control 20 of 20
DRC                                 0 judged markers on 272 of 1,360 windows
=================================== ===========================================

The DRC deck left 106,801 markers in twelve rules unjudged, as rules that
stock blocks break. Six of them are in the baseline of
``deck-baseline-first.rst`` (V4.M5.AUX.2 38,358, V5.M6.AUX.2 22,723,
V2.M3.AUX.2 18,203, M1.S.2 10,743, LIG.S.4-5 10,665, GATE.S.1 11). Six
are not: M4.S.5 (4,371), M5.S.5 (894), V0.S.1 (541), LIG.LISD.S.7 (168),
M4.S.3 (83) and M4.S.4 (41). By the baseline these stand as faults of the
layout, not yet located or mended; the bank's layout shows four of them
too.

The two open items come from the tool and from the prover. No form of
``[[inserted]]`` names a block's pin (``u_bank*/scan_in*`` is refused as
matching no port, in this run's version too), so the 16 bank ``scan_in``
pins that the top's scan segments feed after placement fail the macro
comparison in ``equiv`` and ``rtl``; ``make scan-shift-top``, which shifts
every chain through these pins on the netlists, stands in for them. The
RTL comparison left 26 registers undecided (``u_proposal_table.rdata``
bits and ``u_reg_file.drop_total[0-3]``); a run with a patience of 10 in
place of 4 left 30 undecided, so they are not proved.
