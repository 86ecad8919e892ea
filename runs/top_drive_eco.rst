Drive ECO on the sixth pass of the top
=======================================

Top sign-off 5 left the mended sixth pass with two open checks: setup missed by 11.2 ps at SS on three endpoints, and 24 pins broke the 320 ps slew limit at SS (13 at TT, 19 at FF).
The ECO stage of the flow only swaps threshold voltages, and the general repair of ``eco_repair.tcl`` had laid a 100-pin net again with 103.8 ps of wire delay (``top_eco_repair_trial.rst``).
This record covers a targeted stage instead, ``flow/kedge_esp/eco_drive.tcl``, which makes a short list of edits on the mended route and routes only the nets that they touch.

Causes
------

The edits were chosen on the mended database with its extracted parasitics, in sessions that read the same numbers as sign-off (setup -11.2 ps, slews 448.3 ps and down at the same pins).

Setup.
The three failing endpoints (``u_tx0/tx_tlast``, ``u_slot6/queued[1]``, ``u_slot2/queued[1]``) share one path from ``u_slot3/read_pointer[1]`` through bus 0's last flag.
The sixth pass run record named ``_1228_`` and ``_1229_`` as the east half's OR tree; in fact ``_1229_`` is the final OR2 of both halves.
The east half's OR (``_1228_``, x = 434 um) feeds ``wire15478`` (x = 342 um), which carries the flag 160 um west to ``_1229_`` at x = 182 um, beside the west half's OR ``_1227_``.
The final OR's buffer ``load_slew15334`` then carries the result 155 um back east to ``wire15332`` (x = 338 um) and the arbiter (x = 315 um), and from there to the east slots and ``u_tx0``.
On the path report that round trip costs about 380 ps at SS, most of it in two long wires with 240 and 197 ps of slew at their far ends:

.. code-block:: text

     1   38.5   20.7   46.4 1067.2 v wire15478/Y (BUFx12f_ASAP7_75t_L)
               240.6   79.7 1146.9 v _1229_/A (OR2x6_ASAP7_75t_L)
     2    2.8   25.0   67.8 1214.6 v _1229_/Y (OR2x6_ASAP7_75t_L)
                25.0    0.2 1214.9 v load_slew15334/A (BUFx16f_ASAP7_75t_L)
     4   38.0   14.4   29.3 1244.2 v load_slew15334/Y (BUFx16f_ASAP7_75t_L)
               197.1   65.6 1309.7 v wire15332/A (BUFx16f_ASAP7_75t_L)

The placer put the final OR beside the west half's OR, because each of its two inputs and its west load pull equally.

Slew.
Every pin over the limit at any corner lies on one of thirteen nets:

====================================  ======================================  =====================  ==========
net                                   driver and reach                        worst slew, SS (FF)    fix
====================================  ======================================  =====================  ==========
``grant_dest[3]``, ``[1]``, ``[0]``   INVx2, 194 um of M6 to ``u_part0``      448.3 ps               repeater
``grant_dest[16]``                    INVx2, 196 um to ``u_part4``            371.0 ps               repeater
``grant_dest[15]``                    INVx3, 200 um to ``u_part3``            321.1 ps               repeater
``net16317``                          BUFx6f, 209 um of M2 and M4             355.9 ps               repeater
``scan_out[15]``, ``scan_out[25]``    BUFx2, 146 um up the channel            370.9 ps               BUFx6f
``net384``                            BUFx2, 156 um to a ``u_part0`` pin      321.0 ps               BUFx6f
``tx_data_bus[233]``                  OR2x2, 137 um of M4 to ``u_tx1``        367.8 ps               OR2x6
``u_slot3/_1231_``                    AO32x1, 87 um                           333.3 ps               AO32x2
``u_slot0/net18093``                  BUFx24, 102 loads over 34 by 17 um      332.4 (361.5) ps       split
``scan_in[33]``                       the port, 148 um of M5 up the channel   325.1 ps               spacing
====================================  ======================================  =====================  ==========

