..
   ==========================================================================
   interface.rst - CHARR-LLR ports, registers and transfer rules
   ==========================================================================

=====================================
CHARR-LLR Interface Specification
=====================================

1 Overview
==========

CHARR-LLR takes the reads of one wordline from eight flash channel
controllers, stores them in three codeword slots, and emits the slot as
4-bit LLRs, 128 cells per cycle, to the LDPC decoder. Firmware configures
the block and sequences the slots through a request/acknowledge register
port. Every port is synchronous to the rising edge of ``clk`` except
``rst_n``. A transfer on a valid/ready port takes place at a rising edge
at which both valid and ready are high.

This document gives what is seen at the ports and registers, to the level
needed to verify the block from its pins. Sizes that follow from the
parameter ``LANES`` are given for the delivered value of 16.

2 Top-level ports
=================

The ports of ``charr_llr`` are listed below. ``N`` is the channel number,
0 to 7.

=================== ===== ======= =========================================
Port                Dir   Width   Function
=================== ===== ======= =========================================
``clk``             in    1       Clock, 1.0625 GHz (941 ps)
``rst_n``           in    1       Asynchronous reset, active low
``chN_valid``       in    1       Channel N beat valid
``chN_data``        in    64      Channel N beat, one read bit per cell
``chN_tag``         in    16      Channel N beat tag (section 3.1)
``chN_ready``       out   1       Channel N beat accepted
``llr_valid``       out   1       LLR word valid
``llr_data``        out   512     128 LLRs of 4 bits (section 5.2)
``llr_tag``         out   16      Codeword id and word index (section 5.2)
``llr_ready``       in    1       Decoder takes the LLR word
``reg_req``         in    1       Register request
``reg_write``       in    1       1 for a write, 0 for a read
``reg_addr``        in    16      Register word address
``reg_wdata``       in    32      Write data
``reg_ack``         out   1       One-cycle acknowledge
``reg_rdata``       out   32      Read data or command outcome, valid with
                                  ``reg_ack``
``scan_en``         in    1       Scan shift enable
``scan_in``         in    16      Scan chain inputs
``scan_out``        out   16      Scan chain outputs
=================== ===== ======= =========================================

In functional operation ``scan_en`` is held low. ``scan_in`` is then not
read, and ``scan_out`` carries no functional information.

3 Channel ingress
=================

3.1 Beat format
---------------

A beat carries one read bit for each of 64 consecutive cells of one read
plane. Bit ``i`` of ``chN_data`` is the read bit of cell ``64k+i``, where
``k`` is the beat index. The tag is decoded as follows.

========== =========== =====================================================
Tag bits   Field       Legal values
========== =========== =====================================================
15:14      slot        0 to 2
13:11      plane       0 to 4
10         reserved    not read
9:0        beat index  0 to 575
========== =========== =====================================================

The planes are the target page read at its hard threshold (0), the two soft
strobes of the target page (1 and 2), and the two sibling pages read hard
(3 and 4). Beat ``k`` is stored in bank partition ``k mod 8`` as its local
word ``k div 8``.

3.2 Handshake and acceptance
----------------------------

A channel may present a beat in any cycle and holds it until
``chN_ready`` is high. Channels are independent. Beats of one slot may
arrive on any channel, in any order, and interleaved with beats of other
slots. A channel that is not blocked by contention for a bank accepts one
beat per cycle, whether its beats are kept or dropped at acceptance.

An accepted beat is dropped, and the error count (section 6.3) is
incremented once, under the rules listed below. A slot counts as open at
acceptance when it is OPEN (section 4.1) in the cycle after the one in
which the beat is accepted.

======================================== ===================================
Condition                                Beat dropped
======================================== ===================================
Slot field 3                             At acceptance
Plane field 5, 6 or 7                    At acceptance
Beat index over 575                      At acceptance
Slot not open at acceptance              At acceptance
Slot has left OPEN since acceptance      At the head of the input buffer
======================================== ===================================

A beat dropped at acceptance takes no place in the input buffer and never
reaches a bank partition. A slot is OPEN from the cycle after the
``SLOT_OPEN`` acknowledge, so a beat accepted in the acknowledge cycle or
later is kept, and one accepted earlier is dropped. In the same way, a beat accepted in the cycle of the
``SLOT_ABORT`` acknowledge or later is dropped at acceptance.

