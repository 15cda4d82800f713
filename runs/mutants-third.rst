..
   ==========================================================================
   mutants-third.rst - testbench and proofs for the open mutant survivors
   ==========================================================================

=====================================================================
Run record: testbench runs and proofs for the open mutant survivors
=====================================================================

The run record on the mutant draws and proofs on the RTL of releases 1.1
and 1.2 left bank 96, top 22 and top 104 open, with bank 21 resting on
the simulator. This record adds to the testbench a section of the
``commands`` run and a check in every run, adds three proof jobs, and runs
both mutant draws at both levels again. The RTL, the flow, the
constraints and the sign-off configurations are unchanged. No run of the
testbench was added, because the bench already has the twelve runs that
sign-off allows.

1 Testbench changes
===================

1.1 Clears of one slot 10 to 13 cycles apart
--------------------------------------------

The CHARR-LLR Design Specification, section 3.2, has the sequencer issue
an abort's clear two cycles after the slot becomes ABORTING and free the
slot eight cycles after that clear. A ``SLOT_OPEN`` decided in the first
FREE cycle sends its own clear, which reaches the banks 10 cycles after
the abort's. The new section at the end of ``commands`` does this four
times. Every channel streams 96 beats of the filling slot to bank 6 while
another slot is emitted with ``llr_ready`` low in every other cycle. The
abort is requested 28 to 30 cycles after the stream starts, and the
reopen 10, 11, 12 and 13 cycles after the abort's acknowledge. The reopened
slot is filled with other data but for one beat of bank 6, its status
and an ``EMIT`` refused as NOT_COMPLETE are checked, and it is then
completed and emitted. A beat that bank 6 still counted from before the
abort would set its full bit one beat early.

A monitor wrapped around the testbench for this run, and not kept, read
the command port and the write buffer of ``u_bank6``. Its lines are given
below. At each abort's clear two beats of the slot were in the buffer,
and the reopen's clear followed 10, 11, 12 and 13 cycles later.

.. code-block:: text

   cycle 11583 clear slot 0 fill 2 entries 2:0 3:0   cycle 11593 clear slot 0 gap 10
   cycle 14868 clear slot 1 fill 2 entries 6:1 7:1   cycle 14879 clear slot 1 gap 11
   cycle 18155 clear slot 2 fill 2 entries 3:2 4:2   cycle 18167 clear slot 2 gap 12
   cycle 21442 clear slot 0 fill 2 entries 7:0 0:0   cycle 21455 clear slot 0 gap 13

The run passes on the RTL in the simulator and in Verilator, and at both
levels of sign-off's bench (section 2). ``commands`` grows from 11,132 to
25,211 cycles. The design shows no fault here.

The run does not catch mutant 104. Sign-off's own mutated design with
mutant 104 passes ``commands`` in Verilator, and so does a copy of the RTL
with the change in every bank in the simulator. In the mutant the two
beats stay valid through the abort's clear, but they are written and
counted within two cycles, and the reopen's clear then sets the count to
zero. Over the whole run no bank's buffer held more than four entries.
Section 4 gives the proofs that such beats always leave in time, and the
one link between them that is argued.

1.2 Plane memory reads
----------------------

The simulation model of the plane memory (``sim/fakeram_256x64.v``) now
fails the run with ``$error`` when the memory is read in two consecutive
cycles. The bank reads a word once and again only in the first cycle
after a hold (CHARR-LLR Design Specification, sections 3.3, Emission
pipeline and latency, and 3.4, Output flow control), and the task
``emit:reads_apart`` proves that no read follows another. A memory whose
chip enable is held high reads in every cycle without a write, idle
included. The model sees only its gated clock, so it takes two edges as
consecutive when the low phase between them is shorter than twice the
high phase before it. It judges from its 16th enabled edge on, so that
the reads of a random start before the bank's reset are not judged.

Both survivors fail at cycle 16 in every run that was tried, with the
line below from sign-off's log of top mutant 22. Sign-off names
``drop_rate`` for both. ``make plane-reads-bad`` holds the chip enable of
every plane memory high and passes only if the ``idle`` run fails with
this message.

