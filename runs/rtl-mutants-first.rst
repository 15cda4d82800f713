..
   ==========================================================================
   rtl-mutants-first.rst - first coverage and mutant runs of both levels
   ==========================================================================

===========================================
Run record: first coverage and mutant runs
===========================================

Sign-off's function checks (lock, design, bench, coverage, mutants) were
run on both levels. The bank partition is tested where it stands, through
the top-level bench.

1 First runs
============

The bank passed at once, with 29 of 30 mutants caught over all modules and
18 of 20 in control logic. Its three survivors change only a clock-gate
enable of the ingress control, the enable of one write-buffer entry's gate,
and the refresh of the read address register with a value equal to the one
it holds. Each changes when registers load but not what they hold when they
are read, so no port shows them. This rests on reading the RTL, not on a
proof.

The top first failed before any mutant. With no mutant on, the workload run
failed on the RTL as the synthesis front end reads it (``SLOT_STATUS[1]``
read ``1f2dff02`` against ``0c55ff02``). The slot fields were written through
a part-select at a variable position, which the front end turns into a
select at a negative position, and the simulator reads such a select as
wholly out of range. A loop over the three slots removed the construct, and
an induction proof showed the old and new modules equal.

The next run caught 25 of 30 (at least 26 are needed). The survivors were a
proposal entry's flip-flop inverted, a channel's second-entry request for its
own bank stuck at 0, two proposal entries whose clock or clear was stuck,
the histogram's loaded flag stuck at 1, a slot seen as aborting while free,
and a bad beat following a taken head. New tests answer them: the idle and
reset runs read every proposal, histogram bin and valley window after reset,
the dies run emits all 64 dies and reads each proposal, and the collide and
drop_rate runs stream every channel to its own bank at full rate with kept and
dropped beats back to back. The drop_rate run then failed on the design and
led to the acceptance drop in ``channel_skid.v``.

2 Result
========

The table below gives the figures of the last runs of both levels, from
sign-off's report.

================== ============= ============== ============== ==============
Level              Lines         Branches       Mutants, all   Mutants, control
================== ============= ============== ============== ==============
``llr_bank``       100 %         100 %          29 of 30       18 of 20
``charr_llr``      99.7 %        99.3 %         29 of 30       20 of 20
================== ============= ============== ============== ==============

The top's one survivor holds bit 2 of slot 1's state at 1 in the test for
ABORTING, so a free slot 1 draws repeated clear commands to the banks. A
clear of a free slot finds nothing to drop, and the open of slot 1 ends the
repeats, since OPEN then reads as code 5. No port-level effect was found,
and the bench's open-and-stream tests on slot 1 did not show one. Uncovered
are two lines of the register file's error-count clear and one branch of the
sequencer. The bank's figures are from the run before the acceptance-drop
change, which touched only the top.
