Kedge-ESP design review
=======================

Each row below is a fault found in the plan before design work, with the concrete case that shows it.
DR-1 to DR-14 come from the review of the plan, and DR-15 to DR-20 from a second reading of it.
The plan was changed for every row, and the Kedge-ESP plan and the Kedge-ESP interface carry the fixes.

None of the covering runs has been made yet.
Each entry in the last column is therefore planned and names the run that will show the fix.
Bench runs are named by their plusargs, and ``make model`` runs the two Murphi models.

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
     - Planned: ``make model`` (pipeline model), and ``+test=seal`` with a tick in every cycle around a row's table access and a ``tvalid`` pause across a threshold seal.
   * - DR-2
     - Partition A still owns ``tx0`` for its last beats when B is granted ``tx0`` early, and ``tx0_tready`` falls for 10 cycles.
       Either the skid FIFO overflows, or a common stop releases both and A's beat and B's header meet on the bus.
     - high
     - One owner pointer per port, and only the owner's slot drives the bus.
       Each slot has an egress FIFO of 6 beats, the measured credit round trip, that returns credits to its read engine, and the owner moves on the trailer.
     - Planned: ``+test=stall``, with ``tready`` low for 1 to 40 cycles from every cycle between 8 before a trailer and 8 after it, on both ports.
   * - DR-3
     - Destination X never gets a credit.
       Its sealed pages empty the free list, the next row for any destination of that partition waits, the lane and both ingress ports stall, and configuration on ``row0`` is stuck behind them.
     - medium-high
     - A destination holds at most 32 − (D − 1) pages.
       A row at that limit waits, and no row is dropped.
       The integration notes state that progress rests on transport returning credits.
     - Planned: ``+test=starve``, which holds X at its limit, checks that the partition's other destinations drain until an X row blocks the lane, then returns X's credit and checks that every row arrives once and in order.
   * - DR-4
     - Transport holds 3 outstanding credits per destination when ``core_rst_n`` clears the counters.
       Transport sends no more until pages arrive, and nothing is sent again.
     - medium
     - Transport's credit ledger for the block resets with ``core_rst_n``, and transport sends its first credits after ``cr_tready`` rises (Kedge-ESP interface, section "Resets").
     - Planned: ``+test=reset_core``, whose transport model resets its ledger with ``core_rst_n``, in a core reset alone in mid-traffic.
   * - DR-5
     - A destination table entry behind a clock gate that opens only on a write to it keeps "open page 12, fill 20" through a mid-traffic reset, and page 12 is later handed to a second destination.
       From power-up the entry stays random.
     - medium
     - ``kedge_clock_gate`` opens while its domain's reset is asserted, and the minimum reset length covers one gated edge.
     - Planned: sign-off gate simulation from random starts, the four-state reset simulation, and ``+test=reset_random``.
   * - DR-6
     - Rows of 24 B and 32 B (2 beats each) give the same header as rows of 32 B and 24 B, because the last-beat byte count of each row is kept nowhere.
     - medium
     - Row data is opaque and the query engine's rows carry their own length.
       The header's row-start map locates each row (Kedge-ESP interface, section "Frames").
     - Planned: ``+test=format``, which checks the row-start map and the byte count against the rows sent.
   * - DR-7
     - Two 16-beat rows with 1 valid byte in their last beat fill all 32 beats with 482 B, and no seal rule fires until the next row or the timeout.
     - low
     - A page is also sealed when its fill reaches 32 beats.
     - Planned: ``+test=seal`` with that pair of rows.
   * - DR-8
     - A credit for destination 200 indexed with 7 bits credits destination 72.
       With D = 24 a map write of 200 names partition 8, which does not exist.
     - low-medium
     - A map write or a credit beat that names a destination of 8·D or more is dropped.
     - Planned: ``+test=config``, one case for each.
   * - DR-9
     - The transport ceiling is 2f/(f + 2).
       A 192 B threshold gives a mean fill of 16.6 beats and a ceiling of 1.78, and a 1 µs timeout at full load gives about 1.79.
     - low
     - The throughput budget states its settings (512 B, timeout off or at least 2 µs) and the formula.
     - Planned: ``+test=workload``, which uses and prints those settings.
   * - DR-10
     - At the spine centre the west-to-east demand is about 680 signals with D = 16 and 720 with D = 24, against 600 in a 40 um spine.
     - medium-high
     - The spine is 48 um tall, sized from the cut count, and the die is about 600 x 302 um.
     - Planned: the first top global route, with its congestion map and overflow figure in the run records.
   * - DR-11
     - The header leaves at edge 4, so bank 0 must capture the read address at edge 4.
       Through the write side's bank register it arrives at edge 6, which adds an idle beat to every frame and drops the transport ceiling to 1.80.
     - medium
     - The read address runs unregistered from the grant register to the SRAM address pins (about 550 ps at SS with LVT, an estimate).
       A read overrides a registered write, and the slot FIFO hides the read start on back-to-back frames.
     - Planned: placed timing of the read address path at SS, ``+test=latency`` and the ``+test=workload`` figure.
   * - DR-12
     - A partition tree from its clock pin to the back-edge SRAM clock pins, with two buffer levels and a clock gate, comes to about 300 to 357 ps derated against a 250 ps share.
     - medium
     - 240 ps for the top and 340 ps inside a partition, with ``ICGx4`` or larger as leaf drivers and no buffer behind a gate.
     - Planned: the insertion-delay script after the first partition clock tree, and again on the flat top.
   * - DR-13
     - Kit figures give about 0.2% of static drop inside a block and 2.3% to 2.7% at a top fed at one point per bump, against shares of 1% and 2%.
     - low
     - 0.5% inside a partition and 2.5% at the top, with the top fed at pad areas.
     - Planned: the ``ir`` check of ``signoff`` at each level.
   * - DR-14
     - Four banks with 18 um channels need 138.9 um of the 140 um partition, while the block ring needs about 1.7 um a side.
     - low
     - Bank channels of 16 um, so the bank row is about 131 um.
     - Planned: the floorplan check in CI (macro placement, keep-outs).
   * - DR-15
     - With one flat round-robin pointer over all destinations, let destination 0 of a partition always hold a sealed page and a credit.
       Each pass grants it, the partition is then busy while the pointer sweeps past its other destinations, and destination 5 of that partition is never granted.
     - medium-high
     - One pointer over the partitions and one per partition over its destinations.
       A partition's pointer moves only when that partition is granted.
     - Planned: ``+test=fair``.
   * - DR-16
     - Partition A has sent page 1 of destination d toward ``tx0``, and its trailer waits in A's slot FIFO behind a ``tx0`` stall while A's read engine is idle.
       Page 2 of d is granted to ``tx1``, which is free, so page 2 can reach transport ahead of page 1, and ``tx1`` takes the tail of page 1 from the head of A's slot FIFO.
     - high
     - Until a partition's last trailer has been accepted at its port, the partition is granted only to that port.
     - Planned: ``make model`` (page and credit model with two transport ports), ``+test=stall`` and ``+test=random``.
   * - DR-17
     - The top-level IR check needs the partitions' current.
       A top run that loads only the spine's own cells reports the drop for a small part of the real current.
     - medium
     - At the top each hardened ``kedge_part`` is loaded with its own run's power, by the sign-off command's default for a hardened block, and its 16 mW of SRAM is inside that figure.
       The top's IR run must show the partitions' power.
       This is to be confirmed in the first top IR run.
     - Planned: the ``ir`` check of the first top ``signoff`` run.
   * - DR-18
     - Nothing limits accumulated credits.
       Two credit beats of 200 pages for one destination take an 8-bit counter to 144, and 256 credits are lost, so the destination stops while transport believes it holds credits.
     - medium
     - Transport never lets a destination hold more than 255 credits.
       The counter is 8 bits and saturates at 255.
     - Planned: ``+test=starve``, with a destination held at 255 credits.
   * - DR-19
     - ``core_rst_n`` is asserted after beat 4 of a 10-beat row.
       After the reset the query engine sends beats 5 to 10, and the block takes beat 5 as the first beat of a new row, with row data read as key and sideband.
     - medium
     - ``core_rst_n`` also resets the query engine's row senders, and the first beat after the reset starts a new row.
       The Kedge-ESP interface (section "Resets") and the integration notes state it.
     - Planned: ``+test=reset_core``, with a reset in mid-row and a new row in the first cycle after it.
   * - DR-20
     - A threshold write on ``row0`` follows a data row for a partition whose lane is busy.
       If the setting reaches the partition by a path of its own, it overtakes that row, which is then sealed under the new threshold.
     - low-medium
     - Threshold and timeout changes travel through each partition's lane behind earlier rows, and are applied when they leave the input FIFO.
     - Planned: ``+test=config``.
