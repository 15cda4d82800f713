..
   ==========================================================================
   specification.rst - CHARR-LLR design, floorplan, power and clocking
   ==========================================================================

==================================
CHARR-LLR Design Specification
==================================

1 Design
========

1.1 Function
------------

CHARR-LLR builds the soft-decision LLRs that the LDPC decoder of an
8-channel TLC SSD controller uses after a codeword has failed hard decode.
Firmware then rereads the codeword's wordline. The target page is read at
its hard threshold and at two soft strobes, and the two sibling pages are
read hard. The eight flash channel controllers deliver these five read
planes as 64-cell beats, in any order and interleaved with other
codewords.

The block stores the beats of a codeword in one of three slots, so that a
slot can fill while another is being emitted. When firmware requests the
emission of a complete slot, the five read bits of each cell are mapped to
a 5-bit voltage region through a map chosen by page type, and the region
is looked up in the source die's 32-entry table of 4-bit LLRs. The LLRs
leave the block as 512-bit words of 128 cells. At the same time the cells
are counted by region into 32 bins, and after the emission a valley finder
proposes re-centered read thresholds for the die. What is seen at the
ports and registers is given in the CHARR-LLR Interface Specification, and
is not repeated here.

1.2 Levels and sizes
--------------------

The block is built in ASAP7 at 1.0625 GHz, a period of 941 ps, as two
levels. The bank partition ``llr_bank`` is hardened once and placed eight
times (``u_bank0`` to ``u_bank7``), and the top ``charr_llr`` holds the
logic that is shared. Each bank holds one eighth of every slot. The sizes of
the two levels are listed below. The synthesized counts are in RVT and LVT
cells, without the scan cells and buffers that layout adds, and the placed
counts are those of the routed layouts that were signed off
(``bank-route-31`` and ``top-route-60``, release 1.2), with the tree,
repair and hold buffers and without fill.

================ ====== ========== =========== ========= ========= =========
Level            Copies Estimate   Synthesized Placed    Ceiling   Run
================ ====== ========== =========== ========= ========= =========
``charr_llr``    1      17,000     26,980      37,325    34,000    top-route
                                                                   -60
``llr_bank``     8      24,000     10,643      12,237    48,000    bank-route
                                                                   -31
Total                   209,000    112,124     135,221
================ ====== ========== =========== ========= ========= =========

Each bank also holds five ``fakeram_256x64`` and one ``fakeram7_128x64``,
48 macros in all. The estimates are those of the requirements, made before
the logic was written, and the ceilings are twice the estimates, applied to
the synthesized netlist. At 16 lanes, the top of the accepted range, the
bank synthesizes to about 10,700 cells, less than half of its estimate,
since the slot data and the tables sit in its six memories, which the cell
count leaves out. The top synthesizes to about 27,000 cells, one and a half
times its estimate and within its ceiling, since the output gather, the out
buffer and the channel skids hold 512-bit and 64-bit words in flip-flops.
As placed, the whole block has 137,941 cells against the 209,000 of the
requirements. The top's count leaves out its eight bank instances.

1.3 Lane count
--------------

The parameter ``LANES`` is the number of cells that a bank converts per
cycle. It sets most of the logic of a bank, since each lane has its own
region map lookup, LLR table lookup and histogram decode. A bank places 16
cells in each output word, so ``LANES`` must divide 16, and the
requirements accept 8 to 16. Only 8 and 16 are therefore legal.

At 16 lanes the eight banks give 8 x 16 = 128 cells per cycle, which fills
one 512-bit output word per cycle and uses the full rate of the output
port. A slot of 36,864 cells is then emitted in 36,864 / 128 = 288 cycles,
or 271 ns. At 8 lanes a bank needs two cycles per output word, and a slot
takes 576 cycles.

``LANES`` is 16, and ``ID`` reports it (CHARR-LLR Interface Specification,
section 6.2). The rule was to keep whichever of 16 and 8 brings the bank
nearest the planned 24,000 cells. The first synthesis at 16 lanes gave
10,707 cells (``bank-place-1``). At 8 lanes the lane logic halves, so the
bank can only move further from the estimate, and 8 lanes was not
synthesized.

2 Data organization
===================

2.1 Beats and banks
-------------------

