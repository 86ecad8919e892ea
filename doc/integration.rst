Kedge-ESP integration notes
===========================

Kedge-ESP sits between the query engine on its west side and transport on its east side.
It is handed over as one hardened block, ``kedge_esp``, of 599.8 x 336.7 um, which holds eight hardened copies of ``kedge_part`` in two rows on either side of a 48 um spine.
The behaviour at the ports is specified in the Kedge-ESP interface, and the sizes and budgets are derived in the Kedge-ESP plan.

Release 1.0 signed off both levels under its own constraints and limits.
The present layouts are those that ``make -j2 signoff`` builds from a clean checkout of main, with every OpenROAD run in one fixed environment (run record "A clean checkout: the mend stage, and one fixed environment").
The top is laid out against the port budgets counted from the neighbours' clock, through the ECO stage's threshold-voltage swaps, the mend of the router's last faults, the drive ECO of repeaters, larger drivers, load splits and spaced test port wires, and the clock gate ECO (top finish 9).
Its whole sign-off run (top sign-off 11) passes every check but the size check, which is open (section "Open items"), so the top is not signed off.
The partition is built by the same flow, whose clock tree stage gives release 1.0's database, and passes its whole sign-off run with release 1.0's figures (partition sign-off 10).
Every figure below is read on these layouts unless it says otherwise.
Runs are named as in the run table of Kedge-ESP runs, and the tables give times in ps.

Placement and pins
------------------

======================  ===========================================================================  ====  ======
edge                    ports                                                                        pins  layers
======================  ===========================================================================  ====  ======
west, within the spine  ``row0_*`` in the upper half, ``row1_*`` in the lower half                   294   M4, M6
east, within the spine  ``tx0_*`` above, ``cr_*`` in the middle, ``tx1_*`` below                     296   M4, M6
south, middle channel   ``core_clk``, ``ref_clk``, ``core_rst_n``, ``ref_rst_n``                     4     M5, M7
north, middle channel   ``scan_en``, ``scan_in``, ``scan_out``, ``scan_ref_in``, ``scan_ref_out``    83    M5, M7
======================  ===========================================================================  ====  ======

The spine runs from y = 144.3 to 192.4 um, and the west and east pins stay within it.
The clock and reset pins stand in the channel between ``u_part5`` and ``u_part6``, and the test pins in the one between ``u_part1`` and ``u_part2``.
The block routes signals up to M7 and its supply on M8 and M9, and its abstract blocks every layer that it uses, so chip wiring must go around it.

Clocks
------

============  ==========  ========  ===================================================
clock         functional  scan      source
============  ==========  ========  ===================================================
``core_clk``  1.25 ns     10 ns     main clock, 800 MHz
``ref_clk``   10 ns       10 ns     time-sync block, asynchronous to ``core_clk``
============  ==========  ========  ===================================================

Both clocks are timed with 35 ps of setup and 8 ps of hold uncertainty and 5% OCV.
``ref_clk`` only makes the timeout tick.
Its one crossing into ``core_clk`` is the toggle flop ``u_tick.toggle`` into the synchronizer ``u_tick.u_toggle_sync``, bounded to 1,250 ps from the toggle flop's clock pin with no hold check.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delay from the block's clock pin to any flop or SRAM clock pin, across both levels, must stay within 590 ps, and the skew within 100 ps.
The query engine and transport balance their trees to the same 590 ps.
We measure both with ``make flat-clock`` on the final netlists and extracted parasitics of top sign-off 11 and partition sign-off 10.
It was run at SS and FF in both modes and passes in each, and the figures across both levels at TT were not measured.

=========================================  ==============  ============  ==============  =======
``core_clk``, flat across both levels      SS              TT            FF              limit
=========================================  ==============  ============  ==============  =======
insertion, every flop and SRAM clock pin   422.6 to 512.2  not measured  270.9 to 339.4  590
skew                                       89.6            not measured  68.5            100
SRAM clock pins                            474.6 to 509.5  not measured  312.3 to 336.0  --
top's own registers                        422.6 to 482.0  not measured  270.9 to 311.9  --
top's tree to the partition clock pins     261.9 to 275.2  not measured  179.2 to 189.5  240 planned
partition trees, clock pin to sinks        169.2 to 238.8  not measured  109.3 to 150.9  340 planned
=========================================  ==============  ============  ==============  =======

