Third route of the top, against the partition that passed sign-off
===================================================================

The partition was rerouted with a hold repair on its scan inputs and passed sign-off (``part_scan_hold.rst``), so the top's views of it changed and the top was redone from its clock tree (``make build/kedge_esp/route.odb`` at ea57f4c).

Partition views and clock tree
------------------------------

``make`` wrote the routed partition's LEF and its three Liberty views again (one corner in each session, from the functional SDC with its ``set_driving_cell`` commands skipped), then redid the top's clock tree stage on eight threads (1,388 s).
The clock-to-output of ``scan_out[3]`` in the new views, at the smallest load and slew, is 352.6 ps at SS and 204.9 ps at FF, so the fast view does not carry the slow corner's delays.
The tree stage ended as before: setup +13.5 ps, hold +8.1 ps after 5,927 hold buffers (``reports/cts.timing``).

Global route
------------

Two changes went into ``flow/kedge_esp/global_route.tcl``:

* Scan port hold. The functional SDC holds the paths from ``scan_in*`` and ``scan_ref_in`` and to ``scan_out*`` and ``scan_ref_out`` false, so the hold repair never saw them; that is how the partition missed hold by 4.3 ps on a scan input.
  After the first hold repair, these exceptions are lifted, set again for setup only, and one more ``repair_timing -hold`` runs at the same 10 ps margin.
* Second setup pass. One more ``repair_timing -setup -setup_margin 5 -repair_tns 100`` after the hold buffers, with its own incremental route and legalisation, as tried outside the flow in ``top_second_route.rst``.

The stage took 5,323 s on eight threads (2,546 s before), most of it in the first hold repair.
The router's own lines:

.. code-block:: text

   setup WNS -179.3 ps, TNS -71951.9 ps, hold WNS -23.5 ps, 421 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 243 buffers in 154 nets.
   [INFO RSZ-0094] Found 1379 endpoints with setup violations.
       final |      36 |     715 |      108 |     20 |    99 |    +0.0% |    5.568 |   -35257.2 |        0.0 |      0 | u_tx0/tx_tdata\[72\]$_DFF_P_/D
   [INFO RSZ-0046] Found 728 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 783 hold buffers.
   [INFO RSZ-0033] No hold violations found.                (scan ports)
   [INFO RSZ-0094] Found 12 endpoints with setup violations. (second setup pass)
       final |       0 |      17 |        3 |      1 |     5 |    +0.0% |    5.431 |   -35257.2 |        0.0 |      0 | u_slot4/owner\[0\]$_SDFFE_PN0P_/D
   setup WNS -7.6 ps, TNS -37.9 ps, hold WNS 8.9 ps, 74 slew and 0 capacitance violations

The scan ports needed no buffer: the worst hold slack from a scan input was 46.8 ps (``u_slot6/g_entry[3].data[118]/SI``), and to a scan output 145.0 ps (``scan_out[7]``) and 131.5 ps (``scan_ref_out``).
The final congestion table is unchanged in kind, with zero overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1304287        431756           33.10%             0 /  0 /  0
   M4             1256925        496138           39.47%             0 /  0 /  0
   M6              869509        185309           21.31%             0 /  0 /  0
   Total          6900466       1464485           21.22%             0 /  0 /  0

The worst setup endpoints after the stage are the slots' arbitration registers (``u_slot4/owner[0]`` -7.6 ps, ``u_slot0/owner[0]`` -7.3 ps, ``u_slot0/queued[1]`` -5.8 ps).
57,256 cells, 11,949 flops (11,943 scan), 84.8% of the spine's rows.
The congestion map is ``kedge_esp_congestion_route3.png``; the spine's centre is again the most used part.

Against the second route: setup -31.2 to -7.6 ps, TNS -1,566.1 to -37.9 ps, hold +9.3 to +8.9 ps.

Detailed route
--------------

``flow/kedge_esp/route.tcl`` now runs on 14 threads and stops the router after its iteration 12, writing its faults every four iterations (``reports/route_drc.rpt-4.rpt``, ``-8``, ``-12``).
At the start it read setup -6.4 ps and hold +8.9 ps on the global route's estimate.
The router (pin access 4 min 52 s, then the iterations below; 9,159 s for the stage):