The tag of a beat names its slot, plane and beat index, as given in the
CHARR-LLR Interface Specification, section 3.1. A plane of a slot is
36,864 / 64 = 576 beats. Beat ``k`` goes to bank ``k mod 8`` (tag bits
2:0), where it is local word ``k div 8``. Each bank therefore holds 576 /
8 = 72 words per plane and 5 x 72 = 360 words per slot, which is the count
at which it reports the slot full. The crossbar passes the bank the slot,
the plane and the local word (``in_slot``, ``in_plane``, ``in_word``) in
place of the tag.

2.2 Memories and address map
----------------------------

The memories of one bank are listed below.

===================== =========== ============================= ============
Memory                Size        Contents                      Words used
===================== =========== ============================= ============
``fakeram_256x64``    5 macros    One read plane of all three   216 of 256
                                  slots, 64 cells per word
``fakeram7_128x64``   1 macro     LLR tables of 64 dies         128 of 128
Region maps           480 bits    Three page types, 32 entries  flip-flops
                                  of 5 bits
Active map and table  288 bits    Copies used by the running    flip-flops
                                  emission
===================== =========== ============================= ============

A beat is written to its plane's macro at address ``72*slot + word``, so
the three slots take addresses 0 to 215 and 40 words stay unused. Each die
has two table words of sixteen 4-bit entries, at addresses ``2*die`` and
``2*die+1``. The macros are reached only through the wrappers
``sram_256x64`` and ``sram_128x64``, which also gate each macro's clock
with its chip enable. The kit's simulation models of these macros are not
usable (one ORs each write into the old data and the other is empty), so
the project carries its own.

Table and map writes are broadcast to all eight banks. The table macro has
no write mask and the register port carries 32 bits, so a bank keeps the
last low half it received and writes the whole 64-bit word when the high
half arrives. At the start of an emission each bank reads the die's two
table words and copies them, with the region map of the slot's page type,
into the active registers (32 x 5 + 32 x 4 = 288 bits). Configuration
writes may therefore arrive at any time and take effect from the next
emission. The configuration broadcast must reach the banks no later than a
start command sent at the same acknowledge, so that a write acknowledged
before an ``EMIT`` is in force for it. A table write that reaches the
macro in one of the two cycles in which a start reads it waits in a
one-entry register and is written in the next free cycle.

2.3 Output order
----------------

Output word ``w`` takes 16 cells from each bank. Bank ``b`` fills lanes
``16b`` to ``16b+15`` with segment ``w mod 4`` of its local word ``w div
4``, so each bank reads a word from its plane macros once and emits it
over four cycles. The resulting cell order is part of the decoder
interface and is given in the CHARR-LLR Interface Specification, section
5.2. The top is built for 16 lanes only. The 8-lane setting exists in the
bank alone, which then sends half a segment per cycle (CHARR-LLR Interface
Specification, section 8.3).

3 Operation
===========

3.1 Ingress and crossbar
------------------------

Each channel has an input buffer of three entries and a head register at
the south edge. ``chN_ready`` is a register, gated by the channel's own
reset (section 3.6). A beat is checked in the cycle in which it is
accepted, against the drop rules of the CHARR-LLR Interface Specification,
section 3.2. A beat with a bad slot, plane or beat index, or for a slot
that is not open, is dropped there and takes no entry. Every waiting beat
carries a flag that is cleared in the first cycle in which its slot is not
open, and stays clear if the slot is opened again. A beat whose flag is
clear is dropped when it reaches the head register, which costs its
channel one cycle. A channel therefore holds at most four kept beats, and
accepts one beat per cycle with any mix of kept and dropped beats. Every
drop is counted in ``ERROR_COUNT``, and a channel can drop two beats in one
cycle, one at acceptance and one at the head.

The bank that a beat asks for is decoded when the beat is written, and
each channel registers the requests of its head beat and of its oldest
waiting beat. For each bank, a round-robin arbiter in the south strip below
the bank's column registers its grant. A channel whose head was granted in
the previous cycle is represented by its second request, so a channel
can be granted in consecutive cycles. The registered grant selects the
head beat into the bank's beat register, and a beat for a north-row bank
is registered once more in the channel between the rows. Each arbiter
registers its bank's ``in_ready``, so up to four beats chosen before the
registered ready fell still reach the bank. A bank accepts one beat per
cycle, so the eight channels can deliver at most eight beats per cycle in
total.

