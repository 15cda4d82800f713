..
   ==========================================================================
   mutants-rerun.rst - mutant draws and proofs on the RTL of 1.1 and 1.2
   ==========================================================================

======================================================================
Run record: mutant draws and proofs on the RTL of releases 1.1 and 1.2
======================================================================

The sign-off mutant check, ``make mutant-proofs`` and ``make
mutant-assumptions`` were run again on commit 52fb17e. Its RTL is that of
releases 1.1 and 1.2 and has not changed since 7c0fd20, which took the bank's port
gates off the root clock gate. The run record on the survivors of the
second mutant draw and the run record on bank port assumptions proved at
the top were both made before the root clock gate was added (2292b95). All
runs were made from a fresh clone of 52fb17e on four cores, with the RTL,
the testbench, its vectors and the tests unchanged.

1 Runs
======

The sign-off runs were made with the commands below, each writing to a
folder of its own under ``build/``. Their verdict is SIGNOFF PARTIAL,
since only the mutant check runs.

.. code-block:: text

   signoff run signoff/llr_bank.toml  --only mutants --seed 2 -j 2 --out build/so_bank_s2
   signoff run signoff/charr_llr.toml --only mutants --seed 2 -j 2 --out build/so_top_s2
   signoff run signoff/llr_bank.toml  --only mutants -j 1 --out build/so_bank_s1
   signoff run signoff/charr_llr.toml --only mutants -j 2 --out build/so_top_s1
   make mutant-proofs
   make mutant-assumptions
   make mutant-proofs-bad
   make mutant-assumptions-bad

Every run passed. The times are listed below. Up to four runs shared the
four cores at any time, so they are longer than on an idle machine. The
time of the mutant check is the one that sign-off reports.

================================ ===== ============ ============ ===========
Run                              Cores Wall time    Check time   Result
================================ ===== ============ ============ ===========
Second draw, bank                2     175 s        173 s        PASS
Second draw, top                 2     994 s        990 s        PASS
First draw, bank                 1     404 s        401 s        PASS
First draw, top                  2     1,115 s      1,110 s      PASS
``make mutant-proofs``           1     133 s        n/a          8 of 8
``make mutant-assumptions``      1     676 s        n/a          8 of 8
``make mutant-proofs-bad``       1     645 s        n/a          11 of 11
``make mutant-assumptions-bad``  1     539 s        n/a          17 of 17
================================ ===== ============ ============ ===========

2 Second draw
=============

The figures of the second draw (``--seed 2``) are given below, with those
of the run record on the survivors of the second mutant draw, section 2,
after the two extended testbench runs. A mutant set aside or proved
equivalent is redrawn by sign-off and is not counted.

======== ======= ========== =========== ========== ============ ===========
Level    Draw    Caught     Set aside   Equivalent Survivors    Before
======== ======= ========== =========== ========== ============ ===========
bank     all     28 of 30   none        none       15, 21       27 of 30
bank     control 17 of 20   102         none       91, 95, 96   18 of 20
top      all     29 of 30   none        none       22           30 of 30
top      control 19 of 20   91          106        104          19 of 20
======== ======= ========== =========== ========== ============ ===========

Both levels stay above the bars of 26 of 30 and 14 of 20. The survivors
are listed below.

======= ===== ============================================ =================
Mutant  Level Change in behaviour                          Status
======= ===== ============================================ =================
15      bank  pending table write never set                as before
21      bank  LLR lookup of lane 14 out of range           as before
91      bank  high half in the second read cycle lost      as before
95      bank  pending table write never requested          as before
96      bank  plane memory 1 enabled in every cycle        new, open
22      top   plane memory 4 of ``u_bank7`` enabled in     new, open
              every cycle, scan shift included
104     top   clear leaves beats of the slot in the write  open, was 103
              buffer of ``u_bank6``
======= ===== ============================================ =================

