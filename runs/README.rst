..
   ==========================================================================
   README.rst - runs of the implementation flow
   ==========================================================================

==========
Flow runs
==========

Each run that decided something has a record in this folder. The table
below gives the stage that each reached and its figures. Timing is at SS
with ideal clocks, 5% derates and 28 ps setup uncertainty, before the clock
tree. After the tree it is the flow's own timing over SS and FF with
propagated clocks, and at sign-off it is that of the sign-off run on the
extracted layout, setup at SS and hold at FF. DRC is not counted before
routing, and from routing on it is the count of the router's violations.
The overflow is that of global placement up to placement and that of global
routing after it.

==================== ======== ============ ========= =========== ======== ======== ===== ===========
Run                  Level    Stage        WNS (ps)  TNS (ps)    Hold     Overflow DRC   Area (um2)
==================== ======== ============ ========= =========== ======== ======== ===== ===========
bank-place-1         llr_bank placement    +70.3     0           +19.1    0.100    n/a   1,943.3
top-place-1          top      placement    -382.3    -3,977.9    +19.2    0.099    n/a   5,815.4
top-place-2          top      placement    -654.2    -11,305.0   +20.1    0.100    n/a   5,856.6
top-place-3          top      placement    -427.6    -12,456.1   +21.1    0.096    n/a   5,980.7
top-place-4          top      placement    -461.9    -11,755.5   +21.1    0.094    n/a   5,979.6
bank-route-1         llr_bank detailed     n/a       n/a         n/a      6        4     n/a
                              route
bank-route-2         llr_bank detailed     n/a       n/a         n/a      4        0     n/a
                              route
bank-route-8         llr_bank placement    +67.2     0           +16.1    0.099    n/a   1,946.1
bank-route-8         llr_bank clock tree   +46.1     0           +15.0    n/a      n/a   2,102.1
bank-route-8         llr_bank global route +28.4     0           +15.0    0        n/a   2,118.6
bank-route-8         llr_bank ECO          +44.8     0           +13.2    n/a      0     2,118.6
bank-route-8         llr_bank sign-off     +53.3     0           +12.3    n/a      0     2,118.6
top-place-5          top      placement    +37.5     0           +36.1    0.096    n/a   5,891.4
top-route-4          top      clock tree   -9.2      -20.0       +15.0    n/a      n/a   6,816.5
top-route-7          top      global route -408.2    -56,594.7   -12.0    35       n/a   6,816.5
top-route-7          top      detailed     n/a       n/a         n/a      n/a      0     6,816.5
                              route
top-route-7          top      ECO          -208.6    -21,373.3   +0.2     n/a      0     7,005.3
top-route-7          top      sign-off     -193.4    -18,570     +5.1     n/a      0     7,005.3
top-place-6          top      placement    +50.2     0           +23.4    n/a      n/a   5,890.8
top-route-8          top      detailed     -122.3    -10,486.9   +8.5     24       n/a   n/a
                              route
