..
   ==========================================================================
   release-1.1.rst - release 1.1 from a clean checkout
   ==========================================================================

=======================
Run record: release 1.1
=======================

``make signoff`` ran on a fresh clone of commit 3208416, with ``build/``
an empty folder and ``HOME`` unset, at 8 threads. It built both levels to
GDS, ran ``signoff run`` with ``--record`` on the bank and then on the top,
and then every own check on the final layouts and netlists. The DEFs of
both levels came out byte for byte equal to those of the working build
(``bank-route-20`` and ``top-route-40``). The changes against release 1.0
are recorded in ``clock-power-first.rst`` and ``clock-power-second.rst``.

A first build of release 1.1, at commit 2a3f733 (``top-route-31``), had
signed off at both levels but missed the idle share (10.1%), the top's
sign-off power (209.97 mW) and the top's mean arrival (469.0 ps); its
global routing, read then as one edge over the reserve, ends with none
(``clock-power-second.rst``, section 1). Release 1.1 is the build of
commit 3208416 below.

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
  PASS  idle-power           PASS  idle standard-cell power is 7.4% of the workload's, at most 15%
  PASS  ir-total             PASS  VSS: 1.490% over 2 levels, at most 2.5%
  PASS  flat-timing          PASS  flat timing in every mode and corner
  OPEN  clock-arrival        OPEN  FAIL  func SS: top registers clocked at 491.6 ps on the mean, at most 400 ps (open: charr_llr_clock_arrival in signoff/pending)
  PASS  latency-routed       PASS  emit latency of the routed netlists, 11 runs, every bank within 10 cycles
  PASS  hold-classes

``make signoff`` ended with status 0. The run took 1 h 10 min 58 s of wall
time, beside a CI run and the hand-off build on the machine, and its
largest process held 11.2 GB. ``clock-arrival`` failed on the top's mean
of 491.6 ps against 400 ps alone, which the own row
``charr_llr_clock_arrival`` of ``signoff/pending`` covers, and every bank
passed its check, between 10.4 ps ahead of the top and 5.4 ps behind it;
the run counts such a step as OPEN (``make release-open-bad`` sees the
judge refuse a bank's miss, a log without a miss and a list without the
row).

2 Targets of release 1.1
========================

The table gives the targets of release 1.1 with both releases' figures,
each measured on the final routed layouts by the check named.

================================= ================ =============== =============== ===================
Figure                            Target           1.1             1.0             Measured by
================================= ================ =============== =============== ===================
Idle share of the workload        at most 10 %     7.4 %           13.6 %          ``make idle-power``
Top hold buffers                  at most 3,000    2,751           9,411           ``make hold-classes``
Bank hold buffers                 at most 1,005    672             1,005           ``make hold-classes``
Top mean register arrival, SS     at most 400 ps   491.6 ps (no,   468.1 ps        ``make clock-arrival``
                                                   pending)
Banks against the top, mean, SS   within 25 ps     -10.4 to +5.4   -38.2 to +11.0  ``make clock-arrival``
Top sign-off power                at most 208.5 mW 207.94 mW       208.49 mW       sign-off
Placed cells, top and bank        reported         38,893, 12,381  45,204, 12,673  placed report
Total placed cells (top + 8)      reported         137,941         146,588         against 209,000
Sign-off                          PASS, PASS       PASS, PASS      PASS, PASS      ``signoff run``
Flat timing                       passes           passes          passes          ``make flat-timing``
Emit latency, every bank          at most 10       8               8               ``latency-routed``
Top global routing                no edge over     none            1 edge          global route report
================================= ================ =============== =============== ===================

The placed cells are the routed layouts' cells without fill, taps, decap
cells and macros. The global routing of release 1.0 is the figure that its
records give, read from the last iteration that the router printed; it was
not read again.

Setup and hold slack at sign-off, beside release 1.0, are given below.

================ =================== ===================
Slack            1.1                 1.0
================ =================== ===================
Bank setup, SS   +0.5 ps             +4.9 ps
Bank hold, FF    +6.8 ps             +12.8 ps
Top setup, SS    +35.3 ps            +27.6 ps
Top hold, FF     +9.4 ps             +20.2 ps
Flat setup, SS   +25.0 ps            +30.8 ps
Flat hold, FF    +9.5 ps             +13.4 ps
================ =================== ===================

Both mutant draws of sign-off are as in release 1.0: bank 29 of 30 and 18
of 20, top 29 of 30 and 20 of 20, with the same survivors (bank 0, 97 and
107, top 29). The top's own share of the sign-off power is 17.53 mW and
the banks' 8 x 23.80 mW; the top's static drop is 1.276%, the bank's
0.211%, 1.49% added. Sign-off's DRC windows of the top hold 432 V0.S.1
markers, all among the rule classes that sign-off counts as stock and does
not judge.

3 Worst paths at sign-off
=========================

The three worst setup and the three worst hold paths of each level, over
every mode and corner, were listed by ``make worst-paths``
(``scripts/worst_paths.py``) from sign-off's own timing reports of the
release run at commit 3208416. Each report holds the five worst paths of
each path group, one per endpoint. A path that both modes time alike at its
worst corner is listed once, with both modes. A path counts as scan shift
if it ends at a scan input or is worst in shift alone, and is otherwise
classed by its ends.