A kept beat waits in its channel's input buffer until it is passed to a
bank partition, and each channel holds at most four such beats. A kept
beat whose slot leaves OPEN while it waits is dropped when it reaches the
head of the buffer, even if the slot has been opened again by then, and
costs its channel one cycle. An abort therefore adds at most 32 to the
error count for beats accepted before it. Beats of the slot that have
already passed to a bank partition are discarded there and are not
counted.

Every beat of a slot must arrive exactly once. A duplicate beat is not
detected and leaves the slot's contents and completion undefined.

3.3 Requests that meet on one resource
--------------------------------------

When several channels hold beats for the same bank partition, one beat is
passed to that bank per cycle, chosen round-robin among the channels. The
order in which beats of different channels are written is free, and does
not change any result, since every beat has its own address. A channel
whose head beat waits for a bank is not overtaken by its own later beats.

4 Slot sequence
===============

4.1 Slot states
---------------

Each of the three slots is in one of the states listed below. The state is
read in ``SLOT_STATUS``.

===== ============ =========================================================
Code  State        Meaning
===== ============ =========================================================
0     FREE         Not in use. Beats for it are dropped.
1     OPEN         Accepting beats. Opened with a die, page type and
                   codeword id.
2     COMPLETE     Every bank partition holds all 360 words of the slot.
                   Beats for it are dropped.
3     EMITTING     Being emitted, from the accepted ``EMIT`` until the
                   decoder has taken the last LLR word, the histogram has
                   been reduced and the proposal has been written.
4     ABORTING     Aborted. Beats of the slot still inside the block are
                   being discarded and its word counts cleared.
===== ============ =========================================================

A slot moves FREE to OPEN by ``SLOT_OPEN``, OPEN to COMPLETE when all
eight bank partitions report all of its words, COMPLETE to EMITTING by
``EMIT``, and EMITTING to FREE when its emission ends. ``SLOT_ABORT``
moves an OPEN or COMPLETE slot to ABORTING, which becomes FREE by itself
within 64 cycles of the ``SLOT_ABORT`` acknowledge. A beat of the slot that
was accepted before the abort is never counted toward a later use of the
slot.

The time from a slot's last beat to COMPLETE depends on contention for the
banks. A slot leaves EMITTING at most 48 cycles after the decoder has taken
its last word.

4.2 Commands and their outcomes
-------------------------------

The commands are register writes (section 6). Every command is
acknowledged, and ``reg_rdata`` carries its outcome with the acknowledge.
A refused command changes nothing. The outcome codes are listed below.

===== ============== =======================================================
Code  Name           Returned when
===== ============== =======================================================
0     ACCEPTED       The command was carried out
1     NOT_OPEN       ``EMIT`` or ``SLOT_ABORT`` of a FREE or ABORTING slot
2     NOT_COMPLETE   ``EMIT`` of an OPEN slot
3     BUSY           ``EMIT`` of a COMPLETE slot while another slot is
                     EMITTING, or of an EMITTING slot
4     NOT_FREE       ``SLOT_OPEN`` of a slot that is not FREE
5     IN_EMISSION    ``SLOT_ABORT`` of an EMITTING slot
6     BAD_SLOT       Slot number 3, for any command
===== ============== =======================================================

The outcome of each command in each slot state is given below. The
emission state is that of the block as a whole, so ``EMIT`` of a COMPLETE
slot is refused as BUSY while another slot is EMITTING.

================ ======== ============ ============ =========== ===========
Command          FREE     OPEN         COMPLETE     EMITTING    ABORTING
================ ======== ============ ============ =========== ===========
``SLOT_OPEN``    0        4            4            4           4
``SLOT_ABORT``   1        0            0            5           1
``EMIT``         1        2            0 or 3       3           1
================ ======== ============ ============ =========== ===========

``SLOT_OPEN`` is acknowledged once every bank partition has cleared its
word counts for the slot, at most 16 cycles after the request. The slot is
OPEN from the cycle after the acknowledge, so a beat accepted after the
acknowledge is kept.

An accepted ``EMIT`` starts the emission in every bank partition at once.
The first LLR word of the slot is valid at ``llr_valid`` at most 10 cycles
after the cycle in which ``reg_ack`` is high, whether or not ``llr_ready``
is high. Cycle counts in this document are rising edges from the cycle of
the event.

5 LLR output
============

5.1 Handshake and rate
----------------------

The decoder takes a word at each rising edge with ``llr_valid`` and
``llr_ready`` both high. While ``llr_valid`` is high and ``llr_ready`` is
low, ``llr_valid``, ``llr_data`` and ``llr_tag`` hold. A slot is 288 words,
sent in word order 0 to 287. With ``llr_ready`` held high, the words of a
slot are valid in 288 consecutive cycles. ``llr_ready`` may be low for any
number of cycles, before the emission or during it, and no word is lost or
repeated.