.. code-block:: text

   [16000] %Error: fakeram_256x64.v:63: Assertion failed in
   charr_llr_tb.dut.u_bank7.g_plane_memory[4].u_plane_memory.u_macro:
   plane memory read in two consecutive cycles, at 15527

No scan shift run was added. In the RTL there are no scan chains, so a
shift only opens every clock gate, and after it the block must be reset.
A reset leaves every slot FREE, so the plane memories' contents cannot be
read at the ports after a shift, and the check above already fails top
mutant 22 in functional mode.

1.3 LLR words compared bit for bit
----------------------------------

The testbench compares every LLR word and tag with ``!==``, so an unknown
lane fails the word check in a four-state simulator. Before, such a word
passed that check, and only the check of each bank's first word caught it.
``make unknown-lanes-bad`` moves every lane's table select past the table
and passes only if the ``workload`` run fails the word check on unknown
lanes.

2 Runs
======

The draws and the bench ran at commit a08fa0c. The later
commits leave the testbench, its vectors and the memory models unchanged.
``make mutant-proofs`` and ``make mutant-assumptions`` first ran at commit
fcd10c2. The ``-bad`` targets and second runs of ``make mutant-proofs``
and ``make mutant-assumptions`` ran at commit 7b99a3b, which adds the
config job, and ``make unknown-lanes-bad`` at commit 694649a. The commands
are listed below.

.. code-block:: text

   signoff run signoff/llr_bank.toml  --only mutants -j 2 --out build/so_llr_bank_s1
   signoff run signoff/llr_bank.toml  --only mutants --seed 2 -j 2 --out build/so_llr_bank_s2
   signoff run signoff/charr_llr.toml --only mutants -j 2 --out build/so_charr_llr_s1
   signoff run signoff/charr_llr.toml --only mutants --seed 2 -j 2 --out build/so_charr_llr_s2
   signoff run signoff/llr_bank.toml  --only bench,coverage --out build/so_llr_bank_bench
   signoff run signoff/charr_llr.toml --only bench,coverage --out build/so_charr_llr_bench
   signoff run signoff/llr_bank.toml  --only design --out build/so_llr_bank_design
   signoff run signoff/charr_llr.toml --only design --out build/so_charr_llr_design
   make mutant-proofs
   make mutant-assumptions
   make mutant-proofs-bad
   make mutant-assumptions-bad
   make plane-reads-bad
   make unknown-lanes-bad

The times are listed below. The bank's two draws ran one after the other
beside the top's two. From about 13:50 another work tree's sign-off shared
the machine, with a load average of 17 to 20 on its 15 cores, and trial
proofs of this work ran beside the first proof targets, so these took
longer than in the earlier records.

================================ ===== ============ ============ ==============
Run                              Cores Wall time    Check time   Result
================================ ===== ============ ============ ==============
Default draw, bank               2     258 s        255 s        PASS
Second draw, bank                2     234 s        230 s        PASS
Default draw, top                2     1,104 s      1,099 s      PASS
Second draw, top                 2     980 s        974 s        PASS
Bench and coverage, bank         4     66 s         58 and 63 s  PASS
Bench and coverage, top          4     67 s         48 and 64 s  PASS
Design, bank and top             4     n/a          10 and 7 s   PASS
``make mutant-proofs``, fcd10c2  1     388 s        n/a          9 of 9
``make mutant-proofs``, 7b99a3b  1     296 s        n/a          12 of 12
``make mutant-assumptions``      1     1,188 s      n/a          8 of 9, FAIL
``make mutant-assumptions``,     1     574 s        n/a          9 of 9
second run
``make mutant-proofs-bad``       1     608 s        n/a          15 of 15
``make mutant-assumptions-bad``  1     424 s        n/a          18 of 18
``make plane-reads-bad``         4     1 s          n/a          failed as it
                                                                 must
``make unknown-lanes-bad``       4     1 s          n/a          failed as it
                                                                 must
================================ ===== ============ ============ ==============

The first ``make mutant-assumptions`` failed because ``top_clear:kept_gone``,
the proof of mutant 104 for clears 14 cycles apart, ran into its time-out
of 900 s (exit 8), where it took 497 s in the earlier record. Its model is
unchanged, since the new bounds of that job are defined only for
``kept_gone_ten``. Run alone in a copy of the job's folder under the same
load, it was proved in 505 s, and in the second run of the target in 341
s.

