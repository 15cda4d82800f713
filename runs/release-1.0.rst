..
   ==========================================================================
   release-1.0.rst - release 1.0 from a clean checkout
   ==========================================================================

=======================
Run record: release 1.0
=======================

``make signoff`` ran on a fresh clone of commit 0460bd4, with ``build/``
an empty folder and ``HOME`` unset, at 8 threads. It built both levels to
GDS (the bank with its ECO and views, the top on those views with its ECO,
merged with the banks' GDS), ran ``signoff run`` on ``signoff/llr_bank.toml``
and then on ``signoff/charr_llr.toml``, each with ``--record``, and then
every own check on the final layouts and netlists. The DEFs of both levels
came out byte for byte equal to those of the working build (``bank-route-14``
and ``top-route-25``).

1 Summary
=========

The summary lines of the run are given below::

  PASS  build                both levels to GDS, ECOs and bank views included
  PASS  signoff-llr_bank     SIGNOFF PASS llr_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  PASS  signoff-charr_llr    SIGNOFF PASS charr_llr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  PASS  scan-shift-bank      PASS chain 1: length 1353, output inverted, first defined output at cycle 1353, 0 of 128 bits wrong
  PASS  scan-shift-top       PASS chain 15: length 2062, output true, first defined output at cycle 2062, 0 of 128 bits wrong
  PASS  reset-check-top
  PASS  check-floorplan      PASS  scan_cells          0 flip-flops without scan
  PASS  check-floorplan-top  PASS  scan_cells          0 flip-flops without scan
  PASS  vt-share             PASS  SLVT share at most 0.00% at every level, limit 35%
  PASS  idle-power           PASS  idle standard-cell power is 13.6% of the workload's, at most 15%
  PASS  ir-total             PASS  VSS: 1.480% over 2 levels, at most 2.5%
  PASS  flat-timing          PASS  flat timing in every mode and corner
  PASS  latency-routed       PASS  emit latency of the routed netlists, 11 runs, every bank within 10 cycles
  PASS  deck-baseline        PASS  drc          3 of 3 items passed, 30 s
  PASS  drc-classes          PASS  charr_llr DRC classes: 1 outside the baseline, each listed with its count

The run took 1 h 12 min 47 s of wall time, and its largest process held
11.3 GB (maximum resident set) at most.

2 Main figures
==============

The main figures of both sign-off runs are listed below.

========================== ==================== ====================
Figure                     ``llr_bank``         ``charr_llr``
========================== ==================== ====================
Verdict                    SIGNOFF PASS         SIGNOFF PASS
Setup slack, SS            +4.9 ps              +27.6 ps
Hold slack, FF             +12.8 ps             +20.2 ps
Static drop                0.211 %              1.274 %
Power, workload            23.76 mW             208.49 mW
Clock power                0.87 mW              4.70 mW
Mean clock latency, SS     202.4 ps             476.7 ps
Port register skew         9.8 ps               25.6 ps
Synthesized cells          10,657               26,900
Placed cells               12,673               45,204
Die area                   11,085.5 um2         132,922.9 um2
Coverage, lines/branches   100 / 100 %          99.7 / 99.3 %
Mutants, all/control       29 of 30, 18 of 20   29 of 30, 20 of 20
DRC markers judged         0                    0
Emit latency (bench)       8 cycles             8 cycles
========================== ==================== ====================

Flat timing of both levels passed in both modes at SS, TT and FF (setup
+30.8 ps at SS, hold +13.4 ps at FF, flat less view-based slack +8.8 ps in
setup and -6.1 ps in hold at SS), the two levels' static drop adds to
1.48% on each rail against 2.5%, the idle standard-cell power is 13.6% of
the workload's, and every bank gives an emit latency of 8 cycles on the
routed netlists in all 11 runs that emit.

3 Not run
=========

The memories have typical views only, so the bank's timing at SS and FF,
both levels' power and the bank's drop rest on the derated typical delays
and typical power of the memory models. The sign-off DRC ran on its sampled
windows (36 of 120 in the bank, 272 of 1,360 in the top). The lock check
was not applicable in the clone, which has no copy of the locked limits
beside it. The mutant proofs (``make mutant-proofs``) and the hand-off
(``make handoff``) are not steps of ``make signoff`` and ran on the working
build of the same layouts. The release bars (``signoff run --release``)
ran on the working build afterwards (section 4).

4 Release bars
==============

``signoff run --release`` ran on the working build of the same layouts,
whose DEFs equal the release run's byte for byte, the bank first and then
the top, each into its default report folder, so that the top's levels
check read the bank's whole release report. Both levels gave SIGNOFF PASS,
with every recorded figure compared and no sign-off item open::

  SIGNOFF PASS llr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS charr_llr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank's run took 11 min 0 s and the top's 39 min 42 s (peak 11.0 GB)
at 8 and 12 cores. An earlier attempt gave the top SIGNOFF FAIL on its
levels and record checks alone, because the bank's release run had written
to a folder of its own and the bank's default folder still held a DRC-only
report. The top's levels check then read a partial bank report, and its
power lacked the banks' share (18.4 mW against 208.5 mW).

V0.S.1 is among the rules that the stock blocks break too, which sign-off
counts but does not judge. Its markers inside the kit's clock gates stay
open in ``signoff/pending`` for the own DRC class check
(``runs/drc-classes-first.rst``), and the release goes out with them.

5 Second draw of the DRC windows
================================

Sign-off's DRC reads a sample of the die's windows. To see whether the
windows left out hide a rule that the sample passes, the drc check ran
again on the same layouts with ``--seed 2`` (``signoff run ... --only drc
--seed 2``, own output folders). Both levels passed, with markers only in
the rules that sign-off does not judge. The table gives the V0.S.1 counts
of both draws.

=========== ================= =========================== ============
Level       Windows (seed 2)  V0.S.1, default draw        V0.S.1, seed 2
=========== ================= =========================== ============
llr_bank    36 of 120         43                          46
charr_llr   272 of 1,360      418                         446
=========== ================= =========================== ============

The pending rows of ``signoff/pending`` keep the counts of the default
draw, which ``make drc-classes`` compares. The top's default draw also
has 11 GATE.S.1 markers, a rule of the deck baseline, and the second draw
has none.

6 Release bars with the extended testbench
==========================================

After the release the ``config`` and ``commands`` runs of the testbench
were extended to answer a second mutant draw
(``mutants-review-first.rst``). Sign-off's bench, coverage, gate-level and
mutant checks read the testbench, so ``signoff run --release`` ran again on
both levels at commit 82b355b, on the same layouts and in the default
report folders, the bank first::

  SIGNOFF PASS llr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS charr_llr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The default mutant draw is unchanged at both levels (bank 29 of 30 and 18
of 20, top 29 of 30 and 20 of 20), and every recorded figure compared. The
top's run took 1 h 10 min at 7 cores beside a CI run. ``make signoff`` was
not repeated from a clean clone with the extended testbench. Of its own
checks the idle power run and ``make latency-routed`` read that
testbench. The idle power run takes only the ``idle`` and ``workload``
runs, whose vectors did not change, and was not repeated.
``make latency-routed`` passed again on the routed netlists (8 cycles in
every bank and all 11 runs). CI
(``.ci/run``) on a fresh clone of 82b355b with HOME unset passed all 10
steps.