A bank writes beats into its plane macros from a small write buffer in any
cycle in which the emission does not read the macro. An emission reads all
five plane macros together, once per local word, which is one cycle in
four at 16 lanes. A bank lowers ``in_ready`` when its buffer could not
absorb the beats already chosen for it, allowing for the register delay of
the ready (CHARR-LLR Interface Specification, section 8.1). Duplicate
beats are not detected.

A slot is 5 x 576 = 2,880 beats, or 360 per bank. Each bank also spends 72
cycles per slot on emission reads, in which it cannot write. With the
crossbar evenly loaded, the sustained rate is therefore at most one slot
per 360 + 72 = 432 cycles. The block emits a slot in 288 cycles, but the
sustained rate is set by ingress.

3.2 Slot sequence
-----------------

The slot states and the outcome of each command in each state are given in
the CHARR-LLR Interface Specification, section 4. The sequencer in the
west strip carries them out as follows. The sequencer registers the type
and fields of a command before it decides the outcome, so that the write
data bus stays out of the decision path. The acknowledge comes one cycle
later for it. The emission latency of section 3.3 does not change, since
it is counted from the acknowledge.

``SLOT_OPEN`` is accepted only for a FREE slot, and is refused as NOT_FREE
otherwise. The sequencer records the die, page type and codeword id, sends
a clear command for the slot to all banks, and acknowledges once each bank
has cleared its word count for the slot. Each bank counts the words that
it writes for each slot and raises ``slot_full[s]`` at 360. The sequencer
marks a slot COMPLETE when all eight banks report it full. Because a bank
counts a word only when it is written, beats still in flight are covered
by the same rule.

``EMIT`` is accepted only for a COMPLETE slot while no slot is EMITTING,
and the slot then becomes EMITTING. The emission ends, and the slot
becomes FREE, only when all of the following have happened:

- the decoder has taken the last LLR word of the slot, which leaves the
  output buffer empty
- the eight histograms have been read out and reduced
- the entry of the die in the proposal table has been written

An ``EMIT`` is refused as BUSY until then. Every emission therefore starts
with an empty output buffer, which the latency of section 3.3 relies on.
With ``llr_ready`` held high the last word is taken at cycle 8 + 287 =
295.

Unless the decoder stalls, the histogram path decides when the slot becomes
FREE. Each bank counts the last word into its histogram at the edge at
which the word enters the bank output register. The gather register and the
output buffer head follow, so the decoder takes the word no sooner than two
cycles after the bank output register first holds it. Take cycle 0 as the
cycle in which the decoder takes it with ``llr_ready`` held high. The word
is then in the bank output register in cycle -2, and the banks send their
32 bins in cycles 0 to 31. The reduction adds four registers, the valley
finder two (the end of the scan and the proposal write) and the sequencer
three (its input register, the flag of the written proposal and the slot
state), so the slot is FREE in cycle 31 + 4 + 2 + 3 = 40. After a stall the
decoder takes the last word later against the histogram, so the slot is
FREE sooner after the take, but not before cycle 4, since the take passes
the output buffer's flag and two registers of the sequencer before it
reaches the slot state. The 48 cycles of the CHARR-LLR Interface
Specification, section 4.1, leave 8 cycles for a register added in the
readout or the reduction.

``SLOT_ABORT`` moves an OPEN or COMPLETE slot to ABORTING and is refused
as IN_EMISSION for an EMITTING slot. From the acknowledge on, beats of
the slot are dropped at acceptance, and beats that were waiting in the
channel buffers are dropped at the heads (section 3.1). The slot is
ABORTING two cycles after the decision. The last beat granted before then
is in its bank's port register five cycles after the decision. The
sequencer issues the clear two cycles after the slot became ABORTING, so
that the clear reaches the bank port registers no earlier than seven cycles
after the decision, behind every beat already granted. On the clear each
bank drops the beats of that slot still in its write buffer, sets the
slot's count to zero and clears ``slot_full`` for it. The sequencer then
waits eight cycles for ``slot_full`` to settle, and the slot becomes FREE
within 64 cycles of the acknowledge even when commands delay the clear. A
beat accepted before an abort is thus never counted toward a later use of
the slot.

