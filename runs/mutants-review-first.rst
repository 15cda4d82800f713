..
   ==========================================================================
   mutants-review-first.rst - survivors of the second mutant draw
   ==========================================================================

===============================================
Run record: survivors of the second mutant draw
===============================================

The sign-off mutant check was run with ``--seed 2`` on both levels. The
bank's draw left 7 survivors (27 of 30 and 16 of 20 caught) and the top's
draw left 2 (29 of 30 and 19 of 20). The testbench was extended in two of
its existing runs, ``config`` and ``commands``, and no run was added. The new stimulus and
expected words come from the reference model through the case generator,
and every LLR word, tag, histogram bin and proposal is checked as before.

1 Changes
=========

At the end of ``config`` the LLR tables of dies 0 to 5 are written, then
the three region maps in the order 2, 0, 1, and one slot of each page type
is emitted on dies 5, 1 and 3. The low address bits of the map words
(``REGION_MAP`` 0x1100 to 0x1117) equal those of the table half-words of
dies 0 to 5, and each die's table sits behind map writes of its own page
type. A map write that also reaches a table, or the map of another page
type, therefore changes the LLR words of one of the three emissions.

At the end of ``commands`` a slot is filled while another slot is emitted
with ``llr_ready`` toggling every cycle, aborted about 60 cycles into the
emission and reopened at once. The new fill holds back the last beat of
every bank, so the full bits of ``SLOT_STATUS`` show any word that a bank
still counts from before the abort. The slot is then completed and emitted.

The bench source is unchanged. The runs ``config`` and ``commands`` grow
from 4,802 to 7,115 and from 9,310 to 11,132 cycles.

2 Results
=========

The survivors and their outcome are listed below.

====== ===== ====================================== ============== ===========
Mutant Level Change in behaviour                    Run            Result
====== ===== ====================================== ============== ===========
97     bank  odd map word also written to a table   ``config``     caught
7      top   same as 97, in ``u_bank2``             ``config``     caught
109    bank  map word 5 of any page also written    ``config``     caught
             to page 2
103    top   clear leaves beats of the slot in the  none           survives
             write buffer of ``u_bank6``
6      bank  write buffer entry 3 loaded at the     none           survives
             falling edge
15     bank  pending table write never set          none           survives
95     bank  pending table write never requested    none           survives
91     bank  high half in the second read cycle     none           survives
             lost
21     bank  LLR lookup of lane 14 out of range     none           survives
====== ===== ====================================== ============== ===========

The second draw of the bank now catches 27 of 30 and 18 of 20 mutants,
against 27 of 30 and 16 of 20 before. The second draw of the top catches
30 of 30 and 19 of 20. The default draw is unchanged, at 29 of 30 and 18
of 20 for the bank and 29 of 30 and 20 of 20 for the top.

3 Survivors left
================

Mutants 15, 95 and 91 change only a table high-half write that reaches a
bank in the cycle of a start or of the second table read. The top's RTL
never makes that meeting, for any behaviour of its ports: the tasks
``table`` and ``table_apart`` of ``make mutant-assumptions`` prove that no
high-half write reaches a bank in a start's cycle or the three cycles after
it, and ``table_bad`` finds a write four cycles after a start
(``mutant-assumptions-first.rst``, section 2). With a requester that keeps
to the register port's protocol the nearest is six cycles, reasoned from
that trace and not proved, and the testbench reaches it. The three mutants are therefore unobservable from the
top's ports, and only a bench that drives a bank's own ports could catch
them. Note that mutant 91 loses the write only in the second read cycle,
and a start alone leaves the table unchanged.

Mutant 6 clocks entry 3 of the write buffer at the falling edge, with the
same beat it would take at the next rising edge. The entry differs only if
it is also the head in that cycle, which needs all eight entries filled.
``in_ready`` falls at three entries and at most four beats follow, so the
buffer holds at most seven, and the monitor saw at most four in every run.

Mutant 21 sets bit 7 of the signed select index of lane 14, which makes the
select fall outside the 128-bit table. The simulator masks the index to the
table's seven address bits, so the lane reads the same entry as before. A
four-state simulator returns an unknown value there instead.

Mutant 103 leaves the beats of an aborted slot in the write buffer of bank
6, where they are written and counted after the clear. This does no harm
if every such beat leaves the buffer before the next clear of its slot.
The run record on bank port assumptions proved at the top, section 3,
proves for the bank with SBY that it does when two clears of one slot come
at least 14 cycles apart, and shows that the top lets them come 10 cycles
apart, an abort followed by the reopen's clear. The monitor had seen 14
cycles in the bench. For 10 to 13 cycles neither a proof nor a trace was
found, so the mutant is still open. By reasoning, not run, a trace would
need a beat of the aborted slot behind several others in the buffer of
bank 6, reads of an emission in every other cycle, and the reopen taken in
the first cycle in which the slot is FREE. The kept beat would then be
counted in the new fill and raise ``slot_full`` one beat early. The
mutant also holds a kept beat at the head for a cycle when it meets a
read, so its ``in_ready`` can differ from the RTL's (a trace at the bank,
not followed to the top's ports).

4 Checks
========

The sign-off checks ``design``, ``bench`` and ``coverage`` pass on both
levels. The 12 runs take 9.6 s of simulator time in the bank's check and
8.5 s in the top's, against 7.5 s before, and still print ``slot_cycles``
288 and ``emit_latency`` 8. Coverage of the top is 99.7% of lines and 99.3%
of branches, and that of the bank 100% of both. ``make
mutant-constraints`` passes in all 12 runs.

The new ``config`` section was seen to fail on copies of the RTL with the
changes of mutants 97 and 109 made in every bank, with 92 and 9 lanes
wrong in the first word of its first emission. The new ``commands`` section
passed on a copy with the change of mutant 103 in every bank. The figures
of the monitor in section 3 come from a monitor bound into the bench for
this run, which is not kept. The runs on the synthesized and final
netlists (``gatesim``) were not repeated. The bench source is unchanged,
and the new sections rely on no unknown value and no delay.
