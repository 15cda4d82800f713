..
   ==========================================================================
   bank-place-first.rst - first placement of the bank partition
   ==========================================================================

=================================================
Run record: first placement of the bank partition
=================================================

The bank partition ``llr_bank`` was synthesized at the slow corner from the
RTL as it stood after the emission-control change of the first bench runs,
and taken through floorplan, scan swap, global placement, scan stitching,
repair and detailed placement (``make place-bank``). The run is called
``bank-place-1`` below.

1 Floorplan
===========

Synthesis gave 10,707 cells, 2,707 of them registers, in RVT and LVT (no
SLVT). The outline step measured 1,859.6 um2 of standard cells, counted as
the scan cells that replace the flip-flops, and 3,872.4 um2 of macros. At the
target utilization of 54% and steps of 2.16 um, the die is 77.76 x 142.56 um
with a core of 75.60 x 140.40 um, and the utilization at the floorplan is
0.5400. The core is narrower than its aspect target of 1.72 because its
height must hold the west column of three plane memories (126 um) above a
band of full rows.

The memories were placed by query as planned. The west column (planes 0 to
2) is mirrored and the east column (planes 3 and 4, then the table memory)
stands as drawn, so that all pins face the datapath between the columns.
Both columns are flush with the west or east and the north edge of the core.
The positions that the flow reported are listed below.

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

2 Results
=========

The figures below are from the placed report (SS, ideal clocks, 5% derates
on cells and nets, 28 ps setup and 10 ps hold uncertainty) and the flow's
logs of ``bank-place-1``.

========================== ===========
Figure                     Value
========================== ===========
Setup WNS                  +70.3 ps
Setup TNS                  0 ps
Hold WNS                   +19.1 ps
Global placement overflow  0.100
Cells after repair         11,626
Standard-cell area         1,943.3 um2
Scan chains                2 (1,353 and 1,354 cells)
========================== ===========

The path with the least setup slack runs from a lane's region register
through the histogram's increment adders to ``u_histogram.increment``. The
equivalence check of the placed, scan-stitched netlist against the RTL
with ``scan_en`` held low passed. The floorplan check passed on every item,
and failed on the faulty copy of the layout as it must
(``make check-floorplan-bad``).

A trial of the clock tree stage on this database, with the constraints
read again after the tree and timing repair run from the flow's hook, gave
a setup WNS of +46.6 ps and closed hold with 1,549 hold buffers, most of
them at the input port registers (input delays of 0 ps at ``-min``).

3 Not checked
=============

The clock tree stage ran once as a trial, outside the project's make
targets. Routing, DRC and extracted timing were not run, so the figures
rest on placement estimates. The planned size is 24,000 cells, and this RTL
gives fewer than half of that, so the outline and the timing will move with
the RTL. The early sign-off run judged the constraints and the taps only,
and failed in its sdc check because the bank's configuration gives no port
budgets yet.