The latest sinks are inside the partitions (``u_part2/u_pages.g_list[9].count[4]`` at 512.2 ps at SS), and the earliest is a top register (``u_reset.slot_rst_n[1]`` at 422.6 ps).
The repeated trunk brings the eight partition clock pins within 13.3 ps of each other at SS, and the top's tree reaches them up to 35.2 ps after its planned 240 ps share, which the partitions' trees make up within the 590 ps.
``ref_clk`` has three sinks, reached at 108.4 to 108.9 ps at SS and 68.3 to 68.7 ps at FF in the same run.

The sign-off command times each level by itself, with the partitions of the top taken by their Liberty views.
It reads the mean clock arrival at the port registers, which is what the port budgets count from, at every corner.
The limit on each port register's spread from that mean is the sign-off command's, 5% of the period.


================================================  =====  =====  =====  =====  =====================
figure                                            SS     TT     FF     limit  run
================================================  =====  =====  =====  =====  =====================
mean arrival at the top's port registers          422.7  324.4  269.9  --     top sign-off 11
largest spread of a top port register from it     11.4   11.0   10.3   62.5   top sign-off 11
mean arrival at the partition's port registers    229.0  169.3  136.6  --     partition sign-off 10
largest spread of a partition port register       33.0   25.2   20.7   62.5   partition sign-off 10
================================================  =====  =====  =====  =====  =====================

The partition alone, measured by ``make part-clock`` on the final layout of partition sign-off 10, has 197.7 to 265.3 ps of insertion and 67.7 ps of skew at SS, 147.6 to 197.7 ps and 50.2 ps at TT, and 120.6 to 161.1 ps and 40.4 ps at FF.

The port budgets count from the neighbours' port registers, which the query engine and transport clock at 590 ps at SS and, as the Kedge-ESP plan derives in section "Port budgets", at 452 ps at TT and 375 ps at FF.
The block's own port registers are clocked earlier, so the SDC adds the difference to every ``core_clk`` input delay and takes it off every output's minimum delay.
Each neighbour thereby keeps its whole share, counted from its own port registers: 560 ps to the row pins, 625 ps to the credit pins, and 500 ps from the transport pins to its registers.
The difference is worked out from the block's mean arrival on the layout at hand, at each corner in a session of its own as sign-off runs them.
A flow session with several corners gives the inputs the largest difference and the outputs' hold the one at its fastest corner.

Port timing
-----------

Each ``core_clk`` port budget counts from the neighbours' port registers (section "Insertion delay and skew").
The table gives the neighbour's share outside the block, what is left inside at SS with the plan's offset of 175 ps (1,250 − outside − 35 − 175 on an input), and the shortest path that an output must keep at FF, 111 ps of offset and 8 ps of hold uncertainty.
An output keeps its setup budget against the block's own clock, which leaves it the offset as margin, and an input keeps a minimum delay of 0 against the block's own clock.
Top sign-off 11 meets these budgets at SS, TT and FF.
On its extraction the worst input has +31.3 ps of setup at SS (rows) and the worst output +18.1 ps of hold at FF (``rowN_tready``; sign-off reads +16.6 ps); the worst slack of each group is in the run record "A clean checkout: the mend stage, and one fixed environment".

=================  ============================================  ====  =======  ======  ===========
interface          ports                                         dir   outside  inside  hold at FF
=================  ============================================  ====  =======  ======  ===========
ingress rows       ``rowN_tvalid``, ``rowN_tdata``,              in    560      480     --
                   ``rowN_tuser``, ``rowN_tlast``
ingress rows       ``rowN_tready``                               out   560      655     119
credit return      ``cr_tvalid``, ``cr_tdata``                   in    625      415     --
credit return      ``cr_tready``                                 out   625      590     119
transport          ``txN_tvalid``, ``txN_tdata``, ``txN_tlast``  out   500      715     119
transport          ``txN_tready``                                in    500      540     --
scan shift, 10 ns  ``scan_in``, ``scan_ref_in``                  in    5,000    4,965   --
scan shift, 10 ns  ``scan_out``, ``scan_ref_out``                out   5,000    4,965   --
=================  ============================================  ====  =======  ======  ===========