The top's reports are those that the run's ``make signoff`` wrote with
``signoff run --record`` (``build/signoff/charr_llr/timing``), and the
later ``signoff run --release`` on the same layout wrote the same files
byte for byte. The bank's reports of ``make signoff`` were overwritten in
the same folder by ``signoff run --release`` on the same layout, so the
bank's table is read from the release run's reports. Both bank runs gave
the same setup and hold slack (0.000464 and 0.006836 ns).

The bank's worst paths are given below.

===== =========== ====== =============== =========================== ========== ==========
Check Mode        Corner Startpoint      Endpoint                    Slack (ps) Class
===== =========== ====== =============== =========================== ========== ==========
setup func        SS     ``in_data[56]`` ``in_data_q[56]$_DFF_P_/D`` +0.5       port input
setup func        SS     ``in_data[44]`` ``in_data_q[44]$_DFF_P_/D`` +0.7       port input
setup func        SS     ``in_data[50]`` ``in_data_q[50]$_DFF_P_/D`` +1.6       port input
hold  func, shift FF     ``in_data[16]`` ``in_data_q[16]$_DFF_P_/D`` +6.8       port input
hold  func, shift FF     ``in_data[7]``  ``in_data_q[7]$_DFF_P_/D``  +7.1       port input
hold  func, shift FF     ``in_data[17]`` ``in_data_q[17]$_DFF_P_/D`` +7.1       port input
===== =========== ====== =============== =========================== ========== ==========

All six are ingress bits of ``in_data``, at SS for setup and at FF for
hold, and the first of each is the bank's slack in section 2. The top's
worst paths are given below.

===== =========== ====== =============================================== ====================================================== ========== ================
Check Mode        Corner Startpoint                                      Endpoint                                               Slack (ps) Class
===== =========== ====== =============================================== ====================================================== ========== ================
setup func        SS     ``g_crossbar[2].u_arbiter.grant[1]$_SDFF_PP0_`` ``g_crossbar[5].u_arbiter.select[2][6]$_SDFF_PP0_/D``  +35.3      inside charr_llr
setup func        SS     ``g_crossbar[2].u_arbiter.grant[1]$_SDFF_PP0_`` ``g_crossbar[5].u_arbiter.select[1][6]$_SDFF_PP0_/D``  +35.4      inside charr_llr
setup func        SS     ``g_crossbar[3].u_arbiter.ready_q$_SDFF_PP0_``  ``g_crossbar[3].u_arbiter.select[2][1]$_SDFF_PP0_/D``  +35.8      inside charr_llr
hold  func, shift FF     ``u_out_buffer.hold$_DFF_P_``                   ``u_out_buffer.read_pointer[0]$_DFFE_PP_/SI``          +9.4       scan shift
hold  func, shift FF     ``g_crossbar[4].u_arbiter.grant[3]$_SDFF_PP0_`` ``g_crossbar[3].u_arbiter.select[0][1]$_SDFF_PP0_/SI`` +9.6       scan shift
hold  func, shift FF     ``g_channel[6].u_skid.accept_drop$_SDFF_PP0_``  ``g_channel[6].u_skid.head_drop$_SDFF_PP0_/SI``        +9.7       scan shift
===== =========== ====== =============================================== ====================================================== ========== ================

The top's worst setup paths run between the crossbar arbiters at SS, the
first being the top's slack in section 2. Its worst hold paths at FF are
scan-chain hops, each a wire from a flip-flop's output straight to the next
one's scan input. Both modes time them alike, and the hold reports of func
and shift are equal at every corner at both levels.

4 Release bars
==============

``signoff run --release`` ran in the same clone on the release run's
layouts, the bank first and then the top, each into its default report
folder, so that the top's levels check read the bank's whole release
report. Both levels gave SIGNOFF PASS, with every recorded figure compared
and no sign-off item open::

  SIGNOFF PASS llr_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS charr_llr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The bank's run took some 8 minutes and the top's 35 min 31 s. The own row
``charr_llr_clock_arrival`` of ``signoff/pending`` is no sign-off item and
left both verdicts at PASS. The lock check was not applicable in the clone
and passed in the working checkout (``signoff lock``). CI (``.ci/run``) on
a fresh clone of commit 3208416 with HOME unset passed all 13 steps in
42 min 7 s, beside the release run.

5 Hand-off
==========

``make handoff`` and ``make handoff-check`` ran on the working build,
whose DEFs equal the release run's, and passed. The manifest lists 22
files, each of which reads back in the timer and the layout tool at SS, TT
and FF, and every hand-off SDC reads with any file outside the hand-off
folder refused. The top's clock to output falls from 854.4 ps at SS to
494.5 ps at FF, the bank's from 680.3 to 350.3 ps, and the top's
Liberty gives an insertion delay of 502.8, 382.4 and 321.5 ps at SS, TT and
FF for a sharp edge. ``make handoff-compare`` was not run on these
layouts.

6 Not run
=========

The memories have typical views only, so the bank's timing at SS and FF,
both levels' power and the bank's drop rest on the derated typical delays
and typical power of the memory models. The sign-off DRC ran on its sampled
windows. The lock check was not applicable in the clone, which has no copy
of the locked limits beside it; it passed in the working checkout. The
second mutant draw (``--seed 2``) and the mutant proofs were not repeated
on the release 1.1 RTL, so survivor 103 of that draw stays open as in
release 1.0. ``make mutant-assumptions`` passed on the RTL with the root
gate before the port gates left it, and was not repeated after. The bank's
port budgets derived from ``top-route-40`` were not adopted
(``clock-power-second.rst``, section 7).
