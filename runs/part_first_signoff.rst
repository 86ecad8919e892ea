First sign-off of the partition
===============================

The partition was taken from its placed database through scan stitching, the clock tree, global and detailed routing, antenna check, fill and GDS (``mk/flow_part_back.mk``, four threads), and then through a whole ``signoff run signoff/kedge_part.toml`` (1,101 s).
The run started from the placed database of 00:43, before the keep-out blockages and a change of the report script, so the stages must be redone on the committed flow.
Before ``finish``, a one-off rename fixed 899 clock-gate nets and 4 bank clock buffers whose instance and net had the same name; ``cts.tcl`` now names them apart.

The verdict was SIGNOFF FAIL on three checks, and every other check passed:

.. code-block:: text

   FAIL structure   undriven: scan_en_buffer.A, scan_in_0_buffer.A ... ; drivers: scan_en, scan_in[0] ...
   FAIL electrical  slew/func/SS: 62 pins over; worst u_read.g_desc[21].u_gate.u_icg_clone3/SE 0.3797 ns (at most 0.32)
   ERROR record     runs/signoff.csv has no row for kedge_part

The structure faults came from the stitch stage's port buffer, which gave the port's name to the inner net.
The slew faults are on the scan-enable tree, where the clock-gate clones added SE loads, one net with 112 of them.
Both are fixed in the scripts (``flow/common/scan_stitch.tcl``, and a fanout cap of 32 with a 20% slew margin in the repairs of ``cts.tcl`` and ``global_route.tcl``), and are listed in ``signoff/pending`` until a whole run shows them gone.

==========================  ======================  ===============================
figure                      first whole run         limit
==========================  ======================  ===============================
setup slack, func SS        +4.0 ps                 0
hold slack, scan FF         +0.24 ps                0
clock latency, SS           230 ps                  340 ps share of 590 ps
clock skew                  59 ps                   100 ps
clock slew at TT            33.6 ps                 60 ps
static IR drop              0.237% (1.66 mV)        0.5%
DRC, LVS, routing           0 markers, clean, 0     0
line and branch coverage    100%, 100%              90%
mutants                     86.7%, control 90%      85%, 70%
placed cells, utilization   34,303, 57.1%           --
power, workload             30.1 mW (25.2 in SRAM)  --
==========================  ======================  ===============================

The SRAM figures rest on the fakeram's typical-only Liberty view and are estimates.
Detailed routing took 5,488 s and 14 GB, with violations falling 14,063, 2,380, 1,939, 131, 1, 1, 0 over its iterations.
The clock tree clones every clock gate per group of at most 16 registers within 18 um, which gave 986 ICGx4 gates with no buffer behind any, and 5,534 hold buffers, mostly on QN to SI shift paths between chain neighbours on different clones.
The project's scan shift simulation passed all four chains of 1,676 flops on the final netlist (``make part-scan-shift``), and fails when a chain length in its list is off by one.
The clock-tree script read 279.8, 211.0 and 173.5 ps of insertion at SS, TT and FF on the extracted final layout.
