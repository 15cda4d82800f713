..
   ==========================================================================
   deck-baseline-first.rst - sign-off decks on a stock ASAP7 block
   ==========================================================================

=============================================
Run record: deck baseline on a stock block
=============================================

``make deck-baseline`` built the installed flow's own ASAP7 ``gcd`` with its
stock settings and tools (Yosys, OpenROAD 26Q2, 4 cores, 3 min 46 s) and ran
sign-off's DRC and LVS on its GDS (``signoff run signoff/baseline_gcd.toml
--only drc,lvs``). Both passed (SIGNOFF PARTIAL, as only two checks ran).
LVS has no deck on ASAP7: the check traced the GDS's metal and vias to the
cells' pins and extracted no device. The DRC deck ran 258 rules on the
whole block and counted 286 markers in seven rules, all of which sign-off
itself takes as broken by stock blocks and does not judge.

================ ========
Rule             Markers
================ ========
V4.M5.AUX.2      112
V2.M3.AUX.2      56
V1.S.4           36
LIG.S.4-5        35
GATE.S.1         22
V5.M6.AUX.2      16
M1.S.2           9
================ ========

These seven classes are the baseline. The bank's sign-off (``signoff/
llr_bank.toml``, run of this session) counted 13,343 unjudged markers in
eight rules. Four of them are in the baseline (V4.M5.AUX.2 5,832,
V2.M3.AUX.2 2,827, LIG.S.4-5 2,008, M1.S.2 2,006). Four are not: V0.S.1
(44), M4.S.3 (10), M4.S.4 (6) and M4.S.5 (610). Sign-off takes these as
stock classes too and passes the bank's DRC, but by the baseline they are
faults of this layout until shown otherwise. A look-up of the markers in
the bank's database (all V0.S.1 and M4.S.3/4 markers, every twentieth
M4.S.5 marker) put every V0.S.1 marker inside an ``ICGx1_ASAP7_75t_R``,
a kit cell that ``gcd`` does not use, and the M4 markers over standard
cells of the datapath (``AO332x1``, ``AO32x1``, ``SDFHx1``, decap and
others), where the router's M4 wires run. They are listed as open in the
README; no pending row can hold them, since the check passes.
