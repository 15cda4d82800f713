..
   ==========================================================================
   boundary-first.rst - hold repair, scan lock-up latches and bank budgets
   ==========================================================================

=====================================================================
Run record: hold repair, scan lock-up latches and the bank's budgets
=====================================================================

Release 1.1 signed off at both levels, but its bank was hardened under the
budgets of ``top-route-28`` while it shipped with ``top-route-40``, no scan
chain had a lock-up latch where it crosses between a bank and the top, and
2,461 of the top's 2,751 hold buffers sat on port-input paths. This record
gives the runs of release 1.2 that decided something, failed ones too. Each
ran in a work tree beside the repository, the tops from synthesis to their
ECO. The trials ``top-route-41`` to ``-50`` ran at 4 threads on the bank of
``bank-route-20``, which is release 1.1's bank rebuilt byte for byte; the
later runs ran at 8 threads, as the release does. Hold buffers are those of
``make hold-classes`` at FF, and the setup and hold figures of the trials
are those of the ECO's own timing at its end.

1 Port-input hold at the top
============================

The port inputs' hold paths of ``top-route-40`` were read at FF and SS in
sessions of one corner each, with the extracted parasitics, one for every
input (717 inputs, the worst endpoint of each). A typical one, from a
channel's data to its input buffer entry at FF, reads as follows.

.. code-block:: text

   clock network delay at the reference register (early)   282.4
   ch3_data[41] (in), input276 (HB1xp67)                    +17.5
   hold14047 (HB2xp67), hold14682 (BUFx2), hold12682 (HB2xp67) +64.4
   data arrival                                             364.4
   entry[41] clock (late), behind a gate copy and a BUFx10  328.4
   uncertainty 10.0, library hold time 2.5                  340.9
   slack                                                    +23.6 (SS +89.9)

An input's delay counts from the mean clock arrival at one reference
register, and a port shares no clock path with it, so no pessimism is
removed: the 5% early derate on the reference's 297 ps and the 5% late
derate on the entry's 313 ps take 30 ps, and the entry is clocked 16 ps
after the reference. With the uncertainty and the hold time the path needs
some 41 ps beyond its port buffer at FF and some 50 ps at SS. The hold
classes of ``top-route-40`` give the same picture over all 935 port-input
endpoints: a capture 44.6 ps after the launch on the mean, of which the
derates take 36.0 ps.

The buffers paid for more than that. At FF the port-input endpoints ended
at +44.0 ps on the mean, and at SS every one had 55 ps or more, against a
margin of 7 ps. Two repairs added them: the tree stage's, on placement
estimates, mended every end to -20 ps and put in 814; the routed ECO, at
-39.8 ps worst after routing, put in 1,647 more. The ECO's repair also keeps
slack in hand at ends that already meet its margin, and its delay cells
come in steps of 13 to 42 ps at FF. ``top-route-31`` of the first build of
1.1 (copies of 16 registers, 2,000 port-input buffers) was not kept, so
why the copies of 48 raised the count was not measured. In ``top-route-40``
each entry register sits behind its gate copy and a ``BUFx10`` that the
builder put there for 35 registers.

2 Hold trials at the top
========================

The trials below changed the hold repair alone, on ``bank-route-20``. The
first clocked the port registers ahead of the tree, which the sign-off
configuration would have had to list as clock offsets.

============== ============================================= ======== ====== ====== ====== ======= ======
Run            Change                                        Port     Inside Scan   Total  Setup   Hold
                                                             inputs                        (ps)    (ps)
