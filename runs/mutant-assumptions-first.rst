..
   ==========================================================================
   mutant-assumptions-first.rst - bank port assumptions proved at the top
   ==========================================================================

===================================================
Run record: bank port assumptions proved at the top
===================================================

The four mutant proofs of ``make mutant-proofs`` each take an assumption
about a bank's ports. ``make mutant-assumptions`` proves with SBY that the
top's RTL gives every bank port signals that meet them, for any behaviour
of the top's ports. ``make mutant-assumptions-bad`` runs the failing cases.
Both ran on the RTL of the working tree, one thread per task.

1 Setup
=======

The top's job (``top_ports.sby``) reads ``charr_llr`` with every RTL module
of the top. Each bank keeps its own port registers, so ``beat_valid``,
``start``, ``clear`` and ``hold_q`` are those of the bank, but its
submodules (ingress, emission control, configuration, lanes, histogram and
plane memories) are read as black boxes whose outputs are free in every
step. ``in_ready``, ``llr_valid``, ``slot_full`` and ``hist_valid`` of
every bank can therefore take any value. No data width is abstracted. The
data paths are kept and drop out of the proofs' cone on their own. The
claims are made for all eight banks at once, with a delay of 4 cycles for
the south banks and 5 for the north banks.

Registers start from any state, and every top input changes at the falling
edge of ``clk``. ``rst_n`` is free in every cycle, as the CHARR-LLR
Interface Specification, section 7, allows. A bank is judged from the
first reset that ``rst_n`` gives it, three edges after ``rst_n`` is sampled
low. ``scan_en`` is held low.

The emission proof needs a fact about the bank's own state. A tracker
(``emission_tracker``) follows each bank from its ports. It opens at a
start and closes when the LLR stage has advanced 288 words (72 plane words
of four segments), and a start while it is open is a fault. The chain is
as follows.

* The bank's job (``top_bank.sby``, task ``idle``) proves on ``llr_bank``
  with its emission control, for any input sequence, that from the bank's
  first reset the stages ``next_valid``, ``read_valid``, ``plane_valid``,
  ``region_valid`` and ``llr_valid`` are all low whenever the tracker is
  idle without a fault, outside reset.
* The top's task ``m107`` takes that fact for the one stage the top sees,
  ``llr_valid``, and proves that every start finds its bank's tracker idle,
  that no tracker ever has a fault and that no start comes in a reset
  cycle.
* So every start finds the five stages empty, which is the assumption of
  ``emit:m107``. The bank's fact holds for any inputs, so it holds inside
  the top. The top uses it only while there is no fault, and a fault needs
  a start into an open tracker, which the top's claim refutes first.

The ingress tasks of mutant 97 take the claim of ``emit:reads_apart`` as
their assumption that reads come apart, and that task rests on the same
idle start, so this link is closed by the chain too. The ingress miter's
assumption that a reset cycle carries no beat and no clear is asserted in
``m0`` for every bank, and the emission miter's, no start in a reset
cycle, in ``m107``.

2 Table writes and starts
=========================

A high-half write of the LLR table that reaches a bank in the cycle of a
start, or in the next cycle, when the bank makes its second table read,
waits in the bank's pending flag and is written later. Mutants 15, 95 and
91 of the bank change only that case, and the testbench never makes it.
The tasks ``table`` and ``table_apart`` prove that the top's RTL never
makes it either, for any behaviour of the top's ports.

A high-half write is taken as the bank sees it at its port registers. It
is the bank's qualified configuration write (``cfg_valid_q`` with the bank
out of reset) with address bit 8 low and bit 0 high. A history register
follows each bank's starts. The bank's start is masked by its reset, so
the history matches the bank's own delay register from the first reset on.
The claims are made for all eight banks from the first reset, with the
setup of section 1. They differ only in the number of cycles after a start
that must be free of high-half writes, as listed below.

================= ============================================ ========
Task              Cycles without a high-half write             Expected
================= ============================================ ========
``table``         the start's cycle and the next one           proof
``table_apart``   the start's cycle and the next three         proof
``table_bad``     the start's cycle and the next four          trace
================= ============================================ ========

