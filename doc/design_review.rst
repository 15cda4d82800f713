..
   ==========================================================================
   design_review.rst - review findings, fixes and covering runs
   ==========================================================================

=============================
CHARR-LLR Design Review
=============================

1 Findings
==========

The plan was reviewed in two rounds by working concrete cases through it.
Findings R1 to R11 come from the first round and S1 to S5 from the second.
T1 and T2 are faults of the plan that testing found later, the first by the
testbench and the second by a directed test. P1 to P6 come from a third
round on the bank's root clock gate of release 1.1 (CHARR-LLR Design
Specification, section 3.6), reviewed with the requirements and the changed
plan alone. B1 to B11 come from a fourth round on the plan of release 1.3,
the bank's port budgets as a contract between the levels and the spare
cells, reviewed against the release 1.2 layouts, their drafts and the
flow's scripts before any layout of 1.3 was built. Every fix of the first
three rounds stands in the CHARR-LLR Design Specification, and those of
the fourth in the CHARR-LLR Integration Notes and the CHARR-LLR Floorplan
Note. The findings are listed below, and a run that passes names its
record.
Faults of the RTL alone are left to the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - R1
     - serious
     - At 16 lanes one plane word feeds four output cycles, but only the
       macro output held it. An ingress write in the next cycle reloads
       that output with the old contents of the written address, so cells
       16 to 63 of the word get wrong read bits, LLRs and counts. Reading
       the macro every cycle instead blocks ingress for the whole
       emission.
     - A 5 x 64-bit plane word register captures each read, and the
       lane-group select works from it. Each macro is read once per local
       word and is free for writes in three cycles of four. The latency
       stays at 8 cycles.
     - ``overlap`` run, writes to every plane macro between the reads of
       one word, checked cell by cell. Passes (``rtl-bench-first``).
   * - R2
     - serious
     - An ``EMIT`` was acknowledged only on acceptance. A slot left one
       word short (a dropped beat leaves a bank at 359 of 360) held the
       register port for good, so firmware could neither read the error
       count nor abort. A repeated ``EMIT`` of a slot just freed could
       emit stale data.
     - Every ``EMIT`` is acknowledged at once with its outcome in
       ``reg_rdata``. A slot status register and an abort command are
       added, and the latency counts from an accepting acknowledge.
     - ``commands`` run, every command in every slot state and a slot one
       beat short then aborted. Passes (``rtl-bench-first``).
   * - R3
     - serious
     - The gather stages saw the registered hold one cycle before the
       banks, which register it again at their port. On every hold the
       gather skipped one word and took the next twice, and the word count
       still came to 288.
     - The gather stages act on a copy of the hold delayed by one more
       register, so every emission stage freezes and resumes at the same
       edge.
     - ``stall`` run, ``llr_ready`` low for one cycle, every other cycle
       and for long stretches, every word and tag checked. Passes
       (``rtl-bench-first``).
   * - R4
     - serious
     - The hold followed ``llr_ready``. A decoder that raises ready only
       after it sees valid deadlocked the block, and one that raised it
       late pushed the first word far past 10 cycles, although the buffer
       was empty.
     - The hold is derived from the output buffer's credit, and
       ``llr_ready`` only pops the buffer.
     - ``late_ready`` run, ready low from before the ``EMIT``, with
       ``emit_latency`` measured. Passes with a latency of 8
       (``rtl-bench-first``).
   * - R5
     - serious
     - A hold starting in the cycle after a macro read lost that read,
       since the macro output is valid only in the cycle after a read. The
       two table reads of an emission start had the same fault.
     - The plane word register loads only in cycles that are not frozen,
       and a read whose data would land in a frozen cycle is issued again
       once, in the first cycle after the hold.
     - ``stall`` run, holds starting in every phase of a word and in
       cycles 2 to 4 of a start. Passes (``rtl-bench-first``).
   * - R6
     - minor
     - ``chN_ready`` comes from a register, so it stayed high in the first
       cycle of the synchronized reset, and a beat accepted then was
       lost.
     - Each ready, acknowledge and valid output is gated by the reset copy
       of its port group, which enters reset with the synchronized reset.
     - ``reset`` run, a beat offered in every cycle from ``rst_n`` falling
       until two cycles after the banks are in reset, and in the first
       cycle after reset. Passes (``rtl-bench-first``).
   * - R7
     - minor
     - A ``LANES`` of 9 to 15 does not split a 64-cell word into 16-cell
       segments, so the output word cannot be built.
     - ``LANES`` is 8 or 16.
     - First synthesis at 16 lanes, 10,707 cells (``bank-place-1``)
   * - R8
     - minor
     - At 8 lanes the last word less the first, plus one, gives 575
       cycles for a slot instead of 576.
     - ``slot_cycles`` adds 16 / ``LANES`` to the difference.
     - ``FIGURE slot_cycles`` of the ``workload`` run against the model's
       count. Gives 288 (``rtl-bench-first``).
   * - R9
     - minor
     - Table words are 64 bits wide and the register port 32, and the
       macro has no write mask, so writing the second half overwrote the
       first. A table write in one of the two table-read cycles of a start
       had no free cycle.
     - Each bank keeps the low half and writes the whole word with the
       high half, and holds a colliding write in a one-entry register.
     - ``config`` run, both halves in both orders, and writes
       acknowledged next to the ``EMIT`` of that die. Passes
       (``rtl-bench-first``). The writes reach the bank six cycles after
       the start, and a proof on the top's RTL shows that no high-half
       write reaches a bank within three cycles after a start, so the
       one-entry register is never used from the top's ports
       (``mutant-assumptions-first``).
   * - R10
     - minor
     - With the bank fed along its whole M5 straps and the top loaded at
       its M6 vias, the strap metal between the two was in neither
       analysis. At 3 mW per macro it adds about 0.4%, which can push two
       passing levels over 2.5%.
     - The pitch and offset of the M6 straps over a bank are part of the
       bank interface, and the bank analysis is fed only at their
       crossings with its M5 straps.
     - Sign-off ``ir`` run of the bank with its sources at the M6
       crossings (0.211%), and the top's run (1.29% and 1.26%), summed
       against 2.5% by ``make ir-total``: 1.50% and 1.47%. Passes
       (``own-checks-second``)
   * - R11
     - minor
     - About 1,900 port and channel pipeline flip-flops were in no gated
       group and toggled while idle, against the 15% idle limit.
     - Each port group and pipeline register is gated by its own valid.
     - Idle power run, with the ten largest idle contributors listed:
       11.6% with both levels routed (``power-2``). The ``idle`` bench run
       that gives its activity passes (``rtl-bench-first``).
   * - S1
     - serious
     - With the decoder stalled over the end of a slot, an emission could
       start while the output buffer still held the last words of the
       previous slot. The first word of the new slot then came later than
       10 cycles.
     - A slot stays EMITTING until the buffer has drained, and an ``EMIT``
       is refused as BUSY until then, so every emission starts with an
       empty buffer.
     - ``commands`` run, ``EMIT`` while the last words of a slot wait in
       the buffer. Passes (``rtl-bench-first``).
   * - S2
     - serious
     - An abort of a slot during its own emission was undefined.
     - ``SLOT_ABORT`` of an EMITTING slot is refused as IN_EMISSION, and
       ``SLOT_OPEN`` is refused unless the slot is FREE.
     - ``commands`` run, every command in every slot state. Passes
       (``rtl-bench-first``).
   * - S3
     - serious
     - Beats accepted before an abort could still reach a bank after the
       slot was reopened and be counted toward it.
     - An aborted slot is ABORTING while beats of the slot are dropped in
       the channels. Once every beat granted before the abort has reached
       its bank, a clear command makes each bank drop the beats of the
       slot it still holds and zero its count. The slot is FREE within 64
       cycles.
     - ``commands`` run, an abort at once followed by a reopen under
       channel contention, then a full fill and emission. Passes
       (``rtl-bench-first``).
   * - S4
     - minor
     - The top's IR-drop analysis had no load for the standard cells of
       the banks.
     - Each bank is loaded in the top's analysis with the 23.48 mW of its
       own run (20.7 mW of macros and its standard cells under the
       workload).
     - Sign-off ``ir`` run of the top with the bank loads: 1.29% on VDD
       and 1.26% on VSS against the top's 1.5% (``top-route-14``)
   * - S5
     - serious
     - A slot was freed before its threshold proposal was written, and the
       valley finder could read the die of a slot reopened in the
       meantime.
     - The slot stays EMITTING until the proposal is written, and the
       finder takes its own copy of the die and page type at readout.
     - ``commands`` run, proposal read as the slot turns FREE, and
       ``dies`` run, the same read for every die. Both pass in the bench
       and gate-level runs of the sign-off of ``top-route-25``
       (``release-1.0``).
   * - T1
     - serious
     - A beat to be dropped took its channel's head register for a cycle
       before it was dropped. With kept and dropped beats alternating on
       every channel, each channel was not ready one cycle in three,
       against one beat per cycle in the interface.
     - A beat with a bad slot, plane or beat index, or for a slot that is
       not open, is dropped in the cycle it is accepted and takes no
       entry. Only a beat whose slot left OPEN while it waited is dropped
       at the head.
     - ``drop_rate`` run, kept and dropped beats back to back on every
       channel at one beat per cycle. Passes in the bench and gate-level
       runs of the sign-off of ``top-route-25`` (``release-1.0``).
   * - T2
     - serious
     - A beat of an aborted slot that waited behind a stalled head was
       checked only when it reached the head. If the slot had been opened
       again by then, the beat passed the check and was written into the
       reopened slot.
     - Every waiting beat carries a flag that is cleared in the first
       cycle in which its slot is not open, and that stays clear after a
       reopen. A beat whose flag is clear is dropped at the head.
     - ``stall`` run, an abort and a reopen while beats of the slot wait
       behind a contended bank and the decoder holds another slot's
       emission. Passes in the bench and gate-level runs of the sign-off of
       ``top-route-25`` (``release-1.0``).
   * - P1
     - serious
     - The valid pins ``in_valid``, ``cmd_valid`` and ``cfg_valid`` fed the
       root gate's enable, whose clock comes at the bank's pin, while the
       port budgets assume a register clocked at the bank's insertion delay.
       A valid from the top's far side then lost about the insertion delay
       from its one-cycle path, and the plan gave nothing to check it by.
     - The three port gates hang on the ungated clock with the six ungated
       registers, and the pins left the root's enable. The gates behind the
       ports open on the registered valids.
     - ``make clock-gate-proof``: the port gates open for every beat,
       command and table write; ``in_gate_under_root`` of
       ``clock-gate-proof-bad`` fails with a trace. Flat timing of the
       release 1.1 layouts.
   * - P2
     - moderate
     - Each port group was split between the ungated branch (its valid) and
       the root's (its data), so the top could match only one of two
       insertion delays.
     - With P1 every port group is captured on the ungated branch, which
       the layout balances against the root's registers at SS
       (``flow/llr_bank/post_cts.tcl``).
     - Port register skew at sign-off and ``make clock-arrival`` on the
       release 1.1 layouts.
   * - P3
     - minor
     - The idle figures of section 3.6 came from release 1.0, without the
       root gate, and the list of what toggles in idle left out the
       ungated branch and the top's own ungated registers.
     - The list now names the port gates, the ungated registers and the
       top's; the measured idle power of release 1.1 is in its run record.
     - ``make idle-power`` on the release 1.1 layouts.
   * - P4
     - minor
     - The plan said that every register with a synchronous reset sees the
       clock during reset because the root is open then, which does not
       follow for registers behind leaf gates that reset leaves closed.
     - The text now says only what holds: a leaf gate open in reset opens
       the root, so the root changes no register's clock in reset.
     - ``make reset-check-top`` on the RTL and the final netlists.
   * - P5
     - minor
     - One unknown leaf enable after reset now makes the root's enable,
       and with it every gated clock of the bank, unknown in four-state
       simulation.
     - None in the plan; the four-state reset check covers it.
     - ``make reset-check-top`` on the RTL and the final netlists (no
       unknown control output after reset).
   * - P6
     - minor
     - A fault that holds the root open changes no register's edges, so no
       testbench run and no scan pattern can see it.
     - The proof now also shows that the root opens only with a leaf gate
       (``with_hold_term`` of ``clock-gate-proof-bad`` fails with a trace).
       A mutant of that kind survives the testbench by construction and
       is listed as such if a draw picks it.
     - ``make clock-gate-proof``.
   * - B1
     - serious
     - The budget view's input windows left out the top's clock
       uncertainty, which the top's timer adds again, so the ECO would
       have held each input to 28 ps inside its maximum and 10 ps above its
       minimum more than the budget asks. On the final top of release 1.2
       eleven input buses at FF fell short of that, some 980 bank pins.
     - The view's setup and hold tables take the top's setup and hold
       uncertainty back out (``scripts/budget_view.py``).
     - Hold slack under the view at FF on ``top-route-60`` equals the
       budget less the top's figure less the view's margin to 0.1 ps at
       ``rst_n``, ``in_data``, ``in_valid`` and ``cfg_addr``
       (``budget-contract-first``, section 2).
   * - B2
     - serious
     - Scalar windows drop the slew and load dependence of the bank's
       view. The top drives bank pins at 100 to 170 ps of slew where the
       bank's constraints assume some 12 ps, so a top that lies exactly on
       a budget could still fail the crossing (``in_data`` by 9.9 ps at SS
       with the 1.2 bank's room).
     - The view moves each table of the bank's own view, so that it reads
       the budget at the bank's own port slews, clock slew and load and
       keeps its slope. No moved entry may lie on the lenient side of the
       budget, which keeps the minimum sides exact.
     - Sign-off of both levels and ``make flat-timing`` on the release
       layouts.
   * - B3
     - serious
     - The scan outputs leave the bank through the lock-up latch on the
       falling edge, while the budgets count from the rising edge. A
       rising-edge window kept on a falling-edge arc would shift every
       scan output by half a period.
     - The view's scan output arcs become rising-edge arcs with the
       budget's clock-to-output. Both corners' views carry the same arcs.
     - ``top-route-62`` and ``top-route-63``: the ECO meets the scan output
       paths and ``make budgets-met`` passes ``scan_out``.
   * - B4
     - moderate
     - The plan did not say which view serves the minimum side where one
       library is loaded a corner.
     - Each view carries both sides, as the bank's own view does: the
       early output arcs stand in the groups with an ``sdf_cond``, and an
       input's setup and hold tables are separate.
     - Hold at ``in_ready`` and ``llr_data`` under the FF view of
       ``top-route-60`` (``budget-contract-first``, section 2).
   * - B5
     - serious
     - ``in_data`` would take 680 ps at most and -20 ps at least. The bank
       had 4.9 ps of setup room above 680 ps and 2.8 ps of hold room at
       -20 ps, so it could pay for the lower minimum only with setup.
     - ``in_data`` keeps the budgets of release 1.2 (680 and -15 ps). The
       drafted 670 ps maximum was tried first and crowded the top's
       crossbar (-16.9 ps in ``top-route-61``).
     - ``bank-route-32`` signs off with both; ``top-route-62`` and
       ``top-route-63`` meet ``in_data``.
   * - B6
     - serious
     - Spare flip-flops with their clock pins tied might read as unclocked
       registers and as registers of neither netlist.
     - None needed: sign-off's structure, equivalence, RTL, clock and
       constraint checks take them without any entry.
     - ``spares-first`` and the release sign-off of both levels.
   * - B7
     - minor
     - The floorplan check counts every scan flip-flop as one to be
       stitched, so spare flip-flops off the chains would fail it.
     - The check, the scan scripts and the chain trace leave out every cell
       with the spare prefix.
     - ``make check-floorplan check-floorplan-top`` on the release layouts.
   * - B8
     - serious
     - In shift the first bank of each chain takes its scan input straight
       from the top's scan port, which already gives the chip 4 ns of the
       10 ns period, so the top's side of those pins (about 4,430 ps)
       could never meet the bank's 4 ns share. ``scan_en`` has no budget.
     - The bank's scan inputs take 5 ns of the shift period
       (``constraints/llr_bank.shift.sdc``). ``scan_en``, held by case
       analysis in both modes, is named as not judged.
     - ``make budgets-met`` on ``top-route-60`` with the 1.3 budgets
       (``budget-contract-first``, section 2).
   * - B9
     - moderate
     - With the view's margins set to exactly the budget margin less the
       ECO's, the ECO's target lies on the check's limit, and the ECO's
       timing differs from that of the final layout.
     - A guard of 5 ps on both sides. The first trial with a 2.6 ps gap on
       ``emit_hold`` at FF set it.
     - ``make budgets-met`` on ``top-route-62``, ``-63`` and ``-64``.
   * - B10
     - moderate
     - Spares sized at insertion from the floorplan's count fall short of
       1% of the final count, and groups in narrow channels or the port
       buffer band crowd what those rows were kept for.
     - The count allows for growth to the end of the flow (1.25 times in
       the bank, 1.5 times at the top), and groups keep to free rows
       outside halos and blockages.
     - ``make spare-report`` on the release layouts.
   * - B11
     - moderate
     - Release 1.2 leaves 0.32 mW of room under the top's power limit, and
       190.6 mW of the top's power is eight banks, so 0.04 mW more a bank
       uses it all.
     - The bank's power is read from its sign-off before the top's, and
       the spares' leakage is negligible.
     - Sign-off power of both levels in the release run.
