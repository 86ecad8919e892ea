A clean checkout: the mend stage, and one fixed environment
===========================================================

This record covers the top's mend stage and its tests, the flow's OpenROAD runs in one fixed environment and what the layouts follow, and a make of main from a clean clone through both levels' sign-off runs (top sign-off 11).

The mend stage
--------------

The stage runs the procedures of ``flow/kedge_esp/eco_mend_steps.tcl`` in rounds (63d6ee5).
Each round moves the cells of a fault's nets that lie within a micron of it, routes every signal net that a fault names again with the moved cells' nets, and reads the router's faults after it.
A fault with no cell near has its nets routed again alone; a cell that the placer leaves in place keeps its site, and its nets are routed again all the same; if the placer fails, every cell of the round is put back.
A fault that names no signal net is carried to the faults left, since no move or route of this stage acts on it.
The rounds stop when no fault is left, when a round leaves no fewer faults than it was given, or after three.
The faults left are counted in ``reports/eco_mend.faults`` and listed in ``reports/eco_mend_left.rpt``; the flow goes on to the GDS, and sign-off's routing, drc and lvs checks judge them, as for the route stage.
The stage stops on a net that the database does not hold, on a report line that it cannot read and on a net left without wires.

``tests/test_eco_mend.py`` runs the procedures on two small layouts of ``tests/cases/mend_small.v`` (four flops and three inverters), placed and routed in the test: a roomy one routed without faults, to which each case adds a written fault, and a crowded one routed for one iteration below its M5 pins, which leaves one short between ``clk`` and ``q`` at a pin on the die's edge.

===============================================  =========================================  =================
case                                             result                                     old rule put back
===============================================  =========================================  =================
fault at the pin of ``i2``                       ``i2`` moved, 1 fault before, 0 after      passes
short far from every cell of ``n4`` and ``clk``  both nets routed again, 0 after            fails
fault naming ``VDD`` alone                       carried: 1 left, nothing routed            fails
``VDD`` fault beside the fault at ``i2``'s pin   ``i2`` moved, 2 before, 1 left             (added later)
fault at ``i2``'s pin, every free site blocked   placer fails (DPL-0036), ``i2`` put back,  (added later)
                                                 ``n3`` routed again, 0 after
the crowded layout's own router fault            nets routed again, 0 after                 fails
a net that the database does not hold            stops, naming the net                      passes
a report line without its box                    stops: 2 violations, 1 read                passes
===============================================  =========================================  =================

"Old rule put back" is mend_plan with a stop on a fault that has no cell of its nets within a micron: three of the six cases of the first version fail on it.
With the carried faults dropped from a round's result, the first six cases passed; the case of a ``VDD`` fault beside a mended one was added, and it fails on that change.
The case of a placer with no free site was added after the first seven; with the placer's failure no longer caught, it fails on DPL-0036. No case shows the placer succeeding but leaving a cell in place, and that branch is untested.
A ninth case calls one round after another in one session (the second routing ``n2`` again after the first routed ``clk`` and ``n4``), since ``mend_faults`` runs a second round only when the first leaves faults, which no small layout here does; both rounds end with 0 faults, and with the round's ``global_route -start_incremental`` taken out the case fails.

The crowded layout is mended in M2 to M5.
Mended in M2 to M4, below its pins, the router stopped with ``[ERROR DRT-0415] Net d already has routes`` on every try; the top's stages route in M2 to M7, the layers of all its pins.

What the layouts follow
-----------------------

The release record found that the partition's clock tree stage follows the contents of OpenROAD's environment (run record "make signoff from an empty build folder", section "What the clock tree stage follows").
This machine is new, and /var/cache was empty.
Four clean clones of main were built from empty build folders, each to the partition's clock tree or beyond, and their databases compared by sha256:

=====================  ==========  ===============================================  ========  ============
clone                  commit      environment                                      mirrored  tree database
=====================  ==========  ===============================================  ========  ============
rc                     de51981     make, the caller's, ``HOME=/root``               13,596    b2f852eb...
rc2                    de51981     make, the caller's, ``HOME`` an empty folder     13,597    dca76190...
fe1                    329cd69     make, fixed (``scripts/fixed_env.sh``),          13,595    685f2f62...
                                   called with ``HOME=/root``
fe2                    329cd69     make, fixed, called with ``HOME`` an empty       13,595    685f2f62...
                                   folder and one more variable
=====================  ==========  ===============================================  ========  ============

The synthesized netlist and every database from the floorplan to scan stitching are the same in all four (stitch 7166ae18...).
rc2 gives the database of the release record's runs with an empty ``HOME`` on an earlier machine, and rc that of its run by hand under ``env -i`` with ``HOME=/root`` (both dca76190... and b2f852eb... there), so the same environment gave the same tree on two machines.
The rebuild on the machine of top sign-off 10, with ``HOME=/root`` in that session's environment, gave 13,596 mirrored cells and another database (7569871f..., run record "Port budgets against the neighbours' clock, and the size bar", section "Rebuild on a new machine"); top sign-off 10's top was built on that partition.

