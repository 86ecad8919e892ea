First placed top
================

The first placement of ``kedge_esp`` (``make top-place`` at commit cc07206, four threads) read the partition's views from its placed database, so the partition's clock-to-output and setup figures are those of ideal clocks.
The die is 599.8 x 336.7 um, because the partition came out at 140 x 144.3 um from its synthesized area, and the spine is 48 um tall with channels of 11.9 um.

The first run missed by far more than the 62 ps that the plan allows at placement:

.. code-block:: text

   setup WNS -508.7 ps, TNS -303824.8 ps, hold WNS 20.1 ps
   Startpoint: u_ingress1/main_data[2]$_DFF_P_
   Endpoint: u_ingress1/stage_want[0]$_SDFF_PP0_
   ... 26 XNOR and XOR gates, then the map read ...
   -503.3   slack (VIOLATED)

The key hash was written with the package's bit-serial CRC function, and synthesis kept it as a chain of 26 XOR gates ahead of the 128-entry map read.
Each index bit is the parity of a fixed set of key bits and a constant, so commit e95cb26 builds seven balanced parity trees from masks taken from the same function at elaboration, and 20,000 random keys give the same index as before.

=====================================  ===========  =============  ==========
run                                    WNS, ps      TNS, ps        hold, ps
=====================================  ===========  =============  ==========
bit-serial key hash                    -508.7       -303,825       +20.1
balanced key hash                      -158.3       -47,515        +19.8
=====================================  ===========  =============  ==========

The remaining worst path went from ``u_ingress0`` to the lane arbiter of ``u_slot7`` at the far east end and back to the configuration decoder, so it crossed the spine twice in one cycle.
The plan places the row arbiters of the ingress crossbar at the west end, so the next run put each slot's lane arbiter (its 7 flops and the 52 gates of its request and grant logic, found by query) into the west fence, and left the slot register, the egress FIFO and the bus drivers under the partition column.
The next worst path (-107 ps) was the credit port's beat register fanning out to the 96 credit counters, so the credit port moved from the east end to the centre fence beside the arbiter.
``scan_en`` was left unbuffered, because the functional mode holds it at 0 and repair skips a constant net, and it now gets a port buffer and a repair with the case lifted, as in the partition.

=====================================  ===========  =============  ==========  ==========
run                                    WNS, ps      TNS, ps        hold, ps    cells
=====================================  ===========  =============  ==========  ==========
lane arbiters under their columns      -158.3       -47,515        +19.8       48,767
lane arbiters at the west end          -5.3         -30.6          +19.5       48,912
=====================================  ===========  =============  ==========  ==========

The worst paths left are the credit port's ``beat[6]`` into five credit counters through one INVx1 with 14 loads (-5.3 to -2.5 ps), and one ingress path at -1.6 ps.
Of the 11,946 slew violations, 11,924 are the SI pins on the tie net that holds the unstitched chains, since the top has no stitch stage yet.

The first global route of this placement (M2 to M7, layer adjustment 0.25) needed 26 extra router iterations and ended with zero overflow:

.. code-block:: text

   M4             1128748        469823           41.62%             0 /  0 /  0
   M6              764621        190405           24.90%             0 /  0 /  0
   Total          6184392       1414437           22.87%             0 /  0 /  0

The congestion map (``runs/kedge_esp_congestion.png``) is densest at the spine's centre, where the plan's cut count is highest.
Timing on the routed wire estimates, with no repair after the route, reads -197.2 ps, led by the merged slot reset register (``u_reset.slot_rst_n[0]`` drives about 930 loads, since synthesis merged the eight branches) and the slot FIFO read pointer that selects 129 bits and the trailer flag (-181 ps to ``u_tx0/tx_tdata``).
Keeping the reset branches apart and giving the trailer select its own copy of the pointer are the next RTL and synthesis changes; neither has been tried.
This route ran outside make after a shared script changed, so ``make top-route`` will redo the top's stages from the floorplan.