In the scan mode every functional port of ``core_clk`` has 5,000 ps outside as well, counted from the block's own mean arrival.
In the functional mode the scan ports keep their 5,000 ps, and their paths are false because ``scan_en`` is held at 0.
Every input is timed as driven by a ``BUFx4_ASAP7_75t_R``, and every output as loaded by 4 fF.
The reset pins are asynchronous, so each is bounded to 1,250 ps from the pin to its synchronizer, with no hold check.

Reference register
~~~~~~~~~~~~~~~~~~

The project's SDCs take their reference register from ``at_mean_arrival``, a procedure of the sign-off command, while they are read.
Before the clock tree that is the ideal clock, and after it the register whose clock arrival is nearest the mean arrival at the port registers, named as a ``-reference_pin`` and picked at each corner.
It need not be a port register.
In top sign-off 11 the pick was ``u_slot2/in_data[118]`` at SS (mean 422.7 ps), ``u_ingress1/skid_data[37]`` at TT (324.4 ps) and ``u_slot6/in_data[94]`` at FF (269.9 ps), in the functional mode.

The hand-off SDCs must read in any timer without that procedure, so ``make views`` picks one register on the final layout, nearest the mean at all three corners at once, names it, and sets the clocks propagated.
The top's functional SDC keeps the neighbours' offsets that it finds in that session as two numbers, ``input_offset`` (the SS figure) and ``output_offset`` (the FF figure), since one set of port delays serves all corners in a timer with several.
On the present layout they are 167.3 and 105.1 ps (``make views`` at 56d7e70).
The current hand-off SDCs name these registers:

==============  ======  ============  ==================================================  ======================
level           mode    clock         reference pin in the hand-off SDC                   layout
==============  ======  ============  ==================================================  ======================
``kedge_esp``   func    ``core_clk``  ``u_tx0/g_entry[0].entry[19]$_DFF_P_/CLK``          top finish 9
``kedge_esp``   func    ``ref_clk``   ``u_reset.u_ref_sync.q$_DFF_PN0_/CLK``              top finish 9
``kedge_esp``   scan    ``core_clk``  ``u_arbiter/dest_mask[19]$_SDFFE_PN1P_/CLK``        top finish 9
``kedge_esp``   scan    ``ref_clk``   ``u_reset.u_ref_sync.q$_DFF_PN0_/CLK``              top finish 9
``kedge_part``  func    ``core_clk``  ``u_read.g_desc[26].entry[52]$_DFF_P_/CLK``         partition sign-off 10
``kedge_part``  scan    ``core_clk``  ``u_read.grant_q$_SDFF_PN0_/CLK``                   partition sign-off 10
==============  ======  ============  ==================================================  ======================

The name belongs to one layout and changes whenever the layout is rebuilt, and ``make views`` then writes it again.

The partition's ports face the spine, not the chip.
Each of them leaves a register on one side and enters a register on the other, the spine keeps 750 ps of the cycle and the partition 500 ps, and both keep 5,000 ps in the scan mode.

Resets
------

Both resets are active low and asynchronous to the clocks, and each is synchronized in its own domain inside the block.
The minimum lengths and the closed ports come from the Kedge-ESP interface, section "Resets".

==============  ===========================  ============  =====================================================  ========================================
reset           minimum asserted length      clock to run  ports while asserted and after release                 neighbours reset with it
==============  ===========================  ============  =====================================================  ========================================
``core_rst_n``  16 cycles of ``core_clk``    ``core_clk``  ``rowN_tready``, ``cr_tready`` and ``txN_tvalid`` low  query engine's row senders, transport's
                (20 ns)                                    while asserted and for up to 8 cycles after release    credit ledger and receive side
``ref_rst_n``   4 cycles of ``ref_clk``      ``ref_clk``   no change                                              none
                (40 ns)
==============  ===========================  ============  =====================================================  ========================================

