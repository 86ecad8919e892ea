Kedge-ESP plan
==============

Kedge-ESP is the exchange sender packer of the 200G query-offload SmartNIC.
It takes rows from the query engine on two AXI4-Stream ports, hashes each row's 64-bit key to one of 8·D destinations, and packs the rows into 512-byte pages, one open page per destination.
A page is sealed when it is full, when it reaches the size threshold, or when it has waited past its timeout.
Once transport has returned a credit for the page's destination, the page leaves on one of two transport ports as a frame of one header beat, the payload beats and a CRC-32C trailer.

The block is built in ASAP7 from RVT and LVT cells only and runs at 800 MHz.
The top level ``kedge_esp`` keeps the common logic in a central spine and holds eight copies of one hardened partition, ``kedge_part`` (``u_part0`` to ``u_part7``).
Each partition owns D destinations and four 256x128 SRAM banks that hold its 32 pages.
D is ``DESTS_PER_PART`` in ``kedge_pkg`` and is planned at 16.

As an example, take D = 16 and a row whose key hashes to map entry 37.
After reset that entry holds destination 37, which partition 2 owns as its local destination 5 (37 = 2 · 16 + 5).
The row crosses the ingress crossbar to ``u_part2`` and is written into destination 5's open page there.

What is seen at the ports, including every rule on order, sealing, credits and resets, is specified in the Kedge-ESP interface.
This plan says how the block is built to meet it.
Numbers such as DR-15 refer to rows of the Kedge-ESP design review, where each fix made to the plan is listed with its failing case.

Top units and pipeline
----------------------

The spine holds these units, from west to east.

==========================================  =====================  ===============================================================
unit                                        place in the spine     contents
==========================================  =====================  ===============================================================
ingress port (x2)                           west end               input register, skid buffer, row parser, key hash
configuration decoder                       west end               reads flagged rows of ``row0``, writes the map and settings
destination map                             west end               128 entries in flops, two read ports, one write port
ingress crossbar                            west end, then slots   one row arbiter per lane, lane credit counters, two broadcast buses
seal arbiter and credit unit                centre                 8·D credit counters, one-cycle round-robin pick
tick and reset unit                         centre                 ``ref_clk`` toggle, synchronizers, prescaler, reset tree root
egress crossbar and transport ports (x2)    slots, then east end   two AND-OR buses, skid FIFO per port, output register
credit-return port                          centre                 input register, decoder
==========================================  =====================  ===============================================================

Ingress
~~~~~~~

Each ingress port registers the beat, parses the row from its first-beat sideband and hashes the key with CRC-32C.
The low seven bits of the hash index the destination map, and the destination divided by D selects the partition lane.
The ingress crossbar is 2x8 with one lane into each partition.
A lane is held for a whole row, and a new row may take it in the cycle after the previous row's last beat, so two rows for one partition go one after the other.
Each ingress port puts its beats on its own broadcast bus along the spine, and each partition column has a slot that registers the beats of its lane.

Lane flow control is credit based (Kedge-ESP interface, section "Partition interface").
We use credits so that no ready signal crosses a partition edge combinationally.
Every signal between the spine and a partition leaves a register on one side and enters a register on the other.

Egress
~~~~~~

Each partition slot in the spine has an egress FIFO of 6 beats, deep enough for the stop round trip, and returns a credit to its partition's read engine for each beat it passes on.
The round trip is six cycles: the pop, the registered credit in the slot, the partition's input register, the read engine's credit count, the SRAM read and the partition's output register.
With 5 entries the stall run showed an idle cycle inside a frame every sixth beat, and with 6 the workload figure was 1.833 against 1.835 with 8, so we keep 6 and save 2,064 flops in the spine.
Each transport port has an owner pointer, and only the owner's slot drives that port's AND-OR bus.
A partition granted early fills its slot FIFO while the current owner finishes.
The owner pointer moves on the previous frame's trailer, so frames follow each other with no idle cycle while ``txN_tready`` is high.
A stall of any length stops the slot FIFOs and then the read engines through their credits, and no beat is lost or mixed.
The skid FIFO of each transport port is sized from the same round trip.

Seal arbiter
~~~~~~~~~~~~

The seal arbiter sees each partition's registered head vector and busy bit, and the credit counters.
In one cycle it picks a destination that has a sealed page and a credit, in a partition that is idle, for a transport port that is free now or will be free by the time the header reaches it.
It decrements that credit at the grant.
The grant goes out early enough for the header to follow the previous trailer on that port with no idle cycle.

The pick is a two-level round robin.
One pointer runs over the partitions, and each partition has its own pointer over its destinations.
A partition's pointer moves only when that partition is granted.
A flat pointer over all 8·D destinations can pass over one destination for ever when its turn keeps coming while its partition is busy (DR-15).

Until a partition's last trailer has been accepted at its transport port, that partition is granted only to the same port.
Without this rule a partition that has just sent its trailer into the slot FIFO could be granted the other port, and its next page would overtake the previous one or mix with it in the slot FIFO (DR-16).
A partition reads one page at a time, so the pages of one destination leave in sequence order.

Latency
~~~~~~~

The two latency limits of the Kedge-ESP interface (section "Latency") are met by these fixed pipelines.
Edge 0 is the edge at which the beat is accepted.
A step marked as a crossing moves between the spine and a partition and gets a whole cycle.

=====================================================  ====  ========
ingress beat to SRAM write                             edge  crossing
=====================================================  ====  ========
beat accepted into the input register                  0
key hash and map read                                  1
row arbitration for the partition lane                 2
broadcast bus into the slot register                   3
partition input register                               4     yes
destination table read and fit check                   5
SRAM input register                                    6
SRAM captures the write                                7
=====================================================  ====  ========

The pipeline uses 7 edges against the limit of 8.

=====================================================  ====  ========
credit beat to first transport beat                    edge  crossing
=====================================================  ====  ========
credit beat accepted into the input register           0
credit counter updated                                 1
arbiter grant registered                               2
grant in the partition input register                  3     yes
header in the partition output register                4
slot FIFO in the spine, passed through when empty      5     yes
transport output register, ``txN_tvalid`` high         6
=====================================================  ====  ========

The output register is loaded at edge 6, so transport first samples ``txN_tvalid`` high at edge 7, the limit.
The broadcast buses (edge 2 to 3) and the egress buses (edge 5 to 6) are the longest wires in one cycle, about 530 um from the west end to the easternmost slot and from the westernmost slot to the east end.

Partition units
---------------

============================  ====================================================================================
unit                          contents
============================  ====================================================================================
input stage                   lane register, input FIFO of 8 beats for the lane's credit round trip
destination table             per destination the open page, fill pointer, byte count, row count, row-start map,
                              sequence number and timeout counter
page manager                  free-page list of 32 pages, seal decision, per-destination sealed-page lists,
                              head vector
write scheduler               bank selection, write buffer for bank conflicts
read engine                   page descriptor table, header build, SRAM reads, 4:1 bank mux, output register,
                              CRC-32C, trailer
============================  ====================================================================================

The destination table is read at edge 5 and written two edges later.
Rows, seals and timeout ticks are all operations in this one pipeline, and operations on one destination one or two cycles apart take the newer entry from a bypass.
A seal that would close a page while a row is still being written to it waits for the row's last beat, and a sealed page joins its destination's list only when the write buffer holds none of its beats (DR-1).
The seal scan that applies new settings to open pages uses the same pipeline.

Threshold and timeout settings reach a partition as a one-beat settings entry in its lane, behind every ``row0`` row accepted before them.
The partition applies the value when the entry is taken from the head of its input FIFO, so a setting never overtakes earlier rows (DR-20).

A destination may hold at most 32 − (D − 1) pages, counting open, sealed and in-reading pages.
The reason is that each of the other D − 1 destinations must still find a page when it needs one.
At D = 16 the limit is 17 pages, so one destination that transport leaves without credits can tie up 17 pages and the other 15 destinations still have 15.
A row that needs a page beyond the limit waits at the partition input, and the lane and the ingress ports behind it wait too.

The read engine runs independently of the write side, so sealed pages keep draining while ingress waits for a free page.
A page returns to the free list after its last beat has been read.
The read address runs from the grant register through the head-page lookup straight to the SRAM address pins, with no register between, so payload beat 0 follows the header directly (DR-11).
A read wins over a registered write to the same bank, and the write holds in the bank register.

Memories and bank mapping
-------------------------

The 32 memories are the kit's ``fakeram_256x128``, four per partition behind the ``kedge_sram`` wrapper.

=========================  ==================================================
property                   value
=========================  ==================================================
size                       16.72 x 84 um (1,404.5 um²)
pins                       all on the west edge, on M4, clock pin at the top
clock to output            218 ps
setup and hold             50 ps
timing views               one typical Liberty view (TT, 0.7 V, 25 C)
=========================  ==================================================

Every figure in this plan that rests on the fakeram's typical-only view is an estimate.
Sign-off derates the macro by 10% because it has only a typical view, so we use 240 ps for clock to output and 55 ps for setup and hold.