The bench passes all twelve runs at both levels with ``slot_cycles`` 288
and ``emit_latency`` 8. Its runs take 18.0 s of simulator time in the
bank's check and 11.1 s in the top's (``commands`` 3.0 and 1.8 s). Coverage
is 100% of lines and branches for the bank and 99.7% of lines and 99.3%
of branches for the top, as before.

3 Draws
=======

The figures of both draws are given below, with those of the run record
on the draws on the RTL of releases 1.1 and 1.2. A mutant set aside or
proved equivalent is redrawn by sign-off and is not counted.

======== ========= ========== =========== ========== ============ ===========
Level    Draw      Caught     Set aside   Equivalent Survivors    Before
======== ========= ========== =========== ========== ============ ===========
bank     default   29 of 30   2, 25       24         0            29 of 30
bank     default c 18 of 20   none        none       97, 107      18 of 20
bank     seed 2    28 of 30   none        none       15, 21       28 of 30
bank     seed 2 c  18 of 20   102         none       91, 95       17 of 20
top      default   29 of 30   6, 16, 31   none       29           29 of 30
top      default c 20 of 20   92          none       none         20 of 20
top      seed 2    30 of 30   none        none       none         29 of 30
top      seed 2 c  19 of 20   91          106        104          19 of 20
======== ========= ========== =========== ========== ============ ===========

Rows marked ``c`` are the control draws. Bank 96 and top 22 are now caught
by the plane memory check. Every other mutant keeps its verdict and its
number.

4 Survivors
===========

The state of every survivor of the four draws is listed below. A proof
job named with its task builds exactly the change that sign-off reports,
from the current RTL with one line edited, which the make targets check
before any task. Its input assumptions are proved at the top by the tasks
named beside it.

======== ===================================== =========================================
Mutant   Change                                State
======== ===================================== =========================================
bank 0   ``~in_ready`` inverted in             proved, ``ingress:m0``; at the top
         ``control_active``                    ``top_ports:m0``
bank 97  ``beat_valid`` stuck at 1 in the      proved, ``ingress:m97_south`` and
         gate of write buffer entry 4          ``m97_north``; at the top ``top_ports:m97``
                                               and ``emit:reads_apart``
bank 107 ``front_advance`` stuck at 1 for      proved, ``emit:m107``; at the top
         ``read_word_address``                 ``top_ports:m107`` and ``top_bank:idle``
top 29   ``state_q[5]`` stuck at 1 in the      proved, ``sequencer:m29`` and
         test for ABORTING                     ``top_ports:m29``
bank 15  pending table write never set         proved, ``config:m15``; at the top
                                               ``top_ports:table`` and ``top_ports:m107``
bank 91  ``table_write_request`` inverted in   proved, ``config:m91``; the same
         ``table_pending``
bank 95  pending write never requested         proved, ``config:m95``; the same
bank 21  select of lane 14 out of range        open in the draw, caught in the simulator
top 104  a clear leaves the beats of its slot  proved in two parts, ``top_clear:
         in the write buffer of ``u_bank6``    kept_gone_ten`` and ``sequencer:clear_gap``;
                                               the link between them is argued
======== ===================================== =========================================

The config job (``tests/mutants/config.sby``) compares ``bank_config``
with each mutant at the table memory's pins and the region map, with the
memory as a black box. It assumes that no high-half table write comes in
a start's cycle or the next, which ``top_ports:table`` proves at the top,
and that no start comes in the two cycles after another, which follows
from ``top_ports:m107``. The table reads one and two cycles after a start
are modelled as the emission control issues them, which was read from
the RTL and not proved. The proofs are by induction, over the invariants
that both copies hold the same data and that no write is left pending in
the RTL. ``m15_bad`` (high-half writes at any time) and ``m91_bad`` (starts
at any time) each find a trace in which the memory's pins differ.