The scan ports cross the 12 um channel between ``u_part1`` and ``u_part2``, which holds no rows, so their nets can get no repeater.
``u_slot0/net18093`` runs on 73 um of M2 and 104 um of M3 with 29.5 fF of wire; its far west loads (six gate clones and the read mux of the slot's last entries) were the worst, and worse at FF than at SS.

Edits
-----

The stage checks that every cell and net that it edits is still what it was written for, and stops otherwise, so that a different route never gets these edits blind.

* Bus 0's last flag: a clone of the final OR2 (``eco_drive_bus0_last_or``, OR2x6) beside ``wire15478``, on the east half's wire and on the west half's flag through a BUFx12f half way (``eco_drive_bus0_west_last_rep``). It drives the east loads in place of ``load_slew15334``, which is removed. The final OR keeps its west load.
* A BUFx6f half way on each of the five ``grant_dest`` nets and a BUFx12f on ``net16317``.
* ``output417``, ``output428`` and ``input385`` from BUFx2 to BUFx6f (RVT kept), ``_0495_`` from OR2x2 to OR2x6 and ``u_slot3/_3023_`` from AO32x1 to AO32x2.
* The 28 loads of ``u_slot0/net18093`` west of x = 112 um on a BUFx16f of their own.
* The nets of all 83 test ports on a non-default rule of 2.5 times the usual spacing on M3 to M7 at the usual width (below).

Fourteen cells changed; with every other cell locked the placer moved them by 1.4 um at most.
The stage then destroys the wires of the 30 nets on them and of the 83 test port nets, and routes those nets again (12 threads, 12 iterations at most).

Trials
------

The stage was run four times through ``make``, each on the mended database, with the same edits but for the test ports.
The committed stage is the fourth, which is the third run again, to the end.
All figures are the stage's own extraction at SS and FF, which read the same as sign-off on the mended route.

=====================================  =========  ======  ==========  ========  ===========  ==================
test port nets                         run time   faults  setup, ps   hold, ps  slew misses  ``scan_in[33]``
=====================================  =========  ======  ==========  ========  ===========  ==================
before (mended route)                  --         0       -11.2       +2.5      24 (SS)      325.1 ps
``scan_in[33]``, 2x width, 3x space    3,654 s    5       +2.5        +4.7      0            265.4 ps
``scan_in[33]``, 2.5x space            2,863 s    0       +2.5        +4.7      1            144.0 ps
all 83, 2.5x space                     stopped    --      --          --        --           --
all 83, 2.5x space, to the end         7,953 s    0       +2.5        +4.7      0            145.5 ps
=====================================  =========  ======  ==========  ========  ===========  ==================

On the first trial the five faults sat on M5 at the port's pin (metal spacing to ``scan_in[32]`` and ``scan_in[34]``, and ``Rect Only``), where the wide wire meets the narrow pin between its neighbours' pins.
On the second the router laid ``scan_in[11]`` beside new wires in the channel: its geometry is unchanged, but its wire now carried 41.7 fF, and the slew at its buffer (``wire18900/A``) rose from under the limit to 365.7 ps.
So the third run spaced every test port's net (113 nets to route).
Its first iteration of the detailed route was 70% through with 1,394 violations after 18 minutes (the second trial: 655 after 12 minutes), and it was stopped after 35 minutes so that the second trial's database could be signed off within the session.
The fourth run repeated the third beside other jobs, and its first iteration read the same 1,394 violations at 70%.
The detailed route took 2 hours: 41 minutes for the first iteration (1,736 violations), 34 for the second (133), 6 for the third (95) and 39 for the fourth, which ended with none.
On its extraction ``wire18900/A`` reads 171.5 ps and ``scan_in_33_buffer/A`` 145.5 ps, and the finish stage counts no slew or capacitance miss.
The setup endpoints of the first table moved from -11.2, -7.9 and -5.5 ps to +18.9, +29.5 and +31.8 ps on the first two trials; the worst setup endpoint is now ``u_tx1/tx_tdata[21]`` at +2.5 ps, which was not among the endpoints under +5 ps before.

Sign-off
--------

The finish stage filled the rows of the fourth run's database and wrote the GDS (top finish 6; setup +2.5 ps, hold +1.8 ps and no slew or capacitance miss on its own extraction).
The whole sign-off run (top sign-off 7) ran in a clean clone of 7ab9e6a with ``build/`` linked to the shared build folder, as ``signoff run signoff/kedge_esp.toml --out build/kedge_esp/signoff_full -j 14 --record``, which is the command of ``make top-signoff`` without the partition's run before it.
The partition's own run had passed at 13:24 the same day (partition sign-off 7, at 2467144's files, whose partition inputs equal 7ab9e6a's).
``signoff/pending`` was empty.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 321 s
   PASS  electrical   13 of 13 items passed, 838 s
   PASS  slack        42 of 42 items passed, 845 s
   PASS  mutants      2 of 2 items passed, 1180 s
   PASS  ir           2 of 2 items passed, 1473 s
   PASS  lvs          7 of 7 items passed, 1576 s
   PASS  routing      6 of 6 items passed, 2105 s
   PASS  drc          3 of 3 items passed, 4644 s
         note: the deck ran on 408 of the die's 2040 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=254.99 period_ns=1.25 setup_slack_ns=0.002491 hold_slack_ns=0.004736 ...
   SIGNOFF PASS kedge_esp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run took from 14:54:26 to 16:12:07 UTC (4,661 s).
The worst slew is 312.3 ps at SS (``u_slot3/_3329_/B``), 300.1 ps at TT and 314.0 ps at FF (``u_slot3/_3205_/C``), against 320 ps.
IR drop is 0.82% on VDD and 0.92% on VSS, and power 255.0 mW at TT on the workload.
The mutants check reads 93.3% of the draw "all" and 90% of "control", with the same four survivors as before (14, 22, 100, 106).

The timing of the run, worst slack of each mode and corner in ps:

=====  ======  ========  ======
mode   corner  setup     hold
=====  ======  ========  ======
func   SS      +2.5      +22.3
func   TT      +247.8    +13.0
func   FF      +309.3    +4.7
scan   SS      +1,039.5  +22.3
scan   TT      +1,109.4  +13.0
scan   FF      +1,148.5  +4.7
=====  ======  ========  ======

Against top sign-off 6, hold at FF went from +4.0 to +4.7 ps in the scan mode (now the same shift path as in the functional mode, ``u_slot3/g_entry[1].data[110]`` to ``u_tx0/g_entry[0].entry[129]``), setup is unchanged, and the one slew miss is gone.
Across both levels, on this run's netlist and SPEF and those of partition sign-off 7, ``make flat-timing`` passes in both modes at SS and FF (369,035 leaf cells): setup +2.3 ps at SS and hold +4.7 ps at FF in the functional mode, +1,039.5 and +4.7 ps in the scan mode.
``make flat-clock`` passes in both modes at SS and FF with the figures of the run before: insertion 419.0 to 501.6 ps and skew 82.6 ps at SS, 263.5 to 331.1 ps and 67.6 ps at FF.
``make top-scan-shift`` on the finish's netlists shifts through all 41 chains with 0 errors (2,513 s), and ``make views`` rebuilt the top's views (0 SLVT in the netlist and the GDS).
The worst slack of each port group, read by ``scripts/port_timing.tcl`` on this run's files, is in the integration notes, section "Port timing"; the scan inputs' hold at FF went from +5.2 to +28.4 ps.

After the bench's ``seal_queue`` trials and the mutant proofs changed, the same command ran again in a clean clone of 473ee97 with its own output folder (top sign-off 8, 16:18:01 to 17:48:05 UTC, 5,404 s, beside partition sign-off 8).
It ends SIGNOFF PASS with 29 checks and the same figures: setup +2.5 ps, hold +4.7 ps, worst slew 312.3 ps, 93.3% and 90% of the mutant draws with the same four survivors.

Top sign-off 6, on the second run's database (dfee1c6, 10:04:49 to 11:33:37 UTC), had ended SIGNOFF OPEN with 28 checks passed and electrical open on ``wire18900/A`` alone (365.7 ps at SS, 327.1 ps at TT).
Its setup was +2.5 ps and its hold +4.0 ps (scan, FF), and its drc, lvs, routing, IR and clocks passed as above.

Edits found by rule
-------------------

The stage's script names the sixth pass's cells and nets, so a layout rebuilt in another environment would stop it.
``flow/kedge_esp/eco_drive_found.tcl`` (``make DRIVE_ECO=eco_drive_found``) finds the same kinds of edits on any mended route.
It reads the mended route's SPEF at SS and FF, takes every pin within 5 ps of its slew limit and every endpoint at SS under +5 ps, and then applies these rules.

* For a setup miss, the stage of the worst path with the most wire delay gets a clone of its gate at the first load more than 50 um away, or a repeater half way.
* A net with 16 loads or more gets a buffer for the loads at or beyond its nearest miss.
* A two-pin net over 100 um long gets a repeater half way if a row lies within 10 um of that point.
* Any other driver gets the smallest drive of its family and threshold voltage with three times its strength.
* The test ports' nets get the spacing rule as above.

We ran it only with ``ECO_DRY=1`` on the build folder's mended database, on 4 threads (3.4 minutes, 2.8 GB), and compared its edits with the named stage's.

=========================================  ==========================================  ==========================================
named edit                                 found by rule                               difference
=========================================  ==========================================  ==========================================
clone of bus 0's final OR2                 the same clone, found on the worst path     placed 1.9 um west; ``tx_last_bus[0]``
                                           of ``u_tx0/tx_tlast`` (151.4 ps of wire     is routed again as well
                                           after ``_1229_/Y``)
repeaters on five grant_dest nets and      the same cells                              within 0.7 um
``net16317``
larger drivers on output417, output428,    the same                                    none
``_0495_`` and ``u_slot3/_3023_``
input385 BUFx2 to BUFx6f                   a BUFx6f repeater half way on its 160 um    a row lies half way along this net
                                           net
28 loads of ``u_slot0/wire18094`` moved    20 loads moved                              the 8 others did not miss
to a BUFx16f
spacing of 83 test port nets               the same                                    none
=========================================  ==========================================  ==========================================

On the placement estimate after the edits the watched pins read the same as after the named edits, except the split loads (33 to 34 ps against 42 ps) and ``input385/Y`` (124.1 ps against 65.1 ps), and the three setup endpoints read 2 ps better.
We then ran the whole script by hand on a copy of that database, on 6 threads instead of the stage's 12 (7,588 s, 14.9 GB).
It routed 115 nets again, with 2,025 router faults after the first pass and none after the fifth (1 h 52 min of detailed route).
On its own extraction it reads setup +3.9 ps at SS (the named stage's run: +2.5 ps), hold +4.7 ps at FF (+4.7 ps) and no slew or capacitance miss.

==================================  ===========  =============
endpoint, setup at SS after route   named edits  found by rule
==================================  ===========  =============
``u_tx0/tx_tlast``                  +19.4 ps     +10.8 ps
``u_slot6/queued[1]``               +29.9 ps     +21.0 ps
``u_slot2/queued[1]``               +32.2 ps     +23.3 ps
worst of the stage                  +2.5 ps      +3.9 ps
==================================  ===========  =============

No finish or sign-off run was made on it, the thread count differs from make's, and the rules were tried on no other layout.