Since 329cd69 every OpenROAD run of the flow goes through ``scripts/fixed_env.sh``, which sets ``HOME=/nonexistent``, a fixed ``PATH`` and ``LC_ALL=C.UTF-8``, passes on the flow's own variables, and drops the rest of the caller's environment.
The wrapper is an input of every stage's stamp.
``tests/test_fixed_env.py`` checks that every variable read as ``env(NAME)`` by a Tcl file under ``flow/`` or ``scripts/`` is in the wrapper's list, and that a command under the wrapper sees the fixed settings and the listed variables only; with ``PORT_CORNER`` taken out of the list the first fails, and with ``LANG`` passed on the second fails.
fe1 and fe2 give the same tree whatever the caller's ``HOME``, and it is the database of release 1.0's build folder (685f2f62..., 13,595 mirrored cells).
The tree stage's own report on fe1: setup +7.2 ps and hold +5.7 ps on estimated wires, 34,543 cells, utilization 57.2%.
Synthesis runs in ORFS's make in the caller's environment, and gave the same netlists in all four.

The partition in the fixed environment
--------------------------------------

In fe1, ``HOME=/root make -j2 signoff`` at 329cd69 (from 15:16 UTC on 28 December) took the partition through every stage and its whole sign-off run.
Its global route took 1,726 s, and the detailed route 3,559 s, with violations falling 14,763, 2,648, 2,209, 90, 8, 8, 0 over its iterations; finish and GDS followed, and the partition's scan shift passed (4 chains of 1,676 flops, 0 errors).
``signoff run signoff/kedge_part.toml --out build/kedge_part/signoff_full`` (partition sign-off 10) ends SIGNOFF PASS with 28 checks passed and record 16 of 16; the lock check was not applicable in that clone, which had no locked limits to compare with.
Its figures are those of release 1.0's partition: setup +9.8 ps (func, SS), hold +4.3 ps (scan, FF), IR drop 0.195% (1.36 mV), power 30.1 mW, mutants 90% and 100% of the control ones.
The release's databases were lost with its machine, so the two layouts were not compared byte for byte.

The top in the fixed environment
--------------------------------

The same make in fe1 went on to the top, built on that partition.
Its global route (1,361 s) ends with zero overflow, setup +5.3 ps, hold +9.0 ps and 19 slew misses on its estimate, with 57,484 cells (top global route 10).
The make was stopped during the drive ECO and started again in the same folder at 56d7e70 (``HOME=/root make -j2 signoff RECORD=--record``, from 20:04 UTC on 28 December); no file that the flow reads had changed, so make redid only the drive ECO and the stages after it, and the partition's checks that it always runs.
The stages' own reports, each on its own extraction:

* Detailed route (top detailed route 8, 4,636 s): 12 iterations, 9 faults left, all at the M7 strap at x = 450 um, between egress bus nets and ``VDD``; setup -20.6 ps, TNS -717.0 ps, hold -0.6 ps and 54 slew misses.
* ECO stage (top ECO 5, 233 s): 96 cells swapped to another threshold voltage, 2 of them to RVT for hold; setup +2.3 ps, hold +3.2 ps, 54 slew misses.
* Mend (top mend 3, 2,242 s): one round. It moved four OR cells of the egress buses (``_0590_``, ``_0674_`` and ``_0737_``, ``OR4x1``, and ``_0591_``, ``OR2x2``) by at most 0.6 um on either axis, routed 21 nets again and left 0 of the 9 faults (``reports/eco_mend.faults`` reads 0); setup and hold unchanged.
* Drive ECO (top drive ECO 6, 2,744 s): 13 edits found by rule on the mended route (a repeater for setup on the net of three arbiter credit counters, a clone of ``u_slot5/_2940_`` for ``u_tx1/tx_tdata[70]``, four repeaters on long nets, two load splits and five larger drivers) and 83 test port nets spaced; 117 nets routed with 0 faults.
  It cleared every slew miss, but setup fell to -9.3 ps (TNS -130.0 ps) at ``u_arbiter/g_credit[6].count[4]``, the endpoint for which the repeater was put in, read at +2.3 ps before; hold +3.2 ps.
* Clock gate ECO (top clock gate ECO 2, 2,017 s): two rounds, 43 clock gates of arbiter credit counters swapped for their RVT twins, each kept; setup +0.8 ps, hold +2.7 ps, 0 slew misses. No swap was undone.
* Finish (top finish 9, 112 s): setup +0.8 ps, hold +1.6 ps; GDS 21 s.

The partition's sign-off ran again in this make on the same layout and ends SIGNOFF PASS with 28 checks passed, now with the lock check passing (2 of 2), and the figures of partition sign-off 10.

Top sign-off 11
~~~~~~~~~~~~~~~