top-route-8          top      ECO          stopped   n/a         n/a      n/a      371   n/a
top-place-9          top      placement    +33.9     0           +16.1    n/a      n/a   6,032.5
top-route-9          top      ECO          -61.4     -2,775.4    +5.8     195      0     n/a
top-route-10         top      ECO          -20.5     -59.1       -14.0    44       0     n/a
top-route-11         top      placement    -400.1    n/a         n/a      n/a      n/a   n/a
top-place-12         top      placement    +10.0     0           +10.8    n/a      n/a   6,138.7
top-route-12         top      ECO          +0.2      0           +8.6     66       0     n/a
top-route-12         top      sign-off     -12.3     -77.2       -5.5     n/a      n/a   n/a
top-route-13         top      sign-off     -0.8      -0.8        +6.5     66       n/a   n/a
top-route-14         top      ECO          +33.7     0           +20.3    66       0     n/a
top-route-14         top      sign-off     +31.7     0           +6.7     n/a      n/a   n/a
top-route-15         top      ECO          +35.8     0           +20.2    8        0     n/a
top-route-16         top      global route n/a       n/a         n/a      2        n/a   n/a
top-route-17         top      ECO          +36.3     0           +20.0    15       0     n/a
top-route-18         top      ECO          +35.4     0           +20.0    45       0     n/a
bank-route-13        llr_bank sign-off     +6.0      0           +12.9    0        0     2,144.0
top-route-20         top      ECO          +36.5     0           +21.9    3        0     n/a
top-route-22         top      ECO          +48.6     0           +6.8     0        0     n/a
top-route-23         top      sign-off     +49.3     0           +2.5     0        0     n/a
top-route-24         top      ECO          +37.5     0           +21.0    1        0     n/a
bank-route-14        llr_bank sign-off     +4.9      0           +12.8    0        0     n/a
top-route-25         top      ECO          +38.2     0           +20.4    1        0     n/a
top-route-25         top      sign-off     +27.6     0           +20.2    n/a      0     n/a
release-1.0          llr_bank sign-off     +4.9      0           +12.8    n/a      0     n/a
release-1.0          top      sign-off     +27.6     0           +20.2    n/a      0     n/a
release-1.0-bars     llr_bank sign-off     +4.9      0           +12.8    n/a      0     n/a
release-1.0-bars     top      sign-off     +27.6     0           +20.2    n/a      0     n/a
top-trial-1          top      ECO          +35.5     0           +10.3    n/a      0     n/a
top-trial-2          top      ECO          +35.4     0           +21.0    n/a      0     n/a
top-trial-3          top      ECO          +37.4     0           +12.3    n/a      0     n/a
top-trial-4          top      ECO          +36.8     0           +10.4    2        0     n/a
top-trial-5          top      ECO          +33.2     0           +9.1     n/a      0     n/a
top-trial-6          top      ECO          +38.5     0           +10.4    1        0     n/a
top-trial-7          top      ECO          +33.5     0           +7.9     n/a      0     n/a
top-trial-8          top      ECO          -3.9      -3.9        +9.7     n/a      0     n/a
top-trial-9          top      ECO          +1.9      0           +4.9     1        0     n/a
bank-route-15        llr_bank ECO          +20.4     0           +15.5    n/a      0     n/a
top-route-26         top      ECO          +21.8     0           +7.0     2        0     n/a
bank-route-16        llr_bank ECO          +0.1      0           -12.4    n/a      0     n/a
top-route-27         top      ECO          +33.8     0           +6.8     1        0     n/a
bank-route-17        llr_bank ECO          +6.8      0           -2.5     n/a      0     n/a
top-route-28         top      ECO          +34.9     0           +7.4     1        0     n/a
bank-route-18        llr_bank ECO          +1.4      0           -15.6    n/a      0     n/a
top-route-29         top      ECO          -38.6     -823.4      +7.2     1        0     n/a
bank-route-19        llr_bank ECO          +10.1     0           +5.3     n/a      0     n/a
top-route-30         top      ECO          +35.3     0           +7.6     1        0     n/a
bank-route-20        llr_bank ECO          +0.3      0           +7.8     n/a      0     n/a
top-route-31         top      ECO          +33.3     0           +9.5     1        0     n/a
bank-route-21        llr_bank ECO          +10.2     0           -26.4    n/a      0     n/a
top-route-32         top      ECO          +34.6     0           +10.0    1        0     n/a
release-1.1-first    llr_bank sign-off     +0.5      0           +6.8     n/a      0     n/a
release-1.1-first    top      sign-off     +31.8     0           +7.7     n/a      0     n/a
top-route-33         top      ECO          +33.2     0           +8.8     0        0     n/a
top-route-34         top      ECO          +33.5     0           +9.9     1        0     n/a
top-route-35         top      tree         n/a       n/a         n/a      n/a      n/a   n/a
top-route-36         top      ECO          +35.4     0           +9.7     0        0     n/a
top-route-37         top      ECO          +35.0     0           +9.9     1        0     n/a
top-route-38         top      ECO          +37.8     0           +9.5     1        n/a   n/a
top-route-39         top      ECO          +36.5     0           +9.4     1        0     n/a
bank-trial-1 to -4   llr_bank tree         n/a       n/a         n/a      n/a      n/a   n/a
top-route-40         top      ECO          +41.0     0           +9.5     0        0     n/a
release-1.1          llr_bank sign-off     +0.5      0           +6.8     n/a      0     n/a
release-1.1          top      sign-off     +35.3     0           +9.4     n/a      0     n/a
top-route-41         top      ECO          -119.1    -4,669.0    +6.1     n/a      n/a   n/a
top-route-42         top      ECO          +53.1     0           +9.5     n/a      n/a   n/a
top-route-43         top      ECO          +44.7     0           +6.9     n/a      n/a   n/a
top-route-44         top      ECO          +33.2     0           +7.1     n/a      n/a   n/a
top-route-45         top      ECO          +37.1     0           +7.1     n/a      n/a   n/a
top-route-46         top      ECO          +42.0     0           +3.2     n/a      n/a   n/a
top-route-47         top      ECO          +41.5     0           +7.1     n/a      n/a   n/a
top-route-48         top      ECO          +37.1     0           +7.2     n/a      n/a   n/a
top-route-49         top      ECO          +35.5     0           +4.2     n/a      n/a   n/a
top-route-50         top      ECO          +37.2     0           +7.1     n/a      n/a   n/a
bank-route-22        llr_bank sign-off     +13.4     0           +8.7     n/a      n/a   n/a
                              timing
