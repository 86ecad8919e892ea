Egress buses ORed by spine half
===============================

The spine's centre is the top's most crowded cut, and the fifth layout pass's global route had more than twice the nets there that the plan's spine height allows for.
We counted and classed those nets on that database, found that most of them were the west slots' shares of the egress buses, and changed the egress OR in ``rtl/kedge_esp.sv`` so that each half of the spine is ORed first.

Cause
-----

The count was made on the fifth pass's ``global_route.odb``, read with ``read_db`` alone.
A net is counted when its pins inside the spine (y = 144.3 to 192.4 um, partition pins on the spine's edges included) lie on both sides of x = 299.9 um, the middle of the channel between ``u_part1`` and ``u_part2``.
Each counted net is followed back to its real driver and forward to its real loads, through the buffers that repair, hold repair and the clock tree inserted (``wire*``, ``hold*``, ``rebuffer*``, ``split*``, ``clkbuf*`` and the like) and through the top's own gates, and it is classed by the RTL instances at both ends.
That gives 1,773 nets.
The route's guide file of the same run crosses the same line on M2, M4 or M6 with 1,861 nets, which also takes in nets whose pins all lie on one side.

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

Of the 1,014 egress data nets, 1,013 carry a single slot's bit (252 from ``u_slot0``, 254 from ``u_slot1``, 252 from ``u_slot4``, 255 from ``u_slot5``) and one carries an OR of those four slots.
The halves of the spine were read from the same database as the mean x of each instance's cells:

==================================  =============  =======================
instances                           mean x, um     half
==================================  =============  =======================
``u_slot0``, ``u_slot4``            108.2, 106.3   west (column 0)
``u_slot1``, ``u_slot5``            228.3, 228.3   west (column 1)
``u_slot2``, ``u_slot6``            382.4, 383.5   east (column 2)
``u_slot3``, ``u_slot7``            485.4, 489.1   east (column 3)
``u_arbiter``                       301.1          both, x = 109 to 512 um
``u_tx0``, ``u_tx1``                587.7, 587.4   east end
==================================  =============  =======================

The top's synthesized netlist explains the egress count.
The flat loop in ``g_bus`` ORed all eight slots, and on 254 of the 256 bus bits ABC built an OR4 of slots 0 to 3 feeding an OR5 with slots 4 to 7, so each group holds two west and two east slots.
Bit 5 of port 0 in the database is typical:

.. code-block:: text

   g_bus[0].data_or[5]   driven by _1190_ (OR5x1, x = 355.3 um)
     E  _0496_           from _1189_ (OR4x1): u_slot3, u_slot2, u_slot1, u_slot0 (through wire19832, wire19831)
     A, B, C, D          u_slot7, u_slot6, u_slot5, u_slot4 (through wire19289, wire19288)

Every west slot's share therefore crossed the centre on its own, four 128-bit buses per port where one partial bus would do.

Change
------

``g_bus`` now ORs the slots of columns 0 and 1 into ``west_valid``, ``west_last``, ``west_part`` and ``west_data``, those of columns 2 and 3 into the matching ``east_*`` signals, and ORs the two at the transport ports.
The eight partial signals carry ``(* keep *)``.
Yosys keeps such wires through ``opt`` and passes them to ABC as cut points, so the grouping reaches the netlist without a new module, and the later flow reads the netlist as before.
The synthesis settings in ``flow/kedge_esp/config.mk`` are unchanged.

Results
-------

Equivalence of the old top RTL (``HEAD``) with the new one was proved with Yosys 0.69.
Both were read with ``read_slang``, every unit instance (partitions, slots, transport ports, arbiter, ingress ports, map and the small units) was cut out to ports with ``expose -evert``, since those modules are unchanged, and a miter of the two tops was given to ``sat -verify -prove-asserts``.
The tops then hold no state, so the proof is complete:

.. code-block:: text

   Imported 7178 cells to SAT database.
   SAT proof finished - no model found: SUCCESS!

The same script on a copy that drops ``east_last`` from the ``last`` bit fails.
A first attempt with the units in full, the partitions as black boxes and ``equiv_make``, ``equiv_simple`` and ``equiv_induct`` reported all 17,853 ``$equiv`` cells proven, but it also passed that bad copy, because ``equiv_make`` made no ``$equiv`` cell for the bus that became an alias of a kept wire.
That result is not counted.

The top was synthesized in a folder of its own with the recipe of ``mk/flow_top.mk`` (ORFS ``synth``, the same settings, views of the placed partition), and the netlist check of the flow passed.

=======================================  ===========  ===========
synthesized top                          before       after
=======================================  ===========  ===========
cells, ``synth_stat``, with partitions   47,029       47,218
cells without buffers and ties           43,471       43,655
the top module's own gates               848          1,120
egress OR on each bus bit                OR4 to OR5   OR4 to OR2
=======================================  ===========  ===========

The netlist holds 532 kept nets of ``g_bus``.
Each of the 256 ``west_data`` bits is an OR4x1 of ``u_slot0``, ``u_slot1``, ``u_slot4`` and ``u_slot5`` only, each of the 256 ``east_data`` bits an OR4x1 of the other four slots, and each pair feeds one OR2x2 that drives the transport port's bus.
The ``last`` bits are built the same way, and the ``valid`` and partition number bits take no slot from the other half.
The slots, ingress ports and map moved by a few cells (ABC's mapping), although their RTL did not change.

``signoff run signoff/kedge_esp.toml --only lock,design,bench,coverage,mutants -j 4`` was run on a copy of the checkout with the new ``rtl/kedge_esp.sv``:

.. code-block:: text

   FAIL  lock         1 of 2 items passed, 0 s
           fail files: 2 of 2 locked files are missing or changed: signoff/kedge_esp.limits.toml, signoff/kedge_part.limits.toml
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        16 of 16 items passed, 458 s
   PASS  coverage     3 of 3 items passed, 469 s
   PASS  mutants      2 of 2 items passed, 1038 s
   figures: bench_ingress_beats_per_cycle=1.83 bench_credit_to_tx_cycles=7

Coverage is 892 of 892 lines and 372 of 372 branches.
The mutant score is 93.3% over all the logic (28 of 30 caught, at least 85%) and 90% over control (18 of 20, at least 70%).
Two of the drawn mutants sit in the new lines (a bit of ``west_data`` stuck at 0, and slot 6's ``last`` stuck at 1 in ``east_last``), and the bench caught both.
The lock check fails because the two limits files lack the outline goals of their locked copies (``die_area_um2``, ``die_aspect``).
Those files are as committed and this change does not touch them.

What was not run
----------------

No layout pass has run on the new RTL, so the cut at the centre after the change is not measured.
One bus per port, about 2 · 133 nets, should then cross it, which puts the cut at about 1,010 nets if the other classes stay as they are, still above the 875 that 48 um holds at half of the tracks.
Timing of the egress path is not measured either.
The worst setup path of the fifth pass's global route (-57.3 ps) runs from ``u_slot0/read_pointer[1]`` through the slot's AND, three wire buffers, this bus's OR4 and OR5 and two more wire buffers into ``u_tx1``.
After the change its OR4 holds only west slots, and an OR2 takes the place of the OR5.
The seal arbiter's own 403 nets are the next class, but no single construct of its RTL stands out as their cause, so the arbiter is unchanged.