The core minimum covers the synchronizer, every stage of the registered reset tree out to the partitions, and one edge of every gated register.
The testbench applies each reset at its minimum length, alone and together, from a random start state (``+test=reset_random``).

A ``core_rst_n`` alone clears every page, credit, setting, sequence number and the map, and the ``ref_clk`` domain keeps running.
A frame in progress on a transport port is cut, and its remaining beats are never sent.
The neighbours must take the same ``core_rst_n`` in three places:

* the query engine's row senders, so that the first beat accepted after the reset is the first beat of a row,
* transport's credit ledger for the block, which restarts from zero and sends its first credits after ``cr_tready`` rises,
* transport's receive side, which must drop a frame that the reset has cut short, because its trailer never comes.

A ``ref_rst_n`` alone holds the tick source still, so no timeout advances while it is asserted, and pages, credits and settings are kept.
The neighbours need not act on it.

Scan
----

The design is full scan with two modes, functional and scan shift.
Partition p's four chains run from ``scan_in[4p+3:4p]`` to ``scan_out[4p+3:4p]`` straight through the top, the top's own chains use bits 39:32, and the one ``ref_clk`` flop has a chain of its own on ``scan_ref_in`` and ``scan_ref_out``.
No chain mixes clocks or levels.
The reset and tick synchronizers have no scan twin and stay off every chain.

To shift, hold ``scan_en`` at 1 and both resets deasserted, and pulse ``core_clk`` and ``ref_clk`` at 10 ns (the shift simulation pulses them together).
Every clock gate is open while ``scan_en`` is 1.
The chains run from the ``QN`` of each ``SDFH`` flop to the ``SI`` of the next, so each flop inverts, and a chain of odd length returns its input inverted.
Only the shift is a mode of the constraints.
Capture, with ``scan_en`` at 0, is timed by the functional mode, and the switching of ``scan_en`` itself is timed in neither mode, because both hold it constant.

The hand-off netlists carry the chains below, and ``make top-scan-shift`` shifted a pattern through all 41 of them with no error on the netlists of top finish 6 and partition sign-off 7 (2,513 s).
The top's chains are cut two to each tap's stretch of the spine, west half and east half, so that no shift path runs from one tap's tree to another's.
The fourth pass's lengths, cut by flop count alone, are given for comparison.

=========  ===================================  ====================  ==================  ==========================
chain      ports                                flops, fourth pass    flops, hand-off     stretch
=========  ===================================  ====================  ==================  ==========================
0 to 31    ``scan_in[k]``, ``scan_out[k]``      1,676 each            1,676 each          the partitions
32         ``scan_in[32]``, ``scan_out[32]``    1,493                 1,482               tap 3, east half
33         ``scan_in[33]``, ``scan_out[33]``    1,493                 1,482               tap 3, west half
34         ``scan_in[34]``, ``scan_out[34]``    1,493                 1,227               tap 2, east half
35         ``scan_in[35]``, ``scan_out[35]``    1,492                 1,227               tap 2, west half
36         ``scan_in[36]``, ``scan_out[36]``    1,493                 1,219               tap 1, east half
37         ``scan_in[37]``, ``scan_out[37]``    1,493                 1,219               tap 1, west half
38         ``scan_in[38]``, ``scan_out[38]``    1,493                 2,043               tap 0, east half
39         ``scan_in[39]``, ``scan_out[39]``    1,492                 2,043               tap 0, west half
40         ``scan_ref_in``, ``scan_ref_out``    1                     1                   the ``ref_clk`` flop
=========  ===================================  ====================  ==================  ==========================

Chain 4p + j is chain j of partition p.
The partition's chains are those of the layout of partition sign-off 5 in both.
Tap 0 feeds the west column of partitions and its stretch of the spine, and tap 3 the east one.
In the hand-off netlists the partition chains and chains 32 and 33 have an even length and return the pattern as it went in, while chains 34 to 40 invert it.
A load takes as many shift cycles as the longest chain, 2,043.

Supplies and IR drop
--------------------

