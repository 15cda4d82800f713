..
   ==========================================================================
   release-1.2.rst - release 1.2 from a clean checkout
   ==========================================================================

=======================
Run record: release 1.2
=======================

``make signoff`` ran on a fresh clone of commit a0b46b2, with ``build/``
an empty folder and the locked files beside the clone, so that sign-off's
lock check ran, at 8 threads. It built both levels to GDS, ran ``signoff
run`` with ``--record`` on the bank and then on the top, and then every own
check on the final layouts and netlists. The DEFs of both levels came out
byte for byte equal to those of the working build (``bank-route-31`` and
``top-route-60``). The changes against release 1.1 are recorded in
``boundary-first.rst``, and the mutant draws and proofs on this RTL in
``mutants-rerun.rst``.

Two release runs came before this one. The first (commit 8f5c844) failed
the top's hold at sign-off by 3.0 ps and was stopped; the second (commit
eadb457) passed both sign-offs but took 2,307 top hold buffers and failed
``make worst-paths`` on a latch path (``boundary-first.rst``, section 6).

1 Summary
=========

The summary lines of the run are given below::

  PASS  build                both levels to GDS, ECOs and bank views included
  PASS  signoff-llr_bank     SIGNOFF PASS llr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  signoff-charr_llr    SIGNOFF PASS charr_llr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  scan-shift-bank      PASS chain 1: length 1353, output inverted, first defined output at cycle 1353, 0 of 128 bits wrong
  PASS  scan-shift-top       PASS chain 15: length 2072, output true, first defined output at cycle 2072, 0 of 128 bits wrong
  PASS  reset-check-top
  PASS  check-floorplan      PASS  scan_cells          0 flip-flops without scan
  PASS  check-floorplan-top  PASS  scan_cells          0 flip-flops without scan
  PASS  vt-share             PASS  SLVT share at most 0.00% at every level, limit 35%
  PASS  idle-power           PASS  idle standard-cell power is 7.4% of the workload's, at most 15%
  PASS  ir-total             PASS  VSS: 1.490% over 2 levels, at most 2.5%
  PASS  flat-timing          PASS  flat timing in every mode and corner
  OPEN  clock-arrival        OPEN  FAIL  func SS: top registers clocked at 483.2 ps on the mean, at most 400 ps (open: charr_llr_clock_arrival in signoff/pending)
  PASS  latency-routed       PASS  emit latency of the routed netlists, 11 runs, every bank within 10 cycles
  PASS  hold-classes
  OPEN  budgets-met          OPEN  FAIL  the bank misses budgets derived from the layouts read (open: llr_bank_budgets_met in signoff/pending)
  PASS  budgets-met-bad      FAIL  the bank misses budgets derived from the layouts read
  PASS  worst-paths
  PASS  worst-paths-bad      FAIL  llr_bank: build/checks/worst_paths_bad/missing/timing: no timing folder

``make signoff`` ended with status 0. The run took 47 min 39 s of wall
time, and its largest process held 11.1 GB; the hand-off build ran beside
its top sign-off. ``clock-arrival`` failed on the top's mean of 483.2 ps
against 400 ps alone, which the own row ``charr_llr_clock_arrival`` of
``signoff/pending`` covers, every bank passing between 8.7 ps ahead of the
top and 10.0 ps behind it. ``budgets-met`` failed on the minimum of
``rst_n`` at FF alone, where the bank's hold under the final top's draft
of -25 ps reads -2.8 ps; the own row ``llr_bank_budgets_met`` covers it,
and every maximum is met. The run counts both steps as OPEN (``make
release-open-bad`` sees the judge refuse a bank's arrival, a log without a
miss, a list without the row and a missed maximum). Both sign-offs ran
their lock check, which passed. The row of the top's arrival in the
committed list still names the figure of ``top-route-57`` (486.0 ps); it
was set to this run's 483.2 ps after the run.

2 Targets of release 1.2
========================

The table gives the targets of release 1.2 with both releases' figures,
each measured on the final routed layouts by the check named.

