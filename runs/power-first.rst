..
   ==========================================================================
   power-first.rst - first idle power and threshold share
   ==========================================================================

=====================================================
Run record: first idle power and SLVT share
=====================================================

The idle limit of the specification compares the standard-cell power of the
``idle`` bench run with that of the ``workload`` run, clock trees included
and macros left out, each summed over the top and all eight banks. It was
measured on the routed bank (``bank-route-8``, stage ``6_final``) and the
placed top (``top-place-4``, stage ``3_place``) by ``make idle-power``. The
SLVT share was counted on the same netlists by ``make vt-share``. Both runs
are called ``power-1`` below.

1 Method
========

The testbench was run twice on the RTL for each of the two runs. A full run
with a line per cycle (``+verbose=1``) must end in ``BENCH PASS`` and gives
the windows. A second run writes the switching activity of ``charr_llr``,
arrays included, over the window only, in SAIF, and is cut at the end of
the window.

The activity is then carried onto the netlists by name. Every register of
the netlist keeps its RTL name with a suffix (``u_config.region_map[92]$_DFF_P_``),
and its ``QN`` pin takes the activity of that RTL bit with the duty
inverted. Each clock gate takes the activity of its wrapper's ``enable``,
``test_enable``, ``clk`` and ``gated_clk``, each macro or bank instance the
activity of its pins, and each level its port activity. The bank's netlist
is annotated once for each of the eight bank instances of the RTL, since
their activities differ. Combinational cells and clock buffers take the
activity that the power engine propagates from these pins. The clock port
is set to two transitions per period.

Power is reported at the typical corner with the RVT and LVT libraries. The
bank uses the routed database with its extracted SPEF. The top uses the
placed database with parasitics estimated from placement, and has no clock
tree yet (see section 4).

2 Windows
=========

The windows are taken from the full runs by ``scripts/power_activity.py``.
The idle window is the longest stretch after reset without a register
access, a channel beat or an LLR word, less 100 cycles at each end. The
workload window runs from the start of the second emission to the start of
the sixth, which is four whole periods of fill and emission and leaves out
the first fills and the final drain. The windows of ``power-1`` are listed
below, in bench cycles of 0.941 ns.

============ =============== ======== ============ =========== ==============
Run          Cycles          Length   Beat cycles  LLR words   Access cycles
============ =============== ======== ============ =========== ==============
``idle``     1,120 to 5,921  4,801    0            0           0
``workload`` 1,266 to 3,120  1,854    1,829        1,152       1,549
============ =============== ======== ============ =========== ==============

3 Annotation
============

Every register and clock gate of both netlists was matched to an RTL
signal, and the power engine reported exactly as many annotated pins as
were written in each of the 18 reports (91,656 in all). A register without
an RTL match would take the propagated activity of its D input, and more
than 1% of them fails the run. The counts of one level are listed below.

=============== =========== ============ ======= =========== ============
Level           Registers   Clock gates  Ports   Macro pins  Pins written
=============== =========== ============ ======= =========== ============
``charr_llr``   10,340      138          1,304   1,776       13,972
``llr_bank``    2,707       55           222     833         3,982
=============== =========== ============ ======= =========== ============

4 Results
=========

The standard-cell power of each level is listed below (``power-1``,
``build/power/runs/summary.txt``). The banks in idle are equal because
their activity is.

=========== ========== ============== =======
Level       Idle (mW)  Workload (mW)  Ratio
=========== ========== ============== =======
top         3.2512     18.1584        17.9%
bank 0      0.3195     5.1461         6.2%
bank 1      0.3195     5.1597         6.2%
bank 2      0.3195     5.1423         6.2%
bank 3      0.3195     5.1716         6.2%
bank 4      0.3195     5.1585         6.2%
bank 5      0.3195     5.1763         6.2%
bank 6      0.3195     5.1511         6.2%
bank 7      0.3195     5.1762         6.2%
Sum         5.8072     59.4402        9.8%
=========== ========== ============== =======

::

   FIGURE idle_power_mw 5.8072
   FIGURE workload_power_mw 59.4402
   FIGURE idle_power_share 9.77
   PASS  idle standard-cell power is 9.8% of the workload's, at most 15%

The top's figures include an estimated clock tree of 1.8733 mW in both
runs. The placed top has no tree, and the power engine leaves out the net of
the clock port, which at the top drives 1,126 sinks (783.7 fF) directly.
The estimate prices that net by the bank's ungated tree, whose 54 buffers
draw 0.288 mW for 120.5 fF of sinks, so 2.39 uW per fF. Without it the
ratio is 6.8%. The ratio reaches 15% only if the top's tree draws about
three times the estimate.

In idle the clock group is 2.52 mW of the 3.93 mW reported over all levels
and the sequential group 1.39 mW, almost all of it in the top. The top
keeps about 980 control flip-flops on the ungated clock (request and grant
registers, priority masks, read data and sequencer state), which toggle no
data but are clocked in every cycle. The ten largest idle contributors are
listed below.

==== ============ ======================= ====================================
Rank Power (uW)   Cell                    Instance
==== ============ ======================= ====================================
1    1,873.3      (estimate)              top clock tree
2-9  17.5 each    ``BUFx16f_ASAP7_75t_R`` ``u_bank0/clkbuf_1_0__f_clk`` to
                                          ``u_bank7/clkbuf_1_0__f_clk``
10   14.6         ``BUFx16f_ASAP7_75t_R`` ``u_bank7/clkbuf_2_0__f_clk``
==== ============ ======================= ====================================

5 SLVT share
============

Both levels use RVT and LVT cells only, so the share is zero. Taps, fill and
decaps are not counted.

============================ ========= ======== ====== ========= ========
Level                        RVT       LVT      SLVT   Cells     SLVT
============================ ========= ======== ====== ========= ========
``llr_bank`` (routed)        12,318    1,133    0      13,451    0.00%
``charr_llr`` without banks  29,695    3,741    0      33,436    0.00%
``charr_llr`` with 8 banks   128,239   12,805   0      141,044   0.00%
============================ ========= ======== ====== ========= ========

6 Checks on bad inputs
======================

``make idle-power-bad`` takes the workload window of the workload run as the
idle activity and must fail. It reported 100.0% and failed the limit.
``make vt-share-bad`` renames every RVT cell of the bank's netlist to SLVT
and must fail. It reported 91.58% for the bank and failed.

7 Open points
=============

- The top's clock tree is estimated, as given in section 4. The figures
  must be taken again once the top has a tree.
- The activity of combinational cells is propagated, not simulated, so
  glitches and correlated inputs are not counted. The workload's
  combinational group (32.0 mW) is the least certain figure.
- The input slews are those of an ideal driver, because the stage
  constraints name the slow library in ``set_driving_cell`` and those lines
  are left out at the typical corner.
- The top's placed database has ideal clocks, so the clock pins of its
  flip-flops see no tree slew.
- Power was not checked at another corner, and the power engine's results
  were not compared with a gate-level simulation.
