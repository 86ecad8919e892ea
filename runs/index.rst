Kedge-ESP runs
==============

One row per run that decided something.
Timing is at SS (0.63 V, 100 C) with 5% OCV, 35 ps setup and 8 ps hold uncertainty, scan flops and clock gates in, and estimated parasitics unless the row says otherwise.
Stages before the clock tree use ideal clocks.
Figures that rest on the fakeram's typical-only Liberty view are estimates.

=====================  ========  ======================  ========  ==========  ========  ========  ======  ============================
run                    commit    stage reached           WNS, ps   TNS, ps     hold, ps  overflow  DRC     area or cells
=====================  ========  ======================  ========  ==========  ========  ========  ======  ============================
trial synthesis D=16   fe51288   partition synthesis     --        --          --        --        --      32,544 cells, 10,000 um²
trial synthesis D=12   fe51288   partition synthesis     --        --          --        --        --      28,966 cells, 9,579 um²
top synthesis D=12     fe51288   top synthesis           --        --          --        --        --      57,040 cells (own logic)
partition placement    5cf894d   detailed placement      +19.5     0           +19.1     --        --      27,414 cells, 53.2%
partition clock tree   5cf894d   clock tree, repaired    +7.6      0           +7.8      --        --      34,165 cells, 57.0%
partition route        5cf894d   global route            +6.1      0           +10.0     0         --      34,303 cells, 57.1%
top placement          cc07206   detailed placement      -508.7    -303,825    +20.1     --        --      see top_placement.rst
top placement          e95cb26   detailed placement      -158.3    -47,515     +19.8     --        --      47,056 cells after scan
top placement          f09bc7a   detailed placement      -5.3      -30.6       +19.5     --        --      48,912 cells, 84.3%
top global route       f09bc7a   global route            -197.2    -113,439    +20.3     0         --      no repair after route
partition sign-off     5cf894d   GDS, whole signoff      +4.0      0           +0.24     0         0       34,303 cells, 57.1%
partition sign-off 2   bd1297f   GDS, whole signoff      +5.1      0           -4.3      0         0       39,155 cells, 59.0%
top placement          714d3bb   detailed placement      -4.9      -31.4       +19.7     --        --      48,970 cells after stitch
top clock tree         5b8706a   clock tree, repaired    +13.5     0           +8.1      --        --      56,135 cells
top global route 2     5b8706a   not finished in 2 h     --        --          --        --        --      stopped, see top_first_route.rst
top clock tree 2       8027ca6   clock tree, repaired    +13.5     0           +8.1      --        --      56,135 cells, 8 threads
top global route 3     8027ca6   global route, repaired  -31.2     -1,566.1    +9.3      0         --      57,266 cells
partition scan ECO     --        not finished            --        --          --        --        --      trial script, part_scan_eco.rst
partition sign-off 3   f357490   whole signoff, again    +5.1      0           -4.3      0         0       OPEN: the listed slack row only
top detailed route     f357490   not finished            --        --          --        0         39      at iteration 18, see top_second_route.rst
partition sign-off 4   673da62   GDS, whole signoff      +9.8      0           +4.3      0         0       PASS, see part_scan_hold.rst
top detailed route 2   432dd77   not finished            --        --          --        0         1       at iteration 50, stopped
top clock tree 3       8e4e504   clock tree, repaired    +13.5     0           +8.1      --        --      56,135 cells, new views
top global route 4     ea57f4c   global route, repaired  -7.6      -37.9       +8.9      0         --      57,256 cells, 84.8%
top detailed route 3   ea57f4c   stopped at iteration    --        --          --        0         61      12 iterations, 14 threads
top finish 1           68b6e6a   GDS, extracted (own)    -61.3     -5,999.7    -16.7     0         61      see top_third_route.rst
top sign-off 1         68b6e6a   GDS, whole signoff      -61.3     --          -16.5     0         48,174  FAIL: V6 spacing, route faults
top placement 3        ec560e5   detailed placement      -3.4      -22.3       +19.7     --        --      routed partition's views, new grid
top clock tree 4       ec560e5   clock tree, repaired    +13.6     0           +7.9      --        --      56,240 cells
top global route 5     ec560e5   global route, repaired  -17.9     -32.8       +9.3      0         --      57,333 cells
top ECO trial          68b6e6a   ECO on route 3, swaps   -45.3     -622.7      -16.5     --        61      308 Vt swaps, outside flow
top detailed route 4   cc85eb8   stopped at iteration    -81.2     -21,819.3   -7.9      0         295     12 iterations, extracted
top ECO 1              cc85eb8   ECO, Vt swaps           -19.1     -251.2      -7.9      0         295     264 swaps, own extraction
top finish 2           8e442ac   GDS, extracted (own)    -19.1     -251.2      -8.7      0         295     see top_fourth_route.rst
top sign-off 2         8e442ac   GDS, whole signoff      -19.1     --          -7.9      0         281     FAIL: 23 pass, route faults open
top ECO hold trial     --        ECO on route 4, swaps   -81.2     --          +0.1      0         295     17 RVT swaps, outside flow
top placement 4        c470a5d   detailed placement      -5.7      -30.8       +19.8     --        --      centre band at 0.4, 2-cut stacks
top clock tree 5       c470a5d   clock tree, repaired    +9.0      0           +8.5      --        --      56,009 cells, trunk on M6 estimate
top global route 6     c470a5d   global route, repaired  -57.3     -148.0      +11.6     0         --      65,879 cells, 9,559 hold buffers
top detailed route 5   c470a5d   not started             -57.3     --          +11.6     0         --      stage guard: setup over 40 ps
top root on mid line   --        global route, probe     -212.8    -106,868.9  -23.7     --        --      before repair; west half 24 ps late
top ECO 2 (trial)      c470a5d   ECO stage on route 4    -19.1     --          +1.4      0         295     283 swaps, 19 for hold, probe
top egress grouping    004b6c5   top synthesis           --        --          --        --        --      47,218 cells, egress ORed by half
top ECO repair trial   --        ECO repair on route 4   +3.1 est  --          +5.0 est  --        3,553+  stopped in 1st iteration
top clock tree 6a      e075de0   clock tree, repaired    +8.9      0           +7.5      --        --      on placement 4, 5,412 hold buffers
top global route 6a    --        global route, probe     -150.4    -81,332.0   -8.1      0         --      before repair; taps within 5 ps
top placement 5        004b6c5   detailed placement      -15.3     -179.8      +19.8     --        --      egress ORed by half, 976 nets cut
top clock tree 6       322a3c6   clock tree, repaired    +8.0      0           +8.8      --        --      5,288 hold buffers, trunk repeated
top global route 7     fe817a8   global route, repaired  +5.3      0           +9.7      0         --      55,683 cells, 633 hold buffers
top detailed route 6   fe817a8   route, 12 iterations    -48.7     -1,764.7    -2.4      0         4       extracted (own), 5,601 s
top ECO 3              fe817a8   ECO, Vt swaps           -11.2     -24.7       +2.5      0         4       135 swaps, 5 of them for hold
top finish 3           fe817a8   GDS, extracted (own)    -11.2     -24.7       +1.4      0         4       24 slew, see top_sixth_pass.rst
top sign-off 3         fe817a8   slack, clocks, electr.  -11.2     --          +2.5      0         --      partial: clocks pass, 24 slew
top sign-off 4         1f57fec   GDS, whole signoff      -11.2     --          +2.5      0         4       FAIL: 24 pass, 4 route faults
top ECO repair 2       --        ECO repair on route 6   -40.8     -1,275.4    +5.1      --        1       63 nets routed, outside flow
top mend 1             82bc2e0   mend of route faults    -11.2     -24.6       +2.6      0         0       2 cells moved, 11 nets routed
top finish 4           82bc2e0   GDS, extracted (own)    -11.2     -24.6       +1.5      0         0       24 slew, see top_sixth_pass.rst
partition sign-off 5   1f57fec   whole signoff, again    +9.8      0           +4.3      0         0       PASS, after the egress grouping
top sign-off 5         8e0a083   GDS, whole signoff      -11.2     --          +2.5      0         0       FAIL: 22 pass, drc pass, see record
top sign-off 5b        8e0a083   power, ir, levels       --        --          --        --        --      all three pass, IR 0.92%
partition sign-off 6   54de779   whole signoff, again    +9.8      0           +4.3      0         0       PASS, with the double_seal trials
top drive ECO 1        --        drive ECO, trial        +2.5      0           +4.7      --        5       faults at scan_in[33]'s pin
top drive ECO 2        dfee1c6   drive ECO on the mend   +2.5      0           +4.7      --        0       1 slew, scan_in[11]'s buffer
top drive ECO 3        --        stopped in its route    --        --          --        --        --      every test port spaced
top finish 5           dfee1c6   GDS, extracted (own)    +2.5      0           +1.8      0         0       1 slew, see top_drive_eco.rst
top sign-off 6         dfee1c6   GDS, whole signoff      +2.5      --          +4.0      0         0       OPEN: 28 pass, 1 slew pin
partition sign-off 7   2467144   whole signoff, again    +9.8      0           +4.3      0         0       PASS, seal_queue of 7 trials
top drive ECO 4        e50ec2f   drive ECO on the mend   +2.5      0           +4.7      --        0       0 slew, all test ports spaced
top finish 6           e50ec2f   GDS, extracted (own)    +2.5      0           +1.8      0         0       0 slew, see top_drive_eco.rst
top sign-off 7         7ab9e6a   GDS, whole signoff      +2.5      --          +4.7      0         0       PASS: 29 checks pass
partition sign-off 8   473ee97   whole signoff, again    +9.8      0           +4.3      0         0       PASS, part 102 caught
top sign-off 8         473ee97   GDS, whole signoff      +2.5      --          +4.7      0         0       PASS, on the bench of 473ee97
release part 4         4d97025   whole signoff, release  +9.8      0           +4.3      0         0       PASS, record 16 of 16
release top 4          4d97025   GDS, whole signoff      +2.5      --          +4.7      0         0       PASS, release 1.0
partition sign-off 9   6c1408c   GDS, whole signoff      +3.6      0           +4.1      0         0       PASS, rebuilt, 13,596 mirrored
top global route 8     4766ba4   global route, repaired  +5.5      0           +9.8      0         --      old budgets; new: -30.0 ports
top clock tree 7       c704f83   clock tree, repaired    +10.1     0           +7.1      --        --      4,653 hold buffers, new budgets
top global route 9     c704f83   global route, repaired  +5.0      0           +7.2      0         --      57,478 cells, ports met (est.)
top detailed route 7   c704f83   route, 12 iterations    -39.2     -1,037.6    +3.9      0         3       extracted (own), 3,267 s
top ECO 4              c704f83   ECO, Vt swaps           -3.2      -4.9        +3.9      0         3       116 swaps, ports met (own)
top mend 2             c704f83   mend of route faults    -3.2      -4.9        +3.9      0         0       2 cells moved, 11 nets routed
top drive ECO 5        c704f83   drive ECO, by rule      -7.0      -12.7       +4.0      --        0       8 edits, 0 slew, 104 nets
top finish 7           c704f83   GDS, extracted (own)    -7.0      -12.7       +1.4      0         0       0 slew, see top_port_budgets.rst
top sign-off 9         1f37349   slack, clocks, electr.  -7.0      -12.7       +4.0      --        --      FAIL: setup only, ports met
top clock gate ECO 1   5eb4bd4   clock gate ECO          +4.5      0           +4.8      --        0       15 gates to RVT, no wire moved
top finish 8           5eb4bd4   GDS, extracted (own)    +4.5      0           +1.7      0         0       0 slew, see top_port_budgets.rst
top sign-off 10        5eb4bd4   GDS, whole signoff      +4.5      0           +4.8      0         0       OPEN: 28 pass, size open
partition clock tree   329cd69   clock tree, repaired    +7.2      0           +5.7      --        --      fixed env., 13,595 mirrored
partition sign-off 10  329cd69   GDS, whole signoff      +9.8      0           +4.3      0         0       PASS, fixed env., record 16/16
top global route 10    329cd69   global route, repaired  +5.3      0           +9.0      0         --      fixed env., 57,484 cells, 19 slew
top detailed route 8   329cd69   route, 12 iterations    -20.6     -717.0      -0.6      0         9       extracted (own), 4,636 s
top ECO 5              329cd69   ECO, Vt swaps           +2.3      0           +3.2      0         9       96 swaps, 2 of them for hold
top mend 3             329cd69   mend of route faults    +2.3      0           +3.2      0         0       4 cells moved, 21 nets routed
top drive ECO 6        56d7e70   drive ECO, by rule      -9.3      -130.0      +3.2      --        0       13 edits, 0 slew, 117 nets
top clock gate ECO 2   56d7e70   clock gate ECO          +0.8      0           +2.7      --        0       43 gates to RVT, 2 rounds
top finish 9           56d7e70   GDS, extracted (own)    +0.8      0           +1.6      0         0       0 slew
top sign-off 11        56d7e70   GDS, whole signoff      +0.8      0           +2.7      0         0       OPEN: 28 pass, size open
=====================  ========  ======================  ========  ==========  ========  ========  ======  ============================