``signoff run signoff/kedge_esp.toml --out build/kedge_esp/signoff_full --record``, run by make on that layout, ends::

   SIGNOFF OPEN kedge_esp (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

The one open check is the size bar in ``signoff/pending`` (43,655 cells, buffers and ties aside, against 24,000); every other check passes or is not applicable, and the lock check passes (2 of 2).

* Setup +0.8 ps at SS (``u_credit_port.beat[0]`` to ``u_arbiter/g_credit[6].count[4]``), +176.5 ps at TT and +250.1 ps at FF.
* Hold +2.7 ps at FF, +6.1 ps at TT and +10.0 ps at SS, in both modes, on the scan inputs of arbiter credit counters behind swapped gates (``u_arbiter/head_seen[56]`` to ``u_arbiter/g_credit[67].count[0]`` at FF).
* Output hold +16.6 ps at FF (``row0_tready``).
* IR drop 0.885% (6.2 mV) on VDD and 0.917% (6.42 mV) on VSS; power 255.3 mW; the deck ran on 408 of the 2,040 windows with no violation; mutants 93.3%, and 90% on control, with the survivors of top sign-off 10.
* ``--record`` wrote its 16 figures to ``runs/signoff.csv``; the partition's 14 are unchanged.

The port groups on that run's extraction (``scripts/port_timing.tcl`` with ``PORT_TOP_DIR=build/kedge_esp/signoff_full``, functional mode, under ``scripts/fixed_env.sh``):

=================  ===========  ==================  ==================  ==================
port group         dir          SS setup, hold      TT setup, hold      FF setup, hold
=================  ===========  ==================  ==================  ==================
rows               in           +31.3, +72.7        +210.4, +37.2       +309.6, +15.2
rows               out          +143.2, +92.5       +260.3, +43.7       +336.6, +18.1
credit return      in           +42.9, +86.0        +177.7, +64.8       +248.6, +47.8
credit return      out          +149.7, +209.8      +273.1, +140.2      +344.1, +97.7
transport          out          +252.8, +93.2       +363.1, +48.0       +434.6, +24.8
transport          in           +59.0, +61.6        +249.5, +29.1       +353.3, +10.3
=================  ===========  ==================  ==================  ==================

The script prints the neighbours' offsets as 167.4, 127.6 and 105.1 ps at SS, TT and FF, which puts the block's mean arrival at its port registers at 422.6, 324.4 and 269.9 ps.
Its output hold of ``rowN_tready`` at FF, +18.1 ps, is 1.5 ps above sign-off's +16.6 ps; the two were not brought to one figure here.

Checks across both levels
~~~~~~~~~~~~~~~~~~~~~~~~~

The same make then ran, on the outputs of top sign-off 11 and partition sign-off 10:

* ``make top-scan-shift``: SCAN SHIFT PASS, 41 chains (32 of the partitions, 8 of the top and the ``ref_clk`` chain), 0 errors (1,710 s); the partition's own scan shift passed as well (4 chains, 0 errors).
* ``make flat-timing`` over 370,836 leaf cells: FLAT TIMING PASS in both modes at SS and FF. Setup is met by 0.2 ps in the functional mode at SS, on the path that sign-off reads at +0.8 ps (``u_credit_port.beat[0]`` to ``u_arbiter/g_credit[6].count[4]``), and hold by 2.4 ps at FF in both modes, on the scan input of ``u_arbiter/g_credit[67].count[0]`` that sign-off reads at +2.7 ps.
* ``make flat-clock``: FLAT CLOCK PASS in both modes at SS and FF. Insertion is 422.6 to 512.2 ps and skew 89.6 ps at SS, 270.9 to 339.4 ps and 68.5 ps at FF. The top's tree reaches the eight partition clock pins at 261.9 to 275.2 ps at SS, up to 35.2 ps over its planned 240 ps share, and the partitions' trees take up to 238.8 ps more.
* ``make part-clock`` on the partition's final layout: 197.7 to 265.3 ps of insertion and 67.7 ps of skew at SS.
* ``make views``: both levels' hand-off views, each checked as it is written, and VT MIX PASS at both levels: the top's own cell holds 32,460 RVT and 25,032 LVT cells and no SLVT, the partition 29,284 RVT and 9,880 LVT. The top's hand-off functional SDC keeps the offsets as 167.3 ps on inputs and 105.1 ps on output hold.

The make ended at 22:58 UTC with no error; the log of the second make holds no ``***`` line.

Not done
--------

* The top is not signed off: its size check stays open, as in top sign-off 10, and needs a change of the architecture.
* Margins are thinner than on top sign-off 10's layout: setup +0.8 ps and hold +2.7 ps at the top, and flat across both levels +0.2 ps of setup and +2.4 ps of hold.
* The make was stopped once, during the drive ECO, when the working session ended, and resumed by the same command in the same folder; one make from an empty folder to its end without a stop has not been run at main.
* The mend ran one round on this top; a mend of more than one round on a routed top has not been seen.
