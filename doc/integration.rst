..
   ==========================================================================
   integration.rst - hand-off views, supplies, modes and build targets
   ==========================================================================

=============================
CHARR-LLR Integration Notes
=============================

1 Deliverables
==============

CHARR-LLR is delivered to chip integration as one hard block,
``charr_llr``, that contains eight placements of the bank partition
``llr_bank``. The block is handed over with the views listed below. What
is seen at its ports and registers is given in the CHARR-LLR Interface
Specification, and its floorplan in the CHARR-LLR Floorplan Note.

====================== ================================= ==================
View                   Content                           State
====================== ================================= ==================
GDS                    Assembled block, banks included   built
                                                         (``make final-top``)
Abstract LEF           Outline, pins, obstructions       planned
Liberty                One view per corner (SS, TT, FF)  planned
Netlist                Verilog of the routed block       built
SPEF                   Parasitics per corner             one extraction
                                                         built by the flow;
                                                         per corner planned
Constraints            ``func`` and ``shift`` SDC        in ``constraints/``
Port budgets           CHARR-LLR Design Specification,   written
                       section 7.2, and CHARR-LLR
                       Floorplan Note, section 5
Floorplan note         CHARR-LLR Floorplan Note          written
====================== ================================= ==================

The top level has been taken through placement only, so its views are not
built yet, and the Makefile has no target for them. The bank's views are
built as section 2 describes, and the top's will be written the same way.

2 Bank partition hand-off
=========================

The bank is hardened once and handed up to the top as a macro. Its views
follow the method of the IHP SG13G2 AMS chip template tutorial, section
5.6, which hands a hardened block up as an abstract, a timing library, a
netlist and its GDS. They are written from the bank's routed database,
each corner in a session of its own. With several corners loaded in one
session, every view took the clock-to-output of the slow corner, which
hides hold violations at the top. The views are listed below.

=================================== =========================================
File in ``build/llr_bank/``         Content
=================================== =========================================
``views/llr_bank.lef``              Abstract with the occupied layers
                                    covered, written in the SS session
``views/llr_bank_SS.lib``,          Timing model per corner, on the bank's
``_TT.lib``, ``_FF.lib``            own propagated tree and extracted wires
``views/llr_bank_SS.spef``,         Parasitics of the routed bank per
``_TT.spef``, ``_FF.spef``          corner
``views/llr_bank.v``                Netlist without taps and fillers
``final.gds``, ``final.def``        Layout of the finished bank
=================================== =========================================

The timing models are written from the bank's functional constraints with
``set_driving_cell`` passed over, because a port driver would add its
delay to every arc of the model. The top supplies its own drivers. The
first placements (``top-place-1`` to ``top-place-4``) used views written
from the placed bank of ``bank-place-1``, with estimated wires and ideal
clocks. From ``top-route-7`` on, the top is built and signed off on the
views of the routed bank (``bank-route-8``), each corner written in a
session of its own.

3 Supplies
==========

The block has one supply pair, VDD and VSS. Its supply pins are the M7
straps of the top, and it assumes a chip-level M8 grid that feeds them
(CHARR-LLR Design Specification, section 5.1). The top joins each bank's
supply through a macro grid of its own, which connects the top's M6 straps
to the bank's M5 straps wherever they cross. This follows the per-macro
grid connections of the IHP SG13G2 AMS chip template tutorial, section
6.4. Inside each bank every memory has its own connection from its M4
supply pins to the M5 straps. The strap positions that a bank needs are
given in the CHARR-LLR Floorplan Note, section 3.2.

4 Clock, reset and modes
========================

4.1 Clock
---------

The block has one clock, ``clk``, at 1.0625 GHz (941 ps) in ``func`` and
100 MHz (10 ns) in ``shift``. There is no other clock domain and no clock
crossing. The sign-off configuration assumes a ``BUFx2_ASAP7_75t_R``
driving ``clk``.

4.2 Reset
---------

``rst_n`` is asynchronous and active low, and may fall and rise at any
time. It is synchronized in two stages inside the block, and every
flip-flop that has a reset takes it synchronously, so the clock must run
while ``rst_n`` is low. The reset takes effect at the second rising edge after ``rst_n``
falls, and the ports accept transfers again at most 8 cycles after it
rises (CHARR-LLR Interface Specification, section 7). The path from the
pin to the first synchronizer stage is bounded to one functional period,
measured from the pin, and has no hold check.

4.3 Modes
---------

The block has two modes, selected by ``scan_en``. The constraints of each
level and mode are listed below.

=================================== ======== =================================
File                                Mode     Settings
=================================== ======== =================================
``constraints/charr_llr.func.sdc``  func     941 ps, ``scan_en`` at 0, port
                                             delays of the specification
