..
   ==========================================================================
   release-1.3.rst - release 1.3 from a clean checkout
   ==========================================================================

=======================
Run record: release 1.3
=======================

``make signoff`` ran on a fresh clone of commit 7d5c1a1, with ``build/``
an empty folder and the locked files beside the clone, so that sign-off's
lock check ran, at 8 threads. It built both levels to GDS, ran ``signoff
run`` with ``--record`` on the bank and then on the top, and then every own
check on the final layouts and netlists. It took 1 h 39 min of wall time,
with other runs sharing the machine, and at most 10.8 GB in one process.
The DEFs of both levels came out byte for byte equal to those of the
working build (``bank-route-33`` and ``top-route-66``). The changes against
release 1.2 are recorded in ``budget-contract-first.rst`` and
``spares-first.rst``, and the testbench's new checks and the mutant proofs
in ``mutants-third.rst``.

The continuous-integration run of commit 7d5c1a1 failed two steps, the
bank's root gate proof and its failing cases, because the formal tool
stopped on the real-valued time of the SRAM model's new read check.
Commit ad9af3d keeps that check out of synthesis. It changes no layout and
no simulation, and the proofs, their failing cases, ``make
plane-reads-bad`` and the bank's bench and second mutant draw were run on
it again (section 5).

1 Summary
=========

The summary lines of the run are given below::

  PASS  build                both levels to GDS, ECOs and bank views included
  PASS  signoff-llr_bank     SIGNOFF PASS llr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  signoff-charr_llr    SIGNOFF PASS charr_llr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  scan-shift-bank      PASS chain 1: length 1353, output inverted, first defined output at cycle 1353, 0 of 128 bits wrong
  PASS  scan-shift-top       PASS chain 15: length 2055, output inverted, first defined output at cycle 2055, 0 of 128 bits wrong
  PASS  reset-check-top
  PASS  check-floorplan      PASS  scan_cells          0 flip-flops without scan
  PASS  check-floorplan-top  PASS  scan_cells          0 flip-flops without scan
  PASS  vt-share             PASS  SLVT share at most 0.00% at every level, limit 35%
  PASS  idle-power           PASS  idle standard-cell power is 7.7% of the workload's, at most 15%
  PASS  ir-total             PASS  VSS: 1.480% over 2 levels, at most 2.5%
  PASS  flat-timing          PASS  flat timing in every mode and corner
  OPEN  clock-arrival        OPEN  FAIL  func SS: top registers clocked at 478.4 ps on the mean, at most 400 ps (open: charr_llr_clock_arrival in signoff/pending)
  PASS  latency-routed       PASS  emit latency of the routed netlists, 11 runs, every bank within 10 cycles
  PASS  hold-classes
  PASS  budgets-met          PASS  the bank meets every maximum and minimum budget derived from the layouts read
  PASS  budgets-met-bad      FAIL  the bank misses budgets derived from the layouts read
  PASS  bank-pin-paths
  PASS  worst-paths
  PASS  worst-paths-bad      FAIL  llr_bank: build/checks/worst_paths_bad/missing/timing: no timing folder
  PASS  spare-report         PASS  charr_llr spares: 0 failures, 610 cells listed in build/spares/charr_llr.csv
  PASS  spare-report-bad
  PASS  mutant-constraints   PASS  drop_rate: 8 banks watched
  PASS  mutant-constraints-bad PASS  drop_rate: 8 banks watched

Every step passed but ``clock-arrival``, which is OPEN under its row of
``signoff/pending``. The failing cases (``-bad``) show their expected
failure as their last line.

2 Targets of release 1.3
========================

The figures of release 1.3 come from this run, those of release 1.2 from
its release run (``release-1.2.rst``).

================================== ================ ==================== ====================
Figure                             Target           Release 1.3          Release 1.2
================================== ================ ==================== ====================
Bank budgets                       fixed before the fixed once, from     the stricter of two
                                   bank is hardened 1.2's budgets and    tops' drafts
                                                    drafts
The top's side of each bank port   budgets less 15  held at SS and FF,   not held
                                   ps, both modes   func and shift
Bank against the final top's       every maximum    met                  rst_n's minimum at
drafts                             and minimum met                       FF missed by 2.8 ps
A second top on the final bank     every maximum    met by two (section  not run
                                   and minimum met  4)
Spare cells, share of placed cells at least 1 %     bank 162 of 12,210   none
                                                    (1.33 %), top 549 of
                                                    37,634 (1.46 %)
