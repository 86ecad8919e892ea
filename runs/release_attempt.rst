make signoff from an empty build folder
=======================================

Release 1.0 needs one ``make signoff`` from a clean checkout with an empty build folder.
This record holds three such runs; the third is the release candidate.

First run
---------

We started one in a clean clone of 2467144 at /var/cache/kedge-esp/rel1, with ``build/`` linked to a new, empty folder under /var/cache and an empty ``HOME``, as ``make signoff RECORD=--record`` under ``nice -n 19``, at 12:30 UTC on 26 December.
It ran beside the day's other work (the drive ECO's fourth run, two sign-off runs of each level, flat checks, scan shift and views), so its stage times are long.
The session's end stopped it in the partition's detailed route.

Stage times of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================  =========
partition stage           run time
========================  =========
synthesis                 116 s
floorplan to scan         67 s
global placement          1,399 s
repair                    521 s
detailed placement        131 s
stitch                    653 s
clock tree and repair     1,612 s
global route              3,362 s
detailed route            stopped
========================  =========

Repeatability
~~~~~~~~~~~~~

The build folder that the signed-off layouts come from was made stage by stage over several days.
We compared each stage's database of the new run with the build folder's by sha256.
The partition's synthesized netlist, its scan chain list and the databases of the stages from the floorplan to the stitch are identical.
The clock tree stage's database is not.
Both logs read the same up to the last detailed placement of that stage, and then:

.. code-block:: text

   build folder   [INFO DPL-0020] Mirrored 13595 instances
                  [INFO DPL-0022] HPWL after           184082.1 u
   new run        [INFO DPL-0020] Mirrored 13597 instances
                  [INFO DPL-0022] HPWL after           184082.3 u

The two databases differ in 6 bytes, the orientation of two cells.
The same stage run again by itself on the same stitched database, with the same command (1,009 s), gave the build folder's database bit for bit.
The first run was the slowest of the three, under the heaviest load.
In that run's record we took the stage to repeat in most runs and not in every one; the second and third runs below show that it repeats for a given checkout.

Second run: address-space layout randomisation off
--------------------------------------------------

Every OpenROAD run of the flow now starts under ``setarch -R`` (9b709b8), so that no result can follow a random heap base.
We started a second run in a clean clone of 031b6c5 at /var/cache/kedge-esp/rel2, a path as long as the first run's, with an empty build folder and an empty ``HOME``, as ``make -j2 signoff RECORD="--record --release"`` at 18:32 UTC.
Its synthesized netlists of both levels and the partition's databases from the floorplan to the stitch equal the build folder's.
Its clock tree database equals the first run's bit for bit (Mirrored 13597) and so differs from the build folder's.
With and without randomisation the stage gave the same result, so randomisation is not the cause.
We stopped the run at 19:11, in the partition's global route, once the third run had shown what the result follows.

Third run: a checkout at a path as long as the build folder's
--------------------------------------------------------------

The build folder was made in the checkout /work/main, whose path has 10 characters; the first two runs' paths have 25.
We made a clean clone of 031b6c5 at /var/kedge (10 characters), linked ``build/`` to a new, empty folder (/var/cache/kedge-esp/p10_build), kept ``HOME`` as in the build folder's runs (/root), and ran ``make build/kedge_part/cts.odb`` at 18:55 UTC.
Every database of the partition from the floorplan to the clock tree, and both synthesized netlists, equal the build folder's bit for bit (clock tree stage 430 s, Mirrored 13595).

=========================================  ==================  ================================
run                                        checkout path       partition clock tree database
=========================================  ==================  ================================
build folder (make, several days)          /work/main          685f2f62...
rerun of the stage alone (first record)    /work/main          685f2f62...
third run                                  /var/kedge          685f2f62...
first run, randomisation on                .../kedge-esp/rel1  dca76190...
second run, randomisation off              .../kedge-esp/rel2  dca76190...
=========================================  ==================  ================================

So the flow repeats bit for bit for a checkout at the same path, and it follows the checkout's path, not the random address-space layout.
Which property of the path counts was not found: the flow hands absolute paths to OpenROAD in the technology set-up (``build/tech/tech.tcl``), in the project folder that each stage script derives, and in ``XDG_RUNTIME_DIR`` for some stages, and the heap layout may follow their lengths.
Only two path lengths were tried.
A checkout at another path rebuilds the same netlists and, from the partition's clock tree on, layouts that may differ from the signed-off ones; the drive ECO stage, which names the sixth pass's cells, may then stop.

The release candidate
~~~~~~~~~~~~~~~~~~~~~

The third run goes on as the release candidate: ``make -j2 signoff RECORD="--record --release"`` in /var/kedge at 031b6c5, from 19:11 UTC on 26 December, on the stages that ``make build/kedge_part/cts.odb`` had built.
``--release`` applies the sign-off command's release bars, under which any open item fails.
