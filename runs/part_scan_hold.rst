Scan-input hold repair at the partition's global route
======================================================

The partition's second and third whole sign-off runs missed hold in the scan mode at FF by 4.3 ps, from ``scan_in[3]`` to the first flop of its chain (``part_second_signoff.rst``).
The flow's hold repair reads the functional constraints, in which the paths from the scan inputs are false, so those paths never got a hold buffer.
The trial ECO on the routed partition did not finish (``part_scan_eco.rst``), so the fix went into the flow instead.

Change
------

``flow/kedge_part/global_route.tcl``, after the usual repair at global route: scan_en is left free, the false path from ``scan_in*`` is lifted and set again for setup only, and one more ``repair_timing -hold`` runs at the same 20 ps margin, followed by an incremental global route and legalisation.
The scan constraints give these ports the same minimum input delay as the functional ones (0 ps after the clock's mean arrival), so the functional session times the same hold check.
Only the partition's stages from global route on were redone (``make part-gds``, 4 threads, on a copy of the partition's earlier stages whose inputs were unchanged).

The stage's own report of the hold paths from the scan inputs, on global-route parasitics at both corners:

.. code-block:: text

   before   u_pages.next_page[0]$_DFFE_PP_/SI   176.55  178.24    1.69 (MET)
            u_pages.next_page[48]$_DFFE_PP_/SI  165.14  183.61   18.46 (MET)
   repair   Found 8 endpoints with hold violations ... Inserted 9 hold buffers.
   after    u_pages.next_page[48]$_DFFE_PP_/SI  167.05  189.90   22.85 (MET)
            u_pages.next_page[0]$_DFFE_PP_/SI   177.62  202.49   24.86 (MET)

The stage's estimate of +1.7 ps stood against -4.3 ps in sign-off, about 6 ps apart.

Results
-------

==========================================  ==========================  ==========================
figure                                      before (sign-off 2 and 3)   after
==========================================  ==========================  ==========================
cells at global route                       39,155                      39,164
global route stage                          2,510 s                     2,758 s
detailed route                              6,009 s, 0 violations       6,774 s, 0 violations
setup WNS, own final report                 +5.1 ps                     +9.8 ps
hold WNS, own final report                  +10.9 ps                    +11.3 ps
==========================================  ==========================  ==========================

Sign-off
--------

``signoff run signoff/kedge_part.toml --out build/kedge_part/signoff_full --record -j 4`` on the new layout; its longest check, mutants, took 3,262 s, with the partition's clock and scan checks and the top's detailed route running beside it.
A first run of the same command failed only because the pending row for the scan-input hold had nothing left under it ("nothing fails under the pending row kedge_part:slack: remove the row"); the row was removed and the run repeated.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1771 s
   PASS  drc          3 of 3 items passed, 3083 s
   SIGNOFF PASS kedge_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ======================  ======================  ===============================
figure                      sign-off 3              this run                limit
==========================  ======================  ======================  ===============================
setup slack                 +5.056 ps               +9.845 ps               0
hold slack, func FF         +12.2 ps                +13.0 ps                0
hold slack, scan FF         -4.258 ps               +4.325 ps               0
worst hold path             scan_in[3] to           scan_in[1] to           --
                            next_page[0] SI         lane_data[75] SI
static IR drop              0.194% (1.36 mV)        0.195% (1.36 mV)        0.5%
power, workload             30.096 mW               30.096 mW               --
mean clock arrival, SS      --                      229.0 ps                340 ps share
line and branch coverage    100%, 100%              100%, 100%              90%
mutants                     86.7%, control 90%      86.7%, control 90%      85%, 70%
==========================  ======================  ======================  ===============================

The worst scan-mode hold path is now another chain's input, at +4.3 ps: the repair at global route saw only the two paths that it listed, and the others kept what the first repair gave them.
Timing of the whole hierarchy reads hold inside a block a few picoseconds worse than the block alone, so this path is the first to check in the flat run.

The project's own checks on the new layout:

* ``make part-clock`` passed at every corner; on the final layout at SS the insertion is 197.7 to 265.3 ps, skew 67.7 ps.
* ``make part-scan-shift`` passed all four chains of 1,676 flops (1,740 cycles each, no error).

The top was still built from the earlier partition's views when this was written; its stages from the clock tree on must be redone against this partition.
