..
   ==========================================================================
   function-faults-first.rst - histogram copy and lost reads mended
   ==========================================================================

===============================================
Run record: histogram copy and bank lost reads
===============================================

Two function faults were found in the RTL of release 1.3, both outside
what the testbench then exercised. Commit 7363454 mends both, and the
new layout of both levels (``bank-route-34`` and ``top-route-71``) went
through the flow from synthesis, with one new step in the top's ECO.

1 Faults
========

``HISTOGRAM`` took its readable copy when the 32nd reduced bin had been
summed. When the decoder stopped within the last words of a slot, that
came before the slot left EMITTING, so the port showed the new bins while
``SLOT_STATUS`` still read 3 (CHARR-LLR Interface Specification, section
5.4). The copy is now taken at the edge at which the sequencer ends the
emission, the same edge at which the slot leaves EMITTING.

In the bank, a plane read whose data arrived in a frozen cycle was issued
again in the first cycle that was not frozen, and was lost again if the
next cycle was frozen. A hold that is never low for two cycles in a row
therefore stopped the emission for good (section 8.3). The data of the
repeated read are now loaded in their cycle whether it is frozen or not,
since the plane stage is then empty, and a flag keeps the stages from
loading them a second time (CHARR-LLR Design Specification, section 3.4).
The top does not make such a hold, so the fault lay in the partition's
contract alone.

The same causes were looked for in the rest of the RTL. Of the registers
that the register port reads, ``SLOT_STATUS`` and ``EMIT_STATUS`` come
from the slot state itself, and ``PROPOSAL`` may change before the slot
is FREE (section 5.4); the others hold configuration or counts. Of the
stages behind the hold, the top's gather registers load only in cycles
that are not held, with the banks' delay, the bank's histogram counts only
in cycles that are not frozen, and the table reads of a start do not
depend on the hold. No other place was found.

2 Checks
========

Two checks were written from the interface specification and run on the
RTL of commit 0ff205f before the mends and of 7363454 after them. ``make
hist-stall`` runs the top's bench with the decoder stopping after 282 to
287 words and reads every bin between two ``SLOT_STATUS`` reads. ``make
bank-hold`` runs the bank's own testbench at 16 and 8 lanes with
``emit_hold`` high in every other cycle, two of three and four of five at
every phase, random and low, and checks every word and bin. Before the
mends both failed, for example::

  ERROR: cycle 844: op 61 read 0x2200: 00000012, want 00000000 (mask 0000ffff)
  FAIL  lanes 16, hold in every other cycle, phase 0, slot 1 page 1 die 21: 0 of 288 words sent, 0 of 32 bins, in 2504 cycles
  BENCH FAIL (10 errors)

After them both pass, as do the twelve runs of the top's bench. The bank's
testbench was then given a slot that is cleared and written anew during
each held emission, so that plane writes fall between a repeated read and
the next free cycle. With the flag's set term held at 0, which sign-off's
draw of the bank had left as a survivor, it now sends wrong words (``make
bank-hold-bad``)::

  cycle 1731: word 0: llr_data c3bcf615bf5fdfb5, want c9ccf9f5c1c1fdb5

Both benches are extra benches of sign-off's coverage and mutant draws.
The bank's draw then caught 30 of 30 and 18 of 20, and its lines and
branches were all covered. The top's caught 29 of 30 and 20 of 20 with
``hist_stall`` adding no line, branch or mutant. At a release sign-off
counts the main bench alone.

3 Layout
========

The bank and the top were built again from synthesis at 8 threads. The
bank met timing in its own ECO. The top's routed repair ended at +2.0 ps
of setup against its margin of 35 ps (``top-route-70``), and sign-off read
one port input short::

  fail setup/func/SS: -0.001112 ns (at least 0), reg_wdata[30] to u_reg_file.wdata_q[30]$_DFF_P_/D

The path held the port's HB4 delay cell and a hold buffer of 130 ps at SS,
put in by the repair's first round, while hold kept 63 ps at FF. A first
script before the repair found no such buffer, since they come in its
rounds. The script now runs after the rounds
(``flow/charr_llr/eco_hold_recovery.tcl``). It tries ``BUFx2`` in place of
each hold buffer whose setup is under the margin and keeps it where hold
stays at 10 ps or more. In ``top-route-71`` it kept 17 of 17, the
register-file input rose from +2.4 to +67.0 ps in the ECO's timing, and
detailed routing ended with no violation.

======================================= ================= ================ ================
Figure                                  ``bank-route-34`` ``top-route-70`` ``top-route-71``
======================================= ================= ================ ================
ECO setup, hold (ps)                    +9.8, +6.5        +2.0, +10.2      +9.2, +10.2
Sign-off setup, hold (ps)               +9.4, +6.1        -1.1, +0.6       +6.2, +0.6
Whole sign-off (working build)          PASS              not run          PASS
Sign-off power (mW)                     23.968            not run          209.15
Gcell edges over the reserve            n/a               2                2
======================================= ================= ================ ================

The top's worst hold is inside it, from ``u_out_buffer.queue0[96]`` to
``head_entry[96]`` at FF, whose gated clocks lie 65 ps apart. The ECO's
own timing read it 9.6 ps better.

4 Power
=======

The top's sign-off power rose from 207.58 to 209.15 mW, over the 208.5 mW
of the targets. The bank's rose from 23.765 to 23.968 mW, eight times
1.62 mW, which is the whole rise. Release 1.3's bank, built again from
commit 7d5c1a1 on this machine, gave 23.765 mW again. The instance power
of both banks, summed by kind, is given below.

=============================== ====================== ======================
Kind (count, mW)                Release 1.3 bank       ``bank-route-34``
=============================== ====================== ======================
Clock tree cells and gate       240, 0.995             289, 1.153
copies
Hold buffers                    372, 0.051             535, 0.077
Flip-flops                      2,727, 1.043           2,729, 1.026
Other logic                     35,310, 0.977          35,149, 1.011
=============================== ====================== ======================

The bank's flow is unchanged, and the mends add two flip-flops that never
toggle in the workload. The rise comes with the new placement: the
gate-copy step made 31 more copies of the clock gates of the configuration
registers and the ingress write buffer (100 gates against 69), which it does
where a gate's registers lie farther apart, and the tree 11 more leaf
buffers. No attempt to win it back was made, and the
target is missed.

5 Not run
=========

The top's global routing has two gcell edges one track over the reserve
in the south strip, among the crossbar arbiters, against one in release
1.3, with free tracks and no router violation; no attempt to mend it was
made. Flat timing, the routed netlists' emit latency and the other own
checks were run in the release run (``release-1.4.rst``).
