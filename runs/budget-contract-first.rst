..
   ==========================================================================
   budget-contract-first.rst - bank port budgets held by both levels
   ==========================================================================

====================================================
Run record: bank port budgets held by both levels
====================================================

Release 1.2 hardened the bank under budgets drafted from earlier tops, and
nothing in the top's flow held its paths into the banks to them. The final
top of 1.2 drafted a minimum of -25 ps for ``rst_n`` at FF where -10 ps was
in force, and the bank missed it by 2.8 ps. This record covers the runs
that fixed the budgets as a contract (CHARR-LLR Integration Notes, section
2), built the top against them and put the spare cells in place. All
layouts were built at 8 threads unless a run says otherwise.

1 Budgets
=========

``make budget-contract`` takes, for each bus, the higher maximum and the
lower minimum of release 1.2's budgets and of the drafts of ``top-route-60``
on ``bank-route-31``. The first version took ``in_data``'s drafted maximum
of 670 ps, and the version in force keeps release 1.2's 680 and -15 ps for
``in_data`` (section 3). The budgets are listed in the CHARR-LLR Floorplan
Note, section 5.

The top's side of ``make budgets-met`` was first run on ``top-route-60``
with the new budgets. It failed only at ``scan_in`` in ``shift``, at
4,427.5 ps against 3,985.0 ps at SS, because the first bank of each chain
takes its scan input straight from the top's scan port, which gives the
chip 4 ns of the shift period. With 5 ns for the bank's scan inputs in
``shift`` (``constraints/llr_bank.shift.sdc``) it passed in both modes at
SS and FF.

2 Budget views
==============

The views were checked on ``top-route-60`` in one-corner sessions at FF,
with a hold margin of 7 ps in the view (the guard was then 2 ps). The hold
slack under the view should equal the top's minimum figure less the budget
less 7 ps, and it did to 0.1 ps at the inputs read. At the outputs the
view reads some 16 ps lower than that, because the top's session gives the
bank's clock pin no slew, where the view is moved to the bank's own 16.9
ps. That side is conservative, and it is kept.

========================= ========== =========== ==============
Pin (FF, hold)            Top figure Budget      Slack, view
========================= ========== =========== ==============
``u_bank5/rst_n``         -8.7       -25         9.3
``u_bank6/in_data[30]``   -3.1       -20         9.9
``u_bank6/in_valid``      -0.1       -20         12.9
``u_bank1/cfg_addr[6]``   18.0       0           11.0
``u_bank2/in_ready``      17.2       -75         69.7 (85.2)
``u_bank3/llr_data[5]``   -20.1      -115        70.8 (87.9)
========================= ========== =========== ==============

An earlier build of the same pair read a first version of the views from
the tree stage on, after a placement with the bank's own view. It is not
counted as a trial of the flow. Its ECO left ``emit_hold`` at 17.4 ps
against a floor of 20.0 ps at FF, which set the guard of 5 ps on both sides
of the view.

3 Tops on release 1.2's bank
============================

Both tops below were built on ``bank-route-31`` with the budget views from
placement on. Their setup and hold come from a one-corner session with the
bank's own views and the flow's parasitics, not from sign-off.

============================ ================ ================
Figure                       ``top-route-61`` ``top-route-62``
============================ ================ ================
``in_data`` budget           670 / -20        680 / -15
ECO setup / hold, view       -23.5 / +10.0    +24.3 / +9.5
Setup / hold, own views      -16.9 / +1.5     +25.6 / +6.6
Top's side of the budgets    PASS             PASS
Bank against the drafts      not read         PASS
Top hold buffers (port)      658 (415)        907 (732)
============================ ================ ================

With 670 ps for ``in_data`` the ECO spent its rounds on the crossbar's
beat registers, which drive ``in_data``, and their own paths from the
channels missed setup by 16.9 ps. With release 1.2's budget for the bus the
top met timing.

4 Builds with spare cells
=========================

The spare cells first went in before global placement. The bank of that
build, ``bank-route-32``, signs off (setup +13.6 ps, hold +7.9 ps), but its
tree took 54 buffers, 47 of them at the leaves, against 32 and 24 in
release 1.2, and its sign-off power is 23.89 mW against 23.83 mW. The top
takes eight banks, so that alone would leave 0.2 mW of the 0.3 mW of room
under the top's 208.5 mW. The top of that build, ``top-route-63``, missed
hold at sign-off by 1.4 ps at FF, on three paths from the sequencer's
stage to the command broadcast, where its ECO had read 9.2 ps.

A second top on ``bank-route-32``, built at a placement density of 0.57,
missed setup by 118.3 ps after its ECO, and its side of the budgets failed
at ``in_data`` (744.6 ps against 665.0 ps) and ``cmd_page``. It is not a
valid second top and was not used further.

The spares then went in after global placement, before legalization.
``bank-route-33`` took 47 tree buffers, 41 at the leaves, and its sign-off
power is 23.76 mW (clock 0.995 mW against 1.015 mW in release 1.2).

Two tops were built on it, the first with the budget views from placement
on and the second with them in the routed ECO alone.

============================ ================ ================
Figure                       ``top-route-65`` ``top-route-66``
============================ ================ ================
Budget views                 placement on     routed ECO
ECO setup / hold, view       +7.0 / +8.7      +26.3 / +10.0
Sign-off setup / hold        -11.0 / +2.3     +21.9 / +3.2
Top's side of the budgets    PASS             PASS
Bank against the drafts      PASS             PASS
Top hold buffers (port)      1,029 (903)      1,025 (823)
============================ ================ ================

In ``top-route-65`` the path that failed ran from
``g_crossbar[3].u_arbiter.ready_q`` to ``select[2][2]``, through two
rebuffered wires and ten cells, where release 1.2 had 155 ps of slack on
the same path with the same clock arrivals. The budget of ``in_ready``
gives the top 250 ps less than the bank's own view does, so the
timing-driven placer pulled the ready registers toward the banks' ready
pins and away from the grant registers they feed. Placement and the tree
therefore time the banks by their own views, and the routed ECO holds the
top to the budgets.

5 Paths read
============

``make bank-pin-paths`` reads the top's worst path through the named bank
pins with the bank's own views. Before is ``top-route-60``, after is
``top-route-66``. The figures of the top's side come from ``make
budgets-met``, each with its limit (the budget less or plus 15 ps).

============================= ============ ============ ====================
Path                          Before       After        Top's side, limit
============================= ============ ============ ====================
``rst_n`` hold at FF          +25.5        +79.6        -8.7, 19.0 (-10.0)
``in_ready`` hold at FF       +94.1        +81.6        17.2, 2.0 (-60.0)
``cmd_die`` setup at SS       +137.6       +88.4        595.0, 651.1 (715.0)
``llr_data`` setup at SS      +238.3       +223.5       238.3, 295.3 (380.0)
============================= ============ ============ ====================

The ECO delayed ``rst_n`` into the banks until its earliest arrival lay
above the budget's minimum with the margin, which the top of release 1.2
had missed. The other three moved with the new placement and stay well
inside their budgets.

6 Not run
=========

The views' arc sets were not compared in a two-corner session for
warnings, and no top was built with the budget windows as constraints in
place of the views. The first second top was not usable; the second top of
the release is recorded in the release record.