3.3 Emission pipeline and latency
---------------------------------

The sequencer broadcasts a start command with the slot, page type and die,
and all banks run the same pipeline from it in lockstep. The first word
therefore reaches the output at the same cycle from each bank. The schedule
is given below. Cycle 0 is the cycle in which ``reg_ack`` accepts
the ``EMIT``, and each row names the register whose output is valid in
that cycle.

===== =========================== ========================== ============
Cycle Register                    Logic in the cycle before  Placed in
===== =========================== ========================== ============
0     start register              acceptance                 west strip
1     start broadcast register    wire                       top
2     bank command port register  wire                       bank
3     macro outputs (``rd_out``)  plane and table word 0     bank
                                  reads
4     plane word register, table  table word 1 read          bank
      word 0 register
5     region register, table      lane-group select, region  bank
      register complete           map lookup
6     bank output register        LLR table lookup           bank
7     gather register             wire                       between rows
                                                             or north
                                                             strip
8     output buffer head,         wire                       north strip
      ``llr_valid`` high
===== =========================== ========================== ============

The budget adds up as two cycles to reach the banks, two for the macro
read and its capture, one each for the region and LLR lookups, and two to
gather the word at the north edge, eight cycles in all. Against the limit
of 10 cycles this leaves two cycles, which can absorb an extra register in
the broadcast or the gather if placement calls for one. Every run of the
testbench on the RTL gave an ``emit_latency`` of 8 (``rtl-bench-first``).

Each plane macro is read once per local word, and the data are captured in
a 5 x 64-bit plane word register in the following cycle. The lane-group
select works from this register, so the macro is free for ingress writes
in three cycles of four (seven of eight at 8 lanes), and a write can never
change a word that is still being emitted. The two lookups between the
plane word register and the bank output register are sixteen 32-way
selections each, and each has a cycle to itself. From the command port to
its output register a bank takes the 5 cycles of the CHARR-LLR Interface
Specification, section 8.3.

3.4 Output flow control
-----------------------

The output buffer in the north strip has four entries of 528 bits (512
bits of LLRs and the 16-bit tag). ``llr_ready`` only pops the buffer and
does not stop the pipeline directly. The pipeline is stopped by a hold
derived from the buffer's credit, which is its free entries less the words
that are already past the point where the hold acts. Every emission starts
with an empty buffer (section 3.2), so the first words of a slot always
find room and ``llr_valid`` rises at cycle 8 whether or not the decoder is
ready.

The hold is registered in the north strip and again at each bank's
``emit_hold`` port, and the bank's emission stages act on the port
register. The gather registers in the top act on a copy of the north strip
register delayed by one more register. All emission stages in the banks
and in the top therefore freeze and resume at the same clock edge, and no
word is lost or repeated. With ``llr_ready`` held high the buffer holds at
most one word and the output runs at one word per cycle.

A plane macro read whose data arrive in a frozen cycle is lost, because the
plane word register still serves the previous word. The bank issues the
read again in the first cycle that is not frozen, and the stages behind
take one empty cycle. The plane stage is then empty, so the data of the
repeated read are taken into the plane word register in the next cycle
even if that cycle is frozen. A read is therefore repeated at most once,
and no pattern of the hold can stop an emission. No read is made while
frozen, so ingress writes go on through a long hold, and two plane reads
never come in consecutive cycles. The table reads of an emission start do
not depend on the hold, since the active table registers load in the first
and second cycles after the start whatever the hold.

3.5 Histogram and valley finder
-------------------------------

The histogram branch leaves the pipeline at the region register and does
not lengthen the LLR path. In each bank it decodes each lane's region into
32 one-hot bits, counts the ``LANES`` bits of each bin, and adds the count
into a 13-bit bin counter. A bank sees 36,864 / 8 = 4,608 cells per slot,
which 13 bits hold. When the last word has passed the branch, the banks
send their 32 bins on ``hist_count`` in 32 cycles, in lockstep and without
regard to the hold. The top adds the eight streams into 16-bit bins, which
hold the 36,864 cells of a slot. At the clock edge at which the slot leaves
EMITTING, the bins are copied into the registers that ``HISTOGRAM`` reads.

