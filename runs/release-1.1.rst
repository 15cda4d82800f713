..
   ==========================================================================
   release-1.1.rst - release 1.1 from a clean checkout
   ==========================================================================

=======================
Run record: release 1.1
=======================

``make signoff`` ran on a fresh clone of commit 2a3f733, with ``build/``
an empty folder and ``HOME`` unset, at 8 threads. It built both levels to
GDS, ran ``signoff run`` with ``--record`` on the bank and then on the top,
and then every own check on the final layouts and netlists. The DEFs of
both levels came out byte for byte equal to those of the working build
(``bank-route-20`` and ``top-route-31``). The changes against release 1.0
are recorded in ``clock-power-first.rst``.

1 Summary
=========

The summary lines of the run are given below::

  PASS  build                both levels to GDS, ECOs and bank views included
  PASS  signoff-llr_bank     SIGNOFF PASS llr_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  PASS  signoff-charr_llr    SIGNOFF PASS charr_llr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  PASS  scan-shift-bank      PASS chain 1: length 1353, output inverted, first defined output at cycle 1353, 0 of 128 bits wrong
  PASS  scan-shift-top       PASS chain 15: length 2069, output inverted, first defined output at cycle 2069, 0 of 128 bits wrong
  PASS  reset-check-top
  PASS  check-floorplan      PASS  scan_cells          0 flip-flops without scan
  PASS  check-floorplan-top  PASS  scan_cells          0 flip-flops without scan
  PASS  vt-share             PASS  SLVT share at most 0.00% at every level, limit 35%
  PASS  idle-power           PASS  idle standard-cell power is 10.1% of the workload's, at most 15%
  PASS  ir-total             PASS  VSS: 1.490% over 2 levels, at most 2.5%
  PASS  flat-timing          PASS  flat timing in every mode and corner
  FAIL  clock-arrival        PASS  func SS: u_bank7 registers +4.0 ps from the top's on the mean, at most 25 ps
  PASS  latency-routed       PASS  emit latency of the routed netlists, 11 runs, every bank within 10 cycles
  PASS  hold-classes

The run took 49 min 43 s of wall time, beside other work on the machine,
and its largest process held 11.1 GB. ``clock-arrival`` failed on the top's
mean of 469.0 ps against 400 ps; every bank passed its check, within 25 ps
of the top. ``make signoff`` as a whole therefore fails. The last line of
the summary shows the check's last PASS line, not its failing one.

2 Targets of release 1.1
========================

The table gives the targets of release 1.1 with both releases' figures,
each measured on the final routed layouts by the check named.

================================= ================ =============== =============== ===================
Figure                            Target           1.1             1.0             Measured by
================================= ================ =============== =============== ===================
Idle share of the workload        at most 10 %     10.1 % (no)     13.6 %          ``make idle-power``
Top hold buffers                  at most 3,000    2,458           9,411           ``make hold-classes``
Bank hold buffers                 at most 1,005    672             1,005           ``make hold-classes``
Top mean register arrival, SS     at most 400 ps   469.0 ps (no)   468.1 ps        ``make clock-arrival``
Banks against the top, mean, SS   within 25 ps     -22.1 to +4.0   -38.2 to +11.0  ``make clock-arrival``
Top sign-off power                at most 208.5 mW 209.97 mW (no)  208.49 mW       sign-off
Placed cells, top and bank        reported         39,068, 12,381  45,204, 12,673  placed report
Total placed cells (top + 8)      reported         138,116         146,588         against 209,000
Sign-off                          PASS, PASS       PASS, PASS      PASS, PASS      ``signoff run``
Flat timing                       passes           passes          passes          ``make flat-timing``
Emit latency, every bank          at most 10       8               8               ``latency-routed``
Top global routing                no edge over     1 edge (no)     1 edge          global route report
================================= ================ =============== =============== ===================

Setup and hold slack at sign-off, beside release 1.0, are given below.

================ =================== ===================
Slack            1.1                 1.0
================ =================== ===================
Bank setup, SS   +0.5 ps             +4.9 ps
Bank hold, FF    +6.8 ps             +12.8 ps
Top setup, SS    +31.8 ps            +27.6 ps
Top hold, FF     +7.7 ps             +20.2 ps
Flat setup, SS   +33.3 ps            +30.8 ps
Flat hold, FF    +8.8 ps             +13.4 ps
================ =================== ===================

Both mutant draws of sign-off are as in release 1.0: bank 29 of 30 and 18
of 20, top 29 of 30 and 20 of 20, with the same survivors (bank 0, 97 and
107, top 29; the bank's in the working build's sign-off of the same RTL and
layouts).

3 Release bars
==============

``signoff run --release`` ran in the same clone on the release run's
layouts, the bank first and then the top, each into its default report
folder, so that the top's levels check read the bank's whole release
report. Both levels gave SIGNOFF PASS, with every recorded figure compared
and no sign-off item open::

  SIGNOFF PASS llr_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS charr_llr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The bank's run took 9 min 41 s and the top's 30 min 41 s, at 8 and 12
cores beside a CI run. The lock check was not applicable in the clone and
passed in the working checkout (``signoff lock``). CI (``.ci/run``) on a
fresh clone of commit 2a3f733 with HOME unset passed all 12 steps in
30 min 8 s, beside these runs.

4 Hand-off
==========

``make handoff`` and ``make handoff-check`` ran on the working build,
whose DEFs equal the release run's, and passed. The manifest lists 22
files, each of which reads back in the timer and the layout tool at SS, TT
and FF, and every hand-off SDC reads with any file outside the hand-off
folder refused. The SDCs name the reference register that the sign-off
procedure picks on the routed tree in each mode. The top's clock to output
falls from 793.6 ps at SS to 479.4 ps at FF, the bank's from 680.3 to
350.3 ps. ``make handoff-compare`` was not run on these layouts.

5 Not run
=========

The memories have typical views only, so the bank's timing at SS and FF,
both levels' power and the bank's drop rest on the derated typical delays
and typical power of the memory models. The sign-off DRC ran on its sampled
windows. The lock check was not applicable in the clone, which has no copy
of the locked limits beside it; it passed in the working checkout. The
second mutant draw (``--seed 2``) and the mutant proofs were not repeated
on the release 1.1 RTL, so survivor 103 of that draw stays open as in
release 1.0. ``make mutant-assumptions`` passed on the RTL with the root
gate before the port gates left it, and was not repeated after.