``constraints/charr_llr.shift.sdc`` shift    10 ns, ``scan_en`` at 1, every
                                             port 4 ns outside the block
``constraints/llr_bank.func.sdc``   func     941 ps, every port 565 ps
                                             outside the bank
``constraints/llr_bank.shift.sdc``  shift    10 ns, every port 4 ns outside
                                             the bank
=================================== ======== =================================

Every file sets 28 ps of setup and 10 ps of hold uncertainty, derates of
5% on cells and nets, a ``BUFx2_ASAP7_75t_R`` driver on every input and
5 fF on every output. The bank's files add 10% on the memories' own
delays, because the memory models come with a typical view only. Port
delays count from the mean clock arrival at the registers, through a
procedure of the sign-off installation, which must therefore be present
where the constraints are read. In ``func`` the top's scan ports carry no
data and are timed over the whole period. In ``shift`` the functional
ports carry nothing and take the 4 ns of the scan ports, so that no path
is left untimed.

5 Scan
======

The block is full scan. ``scan_en`` high selects the scan input of every
flip-flop, opens every clock gate and holds the memories' chip enables
low, so that shifting cannot change their contents. The top has 16 chains.
Chain ``2b+j`` runs from ``scan_in[2b+j]`` through a segment of the top's
scan cells near bank ``b``, then through chain ``j`` of bank ``b``, and
leaves at ``scan_out[2b+j]``. Each bank has two chains, split west and
east, of 1,353 and 1,354 cells in ``bank-place-1``. The top's cells are
shared among the banks by distance, with no chain taking more than 1.2
times an even share. The first stage of the reset synchronizer never ends
a chain.

The scan flip-flops of the kit that the flow uses (``SDFH``) have QN as
their only output, so every cell of a chain inverts the data that pass
through it. A bit shifted
in at ``scan_in`` arrives at a cell after as many inversions as there are
cells before it, and a pattern generator must account for that parity.
The chains are stitched after placement, so they exist only in the placed
netlist. No scan shift simulation through the chains is recorded yet.

6 Build targets
===============

The repository builds with make from its own checkout. The targets are
listed below.

========================= ====================================================
Target                    Result
========================= ====================================================
``synth-bank``            Bank netlist at the slow corner
``place-bank``            Bank floorplan, grid, placement and scan chains,
                          with its placed report and DEF
``cts-bank``              Bank clock tree
``route-bank``            Bank routing, antenna repair and fill
``eco-bank``              Timing ECO on the routed bank, with extraction
``final-bank``            Bank GDS and DEF
``bank-views``            Bank LEF, Liberty and SPEF per corner, netlist
``equivalence-bank``      Placed, scan-stitched bank netlist against the RTL
                          with ``scan_en`` at 0
``synth-top``             Top netlist, with the banks as cells of their SS
                          view
``place-top``             Top floorplan, grid, placement and repair, with its
                          placed report and DEF
``early``                 Early sign-off of both placed levels
``check-floorplan``       Bank layout against the floorplan and scan targets
``check-floorplan-top``   Top layout against the same targets
``check-floorplan-bad``   The bank check on a faulty copy, which must fail
``pictures``              Pictures of both placed levels
``clean-bank``,           Removal of a level's build folder
``clean-top``
========================= ====================================================

``make all`` places both levels. There is no target yet for the top's
clock tree, routing and views, for the assembled GDS, or for a complete
sign-off run.

7 Sign-off configurations
=========================

Each level has a sign-off configuration in ``signoff/``, which includes
the level's locked limits. The bank is signed off before the top, since
the top reads the bank's views. The configurations are listed below.

================== ==============================================================
Configuration      Content
================== ==============================================================
``llr_bank``       Limits of 48,000 cells, 1.0% static drop and routing to M5.
                   Modes ``func`` and ``shift`` with their SDC. The two memories
                   with the project's simulation models. Scan inserted in
                   layout, with ``scan_en`` held at 0. Port budgets of 565 ps in
                   ``func`` and 4 ns in ``shift``.
``charr_llr``      Limits of 34,000 cells, 1.5% static drop, routing to M7, the
                   port delays of the specification and the goals of
                   ``slot_cycles`` (at most 288) and ``emit_latency`` (at most
                   10). The bank as a macro with its LEF, GDS and SS, TT and FF
                   Liberty. Scan inserted in layout. The scan ports over the
                   whole period in ``func``, the functional ports at 4 ns in
                   ``shift``, and drivers for ``clk`` and ``rst_n``.
================== ==============================================================

Neither level is signed off. The early runs in the run records
(``bank-place-1`` and ``top-place-4``) failed in their sdc check, before
the configurations gave the port environment that the locked limits leave
open. No later sign-off run is recorded.
