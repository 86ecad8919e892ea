Kedge-ESP design review
=======================

Each row below is a fault found in the plan before design work, with the concrete case that shows it.
DR-1 to DR-14 come from the review of the plan, and DR-15 to DR-20 from a second reading of it.
The plan was changed for every row, and the Kedge-ESP plan and the Kedge-ESP interface carry the fixes.

The last column gives the result of each covering run as of the runs listed in the run records.
A row marked open has no result yet.
Bench runs are named by their plusargs, and ``make model`` runs the two Murphi models.
DR-10 to DR-14 and DR-17 are covered by layout runs, and their results are those of the run records named in them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - row
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - DR-1
     - A 1-beat row for destination d reads d's table entry at edge 5, a timeout tick seals d's page at edge 6, and the row's write-back at edge 7 reopens the sealed page.
       A threshold seal in mid-row with a ``tvalid`` pause lets page beats be read before they are written.
     - high
     - Seals are table operations in the row pipeline, with the same bypass.
       A page with a row in progress is never sealed, a seal in mid-row waits for the last beat, and a sealed page joins its list only when the write buffer holds none of its beats.
     - ``make model`` found no error in the pipeline model, and ``+test=seal`` passes with a tick in every cycle around a row's table access and a ``tvalid`` pause across a threshold seal.
   * - DR-2
     - Partition A still owns ``tx0`` for its last beats when B is granted ``tx0`` early, and ``tx0_tready`` falls for 10 cycles.
       Either the skid FIFO overflows, or a common stop releases both and A's beat and B's header meet on the bus.
     - high
     - One owner pointer per port, and only the owner's slot drives the bus.
       Each slot has an egress FIFO of 6 beats, the measured credit round trip, that returns credits to its read engine, and the owner moves on the trailer.
     - ``+test=stall`` passes, with ``tready`` low for 1 to 40 cycles from every cycle between 8 before a trailer and 8 after it, on both ports (51 stalls per port).
   * - DR-3
     - Destination X never gets a credit.
       Its sealed pages empty the free list, the next row for any destination of that partition waits, the lane and both ingress ports stall, and configuration on ``row0`` is stuck behind them.
     - medium-high
     - A destination holds at most 32 − (D − 1) pages.
       A row at that limit waits, and no row is dropped.
       The integration notes state that progress rests on transport returning credits.
     - Passes: ``+test=starve``, which holds X at its limit, checks that the partition's other destinations drain until an X row blocks the lane, then returns X's credit and checks that every row arrives once and in order.
   * - DR-4
     - Transport holds 3 outstanding credits per destination when ``core_rst_n`` clears the counters.
       Transport sends no more until pages arrive, and nothing is sent again.
     - medium
     - Transport's credit ledger for the block resets with ``core_rst_n``, and transport sends its first credits after ``cr_tready`` rises (Kedge-ESP interface, section "Resets").
     - ``+test=reset_core`` passes, with a transport model that resets its ledger with ``core_rst_n``, in a core reset alone in mid-traffic.
   * - DR-5
     - A destination table entry behind a clock gate that opens only on a write to it keeps "open page 12, fill 20" through a mid-traffic reset, and page 12 is later handed to a second destination.
       From power-up the entry stays random.
     - medium
     - ``kedge_clock_gate`` opens while its domain's reset is asserted, and the minimum reset length covers one gated edge.
     - The four-state reset simulation (``make xcheck``) passes and fails without a reset, and ``+test=reset_random`` passes, with its power-on reset at the minimum lengths so that gate simulation from random starts tests them. The mutant that keeps a descriptor's gate shut during reset survives and cannot be seen at the ports, because the descriptors have no reset (Kedge-ESP plan, section "Mutant survivors"). Gate simulation from random starts has not run yet.
   * - DR-6
     - Rows of 24 B and 32 B (2 beats each) give the same header as rows of 32 B and 24 B, because the last-beat byte count of each row is kept nowhere.
     - medium
     - Row data is opaque and the query engine's rows carry their own length.
       The header's row-start map locates each row (Kedge-ESP interface, section "Frames").
     - ``+test=format`` passes, checking the row-start map and the byte count against the rows sent.
   * - DR-7
     - Two 16-beat rows with 1 valid byte in their last beat fill all 32 beats with 482 B, and no seal rule fires until the next row or the timeout.
     - low
     - A page is also sealed when its fill reaches 32 beats.
     - ``+test=seal`` passes with that pair of rows.
   * - DR-8
     - A credit for destination 200 indexed with 7 bits credits destination 72.
       With D = 24 a map write of 200 names partition 8, which does not exist.
     - low-medium
     - A map write or a credit beat that names a destination of 8·D or more is dropped.
     - ``+test=config`` passes (map write), and ``+test=format`` passes (credit beat).
   * - DR-9
     - The transport ceiling is 2f/(f + 2).
       A 192 B threshold gives a mean fill of 16.6 beats and a ceiling of 1.78, and a 1 µs timeout at full load gives about 1.79.
     - low
     - The throughput budget states its settings (512 B, timeout off or at least 2 µs) and the formula.
     - ``+test=workload`` uses and prints those settings and gives 1.83 beats per cycle; the reference model gives 1.784 at a 192 B threshold.
   * - DR-10
     - At the spine centre the west-to-east demand is about 680 signals with D = 16 and 720 with D = 24, against 600 in a 40 um spine.
     - medium-high
     - The spine is 48 um tall, sized from the cut count, and the die is about 600 x 302 um in the plan and 599.8 x 336.7 um once sized from the trial synthesis.
     - The first global route of the placed top ends with zero overflow on M2 to M7 after 26 extra router iterations, with M4 at 41.6% and M6 at 24.9% of their tracks; the congestion map (runs/kedge_esp_congestion.png) is densest at the spine's centre (runs/top_placement.rst).
       After the top's clock tree and repair, 1,708 nets cross the spine's centre (x = 300 um) on M2, M4 and M6, more than twice the estimate, and the global route kept 255 gcells of overflow there with 0.25 of the tracks in reserve; with 0.15 in reserve and no double spacing on the tree's root nets it ends with zero overflow, and the spine's centre is the most used part of the map (runs/top_second_route.rst, runs/kedge_esp_congestion_route2.png). Against the partition that passed sign-off, with a second setup pass, the global route again ends with zero overflow (M4 at 39.5%), and the detailed router needs 26 minutes for each of its first two iterations on 14 threads, with 36,342 violations after the first (runs/top_third_route.rst). The spine is at its limit: any growth of the buses or the arbiter needs a taller spine. Rebuilt with the mended grid and the routed partition's views, the top's global route again ends with zero overflow (M4 at 40.1%), but its detailed route converges more slowly and stops after 12 iterations with 295 faults, 273 of them between x = 275 and 325 um at the spine's centre (``runs/top_fourth_route.rst``).
   * - DR-11
     - The header leaves at edge 4, so bank 0 must capture the read address at edge 4.
       Through the write side's bank register it arrives at edge 6, which adds an idle beat to every frame and drops the transport ceiling to 1.80.
     - medium
     - The read address runs unregistered from the grant register to the SRAM address pins (about 550 ps at SS with LVT, an estimate).
       A read overrides a registered write, and the slot FIFO hides the read start on back-to-back frames.
     - ``+test=latency`` gives 7 cycles and ``make latency`` 6 edges to ``txN_tvalid``; the workload figure is 1.83. On the partition's extracted final layout the path from the grant register to the SRAM address pins has +107.2 ps of setup slack at SS (``runs/part_second_signoff.rst``).
   * - DR-12
     - A partition tree from its clock pin to the back-edge SRAM clock pins, with two buffer levels and a clock gate, comes to about 300 to 357 ps derated against a 250 ps share.
     - medium
     - 240 ps for the top and 340 ps inside a partition, with ``ICGx4`` or larger as leaf drivers and no buffer behind a gate.
     - On the partition's extracted final layout the insertion is 198.3 to 264.8 ps at SS, within its 340 ps share (``make part-clock``). The top's tree, estimated at placement, reaches the partition pins at about 339 ps, over the 240 ps share, and its registers are balanced to the partitions' at 553 to 573 ps (``runs/top_first_route.rst``). On the first routed top, ``make flat-clock`` in the functional mode at SS reads the top's tree up to 285.2 ps at the partition clock pins (264.1 to 285.2 ps), over its 240 ps share, and the partitions' trees 169.2 to 239.6 ps after them, within their 340 ps; insertion is 435.8 to 542.8 ps, within 590 ps, but skew is 107.0 ps, over the 100 ps limit, between a partition's register and the arbiter's (``runs/top_third_route.rst``). On the fourth routed top the top's tree reaches the west partitions' pins at 266.7 to 268.6 ps and the east ones' at 302.1 to 310.8 ps; insertion is 437.7 to 570.6 ps and skew 132.8 ps at SS, over the limit, and 90.3 ps at FF (``runs/top_fourth_route.rst``). In the fifth pass's global route the trunk's root net takes M2 to M4 east of the centre, though the clock nets above the leaves are held to M5 to M7, and the east taps come 49 ps after the west ones at SS on that estimate (``runs/top_fifth_route.rst``). With a repeater on each leg of the root net and the top's groups balanced to the middle of the partitions' window, the sixth pass's global route reaches the eight partition pins at 294.0 to 303.7 ps at SS, before repair, with the groups' means within 20.4 ps (``runs/top_sixth_pass.rst``). Routed, mended and after the drive ECO, the sixth pass passes ``make flat-clock`` in both modes at SS and FF: insertion 419.0 to 501.6 ps and skew 82.6 ps at SS, 263.5 to 331.1 ps and 67.6 ps at FF, with the eight partition pins at 254.9 to 263.4 ps at SS, over the top's 240 ps share by up to 23.4 ps, and the partitions' trees up to 238.8 ps (``runs/top_drive_eco.rst``). The present top, laid out against the neighbours' clock and signed off in top sign-off 10 but for its size check, passes ``make flat-clock`` in both modes at SS and FF: insertion 430.4 to 521.3 ps and skew 90.9 ps at SS, 276.5 to 347.3 ps and 70.8 ps at FF, with the partition pins at 268.1 to 283.7 ps at SS, over the top's share by up to 43.7 ps (``runs/top_port_budgets.rst``).
   * - DR-13
     - Kit figures give about 0.2% of static drop inside a block and 2.3% to 2.7% at a top fed at one point per bump, against shares of 1% and 2%.
     - low
     - 0.5% inside a partition and 2.5% at the top, with the top fed at pad areas.
     - Partition: 0.194% (1.36 mV) with 4 mW added for each SRAM (``runs/part_second_signoff.rst``). Top, first whole sign-off run on the routed top: 0.80% on VDD (5.61 mV) and 0.87% on VSS (6.08 mV), fed at the 495 VDD and 510 VSS points of the planned bump pads (``signoff/kedge_esp.pads.toml``), within 2.5% (``runs/top_third_route.rst``). The fourth routed top, with the mended grid, reads 0.77% on VDD (5.36 mV) and 0.87% on VSS (6.08 mV) (``runs/top_fourth_route.rst``). The sixth pass after the drive ECO reads 0.82% on VDD (5.71 mV) and 0.92% on VSS (6.42 mV) in top sign-off 6, and the same in top sign-off 7 after the test port wires were spaced (``runs/top_drive_eco.rst``). The present top reads 0.944% on VDD (6.61 mV) and 0.943% on VSS (6.60 mV) in top sign-off 10 (``runs/top_port_budgets.rst``).
   * - DR-14
     - Four banks with 18 um channels need 138.9 um of the 140 um partition, while the block ring needs about 1.7 um a side.
     - low
     - Bank channels of 16 um, so the bank row is about 131 um.
     - The floorplan check in CI passes on the stitched partition (bank row, channels of 16 um, keep-outs), and the partition routed with no violation at 59.0% utilization (``runs/part_second_signoff.rst``).
   * - DR-15
     - With one flat round-robin pointer over all destinations, let destination 0 of a partition always hold a sealed page and a credit.
       Each pass grants it, the partition is then busy while the pointer sweeps past its other destinations, and destination 5 of that partition is never granted.
     - medium-high
     - One pointer over the partitions and one per partition over its destinations.
       A partition's pointer moves only when that partition is granted.
     - ``+test=fair`` passes; the starved destinations were sent after 64 and 78 cycles.
   * - DR-16
     - Partition A has sent page 1 of destination d toward ``tx0``, and its trailer waits in A's slot FIFO behind a ``tx0`` stall while A's read engine is idle.
       Page 2 of d is granted to ``tx1``, which is free, so page 2 can reach transport ahead of page 1, and ``tx1`` takes the tail of page 1 from the head of A's slot FIFO.
     - high
     - Until a partition's last trailer has been accepted at its port, the partition is granted only to that port.
     - ``make model`` found no error in the page and credit model, and its bad variant with the early grant on the other port fails; ``+test=fair``, ``+test=stall`` and ``+test=random`` pass.
   * - DR-17
     - The top-level IR check needs the partitions' current.
       A top run that loads only the spine's own cells reports the drop for a small part of the real current.
     - medium
     - At the top each hardened ``kedge_part`` is loaded with its own run's power, by the sign-off command's default for a hardened block, and its 16 mW of SRAM is inside that figure.
       The top's IR run must show the partitions' power.
       This is to be confirmed in the first top IR run.
     - The top's first ``ir`` run loads each ``kedge_part`` with 30.1 mW, its own sign-off run's power (the check's script, ``ir/VDD.tcl``, sets ``u_part0`` to 0.0301 W), and reads 0.80% on VDD and 0.87% on VSS (``runs/top_third_route.rst``).
   * - DR-18
     - Nothing limits accumulated credits.
       Two credit beats of 200 pages for one destination take an 8-bit counter to 144, and 256 credits are lost, so the destination stops while transport believes it holds credits.
     - medium
     - Transport never lets a destination hold more than 255 credits.
       The counter is 8 bits and saturates at 255.
     - ``+test=format`` passes, with two destinations each holding 255 credits at once.
   * - DR-19
     - ``core_rst_n`` is asserted after beat 4 of a 10-beat row.
       After the reset the query engine sends beats 5 to 10, and the block takes beat 5 as the first beat of a new row, with row data read as key and sideband.
     - medium
     - ``core_rst_n`` also resets the query engine's row senders, and the first beat after the reset starts a new row.
       The Kedge-ESP interface (section "Resets") and the integration notes state it.
     - ``+test=reset_core`` passes, with a reset in mid-row and a new row in the first cycle after it.
   * - DR-20
     - A threshold write on ``row0`` follows a data row for a partition whose lane is busy.
       If the setting reaches the partition by a path of its own, it overtakes that row, which is then sealed under the new threshold.
     - low-medium
     - Threshold and timeout changes travel through each partition's lane behind earlier rows, and are applied when they leave the input FIFO.
     - ``+test=config`` passes.
   * - DR-21
     - A change after the RTL freeze (run record "Egress buses ORed by spine half").
       In ``g_bus`` of ``kedge_esp`` each egress bus is now ORed over the slots of each spine half first (slots 0, 1, 4 and 5 west, slots 2, 3, 6 and 7 east), the eight partial signals of a bus carry ``(* keep *)``, and the two halves are ORed at the transport port.
     - none
     - No fault was found in this review, and the change can be built.
       The new logic is combinational and holds no register, so valid, last, partition number and data of both buses equal the old flat OR in every cycle for any outputs of the slots.
       That takes in reset, a cycle with no sender and one with two senders on a bus, which the owner pointer never allows.
       The halves match the layout, because global placement fences slot s under column s mod 4, and the cells of slots 0, 1, 4 and 5 lie at a mean x of 106 to 228 um, west of the centre at 299.9 um.
       The synthesized top holds all 532 kept nets, and each of the 512 data nets is an OR4x1 of its own half's four slots feeding an OR2x2.
       Two kept nets of each bus drive nothing.
       ``east_valid`` is a buffer of ``east_part[1]``, which is the same function because every east slot has bit 1 of its partition number set, and ``west_part[1]`` is a buffer of a tie-low cell.
       ``(* keep *)`` therefore keeps a net but does not force ABC to use it, and the four unloaded buffers are harmless.
       Slots 4 to 7 now pass through an OR4 and an OR2 where they had one OR5, so their egress paths gain a gate level.
       No file in ``flow/``, ``constraints/``, ``scripts/``, ``signoff/``, ``tb/`` or ``tests/`` names a net of ``g_bus``, and no scan cell is added.
       The synthesized top has 47,218 cells, 189 more than before.
     - The miter of the old and new top, with every unit instance cut out to ports, proves equal with Yosys 0.69 (``SAT proof finished - no model found: SUCCESS!``), and the cut-out modules are the committed files, unchanged.
       The same script fails on three bad copies: ``east_last`` dropped from the ``last`` bit, slot 7 dropped from ``east_part``, and ``u_tx1`` reading port 0's partition number.
       A copy that groups the slots by row instead proves equal, so the proof cannot see the grouping, and the grouping was checked on the synthesized netlist instead.
       Verilator ``--lint-only -Wall`` gives the same 11 warnings before and after, none in ``g_bus``.
       ``signoff run`` with ``--only lock,design,bench,coverage,mutants`` on the new RTL and the committed bench passes design, bench, coverage and mutants, and both mutants drawn in the new lines are caught.
       Not run on the new RTL: any layout pass (the crossing count at the centre), timing of the egress paths, and sign-off's gatesim, size, equiv, rtl and structure checks.
