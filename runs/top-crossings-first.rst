..
   ==========================================================================
   top-crossings-first.rst - reset crossing of the top and its change
   ==========================================================================

===============================================
Run record: reset crossing of the top level
===============================================

The whole sign-off of the routed top (``top-route-7``) found the reset pin
unlisted among the crossings. With the reset listed as a crossing of the
``reset`` scheme, a run of the logic checks (``--only
structure,crossings,equiv``) then failed on the synchronizer itself:

::

   FAIL  crossings    2 of 4 items passed, 78 s
           fail reset/rst_n: rst_n to u_reset_sync.first_stage: stage 1 of 2
           (u_reset_sync.first_stage) must feed one flip-flop of its own clock
           and nothing else, and feeds channel_reset_n[0], channel_reset_n[1],
           channel_reset_n[2] and 9 more

The port-group reset copies sampled the first synchronizer stage, so that
the ports would close at the second edge after ``rst_n`` falls, which the
interface specification states. A first stage that goes metastable at the
falling edge of ``rst_n`` could then reach eleven registers. Each port
group now has a two-stage synchronizer of its own (``port_reset_sync``),
whose second stage is held low until the main synchronizer's release
register is high. The ports still close at the second edge and reopen in
the cycle in which the banks leave reset, and all twelve bench runs pass
unchanged. The crossing entry names ``reset_release`` as the signal that
gates the second stages.

The crossing check needs the final netlist, so the change is judged only
by the next routed top. The top's routed figures in the run table predate
it.

1 Routed again with the change (``top-route-8``)
================================================

The top was taken through the flow again with the new synchronizers, on
the same settings as ``top-route-7``. The figures below are from the
placed report, the global routing log and the ECO's own first line.

========================== ============ ============
Figure                     top-route-7  top-route-8
========================== ============ ============
Setup WNS, placed (SS)     +37.5 ps     +50.2 ps
Hold WNS, placed           +36.1 ps     +23.4 ps
Global-route overflow      35 edges     24 edges
Setup WNS before the ECO   -144.7 ps    -122.3 ps
Hold WNS before the ECO    -1.3 ps      +8.5 ps
Slew violations before     191          61
the ECO
========================== ============ ============

The ECO's repair changed 6,382 nets, and its detailed routing did not
converge: 371 violations remained after 31 iterations and 16 minutes, and
the run was stopped. The databases of ``top-route-8`` up to detailed
routing are in the build folder, but no final layout, GDS or sign-off run
of it exists. The layout, picture and sign-off figures of the top in the
documents therefore remain those of ``top-route-7``. The ECO needs a
smaller round (setup repair limited to the worst paths, or a margin), as
the second round of ``top-route-7`` had already shown.
