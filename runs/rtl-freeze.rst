..
   ==========================================================================
   rtl-freeze.rst - RTL freeze of both levels
   ==========================================================================

=================
RTL freeze
=================

The RTL of both levels is frozen as it stands at commit de67604 (the
crossbar arbiter with its prefix-OR choice and grant copies). No file in
``rtl/`` has changed since that commit. From here on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

The freeze rests on these runs of the frozen RTL:

- the bank's whole sign-off: SIGNOFF PASS on the layout of ``bank-route-8``
  (whose RTL, ``designs/llr_bank.json``, did not change with the arbiter);
- the top's whole sign-off on ``top-route-14``: SIGNOFF OPEN, every check
  passing but the 16 bank scan pins that no ``[[inserted]]`` entry can name
  and 26 registers that the RTL comparison left undecided
  (``signoff/pending``), none of which calls for an RTL change;
- the bench, coverage and mutants at both levels, and the bench on the
  final netlists (``gatesim``) with every emission of every bank at 8
  cycles of latency;
- flat timing of the top with the eight banks (``flat-timing-second.rst``).

The outlines of the frozen layouts are listed below.

========== ============================ ============== =====================
Level      Die (um)                     Die area (um2) Run
========== ============================ ============== =====================
llr_bank   77.76 x 142.56               11,085.5       ``bank-route-8``
charr_llr  399.60 x 332.64              132,922.9      ``top-route-14``
========== ============================ ============== =====================

The bank's core is 75.60 x 140.40 um (10,614.2 um2) and the top's 395.28 x
328.32 um (129,778.3 um2). The arithmetic behind both outlines is in the
CHARR-LLR Floorplan Note, sections 1.1 and 2.1.
