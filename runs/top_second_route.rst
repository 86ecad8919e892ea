Second global route of the top
==============================

The top's clock tree stage was run again (``make build/kedge_esp/cts.odb``), now pinned at eight threads in the stage script, and took 1,254 s.
Its result is the same as the first run's at four threads: +13.5 ps setup, +8.1 ps hold, 56,135 cells, the same trunk and group means (``top_first_route.rst``).

Threads
-------

Make passes ``-threads 8`` to every stage, but the shared session (``flow/common/session.tcl``) runs ``set_thread_count 4`` after it, and every log so far shows "Using 8 thread(s)" followed by "Using 4 thread(s)".
All earlier stages of both levels therefore ran on four threads, which the earlier records now say.
The top's stages from the tree on (``cts``, ``global_route``, ``route``, ``finish``) set eight threads themselves.
The partition's stages still run on four, since changing the shared session would redo the partition from its floorplan.

Diagnosis
---------

Three trial routes were run from the tree's database (``build/kedge_esp/cts.odb``) with scripts outside the flow, each with congestion allowed so that it ends and reports.

====================================================  ==========  =========================================
trial                                                 iterations  result
====================================================  ==========  =========================================
0.25 reserve on M2 to M7, as committed                5           255 overflow (M2 120, M4 74, M6 51), 2:55
0.10 reserve in a region x = 200 to 425 um            11 of 100   stopped at 30 minutes; 1,001 GRT-0114
0.0 on M4 and M6, 0.10 on the rest, x = 150 to 450    14, then 7  GRT-0273 on a clock net, stopped
====================================================  ==========  =========================================

In the first trial, all 180 congestion markers lie between x = 280 and 340 um and across the spine's whole height (y = 144 to 192 um), almost all horizontal.
The router's heat map there reads 94 to 95% on average, against 50 to 80% in the rest of the spine.
A count of the global route's guides shows 1,708 nets crossing x = 300 um inside the spine on M2, M4 or M6 (666 on M2, 673 on M4, 432 on M6): 397 are the broadcast buses by name, 794 are segments between the wire buffers that repair put on the long nets, and 125 are inside the arbiter.
The plan sized the spine for about 720 signals at that cut (Kedge-ESP implementation plan, "Spine height"), so the demand is more than twice the estimate (DR-10).
The hold buffers are not the cause: of the 5,928, 1,539 stand in the westmost 25 um and 489 in the eastmost, at the ports, and only 172 in the two columns at the centre.

The region reserve (``set_global_routing_region_adjustment``) made the router warn "Underflow in reduce: cap, reducedCap: 0, 65532" over a thousand times, so its capacities could not be trusted, and the trial was stopped.
In the third trial the router could not remove the last overflow of ``clknet_0_core_clk_gates2``, one of the 18 tree root nets that carry a double-spacing rule, and dropped the rule itself after 14 extra iterations (``GRT-0273 Disabled NDR (to reduce congestion)``), then started its extra iterations again.

Fix
---

``flow/kedge_esp/global_route.tcl`` now keeps 0.15 of M2 to M7 in reserve everywhere (0.25 before) and takes the double-spacing rule off the 18 root nets before routing.
The congestion map is drawn by the GUI in the same session (``flow/kedge_esp/congestion_image.tcl``); the first version called ``save_image`` with a display option whose name has a space, which stopped with GUI-0019.

Result
------

The global route of the committed stage ended with zero overflow after 9 extra iterations in 3 minutes 56 seconds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1304289        431036           33.05%             0 /  0 /  0
   M4             1256925        494807           39.37%             0 /  0 /  0
   M6              869509        187325           21.54%             0 /  0 /  0
   Total          6900468       1464314           21.22%             0 /  0 /  0

On the global route's parasitics, before repair: setup WNS -170.2 ps, TNS -49,311.0 ps, hold WNS -19.8 ps, 394 slew violations.

Repair on the global route (the same stage, 2,546 s in all):

=====================================  ============  ============  ========  ====================
step                                   setup WNS     setup TNS     hold      change
=====================================  ============  ============  ========  ====================
global route, before repair            -170.2 ps     -49,311.0 ps  -19.8 ps  394 slew violations
repair_design                          --            --            --        247 buffers, 6 resized
repair_timing -setup (its own figure)  +5.1 ps       0             --        1,502 endpoints at start
repair_timing -hold (its own figure)   --            --            +10.0 ps  821 hold buffers
after incremental route and placement  -31.2 ps      -1,566.1 ps   +9.3 ps   57,266 cells, 53 slew
=====================================  ============  ============  ========  ====================

