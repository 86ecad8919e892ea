Kedge-ESP integration notes
===========================

Kedge-ESP sits between the query engine on its west side and transport on its east side.
It is handed over as one hardened block, ``kedge_esp``, of 599.8 x 336.7 um, which contains eight hardened copies of ``kedge_part``.
These notes give what the chip team needs to place, clock, reset and connect the block.
The port behaviour is specified in the Kedge-ESP interface, and the sizes and budgets are derived in the Kedge-ESP plan.

Placement and pins
------------------

=========================  ============================================================
edge                       ports
=========================  ============================================================
west, within the spine     ``row0_*`` and ``row1_*``, facing the query engine
east, within the spine     ``tx0_*``, ``tx1_*`` and ``cr_*``, facing transport
south, middle              ``core_clk``, ``ref_clk``, ``core_rst_n``, ``ref_rst_n``
north, middle              ``scan_en``, ``scan_in``, ``scan_out``, ``scan_ref_in``, ``scan_ref_out``
=========================  ============================================================

The spine is the 48 um band across the middle of the block, and the west and east pins stay within its height.
Pin counts and layers are in the Kedge-ESP plan, section "Pins".
The block routes signals up to M7 and carries its power on M8 and M9, so chip wiring must go around it.
Its supplies are fed at pad areas, and the static IR budget is split between the two levels as given in the Kedge-ESP plan, section "Power grid and IR drop".

Clocks
------

=============  ========  ====================================================
clock          period    source
=============  ========  ====================================================
``core_clk``   1.25 ns   main clock, 800 MHz
``ref_clk``    10 ns     time-sync block, asynchronous to ``core_clk``
=============  ========  ====================================================

The insertion delay from the block's clock pin to any flop or SRAM clock pin inside is at most 590 ps, across both levels.
The query engine and transport balance their trees to the same 590 ps, so the registers on both sides of each interface are clocked at about the same time.
Inside the block the skew is at most 100 ps.
The port budgets count from the mean clock arrival at the block's port registers and are given in the Kedge-ESP plan, section "Port budgets".

``ref_clk`` is used only to make the timeout tick, and its one crossing into ``core_clk`` is synchronized inside the block.
In the scan mode both clocks run at 10 ns with ``scan_en`` at 1, and the chains are listed in the Kedge-ESP plan, section "Scan".

Resets
------

Both resets are active low and asynchronous to the clocks, and each is synchronized inside the block.
The minimum asserted length of each reset, the clocks that must run during it, and the cycles for which the ports stay closed after it are given in the Kedge-ESP interface, section "Resets".

A ``core_rst_n`` alone clears every page, credit, setting, sequence number and the map.
A frame in progress on a transport port is cut, and its remaining beats are never sent.
The ``ref_clk`` domain keeps running.
Two neighbours must take the same ``core_rst_n``:

* transport's credit ledger for the block, which restarts from zero,
* the query engine's row senders, so that the first beat accepted after the reset is the first beat of a row.

Transport's receive side, reset by the same ``core_rst_n``, must also drop a frame that a core reset has cut short, because its trailer never comes.

A ``ref_rst_n`` alone holds the tick source still.
No timeout advances while it is asserted, and pages, credits and settings are kept.
The neighbours need not act on it.

Credits
-------

The block sends a page only while its destination holds a credit (Kedge-ESP interface, section "Credits").
Transport follows these rules:

* It resets its ledger for the block with ``core_rst_n``.
* It sends its first credits after ``cr_tready`` rises.
* It never lets a destination hold more than 255 credits, granted and not yet used. The block's counter is 8 bits and saturates, so credits beyond 255 are lost.

The block's progress rests on transport returning credits.
The block drops no row, so a destination that gets no credit keeps its sealed pages.
Once it holds its page limit, its next row waits at the partition input, and that partition's lane stops.
Both ingress ports then stop behind the rows waiting for that lane, and so does the configuration path on ``row0``.
A transport that holds back the credits of one destination for long can therefore stall the whole block.

Query engine
------------

Rows arrive on ``row0`` and ``row1`` with the framing of the Kedge-ESP interface, section "Rows".
Rows of one destination keep their order per port, and the order between ports and between destinations is free.

Configuration travels in-band on ``row0`` as rows with the configuration flag set.
There is no separate configuration bus.
Configuration rows on ``row1`` are dropped.
Map writes, the size threshold, the page timeout and the tick prescaler are written this way, and their timing against the data rows of both ports is given in the Kedge-ESP interface, section "Configuration".
A threshold or timeout set below the throughput settings of the Kedge-ESP interface, section "Throughput", lowers the rate that the block can take.

The query engine resets its row senders with ``core_rst_n`` (see Resets above), and a row that was in progress at the reset is not resumed.

Hand-off views
--------------

``make views`` builds the hand-off views of both levels from the final layout of each level and writes them under ``build/views/``, one folder for each level.

=================  ==========================================  ===============================================
view               file, for NAME = kedge_esp or kedge_part    contents
=================  ==========================================  ===============================================
layout             ``build/views/NAME/NAME.gds``               full layout, the top with its partitions merged
abstract           ``build/views/NAME/NAME.lef``               outline, pins and obstructions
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
Each Liberty file is written in a session with its corner alone, from an SDC without the clock port's driving cell, so its arcs do not carry that cell's delay.
The SDC files name the register that the port delays count from, picked at the final layout's mean clock arrival, so they read in any timer, and they are rebuilt with the layout.
``MANIFEST`` in each folder holds the sha256 of every file.

Vt rule
-------

The block uses RVT and LVT cells only, because the product mask set has no SLVT implant.
Every netlist and GDS of both levels holds zero SLVT instances, and the Vt-mix view reports the mix for each level.
Cells that the chip team adds around the block, and any ECO inside it, must keep to RVT and LVT too.