The strengthening claims follow the requests of the register port. A
configuration write and an emit both pass three registers after the phase
that takes the request (the configuration stage or the sequencer's command
stage, then the broadcast and the bank port), and two requests enter the
phase machine at least four cycles apart. The claims state that at most
one of these registers, or the cycle after a start, holds a request at a
time, which phases of the port each of them allows, and that the port
stays in its command phase while an open waits for its answer.

The trace of ``table_bad`` gives the nearest meeting, a high-half write
four cycles after a start. Its register port requests are listed below,
with cycles counted from the rising edge that samples the emit request.

===== =================================================================
Cycle Register port and banks
===== =================================================================
0     ``reg_req`` sampled high with a write of ``EMIT`` (0x0012), slot 0
1     command decoded, ``reg_req`` already low
2     emit accepted
3     ``reg_ack`` high, start in the command stage
4     ``reg_req`` sampled high with a write of ``LLR_TABLE`` 0x1001,
      start in the broadcast
5     start at every bank, write request in its access phase
7     ``reg_ack`` high, write in the configuration stage
9     high-half write at every bank
===== =================================================================

The requester drops ``reg_req`` before the acknowledge of the emit and
raises the next request in the acknowledge cycle. The CHARR-LLR Interface
Specification, section 6.1, requires the request to be held until the
acknowledge, lowered in the next cycle and kept low for one cycle. Such a
requester moves the next request two cycles later, which gives the gap of
6 cycles seen in the testbench. The slot in the trace is completed by the
free ``slot_full`` outputs of the black-boxed banks, and ``rst_n`` falls in
cycle 7, which reaches the banks only after cycle 9. The witness trace has
the same shape.

Since ``table`` is proved, mutants 15, 95 and 91 are not observable from
the top's ports. The proof is about the top's RTL, with the bank's port
registers and the top's register port, sequencer and broadcast in full. It
says nothing about a bank alone, whose own ports can make the pending
write. The count of at least five cycles between two acknowledges in the
run record of the second mutant draw, section 3, holds only for a requester
that keeps to the protocol. For any requester the proofs give at least
four cycles from a start to a configuration write at a bank.

3 Clears and the write buffer
=============================

Mutant 103 of the second draw keeps the write buffer entries of a slot
through a clear of that slot in bank 6, where the RTL drops them. A kept
entry is written to its plane memory and counted in its slot's word count.
This is harmless if the entry leaves the buffer before the next clear of
the slot, because that clear resets the count, and the refill writes every
address of the slot again later through the same buffer. The CHARR-LLR
Interface Specification, section 3.2, requires every beat of a slot to
arrive exactly once. An entry still held at the next clear would be
counted in the new fill, so ``slot_full`` would rise one beat early.

The bank's job (``top_clear.sby``) reads ``bank_ingress`` and its mutant
side by side, with the inputs of section 1. The mutant's own ready lets
the beats through four cycles later, since bank 6 is a south bank, and
reads come apart. Two clears of one slot come at least ``CLEAR_GAP``
cycles apart, except a clear in a cycle marked by the free input
``reset_coming``, which must be followed by the reset within three cycles.
A register follows every entry that the mutant kept through a clear. The
top's claim (``CLEAR_GAP`` in ``top_ports.sv``) is made for every bank from
its first reset. Two clears of one slot must be ``CLEAR_GAP`` cycles apart
unless an ``rst_n`` sample is in the first three stages of the reset
history at the second, and such a sample must put the bank in reset within
three cycles.

The tasks are listed below with their results in the runs of section 4.

=============================== ========================================= =====================
Task                            Claim                                     Result
=============================== ========================================= =====================
``top_clear:kept_gone``         no kept entry held at the next clear of   proved, PDR
                                its slot, clears 14 cycles apart
``top_clear:kept_bad``          the same, clears 8 cycles apart           trace, step 44
``top_clear:kept_witness``      no entry is ever kept                     trace, step 15
``top_clear:ready_bad``         the mutant's ready equal to the RTL's     trace, step 19
``top_ports:clear_gap_bad``     clears of one slot 11 cycles apart        trace, step 73
``top_ports:clear_gap_witness`` no slot cleared twice at a bank           trace, step 53
=============================== ========================================= =====================

The trace of ``clear_gap_bad`` aborts slot 1 and opens it again. The
abort's clear reaches every bank, the slot becomes FREE seven cycles later,
and ``SLOT_OPEN`` of slot 1 is taken at once. Its clear reaches the banks
10 cycles after the abort's. The 14 cycles seen in the testbench (run
record of the second mutant draw, section 3) come from its requester.