Beat i of page p lives in bank i mod 4 at word 8·p + i div 4.
Page p takes words 8·p to 8·p + 7 of every bank, and the 32 pages fill the 256 words exactly.
For example, beat 13 of page 5 is in bank 1 at word 43.
A row writes its beats to the banks in turn, and a read moves through them in the same way.
A bank does one access per cycle, and the read wins.
When a streaming read and a streaming write meet on one bank, the write waits one cycle and then trails the read by one bank, so they do not meet again while both keep streaming.

Floorplan
---------

The top is a rectangle of about 2:1.
Partitions ``u_part0`` to ``u_part3`` form the north row from west to east, and ``u_part4`` to ``u_part7`` the south row.
The spine runs west to east between the two rows.
The north row is placed R0 with the partition's port edge facing south, and the south row is mirrored about the x axis (MX), so every partition faces the spine.
Mirroring about the x axis keeps the SRAM pins on the west edge and keeps the poly direction, so no SRAM is rotated.

Sizes
~~~~~

The plan's first sizes came from the estimate of 24,000 cells per partition.
They were redone from the trial synthesis at D = 12 before the first placement (runs/trial_synthesis.rst), and these are the sizes that the flow uses.

================  ===================  ============================================================================
item              size                 derivation
================  ===================  ============================================================================
partition         140 x 144.3 um       width from the bank row, depth from the synthesized area at 53%
partition core    137.8 x 140.4 um     inside the rows' margins, 520 rows
bank row          84 um deep           4 · (16.72 + 16) = 130.9 um of banks and channels, bank 3 flush east
spine             600 x 48 um          from the cut count, below
channels          11.9 um              at most 12 um, the limit of the Kedge-ESP partition hand-off sheet
die               599.8 x 336.7 um     4 · 140 + 3 · 11.9 plus end margins, 2 · 144.3 + 48 = 336.6 um
================  ===================  ============================================================================

===============================================  ==============
quantity                                         value
===============================================  ==============
standard-cell area after scan replacement        4,676 um² (taps included)
SRAM area, 4 · 1,404.5 um²                       5,618 um²
total                                            10,294 um²
core area at 53%, 10,294 / 0.53                  19,420 um²
core depth at 137.8 um width                     140.9 um
utilization of the placed partition              53.2%
===============================================  ==============

The 53% is counted as cell, tap and SRAM area over the core area, which is what the floorplan check in CI reads.
The die's aspect ratio comes out at 1.78 rather than 2, because the partitions grew deeper with their measured area and their width is fixed by the bank row.

Spine height
~~~~~~~~~~~~

The busiest cut of the spine is at its centre.
We first estimated it at about 680 west-to-east signals with D = 16 and 720 with D = 24, made up of the two ingress broadcast buses, the two egress buses, head vectors, grants, configuration, lane credits, the tick and the reset.
These signals run on the horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch), and we plan to fill at most half of their tracks.

=================================================  ===========================
quantity                                           value
=================================================  ===========================
M4 tracks per um                                   1 / 0.048 = 20.8
M6 tracks per um                                   1 / 0.064 = 15.6
signals per um at half of the tracks               (20.8 + 15.6) / 2 = 18.2
least height for 720 signals                       720 / 18.2 = 39.5 um
signals in 48 um at half of the tracks             48 · 18.2 = 875
share of half the tracks used at D = 16, D = 24    78%, 82%
=================================================  ===========================

A 40 um spine would hold 729 signals at half of the tracks, which leaves almost nothing at D = 24 (DR-10).
The spine is therefore 48 um tall.
It also holds the top's own logic, about 16,000 cells or 2,500 um² at the partition's average cell size (an estimate), which is 9% of its 28,800 um².

The fifth layout pass, global route, has 1,773 nets across the centre at D = 12, far more than the estimate.
A net is counted when its pins inside the spine (y = 144.3 to 192.4 um, with the partition pins on its edges) lie on both sides of x = 299.9 um, the middle of the channel between ``u_part1`` and ``u_part2``.
Each net is then followed back to its real driver and forward to its real loads, through the buffers that repair, hold repair and the clock tree inserted and through the top's own gates, and it is classed by the RTL instances found there.
The route's guides cross the same line on 1,861 nets, because they also hold nets whose pins all lie on one side.

==========================================  =====  ====================================================================================
class                                       nets   driving and loading instances
==========================================  =====  ====================================================================================
egress data                                 1,014  ``u_slot0``, ``u_slot1``, ``u_slot4``, ``u_slot5`` to ``u_tx0``, ``u_tx1``
seal arbiter, its own nets                  403    ``u_arbiter`` to ``u_arbiter``
ingress broadcast buses                     277    ``u_ingress0``, ``u_ingress1`` to the slots of columns 2 and 3
slots, their own nets                       20     a slot to itself
egress valid, last and partition number     18     slots to ``u_tx0``, ``u_tx1``, the last bits also to ``u_arbiter`` and the slots
scan chains to and from the scan ports      11     ``scan_in*`` to units, units to ``scan_out*``
grants                                      9      ``u_arbiter`` to slots and partitions
credits                                     7      ``u_credit_port`` to ``u_arbiter``
scan enable                                 6      ``scan_en`` to units and partitions
reset tree, port gating and tick            3      ``u_reset`` and ``u_tick`` to units and ports
transport stop                              2      ``u_tx0``, ``u_tx1`` to the slots
clock                                       2      ``core_clk`` tree
head vectors                                1      a partition to ``u_arbiter``
total                                       1,773
==========================================  =====  ====================================================================================

The two halves of the spine are taken from the layout.
The slots of columns 0 and 1 (``u_slot0``, ``u_slot1``, ``u_slot4``, ``u_slot5``) have their cells' mean x at 106 to 228 um, those of columns 2 and 3 at 382 to 489 um, and both transport ports at 587 um, at the east end.
Synthesis had mapped the flat OR of the egress buses by row.
On 254 of the 256 bus bits of the synthesized netlist an OR4 of slots 0 to 3 feeds an OR5 with slots 4 to 7, so both groups spanned the centre and every west slot's 128-bit share crossed it on its own, four buses where the estimate had one per port.
The arbiter's 8,984 cells spread from x = 109 to 512 um around a mean of 301 um, and the estimate counted none of its own nets.

The egress buses are now ORed for each half first, and the partial buses are kept through synthesis (run record "Egress buses ORed by spine half").
That leaves one bus per port at the centre, about 2 · 133 nets, and about 1,010 nets in all if the other classes stay as they are (an estimate).
This is still more than the 875 that 48 um holds at half of the tracks, though the fifth pass's global route had no overflow.
No layout pass has run on the new RTL yet.

Partition placement
~~~~~~~~~~~~~~~~~~~

The partitions are placed in two rows of four columns.

===========  =====  ======  ===========
instance     row    column  orientation
===========  =====  ======  ===========
``u_part0``  north  0       R0
``u_part1``  north  1       R0
``u_part2``  north  2       R0
``u_part3``  north  3       R0
``u_part4``  south  0       MX
``u_part5``  south  1       MX
``u_part6``  south  2       MX
``u_part7``  south  3       MX
===========  =====  ======  ===========

Column 0 is at the west end, and the partitions of one column face each other across the spine.

Inside a partition the four banks stand in one row along the back edge, all in one orientation.
The port edge holds the input stage, the read engine and the pin group.
The pins sit on M5 in data-flow order, lane inputs first and egress outputs last, with the clock pin at the centre of the edge.
At D = 16 a partition has 313 pins, against 2,916 M5 tracks along its 140 um edge.
Partitions route on M1 to M6 and put their supply pins on M6.
The top routes signals up to M7 and keeps M8 and M9 for power.

Pins
~~~~

=======================  ========================================================  ======
edge                     ports                                                     pins
=======================  ========================================================  ======
west, within the spine   ``row0_*``, ``row1_*``                                    294
east, within the spine   ``tx0_*``, ``tx1_*``, ``cr_*``                            296
south, middle            ``core_clk``, ``ref_clk``, ``core_rst_n``, ``ref_rst_n``  4
north, middle            ``scan_*``                                                83
=======================  ========================================================  ======

The ingress side faces the query engine and the east side faces transport.
The west and east pins go on M4 and M6, where 48 um gives 1,000 and 750 tracks.
The middle of the south edge lies in the channel between ``u_part5`` and ``u_part6``, and the clock and reset pins enter there because the spine's centre is the point nearest every sink.
The test ports enter the same way through the channel between ``u_part1`` and ``u_part2``.

Clocking
--------

``core_clk`` (1.25 ns) clocks all the logic except the ``ref_clk`` toggle flop and its reset synchronizer.
``ref_clk`` (10 ns) comes from the time-sync block and is asynchronous to ``core_clk``.
The core side synchronizes the toggle through ``kedge_sync`` and counts its changes with the prescaler to make the timeout tick.
That is the only crossing between the clocks (Kedge-ESP interface, section "Ticks").
In the scan mode both clocks run at 10 ns.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delay from the block's clock pin to any flop or SRAM clock pin must stay within 590 ps across both levels, with at most 100 ps of skew.
The query engine and transport balance their trees to the same 590 ps.
We split the budget between the levels.
The plan gave the top 240 ps and the partition 340 ps; the layouts came out the other way round, and the split below is the one that the design is balanced to now.

