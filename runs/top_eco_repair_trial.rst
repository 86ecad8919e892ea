ECO repair trial on the fourth route: sizing, buffers and an incremental route
==============================================================================

The threshold-voltage swaps of the ECO stage keep every wire, so they leave the fourth route's last misses: setup -19.1 ps at SS, hold -7.9 ps at FF and 258 slew violations on the flow's own extraction (229 slew pins in sign-off).
Those need new and resized cells, and so a detailed route of the nets that they change.
``flow/kedge_esp/eco_repair.tcl`` is a stage for that, to run between the ECO stage and the finish.
It reads the ECO stage's database with the route's SPEF at SS and FF, runs ``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold`` (scan_en free for the first and the last) inside an incremental global route, places only the new and resized cells with every other cell locked, destroys the wires of every net whose pins changed or whose cells are new, resized or moved, ends the global route, and routes with ``detailed_route``.
It fails, and writes ``eco_repair_failed.odb``, when the router leaves a violation that matches none of the route's own (type, layer and box, from ``reports/route_drc.rpt``) or any net unrouted; otherwise it saves ``eco_repair.odb``, extracts ``eco_repair.spef`` as the route stage does, and reports timing on it at SS and FF.

The trial ran the stage on the fourth pass's ``eco.odb`` (264 swaps, without the later hold swaps), ``route.spef`` and the route's fault list of 295 violations, with the routed partition's final views, in a folder of its own and on four threads.
Other jobs shared the machine's 15 cores throughout.
A wrapper timed the stage's commands and kept its database ahead of the detailed route; the stage's own lines were not changed by it.

Repair
------

The repair was the same in both runs below:

.. code-block:: text

   setup WNS -19.1 ps, TNS -251.2 ps, hold WNS -7.9 ps, 258 slew and 0 capacitance violations   (route.spef)
   [INFO RSZ-0034] Found 139 slew violations.
   [INFO RSZ-0038] Inserted 118 buffers in 132 nets.
   [INFO RSZ-0094] Found 73 endpoints with setup violations.
       final |  0 |  5 |  2 |  1 |  6 | +0.0% |  3.073 | -33877.4 |  0.0 |  1 | u_slot4/waiting\[1\]$_SDFFE_PN0P_/D
   [INFO RSZ-0046] Found 25 endpoints with hold violations.
       final |  0 | 28 |  0 | +0.0% |  5.047 |  0.000 | u_arbiter/head_seen[24]$_SDFF_PN0_/SI
   setup WNS 3.1 ps, TNS 0.0 ps, hold WNS 5.0 ps, 11 slew and 0 capacitance violations   (changed nets estimated)
   eco repair: 160 cells new, resized or moved, 332 nets changed, 183 wires destroyed here

The placer moved one of the 160 cells by 116.0 um (average 0.0 um); which cell, and why it found no nearer site, was not traced.
The figures after the repair rest on the placement estimate for the changed nets and on the old SPEF for the rest, so they are not a result.

Why the earlier trial routed the whole centre again
---------------------------------------------------

The router of this release routes incrementally by itself: a net that keeps its wires counts as routed from the start, and its first three iterations route only the nets without wires.
The nets without wires were counted after each step, in a copy of the stage with a count after each command:

=====================================================  ===================
after                                                  nets without wires
=====================================================  ===================
``repair_design``                                      118
``repair_timing -setup``                               121
``repair_timing -hold``                                149
``detailed_placement``                                 149
the stage's own wire removal                           332
``global_route -end_incremental``                      3,303
``global_route -end_incremental -allow_congestion``    332
=====================================================  ===================

So it was the incremental global route that took the wires of 2,971 more nets: without ``-allow_congestion`` it routes every net through a congested gcell again.
Of the 3,303 nets without wires, 3,219 have the middle of their pins between x = 225 and 375 um, and 1,265 belong to ``u_arbiter``.
The first run of the stage, without that option, saw the router's first iteration as the earlier trial had:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 141 violations.
       elapsed time = 00:03:22, memory = 12544.29 (MB).
       Completing 20% with 14605 violations.
       elapsed time = 00:13:31, memory = 13289.38 (MB).

