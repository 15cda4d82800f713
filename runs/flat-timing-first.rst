..
   ==========================================================================
   flat-timing-first.rst - first flat timing of the top with its banks
   ==========================================================================

==================================================
Run record: first flat timing across both levels
==================================================

The top is timed flat with all eight bank instances (``u_bank0`` to
``u_bank7``), each read from the routed bank's netlist and annotated with
the bank's own SPEF. This is the check of flat timing with extracted
parasitics across both levels that the specification asks for, and it
covers the port register skew of both levels. It was run by ``make
flat-timing`` on two stages of the top:

- ``flat-1``: the placed top (``3_place``), with parasitics estimated from
  placement and ideal clocks, while the top was not yet routed.
- ``flat-2``: the routed top (``6_final`` after the ECO in
  ``build/charr_llr/eco1``), with its extracted SPEF and propagated clocks.
  An earlier routed database of the top, from a first ECO run, gave
  -195.3 ps of setup and +2.9 ps of hold and failed in the same way.

The bank is ``bank-route-8`` in both runs. Unless named, the figures below
are those of ``flat-2``.

1 Method
========

Each mode and corner runs in a session of its own (``scripts/flat_timing.tcl``),
six in all. A session reads the kit's libraries of the corner with the RVT
and LVT flavours and the two SRAM models, links the top's netlist with the
bank's netlist, reads the top's SPEF and the bank's SPEF of the corner once
for each instance (``read_spef -path u_bankN``), and then the committed
constraints of the mode. After the tree ``::clock_tree_built`` is set before
the constraints are read, so that the port budgets count from the mean
clock arrival, and the clocks are propagated. The SRAMs carry the 10%
derate of the bank's own constraints, since the top's constraints see the
bank only as its view. The six sessions take about a minute and a half at 4
threads for 292,078 timed cells.

A session fails on any of the following:

- a missing input, or a cell of the netlists without a timing view (fill,
  decap and tap cells aside);
- a set of bank instances other than ``u_bank0`` to ``u_bank7``;
- a driver with a load whose net is not annotated, counted for the top and
  for each bank instance;
- negative setup or hold slack;
- a worst path of the design that falls in none of the groups of section 4;
- a port register further from the mean clock arrival than 5% of the period
  or 30 ps, whichever is larger (47.1 ps in ``func``, 500 ps in ``shift``),
  or clocks that are ideal;
- a slew, capacitance or fanout violation.

Every session prints a ``FIGURE`` line for each figure and a ``PASS`` or
``FAIL`` line for each check. The reports of a session are in
``build/flat/MODE_CORNER/``, and the lines of all six in
``build/flat/summary.txt``.

2 Inputs
========

The inputs of ``flat-2`` are listed below.

=========== ================================================ ==========================================
Level       Netlist                                          Parasitics
=========== ================================================ ==========================================
Top         ``results/.../charr_llr/base/6_final.v``         ``6_final.spef`` of the same stage
Banks       ``build/llr_bank/views/llr_bank.v``              ``llr_bank_SS.spef``, ``_TT``, ``_FF``
=========== ================================================ ==========================================

In ``flat-1`` the top was ``build/charr_llr/placed.v`` with a SPEF that
``estimate_parasitics -placement`` wrote from ``3_place.odb``.

3 Results
=========

Setup, hold and electrical figures of ``flat-2`` are listed below. Setup
at SS and hold at SS and FF are the sign-off checks, and TT is given for
the record, though setup and hold are judged at every corner.

====== ====== ========== =========== ========= ================
Mode   Corner Setup WNS  Setup TNS   Hold WNS  Slew violations
====== ====== ========== =========== ========= ================
func   SS     -208.6     -27,102.1   +40.4     81
func   TT     +45.1      0           +20.9     16
func   FF     +132.7     0           +3.4      14
shift  SS     +273.8     0           +40.4     81
shift  TT     +458.8     0           +20.9     16
shift  FF     +561.7     0           +3.4      14
====== ====== ========== =========== ========= ================

Times are in ps. There is no capacitance or fanout violation at any corner.
The run fails on setup in ``func`` at SS and on slew at every corner. Every
other check passed. The slew violations are mostly in the crossbar
arbiters and on repair buffers of the top (``rebuffer6262/A`` at 494.6 ps
against 320 ps). Six of the 81 at SS are on input buffers inside the banks
(``u_bank4/input63/A``, 473.5 ps), which are driven from the top.

All bank nets are annotated. At the top, six drivers have no annotation,
all of them ``CON`` outputs of adder cells without a load
(``u_valley_finder._1228_/CON``), so there is no wire to extract. They are
counted and listed, not failed.

``flat-1`` passed setup and hold at every corner (37.5 ps and 36.1 ps in
``func`` at SS, hold 12.2 ps at FF) and failed on three checks that belong
to the placed stage: 42 tie-cell nets that the estimate leaves without
parasitics, 15 slew violations on the unbuffered ``scan_en`` net, and the
skew check, which cannot run on ideal clocks.

4 Crossings
===========

The worst slack of each group of paths in ``func`` is listed below. A path
belongs to the top where it starts at a port or at a register or clock gate
of the top, and to a bank where it starts inside one; the end is sorted
the same way. No path runs from one bank through the top into a bank.

==================== ============= ============= ============
Group                Setup at SS   Hold at SS    Hold at FF
==================== ============= ============= ============
Top to top           -208.6        +40.4         +3.4
Top to bank          -128.4        +134.7        +75.0
Bank to top          -104.1        +48.5         +21.9
Within a bank        +43.7         +41.4         +12.6
==================== ============= ============= ============

