Kedge-ESP interface
===================

Kedge-ESP packs rows from the query engine into 512-byte pages, one open page per destination, and sends each sealed page to transport as one frame once its destination holds a credit.
This document gives what is seen at the ports of ``kedge_esp`` and of its partition ``kedge_part``.
The testbench and the reference model are written from it.
All times are in cycles of ``core_clk`` unless a clock is named, and "edge t" is the rising edge of ``core_clk`` at which a transfer is sampled.

The RTL is frozen at the state that the first full pass of both levels through layout and sign-off was built from (``runs/index.rst``).
From here on, a change to the RTL needs a reason from a report, a review or a failing test, and the run record of the change names it.

Sizes
-----

The partition count is fixed at 8.
The destinations per partition, ``DESTS_PER_PART`` (D) in ``kedge_pkg``, is 12 in this build, chosen from the trial synthesis.

============================  ==================  ===========
quantity                      formula             D = 12
============================  ==================  ===========
destinations                  8·D                 96
destination number width      clog2(8·D)          7
map entries                   fixed               128
pages per partition           fixed               32
page size                     32 beats of 16 B    512 B
pages a destination may hold  32 − (D − 1)        21
============================  ==================  ===========

Partition p owns destinations p·D to p·D + D − 1.
Inside the partition a destination is known by its local number, the global number minus p·D.

Top-level ports
---------------

Every AXI4-Stream port follows the usual rules: a beat is transferred at an edge where ``tvalid`` and ``tready`` are both high, and a source holds ``tvalid`` and its data until the beat is taken.

==========================  ======  =====  ====================================================
port                        dir     width  function
==========================  ======  =====  ====================================================
``core_clk``                in      1      main clock, 800 MHz
``ref_clk``                 in      1      100 MHz from the time-sync block, asynchronous
``core_rst_n``              in      1      reset of the ``core_clk`` domain, active low
``ref_rst_n``               in      1      reset of the ``ref_clk`` domain, active low
``rowN_tvalid``             in      1      row beat valid (N = 0, 1)
``rowN_tready``             out     1      row beat ready, driven from a register
``rowN_tdata``              in      128    row data
``rowN_tuser``              in      16     sideband, read on the first beat of a row
``rowN_tlast``              in      1      last beat of a row
``cr_tvalid``               in      1      credit beat valid
``cr_tready``               out     1      credit beat ready, driven from a register
``cr_tdata``                in      32     credit beat
``txN_tvalid``              out     1      frame beat valid (N = 0, 1)
``txN_tready``              in      1      frame beat ready
``txN_tdata``               out     128    header, payload and trailer beats
``txN_tlast``               out     1      high on the trailer beat
``scan_en``                 in      1      scan shift enable
``scan_in``                 in      40     scan chains of the ``core_clk`` domain
``scan_out``                out     40     scan chains of the ``core_clk`` domain
``scan_ref_in``             in      1      scan chain of the ``ref_clk`` domain
``scan_ref_out``            out     1      scan chain of the ``ref_clk`` domain
==========================  ======  =====  ====================================================

Byte k of a 128-bit beat is ``tdata[8k+7:8k]``, and byte 0 is the first byte of the beat.
Partition p's four scan chains use ``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]``, and the top's own eight chains use bits 39:32.

Rows
----

A row is 1 to 16 beats.
Its first beat carries the key in ``tdata[63:0]`` and the sideband below.

===============  ==========================================================
``tuser`` bits   meaning on the first beat
===============  ==========================================================
3:0              declared length in beats, minus one
7:4              valid bytes of the last beat, minus one
8                configuration flag
15:9             ignored
===============  ==========================================================

The declared length governs the row.
Its byte count is 16 · (length − 1) + (valid bytes of the last beat).
When ``tlast`` comes with beat k before the declared length L, the row is padded with L − k beats of zeros and keeps its declared byte count.
The port holds ``tready`` low while the padding is made, at least one cycle per padding beat.
When beat L arrives without ``tlast``, beats L + 1 onward are taken and dropped up to and including the beat with ``tlast``.
Either way the next beat after that is the first beat of a new row.
Row data is opaque and is stored and sent as received, invalid bytes of the last beat included.

The key hash is CRC-32C over the eight key bytes, byte 0 first.
The map index is the low seven bits of the CRC, and the map entry at that index is the destination.
A row with the configuration flag set on ``row0`` is a configuration row (below) and is not stored.
A row with the flag set on ``row1`` is taken and dropped.