``kept_gone`` took 593 s in a later run of ``make mutant-assumptions``,
close to the time-out of 900 s, so on a slower machine it can end
undecided, and the target then fails. The chain is therefore not closed. The top allows 10 cycles, and the
bank's proof needs 14. Runs outside the targets, on copies of the same
files, gave the results below for the claims with 10 cycles. None of them
is a proof, and the two proof tasks are not kept.

========================================== ===============================================
Run                                        Result
========================================== ===============================================
bank claim, PDR                            undecided after the time-out of 900 s
bank claim, bounded model checking         no trace to step 57 (bmc3) or 56 (yices), then stopped
top claim, PDR                             undecided after the time-out of 900 s
top claim, bounded model checking          no trace to step 100
========================================== ===============================================

The top's bounded run used an earlier form of the claim, which exempted
only clears with the whole reset history empty. Its first trace had a
clear that the falling ``rst_n`` brought 10 cycles after the one before,
with the bank reset shortly after, which led to the exemption above.

The trace of ``ready_bad`` shows a second effect of the mutant. A kept
entry that reaches the head in a read cycle waits there for the next cycle,
where the RTL drops it at once. The mutant's buffer then holds one entry
more for a while, and its ``in_ready`` can differ from the RTL's. Its
effect on the crossbar and on ``chN_ready`` was not examined.

4 Results
=========

Five proofs needed strengthening claims to be inductive, which are proved
with them: the clear of an open followed through the sequencer, the
broadcast and every request, grant and beat (``m0``), both register files
in step (``m29``), the word count of an emission from the bank's stages
through the gathers to the output buffer, whose entries hold consecutive
word indices that end at the push count (``m107``), and the register port's
requests on their way to the banks (``table`` and ``table_apart``). The
first table gives every task of the runs of both targets before the tasks
of section 3 were added, which ran side by side. ``make mutant-assumptions`` took 2 min 47 s and ``make
mutant-assumptions-bad`` 3 min 39 s.

=========================== ============================================== ==================== =======
Task                        Claim                                          Result               Seconds
=========================== ============================================== ==================== =======
``top_bank:idle``           stages empty while the tracker is idle         proved, induction 8  3
``top_ports:m29``           the sequencer's commands are a register file's proved, induction 24 24
``top_ports:m0``            no beat before the bank's first clear          proved, induction 24 42
``top_ports:m97``           a beat only 4 or 5 cycles after ``in_ready``   proved, induction 24 33
``top_ports:m107``          a start only while the bank's tracker is idle  proved, induction 24 37
``top_ports:table``         no high-half write in a start's cycle or next  proved, induction 24 14
``top_ports:table_apart``   none in a start's cycle or the next three      proved, induction 24 14
``top_bank:idle_short``     a tracker that closes one word early           trace, step 583      28
``top_bank:idle_one_word``  a tracker that closes after the first word     trace, step 11       2
``top_bank:idle_unreset``   the claim made before the bank's first reset   trace, step 0        2
``top_ports:m29_witness``   no command reaches the sequencer               trace, step 13       14
``top_ports:m29_bad``       the register file copy without the answer      trace, step 21       15
``top_ports:m0_witness``    no beat reaches a bank                         trace, step 43       36
``top_ports:m0_bad``        banks judged from any reset of their port      trace, step 1        17
``top_ports:m97_bad``       the ready taken one cycle short                trace, step 43       35
``top_ports:m107_witness``  no start reaches a bank                        trace, step 45       18
``top_ports:m107_bad``      banks judged from any reset of their port      trace, step 3        9
``top_ports:table_witness`` no high-half write after a start               trace, step 53       20
``top_ports:table_bad``     none in a start's cycle or the next four       trace, step 53       23
=========================== ============================================== ==================== =======

The tasks of section 3 were added later. Both targets then ran again side
by side, and every earlier task passed once more. ``make
mutant-assumptions`` took 12 min 35 s and ``make mutant-assumptions-bad``
6 min 55 s. ``kept_gone`` used 586 of the 900 s that every task is given. The new tasks took the times below.

