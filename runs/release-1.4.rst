..
   ==========================================================================
   release-1.4.rst - release 1.4 from a clean checkout
   ==========================================================================

=======================
Run record: release 1.4
=======================

``make signoff`` ran on a fresh clone of commit 649852f, with ``build/``
an empty folder and the locked files beside the clone, so that sign-off's
lock check ran, at 8 threads. It built both levels to GDS, ran ``signoff
run`` with ``--record`` on the bank and then on the top, and then every own
check on the final layouts and netlists. It took 35 min 37 s of wall time
and at most 10.9 GB in one process. The DEFs of both levels came out byte
for byte equal to those of the working build (``bank-route-34`` and
``top-route-71``). The changes against release 1.3 are recorded in
``function-faults-first.rst``.

1 Summary
=========

The summary lines of the run are given below::

  PASS  build                both levels to GDS, ECOs and bank views included
  PASS  signoff-llr_bank     SIGNOFF PASS llr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  signoff-charr_llr    SIGNOFF PASS charr_llr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  scan-shift-bank      PASS chain 1: length 1354, output true, first defined output at cycle 1354, 0 of 128 bits wrong
  PASS  scan-shift-top       PASS chain 15: length 2084, output true, first defined output at cycle 2084, 0 of 128 bits wrong
  PASS  reset-check-top
  PASS  check-floorplan      PASS  scan_cells          0 flip-flops without scan
  PASS  check-floorplan-top  PASS  scan_cells          0 flip-flops without scan
  PASS  vt-share             PASS  SLVT share at most 0.00% at every level, limit 35%
  PASS  idle-power           PASS  idle standard-cell power is 7.2% of the workload's, at most 15%
  PASS  ir-total             PASS  VSS: 1.530% over 2 levels, at most 2.5%
  PASS  flat-timing          PASS  flat timing in every mode and corner
  OPEN  clock-arrival        OPEN  FAIL  func SS: top registers clocked at 498.7 ps on the mean, at most 400 ps (open: charr_llr_clock_arrival in signoff/pending)
  PASS  latency-routed       PASS  emit latency of the routed netlists, 12 runs, every bank within 10 cycles
  PASS  hold-classes
  PASS  budgets-met          PASS  the bank meets every maximum and minimum budget derived from the layouts read
  PASS  budgets-met-bad      FAIL  the bank misses budgets derived from the layouts read
  PASS  bank-pin-paths
  PASS  worst-paths
  PASS  worst-paths-bad      FAIL  llr_bank: build/checks/worst_paths_bad/missing/timing: no timing folder
  PASS  spare-report         PASS  charr_llr spares: 0 failures, 610 cells listed in build/spares/charr_llr.csv
  PASS  spare-report-bad
  PASS  mutant-constraints   PASS  hist_stall: 8 banks watched
  PASS  mutant-constraints-bad FAIL  hist_stall: exit 1

Every step passed but ``clock-arrival``, which is OPEN under its row of
``signoff/pending``. The failing cases (``-bad``) show their expected
failure as their last line. ``latency-routed`` now includes the
``hist_stall`` run.

2 Figures
=========

The figures of release 1.4 come from this run, those of release 1.3 from
its release run (``release-1.3.rst``).

================================== ================ ==================== ====================
Figure                             Target           Release 1.4          Release 1.3
================================== ================ ==================== ====================
Setup slack, bank and top (ps)     at least 0       +9.4, +6.2           +27.9, +21.9
Hold slack, bank and top (ps)      at least 0       +6.1, +0.6           +5.7, +3.2
Flat timing, setup and hold (ps)   passes           +9.2, +6.5           +37.4, +1.3
Top hold buffers, port inputs      at most 1,000    808                  823
Top hold buffers, all classes      at most 1,500    1,055                1,025
Bank hold buffers                  at most 672      535                  372
Idle share of the workload         at most 10 %     7.2 %                7.7 %
Top sign-off power                 at most 208.5 mW 209.15 mW            207.58 mW
Bank sign-off power                reported         23.968 mW            23.765 mW
Static drop, bank and top, VDD     sum at most 2.5  0.250, 1.280 %       0.351, 1.274 %
                                   %
Banks against the top, mean, SS    within 25 ps     -18.6 to +7.7        -14.2 to +10.3
Top mean register arrival, SS      pending          498.7 ps             478.4 ps
Emit latency, every bank           at most 10       8                    8
Spare cells, bank and top          at least 1 %     162 of 12,538        162 of 12,210
                                                    (1.29 %), 549 of     (1.33 %), 549 of
                                                    37,444 (1.47 %)      37,634 (1.46 %)
Distance to the nearest spare of   bank 20, top 30  bank 17.64, top      bank 17.34, top
each kind (um)                                      25.74                25.72
Top global routing                 no edge over the two edges one track  one edge one track
                                   reserve          over                 over
================================== ================ ==================== ====================

The power target is missed by 0.65 mW, all of it in the banks, whose
placement after the mends took more clock gate copies and leaf buffers
(``function-faults-first.rst``, section 4). The top's worst hold path lies
inside it, from ``u_out_buffer.queue0[96]`` to ``head_entry[96]`` at FF,
which the flat run reads at +6.5 ps with the bank netlists in place of
their views.