===============================================================  ========  ===================================================
stretch of the tree                                              planned   measured at SS
===============================================================  ========  ===================================================
top: block clock pin to the partition clock pins                 240 ps    266.7 to 310.8 ps (flat clock, fourth pass), 294.0 to 303.7 ps (sixth pass, global route, estimate)
partition: partition clock pin to flop and SRAM clock pins       340 ps    147.7 to 219.6 ps (timing view of partition sign-off 4)
sum, latest                                                      580 ps    523 ps (303.7 + 219.6)
limit                                                            590 ps
===============================================================  ========  ===================================================

The skew of 100 ps is split the same way.
The partition's own tree spreads its registers over 72 ps (147.7 to 219.6 ps behind its pin), and that window is fixed once the partition is signed off.
The top's trunk must then bring the eight partition pins within 10 ps of each other, and the top's own register groups are balanced to the middle of the partitions' window (183.6 ps behind the pins), so that a group's own spread of about ±20 ps stays inside the window.
That leaves about 18 ps for the difference between the estimate that the top is balanced on and the extracted layout.

The top's tree starts at the south edge at x = 300 um and runs up the channel to a root buffer in the spine's lowest row.
From there an H-tree of ``BUFx16f`` buffers along the spine's middle line reaches four taps, one under the centre of each partition column, through a repeater 76 um out, a buffer at the middle of the west or east half (152 um from the root) and then 76 um on.
Every tap is the same three buffers and 228 um of wire from the root.
Without the repeaters the root net's 152 um legs took 181 ps at SS on the router's estimate, and the router put them on different layers on either side (run record "Sixth pass of the top").
A tap drives its column's two partition clock pins directly, 24 um away.
It also drives two groups in its stretch of the spine, the clock gates and the ungated registers, each through a buffer of its own with a tree of its own below it.
The clock tree stage then measures each group's mean register arrival at SS, taking a partition's registers at its pin's arrival plus the middle of its view's tree delays, and puts delay buffers ahead of the earlier groups until their means agree with the latest partition column's.
The global route stage reports the same balance on the router's estimate; it does not change it, because an edit there makes the router take the trunk's nets again on other layers.
The farthest partition pins, on ``u_part0`` and ``u_part3``, are about 228 um to the side of the centre and 175 um up, so about 400 um of wire from the clock pin.
Inside a partition every SRAM clock pin is at the top of its macro, so at the back edge.
From the partition clock pin, at (70, 0) in the partition's own coordinates, the bank clock pins lie at 126.6 um depth and 16 to 49 um to the side, or 143 to 176 um of wire.

A partition tree of two buffer levels and a clock gate out to those pins is estimated at 300 to 357 ps derated (DR-12).
That is why the partition gets 340 ps of the budget, and why its clock gates are ``ICGx4`` or larger and drive their registers directly, with no buffer behind a gate.
The SRAM clock pins are hung on the register tree, because the tree builder otherwise puts macros on a tree of their own whose arrival differs from the flops'.
The first partition clock tree checks the split, and the project's insertion-delay script measures it again on the flat top.

Clock gates
~~~~~~~~~~~

Every clock gate is an ``ICGx*`` cell behind ``kedge_clock_gate``, with its test enable on ``scan_en``.
The gate opens while its domain's reset is asserted, so gated registers see the synchronous reset (DR-5).

Resets
------

``core_rst_n`` and ``ref_rst_n`` are active low and asynchronous to the clocks.
Each reset pin goes to a ``kedge_sync`` synchronizer in its own domain in the tick and reset unit, and all other logic resets synchronously from the synchronizer's output.
ASAP7 has no scan flop with an asynchronous reset, so only the synchronizers see the raw pins, and they stay out of the scan chains.

The core reset reaches the partitions through a pipelined, registered tree that starts at the centre of the spine.
Like every other spine-to-partition signal it leaves a register in the spine and enters a register in the partition, and the partition's ``core_rst_n`` port is a synchronous reset.
No port accepts a transfer until every stage behind it has left reset, so the ingress, credit and transport ports are released after the last stage of the tree.

The minimum length of each reset and what a reset of one domain alone does are given in the Kedge-ESP interface, section "Resets".
The core minimum covers the synchronizer, every stage of the tree and one edge of every gated register.
A core reset also resets the query engine's row senders and transport's credit ledger for the block, as that section states (DR-4, DR-19).

Scan
----

The design is full scan, with two modes, ``func`` and ``scan`` (shift at 100 MHz with ``scan_en`` at 1).
Scan replacement and stitching are scripts of the project, because the flow's scan commands crash on ASAP7.

==========================  ======  ================================================
level                       chains  ports
==========================  ======  ================================================
each partition              4       ``scan_in[4p+3:4p]``, ``scan_out[4p+3:4p]``
top's own flops             8       ``scan_in[39:32]``, ``scan_out[39:32]``
``ref_clk`` domain          1       ``scan_ref_in``, ``scan_ref_out``
==========================  ======  ================================================

Here p is the partition number, so the top has 8 · 4 + 8 = 40 core chains.
Partition chains run straight to top ports and never pass through top flops, so no lockup latch is needed between the levels.
The top's eight chains are cut two to each tap's stretch of the spine, west half and east half, so that no shift path runs from one tap's tree to another's, whose clocks meet only at the root.
Their lengths follow the flops in each stretch: 2,043 in the west stretch and 1,219 to 1,482 in the others (sixth pass).
With one stretch to a chain pair no chain needs a lockup latch either.
No chain mixes clock domains.
The scan shift simulation runs through every chain.

Power grid and IR drop
----------------------

Each partition has M1 and M2 rails along the cell rows, a ring and straps on M5 and M6, and its supply pins on M6.
The top carries power on M8 and M9 and drops to the partitions' M6 pins and the spine's rails.
The top is fed at pad areas rather than at one point per bump.

The static drop limit of 3% per rail is split between the levels, because their drops add.
Kit figures give about 0.2% inside a block and 2.3% to 2.7% at a top fed at one point per bump, so most of the budget goes to the top (DR-13).

=====================================  ======  =============
level                                  share   at 0.7 V (TT)
=====================================  ======  =============
inside a partition                     0.5%    3.5 mV
top                                    2.5%    17.5 mV
together                               3.0%    21 mV
=====================================  ======  =============

The IR runs use 4 mW per SRAM macro, so 16 mW for the four banks of a partition (an estimate).
At the top each hardened ``kedge_part`` is loaded with its own sign-off run's power, which is the sign-off command's default for a hardened block and already holds its 16 mW of SRAM (DR-17).
The top's IR run must show the partitions' power, and the first top IR run confirms it.
The sign-off command's notes on ASAP7 say that M8 and M9 have no resistance in the kit, so the top's figure may leave out the drop in its M8 and M9 straps, and the run record must say what was counted.

Bump pads
~~~~~~~~~

The block sits under the package's bump field, so we feed the top from bump pads on M9 rather than from the edges.
The pads are 16 um squares on a 40 um grid, centred on the die, with VDD and VSS alternating like a checkerboard.
On the 599.8 x 336.7 um die that gives 15 columns and 9 rows, 68 VDD and 67 VSS pads, with the first pad centre at (19.92, 8.34) um.
Each rail's nearest pads are then 57 um apart on the diagonal.

The grid is sized from the current.
The partition's first whole sign-off run gave 30.1 mW on the workload, so the eight partitions draw about 0.24 W, and with the spine's own logic we plan for about 0.3 W.
At 0.7 V that is about 0.43 A, or 6.3 mA for each of the 68 VDD pads.
The M9 straps of each rail stand 10.8 um apart, so every 16 um pad lies over one or two straps of its own rail.
A feed point at the pad centre alone would put the whole pad current into one strap point.
We place a feed point every 3.5 um along each of the pad's own straps instead, which is how the pad's metal takes the current from the straps in silicon.

``scripts/pad_sources.tcl`` finds those points on the top's power grid and writes them into the top's sign-off configuration as its supply sources.
A pad that lies on no strap of its rail stops the script.

Timing budgets
--------------

``core_clk`` is met at SS (0.63 V, 100 C) with maximum RC, and hold is met at FF with minimum RC as well.

==========================================  =======================================================
item                                        figure
==========================================  =======================================================
period, ``core_clk``                        1.25 ns (800 MHz)
period, ``ref_clk`` and scan shift          10 ns
clock uncertainty                           35 ps setup, 8 ps hold
on-chip variation                           5% early and late on cells and nets
derate on the fakeram (typical view only)   10%
==========================================  =======================================================

Port budgets
~~~~~~~~~~~~

The port budgets count from the neighbours' port registers.
The query engine and transport balance their trees to the 590 ps cap, so their port registers are clocked at 590 ps at SS.
At TT and FF we take them at 452 and 375 ps, the same fractions of the SS figure (0.766 and 0.636) as the block's own mean arrival at its port registers in top sign-off 7.
The block's own port registers are clocked earlier, at a mean of about 415 ps at SS, 318 ps at TT and 264 ps at FF.
So an input has 175 ps less inside the block at SS than the period leaves after the neighbour's share, and an output must hold 111 ps longer at FF than against its own clock.
The SDC works out these offsets from the block's mean arrival on the layout at hand, and before the clock tree from the figures above.
An output keeps its setup budget against the block's own clock, which leaves it the offset as margin.
Every input is driven by a ``BUFx4``, and every output drives 4 fF.