When the start command is broadcast, the valley finder copies the die, the
page type and that page type's four windows. It scans the 32 bins as they
are summed, for each enabled window, and writes the offsets into the die's
entry of the 64-entry proposal table. The windows, the tie rule and the
offset format are given in the CHARR-LLR Interface Specification, section
5.4. The slot stays EMITTING until this write is done. The finder works
only from its copy, so a change to the slot registers cannot redirect the
write.

3.6 Reset, scan and clock gating
--------------------------------

``rst_n`` is synchronized in two stages in the west strip. The
synchronized reset reaches each bank through one register in the top and
the bank's own port register, so the banks enter and leave reset two
cycles after it. The top's logic does not take the synchronized reset
directly. Each port group has its own registered copy, placed at the port,
which resets the logic behind the port and gates its ready, acknowledge or
valid output. The port groups and their copies are listed below.

=========================== ======================== =======================
Port group                  Reset copy               Output gated
=========================== ======================== =======================
Channel ``N``               ``channel_reset_n[N]``   ``chN_ready``
Crossbar and row gap        ``crossbar_reset_n``     none
Register port, sequencer,   ``west_reset_n``         ``reg_ack``
broadcast
Gather, output buffer,      ``north_reset_n``        ``llr_valid``
histogram, proposals
Bank ``b``                  ``bank_reset_n[b]``      none (bank in reset)
=========================== ======================== =======================

Each copy of the top is the second stage of a synchronizer of its own
(``port_reset_sync``), and no first stage drives more than its second
stage. Each first stage samples ``rst_n`` through its own wire, so a copy
enters reset within one cycle of the main synchronized reset. A release
register, fed by the main synchronizer, holds every copy in reset until the
cycle in which the banks leave it, so every copy leaves reset in the same
cycle. No port therefore accepts a transfer while the logic behind it is
still in reset. The minimum low time of ``rst_n`` makes every first stage
see the reset. That low time and the timing seen at the ports are given in
the CHARR-LLR Interface Specification, section 7.

The design is full scan with the kit's scan flip-flops. These have no
asynchronous reset, so every flip-flop has either a synchronous reset or
none. Each bank has two chains, and each ends in a lock-up latch that is
open while the clock is low, so that a bank's scan output changes half a
cycle after the edge that shifts it. The top has sixteen chains. Top chain
``2b+j`` enters at ``scan_in[2b+j]``, passes through chain ``j`` of bank
``b`` and then through a segment of flip-flops in the top. In ``shift``
the clock runs at 100 MHz, ``scan_en`` opens every clock gate, and the
macros' chip enables are held low so that shifting cannot disturb their
contents.

Registers are clock-gated by group, as follows:

- each bank port group and each crossbar and gather pipeline register, by
  its valid
- the lane pipeline, the histogram counters, the region maps and the
  active table register in each bank
- the channel input buffer entries and head registers, the output buffer
  entries and the proposal entries in the top
- each macro, by its chip enable

In each bank the leaf gates behind the port registers take their clock
from one root gate (``u_root_gate``) at the bank's clock pin. The three
port gates and six registers stay on the ungated clock, as listed below.

=========================== ==============================================
Register or gate            Content
=========================== ==============================================
``rst_q``                   bank reset port register
``hold_q``                  emission hold port register
``in_valid_q``              beat valid port register
``cmd_valid_q``             command valid port register
``cfg_valid_q``             configuration write valid port register
``u_config.table_pending``  LLR table write waiting for a free cycle
``u_in_gate``               beat port registers, enabled by ``in_valid``
``u_cmd_gate``              command port registers, enabled by
                            ``cmd_valid``
``u_cfg_gate``              configuration port registers, enabled by
                            ``cfg_valid``
=========================== ==============================================

The root's enable is the OR of the enables of the 52 leaf gates under it,
and nothing else. A leaf gate's latch stays transparent while the root
holds its clock low and closes at the same rising edge as before. Every
gated clock therefore keeps the edges that it would have on the clock pin,
and no enable has to open ahead of its beat, command or table write. Every
port group is captured on the ungated branch, so that the top matches one
insertion delay per port, and no port pin reaches the root's enable, which
is due earlier in the cycle than the port registers' data. The gates behind
the ports open on the registered valids.