Distance to the nearest spare of   bank 20, top 30  bank 17.34, top      none
each kind (um)                                      25.72
Sign-off with spares               PASS             PASS, PASS           n/a
Setup slack, bank and top (ps)     at least 0       +27.9, +21.9         +2.5, +34.2
Hold slack, bank and top (ps)      at least 0       +5.7, +3.2           +6.5, +5.1
Flat timing, setup and hold (ps)   passes           +37.4, +1.3          +35.9, +6.4
Top hold buffers, port inputs      at most 1,000    823                  665
Top hold buffers, all classes      at most 1,500    1,025                793
Bank hold buffers                  at most 672      372                  527
Idle share of the workload         at most 10 %     7.7 %                7.4 %
Top sign-off power                 at most 208.5 mW 207.58 mW            208.18 mW
Banks against the top, mean, SS    within 25 ps     -14.2 to +10.3       -8.7 to +10.0
Emit latency, every bank           at most 10       8                    8
Top global routing                 no edge over the one edge one track   none
                                   reserve          over
Mutant draws                       as in 1.2 or     default the same,    default 29/18 and
                                   better           second draw bank     29/20, second draw
                                                    28/18, top 30/19     28/17 and 29/19
Top mean register arrival, SS      pending          478.4 ps             483.2 ps
================================== ================ ==================== ====================

The top's spares count nine function cells in each of 61 groups; the hold
class report counts 610 spare and tie cells apart, 61 of them buffers. The
second mutant draw was run on the testbench of commit a08fa0c, whose RTL
and checks this commit holds (``mutants-third.rst``). The global routing
edge lies in the south strip below the banks (117% of what detailed
routing can fill in the tightest area, as in release 1.2), with free
tracks, and detailed routing leaves no violation. It is missed, and no
attempt to mend it was made.

3 Worst paths at sign-off
=========================

The three worst setup and hold paths of each level, from sign-off's
reports (``make worst-paths``), are listed below. The bank's come first.

===== =========== ====== ========================================= ============================================ ========== ==========
Check Mode        Corner Startpoint                                Endpoint                                     Slack (ps) Class
===== =========== ====== ========================================= ============================================ ========== ==========
setup func        SS     ``cfg_data[31]``                          ``cfg_data_q[31]$_DFF_P_/D``                 +27.9      port input
setup func        SS     ``cfg_data[24]``                          ``cfg_data_q[24]$_DFF_P_/D``                 +28.1      port input
setup func        SS     ``cfg_data[29]``                          ``cfg_data_q[29]$_DFF_P_/D``                 +28.4      port input
hold  func, shift FF     ``u_ingress.g_entry[5].data[63]$_DFF_P_`` ``u_ingress.g_entry[3].data[56]$_DFF_P_/SI`` +5.7       scan shift
hold  func, shift FF     ``in_data[3]``                            ``in_data_q[3]$_DFF_P_/D``                   +8.5       port input
hold  func, shift FF     ``in_data[20]``                           ``in_data_q[20]$_DFF_P_/D``                  +8.5       port input
===== =========== ====== ========================================= ============================================ ========== ==========

===== =========== ====== ================================================ ====================================================== ========== ================
Check Mode        Corner Startpoint                                       Endpoint                                               Slack (ps) Class
===== =========== ====== ================================================ ====================================================== ========== ================
setup func        SS     ``g_crossbar[7].u_arbiter.grant[1]$_SDFF_PP0_``  ``g_crossbar[3].u_arbiter.select[0][6]$_SDFF_PP0_/D``  +21.9      inside charr_llr
setup func        SS     ``g_crossbar[7].u_arbiter.grant[1]$_SDFF_PP0_``  ``g_crossbar[0].u_arbiter.select[3][2]$_SDFF_PP0_/D``  +27.0      inside charr_llr
setup func        SS     ``g_crossbar[7].u_arbiter.grant[1]$_SDFF_PP0_``  ``g_crossbar[6].u_arbiter.select[3][0]$_SDFF_PP0_/D``  +29.1      inside charr_llr
hold  func, shift FF     ``g_crossbar[0].u_arbiter.out_beat[40]$_DFF_P_`` ``g_crossbar[2].u_arbiter.out_beat[41]$_DFF_P_/SI``    +3.2       scan shift
hold  func, shift FF     ``g_crossbar[5].u_arbiter.out_beat[24]$_DFF_P_`` ``g_crossbar[4].u_arbiter.out_beat[20]$_DFF_P_/SI``    +3.9       scan shift
hold  func, shift FF     ``ch3_data[22]``                                 ``g_channel[3].u_skid.g_entry[0].entry[22]$_DFF_P_/D`` +5.8       port input
===== =========== ====== ================================================ ====================================================== ========== ================