5.2 Word format
---------------

Word ``w`` of a slot carries 128 lanes. Lane ``l`` occupies
``llr_data[4l+3:4l]``, and holds the LLR of cell

    ``c = 64*(8*(w div 4) + (l div 16)) + 16*(w mod 4) + (l mod 16)``

of the codeword. Lanes ``16b`` to ``16b+15`` therefore come from bank
partition ``b``. ``llr_tag[15:10]`` is the codeword id given at
``SLOT_OPEN``, and ``llr_tag[9:0]`` is ``w``.

5.3 LLR of a cell
-----------------

The five read bits of a cell form the index ``r = {p4, p3, p2, p1, p0}``,
where ``pN`` is its bit in plane N. The region map of the slot's page type
gives the region code ``m = MAP[page][r]``, 0 to 31. The cell's LLR is
entry ``m`` of the die's LLR table, ``T[die][m]``, a 4-bit value that the
block does not interpret.

The maps and table used by an emission are those in force when its
``EMIT`` is accepted. A configuration write whose acknowledge comes before
that of the ``EMIT`` is in force for the emission, and one acknowledged
after it takes effect from the next emission.

5.4 Histogram and threshold proposal
------------------------------------

During an emission the block counts the slot's 36,864 cells by region code
into 32 bins. The bins are readable in ``HISTOGRAM`` from the cycle in which
the slot leaves EMITTING until the next emission's slot leaves it. After
reset every bin reads 0 until the first emission has ended.

For the slot's page type ``p``, each enabled window ``k`` (0 to 3) of
``VALLEY_WINDOW[p][k]`` covers the region codes ``lo`` to ``hi``
inclusive. The block takes the bin ``v`` in that range with the fewest
cells, the lower code on a tie, and computes the offset ``v - ((lo + hi)
div 2)`` as a 5-bit two's-complement number. A window with ``lo`` over
``hi`` is treated as disabled, and a disabled window gives offset 0. The
results are written to ``PROPOSAL[die]`` of the slot's die before the slot
returns to FREE. The windows in force when the ``EMIT`` is accepted are
used, by the same rule as the maps and tables of section 5.3.

6 Register port
===============

6.1 Protocol
------------

A request is ``reg_req`` high, with ``reg_write``, ``reg_addr`` and
``reg_wdata`` held steady until the acknowledge. The block answers with
``reg_ack`` high for exactly one cycle, at most 16 cycles after the
request is first seen, with ``reg_rdata`` valid in that cycle. The
requester lowers ``reg_req`` in the cycle after ``reg_ack`` and keeps it
low for at least one cycle before the next request. Requests are served
one at a time, in order. A read of an address that is not readable
returns 0, and a write to an address that is not writable is
acknowledged and ignored. Addresses are word addresses.

6.2 Register map
----------------

The registers are listed below. Every write other than a command returns
0 on its acknowledge. Bits that no field lists read as 0 and are ignored on
write, in commands too.

============== ================== ====== ===================================
Address        Name               Access Content
============== ================== ====== ===================================
0x0000         ``ID``             R      0x4C4C0010 (``LANES`` in bits 7:0)
0x0001         ``ERROR_COUNT``    R, W   Dropped beats, saturating at
                                         0xFFFFFFFF. Any write clears it.
0x0002         ``EMIT_STATUS``    R      Bit 0 an emission is running,
                                         bits 2:1 its slot. Bits 2:1 are 0
                                         while no emission runs.
0x0010         ``SLOT_OPEN``      W      Command (6.4)
0x0011         ``SLOT_ABORT``     W      Command, ``wdata[1:0]`` slot
0x0012         ``EMIT``           W      Command, ``wdata[1:0]`` slot
0x0020 + s     ``SLOT_STATUS[s]`` R      Slot ``s`` (0 to 2) status (6.5)
0x1000-0x10FF  ``LLR_TABLE``      W      LLR table half-words (6.6)
0x1100-0x1117  ``REGION_MAP``     W      Region map words (6.7)
0x2000-0x200B  ``VALLEY_WINDOW``  R, W   ``addr[3:2]`` page type,
                                         ``addr[1:0]`` window (6.8)
0x2100-0x213F  ``PROPOSAL``       R, W   ``addr[5:0]`` die (6.9). Any write
                                         clears the entry.