================================= ================ =============== =============== ===================
Figure                            Target           Release 1.2     Release 1.1     Measured by
================================= ================ =============== =============== ===================
Bank port budgets                 from the final   stricter of     top-route-28    make port-budgets
                                  top              top-route-51
                                                   and -52
Bank against the final top's      every budget     rst_n minimum   drafts missed   make budgets-met
drafts                            met              at FF -2.8 ps,  by 19.8 and
                                                   open            29.8 ps
Scan crossings                    latch or hold    latches out of  no latch        shift sessions,
                                  given            the banks       (section 4)     sign-off
Top hold buffers, port inputs     at most 1,000    665             2,461           make hold-classes
Top hold buffers, all classes     at most 1,500    793             2,751           make hold-classes
Bank hold buffers                 at most 672      527             672             make hold-classes
Setup slack at sign-off           at least 0       bank +2.5, top  bank +0.5, top  sign-off
                                                   +34.2 ps        +35.3 ps
Hold slack at sign-off            at least 0       bank +6.5, top  bank +6.8, top  sign-off
                                                   +5.1 ps         +9.4 ps
Sign-off                          PASS             PASS, PASS      PASS, PASS      signoff run
Flat timing                       passes           setup +35.9,    setup +25.0,    make flat-timing
                                                   hold +6.4 ps    hold +9.5 ps
Idle share                        at most 10 %     7.4 %           7.4 %           make idle-power
Top sign-off power                at most 208.5 mW 208.18 mW       207.94 mW       sign-off power
Banks against the top, SS         within 25 ps     -8.7 to +10.0   -10.4 to +5.4   make clock-arrival
Top mean register arrival, SS     at most 400 ps   483.2 ps, open  491.6 ps, open  make clock-arrival
Emit latency, every bank          at most 10       8               8               make latency-routed
Top global routing                no edge over     none            none            global routing log
                                  the reserve
Mutant draws                      as in 1.1        default as in   second on       sign-off mutants
                                                   1.1; second     older RTL
                                                   draw bank 96,
                                                   top 22 new
Placed cells, top and bank        reported         37,325, 12,237  38,893, 12,381  sign-off placement
Total placed cells (top + 8)      reported         135,221         137,941         against 209,000
================================= ================ =============== =============== ===================

The hold buffers are those that the repairs add, named ``hold*``; the
top's 691 input ports' own buffers are ``HB4xp67`` delay cells in this
release and are not among them. The bank's sign-off power is 23.83 mW, the
top's own 17.56 mW. The second mutant draw's survivors are those of
``mutants-rerun.rst``, run on commit 52fb17e, whose RTL this release
keeps.

3 Worst paths at sign-off
=========================

The three worst setup and the three worst hold paths of each level, over
every mode and corner, were listed by ``make worst-paths`` from the
reports of this run's sign-off. A path counts as scan shift if it ends at a
scan input or is worst in shift alone. The bank's worst paths are given
below.

===== =========== ====== =========================================== ============================================== ========== ==========
Check Mode        Corner Startpoint                                  Endpoint                                       Slack (ps) Class
===== =========== ====== =========================================== ============================================== ========== ==========
setup func        SS     ``in_data[33]``                             ``in_data_q[33]$_DFF_P_/D``                    +2.5       port input
setup func        SS     ``in_data[44]``                             ``in_data_q[44]$_DFF_P_/D``                    +4.5       port input
setup func        SS     ``in_data[62]``                             ``in_data_q[62]$_DFF_P_/D``                    +4.6       port input
hold  func, shift FF     ``g_lane[5].u_lane.plane_word[16]$_DFF_P_`` ``g_lane[7].u_lane.plane_word[16]$_DFF_P_/SI`` +6.5       scan shift
hold  func, shift FF     ``g_lane[4].u_lane.plane_word[1]$_DFF_P_``  ``g_lane[3].u_lane.plane_word[1]$_DFF_P_/SI``  +6.5       scan shift
hold  func, shift FF     ``g_lane[3].u_lane.plane_word[4]$_DFF_P_``  ``g_lane[9].u_lane.plane_word[4]$_DFF_P_/SI``  +7.4       scan shift
===== =========== ====== =========================================== ============================================== ========== ==========

The top's worst paths are given below.

