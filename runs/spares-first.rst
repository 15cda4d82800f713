..
   ==========================================================================
   spares-first.rst - first builds with spare cells at both levels
   ==========================================================================

=========================================
Run record: spare cells at both levels
=========================================

Commit 0765c31 puts groups of spare cells into both levels before global
placement (CHARR-LLR Floorplan Note, sections 1.4 and 2.4). It built the
bank and then the top on that bank's views from synthesis to the final
layout at 4 threads, as ``bank-spare-1`` and ``top-spare-1``. The spare
figures are those of ``make spare-report`` on the final DEFs, the hold
buffers those of ``make hold-classes``.

1 Results
=========

The spare figures of both runs are listed below.

======================================= ================ ================
Figure                                  ``bank-spare-1`` ``top-spare-1``
======================================= ================ ================
Groups (grid, holes and count)          18 (18, 0)       46 (42, 4)
Grid pitch, radius (um)                 25.8, 18.2       39.9, 28.2
Spares, placed standard cells           162, 12,270      414, 37,946
Share (target at least 1%)              1.32%            1.09%
Worst distance (limit 20 and 30 um)     17.55            27.54
Inputs tied, clock pins tied            432, 18          1,104, 46
Every other report check                PASS             PASS
======================================= ================ ================

Both levels pass ``signoff run --only structure,equiv,rtl,placement``
(``build/so_spare_bank``, ``build/so_spare_top``), with no entry for the
spares. The bank also passes ``--only slack`` (setup +16.9 ps, hold
+3.3 ps), ``--only clocks,constrained,electrical`` and ``--only grid``. The flow's final
report gives setup +12.85 ps at the bank and +37.40 ps at the top. The
scan chain trace, ``make check-floorplan`` and ``make check-floorplan-top``
pass, with 2,707 and 10,573 scan cells on the chains and the spares off
them, and ``make scan-shift-bank`` passes on both bank chains. ``make
handoff`` lists the 640 spare and tie cells of both levels in the hand-off
folder, and ``make handoff-check`` passes.

2 Faults found on the way
=========================

The first bank run stopped at the tree stage::

  Error: cts.tcl, 90 no clock arrival at spare_00_SDFHx1/CLK in slow

The balance of the ungated branch took every register, the spare
flip-flops among them, whose clock pins are tied. It now leaves them out,
and so do the top's clock balance and the flat timing script, which read
arrival at every register in the same way. The placed report then failed
``make check-floorplan`` on the 18 unclocked clock pins that
``check_setup`` lists; it now allows the spares' clock pins alone.

3 Open
======

The top's hold buffers rose to 1,191 (954 at port inputs) from release
1.2's 793 (665), within the release's targets of 1,500 and 1,000. The
cause was not traced, and neither was whether groups in the band of rows
along the die edge, which the port buffers use, take part in it. The
bank's hold buffers fell to 410 from 527. No whole sign-off, flat timing,
clock arrival, scan shift simulation of the top, power or deck run was
made on these layouts.
