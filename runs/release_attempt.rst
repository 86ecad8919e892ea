First make signoff from an empty build folder
=============================================

Release 1.0 needs one ``make signoff`` from a clean checkout with an empty build folder.
We started one in a clean clone of 2467144 with ``build/`` linked to a new, empty folder under /var/cache and an empty ``HOME``, as ``make signoff RECORD=--record`` under ``nice -n 19``, at 12:30 UTC on 26 December.
It ran beside the day's other work (the drive ECO's fourth run, two sign-off runs of each level, flat checks, scan shift and views), so its stage times are long.
It had not finished when this record was written.

Stage times
-----------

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
detailed route            running
========================  =========

Repeatability
-------------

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
So the stage repeats in most runs but not in every one, and the cause was not found; the run that differed was the slowest of the three, under the heaviest load.
The differing step is ``optimize_mirroring``, for which OpenROAD's own tracker holds a change titled "dpl: make optimize_mirroring deterministic" (pull request 10573, June 2026); whether the installed build (26Q2) carries it was not checked.
Every stage after it, on both levels, may now differ from the signed-off layouts.
The mend stage reads the route's faults and follows any layout, but the drive ECO stage names cells and nets of the sixth pass and stops when one is missing, so a top rebuilt from a different partition may stop there.
That was not reached in this run.