It was stopped there.
The stage now ends the global route with ``-allow_congestion`` ("Global routing finished with congestion", GRT-0115, and the 332 changed nets left to route).

Detailed route of the 332 nets
------------------------------

The second run routed the 332 nets, with the router's three incremental iterations and no more (``-droute_end_iter 2``):

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 50 violations.
       elapsed time = 00:03:48, memory = 12565.36 (MB).
       Completing 20% with 2948 violations.
       elapsed time = 00:09:33, memory = 14224.18 (MB).
       Completing 30% with 3521 violations.
       elapsed time = 00:13:23, memory = 14311.96 (MB).
       Completing 40% with 3553 violations.
       elapsed time = 00:18:59, memory = 14294.62 (MB).

The route of the whole die left 295 violations, so 3,553 by 40% of the first iteration is not converging, and the run was stopped there.
Iterations in this mode route only the nets without wires and cannot move the others, so the two after it were not expected to remove thousands.

A probe tested one cause: wires of unchanged nets over the new and resized cells, which could block their pins.
A scan of the wires before the route found 657 such nets, all with M2 wires or M1-M2 or M2-M3 vias over one of the 160 cells, and none on M1.
With their wires destroyed too (989 nets in all), the first iteration read 55 violations by 10% and 5,788 by 20%, and it was let run to its end (``-droute_end_iter 0``, 45 min) so that the router would write its report:

.. code-block:: text

   Completing 100% with 18030 violations.
   [INFO DRT-0199]   Number of violations = 23559.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   2894    165   2494     26   1501     52    685     40    654      5     71
   eolKeepOut           0   2025      0   1209      0   1499      0    549      0    341      0     24
   Recheck              1   1120      0    908      0    996      0   1552      0    759      0    193

Of the 23,559, 23,314 name one of the 989 nets routed again, 1,510 name VDD or VSS, and 18,465 lie between x = 250 and 350 um.
So the faults are the new routes themselves, pressed into the spine's centre on every layer between wires that this mode may not move, and not the grid's via stacks alone, as in the route's own 295.
More nets routed in the centre gave more violations, so the stage does not destroy the wires over the changed cells.

Run times
---------

=====================================================  ===========================
step (four threads, shared machine)                    time
=====================================================  ===========================
reading the database and the SPEF at SS and FF         60 s
``global_route -start_incremental``                    13 s
``repair_design``                                      35 s
``repair_timing -setup``                               64 s
``repair_timing -hold``                                94 s
``detailed_placement``                                 1 s
``global_route -end_incremental -allow_congestion``    238 s
pin access of every instance, in the router            12 min 56 s
track assignment                                       44 s
first iteration, 40% of the die                        19 min, stopped
first iteration, whole die (probe, 989 nets)           45 min
=====================================================  ===========================

The router's pin access alone takes 13 minutes each time, because it works on all 59,808 instances; ``-no_pin_access`` would use the access points kept in the database, but the new cells' 298 pins had none.

Figures
-------

=========================================  =====================  =====================================
figure                                     before (ECO stage)     after
=========================================  =====================  =====================================
setup WNS at SS                            -19.1 ps               +3.1 ps on the estimate; not extracted
hold WNS at FF                             -7.9 ps                +5.0 ps on the estimate; not extracted
slew violations (flow count)               258                    11 on the estimate; not extracted
nets routed again                          --                     332 (3,303 without ``-allow_congestion``)
router violations                          295                    3,553 by 40% of the first iteration
                                                                  (23,559 after it, 989 nets, probe)
=========================================  =====================  =====================================

Not run or not checked
----------------------