=========  ============  ==========  =======
iteration  kind          violations  elapsed
=========  ============  ==========  =======
0          optimization  36,342      25:36
1          optimization  9,865       26:03
2          optimization  7,789       15:24
3          optimization  2,613       13:05
4          optimization  1,259       8:20
5          optimization  781         6:20
6          optimization  517         6:00
7          optimization  393         4:37
8          optimization  295         12:34
9          optimization  220         6:46
10         optimization  118         7:58
11         optimization  89          6:03
12         guides tiles  61          6:26
=========  ============  ==========  =======

Fourteen threads made the first iteration 1.3 times faster than eight (25:36 against 33:22), not 1.75 times; its cpu time rose from 4 h 8 min to 5 h 3 min.
The route left 61 violations and stopped the stage with ``route_failed.odb``:

.. code-block:: text

   Viol/Layer          M2     M3     V3     M4
   CutSpcTbl            0      0      1      0
   EOL                  3      1      0      0
   Metal Spacing        2     15      0      0
   Short                9      8      0      6
   eolKeepOut           9      4      0      3

59 of them lie between x = 275 and 325 um (y = 147 to 189 um), in the arbiter at the spine's centre, and 2 near x = 25 to 50 um.
``make top-finish-failed-route`` took the failed database on through antenna check, fill, the final views and the GDS (finish 234 s, GDS 41 s).

Finish
------

The first finish wrote a netlist that no tool could read: Yosys in the sign-off run stopped with "Cannot add cell `\core_clk_east' because a signal with the same name was already created", and Icarus in the scan shift with "'core_clk_west' has already been declared in this scope".
The clock tree stage names each of its 39 hand-built trunk, group and delay buffers after the net that it drives, and a Verilog module keeps instances and nets in one name space.
``flow/kedge_esp/finish.tcl`` now renames each instance that has a net's name with the suffix ``_buf`` before the final views are written ("finish: 39 instances renamed that had a net's name"), and the finish and the GDS were run again.

The two finish runs read different timing on the same routed database: setup -42.3 ps and hold -0.7 ps before the renaming, -61.3 ps and -16.7 ps after it.
A separate session on the renamed final database and its SPEF gave -61.3 ps and -16.7 ps again, with the trunk buffers' delays in the clock paths (``core_clk_west_buf`` 75.8 ps early, 85.5 ps late).
The cause of the first run's better figure was not traced; the shared names of instances and nets are the likely one, since the SPEF names both.
The sign-off run below extracts the layout itself and is the figure that counts.

Worst paths of the finish stage's own report (renamed database):

