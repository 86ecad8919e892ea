Port budgets against the neighbours' clock, and the size bar
=============================================================

Two checks had been weaker than the hand-off sheet.
The functional SDC counted every port budget from the block's own mean clock arrival, which top sign-off 7 read at 415.4 ps at SS, 175 ps before the 590 ps at which the query engine and transport clock their port registers.
And the locked limits planned twice the sheet's cells, so the top's size bar stood at 48,000 cells.
This record covers the new constraints and limits, the rebuild of both levels on a new machine, and the new top up to the stage that this record names.

Size bar
--------

The locked limits now plan 16,000 cells for the top's own logic and 24,000 for the partition, so the bars are 24,000 and 36,000 cells.
``signoff run ... --only size`` on the netlists of ``make top-synth`` and ``make part-synth`` at da015d4:

.. code-block:: text

   kedge_esp  fail cells: 43655 cells (at most 24000), buffers and ties aside; 16000 planned
   kedge_part PASS size  2 of 2 items passed   (synth_cells=28360)

The top's synthesized cells by unit (``synth_stat.txt``, 47,218 with the eight partition instances):

==========================  =======
unit                        cells
==========================  =======
eight slots (slot FIFOs)    25,480
arbiter                     9,564
map                         4,541
two ingress ports           3,439
two transport ports         2,964
top level and decoder       1,239
==========================  =======

Each slot holds a FIFO of 6 beats of 129 bits, 3,183 to 3,186 cells, and the sheet's estimate of 16,000 cells leaves these FIFOs out (run record "Trial synthesis and the choice of D").
The RTL is not changed, so the miss stands in ``signoff/pending`` with its figure and cause.
Moving the slot FIFOs into the partitions would leave the top about 21,700 synthesized cells and the partition about 31,500, by the sums of this table; that is not done.

Neighbours' clock
-----------------

The SDC now counts each ``core_clk`` port budget from the neighbours' port registers at 590 ps at SS, 452 ps at TT and 375 ps at FF (Kedge-ESP plan, section "Port budgets").
It adds the difference from the block's own mean arrival to every input's maximum delay and takes it off every output's minimum delay.
Sign-off and the project's checks on extracted parasitics measure the mean on the layout; the flow's stages take the plan's figures (415, 318 and 264 ps), so the offsets there are 175 ps at SS and 111 ps at FF.

