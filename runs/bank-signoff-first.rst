..
   ==========================================================================
   bank-signoff-first.rst - first whole sign-off run of the bank partition
   ==========================================================================

===================================================
Run record: first whole sign-off of the bank partition
===================================================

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