The top's supply pins are its M9 straps, VDD and VSS, 1.6 um wide, with each rail's straps 10.8 um apart.
The top is fed from bump pads on M9, as the Kedge-ESP plan, section "Bump pads", lays them out.
They are 16 um squares on a 40 um grid centred on the die, with VDD and VSS alternating like a checkerboard, 68 VDD and 67 VSS pads in all, and the first pad centre at (19.92, 8.34) um.
The block's layout holds no pad shapes.
The IR figure below holds for bumps placed on that plan, because the analysis feeds the grid at 495 VDD and 510 VSS points on the M9 straps under those pads, one every 3.5 um along each strap.
The partitions take their supply from the top's M7 straps through their own M6 supply pins, 78 shapes on each rail.

The static drop limit of 3% per rail is split between the levels, because their drops add.

==============  =====  ================  ================  ===============================================  ======================
level           limit  VDD               VSS               load                                             run
==============  =====  ================  ================  ===============================================  ======================
``kedge_part``  0.5%   0.161%, 1.13 mV   0.195%, 1.36 mV   30.1 mW on the workload, 4 mW added per SRAM     partition sign-off 10
``kedge_esp``   2.5%   0.885%, 6.20 mV   0.917%, 6.42 mV   255.3 mW, each partition at its run's 30.1 mW    top sign-off 11
both, added     3%     1.05%             1.11%             --                                               --
==============  =====  ================  ================  ===============================================  ======================

Both runs are static at TT (0.7 V) with ideal supplies at the feed points, so the bumps and the package are not counted.
The partition's power holds 25.2 mW of SRAM power from the fakeram's typical-only view, so the power figures and the drops are estimates.
The top's worst VDD drop is at a hold buffer at the spine's east end (``hold19555``, at 599.6, 186.6 um), and its worst VSS drop at a hold buffer at the spine's west end (``hold20552``, at 8.0, 173.9 um).

Credits and the query engine
----------------------------

The block sends a page only while its destination holds a credit (Kedge-ESP interface, section "Credits").
Transport must never let a destination hold more than 255 credits, granted and not yet used, because the block's counter saturates and the excess is lost.
The block drops no row, so a destination that gets no credit keeps its sealed pages.
Once it holds its page limit, its next row waits at its partition's input, that partition's lane stops, and both ingress ports and the configuration path on ``row0`` stop behind it.
A transport that holds back one destination's credits for long can therefore stall the whole block.

Rows arrive on ``row0`` and ``row1`` with the framing of the Kedge-ESP interface, section "Rows".
Configuration travels in-band on ``row0`` as rows with the configuration flag set, and there is no separate configuration bus.
Configuration rows on ``row1`` are dropped.
A size threshold or timeout set below the settings of the Kedge-ESP interface, section "Throughput", lowers the rate that the block can take.

Hand-off views
--------------

``make views`` builds the hand-off views of both levels from each level's final layout and writes them under ``build/views/``, one folder for each level.
The current sets were built from the layouts of partition sign-off 5 (the layout of partition sign-off 6 and 7 too) and top finish 6.

=================  ==========================================  ===============================================
view               file, for NAME = kedge_esp or kedge_part    contents
=================  ==========================================  ===============================================
layout             ``build/views/NAME/NAME.gds``               full layout, the top with its partitions merged
abstract           ``build/views/NAME/NAME.lef``               outline, pins, every layer in use blocked
timing model       ``build/views/NAME/NAME_SS.lib``            SS, 0.63 V, 100 C
timing model       ``build/views/NAME/NAME_TT.lib``            TT, 0.7 V, 25 C
timing model       ``build/views/NAME/NAME_FF.lib``            FF, 0.77 V, 0 C
netlist            ``build/views/NAME/NAME.v``                 final netlist with scan
parasitics         ``build/views/NAME/NAME.spef``              extracted from the final layout
constraints        ``build/views/NAME/NAME.func.sdc``          functional mode
constraints        ``build/views/NAME/NAME.scan.sdc``          scan shift mode
Vt mix             ``build/views/NAME/NAME_vt_mix.txt``        cell count per Vt flavour
=================  ==========================================  ===============================================