============== ============================================= ======== ====== ====== ====== ======= ======
top-route-40   release 1.1                                   2,461    24     266    2,751  +41.0   +9.5
top-route-41   port gates and registers two tree levels up   2,237    1,446  353    4,037  -119.1  +6.1
top-route-42   hold on the routed layout only                n/a      n/a    n/a    n/a    +53.1   +9.5
top-route-43   and no slack kept in hand beyond the margin   1,330    4      46     1,380  +44.7   +6.9
top-route-44   and the delay cells HB3 and HB4 alone         1,203    4      41     1,248  +33.2   +7.1
top-route-45   44, port gates one level up                   1,162    28     71     1,261  +37.1   +7.1
top-route-46   44, ECO hold margin 3 ps                      1,078    4      19     1,101  +42.0   +3.2
top-route-47   44, HB4 alone                                 1,155    5      46     1,206  +41.5   +7.1
top-route-48   44, HB4 as the inputs' own buffers            765      4      45     814    +37.1   +7.2
top-route-49   48, ECO hold margin 4 ps                      707      4      18     729    +35.5   +4.2
top-route-50   44, HB3 as the inputs' own buffers            747      5      42     794    +37.2   +7.1
============== ============================================= ======== ====== ====== ====== ======= ======

``top-route-41`` moved the 84 clock pins of the input buffer entries' gates
and of the ungated port registers two levels up the tree. Their registers
came only 11 ps earlier on the mean, since the gates then loaded the upper
nets; the entries' paths into the heads behind them took 1,446 buffers, and
setup missed by 119.1 ps. One level (``top-route-45``) gained 5 ps. Clock
offsets were not pursued.

``top-route-42`` left hold to the routed ECO alone. Its first round put in
2,660 hold buffers, more than the two repairs of 1.1, and its classes were
not counted. ``top-route-43`` passed the ECO's repair the option that keeps
no slack in hand at ends that meet the margin, which halved the count. The
larger delay cells alone (``top-route-44``) saved 132 more.

Each channel and register input keeps a buffer of its own at the port, as
sign-off wants. As a delay cell (``HB3xp67``, ``top-route-50``) it pays
some 16 ps of each port path's hold at FF, and one delay cell then mends
what is left: 747 port-input buffers for 713 endpoints, against 2,461 for
935. ``HB4`` there (``top-route-48``) gave 18 more at the same margin, and
lower ECO margins (``top-route-46`` and ``-49``) saved buffers at the cost
of the margin that sign-off and flat timing are read against.
``flow/charr_llr/port_delays.tcl`` makes the 691 buffers of the channel,
register and ``llr_ready`` inputs delay cells after the tree; placement's
repair had taken the buffer of one input away in ``top-route-51``, which
gets a new one there. The release runs of section 6 then showed that the
ECO's own reading of the port inputs' hold was 12.3 ps better than
sign-off's at FF, and the release has ``HB4xp67`` there, an ECO margin of
10 ps, and the ECO's minimum port delays counted as sign-off counts them.

3 Scan crossings
================

Top chain ``2b+j`` enters at ``scan_in[2b+j]``, runs straight into chain
``j`` of bank ``b``, and leaves the bank into a segment of the top's scan
cells. The crossing out of the bank was launched from the bank's leaf
clock and captured by a top cell on another leaf; in release 1.1 it set
the ``scan_out`` minimum of -120 ps that the bank missed by 29.8 ps at FF.
Each bank chain now ends in a lock-up latch, ``DLLx1_ASAP7_75t_R``, open
while the clock is low (``flow/common/scan_lockup.tcl``), which changes the
bank's scan output at the falling edge. The bank lists the two latches
under ``[[allow]]``; sign-off's structure, equivalence and RTL checks of
``bank-route-24`` passed with them, the outputs ``scan_out`` being left out
of the comparison as inserted ports.

The first latches took the last scan cell's own leaf clock. In
``bank-route-26`` the latch then launched the scan output at the falling
edge some 54 ps after the bank's reference register, and the output missed
its maximum budget at SS by 1.4 ps. The latches now take the clock of the
bank's ungated branch, which comes before any leaf of the root gate's tree,
so a latch closes before its chain's next output arrives, and stand beside
the scan output's buffer.

The scan-shift check sampled each output at the falling edge. With the
latches the first run of ``make scan-shift-bank`` on ``bank-route-24``
failed, 33 of 128 bits wrong on both chains, since the latch changes its
output at that edge. The check now samples a quarter period later, and
every chain keeps its length (1,354 and 1,353 cells) and order.