The root gate reduces the idle power. In the idle power run of release
1.0 (``make idle-power`` on ``bank-route-14`` and ``top-route-25``), each
bank drew 0.5345 mW in idle. Of this, 0.5232 mW was taken by the clock
tree, which runs from the bank's clock pin through 41 buffers to 61 sinks
(the 55 leaf gates and the 6 ungated registers), and 8.7 uW by the
registers. The eight banks gave 4.28 mW of the 9.15 mW idle, which was
13.6% of the workload's. With the root gate closed, only the bank's tree
up to the root, the three port gates and the six registers toggle.

``scan_en`` drives the test enable of the root as of every other gate, and
the root is open throughout shift. The root has no reset term of its own.
A leaf gate that is open during the bank's reset opens the root as well,
so the root changes no register's clock during reset. That every leaf
enable under the root implies the root's and the root's implies one of
them, that no beat, command or table write meets a closed port gate and
that ``scan_en`` opens the root are proved on the bank's RTL (``make
clock-gate-proof``). A fault that holds the root open changes no register's
edges and so cannot be seen by the testbench or by scan capture. Only
the idle power shows it.

With no traffic, the top's clock tree up to its gates and its ungated
registers, and in each bank the clock up to the root gate, the port gates
and the six ungated registers toggle. The idle limit compares the
standard-cell power of the idle run, clock trees included and macros left
out, with the standard-cell power of the sustained workload, each summed
over the top and all eight banks. The ratio must be at most 15%.

4 Floorplan
===========

4.1 Outlines
------------

The bank outline is sized for a utilization of 54% at the floorplan,
counted as standard-cell area (with the scan cells that replace the
flip-flops) and macro area over the core area. The plan sized it from the
estimate of 24,000 cells at 0.125 um2 each. The flow sizes it from the
synthesized netlist instead, and the smaller netlist gave a smaller bank.
The top is a 1.2:1 rectangle around two rows of four banks, with strips
for its own logic on the west, south and north sides and channels between
the banks. The planned and built outlines are listed below.

========================== ================ ===================== ================
Figure                     Planned          Built                 Run
========================== ================ ===================== ================
Bank die                   86 x 148 um      77.76 x 142.56 um     ``bank-place-1``
Bank utilization           54%              54.00%                ``bank-place-1``
Top die                    395 x 330 um     399.60 x 332.64 um    ``top-place-9``
Gap between bank columns   12 um            8.64 um               ``top-place-9``
Gap between bank rows      12 um            4.32 um               ``top-place-9``
========================== ================ ===================== ================

The arithmetic behind the built outlines, the placement of macros, banks
and pins, and the channels are given in the CHARR-LLR Floorplan Note.

4.2 Top organization
--------------------

The banks stand in two rows of four in orientation R0. Column ``c`` holds
bank ``2c`` in the south row and bank ``2c+1`` in the north row, so the
LLR outputs of column ``c`` reach the north edge directly above it and
``llr_data[128c+127:128c]`` runs in lane order from west to east.

The logic of the top stands in three strips around the array and in the
channel between the rows. The west strip holds the register port, the
register file, the sequencer, the broadcast and the reset synchronizer. The
south strip holds the channel input buffers, the arbiters and the beat
registers of the crossbar. The north strip holds the gather registers of
the north row, the output buffer, the histogram reduction, the valley
finder and the proposal table. The channel between the rows holds only the
row gap registers of the crossbar and the gather registers of the south
row. The channel ports lie on the south edge in channel order, the LLR
output on the north edge, the register port on the west edge and the scan
ports on the east edge. The banks route on M1 to M5 and the top on M1 to
M7.

5 Power grid
============

5.1 Structure
-------------

Each bank has M1 and M2 rails along its cell rows and vertical M5 straps
over the whole outline, and the M5 straps are its supply pins. Every macro
has its own connection from its M4 supply pins up to the M5 straps that
cross it, so that no macro draws its current through the cell rails. The
top adds horizontal M6 and vertical M7 straps over the whole die, and
joins M6 to the M5 straps of each bank wherever they cross.