bank-route-23        llr_bank ECO          +10.2     0           +6.8     n/a      n/a   n/a
bank-route-24        llr_bank sign-off     +20.9     0           +4.9     n/a      n/a   n/a
                              timing
bank-route-25        llr_bank ECO          +7.1      0           +8.1     n/a      n/a   n/a
top-route-51         top      ECO          +34.8     0           +7.4     n/a      n/a   n/a
bank-route-26        llr_bank ECO          -1.4      -1.4        +6.9     n/a      n/a   n/a
bank-route-27        llr_bank sign-off     +17.3     0           +7.4     n/a      n/a   n/a
                              timing
top-route-52         top      ECO          +28.3     0           +6.2     n/a      n/a   n/a
bank-route-28        llr_bank ECO          -4.2      -9.6        +7.4     n/a      n/a   n/a
bank-route-29        llr_bank sign-off     +15.4     0           +5.1     n/a      n/a   n/a
top-route-53         top      ECO          +32.9     0           +7.1     n/a      n/a   n/a
bank-route-30        llr_bank sign-off     -1.6      -2.5        +6.5     n/a      n/a   n/a
top-route-54         top      ECO          +41.2     0           +7.1     n/a      n/a   n/a
top-route-55         top      ECO          +37.2     0           +7.0     n/a      n/a   n/a
bank-route-31        llr_bank sign-off     +2.5      0           +6.5     n/a      n/a   n/a
top-route-56         top      ECO          +31.3     0           +7.0     n/a      n/a   n/a
top-route-57         top      ECO          +32.7     0           +9.3     n/a      n/a   n/a
release-1.2-first    llr_bank sign-off     +2.5      0           +6.5     n/a      0     n/a
release-1.2-first    top      sign-off     n/a       n/a         -3.0     n/a      n/a   n/a
top-route-59         top      ECO          +36.0     0           +19.6    0        n/a   n/a
release-1.2-second   llr_bank sign-off     +2.5      0           +6.5     n/a      0     n/a
release-1.2-second   top      sign-off     +35.5     0           +8.9     n/a      0     n/a
top-route-60         top      sign-off     +34.2     0           +5.1     0        n/a   n/a
                              timing
release-1.2          llr_bank sign-off     +2.5      0           +6.5     n/a      0     n/a
release-1.2          top      sign-off     +34.2     0           +5.1     0        0     n/a
bank-spare-1         llr_bank ECO          +15.3     0           +4.4     n/a      0     n/a
bank-spare-1         llr_bank sign-off     +16.9     0           +3.3     n/a      n/a   n/a
                              timing
top-spare-1          top      ECO          +35.3     0           +10.2    n/a      0     n/a
top-route-61         top      ECO          -23.5     -233.6      +10.0    n/a      n/a   n/a
top-route-62         top      ECO          +24.3     0           +9.5     n/a      n/a   n/a
bank-route-32        llr_bank sign-off     +13.6     0           +7.9     n/a      0     n/a
top-route-63         top      sign-off     +87.5     0           -1.4     n/a      0     n/a
top-route-64         top      ECO          -118.3    -5,602.2    +10.1    n/a      n/a   n/a
bank-route-33        llr_bank ECO          +22.8     0           +5.5     n/a      n/a   n/a
top-route-65         top      sign-off     -11.0     -11.4       +2.3     n/a      n/a   n/a
                              timing
top-route-66         top      sign-off     +21.9     0           +3.2     n/a      n/a   n/a
                              timing
top-route-68         top      ECO          +25.7     0           +9.7     n/a      n/a   n/a
top-route-69         top      ECO          +11.6     0           +9.5     n/a      n/a   n/a
release-1.3          llr_bank sign-off     +27.9     0           +5.7     n/a      0     n/a
release-1.3          top      sign-off     +21.9     0           +3.2     1        0     n/a
bank-route-34        llr_bank ECO          +9.8      0           +6.5     n/a      0     n/a
bank-route-34        llr_bank sign-off     +9.4      0           +6.1     n/a      0     n/a
top-route-70         top      ECO          +2.0      0           +10.2    2        n/a   n/a
top-route-70         top      sign-off     -1.1      -1.1        +0.6     n/a      n/a   n/a
                              timing