The crossing into the bank has no latch: ``scan_in[2b+j]`` enters from the
block's port, launched outside the block at the mean clock arrival, and no
top register launches it. Its shift-mode hold at FF is given in section 6.

4 Bank hold repair
==================

With the drafts of ``top-route-40`` and the latches (``bank-route-22``) the
bank took 777 hold buffers, 442 of them on its outputs. Their worst paths
read 65 to 74 ps at FF and 274 to 288 ps at SS, where the budgets asked
none: the tree and routing stages mended hold to a margin of 15 ps and kept
slack in hand at every end. At a margin of 6 ps (``bank-route-23``) the bank
took 761. At -1 ps, which keeps nothing in hand, with the ECO taking the
rest to its own margin without it (``bank-route-24``), the bank took 329.

5 Budgets between the levels
============================

The bank's budgets are derived from the top's routed timing with its views
(``make port-budgets``, margins of 15 ps on both sides). The loop between
the levels was run as below, each top on the bank before it.

================ ===================== ================ ================================================
Bank             Budgets               Top on its views Drafts of that top
================ ===================== ================ ================================================
bank-route-25    those of top-route-40 top-route-51     differ in 45 of 46 budgets
bank-route-27    those of top-route-51 top-route-52     differ in 39 of 46; the bank misses one,
                                                        ``hist_count``'s minimum at FF, by 0.8 ps
bank-route-29    the stricter of those top-route-53     the bank meets every one
                 of 51 and 52
bank-route-30    the same, ungated     top-route-54     the bank meets every one, but misses setup
                 branch 10 ps later                     under the budgets in force at sign-off
bank-route-29    the same, rebuilt     top-route-55     the bank meets every one
bank-route-31    the same, ungated     top-route-56     the bank misses one, ``rst_n``'s minimum at FF,
                 branch 10 ps later,                    by 2.8 ps
                 hold repair keeping
                 the setup margin
bank-route-31    the same              top-route-57     the same miss
                                       (ECO hold margin
                                       10 ps)
bank-route-32    the stricter of those top-route-58     the bank misses the maximum of ``scan_out`` and
                 of 51, 52 and 57                       the minimums of ``in_data``, ``cfg_data`` and
                                                        ``scan_in`` at FF; flat hold -6.9 ps at FF
================ ===================== ================ ================================================

The drafts do not settle. Between ``top-route-51`` and ``-52``, built alike
on two banks, the maximum of ``cmd_die`` moved from 610 to 730 ps and that
of ``llr_data`` from 395 to 320 ps. A top path into a bank that has slack
against the bank's view is not made shorter, so its length, and with it
the draft, varies from one top to the next. The budgets in force are
therefore the stricter of each pair of the drafts of ``top-route-51`` and
``-52`` (``scripts/port_budgets.py combine``), and the bank is hardened
under them; ``make budgets-met`` then derives the drafts of the final top
and passes only if the bank as built meets every maximum and minimum of
them at SS and FF.

``in_ready`` asked a minimum of -75 ps in the drafts of ``top-route-40``
and the bank missed it by 19.8 ps at FF. At SS the top's view of this
crossing is 57 ps more pessimistic than the bank's own frame and at FF
24 ps, so a single minimum for both corners asks more than FF needs. The
bank pays: its repair delays ``in_ready`` at FF, where it has 600 ps of
setup room, and ``bank-route-22`` met the minimum. The top would have paid
with one buffer a bit in each of eight placements.

6 Not met, not run
==================

- ``bank-route-28`` (ECO hold margin 8 ps under the budgets in force) left
  the ingress data's setup 4.2 ps short and four clock gate enables 2.5 ps
  over their slew limit after routing. The margin went back to 5 ps, and
  the ECO's design repair now keeps 5% of slew in hand and sees the scan
  enable's nets, whose slews the functional case analysis had hidden.