.. code-block:: text

   setup WNS -61.3 ps, TNS -5999.7 ps, hold WNS -16.7 ps, 184 slew and 0 capacitance violations
   u_slot4/owner[0]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1615.21 1676.48  -61.27 (VIOLATED)   SS
   u_slot4/queued[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1620.96 1680.88  -59.92 (VIOLATED)   SS
   u_slot1/in_cfg$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)  321.88  305.18  -16.70 (VIOLATED)    FF
   u_slot1/in_dest[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  321.92  307.74  -14.19 (VIOLATED)   FF

The hold miss is a scan shift path from the last flop of slot 0's part of a chain to the first of slot 1's: launched from the group of tap 0 at 255.1 ps and captured in the group of tap 1 at 325.1 ps at FF.
The tree stage balanced the groups on estimated parasitics; on the extracted layout they stand about 70 ps apart on this path.
Setup at global route was -7.6 ps, so the detailed route cost about 54 ps at the slots' arbitration registers.

Crossings and unread inputs
---------------------------

The first sign-off run on the renamed netlist failed ``crossings`` in the functional mode (three crossings with no entry: the two reset synchronizers and the tick's toggle synchronizer) and ``structure`` on 30 unread inputs (``row0_tuser[15:9]``, ``row1_tuser[15:9]``, ``cr_tdata[31:16]``, which the interface ignores).
``signoff/kedge_esp.toml`` now lists them, with their reasons from the interface's sections on rows, credits, resets and ticks.
A run of those two checks alone (``--only crossings,structure``) then passed them; ``structure`` failed only on its stale pending row, which was removed.

Sign-off
--------

The first whole sign-off run of the top (``signoff run signoff/kedge_esp.toml --out build/kedge_esp/signoff_full --record -j 13``, on the GDS of the failed route, at 68b6e6a) started at 04:09.
A run started seven minutes earlier was stopped by hand to take in the new crossing entries and pending rows.
Results as they came in (by 04:45):

===========  ======  ==========================================================================
check        result  what it said
===========  ======  ==========================================================================
lock         PASS    2 of 2
size         PASS    2 of 2; cells inside kedge_part are not counted
design       PASS    14 of 14
structure    PASS    7 of 7; 30 unread inputs listed
crossings    PASS    5 of 5; the scan mode only shifts and was not searched
bench        PASS    16 of 16
equiv        FAIL    5 of 6: scan_ref_out differs from the synthesized netlist
placement    PASS    4 of 4
coverage     PASS    3 of 3
grid         PASS    7 of 7
parasitics   PASS    3 of 3
electrical   OPEN    7 of 13: 185 slew violations, the worst 1.047 ns against 0.32 ns (u_slot3/_4898_/B)
slack        OPEN    37 of 42: setup -61.3 ps (func, SS), hold -16.5 ps (func and scan, FF)
corners      PASS    11 of 11
macros       FAIL    6 of 7: lef/kedge_part, 10 differences in the obstructions
gatesim      PASS    24 of 24
power        PASS    4 of 4
mutants      PASS    2 of 2
ir           PASS    0.80% on VDD (5.61 mV), 0.87% on VSS (6.08 mV); failed only on its stale pending row
exceptions   PASS    3 of 3
clocks       OPEN    11 of 13: clock slew 64.5 ps against 60 ps at TT, u_slot3/read_pointer[1]/CLK
constrained  PASS    19 of 19
sdc          PASS    23 of 23
rtl          FAIL    4 of 6: scan_ref_out differs; 24 registers' next states undecided
lvs          OPEN    6 of 7: 14 shorts (two of them to VDD and VSS) from the route's faults
===========  ======  ==========================================================================

The worst slacks of sign-off's own timer, from ``timing/MODE/CORNER/sta.tsv``:

.. code-block:: text

   func SS: worst max -0.061269  worst min 0.014289
   func FF: worst max  0.310939  worst min -0.016479
   scan SS: worst max  1.035498  worst min 0.014289
   scan FF: worst max  1.145928  worst min -0.016479

These equal the finish stage's figures after the renaming (-61.3 ps and -16.7 ps), so the first finish's -42.3 ps and -0.7 ps were wrong; the shared names of instances and nets in its SPEF are the likely cause.

``equiv`` failed because ``[[inserted]]`` named the scan ports ``scan_in*`` and ``scan_out*`` but not the ``ref_clk`` chain's ``scan_ref_in`` and ``scan_ref_out``; with them listed (9337104) a run of ``equiv`` alone passed 6 of 6.

``macros`` compares the partition's master in the top's database with the LEF given for it.
The top read the placed partition's abstract at its floorplan (``flow/kedge_esp/floorplan.tcl``), and no later stage replaces that master, so the top's database, and the router, saw blockages on M1 to M6 up to y = 142.583 um of the partition, where the routed partition's abstract blocks up to 143.159 um.
The top's stages from the clock tree on must replace the master with the routed partition's abstract; that needs the top redone from its tree, so it is listed in ``signoff/pending``.

Flat timing
-----------

``make flat-timing`` (``scripts/flat_timing.tcl``, both levels' final netlists from the sign-off runs and their SPEF, the partition's for each of its 8 copies; 370,600 leaf cells, 331 s and 4.7 GB a session) in the functional mode at SS:

.. code-block:: text

   annotation 0 drivers with loads lack parasitics
   registers  65613 clock pins, 0 without their active clock edge
   setup      WNS    -61.6 ps, TNS    -6313.4 ps, 397 violating endpoints
   hold       WNS     13.4 ps, TNS        0.0 ps, 0 violating endpoints
   FLAT TIMING FAIL

The target stops at the first session that fails, so the other three were started one at a time (``make flat-timing FLAT_MODES=MODE FLAT_CORNERS=CORNER``).

Flat clock
----------

``make flat-clock`` (``scripts/flat_clock.tcl``, same inputs as the flat timing, 365 s and 4.8 GB) in the functional mode at SS:

.. code-block:: text

   core_clk from core_clk, 65610 sinks (32 banks)
   insertion max     542.8 ps  u_arbiter/part_mask[4]$_SDFFE_PN1P_/CLK
   insertion min     435.8 ps  u_part0/u_read.g_desc[20].entry[53]$_DFF_P_/CLK
   skew              107.0 ps
   banks             478.9 to 521.7 ps
   top registers     463.0 to 542.8 ps, 11946 sinks
   u_part0           264.1 ps to its clock pin, then 171.7 to 239.4 ps, 6708 sinks
   u_part6           285.2 ps to its clock pin, then 171.6 to 239.3 ps, 6708 sinks
   split            top tree up to 285.2 ps, partition trees up to 239.6 ps (planned 240 and 340 ps)
   clock-tree pins  86997, slew max 206.2 ps at core_clk_east_buf/A
   FAIL core_clk skew 107.0 ps from u_part0/u_read.g_desc[20].entry[53]$_DFF_P_/CLK to u_arbiter/part_mask[4]$_SDFFE_PN1P_/CLK is over 100.0 ps
   FLAT CLOCK FAIL

Insertion is within 590 ps, but skew misses by 7 ps: the arbiter's registers at the spine's centre come last (542.8 ps), and the partitions nearest the root, u_part0 and u_part4, come first.
The top's tree takes 264 to 285 ps to the partition pins, against its 240 ps share; the partitions' own trees take at most 240 ps of their 340 ps.
The top's scan shift (``make top-scan-shift``, Icarus, 1,930 s) passed a pattern through all 41 chains of the final netlists with 0 errors: the 32 partition chains of 1,676 flops, the 8 top chains of 1,492 to 1,493 flops and the ``ref_clk`` chain of 1 flop.

The ``ir`` check loads each partition with its own sign-off run's power (``ir/VDD.tcl`` sets ``u_part0`` to 0.0301 W) and feeds the grid at the 495 VDD and 510 VSS points of the planned bump pads.
The ``rtl`` check failed on ``scan_ref_out`` for the same reason as ``equiv``, and left 24 registers of ``u_ingress0`` and others undecided. A run of ``rtl`` alone with the ports listed (9337104) passed 7 of 7, with the note that 24 of 37,421 compare points (``u_ingress0.stage_dest[0]`` and others) rest on 20,000 random cycles rather than a proof.

The ``drc`` check ran the deck on 408 of the die's 2,040 windows. It went faster once the other runs on the machine had ended (78 windows by 04:58, 179 by 05:13, all 408 by 05:40), and the run ended at about 05:40 (``drc`` 5,276 s):

.. code-block:: text

   OPEN  routing      4 of 16 items passed, 3159 s
   OPEN  drc          3 of 4 items passed, 5276 s
           fail rule/V6.S.1-2-3: 48174 of 'Min. spacing between V6 : 45nm' at (299.00, 163.35) in kedge_esp, ...;
                stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
           note: the deck ran on 408 of the die's 2040 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=255.44 period_ns=1.25 setup_slack_ns=-0.061269 hold_slack_ns=-0.016479 timed_endpoints=52794 ...
   SIGNOFF FAIL kedge_esp (not signed off): 19 passed; failed: equiv, rtl, macros, ir; open: routing, drc, lvs, slack,
                clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

This is the top's first whole sign-off run. Of its four failures, ``equiv`` and ``rtl`` came from the missing ``[[inserted]]`` ports and pass alone since, ``ir`` failed only on its stale pending row (the drop itself passed), and ``macros`` is the stale abstract above.
``routing`` (4 of 16) lists the router's faults by rule, at the places that ``route_drc.rpt`` gives (for example ``rules/Lef58CutSpacingTable/V3`` at 320.319, 177.204 um).
The ``drc`` miss is new: the top's grid joins its M2 rails to its M7 straps with one ``add_pdn_connect -layers {M2 M7}`` and no cut pitch, so pdngen's V6 arrays stand closer than the deck's 45 nm.
The M7 to M8 and M8 to M9 connections and the partitions' macro grid already carry a cut pitch; this one needs it too, which redoes the top from its grid.
The power figure, 255.4 mW, counts each partition with its own run's 30.1 mW.

All eight flat sessions, each run on its own (``build/flat/MODE_CORNER``):

======  ======  ==========================================  =====================================  ======
mode    corner  timing                                      clock                                  result
======  ======  ==========================================  =====================================  ======
func    SS      setup -61.6 ps (397), hold +13.4 ps         435.8 to 542.8 ps, skew 107.0 ps       both fail
func    FF      setup +313.2 ps, hold -16.1 ps (6)          295.0 to 364.6 ps, skew 69.7 ps        timing fails
scan    SS      setup +1,035.5 ps, hold +13.4 ps            435.8 to 542.8 ps, skew 107.0 ps       clock fails
scan    FF      setup +1,145.9 ps, hold -16.1 ps (6)        295.0 to 364.6 ps, skew 69.7 ps        timing fails
======  ======  ==========================================  =====================================  ======

The figure in brackets is the number of failing endpoints. Flat hold at FF (-16.1 ps) is 0.4 ps better than sign-off's on the top alone (-16.5 ps), and flat setup at SS 0.3 ps worse.
At FF the top's tree takes up to 203.4 ps to the partition pins and the partitions' trees up to 151.4 ps.

Hand-off views
--------------

``make views-kedge_part`` rebuilt the partition's set from its new layout.
``make views-kedge_esp`` (with ``-o`` on the top's final files, so that make does not redo the failed route) wrote the top's LEF and then stopped at its first Liberty view:

.. code-block:: text

   Error: liberty.tcl, 12 build/kedge_esp/final.spef leaves 62 drivers without parasitics and 0 in part

``report_parasitic_annotation -report_unannotated`` on the same files names them: the 30 unread input bits (``cr_tdata[31:16]``, ``row0_tuser[15:9]``, ``row1_tuser[15:9]``) and 32 ``TIELOx1`` cells in ``u_ingress1`` (``_2443__23`` to ``_2474__54``), each on a net with no load, which the extractor leaves out.
The views' check counts every driver; it should count only drivers with loads, as ``scripts/flat_timing.tcl`` does (0 there). The top's views are therefore not built in this pass.

The views were built again once the views' session counted only drivers with loads (441ae07; ``scripts/annotation.tcl``, shared with the flat timing script): ``make views`` rebuilt the partition's set and wrote the top's, with the same 62 load-less drivers counted and not judged ("parasitics: every driver with a load annotated from build/kedge_esp/final.spef (62 drivers without a load)").
The top's Liberty views took 108 to 115 s a corner, its functional SDC 262 s; its netlist has 32,426 RVT, 24,830 LVT and 0 SLVT cells ("VT MIX PASS").

Next pass
---------

Two causes above are mended in the flow and need the top rebuilt from its floorplan: the top's placed stages now read the routed partition's views (``mk/flow_top.mk``), so its database carries the routed partition's abstract, and the grid's M2-to-M7 connection has a cut pitch of 0.08 um (``flow/kedge_esp/pdn.tcl``).
The rebuild was started at 05:45 (``make build/kedge_esp/cts.odb``), up to the clock tree.
Its stages up to the stitched placement ran (global placement 539 s) and ended at setup -3.4 ps, TNS -22.3 ps and hold +19.7 ps on estimated parasitics with ideal clocks (``reports/detail_place.timing``), against -4.9 ps before. Its clock tree stage (1,310 s) ended at setup +13.6 ps and hold +7.9 ps after 5,986 hold buffers, 56,240 cells, as the earlier tree stages did; the global route and the stages after it were not started. Its grid stage took 10 s. A session outside the flow measured the smallest spacing between V6 cuts of the supply nets in the window x = 280 to 320 um, y = 150 to 190 um at the spine's centre: 34.0 nm in the first routed top's final database (4,144 cuts), 48.0 nm in the new grid (3,626 cuts), against the deck's 45 nm. The deck itself has not been run on the new grid.
Still open, with no change made: the detailed route's convergence at the spine's centre (61 faults after 12 iterations), setup at SS (-61.3 ps after the route, -7.6 ps at global route), the hold of the scan paths between tap groups at FF (-16.5 ps), the flat skew at SS (107.0 ps), 185 slew violations and one clock pin's slew after the route. They want an ECO stage on the routed database (hold and slew repair, then an incremental detailed route), and at the spine's centre more tracks than the current floorplan gives.
