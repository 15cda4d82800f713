..
   ==========================================================================
   flat-timing-second.rst - flat timing of top-route-14 with its banks
   ==========================================================================

==========================================================
Run record: flat timing of ``top-route-14`` (``flat-3``)
==========================================================

``make flat-timing`` timed the routed top of ``top-route-14`` (its final
netlist and extracted SPEF, propagated clocks) flat with the eight bank
instances, each read from the routed bank's netlist with the bank's SPEF of
the same corner, by the method of ``flat-timing-first.rst``: one session
for each mode and corner, both modes, SS, TT and FF. The view-based slack
to compare with is that of the top's whole sign-off of the same layout
(``top-route-second.rst``, section 6). Every session passed (1 min 6 s in
all, 8 threads).

===== ====== ============ ============ ============= =============
Mode  Corner Setup flat   Setup flat   Hold flat     Hold flat
             (ps)         minus view   (ps)          minus view
                          (ps)                       (ps)
===== ====== ============ ============ ============= =============
func  SS     +33.7        +2.0         +30.7         +3.8
func  TT     +159.0       -3.7         +24.0         +6.5
func  FF     +218.4       -1.7         +10.6         +3.9
shift SS     +57.3        +17.4        +30.7         +3.8
shift TT     +282.4       +19.5        +24.0         +6.5
shift FF     +404.9       +23.2        +10.6         +3.9
===== ====== ============ ============ ============= =============

In ``func`` the flat setup slack lies within 4 ps of the slack that the
bank views gave at sign-off, and the flat hold slack is 3.8 to 6.5 ps
better, so the views are slightly pessimistic for hold at the top. In
``shift`` the flat setup slack is 17 to 23 ps better than by the views;
the worst paths of the two runs were not compared one by one. Each session
also noted two unannotated drivers without loads (tie outputs in
``u_out_buffer`` and ``u_valley_finder``) and no path from bank to bank
through the top in ``shift``.

The port register skew, the spread of the clock arrival at the registers
that face another level, stayed within the limit of 47.1 ps (5% of the
period) at every corner: 27.7 ps at the top's port registers and 26.6 ps
at ``u_bank0`` at SS, and at most 29.8 ps anywhere at FF.