0x2200-0x221F  ``HISTOGRAM``      R      ``addr[4:0]`` bin, count in bits
                                         15:0
============== ================== ====== ===================================

6.3 Error count
---------------

``ERROR_COUNT`` counts the beats dropped under the rules of section 3.2,
on every channel together. It is cleared by reset and by any write to it.
A drop reaches ``ERROR_COUNT`` within 4 cycles. A write clears the count at
its acknowledge, so a drop in the 4 cycles before the acknowledge may or
may not be cleared.

6.4 SLOT_OPEN
-------------

The write data of ``SLOT_OPEN`` are given below.

========== =========================== =====================================
Bits       Field                       Values
========== =========================== =====================================
1:0        slot                        0 to 2
3:2        page type                   0 to 2 (3 is taken as 2)
9:4        die                         0 to 63
15:10      codeword id                 any
========== =========================== =====================================

6.5 SLOT_STATUS
---------------

The fields of ``SLOT_STATUS[s]`` are listed below.

========== =========================== =====================================
Bits       Field                       Values
========== =========================== =====================================
2:0        state                       Codes of section 4.1
15:8       full                        Bit ``b`` set when bank partition
                                       ``b`` holds all 360 words of the slot
21:16      die                         As opened
23:22      page type                   As opened
29:24      codeword id                 As opened
========== =========================== =====================================

6.6 LLR tables
--------------

``LLR_TABLE`` address bits 7:2 give the die, bit 1 the table word and bit 0
the half. Word 0 holds entries 0 to 15 and word 1 entries 16 to 31. In the
low half (bit 0 = 0), bits ``4j+3:4j`` hold entry ``16*word + j`` for ``j``
0 to 7, and the high half holds entries ``16*word + 8`` to ``16*word + 15``
in the same way. A table word is updated when its high half is written,
from the high half and the last low half written to any table word, so
firmware writes the low half and then the high half of each word. Table
contents are not reset.

6.7 Region maps
---------------

``REGION_MAP`` address bits 4:3 give the page type (0 to 2) and bits 2:0
the word. Word ``i`` holds entries ``4i`` to ``4i+3``, entry ``4i+j`` in
bits ``8j+4:8j``. The maps are cleared by reset.

6.8 Valley windows
------------------

The fields of ``VALLEY_WINDOW[p][k]`` are listed below. The windows are
cleared by reset. An enabled window has ``hi - lo`` at most 30. Only the
window with ``lo`` 0 and ``hi`` 31 could need the offset +16, which the
5-bit field of section 6.9 cannot hold.

========== =========================== =====================================
Bits       Field                       Values
========== =========================== =====================================
4:0        lo                          Lowest region code of the window
12:8       hi                          Highest region code of the window
16         enable                      1 to use the window
========== =========================== =====================================

6.9 Threshold proposals
-----------------------

The fields of ``PROPOSAL[d]`` are listed below. The entries are cleared by
reset.

========== =========================== =====================================
Bits       Field                       Values
========== =========================== =====================================
19:0       offsets                     Window ``k`` in bits ``5k+4:5k``,
                                       two's complement
23:20      enables                     Window enables used
25:24      page type                   Page type of the slot
31         valid                       Set when written by an emission
========== =========================== =====================================

7 Reset
=======

``rst_n`` must stay low for at least two cycles of ``clk``. A shorter pulse
is not allowed. The reset takes effect at the second rising edge of ``clk``
after ``rst_n`` falls, and ends at the second rising edge after ``rst_n``
rises. For a fall close to an edge, the port groups may take the reset at
edges one apart. A transfer taken before the reset takes effect is lost
with the rest of the block's state.

From the cycle in which the reset takes effect, ``chN_ready``,
``reg_ack`` and ``llr_valid`` are low, so no transfer is taken while the
logic behind a port is in reset. They stay low until every part of the
block is out of reset, at most 8 cycles after ``rst_n`` rises. After
reset every slot is FREE, no emission runs, ``ERROR_COUNT`` is 0, the
region maps, valley windows and proposals are cleared, and the LLR tables
hold whatever they held before. Firmware writes the maps and tables
before the first emission.

No flip-flop of the block has an asynchronous reset. ``rst_n`` is sampled
at rising edges of ``clk`` by twelve synchronizers, a main one and one for
the logic behind each group of ports, which see the pin through different
wire delays. A pulse between two clock edges is not seen at all, and a
pulse of less than about one period can be sampled low by one synchronizer
and high by another, which resets a port group without the rest of the
block. If the group of the LLR output alone is reset during an emission,
for example, the output word index restarts, no word carries index 287,
and the slot stays EMITTING until the next reset. A low time of two cycles
is sampled low by every synchronizer at least once, and every part of the
block then leaves reset at the same edge.