Order
~~~~~

Rows of one destination that arrive on one port are stored and sent in their arrival order.
Between the two ports, and between destinations, the order is free.
A row is never split across pages, and each row starts on a beat boundary of its page.
The block drops no data row.
A row that cannot be placed waits, with its port, until it can.

Configuration
-------------

Each beat of a configuration row carries one command.
The row's length and ``tlast`` follow the rules for data rows, and padding beats are no-operations.

==============  =====================================================
``tdata`` bits  meaning
==============  =====================================================
7:0             opcode
14:8            map index (for a map write)
47:32           value
==============  =====================================================

======  ===========  ===============================================  ==================
opcode  name         effect                                           after reset
======  ===========  ===============================================  ==================
0       none         no effect
1       map write    map entry ``tdata[14:8]`` := value               entry i holds i mod 8·D
2       threshold    size threshold in bytes                          512
3       timeout      page timeout in ticks, 0 turns it off            0 (off)
4       prescaler    one tick every value + 1 periods of ``ref_clk``  99 (1 µs)
other   --           no effect
======  ===========  ===============================================  ==================

A map write whose value is 8·D or more is dropped.
Because the reset map folds 128 entries onto 96 destinations, destinations 0 to 31 get two entries each until the map is written, and a balanced load needs a map that gives every partition 16 entries.
A threshold of 0, or of more than 512, sets 512.

Map writes take effect in order with the data rows of ``row0``.
A data row that follows a map write on ``row0`` uses the new entry, and one that came before it uses the old entry.
For ``row1`` the write is applied in the second cycle after its beat is accepted on ``row0``, when ``row0`` is not stalled, and a ``row1`` row reads the map in the cycle after its first beat is accepted, when ``row1`` is not stalled.
So, with neither port stalled, a ``row1`` row whose first beat is accepted in the same cycle as the configuration beat, or one cycle later, uses the old entry, and one accepted two or more cycles later uses the new entry.
While either port is stalled only the order of these two internal events counts, and the outcome for rows within the stall is free.
A port is stalled while the beat ahead of a row's first beat waits for its partition's lane, which ``tready`` need not show.

Threshold and timeout writes travel to every partition in the row stream, behind every ``row0`` row accepted before them.
Each partition applies the new value when the write leaves its input FIFO.
From then on its seal decisions use the new value, for open pages too.
The prescaler write takes effect at the tick unit in the cycle after it is decoded.
The running count is kept, so a value below it ends the current tick period at the next change of the toggle, within one ``ref_clk`` period.

Pages
-----

Each destination has at most one open page.
A row for a destination with no open page opens a page taken from its partition's free list.
A row is written to the open page when its declared length fits in the beats left.
Otherwise the open page is sealed and the row opens a new one.

A page is sealed when any of these holds:

* the next row would not fit,
* its fill reaches 32 beats,
* its byte count reaches the size threshold,
* its timeout is on and the page has held data for that many ticks.

The tick count starts at 0 when the page's first row is written and goes up by one at every tick, so a timeout of T ticks is due between T − 1 and T tick periods after its first row.
The seal itself is made by the seal scan (below), so it can come up to 2·D further cycles in which the partition's lane delivers no beat.
A page with a row in progress is never sealed.
A threshold or timeout seal that falls in the middle of a row waits for the row's last beat.
Timeout seals, and threshold seals of pages that already meet a new threshold when it is applied, are made by the partition's seal scan.
The scan uses the table in cycles in which no row beat does, and visits every destination at least once in every 2·D such cycles.
A row that reaches the table for such a page before the scan does seals the page first and opens a new one.

A destination may hold at most 32 − (D − 1) pages, open, sealed and being read together.
A row that needs a new page for a destination at that limit, or finds the free list empty, waits at its partition's input.
Rows behind it in that partition's lane, and the ports that hold them, wait too.
Progress then rests on transport returning credits.

Each destination numbers its pages from 0 after reset in the order in which they are sealed, modulo 65,536.

Credits
-------

A credit beat carries a destination in ``cr_tdata[7:0]`` and a page count in ``cr_tdata[15:8]``.
The other bits are ignored.
A beat adds the count to the destination's credit counter.
A beat whose destination is 8·D or more is taken and dropped.
``cr_tready`` is high whenever the block is out of reset.