Mutant 104 is visible at the ports only if a beat kept through the abort's
clear is still in bank 6's buffer after the reopen's clear. The buffer
holds at most five entries, since a beat comes four cycles after the ready
and the ready falls at three. Reads never come in two cycles in a row,
so a held entry moves one place forward in every two cycles, and an entry
kept at place four or nearer has left within ten cycles. The new task
``top_clear:kept_gone_ten`` proves this by induction on the bank's write
buffer with clears of one slot 10 cycles apart, and ``fill_bad``, which
claims at most four entries, finds a trace. The new task
``sequencer:clear_gap`` proves that the sequencer, with commands from the
register port, sends two clears of one slot at least 10 cycles apart from
each reset, and ``clear_gap_bad`` finds a trace of 10 cycles. From the
sequencer's command stage a clear passes the broadcast register and the
bank's command port register, the same two registers for every clear.
Across a reset the two claims differ. The bank's port register has no
reset, so a clear that leaves the stage just before the sequencer's reset
can reach a bank in the first cycle after the bank's own reset, and a
clear of the slot opened again at once might follow it in fewer than 10
cycles. The late clear finds the buffer emptied by the reset, and no beat of its
slot enters the block before the slot is opened again, which needs the
next clear, so it keeps nothing. This link was read from the RTL and is
not proved. The claim of 10 cycles at every bank in ``top_ports`` was
tried and left out: k-induction of depth 24 failed, PDR did not finish in
900 s, and with the sequencer's claim taken as an assumption the
induction still failed on a trace of the late clear above, whose
reachability was not settled. A bounded search of the same claim from
the start, 100 steps (50 cycles) deep, found no trace.

Mutant 21 sets bit 7 of the select of lane 14 into the 128-bit LLR table,
which puts every select outside the table. Verilator masks the index to
the table's seven address bits, so the lane reads the same entry as in the
RTL, and no run or check of the bench can tell them apart in sign-off's
draw. In a four-state simulator the lane reads an unknown value. Sign-off's
mutated bank, run in the simulator with this mutant on, fails ``workload``
with the line below, and the same design passes with no mutant on. A
proof that the mutant is unobservable cannot be made, because it is not:
under the RTL's own semantics the select gives an unknown value.

.. code-block:: text

   cycle 798: emission 0 word 0: tag 2c00 want 2c00, 8 lanes differ: lane 14
   (cell 14) got x want 7; lane 30 (cell 78) got x want f; ...

5 Proofs
========

The tasks that these runs add are listed below with the engine that the
log names. Every earlier task of the targets was proved again, but
``kept_gone`` in the first run (section 2).

=============================== ========================= ===================
Task                            Result                    Seconds
=============================== ========================= ===================
``sequencer:clear_gap``         proved, PDR               104, then 121
``config:m15``                  proved, induction         12
``config:m91``                  proved, induction         13
``config:m95``                  proved, induction         11
``top_clear:kept_gone_ten``     proved, induction         19, then 10
=============================== ========================= ===================

Each new failing case found a trace at the step listed below. The other
failing cases found theirs at the steps of the earlier record, among them
``top_ports:clear_gap_bad`` at step 73 and ``top_clear:kept_bad`` at step 44.

=============================== ===== =======
Task                            Step  Seconds
=============================== ===== =======
``sequencer:clear_gap_bad``     61    10
``config:m15_witness``          2     5
``config:m15_bad``              6     6
``config:m91_bad``              8     7
``top_clear:fill_bad``          27    8
=============================== ===== =======

6 Open items
============

The items below are open after these runs.

* Bank mutant 21 survives every Verilator run, for the reason of section
  4. It is caught only by a four-state simulator, which sign-off does not
  run.
* Top mutant 104 stays a survivor of the draw. Its proof rests on the two
  registers from the sequencer's stage to a bank's command port and on a
  clear that may pass a reset, argued and not proved (section 4).
* The config job models the emission control's table reads from the RTL
  and does not prove them.

7 Not run
=========

The following were not run.

* The testbench on the synthesized and final netlists (``gatesim``),
  whose netlists were not built in this work tree. The plane memory check
  is meant to stay silent from random starts, which was not seen.
* Every sign-off check but ``design``, ``mutants``, ``bench`` and
  ``coverage``. The runs were not recorded (no ``--record``).
* ``make mutant-constraints`` and ``make mutant-constraints-bad``.
* A scan shift run, for the reason of section 1.2.
* A trace of mutant 104's claim with clears 9 cycles apart. A search of
  30 cycles found none in 15 minutes and was stopped.
