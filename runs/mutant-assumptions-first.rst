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

2 Results
=========

Three proofs needed strengthening claims to be inductive, which are proved
with them: the clear of an open followed through the sequencer, the
broadcast and every request, grant and beat (``m0``), both register files
in step (``m29``), and the word count of an emission from the bank's
stages through the gathers to the output buffer, whose entries hold
consecutive word indices that end at the push count (``m107``). The table
gives every task of the last runs of both targets, which ran side by side.
``make mutant-assumptions`` took 2 min 22 s and ``make
mutant-assumptions-bad`` 3 min 2 s.

============================ ================================================ ======================= =======
Task                         Claim                                            Result                  Seconds
============================ ================================================ ======================= =======
``top_bank:idle``            stages empty while the tracker is idle           proved, induction 8     2
``top_ports:m29``            the sequencer's commands are a register file's   proved, induction 24    25
``top_ports:m0``             no beat before the bank's first clear            proved, induction 24    42
``top_ports:m97``            a beat only 4 or 5 cycles after ``in_ready``     proved, induction 24    33
``top_ports:m107``           a start only while the bank's tracker is idle    proved, induction 24    40
``top_bank:idle_short``      a tracker that closes one word early             trace, step 583         29
``top_bank:idle_one_word``   a tracker that closes after the first word       trace, step 11          3
``top_bank:idle_unreset``    the claim made before the bank's first reset     trace, step 0           2
``top_ports:m29_witness``    no command reaches the sequencer                 trace, step 13          14
``top_ports:m29_bad``        the register file copy without the answer        trace, step 21          15
``top_ports:m0_witness``     no beat reaches a bank                           trace, step 43          38
``top_ports:m0_bad``         banks judged from any reset of their port        trace, step 1           17
``top_ports:m97_bad``        the ready taken one cycle short                  trace, step 43          35
``top_ports:m107_witness``   no start reaches a bank                          trace, step 45          20
``top_ports:m107_bad``       banks judged from any reset of their port        trace, step 3           9
============================ ================================================ ======================= =======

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

3 Failures on the way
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

4 Not proved
============

The following are not covered by these proofs.

* Scan shift. ``scan_en`` is held low.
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
* In the bank proofs the bank's inputs change at the falling edge, while in
  the top they come from registers at the rising edge. Both are sampled
  only at rising edges, so the two are the same. This was reasoned, not
  proved.

Sign-off does not read these proofs, and none of them was run on a
netlist.
