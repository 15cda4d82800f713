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
tree. DRC is not counted before routing.

=============== ======== ============ ========= =========== ======== ======== ===== ===========
Run             Level    Stage        WNS (ps)  TNS (ps)    Hold     Overflow DRC   Area (um2)
=============== ======== ============ ========= =========== ======== ======== ===== ===========
bank-place-1    llr_bank placement    +70.3     0           +19.1    0.100    n/a   1,943.3
top-place-1     top      placement    -382.3    -3,977.9    +19.2    0.099    n/a   5,815.4
top-place-2     top      placement    -654.2    -11,305.0   +20.1    0.100    n/a   5,856.6
top-place-3     top      placement    -427.6    -12,456.1   +21.1    0.096    n/a   5,980.7
top-place-4     top      placement    -461.9    -11,755.5   +21.1    0.094    n/a   5,979.6
=============== ======== ============ ========= =========== ======== ======== ===== ===========

The area is that of the standard cells after placement repair, without taps
and macros. The records are ``bank-place-first.rst`` and
``top-place-first.rst``.
