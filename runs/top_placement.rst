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

The remaining worst path goes from ``u_ingress0`` to the lane arbiter of ``u_slot7`` at the far east end and back to the configuration decoder, so it crosses the spine twice in one cycle.
The plan places the row arbiters of the ingress crossbar at the west end, and the next run moves them there by placement.
The next worst path (-107 ps) is the credit port's beat register fanning out to the 96 credit counters.
``scan_en`` was left unbuffered, because the functional mode holds it at 0 and repair skips a constant net.

A global route of the earlier placement ended with no overflow after the router's extra iterations, with M4 at 42% and M7 at 0.9% of its tracks.
Its congestion picture was not written, so DR-10 is still open.