Credits count pages and start at zero after reset.
Transport must never let the credits that a destination holds, granted and not yet used, exceed 255.
Transport may count a credit as used when it accepts the header of a frame of that destination.
The counter is 8 bits and saturates at 255, so a beat that breaks this rule loses the excess credit.
A credit beat and a grant that use the same counter in one cycle both take effect, and the counter becomes the smaller of count + n − 1 and 255.

Each frame uses one credit of its destination.
The seal arbiter may grant a sealed page only when its destination's counter is above zero, and decrements it at the grant.
It is round robin at two levels, over the partitions and over the destinations of each partition, and a partition's own pointer moves only when that partition is granted.
So a destination that keeps a sealed page and a credit, in a partition that is free to read, is granted before any other destination of its partition is granted twice, and its partition is granted before any other partition is granted twice.
A partition is free to read while it neither reads a page nor waits for one it was granted, and the port that its next frame must use (section "Frames") has fewer than two granted frames still to come.

Frames
------

A frame is one header beat, the page's payload beats and one trailer beat, with ``tlast`` high on the trailer only.
Which transport port carries a frame is free.
Frames of one destination are accepted by transport in sequence order, and the header of a frame is accepted only after the trailer of that destination's previous frame.
A frame is never interleaved with another on its port, and the beats of a frame follow each other with no idle cycle while ``tready`` is high.
Until transport has accepted the trailer of a partition's last granted frame, the next frame of that partition goes to the same port, so a stall on one port can hold back another destination of the same partition.
Grants can go to a stalled port, so a long stall on one port holds back the partitions granted to it and, once their pages are used, both row ports.

Header beat:

============  =====================================================
bits          field
============  =====================================================
15:0          destination (global number)
31:16         page sequence number
47:32         byte count
55:48         payload beat count (1 to 32)
63:56         row count (1 to 32)
95:64         row-start map, bit i set when a row starts at payload beat i
127:96        zero
============  =====================================================

The trailer beat carries CRC-32C in ``tdata[31:0]`` and zero above.
The CRC is the iSCSI polynomial, reflected, with initial value and final XOR of all ones, taken over the 16 header bytes and then the 16 bytes of every payload beat, byte 0 of each beat first.
A receiver finds each row from the row-start map and reads its length from the row itself.

Latency
-------

These hold without contention, with both transport ports idle and ready.

=================================================  =======================  =========
from                                               to                       cycles
=================================================  =======================  =========
row beat accepted (edge 0)                         SRAM write edge          at most 8
credit beat accepted (edge 0), sealed page ready   ``txN_tvalid`` first     at most 7
                                                   sampled high
=================================================  =======================  =========

Throughput
----------

With both ports offering rows all the time, lengths uniform over 1 to 16 beats, keys hashed uniformly over a map that gives every partition 16 entries, credits always available, the threshold at 512 B and the timeout off or at 2 µs or more, the block accepts at least 1.8 row beats per cycle.
The transport ceiling for a mean fill of f beats is 2f/(f + 2), so a threshold below about 256 B, or a timeout near 1 µs at this load, gives less.

Resets
------

Both resets are asynchronous to the clocks, active low, and synchronized inside the block.
Each clock must run while its reset is asserted.

==============  ===========================  ===============================================================
reset           minimum asserted length      effect
==============  ===========================  ===============================================================
``core_rst_n``  16 cycles of ``core_clk``    clears every page, credit, setting, sequence number and the map
``ref_rst_n``   4 cycles of ``ref_clk``      stops the tick source
==============  ===========================  ===============================================================

While ``core_rst_n`` is asserted and for up to 8 cycles after it is released, ``rowN_tready`` and ``cr_tready`` are low and ``txN_tvalid`` is low.
A frame in progress at a core reset is cut, its remaining beats are never sent, and transport drops it.
Transport's credit ledger for the block is reset by the same ``core_rst_n``, and transport sends its first credits after ``cr_tready`` rises.
The query engine's row senders are reset by ``core_rst_n`` too, and the first beat accepted after a reset is the first beat of a row.