Mutants 15, 95 and 91 remain unobservable from the top's ports, because
``table`` and ``table_apart`` were proved again (section 4). Mutant 21 is
unchanged and rests on the simulator's masking of the select index, as
the earlier record explains.

Bank mutant 6 inverts the clock at the gate of write buffer entry 3, as
before, but that clock now comes from the root clock gate. It is now
caught in ``drop_rate``. The cause was not traced further. The failing
line begins as follows.

.. code-block:: text

   cycle 1184: emission 0 word 52: tag 0434 want 0434, 25 lanes differ

Bank mutants 97 and 109 and top mutant 7 are caught in ``config``, as in
the earlier record.

The change that the earlier record numbers 103 is drawn as 104 on this
RTL, with the same text (``bank_ingress.v``, the clear condition of
``entry_valid`` stuck at 0 in ``u_bank6``). Number 103 is now another
mutant, caught in ``workload``. The clear job of ``make
mutant-assumptions`` builds exactly this change (line 177 of
``bank_ingress.v`` with the condition replaced by ``1'b0``), so its proofs
still concern the right mutant. ``make/mutants.mk`` and the earlier records
still call it 103.

3 New survivors
===============

Mutant 96 of the bank holds ``chip_enable`` at 1 in the ``macro_enable``
of plane memory 1, so the macro is enabled in every cycle outside scan
shift. Mutant 22 of the top holds ``macro_enable`` of plane memory 4 of
``u_bank7`` at 1, in scan shift as well. Sign-off neither proved them
equivalent nor set them aside.

By reading the RTL, without a proof, the two act as follows. The memory
reads at ``plane_address`` in every cycle in which it is not written. The
lanes take its read data only at ``plane_load``, after a read that the
RTL issues as well, and the write enable is unchanged. The memory's
``clock_enable`` also holds the bank's root clock gate open, and with the
root open every leaf gate keeps its own edges. In function mode the
mutants therefore change power alone, which the testbench cannot see. In
the default draws sign-off set aside the root enable held at 1 on its own
(bank 25, top 16). Mutant 22 also drops the hold of the memory in scan
shift, so a shift can write it, and the testbench holds ``scan_en`` low.

Both stay open. Each needs a better test, and the testbench was not
changed in this run.

4 First draw
============

The default draw was run as well, to check the numbers that the mutant
proofs use. Its figures are listed below. They equal those of the
README's sign-off table (bank 29 and 18, top 29 and 20).

======== ======= ========== ============= ========== ==========
Level    Draw    Caught     Set aside     Equivalent Survivors
======== ======= ========== ============= ========== ==========
bank     all     29 of 30   2, 25         24         0
bank     control 18 of 20   none          none       97, 107
top      all     29 of 30   6, 16, 31     none       29
top      control 20 of 20   92            none       none
======== ======= ========== ============= ========== ==========

The survivors keep their numbers, and each proof job builds the change
that sign-off reports, as listed below.

======== ============================================== ==================
Mutant   Change reported by sign-off                    Proof job
======== ============================================== ==================
bank 0   ``~in_ready`` inverted in ``control_active``   ``ingress``
bank 97  ``beat_valid`` stuck at 1 in the gate enable   ``ingress``
         of write buffer entry 4
bank 107 ``front_advance`` stuck at 1 as the condition  ``emit``
         of the load of ``read_word_address``
top 29   ``state_q[5]`` stuck at 1 in the test for      ``sequencer``
         ABORTING
======== ============================================== ==================

Each edit changed exactly one line of the current RTL, which the targets
check before any task.

5 Proofs
========

Every task of ``make mutant-proofs`` and ``make mutant-assumptions`` was
proved, one thread per task. Their times are listed below, with the
engine that the log names.

=============================== ========================= =======
Task                            Result                    Seconds
=============================== ========================= =======
``sequencer:m29``               proved, PDR               95
``ingress:m0``                  proved, PDR               7
``ingress:fill_south``          proved, PDR               1
``ingress:fill_north``          proved, PDR               1
``ingress:m97_south``           proved, induction         14
``ingress:m97_north``           proved, induction         13
``emit:reads_apart``            proved, PDR               1
``emit:m107``                   proved, PDR               1
``top_bank:idle``               proved, induction         2
``top_ports:m29``               proved, induction         21
``top_ports:m0``                proved, induction         40
``top_ports:m97``               proved, induction         32
``top_ports:m107``              proved, induction         46
``top_ports:table``             proved, induction         18
``top_ports:table_apart``       proved, induction         19
``top_clear:kept_gone``         proved, PDR               497
=============================== ========================= =======

``kept_gone`` used 497 of its 900 s, against 586 s in the earlier record.
The lines of the targets and of its log read as follows.

.. code-block:: text

   PASS  sequencer m29: proved in 95 s
   PASS  emit m107: proved in 1 s
   PASS  top_ports table_apart: proved in 19 s
   PASS  top_clear kept_gone: proved in 497 s
   SBY  4:12:00 [top_clear_kept_gone] summary: engine_0 (abc pdr) returned PASS
   SBY  4:12:00 [top_clear_kept_gone] DONE (PASS, rc=0)

The failing cases of both ``-bad`` targets ran on the same RTL, and each
found a trace at the step listed below. Every step given in the run
record on bank port assumptions proved at the top, sections 3 and 4, is
found again.

=================================== ===== ======= =================================== ===== =======
Task                                Step  Seconds Task                                Step  Seconds
=================================== ===== ======= =================================== ===== =======
``sequencer:m29_witness``           33    20      ``top_ports:m29_witness``           13    16
``sequencer:m29_bad``               67    49      ``top_ports:m29_bad``               21    17
``ingress:m0_witness``              5     12      ``top_ports:m0_witness``            43    43
``ingress:m0_bad``                  3     11      ``top_ports:m0_bad``                1     31
``ingress:fill_bad``                31    4       ``top_ports:m97_bad``               43    49
``ingress:m97_south_witness``       13    21      ``top_ports:m107_witness``          45    26
``ingress:m97_north_witness``       15    22      ``top_ports:m107_bad``              3     17
``ingress:m97_bad``                 40    501     ``top_ports:table_witness``         53    28
``emit:m107_witness``               11    2       ``top_ports:table_bad``             53    24
``emit:m107_bad``                   8     2       ``top_clear:kept_witness``          15    4
``emit:reads_apart_bad``            4     1       ``top_clear:kept_bad``              44    71
``top_bank:idle_short``             583   35      ``top_clear:ready_bad``             19    5
``top_bank:idle_one_word``          11    3       ``top_ports:clear_gap_witness``     53    57
``top_bank:idle_unreset``           0     2       ``top_ports:clear_gap_bad``         73    111
=================================== ===== ======= =================================== ===== =======

``ingress:m97_bad`` used 501 of its 900 s.

6 Open items
============

The items below are open after these runs.

* Mutants 96 of the bank and 22 of the top, new in the second draw, for
  the reasons of section 3. Neither is proved unobservable.
* Mutant 104 of the top's second draw (103 in the earlier records). The
  bank's proof for clears 14 cycles apart passes again, and the top's
  claim of 11 cycles fails again (``clear_gap_bad``, step 73), since the
  top lets an abort and a reopen clear one slot 10 cycles apart. Gaps of
  10 to 13 cycles remain undecided.
* Mutant 21 of the bank, which the simulator cannot catch, as before.

7 Not run
=========

The following were not run.

* Every sign-off check but ``mutants``, among them ``bench``, ``coverage``
  and ``gatesim``. The runs were not recorded (no ``--record``).
* ``make mutant-constraints`` and ``make mutant-constraints-bad``.
* A proof or a trace for mutants 96 and 22.
* The claims of 10 cycles between clears at the bank and at the top.
* The survivors of the earlier record were compared by the text of their
  change alone. No survivor was traced in simulation.