3 Worst paths at sign-off
=========================

The three worst setup and hold paths of each level, from sign-off's
reports (``make worst-paths``), are listed below. The bank's come first.

===== =========== ====== ====================================================== ========================================================== ========== ==========
Check Mode        Corner Startpoint                                             Endpoint                                                   Slack (ps) Class
===== =========== ====== ====================================================== ========================================================== ========== ==========
setup func        SS     ``in_data[36]``                                        ``in_data_q[36]$_DFF_P_/D``                                +9.4       port input
setup func        SS     ``in_data[38]``                                        ``in_data_q[38]$_DFF_P_/D``                                +9.5       port input
setup func        SS     ``in_data[45]``                                        ``in_data_q[45]$_DFF_P_/D``                                +9.7       port input
hold  func, shift FF     ``u_config.g_page[0].g_word[3].entries[2]$_SDFF_PP0_`` ``u_config.g_page[1].g_word[3].entries[12]$_SDFF_PP0_/SI`` +6.1       scan shift
hold  func, shift FF     ``hold_q$_DFF_P_``                                     ``cmd_die_q[1]$_DFF_P_/SI``                                +7.6       scan shift
hold  func, shift FF     ``in_data[46]``                                        ``in_data_q[46]$_DFF_P_/D``                                +8.8       port input
===== =========== ====== ====================================================== ========================================================== ========== ==========

===== =========== ====== =============================================== ===================================================== ========== ================
Check Mode        Corner Startpoint                                      Endpoint                                              Slack (ps) Class
===== =========== ====== =============================================== ===================================================== ========== ================
setup func        SS     ``g_crossbar[6].u_arbiter.grant[0]$_SDFF_PP0_`` ``g_crossbar[1].u_arbiter.select[2][7]$_SDFF_PP0_/D`` +6.2       inside charr_llr
setup func        SS     ``g_crossbar[2].u_arbiter.grant[3]$_SDFF_PP0_`` ``g_crossbar[3].u_arbiter.grant[7]$_SDFF_PP0_/D``     +9.6       inside charr_llr
setup func        SS     ``g_crossbar[6].u_arbiter.grant[1]$_SDFF_PP0_`` ``g_crossbar[5].u_arbiter.select[2][5]$_SDFF_PP0_/D`` +10.8      inside charr_llr
hold  func, shift FF     ``u_out_buffer.queue0[96]$_DFF_P_``             ``u_out_buffer.head_entry[96]$_DFF_P_/D``             +0.6       inside charr_llr
hold  func, shift FF     ``u_out_buffer.queue0[78]$_DFF_P_``             ``u_out_buffer.head_entry[78]$_DFF_P_/D``             +1.0       inside charr_llr
hold  func, shift FF     ``u_out_buffer.queue0[83]$_DFF_P_``             ``u_out_buffer.head_entry[83]$_DFF_P_/D``             +1.8       inside charr_llr
===== =========== ====== =============================================== ===================================================== ========== ================

4 Mutants and coverage
======================

Sign-off's draws now count two extra benches, the bank's own testbench
and the top's ``hist_stall`` run, which do not count at a release. The
figures of the default draws are given below, first by the top-level
bench alone and then with the extra benches. The second draw (seed 2) was
run with ``signoff run --seed 2 --only mutants`` on commit 649852f's RTL
and benches.

=========================== ====================== ====================== ======================
Figure                      Bank, top bench alone  Bank, with its bench   Top
=========================== ====================== ====================== ======================
Lines, branches             98.8 %, 98.8 %         100 %, 100 %           99.4 %, 99.0 %
Default draw, all           28 of 30               30 of 30               29 of 30
Default draw, control       18 of 20               18 of 20               20 of 20
Second draw, all, control   n/a                    28 of 30, 18 of 20     30 of 30, 19 of 20
=========================== ====================== ====================== ======================

The default draw's survivors by the top-level bench are bank 1 and 16,
which the bank's bench catches, bank 98 and 108 (the ``m97`` and ``m107``
proofs) and top 29. The second draw leaves bank 15, 21, 91 and 95 and top
104, as in release 1.3. ``make mutant-proofs`` (12 of 12) and ``make
mutant-assumptions`` (9 of 9) passed on the RTL of this release.

5 Release bars and hand-off
===========================

``signoff run --release`` passed at both levels on the release layouts,
the bank first into its default report folder, the top into a folder of
its own. Their last lines are given below::

  SIGNOFF PASS llr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS charr_llr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` rebuilt every view in 3 min 34 s, and ``make
handoff-check`` passed: 23 files listed with no failure, and the spare list
of 790 spare and tie cells (bank 180, top 610). The manifest names commit
649852f with one changed path, ``runs/signoff.csv``, which ``--record``
wrote. The clock to output of the views falls from SS to FF at both levels
(top 753.4, 544.6 and 424.6 ps; bank 627.5, 432.6 and 324.0 ps). The
pictures in ``doc/images`` were made from the release layouts.

6 Not run
=========

No second top was built on the final bank, and the top's power and its
global routing edges were not worked on. Sign-off runs the bank's own
testbench at 16 lanes only; the 8-lane setting runs in ``make bank-hold``.