The pitch and offset of the M6 straps over a bank are part of the bank
interface. The drop analysis of the bank is fed only at the crossings of
its M5 straps with those M6 straps. The strap metal between a crossing and
the load is then in the bank analysis alone, and no piece of strap falls
between the two analyses. The top is fed where an assumed chip-level M8
grid crosses its M7 straps. The grid has horizontal VSS and VDD strap
pairs, one pair across the middle row of each bank row and further pairs
at a sixth of the bank row pitch (24.48 um), so that about 14 pairs cross
the die. The pitches and offsets of both levels are given in the CHARR-LLR
Floorplan Note.

5.2 Drop budget
---------------

The static drop of 2.5% per rail is shared between the levels, since their
drops add. A bank may drop 1.0% from the M6 crossings to its cells and
macros, and the top 1.5% from the M8 feed points to the crossings. Both
analyses assume the macro power given below.

===================== ============== ========== ==============
Macro                 Power when     Per bank   Per bank
                      active (mW)               (mW)
===================== ============== ========== ==============
``fakeram_256x64``    3.0            5          15.0
``fakeram7_128x64``   1.5            1          1.5
Total                                           16.5
===================== ============== ========== ==============

All macros are taken as active at once, which gives 8 x 16.5 = 132 mW of
macro power for the block. In the top's analysis each bank is a load of
16.5 mW plus its standard-cell power under the sustained workload; the
sign-off of the top counts each bank at the 23.48 mW of the bank's own
run. The drop figures of both levels are in the run records, and
``make ir-total`` judges their sum against 2.5% rail by rail (1.50% on VDD
and 1.47% on VSS for ``bank-route-8`` and ``top-route-14``).

6 Clocking
==========

The block has one clock, ``clk``, at 1.0625 GHz in ``func`` and 100 MHz in
``shift``. It enters at the middle of the west edge and reaches each bank
at the middle of the bank's south edge. Each bank builds its own tree when
it is hardened, and the tree of the top is to be matched to the insertion
delay of the bank's timing view, so that the registers at both ends of a
bank port see the same clock. The clock structure is given in the
CHARR-LLR Floorplan Note, section 4. Skew at the port registers of both
levels is checked in flat timing.

7 Timing targets and budgets
============================

7.1 Targets
-----------

Timing is signed off at SS, 0.63 V and 100 C with 5% OCV, and hold is
checked at FF as well. The targets are listed below.

=========================================== ===============================
Target                                      Value
=========================================== ===============================
Period in ``func``                          941 ps (1.0625 GHz)
Period in ``shift``                         10 ns (100 MHz)
Setup and hold uncertainty                  28 ps and 10 ps
Channel ingress delay, in and out           470 ps
LLR output delay, in and out                376 ps
Register port delay, in and out             518 ps
Scan ports in ``shift``, in and out         4 ns
Bank utilization at the floorplan           54%
Plain channel between partitions            at most 12 um
SLVT cells                                  at most 35% of cells
Static IR drop per rail                     at most 2.5% (1.0% bank,
                                            1.5% top)
Idle standard-cell power                    at most 15% of the workload's
=========================================== ===============================

Each ready signal takes the figure of its interface. ``rst_n`` is
asynchronous, and its paths to the twelve first synchronizer stages are
bounded to one period. Hold is not checked on them. An arrival near a
clock edge can move one copy's entry into reset by one cycle, which
section 3.6 allows, but not its exit, which the release register sets for
every copy. The minimum low time of two cycles makes every first stage
sample the reset low, whatever its delay within that bound.

7.2 Port budgets
----------------

The top-level budgets leave the following time inside the block, after the
external delay and the 28 ps setup uncertainty.

============================== =========================================
Path                           Time inside the block
============================== =========================================
Channel input to input buffer  941 - 470 - 28 = 443 ps
Output buffer to ``llr_data``  941 - 376 - 28 = 537 ps
Register port, in and out      941 - 518 - 28 = 395 ps
============================== =========================================

Each bank port is a register with no logic between the pin and the
flip-flop, so the two levels can be budgeted apart. The bank's port budgets
are given in the CHARR-LLR Floorplan Note, section 5.

8 Verification
==============

