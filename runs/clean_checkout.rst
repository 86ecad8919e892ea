A clean checkout: the mend stage, and one fixed environment
===========================================================

From a clean checkout of de51981, ``make -j2 signoff`` was seen to stop in the top's mend stage on two other machines, with no sign-off of the top.
The make output at hand ends with the stage's command and ``make[1]: *** [mk/flow_top.mk:157: build/kedge_esp/eco_mend.odb] Error 1``; the stage's own log was not at hand, so the message on which it stopped was not read here.
This record covers what the stage could stop on, the mend as it is now and its tests, and what the layouts follow.

What the mend of de51981 stopped on
-----------------------------------

The stage (``flow/kedge_esp/eco_mend.tcl`` at de51981) read the route's faults and moved every cell of a fault's nets that lay within a micron of the fault, then routed the faults' nets and the moved cells' nets again.
It stopped with an error, and so ended make, in each of these cases:

* no fault had a cell of its nets within a micron (a short in the middle of two wires, a fault at a port, or a fault that names a supply net alone);
* the placer left one of the cells where it was, or could not place it;
* a fault named a net that the database does not hold, or a line of the router's report could not be read;
* the route left a net without wires.

The route's faults are those of the layout at hand.
The two routed tops that reached this stage here had 4 and 3 faults, each at a pin with a cell within a micron (top mend 1 and top mend 2), and the stage never met the first two cases.
A layout built in another environment differs from the partition's clock tree on (below), so its route can end with other faults.

The mend as it is now
---------------------

The stage now runs the procedures of ``flow/kedge_esp/eco_mend_steps.tcl`` in rounds (63d6ee5).
Each round moves the cells of a fault's nets that lie within a micron of it, routes every signal net that a fault names again with the moved cells' nets, and reads the router's faults after it.
A fault with no cell near has its nets routed again alone; a cell that the placer leaves in place keeps its site, and its nets are routed again all the same; if the placer fails, every cell of the round is put back.
A fault that names no signal net is carried to the faults left, since no move or route of this stage acts on it.
The rounds stop when no fault is left, when a round leaves no fewer faults than it was given, or after three.
The faults left are counted in ``reports/eco_mend.faults`` and listed in ``reports/eco_mend_left.rpt``; the flow goes on to the GDS, and sign-off's routing, drc and lvs checks judge them, as for the route stage.
The stage still stops on a net that the database does not hold, on a report line that it cannot read and on a net left without wires.
On a route whose faults each have a cell within a micron, the first round does what the stage did before; it was not run again on top mend 2's route, whose build folder was lost with its machine.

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

"Old rule put back" is mend_plan with de51981's stop on no cell within a micron added again: three of the six cases of the first version failed.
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
The rebuild on the machine of top sign-off 10, with ``HOME=/root`` in that session's environment, gave 13,596 mirrored cells and another database (7569871f..., run record "Port budgets against the neighbours' clock, and the size bar", section "Rebuild on a new machine"); the present top was built on that partition.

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

Not done
--------

* The top in the fixed environment: in the same make in fe1, the top's global route (1,361 s) ends with zero overflow, setup +5.3 ps, hold +9.0 ps and 19 slew misses on its estimate (57,484 cells), within the detailed route's start gate, and the detailed route had started when this record was written.
  The top in that environment is built on the partition of release 1.0 and is a layout other than that of top sign-off 10; its route, mend, ECOs and sign-off have not been run, so whether ``make -j2 signoff`` from a clean checkout now ends with a sign-off of the top is not known.
* The figures of ``runs/signoff.csv`` for the top are those of top sign-off 10, on a layout that the flow at main no longer builds.