A reset of ``ref_clk`` alone holds the tick source still.
The reset of the toggle flop may count as one change, so one tick can come early, and no tick is made while the reset is held.
After the release the toggle changes again from the third rising edge of ``ref_clk``, so the prescaler's count may be off by two ``ref_clk`` periods.
Pages, credits and settings are kept.
A reset of ``core_rst_n`` alone leaves the ``ref_clk`` domain running.
After it the first tick comes within (prescaler + 2) periods of ``ref_clk``.

Ticks
-----

The timeout counts of every open page advance together at each tick, so no tick is lost at any prescaler value.

The ``ref_clk`` domain toggles one flop every ``ref_clk`` cycle.
The ``core_clk`` domain synchronizes it, counts its changes, and makes one tick every prescaler + 1 changes.
The tick is the only crossing between the clocks.
``ref_clk`` may stop outside its reset, and no tick is made until it runs again.

Partition interface
-------------------

``kedge_part`` is placed eight times.
Every signal between the spine and a partition leaves a register on one side and enters a register on the other.

=================  ===  ========  ===============================================================
port               dir  width     function
=================  ===  ========  ===============================================================
``core_clk``       in   1         clock
``core_rst_n``     in   1         synchronous reset from the top's registered reset tree
``in_valid``       in   1         lane beat valid
``in_first``       in   1         first beat of a row
``in_last``        in   1         last beat of a row
``in_cfg``         in   1         settings beat (one beat, with ``in_first`` and ``in_last``)
``in_dest``        in   clog2(D)  local destination, on a first beat
``in_beats``       in   4         row length in beats minus one, on a first beat
``in_bytes``       in   4         valid bytes of the last beat minus one, on a first beat
``in_data``        in   128       row data, or opcode and value of a settings beat
``in_credit``      out  1         one entry of the input FIFO freed
``head_valid``     out  D         destination has a sealed page ready to read
``head_busy``      out  1         read engine busy
``grant_valid``    in   1         read the next sealed page of ``grant_dest``
``grant_dest``     in   clog2(D)  local destination of the grant
``out_valid``      out  1         frame beat valid
``out_last``       out  1         trailer beat
``out_data``       out  128       header, payload and trailer beats
``out_credit``     in   1         one entry of the spine's slot FIFO freed
``cfg_tick``       in   1         timeout tick, one cycle wide
``cfg_index``      in   3         partition number p, tied at the top
``scan_en``        in   1         scan shift enable
``scan_in``        in   4         scan chains
``scan_out``       out  4         scan chains
=================  ===  ========  ===============================================================

A settings beat carries the configuration beat unchanged in ``in_data`` (opcode in bits 7:0, value in bits 47:32), with ``in_dest`` at zero.
Its ``in_beats`` and ``in_bytes`` carry the length fields of the configuration row's ``tuser``, and the partition must not depend on them.

The partition's reset is synchronous, and the spine's slots and arbiter take the same reset at the same edge as the partition.
So in the first cycle of a reset they can still drive a lane beat, grant or slot credit that they registered at the edge at which the reset was asserted.
The partition ignores them, and from the second cycle of the reset on the spine drives none.

The lane is credit based.
The spine starts with 8 credits for each lane, spends one for each beat it sends, and gets one back for each cycle with ``in_credit`` high.
A beat is taken in every cycle with ``in_valid`` high, so the partition never stops the lane directly.
The beats of one row arrive in order, though not always in consecutive cycles.

The egress side works the same way.
The read engine starts with 6 credits, spends one for each beat it sends, and gets one back for each cycle with ``out_credit`` high.
A header that is ready while no credit is left waits in the output register with ``out_valid`` low.

``head_valid`` and ``head_busy`` come from registers and change together.
``head_busy`` rises in the same cycle in which ``head_valid`` first shows the granted page taken off its destination's list, and falls after the trailer has been sent.
The destination's bit stays set in that cycle when it has another sealed page ready.
The spine sends a grant only for a destination whose ``head_valid`` bit is set and only while the partition is idle.
After a grant it sends no other grant to that partition until it has seen ``head_busy`` rise and fall.
The header leaves the partition's output register in the second cycle after ``grant_valid`` is high, and payload beat 0 follows it directly when credits allow.

A read and a write to one bank in one cycle go to the read, and the write waits in its bank register.
A page freed by the read engine and a page taken for a new row in the same cycle are different pages, because a freed page can be taken only from the next cycle on.
A grant for a destination that is receiving a row reads its oldest sealed page and leaves the open page alone.