=============================  ===========  ====  =================  =========================================
interface                      ports        dir   outside the block  inside at SS
=============================  ===========  ====  =================  =========================================
ingress rows                   ``row*``     in    560 ps             480 ps (1,250 − 560 − 35 − 175)
ingress rows                   ``row*``     out   560 ps             655 ps, and a hold of 111 + 8 ps at FF
credit return                  ``cr_*``     in    625 ps             415 ps
credit return                  ``cr_*``     out   625 ps             590 ps, and a hold of 111 + 8 ps at FF
transport                      ``tx*``      out   500 ps             715 ps, and a hold of 111 + 8 ps at FF
transport                      ``tx*``      in    500 ps             540 ps
scan shift (10 ns)             all          both  5,000 ps           4,965 ps
=============================  ===========  ====  =================  =========================================

The ingress port registers sit at the west end of the spine and the transport port registers at the east end, next to their pins, so the inside budget covers the port buffer, a short wire and the register.
The credit-return port sits at the centre beside the arbiter, because its beat register fans out to every credit counter; its inputs then cross half the spine from the east pins inside their 415 ps.

SRAM read path
~~~~~~~~~~~~~~

The read path is a known risk, because the SRAM data passes through the bank mux into the egress register with no SLVT cells to help.
These figures rest on the fakeram's typical-only view and are estimates.

===========================================================  =============
read address: grant register to SRAM address pins            figure
===========================================================  =============
period less setup uncertainty, 1,250 − 35                    1,215 ps
SRAM setup, 50 ps derated                                    55 ps
skew allowed between grant register and SRAM clock           100 ps
left for the grant register, the lookup and the wire         1,060 ps
estimated at SS with LVT                                     about 550 ps
===========================================================  =============

===========================================================  =============
read data: SRAM clock to the egress register                 figure
===========================================================  =============
period less setup uncertainty, 1,250 − 35                    1,215 ps
SRAM clock to output, 218 ps derated                         240 ps
skew allowed between SRAM clock and egress register          100 ps
left for the 4:1 bank mux, the wire and the register setup   875 ps
===========================================================  =============

The read data leaves each bank on its west edge, 43 to 80 um from the port edge, and the bank mux and output register sit at the port edge.
Placed timing of the read address path at SS is the first check of this budget (DR-11).

Sizing parameter
----------------

``DESTS_PER_PART`` (D) is planned at 16, and any value from 12 to 24 is accepted once trial synthesis gives the area.
Ingress throughput does not depend on it.

=============================================  ======  ======  ======
quantity                                       D = 12  D = 16  D = 24
=============================================  ======  ======  ======
destinations, 8·D                              96      128     192
destination number width, clog2(8·D)           7       7       8
local destination width, clog2(D)              4       4       5
pages a destination may hold, 32 − (D − 1)     21      17      9
=============================================  ======  ======  ======

The map always has 128 entries.
A larger D adds destination table entries, credit counters and head bits, so the cell count grows with it, and so does the spine cut (section "Spine height").

.. admonition:: Trial synthesis result

   ``DESTS_PER_PART`` is 12.
   The partition synthesized to 28,966 cells at D = 12 and 32,544 at D = 16, and the top's own logic to 57,040 cells at D = 12 (runs/trial_synthesis.rst).
   Both values of D give more than the planned 208,000 placed cells, and D = 12 comes nearest, so it was chosen.

Throughput
----------

The block must accept at least 1.8 ingress beats per cycle, of the 2 offered, with the traffic and settings given in the Kedge-ESP interface, section "Throughput".
Two ceilings lie just above that figure.

=============================================================================  ==========
limit                                                                          figure
=============================================================================  ==========
required ingress rate                                                          1.8
crossbar ceiling, 2x8 with row-held lanes and no idle cycle between rows       about 1.84
transport ceiling, mean fill of 27.2 beats, no idle cycle between frames       1.86
=============================================================================  ==========

A frame of f payload beats takes f + 2 cycles on its port, so two ports carry at most 2f/(f + 2) payload beats per cycle.
With rows of 1 to 16 beats, a 512 B threshold and the timeout off, the mean fill is about 27.2 beats and the ceiling is 54.4 / 29.2 = 1.86.
The ceiling equals 1.8 at f = 18 beats, so any setting that brings the mean fill below 18 beats misses the target.
A 192 B threshold gives a mean fill of 16.6 beats and a ceiling of 1.78, and a 1 µs timeout at full load gives about 1.79 (DR-9).

These figures come from a short queueing estimate.
The reference model must reproduce them before the RTL is written, and the workload run of the testbench measures the real figure.
Any idle cycle between rows or frames comes straight off them.

Verification and sign-off
-------------------------

Order of work
~~~~~~~~~~~~~

The Kedge-ESP interface, a Python reference model of packing, headers, CRC and credits, and two small Murphi models come before the RTL.
The first Murphi model covers the page and credit protocol at two destinations, two ingress ports, two transport ports and three pages.
The second follows the partition pipeline cycle by cycle through the destination table, its bypass, seals, timeouts and grants.
Both check ownership, data, order and deadlock.
``make model`` runs them with rumur outside CI.
A model that runs for more than five minutes is cut down, and this section then records what it leaves out.

Both models run in under three minutes on two threads, with no error found.

==================  ===========================================================  ==========  =========
model               size                                                         states      time
==================  ===========================================================  ==========  =========
``page_credit.m``   2 destinations, 2 ingress and 2 transport ports, 3 pages,    1,149,484   75-91 s
                    2 credits per destination
``pipeline.m``      2 destinations, 3 pages of 3 beats, rows of 1 to 3 beats,    1,890,792   119-142 s
                    2 banks, a timeout of 1 tick
==================  ===========================================================  ==========  =========

The page and credit model leaves out resets, configuration rows, byte counts, the map, the arbiter's round robin and the free-list order.
It takes a threshold seal, or a timeout that falls in mid-row, as a free choice at the row's last beat.
The pipeline model leaves out resets, settings beats, byte counts, headers, lane credits, the input FIFO and egress stalls, and it takes the lowest free page.

Writing the models settled these points, which the RTL follows:

* The table is read in the first stage, bypassed from the second stage (newest) and then the third, and written at the end of the third.
* The seal scan uses the table slot whenever no row beat does, and skips a destination whose row beat is in the first stage.
* A tick sets a mark per destination outside the table, cleared by the table write that opens a page, and a tick in that same cycle is not counted.
* A first beat that does not fit seals the open page at once, even if the row must then wait for a free page or the cap.
* Pages enter their destination's list in seal order, once no beat of theirs is in the write buffer.
* Until transport has accepted the trailer of a partition's last granted frame, that partition is granted only to the same port.

Each model fails on a deliberate bad variant, which was run once and not kept: the early grant on the other port (frame out of sequence), a missing bypass from the second or third stage (a lost table update), a missing write-buffer rule (a page listed with a beat unwritten), a scan that ignores a row in progress (the DR-1 case), and a tick counted in the cycle that opens a page.
Each sequence is replayed as a directed case of the bench.
The early grant on the other port and the write-buffer sweep (partition A's credit from 8 cycles before to 8 after B's row) are in ``+test=fair``.
The two bypasses (back-to-back two-beat rows, and one-beat rows with 0 and 1 idle cycles between them), the scan against a paused row with the tick phase swept, and the tick in the cycle that opens a page are in ``+test=seal``.
Two of these cases do not fail on the bad variant they came from: the write-buffer case passes because a partition is granted again only after its previous trailer, and the tick-mark case passes because the interface's window of T − 1 to T tick periods cannot tell the two apart.

Testbench
~~~~~~~~~

The self-checking top-level testbench is written from the Kedge-ESP interface by someone other than the RTL's author.
The partition has no bench of its own and is tested where it stands, by the top's bench, whose workload also gives the partition's power.

========================  =============================================================================
run                       what it exercises
========================  =============================================================================
``+test=workload``        sustained uniform traffic, prints its settings and ``FIGURE ingress_beats_per_cycle``, activity for power
``+test=latency``         both latency limits without contention, payload beat 0 right behind the header
``+test=config``          map writes against ``row1``, settings behind earlier rows, out-of-range map writes and credits
``+test=seal``            every seal rule, ticks around a row's table access, a ``tvalid`` pause across a seal
``+test=double_seal``     a one-beat row right behind a lowered threshold seals the open page and then its own.
                          Sign-off's bench check allows twelve runs, so this one is not listed and ``+test=seal`` ends with it
``+test=seal_queue``      four sealed pages wait in partition 0 while the oldest still has its beat in the write buffer,
                          behind one-beat rows to bank 0 during a 32-beat read, at each entry of the seal queue.
                          ``+test=seal`` runs it after ``double_seal``