top-route-71         top      ECO          +9.2      0           +10.2    2        0     n/a
top-route-71         top      sign-off     +6.2      0           +0.6     2        0     n/a
release-1.4          llr_bank sign-off     +9.4      0           +6.1     n/a      0     n/a
release-1.4          top      sign-off     +6.2      0           +0.6     2        0     n/a
==================== ======== ============ ========= =========== ======== ======== ===== ===========

The area is that of the standard cells after placement repair, without taps
and macros, and from the tree on also without fill. The timing of
``bank-route-1`` and ``bank-route-2`` was not read, and the global routing
trials ``bank-route-3`` to ``bank-route-7`` are listed in their record. The
top's tree and global routing trials ``top-route-1`` to ``top-route-6`` are
listed in their record too. The global route row of ``top-route-7`` is the
flow's estimate without repair at that stage. The records are
``bank-place-first.rst``, ``top-place-first.rst``, ``bank-route-first.rst``
and ``top-route-first.rst``.

The runs of the project's other checks have records of their own:
``rtl-bench-first.rst`` (the bench on the RTL), ``rtl-mutants-first.rst``
(coverage and mutants), ``power-first.rst`` (idle power and SLVT share,
``power-1``), ``bank-signoff-first.rst`` (the bank's SIGNOFF PASS),
``flat-timing-first.rst`` (flat timing, ``flat-1`` on the placed top and
``flat-2`` on ``top-route-7``, setup -208.6 ps at SS and hold +3.4 ps at
FF in ``flat-2``) and ``top-crossings-first.rst`` (the reset crossing and
``top-route-8``, whose ECO did not converge). The ``top-route-8`` timing at
detailed routing is the ECO's reading of the extracted layout before its
repair. ``top-route-second.rst`` holds the second pass of the top
(``top-place-9`` to ``top-route-14``): from ``top-route-9`` on the ECO is
the layout tool's routed repair, whose own reading fills the ECO rows, and
the overflow column there is that of global routing. ``top-route-12`` and
``top-route-13`` were judged by sign-off's slack and electrical checks
alone, ``top-route-14`` by a whole sign-off run. ``deck-baseline-first.rst``
records sign-off's decks on the flow's stock ASAP7 block,
``power-second.rst`` idle power and SLVT share on both routed levels
(``power-2``), ``flat-timing-second.rst`` flat timing of ``top-route-14``
(``flat-3``), ``own-checks-second.rst`` every own check on the frozen
layouts with its failing case, and ``rtl-freeze.rst`` the RTL freeze with
both outlines.

The runs from ``top-route-17`` and ``bank-route-9`` on are recorded in
``top-route-third.rst``, ``clock-tree-first.rst``,
``port-budgets-first.rst``, ``drc-classes-first.rst`` and
``latency-mutants-first.rst``. The sign-off rows of ``bank-route-14`` are
those of the timing checks alone, and the whole sign-off of both final
layouts is the release run (``release-1.0.rst``).
``mutant-assumptions-first.rst`` records the proofs of the bank port
assumptions at the top on the RTL, and ``mutants-review-first.rst`` a
second mutant draw and the testbench sections that answer it. The draws
and proofs were repeated on the RTL of releases 1.1 and 1.2
(``mutants-rerun.rst``), and ``mutants-third.rst`` records the testbench
section, the plane memory check and the proof jobs that answer the
survivors left open there, with both draws of both levels run again.

The rows ``release-1.0`` are the whole sign-off runs of ``make signoff``
on a fresh clone of commit 0460bd4 (``release-1.0.rst``, section 1), and
the rows ``release-1.0-bars`` the ``signoff run --release`` runs at commit
82b355b on the same layouts (section 6 there); the layouts are those of
``bank-route-14`` and ``top-route-25``, so the figures are equal. After
release 1.0 the targets ``make deck-baseline`` and ``make drc-classes``
were removed, since sign-off's drc check judges the rule classes itself;
``deck-baseline-first.rst`` and ``drc-classes-first.rst`` remain as the
records of what those runs found.

The runs of release 1.1 are recorded in ``clock-power-first.rst`` and
``release-1.1.rst``. The trials ``top-trial-1`` to ``top-trial-9`` ran on
the bank of release 1.0 in work trees beside the repository, and their
rows are the ECO's own readings; ``top-trial-8`` is a designed tree that
was not kept. The bank rows from ``bank-route-15`` on carry the root clock
gate. ``bank-route-16``, ``-17``, ``-18`` and ``-21`` ended their ECO with
hold missed and were not signed off: their causes are in
``clock-power-first.rst``. ``top-route-29`` ran on ``bank-route-18``. The
pair ``bank-route-20`` and ``top-route-31`` was the first build of release
1.1, and the rows ``release-1.1-first`` are its whole sign-off runs from a
clean clone of commit 2a3f733.

The runs from ``top-route-33`` on are recorded in
``clock-power-second.rst``. They ran in work trees beside the repository on
``bank-route-20``'s bank; their overflow is read from the final congestion
report of global routing (``GRT-9010`` when edges remain). For
``top-route-31`` the row before them gives the last iteration that the
router printed, one edge, where the final report reads none; the earlier
rows were not read again.
``top-route-35`` was stopped at the tree stage, and ``bank-trial-1`` to
``-4`` were read at the tree stage alone. The DRC count of ``top-route-38``
was not read. The final pair of release 1.1 is ``bank-route-20`` and
``top-route-40``, and the rows ``release-1.1`` are its whole sign-off runs
from a clean clone of commit 3208416 (``release-1.1.rst``).

The runs from ``top-route-41`` on are recorded in ``boundary-first.rst``.
``top-route-41`` to ``-50`` ran at 4 threads on ``bank-route-20``'s bank,
the later runs at 8 threads, each top on the bank of the row before it.
Their overflow and router counts were not read, and ``top-route-42``'s hold
classes were not counted. The bank rows marked sign-off timing are those of
``signoff run --only timing``; ``bank-route-29``'s is a whole sign-off run
without ``--record``, which passed every check but the record, and so
is ``bank-route-31``'s.
The rows ``release-1.2-first`` are the sign-off runs of the first release
run of 1.2 from a clean clone of commit 8f5c844, stopped during the top's
DRC after its hold failed, and the rows ``release-1.2-second`` those of
the second, from commit eadb457, whose ``make worst-paths`` failed.
``top-route-60`` is an ECO run again on ``top-route-59``'s routed layout.
The final pair of release 1.2 is ``bank-route-31`` and ``top-route-60``,
and the rows ``release-1.2`` are its whole sign-off runs from a clean clone
of commit a0b46b2 (``release-1.2.rst``).
``bank-spare-1`` and ``top-spare-1`` are the first builds with spare cells,
from commit 0765c31 at 4 threads, the top on that bank
(``spares-first.rst``).
The runs from ``top-route-61`` on are recorded in
``budget-contract-first.rst``. ``top-route-61`` and ``-62`` ran on
``bank-route-31``, the first with the ingress data's drafted budget.
``bank-route-32`` put the spares in before global placement and
``bank-route-33`` after it; ``top-route-63`` and ``-64`` ran on the first,
the later tops on the second. The sign-off rows of ``bank-route-32`` and
``top-route-63`` are whole runs without ``--record``; the top's failed its
hold. ``top-route-64`` was built at a placement density of 0.57, and its
side of the budgets failed. ``top-route-67`` was ``top-route-66`` built at 4
threads, and its layout was the same, so it has no row.
``top-route-68`` (router seed 2) and ``-69`` (placement density 0.54) are
the second tops on the final bank, each of which meets the budgets on both
sides (``release-1.3.rst``). The final pair of release 1.3 is
``bank-route-33`` and ``top-route-66``, and the rows ``release-1.3`` are
its whole sign-off runs from a clean clone of commit 7d5c1a1; the top's
overflow is the one gcell edge one track over the reserve.
``bank-route-34`` and ``top-route-70`` are the first builds of the RTL
with the mended histogram copy and lost reads, and ``top-route-71`` is
the same top with hold buffers made faster after the routed repair
(``function-faults-first.rst``). Their sign-off rows are whole runs
without ``--record`` in the working build, but for ``top-route-70``'s
timing. The final pair of release 1.4 is ``bank-route-34`` and
``top-route-71``, and the rows ``release-1.4`` are its whole sign-off runs
from a clean clone of commit 649852f (``release-1.4.rst``); the top's
overflow is the two gcell edges one track over the reserve.