The worst path of each group at SS is given below
(``build/flat/func_SS/crossings.rpt`` holds the three worst of each).

::

   PATH  func SS top_to_top   setup -208.6 ps  g_crossbar[1].u_arbiter.out_beat[31]$_DFF_P_/QN -> g_crossbar[1].g_gap.u_gap.out_beat[31]$_DFF_P_/D
   PATH  func SS top_to_bank  setup -128.4 ps  g_crossbar[0].u_arbiter.out_beat[51]$_DFF_P_/QN -> u_bank0/in_data_q[51]$_DFF_P_/D
   PATH  func SS bank_to_top  setup -104.1 ps  u_bank0/cfg_data_q[19]$_DFF_P_/QN -> scan_out[1]
   PATH  func SS bank_to_bank setup   43.7 ps  u_bank0/g_lane[2].u_lane.region[0]$_DFF_P_/QN -> u_bank0/u_histogram.increment[57]$_DFF_P_/D

Both crossing directions miss setup. The path into ``u_bank0`` starts at
the crossbar arbiter registers, as does the worst path of the top. The
path out of ``u_bank0`` is the end of a scan chain, which in ``func`` has
94 ps of output budget at ``scan_out[1]``. Its part at the top, from the
bank's ``scan_out_1_buffer`` to the top's buffer of the same name, takes
682 ps through four repair buffers. Paths within a bank are 9.6 ps worse in setup than in the bank's own
sign-off (53.3 ps) and within 3 ps of it in hold (12.3 ps at FF there).

5 Port register skew
====================

The mean clock arrival over all registers of the flat design was 522.3 ps
at SS, 386.9 ps at TT and 309.4 ps at FF. The largest distance of a port
register from that mean is listed below for each group in ``func``. The top
has 2,578 port registers and each bank 216, as in the bank's own sign-off.

========= ======= ======= ======= ======= ======= ======= ======= ======= =======
Corner    Top     Bank 0  Bank 1  Bank 2  Bank 3  Bank 4  Bank 5  Bank 6  Bank 7
========= ======= ======= ======= ======= ======= ======= ======= ======= =======
SS        31.3    9.7     26.2    7.2     17.8    16.1    5.3     11.9    6.6
TT        28.7    8.1     24.4    7.6     17.8    14.4    10.4    13.1    8.2
FF        27.6    7.1     24.3    7.6     18.9    13.3    14.0    13.4    11.9
========= ======= ======= ======= ======= ======= ======= ======= ======= =======

Times are in ps, against the limit of 47.1 ps, and ``shift`` gives the same
figures. Every group passes. The top is the only group over 30 ps.

6 Flat against view-based slack
===============================

The top's sign-off report had no timing figures when ``flat-2`` ran, so
the view-based slack is that of the top's last ECO report, which times the
banks by their SS and FF views in one session
(``build/charr_llr/eco1/eco/eco.log``). That report gives setup for
the slow corner and one hold figure for both corners. The flat figure is
the worst of the groups that start or end at the top.

================ ============ ============== ==========
Check            Flat         By the views   Difference
================ ============ ============== ==========
Setup, SS        -208.6       -208.6         0.0
Hold, FF         +3.4         +0.2           +3.2
================ ============ ============== ==========

The worst setup path is the same register pair at both levels of view, so
the figures agree. The worst hold path is also the same (``ch7_data[8]``
into ``g_channel[7].u_skid.g_entry[1].entry[8]``), and only its input
delay moved. The budget counts from the mean clock arrival, which flat
timing takes over the banks' registers as well, and which was 3.2 ps later
(288.3 ps against 285.1 ps at FF). In ``flat-1`` both figures were equal to
the placed report of the top (37.5 ps and 36.1 ps).

7 Checks on bad inputs
======================

``make flat-timing-bad`` runs ``func`` at SS three times on the same
inputs. The committed constraints gave -208.6 ps of setup. A copy with
``set period 753`` in place of 941 (the period cut by 20%) gave -396.6 ps
and failed, which is the full 188 ps of the cut. A run with ``u_bank5``
left out of the SPEF list failed its annotation check for that bank only::

   FAIL  func SS: setup WNS -396.6 ps
   FAIL  func SS: u_bank5 has 14215 unannotated or partially annotated drivers u_bank5/_11466_/Y ...

The target fails unless both cases fail in this way and setup moves by at
least 150 ps. On ``flat-1``, before that comparison was added, the cut
period took setup from 37.5 ps to -150.5 ps.

8 Open points
=============

- The run fails: setup at SS in ``func`` misses by 208.6 ps at the top and
  by 128.4 ps and 104.1 ps on the crossings, and there are 81 slew
  violations at SS.
- The view-based hold figure is the worst over SS and FF, so the hold
  comparison at FF may mix corners. The top's sign-off run was in progress
  and was not read.
- The mean clock arrival is that of the sign-off helper that the
  constraints source. With no LEF read, the SRAMs are not marked as
  macros there and their 48 clock pins enter the mean, among about 32,000
  register clock pins.
- The port registers are found through the timing arcs, which do not
  follow case analysis, so ``shift`` checks the same registers as
  ``func``.
- Hold is checked at the scan inputs in ``func`` as well, where
  ``scan_en`` is held low. The worst hold path within a bank ends at such
  a pin (``u_bank3/u_histogram.increment[101]$_DFF_P_/SI``, 12.6 ps).
- Clock gating checks are timed with the data paths. Minimum pulse width,
  crosstalk, IR drop on delay and the slew limit at the clock pins were
  not checked.
- The SPEFs of the bank at the three corners come from one set of
  extraction rules, as the kit has only one.