=============================== =================== =======
Task                            Result              Seconds
=============================== =================== =======
``top_clear:kept_gone``         proved, PDR         586
``top_clear:kept_witness``      trace, step 15      2
``top_clear:kept_bad``          trace, step 44      51
``top_clear:ready_bad``         trace, step 19      4
``top_ports:clear_gap_witness`` trace, step 53      39
``top_ports:clear_gap_bad``     trace, step 73      85
=============================== =================== =======

Every step is half a cycle. Lines of the logs read as follows.

.. code-block:: text

   SBY  4:24:16 [top_ports_m107] summary: engine_0 (smtbmc yices) returned pass for induction
   SBY  4:24:16 [top_ports_m107] summary: successful proof by k-induction.
   SBY  4:22:10 [top_bank_idle_short] engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 583. Time =    12.65 sec

The failing tasks of the top are searched by bounded model checking to 100
steps, and ``idle_short`` to 640 steps, because its trace runs through a
whole emission. The two other failing tasks of the bank are found by PDR.
In an earlier run of the same target ``m29`` and ``m97`` were decided by
PDR (8 s and 18 s). They are now made by induction, as the others are.

5 Failures on the way
=====================

The first run of ``m97`` passed for the wrong reason, and the first run of
the bank's fact failed for one. The probe scripts joined the signals with a
plain ``connect -set``, which also removed the aliases that ``proc`` and
``flatten`` had given the probe wires. The claims of ``m97`` read undriven
wires that were later set to 0, and the bank's tracker lost its start, so
it stayed idle while the stages filled. Both probe scripts now use
``-nounset``, and each job runs ``opt_clean`` and ``check -assert`` after
them, so an undriven probe stops the task. The probe scripts of ``make
mutant-proofs`` were read in and checked the same way and have no undriven
probe.

The bank's fact is claimed outside reset cycles, which is all the chain
needs, since ``start`` is masked by the reset in ``llr_bank``. A failing
case that made the claim in reset cycles too had been set up on the
strength of the trace above. PDR found no trace for it in 4 minutes, and
the same induction then proved it in a copy of the bank's job, so it is no
failing case. The claim made before the bank's first reset
(``idle_unreset``) took its place.

The first version of the top's claims judged a bank from any reset of its
port register. From a free start state a bank can be in reset that
``rst_n`` did not put there. In the trace of ``m0_bad`` every bank starts in
reset with ``bank_reset_n`` already high, and bank 0 takes a beat that the
crossbar's valid register held from the start state in the first cycle
after it. In that of ``m107_bad`` the command stage and the broadcast both
hold a start, and the banks take the two in consecutive cycles. Both are
matters of the power-up state before the first reset, not of the design.

The first induction run of ``table`` failed on a state in which an open
waited for its answer while the port had already taken the next command,
so the open's answer released the port one cycle after that command. The
claim that the port stays in its command phase while an open waits was
added, after which ``table`` and ``table_apart`` were proved.

6 Not proved
============

The following are not covered by these proofs.

* Scan shift. ``scan_en`` is held low.
* The clears of section 3 for gaps of 10 to 13 cycles, and so mutant 103
  at the top. The bank's claim with 10 cycles is not proved, and the top's
  claim of 10 cycles is not proved either. Only its failing case with 11
  cycles was run.
* The effect of the mutant's late ``in_ready`` on the crossbar and the
  channel ports.
* The power-up state before the first reset from ``rst_n``, and the
  metastability of ``rst_n``, which the proofs take as sampled at the
  rising edge.
* The top's emission proof was not seen to fail with the bank's fact
  dropped. Its trace would run through a whole emission of the top, and
  bounded model checking had reached 214 of the 700 steps set after 17
  minutes, when it was stopped.
* ``m29`` compares the command type and data only in cycles with
  ``command_valid``. That the sequencer loads them in no other cycle was
  read in ``slot_sequencer.v``, not proved.
* The gap of 6 cycles from a start to a configuration write at a bank with
  a requester that keeps to the register port protocol was reasoned from
  the trace of ``table_bad``, not proved.
* In the bank proofs the bank's inputs change at the falling edge, while in
  the top they come from registers at the rising edge. Both are sampled
  only at rising edges, so the two are the same. This was reasoned, not
  proved.

Sign-off does not read these proofs, and none of them was run on a
netlist.