The worst setup path after the stage runs from ``u_credit_port.beat[1]`` through the arbiter's credit logic to ``u_arbiter/g_credit[63].count[6]`` (1,163 ps of data path), with the launch clock at 581.1 ps and the capture clock at 501.7 ps: 79 ps of skew against it.
The next are ``u_tx1/tx_tdata[106]`` (-28.2 ps) and three more credit counters.
Setup was met by the repair's own figure and lost again after the hold buffers and the incremental route, so a second setup pass after the hold repair is the next change to try.

The detailed route starts within 40 ps of closure at global route for this first pass (``flow/kedge_esp/route.tcl``); the miss is carried to sign-off.
The congestion map of this stage is ``runs/kedge_esp_congestion_route2.png`` (red is the most used; the partitions are drawn as blocked).

Trial of a second setup pass
----------------------------

A copy of the stage with one more ``repair_timing -setup -setup_margin 5 -repair_tns 100`` after the hold repair, followed by another incremental route and legalisation, was run from the same tree database outside the flow.
Before the extra pass it read the stage's own -31.2 ps; the pass reported +5.4 ps by its own figure (27 resized, 6 inserted, 4 removed), and after its incremental route the stage ended at setup WNS -17.3 ps, TNS -17.3 ps (one endpoint), hold +9.3 ps.
This pass is not yet in the committed stage, since the detailed route below had already started from the committed one.

Detailed route
--------------

The detailed route of the committed global route (``flow/kedge_esp/route.tcl``, eight threads) started at 12:17 with pin access, took about 35 minutes for its first iteration (35,169 violations) and about 7 minutes for each later one, at 11 to 15 GB.
Violations fell 35,169, ..., 809, 527, 340 by the seventh iteration, then 266, 201, 80, 59, 58, 51, 51, 50, 49, 75 and 39 by the eighteenth (an earlier reading of the same log counted fifteen), at 15:33, where the log (written in blocks) last showed them.
The route had not finished when the session's time for landing ran out, so there is no routed database, GDS or sign-off run of the top, and the remaining violations were not read.
They no longer fall steadily, so the next run should read the router's report at a few iterations (``-drc_report_iter_step``) to see where they lie, most likely at the spine's centre or at the partitions' pins.

Detailed route, repeated
------------------------

The route stage was started again on the same global route (``make build/kedge_esp/route.odb`` at 432dd77, whose route inputs equal those of the first attempt; eight threads) at 15:50, after the session that ran the first attempt had ended.
It repeated the first attempt exactly, 35,169 violations after the first iteration and the same counts after each later one up to the eighteenth (39), where the first attempt's log had ended, so the router's result is fixed at this thread count.
From the seventeenth iteration on it went as below (iteration, kind, violations after it, elapsed time, peak memory so far); the log is written in blocks, and these are its last lines when this was written at 21:05.

=========  ==============  ==========  ============  ===========
iteration  kind            violations  elapsed       peak memory
=========  ==============  ==========  ============  ===========
17         optimization    75          8:32          14.9 GB
18 to 24   guides tiles    39 to 35    0:38 to 2:54  14.9 GB
25         optimization    34          6:36          14.9 GB
28         stubborn tiles  10          26:21         27.3 GB
32         stubborn tiles  3           23:19         27.3 GB
33         optimization    2           1:12          27.3 GB
42         guides tiles    1           0:03          27.3 GB
46         stubborn tiles  1           7:23          27.3 GB
50         guides tiles    1           0:00          27.3 GB
=========  ==============  ==========  ============  ===========

The one violation left is a metal spacing fault on M3; its place was not read.
The "stubborn tiles" iterations take 7 to 26 minutes and nearly double the memory, which matters when other runs share the machine.
The route had not ended when the session's time for landing came, about five hours after it started.
If it ends with the fault, ``make top-finish-failed-route`` takes the finish stage and the GDS from the router's failed database, so that the top's first sign-off run shows what the router left; this was set to start by itself when the route ends, and its results are not in this record.

Whatever this route gives, the top must be redone from its clock tree: the partition was rerouted with a hold repair on its scan inputs and now passes sign-off (``part_scan_hold.rst``), and its views changed.
For the redo: pin the route's thread count as now, read the router's report every few iterations (``-drc_report_iter_step``) to find where the last faults lie, and keep about 30 GB free for the stubborn-tile iterations.
