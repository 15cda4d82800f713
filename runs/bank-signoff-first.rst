..
   ==========================================================================
   bank-signoff-first.rst - first whole sign-off run of the bank partition
   ==========================================================================

======================================================
Run record: first whole sign-off of the bank partition
======================================================

The whole sign-off of ``llr_bank`` ran on the routed layout of
``bank-route-8``, with the bank's drop analysis fed at the 288 crossings of
each supply's M5 straps with the top's M6 straps (``make bank-feed-points``).
It ended in SIGNOFF PASS, and its figures were written to
``runs/signoff.csv`` with ``--record``. The verdict and the figures that it
printed are given below.

::

   PASS  slack        33 of 33 items passed, 98 s
   PASS  clocks       10 of 10 items passed, 238 s
   PASS  drc          3 of 3 items passed, 469 s
           note: 13343 markers lie in 8 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 171 s
   PASS  ir           2 of 2 items passed, 547 s
   PASS  mutants      2 of 2 items passed, 415 s
   figures: bench_slot_cycles=288 bench_emit_latency=8 synth_cells=10701 die_area_um2=11085
            core_area_um2=10614 cell_area_um2=2118.6 wire_length_um=98532 power_mw=23.479
            period_ns=0.941 setup_slack_ns=0.053271 hold_slack_ns=0.012307
   SIGNOFF PASS llr_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The main figures are listed below.

============================== ===============================
Figure                         Value
============================== ===============================
Setup slack, SS                +53.3 ps
Hold slack, FF                 +12.3 ps
Clock latency, SS              247 ps
Clock skew                     15.7 ps
Port register skew             7.6 ps
Static drop, VDD / VSS         0.215 % / 0.213 % (limit 1.0 %)
Power at TT, workload          23.48 mW (20.70 mW in the SRAMs)
Utilization after routing      56.8 %
============================== ===============================

The DRC deck ran on 36 of the die's 120 windows, and the markers that it
did not judge lie in the eight rules that stock ASAP7 blocks break too
(``runs/bank-route-first.rst`` lists them). The SRAMs are black boxes with
typical timing only, so paths through them and their power are estimates.
There is no LVS deck for ASAP7: the check traced metal and vias to the cell
pins and extracted no device. With the whole straps as sources the drop
was 0.107 %, so the crossings double it, and the top's own share is judged
in the top's run.

Second run: new feed points
===========================

The top's M6 straps moved so that a pair straddles each bank's middle row
(CHARR-LLR Floorplan Note, section 3.2), and the bank's feed points were
written again from the new positions (``signoff/llr_bank.power.toml``, 17
M6 straps over the bank). The whole sign-off then ran again on the
unchanged layout of ``bank-route-8`` (``signoff run signoff/llr_bank.toml
-j 6 --record``, 13 minutes, commit fd03cd3 with the arbiter change of the
top in the bank's bench) and ended in SIGNOFF PASS. The drop was 0.211% on
each rail (limit 1.0%); every other figure equalled that of the first run.
Its verdict lines, with the times left out:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        33 of 33 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS llr_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