A transaction-level reference model is written from the CHARR-LLR
Interface Specification before the RTL. It generates the stimulus and the
expected words, tags, histograms, proposals and command outcomes that the
testbench reads. The self-checking testbench drives the eight channel
ports, the register port and ``llr_ready`` of ``charr_llr``. It prints two
figures that the limits judge:

- ``slot_cycles``, the cycle of the last LLR word of a slot less that of
  its first, plus 16 / ``LANES``, at most 288
- ``emit_latency``, the worst count over all emissions from the accepting
  ``reg_ack`` to the first ``llr_valid``, at most 10

The testbench runs, selected by ``+test=NAME``, are listed below. Each
checks every output word and tag against the model, bit for bit, so that
an unknown lane fails in a four-state simulator. In every run the
simulation model of the plane memory also fails a read that follows
another in the next cycle, which the bank never makes (sections 3.3 and
3.4), so a plane memory enabled outside its writes and reads fails the run.

================ ==========================================================
Run              Contents
================ ==========================================================
``workload``     Sustained traffic on every channel, slots filled and
                 emitted back to back with the decoder always ready. Gives
                 both figures and the activity for power.
``idle``         Clock running with no traffic after configuration.
``overlap``      Ingress writes to every plane macro between the reads of
                 one word during an emission.
``stall``        ``llr_ready`` low for one cycle, every other cycle and
                 for long stretches, with holds starting in every phase of
                 a word and in cycles 2 to 4 of a start.
``late_ready``   ``llr_ready`` low from before the ``EMIT``, with the
                 latency measured, and low for longer than a slot while
                 another slot is filled.
``commands``     Every command in every slot state, a slot one beat short
                 and then aborted, an ``EMIT`` while the previous slot's
                 last words wait in the buffer, an abort at once followed
                 by a reopen under contention, a proposal read as the
                 slot turns FREE, a slot aborted while it fills during
                 a stalled emission, reopened at once and completed, and
                 four aborts of a slot whose beats still wait in the write
                 buffer of bank 6, each reopened so that the two clears
                 reach the banks 10, 11, 12 and 13 cycles apart.
``reset``        Reset in mid-traffic and mid-emission, a beat offered in
                 every cycle around reset entry, an access in the first
                 cycle after reset, and every status, proposal, histogram
                 and window register read after reset.
``config``       Table halves in both orders, table and map writes
                 acknowledged just before and after the ``EMIT`` of that
                 die and page type, and the maps of every page type
                 rewritten after the tables, each page type then emitted.
``collide``      Every channel sending to one bank, other collision
                 patterns, and error beats.
``valley``       Windows with ties, ``lo`` over ``hi`` and disabled.
``dies``         Every die emitted once, with its proposal read as its
                 slot turns FREE, and all 64 proposals read at the end.
``drop_rate``    Kept and dropped beats back to back on every channel, at
                 one beat per cycle and without contention.
``hist_stall``   The decoder stopping after 282 to 287 words of a slot,
                 with ``SLOT_STATUS`` and every ``HISTOGRAM`` bin read
                 while the last words wait and again as the slot turns
                 FREE.
================ ==========================================================

Sign-off takes at most twelve runs of the testbench, so ``hist_stall``
runs as an extra bench of sign-off's coverage and mutant draws and as
``make hist-stall``. The bank has a testbench of its own, which drives the
partition's ports directly at 16 and at 8 lanes (``make bank-hold``). It
checks every word and histogram bin of emissions with ``emit_hold`` low,
high in every other cycle, in two cycles of three and in four of five, at
every phase, and random, while another slot is cleared and written anew.
It is an extra bench of the bank's coverage and mutant draws at 16 lanes.

Sign-off runs the testbench on the RTL and the netlists, with coverage
and mutants, and runs ``llr_bank`` before the top. The project's own
scripts cover what the sign-off command does not measure: flat timing
across both levels with extracted parasitics, a scan shift simulation
through every chain, a short four-state simulation after reset in which
no control output is unknown, skew at the port registers, bank
utilization, channel width, SLVT share, idle power against the workload,
the sum of the static drops of the two levels, and the floorplan targets
of section 4. Measured figures are in the run records, and figures in
this document are planned or estimated unless it names the run that made
them.
