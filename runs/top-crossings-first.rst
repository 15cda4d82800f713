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
