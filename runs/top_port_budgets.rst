Port budgets against the neighbours' clock, and the size bar
=============================================================

Two checks had been weaker than the hand-off sheet.
The functional SDC counted every port budget from the block's own mean clock arrival, which top sign-off 7 read at 415.4 ps at SS, 175 ps before the 590 ps at which the query engine and transport clock their port registers.
And the locked limits planned twice the sheet's cells, so the top's size bar stood at 48,000 cells.
This record covers the new constraints and limits, the rebuild of both levels on a new machine, and the new top through its clock gate ECO and its whole sign-off run.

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

Clock gate ECO
--------------

Every cell on the missing path is LVT already (the beat register, the inverter and buffers of its fanout, and the counter's next-state logic), so no threshold swap of the data path is left, and sizing or buffering on the routed top costs another incremental route of about an hour, as the drive ECO's did.
Each credit counter is clocked through a clock gate of its own with 8 registers, which the tree stage made the LVT ``ICGx4``.
Its RVT twin has the same footprint and pins, so swapping it moves no wire; the counter is then clocked later, which its own data paths gain and the paths that it launches and the hold at its inputs lose.

The clock gate ECO stage (``flow/kedge_esp/eco_skew.tcl``, between the drive ECO and the finish) reads the drive ECO's database and extraction, takes every endpoint under 5 ps of setup at SS, worst first, and tries the clock gate that clocks it.
A swap is kept only if the worst setup slack over the gate's enable and its registers' inputs and outputs grows, the worst hold slack at their inputs (``scan_en`` free) stays at 2 ps or above (or at its value before, if lower), and the block's worst setup slack does not fall.
It ran by make at 5eb4bd4 (752 s on 8 threads) and kept all 15 gates that it tried, all of arbiter credit counters; none was undone, so the stage's undo has not acted on a layout yet.

=========  ===================  ==================  =================
counter    endpoint before, ps  its setup, ps       its hold, ps
=========  ===================  ==================  =================
29         -7.0                 -7.0 to +4.7        +10.7 to +4.6
28         -5.4                 -5.5 to +6.5        +15.5 to +9.3
85         -0.3                 -0.3 to +9.8        +17.8 to +13.1
10         +1.4                 +1.3 to +12.1       +17.7 to +12.7
45         +1.6                 +1.6 to +12.3       +21.1 to +20.0
7          +2.2                 +2.2 to +12.6       +17.5 to +12.7
46         +2.4                 +2.3 to +13.0       +16.1 to +11.0
44         +2.6                 +2.6 to +11.7       +18.3 to +14.1
42         +2.6                 +2.6 to +13.3       +14.8 to +9.5
11         +3.5                 +3.4 to +14.2       +15.8 to +10.7
66         +3.5                 +3.6 to +14.2       +15.5 to +10.4
65         +4.0                 +4.0 to +14.8       +11.6 to +6.2
33         +4.1                 +4.0 to +14.6       +16.7 to +11.8
17         +4.3                 +4.3 to +14.8       +17.3 to +12.2
20         +4.3                 +4.3 to +14.8       +12.5 to +7.4
=========  ===================  ==================  =================

"Its setup" and "its hold" are the worst over the gate's registers and enable, judged on the stage's extraction after each swap in turn.
With the drive ECO's extraction read again after the swaps, the stage ends at setup +4.5 ps, TNS 0 and hold +4.8 ps (``scan_en`` free); one endpoint is left under 5 ps, whose gate had been tried.
The finish (117 s) and GDS (20 s) ran again, and the finish's own extraction reads setup +4.5 ps, hold +1.7 ps and no slew or capacitance miss.
The routed picture is unchanged in ``runs/kedge_esp_routed_ports.png``: the picture made from the new finish, reduced in the same way, is the same image.
At b0cc8ae the stage's guard, that no cell but a clock gate changed, became a procedure of its own with a test, and its rounds end once a round tries no new gate; run again by make (888 s), it ended after two rounds with the same 15 swaps and wrote a database identical byte for byte, so the finish was not redone.

Top sign-off 10
---------------

``signoff run signoff/kedge_esp.toml --out build/kedge_esp/signoff_full --record`` (``make top-signoff-only RECORD=--record``) at 5eb4bd4, on that layout and the rebuilt partition's whole sign-off run (partition sign-off 9):

.. code-block:: text

   OPEN  size         1 of 2 items passed, 26 s
   PASS  slack        42 of 42 items passed, 464 s
   PASS  drc          3 of 3 items passed, 2271 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kedge_esp (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

The one open check is the size bar in ``signoff/pending``; every other check passes or is not applicable.

* Setup +4.5 ps at SS (``u_credit_port.beat[0]`` to ``u_arbiter/g_credit[29].count[4]``, the path that missed), +178.9 ps at TT and +250.9 ps at FF.
* Hold +4.8 ps at FF, +10.3 ps at TT and +17.7 ps at SS, in both modes, from ``u_arbiter/dest_mask[18]`` to ``u_arbiter/g_credit[29].count[5]``'s scan input, a register behind a swapped gate.
* Output hold +23.1 ps at FF (``row0_tready``), and sign-off's mean arrival 426.8, 328.6 and 274.1 ps at SS, TT and FF.
* IR drop 0.944% on VDD and 0.943% on VSS; power 255.3 mW; the deck ran on 408 of the 2,040 windows with no violation; mutants 93.3%, and 90% on control.

The port groups on that run's extraction (``scripts/port_timing.tcl`` with ``PORT_TOP_DIR=build/kedge_esp/signoff_full``, functional mode):

=================  ===========  ==================  ==================  ==================
port group         dir          SS setup, hold      TT setup, hold      FF setup, hold
=================  ===========  ==================  ==================  ==================
rows               in           +37.5, +73.7        +214.3, +40.7       +314.2, +17.9
rows               out          +156.8, +99.1       +275.0, +50.9       +349.2, +23.3
credit return      in           +45.4, +92.4        +178.9, +66.6       +250.7, +49.5
credit return      out          +147.6, +213.1      +275.4, +144.8      +346.9, +100.6
transport          out          +260.5, +107.4      +380.2, +58.4       +449.4, +30.1
transport          in           +63.2, +58.6        +254.5, +24.2       +359.8, +6.5
=================  ===========  ==================  ==================  ==================

The script prints the offsets as 163.3, 123.4 and 101.0 ps; its output hold of ``rowN_tready`` at FF, +23.3 ps, is 0.2 ps above sign-off's.

Checks across both levels
-------------------------

On the outputs of top sign-off 10 and partition sign-off 9, at 5eb4bd4:

* ``make top-scan-shift``: SCAN SHIFT PASS, 41 chains (32 of the partitions, 8 of the top and the ``ref_clk`` chain), 0 errors (1,924 s).
* ``make flat-timing`` over 370,828 leaf cells: FLAT TIMING PASS in both modes at SS and FF. Setup is met by 3.8 ps in the functional mode at SS, on the path that sign-off reads at +4.5 ps, and hold by 4.4 ps at FF in both modes, on the scan input of ``u_arbiter/g_credit[29].count[5]`` that sign-off reads at +4.8 ps.
* ``make flat-clock``: FLAT CLOCK PASS in both modes at SS and FF. Insertion is 430.4 to 521.3 ps and skew 90.9 ps at SS, 276.5 to 347.3 ps and 70.8 ps at FF. The top's tree reaches the eight partition clock pins at 268.1 to 283.7 ps at SS, up to 43.7 ps over its planned 240 ps share, and the partitions' trees take up to 237.5 ps more.
* ``make part-clock`` on the partition's final layout: 197.5 to 264.1 ps of insertion and 66.6 ps of skew at SS.
* ``make views``: both levels' hand-off views, each checked as it is written, and VT MIX PASS at both levels: the top's own cell holds 32,480 RVT and 25,004 LVT cells and no SLVT, the partition 29,284 RVT and 9,880 LVT. The top's hand-off functional SDC keeps the offsets as 163.2 ps on inputs and 100.9 ps on output hold. At 7911f6f, with the substitution made a procedure, ``make views`` wrote the four hand-off SDCs again with the same bytes.

Skew across both levels grew from 82.6 ps in release 1.0 to 90.9 ps at SS, against the limit of 100 ps; the swapped clock gates are not at either end of it (the latest sink is in ``u_part7``, the earliest ``u_reset.part_rst_n[4]``).
