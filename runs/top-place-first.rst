..
   ==========================================================================
   top-place-first.rst - first floorplan and placement of the top level
   ==========================================================================

==========================================================
Run record: first floorplan and placement of the top level
==========================================================

The top level ``charr_llr`` was synthesized with the banks as cells of the
placed bank's slow timing view (``bank-place-1``), and taken through the
floorplan and placement with the bank's abstract (``make place-top``). Two
attempts stopped in the floorplan and placement steps before the first
placement that went through.

1 Failed attempts
=================

The first grid joined the strips' M2 rails straight to the M6 straps. The
grid step stopped:

::

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (386.6400, 14.5890) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

No connection from M2 to M6 was made in any strip. The top's grid now has
M5 straps of its own (4.32 um pitch), which stop at the banks' keep-outs,
and joins M2 to M5 and M5 to M6, as the bank does below its own M5.

The second attempt blocked placement in the gaps between the bank columns,
whose rows are too short for taps. The tap step still put end caps in those
rows, and detailed placement stopped:

::

   [WARNING DPL-9532] 6336 of them are fixed and lie under a placement blockage
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The rows in those gaps are now cut out before the tap step, so the gaps are
routing channels only.

2 Floorplan
===========

The outline step sized the strips from the area of the units that each
holds at 45% utilization, and the gaps so that bank and gap are a whole
number of M6 and M7 strap pitches (8.64 um). The results are given below.

======================== ======================
Figure                   Value
======================== ======================
Die                      388.80 x 324.00 um (1.200:1)
South strip              12.96 um (units 1,943.6 um2)
North strip              17.28 um (units 2,805.4 um2)
West strip               47.52 um (units 261.6 um2)
Gap between columns      8.64 um
Gap between rows         4.32 um (units 233.1 um2)
======================== ======================

The west strip is wide because the 1.2:1 outline asks for it, not because
its units need it.

3 Results
=========

Four placements followed, all with the outline above (the strips' units
moved by a few um2 with the RTL). ``top-place-1`` was the first that went
through. The sequencer RTL then changed, and ``top-place-2`` placed it the
same way. ``top-place-3`` added regions that hold the south and north units
to their strips. The figures below are from the placed reports (SS, ideal
clocks, 5% derates, 28 ps setup uncertainty) and the flow's logs.

==================== ============ ============ ============ ============
Figure               top-place-1  top-place-2  top-place-3  3, repaired
==================== ============ ============ ============ ============
Setup WNS            -382.3 ps    -654.2 ps    -427.6 ps    -178.8 ps
Setup TNS            -3,977.9 ps  -11,305 ps   -12,456 ps   -1,503 ps
WNS, scan cut        -59.7 ps                  -298.9 ps
Hold WNS             +19.2 ps     +20.1 ps     +21.1 ps
Overflow             0.099        0.100        0.096
Cells after repair   32,064       32,484       33,770
Cell area (um2)      5,815.4      5,856.6      5,980.7
==================== ============ ============ ============ ============

In ``top-place-2`` the histogram reduction was spread between the channel
and the north strip, and its adder chain crossed the die:

::

   u_hist_reduce.capture[2]$_DFF_P_ -> u_hist_reduce.pairs[8]$_DFF_P_   -654.2 (VIOLATED)
   u_hist_reduce._2622_/SN (FAx1_ASAP7_75t_R)   slew 552.8 ps, 18.1 fF

The regions of ``top-place-3`` keep each south and north unit in its strip
and leave a band of rows along those edges, the west strip and the channel
free for port buffers, the other units and repair buffers. The reduction
then closes, and the worst paths are the scan ports and the broadcast from
the west strip to the far banks:

::

   scan_in[2] -> g_channel... /SI                      -427.6 (VIOLATED)
   u_bank6/cfg_data[25] (llr_bank)   805.26 1104.17    -298.91 (VIOLATED)
   ch7_ready (output)                443.00  650.17    -207.17 (VIOLATED)

The last column is a trial, not part of the flow: one ``repair_timing``
pass on the ``top-place-3`` database, which the flow only runs after the
clock tree. The broadcast and channel paths close, and what stays is
``scan_out[2]`` (-178.8 ps) and other scan ports of banks far from the east
edge, which functional mode times at half the period.

``top-place-4`` is the flow as it stands: the south and north pins now keep
off the strips' M5 straps, as the bank's pins keep off its own. Its worst
path is the broadcast of the configuration from the west strip to the far
banks, and the same trial repair leaves the scan ports as before.

======================== ============ ============
Figure                   top-place-4  4, repaired
======================== ============ ============
Setup WNS                -461.9 ps    -177.1 ps
Setup TNS                -11,755 ps   -1,454 ps
WNS, scan cut            -461.9 ps
Hold WNS                 +21.1 ps
Overflow                 0.094
Cells after repair       33,768
Cell area (um2)          5,979.6
======================== ============ ============

::

   u_broadcast.cfg_addr[8]$_DFF_P_ -> u_bank6/cfg_addr[8]   -461.9 (VIOLATED)

The M6 and M7 straps of ``top-place-4`` cross every bank at the same place:
their centres lie 6.864 um and then every 8.64 um from each bank's origin,
in both directions, as read from the DEF.

4 Not checked
=============

Neither the clock tree nor routing has run, and the top is timed by the
bank's placed view with ideal clocks, so paths inside the banks are not
part of these figures. The scan ports' functional budget (half the period)
is this flow's choice, since the specification gives them a budget in shift
only. The WNS without scan ports comes from a separate analysis with those
ports cut, not from a project constraint. The early sign-off run of
``top-place-4`` failed in its sdc check only, because the top's
configuration gives no port budget for the scan ports in functional mode,
for the functional ports in shift, or a driver for ``clk`` and ``rst_n``.