``+test=starve``          one destination held at its page limit, credits up to 255
``+test=stall``           ``txN_tready`` low for 1 to 40 cycles around every trailer, on both ports
``+test=format``          header fields, row-start map, byte count, CRC, short and long rows
``+test=reset_core``      core reset alone in mid-traffic and in mid-row, an access in the first cycle after
``+test=reset_ref``       ``ref_clk`` reset alone in mid-traffic, an access in the first cycle after
``+test=reset_random``    each reset alone and both together at their minimum lengths, released in each core
                          cycle of a ``ref_clk`` period, with the tick rate measured after each
``+test=fair``            many destinations with sealed pages and credits, every one served
``+test=random``          random traffic, stalls, credits and configuration against the reference model
========================  =============================================================================

The reset cases that the hand-off sheet asks for are covered as follows.

==========================================  ======================  ==========================================================
case                                        run                     how
==========================================  ======================  ==========================================================
core reset alone, in mid-traffic            ``reset_core``          16 cycles, with a frame open, in mid-row, at a random
                                                                    point, and with a page on every destination; the
                                                                    transport model resets its ledger (DR-4, DR-19)
``ref_clk`` reset alone, in mid-traffic     ``reset_ref``           4 periods with traffic on both ports; held credits and
                                                                    settings survive it
access in the first cycle after a core      ``reset_core``          rows on both ports and the destination's only credit
reset                                                               beat are offered in the first cycle after the release;
                                                                    the rows arrive in one frame, first row first
access in the first cycle after a           ``reset_ref``           a credit beat is offered in every cycle around the
``ref_clk`` reset                                                   release, and the one in the first cycle is taken then
minimum lengths, each reset alone           ``reset_random``        8 trials each, 16 core cycles and 4 ``ref_clk`` periods
                                                                    exactly, also in ``reset_core`` and ``reset_ref``
minimum lengths, both together              ``reset_random``        8 trials, ``ref_rst_n`` released 4 cycles before to 4
                                                                    after ``core_rst_n``, and the power-on reset of this run
random start state                          ``reset_random``        the power-on reset of this run is at the minimum
                                                                    lengths, so sign-off's gate simulation from three random
                                                                    starts and all ones covers it; at RTL ``make bench-long``
                                                                    can run it from random flop contents
each cycle of a transfer between clocks     ``reset_random``        each kind of reset is asserted and released in each of
                                                                    the 8 core cycles of a ``ref_clk`` period, then a
                                                                    timeout of 8 ticks at a prescaler of 0 must seal within
                                                                    7 to 8 periods plus the scan time
==========================================  ======================  ==========================================================

Runs outside CI
~~~~~~~~~~~~~~~

``make bench-long`` builds the same bench with Verilator and runs ``+test=saturation``, which is too long for the short set.
Every destination but one per partition opens a page with the timeout off, the other eight open theirs 100 ticks later, and after 65,600 ticks at a prescaler of 0 a timeout of 65,535 is written.
The older pages must then be sealed at once, because their counters stopped at 65,535, and the younger ones between 65,534 and 65,535 tick periods after their first row.
A destination whose counter stands at 65,535 with no open page must start its next page afresh.
The run takes about 526,000 cycles.
The build of the bench took about 30 minutes here with layout runs beside it, and the run itself 27 seconds; it ends ``BENCH PASS`` at 8301f59.
The timers of the eight younger pages are not driven past 65,535, so their saturation is not checked.

``BENCH_LONG_TESTS`` names other runs, and ``BENCH_LONG_PATCH`` applies a patch to a copy of ``rtl/`` first.
``tests/cases/timer_wrap.patch`` lets the counters wrap at 65,536, as a bad input for the saturation run.
With it the run fails on the older pages (``ERROR ... page older than 65,535 ticks under a timeout of 65,535: row 1 for destination 0 not sent``).

Mutant survivors
~~~~~~~~~~~~~~~~