Records:

* trial_synthesis.rst, the cell counts and the choice of D = 12.
* top_placement.rst, the first placed top and the key-hash path that missed the cycle.
* part_first_signoff.rst, the partition through GDS and its first whole sign-off run.
* part_second_signoff.rst, the partition on the committed flow, with its scan-input hold miss.
* top_first_route.rst, the reset fix, the top's hand-built clock tree and its repair.
* top_second_route.rst, the cause of the top's overflow at the spine's centre, its fix and the repaired global route.
* part_scan_eco.rst, a trial ECO for the partition's scan-input hold that did not finish.
* part_scan_hold.rst, the scan-input hold repair at the partition's global route and the partition's first SIGNOFF PASS.
* top_third_route.rst, the top redone from its clock tree against that partition, its route stopped at 61 faults, its GDS and its first whole sign-off run.
* top_fourth_route.rst, the top rebuilt with the mended grid and the routed partition's views, the ECO trials, the ECO stage of Vt swaps, the route stopped at 295 faults and the second whole sign-off run.
* top_fifth_route.rst, the causes of the fourth route's faults, skew and hold misses read on its databases, and the fifth pass with thinner grid via stacks, a wider centre band, the clock trunk on M5 to M7 and hold swaps in the ECO stage.
* top_egress_grouping.rst, the nets across the spine's centre by class and the egress buses ORed by spine half.
* top_sixth_pass.rst, the repeated clock trunk, chains kept to one tap's tree, far clock sinks moved, and the sixth pass on the grouped egress buses, met at global route, routed to 4 faults, mended to none, and its whole sign-off runs.
* top_eco_repair_trial.rst, trials of sizing and buffering with an incremental detailed route of the changed nets: on the fourth route, stopped with new faults in the spine's centre, and on the sixth, routed to one fault but 40.8 ps short of setup.
* top_drive_eco.rst, the drive ECO on the mended sixth pass (a clone of bus 0's final OR, repeaters, larger drivers, a split net and spaced test port wires), its four runs and the whole sign-off runs on it.
* release_attempt.rst, four runs of make signoff from an empty build folder, what the clock tree stage follows (the environment, not the checkout path or randomisation), and the fourth run on a new machine, which is the release run of release 1.0.
* top_port_budgets.rst, the size bar at the planned cells, the port budgets counted from the neighbours' clock, the rebuild of both levels on a new machine, the release flow's global route against the new budgets, and the new top through its clock gate ECO, its whole sign-off run and the checks across both levels.
* clean_checkout.rst, what the top's mend stage stopped on from a clean checkout, the mend in rounds and its tests, the flow's OpenROAD runs in one fixed environment, which gives every caller the same partition clock tree, that of release 1.0, and the make from a clean clone through both levels' sign-off runs (top sign-off 11).

The partition's clock tree reads 293 ps of insertion at SS against its 340 ps share, and 65 ps of skew (scripts/clock_tree.tcl on the tree with estimated parasitics).
