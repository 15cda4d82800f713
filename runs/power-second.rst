..
   ==========================================================================
   power-second.rst - idle power and threshold share on both routed levels
   ==========================================================================

=========================================================
Run record: idle power and SLVT share, both levels routed
=========================================================

``make idle-power`` and ``make vt-share`` ran again, by the method of
``power-first.rst``, on the routed bank (``bank-route-8``) and the routed
top (``top-route-14``, stage ``6_final`` with its extracted SPEF). The top
now has its own clock tree, so nothing is estimated. The runs are called
``power-2``. The windows were the same as in ``power-1``.

============ ============ ============== ========
Level        Idle (mW)    Workload (mW)  Ratio
============ ============ ============== ========
top          5.1923       25.2659        20.6%
each bank    0.3195       5.14 to 5.18   6.2%
sum          7.7483       66.5477        11.6%
============ ============ ============== ========

The idle standard-cell power is 11.6% of the workload's (limit 15%). Over
both levels the clock takes 5.9956 mW of the 7.7483 mW idle, the registers
1.7159 mW and the logic 0.0367 mW. The ten largest idle contributors are
clock buffers of the top's tree, the largest ``clkbuf_leaf_14_clk``
(``BUFx24``, 40.6 uW). The top's own idle share (20.6%) is higher than a
bank's, since its tree reaches 10,000 registers through deep branches that
run whether their gates open or not.

``make vt-share`` counted the cells of both routed netlists: 0 SLVT cells
at every level (bank 13,451 cells, 8.4% LVT; top without banks 58,051
cells, 12.8% LVT; 165,659 cells in all), against the limit of 35%.