8 Bank partition ports
======================

The bank partition ``llr_bank`` is hardened once and placed eight times.
Its ports are listed here because they form the partition's timing and
abstract views. All are synchronous to ``clk``. Every input is captured in
a register of the partition with no logic in front of it, and every output
is driven by a register of the partition.

=================== ===== ======= ==========================================
Port                Dir   Width   Function
=================== ===== ======= ==========================================
``clk``             in    1       Clock
``rst_n``           in    1       Synchronous reset, active low, already
                                  synchronized by the top
``in_valid``        in    1       Beat valid
``in_data``         in    64      Beat data
``in_slot``         in    2       Slot 0 to 2
``in_plane``        in    3       Plane 0 to 4
``in_word``         in    7       Local word 0 to 71
``in_ready``        out   1       Room for beats (8.1)
``cmd_valid``       in    1       Command valid, one cycle
``cmd_op``          in    1       0 start emission, 1 clear slot
``cmd_slot``        in    2       Slot
``cmd_page``        in    2       Page type, for a start
``cmd_die``         in    6       Die, for a start
``cfg_valid``       in    1       Configuration write, one cycle
``cfg_addr``        in    9       Bit 8 clear: ``LLR_TABLE`` address bits
                                  7:0; set: bits 4:0 of ``REGION_MAP``
``cfg_data``        in    32      Write data
``emit_hold``       in    1       Freeze the emission (8.3)
``llr_valid``       out   1       Bank LLR word valid
``llr_data``        out   64      16 LLRs, lane ``j`` in bits ``4j+3:4j``
``hist_valid``      out   1       Histogram readout valid
``hist_count``      out   13      Count of one bin
``slot_full``       out   3       Bit ``s``: all 360 words of slot ``s``
                                  written
``scan_en``         in    1       Scan shift enable
``scan_in``         in    2       Scan chain inputs
``scan_out``        out   2       Scan chain outputs
=================== ===== ======= ==========================================

8.1 Ingress
-----------

The partition takes every beat presented with ``in_valid`` high. It writes
the beat to plane macro ``in_plane`` at address ``72*in_slot + in_word``
and counts it for its slot. ``in_ready`` low means that the partition has
room for at most 4 more beats, so the top presents no beat that it chose
after it saw ``in_ready`` low, and may still present up to 4 that it chose
before. ``slot_full[s]`` is set when the count of slot ``s`` reaches 360.

8.2 Commands and configuration
------------------------------

A clear command sets the count of its slot to 0, drops every beat of that
slot that the partition holds but has not yet counted, including a beat
presented in the cycle of the clear, and clears ``slot_full`` for the slot
within 4 cycles. A start command copies the region map of ``cmd_page`` and
the LLR table of ``cmd_die`` into the emission's own registers and emits
slot ``cmd_slot``. The top sends no start while a partition is still
emitting or reading out its histogram.

``cfg_valid`` pulses are at least 4 cycles apart. A configuration write
that reaches the partition before a start command is in force for that
emission, and one that reaches it in the same cycle as the start or later
is not.

8.3 Emission and hold
---------------------

With ``emit_hold`` low, the first word of an emission is valid at
``llr_valid`` 5 cycles after ``cmd_valid`` is high with a start command,
and the 288 words follow in consecutive cycles. In word ``w`` the
partition sends cells ``16*(w mod 4)`` to ``16*(w mod 4) + 15`` of its
local word ``w div 4``. ``emit_hold`` is registered at the port, and while
that register is high every emission stage of the partition keeps the
word it holds, so ``llr_valid`` and ``llr_data`` hold and each word is sent
exactly once over the cycles in which the register is low. The top's
gather stages take the hold with the same delay.

At 8 lanes ``llr_data`` is 32 bits wide and carries 8 LLRs, and word ``w``
takes two cycles. Cells ``16*(w mod 4)`` to ``16*(w mod 4) + 7`` come
first, and the first half of word 0 is valid 5 cycles after the start.

8.4 Histogram readout
---------------------

When the last word of an emission has passed its histogram stage, the
partition sends its 32 bin counts, bin 0 first, in 32 consecutive cycles
with ``hist_valid`` high, and clears the counts. The readout is not held
by ``emit_hold``.