ASAP7 has one set of extraction rules, so there is one SPEF for each level.
Each Liberty file is written from the final layout with its SPEF and the clock tree as built, so its arcs carry the extracted delays and the real insertion delay.
It is written in a session that loads its corner alone, because with several corners loaded every model gets the slow corner's clock to output.
The functional SDC is read without its ``set_driving_cell`` commands, which would otherwise be counted into every arc (about 25 ps on the clock port).
The supply pins are ``pg_pin`` groups.
``MANIFEST`` in each folder holds the sha256 of every file.

The partition's views and the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's netlist instantiates ``kedge_part`` eight times, so the partition's set goes with the top's.
The top's GDS holds the partitions merged, while its SPEF holds only the top's own nets, and each of the eight copies takes the partition's SPEF.
Our flat runs read both netlists, link the top, and read the partition's SPEF once for each instance, and a flat timing run at chip level should do the same.

The top's timing models and SDCs are written in sessions that read the partition's hand-off Liberty at the same corner and its LEF, so the top's views rest on exactly the partition views that the chip team gets.
A path through a partition is therefore timed by the partition's model inside the top's model.
For example, the clock-to-output arc of ``scan_out[0]`` in the top's Liberty is the top's tree to ``u_part0``, the partition model's arc to its ``scan_out[0]`` and the top's wire from there to the pin.

The top's timing models are written from the functional SDC, so the ports that it holds false or constant carry no check.
``scan_in``, ``scan_ref_in`` and ``scan_en`` have no timing arc in them, and ``core_rst_n`` has a setup arc only.
Scan shift timing at chip level must therefore be run on the netlists and SPEF files with the scan SDC.
The top's own flow and sign-off were built against partition views written from the same layout, and their Liberty files differ from the hand-off ones only in the form of the supply pins.

Vt rule
-------

The block uses RVT and LVT cells only, because the product mask set has no SLVT implant.
The hand-off netlists hold no SLVT cell.
The top's (top finish 6) has 30,750 RVT and 24,941 LVT cells, and the partition's (partition sign-off 5 to 7) 29,284 RVT and 9,880 LVT.
The Vt-mix file of each level counts the netlist and the cells of each level in the GDS, and both read no SLVT cell.
Cells that the chip team adds around the block, and any ECO inside it, must keep to RVT and LVT too.

Open items
----------

One sign-off item of the top is open.

* The top's own logic synthesizes to 43,655 cells, buffers and ties aside, against its bar of 24,000, 1.5 times the 16,000 cells that the hand-off sheet plans; the eight slot FIFOs take 25,480 of its 47,210 synthesized cells (``signoff/pending``).

The margins below are those of the present layouts, and the README's section "Known weaknesses" lists the rest.

* Setup at SS is met by 0.8 ps at the top (``u_credit_port.beat[0]`` to ``u_arbiter/g_credit[6].count[4]``), and by 0.2 ps on the same path across both levels in ``make flat-timing``.
* Hold at FF is met by 2.7 ps at the top (a scan input of ``u_arbiter/g_credit[67].count[0]``), by 2.4 ps on the same path across both levels, and by 4.3 ps in the partition (partition sign-off 10).
* The worst output hold at FF is +16.6 ps (``row0_tready``), against a neighbour clocked at 375 ps.
* The worst slew is 307.9 ps at SS against 320 ps (``u_tx0/_1765_/A1``).
  The test ports' nets run 146 um up a channel without rows, and they keep their slew only through the spacing rule of the drive ECO.
* Every SRAM timing and power figure rests on the fakeram's typical-only Liberty view and is an estimate.
* With a prescaler of 0 the block makes one tick per ``ref_clk`` period, and a period a little under 8 core cycles, a toggle change that the synchroniser resolves a cycle late, or a ``ref_rst_n`` shortly after a change can bring two ticks 7 cycles apart, against the 8 that the partition interface states.
  Each partition registers every tick and counts it, so no tick is lost, but the formal proof of the spine (``spine_rules``) holds only under clean sampling and a period of 8 cycles or more (Kedge-ESP plan, section "Mutant survivors").
* The views are those of the present layouts, whose top is not signed off while the size check is open. OpenROAD's results follow the environment that it runs in; the flow runs it in one fixed environment, in which these layouts were built (README, "Known weaknesses").