4 Second tops
=============

The final pair is ``bank-route-33`` and ``top-route-66``. The top built at
4 threads in place of 8 came out the same layout, so two other tops were
built by the flow on the final bank: ``top-route-68`` with the detailed
router's seed set to 2, and ``top-route-69`` at a placement density of
0.54 in place of 0.55. ``make budgets-met`` passed on each pair, the top's
side in both modes at SS and FF and the bank against each top's drafts. A
first second top at 0.57 on ``bank-route-32`` had failed its own timing
(``budget-contract-first.rst``, section 4).

=========================== ================ ================ ================
Figure                      ``top-route-66`` ``top-route-68`` ``top-route-69``
=========================== ================ ================ ================
ECO setup / hold (ps)       +26.3 / +10.0    +25.7 / +9.7     +11.6 / +9.5
``rst_n`` minimum at FF     19.0             19.0             5.1
(limit -10.0)
``in_data`` maximum at SS   614.5            611.3            627.3
(limit 665.0)
``in_ready`` minimum at FF  2.0              1.9              45.3
(limit -60.0)
Top hold buffers (port)     1,025 (823)      1,026 (828)      1,123 (742)
Budgets met, both sides     PASS             PASS             PASS
=========================== ================ ================ ================

5 Survivors
===========

The default draw of this run's sign-off leaves bank 0, 97 and 107 and top
29, each proved unobservable by its job of ``make mutant-proofs``, under
assumptions that ``make mutant-assumptions`` proves at the top. The states
of the survivors of both draws are listed below (``mutants-third.rst``).

======== ======================================================= ==========================
Mutant   Change                                                  State
======== ======================================================= ==========================
bank 0   ``~in_ready`` inverted in ``control_active``            proved (``ingress:m0``)
bank 97  ``beat_valid`` stuck at 1 in a write buffer gate enable proved (``ingress:m97_*``)
bank 107 ``front_advance`` stuck at 1 for ``read_word_address``  proved (``emit:m107``)
top 29   ``state_q[5]`` stuck at 1 in the test for ABORTING      proved (``sequencer:m29``)
bank 15  pending table write never set                           proved (config job)
bank 91  high half in the second read cycle lost                 proved (config job)
bank 95  pending table write never requested                     proved (config job)
bank 96  plane memory 1 enabled in every cycle                   killed (plane memory read
                                                                 check)
top 22   plane memory 4 of ``u_bank7`` enabled in every cycle    killed (plane memory read
                                                                 check)
bank 21  LLR lookup of lane 14 out of range                      open: Verilator masks the
                                                                 index; a four-state
                                                                 simulator fails it
top 104  a clear leaves beats of the slot in a bank's write      open: proved at the bank
         buffer                                                  and at the sequencer, the
                                                                 two registers between them
                                                                 argued, not proved
======== ======================================================= ==========================

The directed abort and reopen of ``commands`` passes on the RTL, so it
found no design fault, and does not kill 104. On commit ad9af3d, ``make
clock-gate-proof`` (2 of 2), ``make clock-gate-proof-bad`` (4 of 4) and
``make plane-reads-bad`` passed, and the bank's bench and second draw were
run again: the bench passed, and the second draw caught 28 of 30 and 18
of 20, leaving bank 15, 21, 91 and 95, as in ``mutants-third.rst``.

6 Release bars and hand-off
===========================

``signoff run --release`` passed at both levels on the release layouts,
the bank first into its default report folder, the top into a folder of
its own. Their last lines are given below::

  SIGNOFF PASS llr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS charr_llr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` rebuilt every view in 17 min, and ``make handoff-check``
passed: 23 files listed with no failure, and the spare list of 790 spare
and tie cells (bank 180, top 610). The manifest names commit 7d5c1a1 with
three changed paths, the sign-off figures that ``--record`` wrote and the
two pictures made from the release layouts before the hand-off, which
were then committed with this record. The clock to output of the views
falls from SS to FF at both levels (top 785.8, 567.5 and 446.0 ps; bank
582.2, 403.2 and 303.7 ps).

The continuous-integration run of commit ad9af3d passed all 13 steps in
42 min, beside the release runs.

7 Not run
=========

The top was not rebuilt with the budget windows as constraints in place
of the budget views. Gate-level simulation of the second tops, their
sign-off and flat timing were not run. The top's global routing edge over
the reserve was not worked on. ``make mutant-assumptions`` and the second
draw were not run again on commit 7d5c1a1 itself, whose RTL and testbench
equal those of the runs recorded in ``mutants-third.rst``.