===== =========== ====== ================ ====================================================== ========== ==========
Check Mode        Corner Startpoint       Endpoint                                               Slack (ps) Class
===== =========== ====== ================ ====================================================== ========== ==========
setup func        SS     ``u_bank5``      ``u_out_buffer.word_id[4]$_DFF_P_/SI``                 +34.2      scan shift
setup func        SS     ``llr_ready``    ``u_out_buffer.u_queue0_gate.u_icg_copy3/ENA``         +38.4      port input
setup func        SS     ``ch6_tag[8]``   ``g_channel[6].u_skid.ready_q$_SDFF_PP0_/D``           +38.7      port input
hold  func, shift FF     ``ch2_data[14]`` ``g_channel[2].u_skid.g_entry[1].entry[14]$_DFF_P_/D`` +5.1       port input
hold  func, shift FF     ``ch1_data[34]`` ``g_channel[1].u_skid.g_entry[0].entry[34]$_DFF_P_/D`` +5.1       port input
hold  func, shift FF     ``ch2_data[9]``  ``g_channel[2].u_skid.g_entry[1].entry[9]$_DFF_P_/D``  +5.2       port input
===== =========== ====== ================ ====================================================== ========== ==========

The bank's worst setup paths are ingress data under the maximum budget of
``in_data`` (680 ps), and its worst hold paths are shift hops between
lanes. The top's worst setup path is the scan output of ``u_bank5``,
launched by its lock-up latch at the falling edge, into a top scan cell;
its worst hold paths are channel inputs into their buffer entries.

4 Scan crossings
================

The shift-mode timing of every scan crossing between a bank and the top
was read on these layouts in sessions of one corner each, on the flow's
parasitics, with ``constraints/charr_llr.shift.sdc``. Each bank chain's
output crosses into the top through its lock-up latch, and each bank
chain's input comes from the block's own scan input port, with no latch.
The worst of the 16 crossings in each direction are given below.

=================================== ============= ============== ==============
Crossing                            Latch         Hold at FF     Hold at SS
=================================== ============= ============== ==============
Bank scan output into the top       in the bank   +4,984.7 ps    +4,963.7 ps
Top scan input port into the bank   none          +49.8 ps       +142.2 ps
=================================== ============= ============== ==============

The worst crossing into a bank is that of ``scan_in[13]`` into chain 1 of
``u_bank6``. It needs no latch: no register of the top launches it, the
data come from the block's port, launched outside the block at the mean
clock arrival with a minimum delay of 0, and the path keeps 49.8 ps of hold
at FF. The crossings out of the banks keep at least 4,567.0 ps of setup at
SS in shift.

5 Release bars
==============

``signoff run --release`` ran in the same clone after ``make signoff``,
the bank first into its default report folder, then the top. Both passed
with nothing open::

  SIGNOFF PASS llr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS charr_llr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own rows of ``signoff/pending`` are no sign-off items and left both
verdicts at PASS. CI (``.ci/run``) on a fresh clone of commit 8f5c844,
whose design differs from this one only in the top's ECO settings, passed
every step in 42 min 54 s beside a release run, with HOME unset; it was
not repeated on a0b46b2.

6 Hand-off
==========

``make handoff`` and ``make handoff-check`` ran in the release clone on
its layouts and passed. The manifest lists 22 files, each of which reads
back in the timer and the layout tool at SS, TT and FF. The top's clock to
output falls from 800.3 ps at SS to 444.4 ps at FF, the bank's from 610.4
to 315.0 ps, and the top's Liberty gives an insertion delay of 499.9,
384.0 and 320.2 ps at SS, TT and FF for a sharp edge. The manifest notes
one changed path in the clone, the link of ``build/`` to its folder.
``make handoff-compare`` was not run.

7 Not run
=========

The memories have typical views only, so the bank's timing at SS and FF,
both levels' power and the bank's drop rest on the derated typical delays
and typical power of the memory models. The sign-off DRC ran on its sampled
windows, and the V0.S.1 counts of the integration notes were not read again
on these layouts. The scan crossings of section 4 were read on the flow's
parasitics, not sign-off's. ``make mutant-constraints`` was not run.