- With ``bank-route-29`` and ``top-route-53`` flat timing passed setup and
  hold but put bank 6's ``in_valid_q`` 47.7 ps from the flat mean at SS,
  against the 47.1 ps it allows: the bank's ungated registers come some
  40 ps ahead of its mean, and bank 6 came 7.1 ps ahead of the top.
  Aiming the ungated branch 10 ps later (``bank-route-30``) cost the
  ingress data's setup 1.6 ps at the bank's sign-off, through the hold
  delay it added at FF. Aimed 2 ps behind the top within 2 ps
  (``top-route-55``, on ``bank-route-29`` again), which put a delay cell at
  bank 6 alone, the routed banks came 8.8 to 27.5 ps behind the top, banks
  5 and 6 over the 25 ps that ``make clock-arrival`` allows, while flat
  timing passed. The top's aim went back to 2 ps ahead within 6 ps, and
  the bank's ungated branch was aimed 10 ps late again, its ECO's hold
  repair now keeping the setup margin (``bank-route-31``).
- ``top-route-56`` on ``bank-route-31`` passed flat setup and the clock
  arrivals, but flat timing read a channel input's hold at -0.1 ps at SS,
  where the ECO had left 7 ps: flat timing counts port delays from the mean
  over the banks' registers too. The top's ECO hold margin is now 10 ps
  (``top-route-57``: flat hold +2.0 ps).
- The bank against the drafts of its final top (``make budgets-met``):
  ``bank-route-31`` meets every maximum of ``top-route-57``'s drafts and
  misses the minimum of ``rst_n`` at FF by 2.8 ps. Three ways were tried:
  the drafts of one top alone (``bank-route-25`` and ``-27``, whose tops'
  drafts differed in 45 and 39 of 46 budgets), the stricter of two drafts
  (met with ``top-route-53``, missed with ``-56`` and ``-57``), and the
  stricter of three (``top-route-58``, worse). The miss stands open in
  ``signoff/pending`` under the own key ``llr_bank_budgets_met``. The
  drafts move by up to 120 ps from one top to the next, and nothing in the
  top's flow holds its paths into the banks to the budgets.
- The first release run of 1.2 (commit 8f5c844, ``top-route-57`` rebuilt
  byte for byte at the ECO) signed the bank off and failed the top's hold:
  -3.0 ps at FF on 46 port-input endpoints and -1.0 ps at TT on one, the
  worst from ``ch3_data[7]`` to an input buffer entry, where the ECO had
  kept 10 ps. A session of FF alone on the flow's parasitics read the same
  path at +1.2 ps: the ECO times both corners in one session, where the
  port delays count from one reference register for both, while sign-off
  picks the register nearest the mean at each corner, and its own
  extraction took 4 ps more. The rest of that run was stopped.
- The second release run (commit eadb457, ``top-route-59``) took the top's
  ECO hold margin to 20 ps with ``HB4xp67`` as the inputs' own buffers.
  Both levels signed off (top hold +8.9 ps), but the top took 2,307 hold
  buffers, 1,418 of them on shift paths that the higher margin padded, and
  ``make worst-paths`` failed: its script did not read the time borrowing
  that a path into the bank's lock-up latch reports after its slack. The
  script now reads it (commit b39ce94).
- The ECO now counts its minimum port delays, all of 0, from the register
  nearest the fast corner's mean clock arrival, as sign-off does at FF
  (``tools/routed_repair.tcl``). At its margin of 10 ps (``top-route-60``,
  an ECO on ``top-route-59``'s routed layout) the top took 793 hold
  buffers, 665 of them on port inputs, and ``signoff run --only
  slack,electrical`` passed with hold at +5.1 ps and setup at +34.2 ps;
  flat timing passed with hold at +6.4 ps. This is the top of release 1.2.
- Not run: the top's whole sign-off on any of these trials (the release
  run gives it), power on the trials, and the router's counts and global
  routing overflow on the trials.
