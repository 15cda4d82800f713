..
   ==========================================================================
   own-checks-second.rst - the project's own checks on the frozen layouts
   ==========================================================================

===============================================================
Run record: own checks on ``bank-route-8`` and ``top-route-14``
===============================================================

Every own check of the project ran on the layouts of the frozen RTL, and
each ran once more on its faulty input, where it must fail. The checks and
their results are listed below.

=========================== ====================================== =============================
Check (``make``)            Result                                 Faulty input (``-bad``)
=========================== ====================================== =============================
``scan-shift-bank``         both chains shift (1,354 and 1,353     chain 1 cut at its first
                            cells), placed bank                    cell: fails, chain 0 passes
``scan-shift-top``          all 16 chains shift (1,759 to 2,150    as above
                            cells, through each bank), placed
                            top and bank
``reset-check-top``         no control output unknown after        output buffer count without
                            reset, with the decoder ready and      reset: fails
                            not, on the RTL and the placed top
``check-floorplan``         bank targets (CI)                      ``check-floorplan-bad``:
                                                                   fails every planted fault
``check-floorplan-top``     14 targets pass, widest channel        column 0 moved 4.32 um west:
                            8.64 um                                channel 12.96 um fails
``vt-share``                0% SLVT at every level (165,659        bank renamed to SLVT: fails
                            cells in all), routed netlists
``idle-power``              11.6% (``power-2``), both levels       workload window as idle:
                            routed                                 fails
``ir-total``                1.50% VDD, 1.47% VSS against 2.5%      top VDD raised to 2.40%,
                                                                   top VSS missing: both fail
``flat-timing``             every mode and corner passes           period cut to 753 ps and a
                            (``flat-3``)                           bank without SPEF: both fail
=========================== ====================================== =============================

The emit latency on the routed netlists is measured by sign-off's
``gatesim`` check, which runs the whole bench on the final netlists of both
levels: 8 cycles for every emission of every bank in both sign-off runs.
The scan shift and reset checks ran on the placed netlists, not on the
final ones; the routing stages and the ECO add buffers and resize cells
after placement, and sign-off's ``equiv`` check proves the final top
netlist equal to the synthesized one with ``scan_en`` low only.