The mutant check of sign-off left six survivors in the partition's draw of partition sign-off 4 and four in the top's, which draws from the partition's RTL too (top sign-off 4).
In partition sign-off 5 the same draw catches part 22 by ``+test=reset_random`` (seed 3), so five partition survivors remain.
In partition sign-off 6 the bench's ``double_seal`` trials catch part 109 too, which leaves parts 14, 15, 16 and 102 (90% of the draw "all" and 95% of "control").
In partition sign-off 8 the ``seal_queue`` trials, swept over the seal scan's and the seal queue's phases, catch part 102 as well, which leaves parts 14, 15 and 16 (90% of "all" and 100% of "control").
Each one is reproduced as a patch of ``rtl/`` in ``tests/cases/`` (``mutant_part_N.patch`` or ``mutant_esp_N.patch``, after its number in the check's list).
``make prove-mutants`` runs the proofs in ``tests/formal/`` one at a time and fails when a proof fails or does not finish.

A proof is a miter of the module against its patched copy in SymbiYosys.
Clock gates become clock enables and the banks are cut out.
Both copies power up in the same state and are reset in the first cycle.
The proof is a k-induction, and its base case is the bounded part.
SymbiYosys's induction leaves out every state in which ``$initstate`` holds, and its base case of depth N checks steps 0 to N-1.
Most miters gate their assertions with ``!$initstate``, so step N fell between the two.
On a small design whose register passes a bad value in step 1 (``tests/test_formal_step.py``), an induction of depth 1 passes with that gate and fails with a register in its place.
``run_proof.py`` therefore follows every induction with a bounded check one step deeper, and a proof passes only when both do.
The run times given further on are from runs without that step.
``make prove-mutants`` in a clean clone of f084b3c ran every proof with it, and all fourteen passed, in 3,022 s together.
``desc_written`` goes through ABC, whose induction keeps states in which the power-up flag is set, so it needs no extra step (on the small design above, ABC's ``ind`` leaves the property undecided and does not pass it).

=====================================  ========================  ===================
proof                                  steps of the extra check  run time
=====================================  ========================  ===================
``part_14``, ``part_15``, ``part_16``  4                         151 s, 160 s, 135 s
``esp_22``, ``esp_100``                4                         150 s, 132 s
``esp_14``                             3                         103 s
``input_rows``                         2                         363 s
``outputs_pages``, ``outputs_write``   3                         15 s, 10 s
``outputs_read``                       3                         208 s
``outputs_part``                       3                         907 s
``spine_rules``                        4                         29 s
``part_outputs``                       2                         7 s
``desc_written``                       none (ABC)                672 s
=====================================  ========================  ===================

The registers outside the mutant are asserted equal, together with a few invariants on the mutated registers and on the row in progress, so that the induction closes.
These are proven along with the ports and are not assumed.
We compare the table's valids out of reset, and its data only while the valid is asserted and from the second reset cycle on, because the partition loads that data into registers without a reset.

The read engine's CRC step is one wide XOR for each bit, and neither yices nor z3 matches two copies of it.
The copy under test therefore takes the CRC step of the first copy, in the same way as both copies take one read data from the cut banks.
``run_proof.py`` refuses the proof when the logic of that step differs between the copies, and the miter asserts in every cycle that the step's inputs (``out_data`` and ``crc``) are equal.

The table proofs take three things as given, and the proofs below carry them to the partition's ports.
``scan_en`` is low, and every reset lasts two cycles or more (the interface asks for 16).
The FIFO head carries whole rows (``tests/formal/head_rows.vh``, which ``input_rows`` asserts and the other proofs assume).
A first beat or settings beat comes only between rows, and a first beat names a destination below D with a byte count that fits its length.
The beats after it carry the row's destination and end on the declared last beat.
``input_rows`` proves the rule for the FIFO head on the input stage, for well-formed lane rows that are never more than 8 beats ahead of the credits, and for any lane input while the reset is asserted.
Its induction closes on invariants of the FIFO that are proven with it.
The pointers agree with the count, the credits owed equal the beats held, and the beats held, read from the head to the lane register, continue the row at the head and end in the lane's state.
``outputs_pages``, ``outputs_write`` and ``outputs_read`` prove that the page manager, the write scheduler and the read engine ignore table data whose valid is low.
Each miter gives its second copy any value for that data, and for the valids in the first reset cycle, and compares every output and register (the registers without a reset from the second reset cycle on).
``outputs_part`` carries this to the partition's ports.
Its miter holds two copies of ``kedge_part`` with the table instance (``u_table``) left out as a black box, so every pin of the table becomes a port of the model, and every load of a table output and every driver of a table input stays in the proof.
The banks are cut and the CRC step is shared in the same way as in ``part_102``.
Both copies take the same table valids out of reset, including ``pop``, which the input stage loads.
The second copy takes any value for each data output while its valid is low, for every valid in reset, and for the data in the first reset cycle, as the table proofs compare them.
Every cycle, the power-up cycle included, the miter asserts that the copies give the table the same inputs and show the same ports and bank pins.
It also asserts that the registers match: 2,081 bits in every cycle, and the 3,304 bits of the write scheduler's bank and buffer registers and the read engine's descriptors, which have no reset, from the second reset cycle on.
The only assumptions are that ``scan_en`` is low, that every reset lasts two cycles or more, and that both copies power up in the same state.
The proof needs neither the spine's interface rules nor the row rules at the FIFO head.
The induction also needs the input stage's two pointers to stay below 7, because a pointer of 7 would read a store entry that does not exist and each copy could read a different value there.
The miter asserts this with the rest, so it is proven too.
The proof is a k-induction of depth 2 on yices.
Its base case of two steps passed in 15 s, and the whole run (``run_proof.py outputs_part``) took 940 s.
``run_proof.py`` refuses the proof when ``kedge_part`` has no instance ``u_table``.
The miter's connections to the table's pins are written by hand, so ``run_proof.py`` checks them against the instance in the partition as Yosys reads it, before any solver runs.
The table's clock pin must be the partition's ``core_clk`` port, every other pin must reach both copies at its full width, and every table input must have an assertion of equality between the copies.
It refuses a miter without the assertion on ``head_data`` and a table clocked by ``core_clk & core_rst_n`` (``tests/test_formal_compose.py``).

What stays on paper is the short step that puts the table proofs and ``outputs_part`` together.
Take a run of the mutant partition and call the sequence at the table's inputs i.
By the table proofs, the unpatched table fed with i gives the same valids out of reset as the mutant table, and the same data wherever those proofs compare data.
By ``outputs_part``, the rest of the partition then gives the same ports and the same table inputs with either table's outputs, so with the unpatched table it gives back i.
From a given power-up state the unpatched partition has exactly one run for each input sequence, because it contains no logic loop.
``run_proof.py`` checks that with Yosys's ``check -assert`` on the whole flattened ``kedge_part`` before the proof, and refuses the proof on a partition with a loop (``tests/cases/part_logic_loop.patch``).
That run is therefore the one with i at the table, and its ports match those of the mutant.
The table proofs also assume the row rules at the FIFO head, which ``input_rows`` proves under the spine's interface rules.

The proof of esp 14 takes one more thing as given.
Every page that the read engine is granted after the power-up cycle has had its descriptor written since the reset.
``desc_written`` proves this for the partition, for grants that name a destination whose ``head_valid`` bit is set, only while the partition is idle, with no other grant until ``head_busy`` has risen and fallen, and with slot credits only for beats sent.
Its model leaves out the input stage, the write scheduler and the timeout counters.
The FIFO head keeps the rules that ``input_rows`` proves, and ``pending_busy``, ``buffer_count`` and the expired flags take any value, which covers every timing of seals and links.

The property holds because the sealed lists stay well formed and every page has exactly one holder, and we prove both with it.
Beside the design the proof keeps the place of every page on its list.
A linked page goes to the end of its destination's list, and a grant takes place 0 and moves the rest up by one.
The assertions say that a page on a list or in the seal queue has had its descriptor written, and that a list's head holds place 0 and its tail the last place.
Every page but the tail is followed in ``next_page`` by the page with the next place, and no two pages of a list share a place.
Every page has exactly one holder: the free map, the write stage, one open entry, the seal queue, one list, or the read engine from the grant to the release.
So no page is lost and none is handed out twice.
No destination holds more pages than its count, which stays at or below 21, so a list count never wraps.

That every page keeps a holder needs a few more invariants, and they are proven with the rest.
A seal without a row beat closes its entry.
A page taken from the free map goes to a closed entry, or to the entry whose old page the same step seals, and that step makes no second seal.
A page on a list or in the seal queue has a descriptor of at least one beat.
This matters because the read engine holds a page only while beats are left to read or the release is due, so with a count of 0 it would end the frame without releasing the page.
The count comes from the fill, so we also prove that an open entry has a fill of at least 1 and that the fill of the row in progress plus the beats it still has to send stays at or below 32.
Without that bound a fill could wrap to 0.

Each of the 672 assertions is assumed in the cycle after it is checked, so that a check may rely on all of them in the cycle before.
A bounded check of 3 cycles from the reset passes, and ABC's ``ind`` then proves each assertion on its own with all of them taken as given in the cycle before.
Together that is an induction of depth 1 (the first cycle in which any assertion failed would have all of them holding before it).
The base case takes 52 s and the whole proof 969 s (``run_proof.py desc_written``, two ABC processes side by side, with any grant and slot credit in reset).
Before the holder checks were added, the 594 assertions took 30 s and 595 s on the same machine.
The same step in one yices call did not finish in 10 minutes, and ABC's PDR on the property alone was still at frame 10 after 14 minutes.
``run_proof.py`` builds the AIGER model with SymbiYosys's own commands, without the early assumptions, and counts a missing result, a crash or a time-out of ABC as a failure.

The bounded check of 20 cycles (task ``bmc``, outside ``make prove-mutants``) asserts the property and that every page has a holder.
On the design it reached step 13 without a failure and did not finish step 14 in 40 minutes.
``desc_written`` fails on a patch that writes descriptors only for seals made before the row (``tests/cases/mutant_table_desc_pre_only.patch``): the bounded check fails at step 6, and the slow test shows the induction step of the seal queue's assertion failing too.
It also fails on a patch in which a release that comes in the same cycle as an allocation never reaches the free map (``tests/cases/mutant_pages_release_on_alloc.patch``).
There the bounded check fails at step 8 on the holder assertion.
Page 0 is released in step 7 while a row's first beat takes page 4, and in step 8 page 0 has no holder.
With the same patch ABC's induction step leaves all 32 holder assertions unproven (``--checks u_kept``, 1,250 s).

The rules for lane rows, grants, slot credits and ticks are the spine's side of the interface (``tests/formal/part_rules.vh``).
``spine_rules`` proves that ``kedge_esp`` keeps them at the pins of all eight partitions.
``run_proof.py`` reads ``kedge_esp`` with ``kedge_part`` as a black box, so every pin of every partition becomes a port of the model.
It then writes ``part_rules.vh`` again with each ``assume`` turned into ``assert``, so the proof checks exactly the text that the partition proofs assume.
The miter (``tests/formal/miter_spine.sv``) connects the partition pins in one macro, and ``run_proof.py`` checks that macro against the eight instances before any solver runs.
It refuses a miter that leaves out one pin or one partition, and a top without the instance ``u_part3`` (``tests/test_formal_spine.py``).

The model has one clock.
The ``ref_clk`` registers (the toggle flop and the reset synchronizer of ``ref_rst_n``) are cut out, and the miter drives the toggle at the input of its synchronizer, which stays in the model.
The cut takes one ``ref_clk`` period to be 8 core cycles or more, so the toggle changes at most once in any 8 cycles, and it takes the synchronizer's first flop to sample each change cleanly at the next edge.
A reset of ``ref_clk`` alone clears the toggle flop at any time, so it is covered only where that change comes 8 cycles or more after the toggle's last change.
The other assumptions are those of the partition proofs: ``scan_en`` is low, the core reset is asserted in the first cycle, and every reset at the pin lasts two cycles or more.
The reset branches power up at random like every other register, so the rules are checked from the third cycle of the first reset on, when every branch has reset its unit.

The partition outputs are free, except for four rules that the miter assumes while the partition is out of reset.
A grant is open from the cycle after ``grant_valid`` until ``head_busy`` has risen and fallen, as ``part_rules.vh`` tracks it.

==========================================================  ==========================================================
assumption on every partition's outputs                     what shows that the partition keeps it
==========================================================  ==========================================================
``in_credit`` only while a lane beat is uncredited          ``part_outputs``, and ``input_rows``, which proves that
                                                            the credits owed equal the beats held plus ``in_credit``
``out_valid`` only while fewer than 6 beats are             ``part_outputs``
uncredited
``head_busy`` rises only while a grant is open              ``part_outputs``
a ``head_valid`` bit falls only while a grant is open       ``part_outputs``, with the bound of 21 pages on a sealed
                                                            list that ``desc_written`` proves
==========================================================  ==========================================================

Each side uses the other's rules only for earlier cycles, because every signal between spine and partition leaves a register.
So the spine's proof and the partition's proofs together hold by induction over the cycles.
That step is written here and is not checked by a tool.

The proof is a k-induction of depth 3 on smtbmc yices.
It holds 104 rule assertions (13 rules at each of 8 partitions) and 370 invariants, which are asserted with the rules and never assumed:

* the reset branches are equal, and a reset there lasts two cycles or more,
* every map entry and map write names a local destination below 12,
* a lane's credits, its beats in the bus and slot registers, its returning credit and its uncredited beats add up to 8,
* a slot's FIFO fill and its returning credit add up to the uncredited egress beats, at most 6,
* the beats on the bus and in each ingress port's row stage continue the lane's row, and the port that holds a lane has the rest of the row in its stage and parser,
* the arbiter's registered head vector and busy flag equal what the rules see, and a partition with no pending grant has no grant open,
* no tick comes in the first six cycles after a reset ends, because the prescaler is back at 99 and a configuration row cannot lower it before the sixth,
* out of reset the synchronizer carries the toggle two cycles late, and the time since the last tick bounds the time since the last toggle change.

With depth 1 or 2 the induction fails on the invariants that compare the synchronizer and the reset tree with the history of the toggle and the trunk.
ABC's PDR on the rules alone, without the invariants, proved the grant and destination rules at all eight partitions (40 of the 104 assertions) within 6 minutes, and no more of them in the next 8 minutes, when we stopped it.

Both planted spine faults fail the bounded check (task ``bmc``, 16 steps), each at the rule that the bench's checker names.
The arbiter without its ``pending`` guard grants ``u_part6`` in two successive cycles before ``head_busy`` has risen.
The slot that returns the trailer's credit twice receives a one-beat frame from ``u_part6`` and returns its credit in two successive cycles.

=========================================  ======  ==========================================================  =========
patch in ``tests/cases/``                  step    failed assertions (``spine_rules.vh``), partition           run time
=========================================  ======  ==========================================================  =========
``spine_regrant_before_busy.patch``        12      line 67, grant still open, and line 66, destination         21 s
                                                   without ``head_valid``, at ``u_part6``
``spine_trailer_credit_twice.patch``       14      line 70, slot credit without a beat, at ``u_part6``         33 s
=========================================  ======  ==========================================================  =========

With task ``prove`` the slot fault breaks the induction on the slot's credit invariant and the run ends undecided, and the arbiter fault is refused before the solver, because the patch removes the ``pending`` register that the invariants read.
``run_proof.py`` counts both as failures.
``tests/test_formal_spine.py`` runs both bounded checks when ``KEDGE_FORMAL_SLOW`` is set (54 s together).

``part_outputs`` proves the four rules on the partition.
``run_proof.py`` takes the text of ``spine_check`` in ``tests/formal/miter_spine.sv`` from the include of the partition's rules to the end of the module, leaves out its ``assign`` lines and turns each ``assume`` into ``assert``.
So both proofs read the same lines, with the same ``head_before`` register and the same ``lane_owed``, ``slot_held``, ``grant_open`` and ``busy_before`` from ``part_rules.vh``.
The wrapper (``tests/formal/part_outputs.sv``) holds the whole ``kedge_part`` and includes ``part_rules.vh``, as ``part_102`` does, so the spine's rules for lane rows, grants, slot credits and ticks are assumed.
The other assumptions are that ``scan_en`` is low, that the partition powers up in reset and that every reset lasts two cycles or more.
Clock gates become clock enables and the banks are cut, as in the other partition proofs.
The read engine's CRC step becomes a free input, because it feeds only ``out_data``, which no rule reads.

The proof is a k-induction of depth 1 on smtbmc yices, and it closes with 22 invariants that are asserted with the rules:

* the lane beats owed equal the beats in the lane register, the FIFO head and the store plus ``in_credit``, at most 8, and the store is empty while the head is,
* the read engine's slot credits, its staged beat, the beat in its output register, the beats held at the slot and the credit on its way back add up to 6,
* five of the read engine's frame phases that ``desc_written`` also checks, which keep a header and a staged beat from reaching the output register in the same cycle,
* the registered grant is set only while a grant is open and ``head_busy`` was low in the cycle before,
* each ``head_valid`` bit shows a sealed list that is not empty.

The rule for ``head_valid`` needs one more fact, which the proof takes from ``desc_written``: no sealed list holds more than 21 pages.
Without it the induction fails on a list of 31 pages that gains one more page, so that its 5-bit count wraps to 0 and the bit falls with no grant.
The bound holds because every page has exactly one holder, and that takes the 672 assertions of ``desc_written``.
``part_outputs`` therefore assumes the bound in its induction and asserts it in its bounded check (task ``bmc``).
The step from ``desc_written`` to this proof is written here and not checked by a tool.
``desc_written`` asserts the bound in every cycle after power-up, under the same grant and slot credit rules and the row rules at the FIFO head that ``input_rows`` proves.
Its model cuts out the input stage, the write scheduler and the timers, which only adds behaviour, so the bound holds on the whole partition under ``part_rules.vh``.

The flag that marks the cycles after power-up is a register, not ``!$initstate``, for the reason given at the start of this section.

The whole run (``run_proof.py part_outputs``) took 4 s.
The bounded check of 24 steps passes on the design in 948 s.
ABC's PDR on the rules and the invariants, without the bound on the lists, had no result after 30 minutes (frame 15) and was stopped.

Four bad patches in ``tests/cases/`` fail the bounded check, each at the rule that it breaks:

=============================================  ======  =====================================================  ========
patch in ``tests/cases/``                      step    failed rule                                            run time
=============================================  ======  =====================================================  ========
``input_credit_from_reset.patch``, the         2       ``in_credit`` with no lane beat uncredited             4 s
input stage leaves reset with ``in_credit``
set
``read_busy_from_reset.patch``, the read       2       ``head_busy`` rises with no grant open                 4 s
engine leaves reset busy
``pages_take_without_grant.patch``, the        9       a ``head_valid`` bit falls with no grant open          6 s
page manager takes the head of the list
that ``grant_local`` names whenever that
list holds a page, without ``grant_start``
``read_credit_extra.patch``, the read          19      ``out_valid`` with 6 beats uncredited                  244 s
engine leaves reset with 7 slot credits
=============================================  ======  =====================================================  ========

In the page manager's trace a one-beat row for destination 1 arrives in step 2 and settings beats follow in steps 3 and 6.
The page is sealed in step 6 and linked in step 7, and ``head_valid`` shows it in step 8.
``grant_local`` names destination 1 in that step, so the page manager takes the page at once and the bit falls in step 9 with no grant.
In the read engine's trace the spine never returns a slot credit.
A settings beat arrives in step 2, the first page is granted in step 8 and leaves as a frame of 3 beats in steps 10 to 12.
A second page is granted in step 14, and the fourth beat of its frame, in step 19, is the seventh beat without a credit.
``tests/test_formal_outputs.py`` runs the four cases and checks the line of ``outputs_rules.vh`` that fails, and the last case runs only with ``KEDGE_FORMAL_SLOW=1``.
The same file checks that the asserted text holds exactly the four assumptions of ``spine_check``, that ``run_proof.py`` refuses a ``spine_check`` without assumptions, and that ``desc_written`` still asserts the bound that this proof assumes, on the same probe and with the same cap.

What stays unproven is the following.
The bound of 21 pages on a sealed list, which ``part_outputs`` takes from ``desc_written``, and the composition of the spine's proof with the partition proofs are the written steps above.
The tick cut assumes clean sampling.
With a prescaler of 0 the spine makes one tick per ``ref_clk`` period, so a period a little under 8 core cycles, or a change that the synchronizer resolves a cycle late followed by one that it resolves on time, gives two ticks 7 cycles apart, which the tick rule forbids.
A bounded check of ``kedge_tick`` alone, with toggle changes 7 cycles apart and a prescaler of 0 written after the reset, shows ticks at steps 10 and 17.
With the reset value of 99, or any prescaler of 1 or more, ticks are at least 15 cycles apart.
The proof covers the design as built (D = 12, as ``part_rules.vh`` fixes it), from the first reset on, and runs on the RTL only.

``make bench-spine`` also checks the rules in simulation.
It builds the bench with ``tb/kedge_spine_rules.sv`` bound to every ``kedge_part`` and runs the twelve bench runs of the design file.
The checker watches each partition's ports in every cycle from the second cycle of the first reset on and gives every rule its own message through the bench's ``fail()``.
Sign-off's design check refuses a bench that binds into the design (item ``bench/inside``), so sign-off's bench, coverage, mutant and gate runs do not carry the checker.

Its first version found two places where the spine did not do what the Kedge-ESP interface then said.
A settings beat carries the configuration row's length fields in ``in_beats`` and ``in_bytes`` (2,184 of 2,280 settings beats), and in the first cycle of a reset a slot or the arbiter can still drive what it registered as the reset was asserted (37 lane beats, 3 grants and 26 slot credits in four runs, none later).
The RTL stays as it is, and the interface now describes both.
``part_rules.vh`` assumes only ``in_dest`` at zero on a settings beat and nothing in reset, and ``input_rows`` and ``desc_written`` were run again without any assumption in reset and pass.
The table proofs' head rule never placed a condition on a settings beat's length fields.

With the checker as it now stands, all twelve runs pass (the ``make bench-spine`` run of the commit that added the checker, 1,820 s with the build).
They checked 787,424 partition cycles (779,320 out of reset), 57,799 lane beats in 13,594 rows, 2,280 settings beats, 10,593 grants, 72,270 slot credits and 42,992 ticks, with no breach.
Two faults planted in the spine show the checker failing a run, each in ``+test=workload`` and ``+test=stall``, and in each of those runs its message was the first error.
The four runs were made first with the checker's first version and again with the committed one (``make bench-long`` with the checker added to the bench and ``BENCH_LONG_PATCH`` set, at e895bc7), and both gave the first errors in the table.

=========================================  =========  =========================================  =================================================
patch in ``tests/cases/``                  run        first error (checker)                      first error of the bench's own checks
=========================================  =========  =========================================  =================================================
``spine_regrant_before_busy.patch``,       workload   cycle 289, ``u_part7`` "grant still open"  cycle 19,001, watchdog
arbiter without the ``pending`` guard      stall      cycle 188, ``u_part1`` "grant still open"  cycle 16,060, stall offsets not reached
``spine_trailer_credit_twice.patch``,      workload   cycle 319, ``u_part7`` "slot credit        cycle 1,030, tx0 header with nonzero bits 127:96
slot returns the trailer's credit again               without a beat"
one cycle later                            stall      cycle 222, ``u_part1`` "slot credit        cycle 267, tx0 header with nonzero bits 127:96
                                                      without a beat"
=========================================  =========  =========================================  =================================================

Simulation covers only the bench's traffic, so a spine fault that no run provokes is not seen, and the checker never runs on a netlist.

=============================================  ====================================================================  ===================  ==========
mutant                                         result                                                                proof or test        run time
=============================================  ====================================================================  ===================  ==========
part 14, page of entry 5 resets to 1           equivalent at the partition's ports                                   ``part_14``          200 s
part 15, fill of entry 7 resets to 8           equivalent at the partition's ports                                   ``part_15``          183 s
part 16, fit check without fill bit 5          equivalent at the partition's ports, because an open entry never      ``part_16``          169 s
                                               holds a fill of 32
part 22, ``s1_expired`` stuck at 0             not equivalent. A page whose timeout expires in mid-row is sealed     ``part_22``,         about 30 s
                                               after the row's last beat, but in the mutant only when the seal       fails at step 6;
                                               scan comes round, so its frame leaves later. That stays within the    ``reset_random``
                                               interface's 2*D free cycles (0 to 11 cycles later on an idle lane),   seed 3
                                               and ``reset_random`` (seed 3) catches it only by 2 cycles of the
                                               bench's seal-time bound
part 102, seal queue entry written without     not equivalent. A sealed page of one destination is never sent, and   ``part_102``,        102 s;
``seal_push``                                  another destination's open page joins its sealed list (below). The    fails at step 58;
                                               ``seal_queue`` trials at the end of ``+test=seal`` catch it           ``+test=seal``       +19.3% cycles
part 109, ``double_seal`` never set            not equivalent. A one-beat row at or above the threshold for a        ``part_109``,        5 s;
                                               destination whose open page must seal makes two seals in one          ``+test=seal``
                                               cycle, the second is lost and its page is never sent (shown after     fails on it
                                               a threshold of 4 B is written over an open page). The bench's
                                               ``double_seal`` trials at the end of ``+test=seal`` catch it
esp 14, gate of descriptor 17 shut in reset    equivalent at the partition's ports, for grants and slot credits      ``esp_14``;          73 s;
                                               that keep the interface                                               ``desc_written``     969 s
esp 22, byte count of entry 10 resets to 512   equivalent at the partition's ports                                   ``esp_22``           134 s
esp 100, open flag of entry 5 not reset        equivalent at the partition's ports for resets of two cycles or more  ``esp_100``          149 s
esp 106, timer of destination 1 wraps          seen at the ports. Destination 25 holds one of the older pages in     ``make bench-long``  not rerun
                                               the saturation run, which fails with the counters wrapping
=============================================  ====================================================================  ===================  ==========

==================  ===================================================================  ==========
proof               result                                                               run time
==================  ===================================================================  ==========
``input_rows``      proven (k-induction of depth 1 with the FIFO invariants)             474 s
``outputs_pages``   proven                                                               19 s
``outputs_write``   proven                                                               16 s
``outputs_read``    proven                                                               305 s
``outputs_part``    proven (k-induction of depth 2, the table cut out)                   940 s
``desc_written``    proven (672 assertions, a bounded check of 3 cycles and an           969 s
                    induction of depth 1 for each assertion in ABC)
``spine_rules``     proven (k-induction of depth 3, the partitions cut out,              18 s
                    104 rule assertions and 370 invariants)
``part_outputs``    proven (k-induction of depth 1, 4 rules and 22 invariants, the       4 s
                    list bound taken from ``desc_written``)
==================  ===================================================================  ==========

Part 102's entry is overwritten only while four sealed pages wait and the oldest still has a beat in the write buffer.
``part_102`` drives the partition into that state with inputs that keep the interface.
Two 16-beat rows fill a page of destination 11, which is granted at once and read with a slot credit in every cycle.
During the read, one-beat rows of 16 B open pages for destinations 0 to 9, all at bank 0, so each read of bank 0 leaves one more beat in the write buffer.
A settings beat then sets a threshold of 16 B, and a last one-beat row of 16 B seals page 11 of destination 10 while its beat waits behind two others.
With the lane idle, the seal scan seals destinations 6, 7 and 8 in the next three cycles, so at step 56 four pages wait and page 11 is still held.
The mutant writes the table's idle outputs (page 10, destination 9) over the oldest entry and links it a cycle later, and at step 58 ``head_valid`` shows destination 9 where the design shows destination 10.
The same inputs pass all 64 steps when the patch only reorders the condition.
The patch in ``tests/cases/`` faults all four entries of the seal queue, and the trace runs on it.
Sign-off's mutant is narrower: the check changes only ``dut.u_part0``, and since Yosys gives each entry its own enable, the mutant faults entry 0 alone.
The bench's ``seal_queue`` trials at the end of ``+test=seal`` therefore send the same pattern from ``row0`` to partition 0 alone.
Each trial first sends a 4 B page for destination 0 that only the seal scan can seal under a threshold of 4 B.
Its frame fixes the scan's phase, and the trial starts 24, 28 or 32 cycles after that frame's header.
The marker and the trial's 12 pages move the queue's pointers on by one, so every four trials meet each entry once.
There are 16 trials: a gap of 4 cycles at three scan phases and a gap of 7 at one, with four pointer phases each.
A probe run of the RTL saw the state at entry 0 in trials 5, 9 and 13, and at every other entry at least twice.
On an RTL copy with the fault in entry 0 of partition 0 only, the first of these sends a page of destination 4 twice, the partition then stops taking rows, and the run fails, for eight seeds with random register starts.
The delays depend on the latency from the marker's seal to its frame header, so a change of that pipeline needs the phases probed again.

The check sets aside the top's mutant 18 (an SRAM enable stuck at 1 on the macro pin) and settles the top's mutant 107 with its own proof.
``tests/test_formal_mutants.py`` shows each miter failing on a bad patch.
The table miter fails on ``mutant_part_22.patch``, the input stage proof on a patch that drops the destination of continuation beats, the page manager's on part 102's patch and the write scheduler's on a patch that loads a bank register without ``write_valid``.
The read engine's fails on a patch that lets every descriptor write load descriptor 17, and this case runs only with ``KEDGE_FORMAL_SLOW=1`` because it takes about a minute.
The same test shows ``run_proof.py`` refusing a patch inside the shared CRC step.
``tests/test_formal_compose.py`` puts a bad patch into both copies of ``outputs_part`` and shows the bounded check failing.
On a partition that counts page allocations by ``seal_dest`` (``tests/cases/part_alloc_dest_from_seal.patch``), ``at_cap`` at the table's input differs at step 5 (265 s).
The plan's old argument would have passed this partition, since the page manager is still the only load of ``seal_dest``.
On the write scheduler that loads a bank register without ``write_valid``, the bank's write data differs at step 3 (102 s).
These two cases therefore run only with ``KEDGE_FORMAL_SLOW=1``.
The same file shows ``run_proof.py`` refusing a partition whose table instance has another name, and one with a logic loop.

Sign-off
~~~~~~~~

Sign-off is the installed ``signoff`` command, configured for ``kedge_part`` and for ``kedge_esp``.
It runs on ``kedge_part`` first and then on ``kedge_esp``.
It checks the bench on RTL and netlists, coverage and mutants, equivalence, clock-domain crossings, timing in both modes at the slow and fast corners with extracted parasitics and 5% OCV, port budgets, electrical limits, placement, routing, the power grid, static IR drop, DRC and LVS.
The project's own scripts cover what the command does not measure:

* a scan shift simulation through every chain,
* a four-state simulation (Icarus) in which no control output is unknown after reset,
* flat timing across both levels,
* clock insertion delay and skew across both levels,
* utilization,
* the two latency limits,
* the Vt mix, with zero SLVT instances in every netlist and GDS.

CI runs ``signoff run --only lock,design,bench`` on every landing, with mutants from the first landing whose bench passes and coverage from RTL freeze on.
It also runs the partition flow through global placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply.
``signoff run --early`` runs on every level, and a short script holds the placed design and the flow's settings to the floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, chains and routing layers).

``make signoff`` rebuilds both levels from a clean checkout to GDS and runs the command and the project's scripts.
It takes hours and runs outside CI.
The design is signed off when one such run gives SIGNOFF PASS at both levels and the project's scripts pass.
Until then each miss stands in the pending list with its figure.

Known risks
-----------

The crossbar and transport ceilings leave only a few percent above 1.8, so any bubble costs the target.
About 2,300 crossbar wires run between the spine and the partitions at 1.25 ns on RVT and LVT alone, with one stage for each crossing.
The 590 ps insertion cap leaves no room for long buffer chains to the far partition corners or the SRAM clock pins.
The SRAM read path has 240 ps of derated clock to output before the bank mux.
The one-cycle arbiter over 8·D candidates is the deepest logic in the spine.
One credit-starved destination is enough to stop its lane, and then both ingress ports and the configuration path behind them, until transport returns its credit.
Many starved destinations at once fill the free lists and push traffic into crossbar and bank conflicts.