Two faults of the first version were found before any layout used it, and are mended in the committed SDC.
Its corner loop ran at the global level, where the SDC is read, and left ``corner`` set to FF, so a view or a report of another corner would have taken the wrong name (seen in ``scripts/port_timing.tcl``'s header).
And on a stage database the mean that the SDC measures depends on the wires that the session has estimated by then: 228.7 ps at SS with none, and 540.6 ps on the placement estimate of the first tree stage's database, against the 415.4 ps that top sign-off 7 read on extracted wires.

Rebuild on a new machine
------------------------

The build folder of the release run did not survive onto this machine, so both levels were rebuilt from an empty folder with ``HOME=/root make -j2 part-back top-views top-synth``.
The partition's inputs are those of release 1.0.
Its clock tree stage mirrored 13,596 cells (sha256 7569871f...), against 13,595 (685f2f62...) in the signed-off build, so on this machine the partition's layout differs from the signed-off one from the tree on, as the release record found for other environments.

==========================  ========
partition stage             run time
==========================  ========
synthesis                   50 s
floorplan to stitch         172 s
clock tree and repair       252 s
global route                1,528 s
detailed route              2,714 s
finish and GDS              57 s
==========================  ========

The rebuilt partition's scan shift (``SCAN SHIFT PASS``) and clock reports (``CLOCK TREE PASS``) pass, and its whole sign-off run (partition sign-off 9, ``signoff run signoff/kedge_part.toml`` at 6c1408c, whose partition inputs are those of 4d97025) ends ``SIGNOFF PASS kedge_part: 29 passed``, with the record check passing 16 of 16 against ``runs/signoff.csv``.

==========================  =====================  =====================
partition figure            rebuilt (this record)  partition sign-off 7
==========================  =====================  =====================
setup at SS, func           +3.6 ps                +9.8 ps
hold, worst (scan, FF)      +4.1 ps                +4.3 ps
IR drop                     0.194%                 0.195%
power, workload             30.10 mW               30.1 mW
mutants, all and control    90% and 100%           90% and 100%
==========================  =====================  =====================

The current layout against the new budgets
-------------------------------------------

The flow of 4766ba4, the last commit before the new budgets, was run on the rebuilt partition to the top's global route (``make top-route`` in a clone, 0 overflow, setup +5.5 ps and hold +9.8 ps on its own estimate, 55,865 cells).
``scripts/port_timing.tcl`` with ``PORT_DB`` on that database, with the new SDC and the placement estimate, one corner a session:

=================  ===========  ==================  ==================
port group         dir          SS setup, hold      FF setup, hold
=================  ===========  ==================  ==================
rows               in           -14.0, +37.7        +303.2, -30.8
rows               out          +181.8, -24.5       +331.1, -33.0
credit return      in           -30.0, +104.4       +207.3, +55.7
credit return      out          +146.1, +200.1      +336.6, +96.6
transport          out          +270.6, -80.1       +426.8, -59.4
transport          in           -12.1, +71.0        +324.4, +2.5
=================  ===========  ==================  ==================

So the layout that the old budgets gave fails the new ones at its global route: row, credit and ``txN_tready`` inputs miss setup at SS, and the transport and ``rowN_tready`` outputs miss hold at both corners.
The row inputs' hold miss at FF comes from the placement estimate on a database that the global route's own repair had met, so it is not taken as a finding.
The same layout's final database was not rebuilt here.

The new top
-----------

``HOME=/root make -j2 top-gds`` at c704f83, on the rebuilt partition.
The tree stage inserted 4,653 hold buffers (5,319 in the flow of 4766ba4) and ended at setup +10.1 ps and hold +7.1 ps on its own estimate.
The port groups on its database, as above:

=================  ===========  ==================  ==================
port group         dir          SS setup, hold      FF setup, hold
=================  ===========  ==================  ==================
rows               in           +30.7, +38.9        +285.3, +1.6
rows               out          +104.7, +97.6       +325.4, +3.7
credit return      in           +27.9, +95.7        +204.7, +74.2
credit return      out          +133.2, +205.8      +360.0, +79.6
transport          out          +228.1, +77.4       +436.5, -1.2
transport          in           +17.3, +39.9        +311.6, +8.2
=================  ===========  ==================  ==================

The global route ends with zero overflow (``Total ... 0 / 0 / 0``) and, after its repair, at setup +5.0 ps, hold +7.2 ps and no slew or capacitance miss on its own estimate, with 740 more hold buffers and 57,478 cells (1,033 s).
Its congestion map is ``runs/kedge_esp_congestion_ports.png`` (reduced in size), with the spine's centre the most used part as in the sixth pass.
The port groups on its database:

=================  ===========  ==================  ==================
port group         dir          SS setup, hold      FF setup, hold
=================  ===========  ==================  ==================
rows               in           +39.3, +33.7        +283.5, -1.9
rows               out          +100.6, +99.1       +325.7, +1.4
credit return      in           +24.7, +89.3        +200.0, +69.7
credit return      out          +133.7, +205.6      +363.8, +76.6
transport          out          +228.3, +96.4       +440.2, +3.8
transport          in           +43.5, +41.9        +315.0, +11.5
=================  ===========  ==================  ==================

So the new layout meets the new budgets at its global route on the placement estimate, except a row input's hold at FF by 1.9 ps, where the stage's own estimate on the global route reads no hold miss.

The detailed route ends with 3 faults after its 12 iterations (3,267 s), which the mend stage is there to clear.
On the route's extraction the ECO stage reads setup -39.2 ps, TNS -1,037.6 ps, hold +3.9 ps and 16 slew misses, and its 116 threshold swaps bring setup to -3.2 ps and TNS to -4.9 ps, with no cell swapped for hold (185 s).
The mend stage then moves 2 cells at the faults and routes 11 nets again, and ends with ``eco mend: 3 router faults before, 0 after`` at setup -3.2 ps, TNS -4.9 ps, hold +3.9 ps and 16 slew misses (1,412 s).
The drive ECO, which now finds its edits by rule on the mended route, lists two setup misses on one arbiter net and slew misses on ``grant_dest[3]``, ``grant_dest[1]``, ``scan_en``'s buffer, three transport bus nets, one output buffer's net and two slot nets, and answers them with 8 edits (three repeaters, three larger OR2 cells and two load splits) besides spacing the 83 test port nets.

With the route's extracted parasitics read first (``PORT_SPEF``), the SDC measures the block's mean arrival on the ECO stage's database at 426.7 ps at SS and 274.0 ps at FF, so the offsets are 163.3 and 101.0 ps, and the flow's planned 175 and 111 ps were the larger.
The port groups on that database and extraction:

=================  ===========  ==================  ==================
port group         dir          SS setup, hold      FF setup, hold
=================  ===========  ==================  ==================
rows               in           +37.5, +73.8        +314.5, +18.2
rows               out          +156.7, +99.1       +349.0, +23.1
credit return      in           +49.6, +92.4        +254.5, +49.7
credit return      out          +144.2, +215.8      +344.3, +102.3
transport          out          +260.5, +107.2      +449.0, +29.8
transport          in           +63.2, +58.7        +360.1, +6.8
=================  ===========  ==================  ==================

Every port group meets the new budgets there at SS and FF.
TT was not timed, and these are the flow's own extraction and sessions, not sign-off's.

The drive ECO routed its 104 changed nets to 0 faults (3,006 s) and ended with no slew or capacitance miss and hold +4.0 ps on its own extraction, but at setup -7.0 ps and TNS -12.7 ps, against -3.2 ps before its edits.
The worst path ends at ``u_arbiter/g_credit[29].count[4]``, the endpoint whose net the stage's first repeater was put on, so that edit did not help the path that it was made for.
Finish (106 s) and GDS (21 s) then ran (picture ``runs/kedge_esp_routed_ports.png``, reduced in size), and the finish's own extraction reads setup -7.0 ps, TNS -12.7 ps, hold +1.4 ps and no slew miss.
A partial sign-off run on the final layout, ``signoff run signoff/kedge_esp.toml --only slack,clocks,electrical,sdc,constrained`` at 1f37349 (top sign-off 9), ends SIGNOFF FAIL on one item:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.006963 ns (at least 0), u_credit_port.beat[0]$_DFF_P_/QN to
         u_arbiter/g_credit[29].count[4]$_SDFF_PN0_/D; 3 of 26109 endpoints miss, by 0.01265 ns in all
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed

Every other slack item passes, the port groups' among them at SS, TT and FF, and hold is met by +4.0 ps at FF.
Sign-off reads the mean arrival at 426.7, 328.6 and 274.0 ps at SS, TT and FF, so its offsets are 163.3, 123.4 and 101.0 ps.
The setup miss starts at the credit beat register.
That register now has 175 ps less for its inputs from the east pins, and it may have moved east from the arbiter, which would lengthen the path that misses; its placement was not compared with the sixth pass's.
The top's whole sign-off run, the flat checks, the top scan shift and the views were not run on this layout.
