..
   ==========================================================================
   rtl-bench-first.rst - first testbench runs on the RTL of both levels
   ==========================================================================

=======================================
Run record: first bench runs on the RTL
=======================================

The ten runs of the top-level testbench were built with Verilator from the
RTL of both levels (commits 279650e and the channel rework after it) and
the project's SRAM models, and run at 0.941 ns. Eight passed. Two failed.

1 late_ready
============

The run holds ``llr_ready`` low for 400 cycles during an emission while a
slot is refilled with no two channels on one bank. Each channel took 11 or
12 beats and then waited about 350 cycles, against one beat per cycle in
the interface specification, section 3.2.

The bank repeated a plane read in every frozen cycle when its data had
landed in a frozen cycle, so all five plane macros were read through the
whole stall, the write buffer filled and ``in_ready`` stayed low. The read
is now issued once, in the first cycle after the hold, and the stages
behind it take one empty cycle (``bank_emit_control.v``). After the change
the run passes with 1,678 channel cycles of waiting in all, against about
2,800 per channel before.

2 commands
==========

After an abort under contention and an immediate reopen, ``ERROR_COUNT``
read 22 where the bench allowed 16. The bound came from the plan's
two-entry channel registers. The channel rework had made them three
entries deep to keep one beat per cycle with a registered grant, and the
interface specification did not state the depth. The specification now
states it (section 3.2), and the bound follows it (24). The stale beats
were not counted toward the reopened slot, and its emission matched the
model word by word both before and after.

3 Result
========

The table below gives the runs after both changes, from the bench's own
summary lines.

=========== ====== ============ ===========================================
Run         Result Emit latency Notes
=========== ====== ============ ===========================================
workload    pass   8            ``slot_cycles`` 288, 6 emissions
idle        pass                5,000 quiet cycles
overlap     pass   8            4,870 beats written during emissions
stall       pass   8            stalls starting in every word phase
late_ready  pass   8            first word with ``llr_ready`` low
commands    pass   8            every command in every slot state
reset       pass   8            beats offered around reset entry
config      pass   8            table and map writes at an emission start
collide     pass   8            all channels to one bank, error beats
valley      pass   8            windows with ties and disabled windows
=========== ====== ============ ===========================================

The ten runs took 3.8 s of simulation in all. Mutants and coverage were
not part of this run.
