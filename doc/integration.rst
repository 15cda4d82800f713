..
   ==========================================================================
   integration.rst - hand-off views, supplies, clock, modes and targets
   ==========================================================================

=============================
CHARR-LLR Integration Notes
=============================

1 Deliverables
==============

CHARR-LLR is delivered to chip integration as one hard block,
``charr_llr``, that contains eight placements of the bank partition
``llr_bank``. ``make handoff`` fills ``build/handoff/`` with the views
listed below, and ``make handoff-check`` reads each of them back. What is
seen at the block's ports and registers is given in the CHARR-LLR Interface
Specification, and its floorplan in the CHARR-LLR Floorplan Note.

========================== ==================================================
View                       Content
========================== ==================================================
``charr_llr.gds``          Assembled block, the eight banks included
``charr_llr.lef``          Abstract of the block: outline, pins, obstructions
``charr_llr_SS.lib``,      Timing model of the block per corner, on its own
``_TT.lib``, ``_FF.lib``   propagated tree and extracted wires
``charr_llr.v``            Netlist of the routed block, the banks as
                           instances
``charr_llr_*.spef``       Parasitics of the routed block per corner
``llr_bank.*``             The same views of the bank partition
``constraints/*.sdc``      Constraints of both levels by mode, and the
                           bank's port budgets, with which the bank was
                           signed off, each with its reference register
                           named
``spare_cells.csv``        Every spare and tie cell of both levels, with its
                           level, instance, cell and location
``MANIFEST.json``          Each file with its checksum, the commit and the
                           tool versions
========================== ==================================================

Each timing view is written from the routed database in a session of its
own corner, and ``make handoff-compare`` times the top's Liberty in a
wrapper against the routed top itself: on 40 checks at port paths at SS
and FF the two differed by at most 4.0 ps (``top-route-25``). With several corners loaded in one session, the fast view took
the slow corner's clock-to-output, which hides hold violations at the next
level up. The views are written from the functional constraints with
``set_driving_cell`` passed over, because a port driver would add its delay
to every arc of the model. The project's constraints count port delays from the mean clock arrival
at the registers through a procedure of the sign-off installation. The
hand-off copies do not need it. ``scripts/handoff_sdc.tcl`` reads each
level's routed netlist and parasitics at SS, TT and FF in the timer, lets
the procedure pick the register nearest the mean arrival in the session of
each mode, and writes the constraints with that register named as the
reference pin of every port delay. The bank's port budgets are written into
its func and shift files, since the two modes can pick different
registers, and ``llr_bank.budgets.sdc`` is that of func. ``make
handoff-check`` reads every hand-off SDC in both programs with any file
outside the hand-off folder refused.

The memories of the bank (``fakeram_256x64`` and ``fakeram7_128x64``) come
with a typical timing view only. Their delays are derated by 10% at every
corner, and every figure that rests on them (the bank's timing at SS and FF,
its power and its static drop) is an estimate for the memories.

2 Pins and budgets
==================

The pins of the block are those of the CHARR-LLR Interface Specification,
section 2. The channel ports lie along the south edge, each channel over
its own eighth, the LLR output along the north edge, ``clk``, ``rst_n`` and
the register port on the west edge, and the scan ports on the east edge,
with ``scan_en`` at its middle. The port budgets at the block's pins are
those of the CHARR-LLR Design Specification, section 7.2 (channel ports
470 ps, LLR port 376 ps and register port 518 ps outside the block at SS),
which ``constraints/charr_llr.func.sdc`` gives. The block's own use of the
rest is signed off.

The bank's pins and their budgets are internal to the block. The budgets
are a contract between the two levels. They are fixed before the bank is
hardened and are not derived again from a top built on it. Those in force from
release 1.3 on, for each bus, the higher maximum and the lower minimum of
release 1.2's budgets and of the drafts of release 1.2's final top
(``top-route-60`` on ``bank-route-31``), but for ``in_data``, which keeps
release 1.2's 680 ps and -15 ps. ``make budget-contract`` writes them into
``constraints/llr_bank.budgets.sdc`` and the bank's sign-off configuration
from the two inputs kept in ``constraints/budgets/``. They are listed in
the CHARR-LLR Floorplan Note, section 5.

Each side pays for its own part of every crossing:

- The bank is hardened under the budgets as its port constraints. It pays
  for each maximum with the depth from its pin to its first register, and
  for each minimum with its own hold repair at its pins. The lower minimum
  of ``rst_n`` (-25 ps) is one that it repairs.
- The top pays for the same windows less a margin of 15 ps on each side.
  Its flow, from placement to the ECO on the routed layout, times the banks
  through budget views (``make bank-budget-views``,
  ``scripts/budget_view.py``). In a budget view each input pin asks for the
  budget's arrival window and each output gives the budget's clock to
  output. Every table of the bank's own view is moved so that it reads the
  budget at the bank's own port slews, clock slew and load, and it keeps
  its slope, so that a slow pin or a heavy load costs the top what it
  costs the crossing. No moved entry lies on the lenient side of the
  budget. The top's repair therefore sizes, buffers or delays its own
  paths until every bank pin lies within its window. The view carries the
  budget margin less the ECO's own margins (35 ps of setup and 10 ps of
  hold), plus a guard of 5 ps for the gap between the ECO's timing and
  that of the final layout.
- The tree's balance, the top's sign-off and every own timing check keep
  the bank's own views, and flat timing of both levels judges the
  crossings as built.

``make budgets-met`` checks both sides on the final layouts. The top's
arrival at every bank input and its requirement at every bank output,
counted from the bank's reference register at SS and FF in ``func`` and
``shift``, must lie within the budgets less the margins. The bank must meet
every maximum and minimum of the drafts that ``make port-budgets`` derives
from the final top. In ``shift`` the bank's scan inputs take 5 ns of the
10 ns period and its other ports 4 ns, since the first bank of each chain
takes its scan input straight from the top's scan port, which gives the
chip 4 ns.

3 Clock and reset
=================

The block has one clock, ``clk``, at 1.0625 GHz (941 ps) in ``func`` and
100 MHz (10 ns) in ``shift``. It enters at the middle of the west edge.
There is no other clock domain and no clock crossing. The constraints and
the sign-off configuration assume a ``BUFx2_ASAP7_75t_R`` driving ``clk``.
The block's registers are clocked after the edge at the pin by the
insertion delay of the block's Liberty, which grows with the input slew,
and the chip's tree must balance against it. In the views of release 1.4
(``top-route-71``), at an input slew of 20 ps, a rising edge reaches the
registers 376.7 to 524.9 ps after the pin at SS, 294.5 to 396.7 ps at TT
and 242.2 to 327.4 ps at FF. On the mean over every register, flat at SS,
the top's registers are clocked at 498.7 ps, and the mean of each bank's
registers lies from -18.6 to +7.7 ps of it (``make clock-arrival``). The aim of
400 ps for the top was not met and stands open in ``signoff/pending``.
Inside each bank a root clock gate stops the bank's tree while the bank has
no work (CHARR-LLR Design Specification, section 3.6).

``rst_n`` is asynchronous and active low, and must stay low for at least
two cycles of ``clk``. It is synchronized in two stages inside the block,
by a main synchronizer and one for each port group, and every flip-flop
that has a reset takes it synchronously, so the clock must run while
``rst_n`` is low. The reset takes effect at the second rising edge after
``rst_n`` falls, and the ports accept transfers again at most 8 cycles
after it rises (CHARR-LLR Interface Specification, section 7). The paths
from the pin to the twelve first synchronizer stages are bounded to one
functional period, measured from the pin, and have no hold check.

4 Supplies and static drop
==========================

The block has one supply pair, VDD and VSS. Its supply pins are the M7
straps of the top. The top's drop analysis assumes that the chip feeds them
from M8 straps in pairs, one VDD and one VSS, across the middle rows of the
banks, 24.48 um apart, at the positions that ``make top-feed-points``
writes into ``signoff/charr_llr.power.toml`` (CHARR-LLR Floorplan Note,
section 3.3). A chip grid that places its M8 straps elsewhere changes the
top's drop and must be analysed again.

The static drop is shared between the levels as the CHARR-LLR Design
Specification, section 5.2, gives it: at most 1.0% for a bank from the top's
M6 crossings to its cells and memories, and 1.5% for the top from its feed
points to those crossings. ``make ir-total`` adds the two sign-off results
rail by rail against the 2.5% of the requirements. The top joins each
bank's supply through a macro grid of its own, which connects the top's M6
straps to the bank's M5 straps wherever they cross. This follows the
per-macro grid connections of the IHP SG13G2 AMS chip template tutorial,
section 6.4.

5 Modes and scan
================

The block has two modes, selected by ``scan_en``. The constraints of each
level and mode are listed below.

=================================== ======== =================================
File                                Mode     Settings
=================================== ======== =================================
``constraints/charr_llr.func.sdc``  func     941 ps, ``scan_en`` at 0, port
                                             delays of the specification
``constraints/charr_llr.shift.sdc`` shift    10 ns, ``scan_en`` at 1, every
                                             port 4 ns outside the block
``constraints/llr_bank.func.sdc``   func     941 ps, the port budgets of
                                             ``llr_bank.budgets.sdc``
``constraints/llr_bank.shift.sdc``  shift    10 ns, every port 4 ns outside
                                             the bank, with the functional
                                             minimum of each bus
=================================== ======== =================================

Every file sets 28 ps of setup and 10 ps of hold uncertainty, derates of
5% on cells and nets, a ``BUFx2_ASAP7_75t_R`` driver on every input and
5 fF on every output. The bank's files add 10% on the memories' own
delays.

The block is full scan. ``scan_en`` high selects the scan input of every
flip-flop, opens every clock gate and holds the memories' chip enables
low, so that shifting cannot change their contents. The top has 16 chains.
Chain ``2b+j`` enters at ``scan_in[2b+j]``, runs straight into chain ``j``
of bank ``b``, and from that chain's output through a segment of the top's
scan cells near bank ``b`` to ``scan_out[2b+j]``. Each bank has two chains,
split west and east, of 1,354 and 1,353 cells. Each bank chain ends in a
lock-up latch (``DLLx1_ASAP7_75t_R``, open while the clock is low) on the
bank's ungated clock branch, so that its output changes at the falling edge
and holds for half a shift period into the top's segment, whose leaf clock
lies far from the bank's. The crossing into the bank has no latch, since
the data come from the block's own scan input port, launched outside the
block. The latches add no shift cycle. The order of the cells
within each chain follows the clock tree's leaves (CHARR-LLR Floorplan
Note, section 4.3). The scan flip-flops of the kit (``SDFH``) have QN as
their only output, so every cell of a chain inverts the data that pass
through it, and a pattern generator must account for the parity of each
cell's position. ``make scan-shift-top`` shifts every chain on the final
netlists of both levels.

6 Spare cells
=============

Both levels hold groups of spare cells for function changes that alter
metal layers alone: 18 groups in the bank and 61 at the top, each with an
inverter, a buffer, two-input NAND and NOR gates, AND-OR and OR-AND terms,
an XOR gate, an AND-OR cell that makes a multiplexer with the inverter, a
scan flip-flop and a tie cell, all of regular threshold
(``spare_cells.csv``). Every input, the flip-flops' clock pins among them,
is tied low by its group's tie cell, and every output is open, so the
spares only leak and the clock tree never reaches them. Their mix,
placement and distances are given in the CHARR-LLR Floorplan Note,
sections 1.4 and 2.4.

A change in the bank is made once in the bank's layout and reaches all
eight placements through its GDS and views. A change that uses a spare
cuts the inputs it needs from the tie net and joins them, and the output,
to the changed nets. A spare flip-flop's clock pin is joined to the nearest
clock leaf net of the registers whose enable it shares, and the change is
timed and its hold mended at the ECO like any other. The base layers,
fill and taps stay as they are.

7 Build and sign-off
====================

The repository builds with make from its own checkout, and ``make signoff``
runs the whole sequence below from an empty ``build/``:

1. ``final-bank bank-views``: the bank to GDS, its ECO and its views.
2. ``final-top``: the top on the bank's budget views to GDS, merged with
   the banks' GDS.
3. ``signoff run`` of ``signoff/llr_bank.toml`` and then of
   ``signoff/charr_llr.toml``, each recording its figures in
   ``runs/signoff.csv``.
4. The project's own checks on the final layouts: scan shift of both
   levels, the four-state reset check, both floorplan checks, SLVT share,
   idle power, added static drop, flat timing, the emit latency on the
   routed netlist, the budgets of both sides, the spare report and the
   testbench's runs under the bank port monitor.

It ends with one summary line a step in ``build/release/summary.txt`` and
fails if any step fails. The bank is signed off before the top, since the
top reads the bank's views. Each level's sign-off configuration includes
its locked limits, and ``signoff/pending``, where it exists, lists what
stays open, with its figure and cause.

8 Design rule caveat
====================

The kit's integrated clock gate cells (every ``ICG`` variant of the
ASAP7 library) break rule V0.S.1 of the kit's DRC deck even when one is
drawn alone in an empty layout. The block uses them at both levels, so a
chip's own DRC run will find V0.S.1 markers inside them. Sign-off's DRC
check counts V0.S.1 among the rule classes that stock blocks break too
(``drc_stock_markers``) and does not judge it. In release 1.0 sign-off's
sampled windows held 43 such markers in the bank (36 of 120 windows) and
418 in the top (272 of 1,360 windows), all inside clock gate cells, and a
second draw of the windows (``--seed 2``) gave 46 and 446. Outside the
clock gates release 1.0 had no marker of this rule. Release 1.1 copies its
clock gates next to their registers (CHARR-LLR Floorplan Note, section 4),
and sign-off's windows of its first build held 147 V0.S.1 markers in the
bank and 1,051 in the top. The release layouts, with fewer copies at the
top, hold 147 in the bank and 432 in the top (sign-off's default
draw of windows); these were counted, not located, and the chip team
should expect a like number per clock gate across the block.