The stage never reached its end on the repaired database, so there is no new extraction and no setup, hold or slew figure after the route.
Its part after the route ran alone on the ECO stage's database, with the route's fault list standing in for the router's: "295 router violations before, 295 after, 0 new", then the database, an extraction of the same size as ``route.spef`` and the same timing (setup -19.1 ps, hold -7.9 ps, 258 slew violations).
The failed database and the DRT-1231 retry did not run.
The comparison and the net lookup of the retry were run alone too: one short added to the route's list was found as new, a report with an unread entry stopped the reading, and a message naming a pin and a net gave their nets.
The DRT-1231 message itself was not seen, so its format is assumed to name a net or a pin.
For the 332 nets alone, where the violations lie and what they are was not read, since the router writes its report only at its end; the report above is the probe's, for 989 nets.
Iterations that rip up the nets around a violation (the fourth on) were not tried; they also rip up the nets at the route's 295 old faults.
Sign-off was not run.
The runs of this trial took about 2 h 30 min in all, past the two hours planned, because the probe was let run to the router's report.

The stage works as an incremental route (only the changed nets lose their wires), but on the fourth route the changed cells sit where the centre has no free tracks, so a route that keeps every other wire cannot close there.
Whether the fifth pass's wider centre band and thinner via stacks leave room for it, or whether the repair must keep its new cells out of the centre, is the next thing to try.

Second trial, on the sixth pass
-------------------------------

The stage ran again on the sixth pass's ``eco.odb`` (135 swaps) with its ``route.spef`` and the route's four faults, in a folder of its own on ten threads, with a whole sign-off run of the same pass beside it.
Two changes came first: the nets named in the route's faults lose their wires too (four nets), and the router goes on to its twelfth iteration, since the three incremental ones cannot take apart wires that they did not lay.
A first run with the old limit of three iterations was stopped after its first: 622 violations.

.. code-block:: text

   setup WNS -11.2 ps, TNS -24.7 ps, hold WNS 2.5 ps, 34 slew and 0 capacitance violations   (route.spef)
   [INFO RSZ-0039] Resized 6 instances.
   [INFO RSZ-0038] Inserted 21 buffers in 31 nets.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   setup WNS 5.1 ps, TNS 0.0 ps, hold WNS 5.1 ps, 2 slew and 0 capacitance violations   (changed nets estimated)
   max displacement          114.1 u
   eco repair: 30 cells new, resized or moved, 63 nets changed, 39 wires destroyed here
   [INFO DRT-0199]   Number of violations = 622.     (iterations 0 to 11: 622, 21, 14, 11, 11, 1, 1, 1, 1, 1)
   eco repair: 4 router violations before, 1 after, 1 new

The route of the 63 nets took 47 min 41 s (the first two iterations 19 and 18 min, the rest under three minutes each); the stage took 3,493 s.
The one fault left is a short on M3 between ``g_bus[0].data_by_slot[54]`` and VDD at (450.18, 170.35) um, in the same place as the route's four: the port 0 egress bus's east OR tree, whose OR4x1 cells sit under the grid's M7 strap at x = 450 um, where the strap's via stacks land on M3 at every rail.
That fault led to the mend stage (``runs/top_sixth_pass.rst``, section "Mend").

The extraction of the repaired route read worse timing than the ECO stage's:

.. code-block:: text

   setup WNS -40.8 ps, TNS -1275.4 ps, hold WNS 5.1 ps, 22 slew and 0 capacitance violations   (eco_repair.spef)
   wire25614/Y (BUFx24_ASAP7_75t_R)   fanout 99, 98.9 fF
   u_slot0/_4025_/B                   slew 312.5 ps, wire delay 103.8 ps

The worst paths run from ``u_slot0/read_pointer[0]`` to the ``tx_tdata`` registers of both ports through ``net25613``, a net of 100 pins that the repair changed (a load split off) and whose wires were therefore laid again.
Its new route gives 103.8 ps of wire delay to one load; on the route's extraction these paths were not among the worst.
Why the router laid that net so long was not traced.
The stage was left out of the flow again: on this pass it trades 11.2 ps of setup on three endpoints for 40.8 ps on many.
The stage then stopped on the new fault, as it was written at the time, and its closing steps (database, extraction, timing) were run alone on the database that it left (``eco_repair_failed.odb``), only to read this timing; the stage now keeps its faults, as the route stage does.
