make signoff from an empty build folder
=======================================

Release 1.0 needs one ``make signoff`` from a clean checkout with an empty build folder.
This record holds four such runs. The third was the release candidate until the session's end stopped it in the top's detailed route, and the fourth repeats it on a new machine and is the release run of release 1.0.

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

The build folder was made in the checkout /work/main, whose path has 10 characters, with ``HOME`` at /root; the first two runs' paths have 25 characters, and their ``HOME`` was an empty folder under /var/cache.
We made a clean clone of 031b6c5 at /var/kedge (10 characters), linked ``build/`` to a new, empty folder (/var/cache/kedge-esp/p10_build), kept ``HOME`` at /root, and ran ``make build/kedge_part/cts.odb`` at 18:55 UTC.
Every database of the partition from the floorplan to the clock tree, and both synthesized netlists, equal the build folder's bit for bit (clock tree stage 430 s, Mirrored 13595).

What the clock tree stage follows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To tell the checkout's path from the environment, we ran the clock tree stage by hand in the second run's clone (25 characters), on its stitched database, which equals the build folder's, with the stage's own command and 8 threads, changing one thing at a time.

====================================  ==================  ====================================  ========  ===========
run                                   checkout            environment                           mirrored  database
====================================  ==================  ====================================  ========  ===========
build folder (make, several days)     /work/main          make, ``HOME=/root``                  13,595    685f2f62...
the stage alone (first run's record)  /work/main          shell, ``HOME=/root``                 13,595    685f2f62...
third run                             /var/kedge          make, ``HOME=/root``                  13,595    685f2f62...
first run, randomisation on           .../kedge-esp/rel1  make, ``HOME`` an empty folder        13,597    dca76190...
second run, randomisation off         .../kedge-esp/rel2  make, ``HOME`` an empty folder        13,597    dca76190...
by hand 1                             .../kedge-esp/rel2  shell, ``HOME=/root``, the build      13,595    685f2f62...
                                                          folder's ``XDG_RUNTIME_DIR``
by hand 2                             .../kedge-esp/rel2  as 1, with this clone's               13,595    685f2f62...
                                                          ``XDG_RUNTIME_DIR``
by hand 3                             .../kedge-esp/rel2  as 1, with the second run's ``HOME``  13,597    dca76190...
by hand 4                             .../kedge-esp/rel2  ``env -i`` with ``HOME=/root``,       13,596    b2f852eb...
                                                          ``LANG``, a fixed ``PATH`` and the
                                                          stage's own variables only
====================================  ==================  ====================================  ========  ===========

So the stage gives the same database for the same environment, with or without randomisation and at either path, and the value of ``HOME`` alone changes it; a minimal fixed environment gives a third result.
OpenROAD's result here follows the contents of its environment, and we did not find the mechanism inside it.
A checkout run under another ``HOME`` or another environment rebuilds the same netlists and, from the partition's clock tree on, layouts that may differ from the signed-off ones; the drive ECO stage, which names the sixth pass's cells, may then stop.
Running every OpenROAD stage in one fixed environment would make the layouts the same for every user, but they would not be the signed-off ones (by hand 4), so the top would need its drive ECO written again on the rebuilt layout; that is not done.

The release candidate
~~~~~~~~~~~~~~~~~~~~~

The third run goes on as the release candidate: ``make -j2 signoff RECORD="--record --release"`` in /var/kedge at 031b6c5, from 19:11 UTC on 26 December, on the stages that ``make build/kedge_part/cts.odb`` had built.
At 22:04 the partition's sign-off refused the two flags together (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), since a release run compares its figures with ``runs/signoff.csv``.
We restarted it at 22:05 as ``make -j2 signoff RECORD=--release``; make kept every stage built so far.

The partition of the release candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the global route on, the partition's databases no longer equal the build folder's byte for byte (the global route's file is 4 bytes longer), while their logs read the same line for line but for run times.
So we compared what the databases hold.
The DEF written from each stage's database is identical to the build folder's for the detailed route and the finish, and so is the final netlist.
The final SPEF differs only in its ``*DATE`` line, and KLayout's ``strmcmp`` finds the two GDS files equal (they differ in 1,104 bytes of record dates).
The partition views that the top reads (the abstract LEF and the Liberty of each corner, placed and routed) are identical to the build folder's.
The partition's scan shift (4 chains of 1,676 flops, 0 errors) and clock reports (CLOCK TREE PASS at every corner) pass.

==========================  ========
partition stage             run time
==========================  ========
synthesis                   94 s
floorplan to scan           59 s
global placement            171 s
repair                      45 s
detailed placement          28 s
stitch                      42 s
clock tree and repair       430 s
global route                2,965 s
detailed route              7,000 s
finish                      125 s
GDS                         11 s
==========================  ========


The partition's sign-off in the release candidate (``signoff run signoff/kedge_part.toml --release``, 1,344 s, beside the top's first stages) ends SIGNOFF PASS with 28 checks passed.
Its ``record`` check compares the run's figures with ``runs/signoff.csv`` and passes (16 of 16 items).
The figures are those of partition sign-off 7 and 8: setup +9.8 ps at SS, hold +4.3 ps at FF (scan), IR drop 0.195%, 30.1 mW, mutants 90% of the draw "all" and 100% of "control" with the survivors 14, 15 and 16.
The ``lock`` check was not applicable in that run, because the clone's parent folder held no copy of the locked limits; the top's sign-off and a rerun of the partition's will have one.

Own checks outside ``make signoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In another clean clone of 031b6c5 with an empty build folder we ran the own checks that ``make signoff`` and CI leave out, one after the other, beside the release candidate.

========================  ======  ========  =========================================================
command                   result  run time  what it read
========================  ======  ========  =========================================================
``make prove-mutants``    pass    2,136 s   all eleven proofs PASS (part 14, 15, 16, esp 22, 100, 14,
                                            input_rows, the three outputs proofs, desc_written)
``make bench-long``       pass    1,875 s   ``+test=saturation`` passes (28 s after the bench build)
``make model``            pass    219 s     both Murphi models: no error found
``make xcheck``           pass    12 s      XCHECK PASS
``make latency``          pass    27 s      LATENCY PASS
========================  ======  ========  =========================================================

CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed at 031b6c5 in 1,040 s.

The top of the release candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's synthesized netlist and its databases from the floorplan to the clock tree stage are identical to the build folder's byte for byte.
The global route's database differs in 1,817 bytes, while every cell's place and orientation and every net's route guides are the same, and the log reads the same but for run times.
The top's detailed route was running when this record was written, and the mend, the drive ECO, the finish, the top's sign-off and the checks across both levels were still to come.

==========================  ========
top stage                   run time
==========================  ========
synthesis                   314 s
floorplan to scan           69 s
global placement            738 s
repair                      230 s
detailed placement          20 s
stitch                      20 s
clock tree and repair       841 s
global route                1,977 s
==========================  ========

The session's end stopped the third run in the top's detailed route.
The machine was then replaced, and its build folder went with it.

Fourth run: the release candidate on a new machine
--------------------------------------------------

We started the fourth run at 00:05 UTC on 27 December in a new clean clone of 4d97025 at /var/kedge, whose flow and constraints are those of 031b6c5.
``build/`` was linked to a new, empty folder under /var/cache, and the command was ``HOME=/root make -j2 signoff RECORD=--release``.
The signed-off build folder no longer exists, so each stage can be compared only with the figures of the record and with the checksums written down before.
The partition's clock tree stage gave the database of the signed-off build (sha256 685f2f62..., 13,595 mirrored cells), so this machine's environment gives the same layout as the earlier one did under ``HOME=/root``.

The partition's stages ran faster than in the third run, with the other work of the machine on its other cores.

==========================  ========  ==========
partition stage             run time  third run
==========================  ========  ==========
synthesis                   76 s      94 s
floorplan to scan           38 s      59 s
global placement            121 s     171 s
repair                      26 s      45 s
detailed placement          16 s      28 s
stitch                      25 s      42 s
clock tree and repair       333 s     430 s
global route                2,547 s   2,965 s
detailed route              4,534 s   7,000 s
finish                      100 s     125 s
GDS                         13 s      11 s
==========================  ========  ==========

The partition's scan shift (4 chains of 1,676 flops, 0 errors) and clock reports (CLOCK TREE PASS at every corner) pass.
Its sign-off under the release bars (``signoff 1.6d``, ``signoff run signoff/kedge_part.toml --release``) ends SIGNOFF PASS with 29 checks passed.
The ``lock`` check now compares the locked limits and passes (2 of 2), and the ``record`` check passes (16 of 16).
The figures are those of the record: setup +9.8 ps at SS, hold +4.3 ps at FF (scan), IR drop 0.195%, 30.1 mW, mutants 90% of the draw "all" and 100% of "control", 100% of lines and branches.


The top of the fourth run gives the figures that the sixth pass recorded at every stage where the logs can be compared.
The global route's report reads setup +5.3 ps, hold +9.7 ps, 7 slew misses and 55,683 cells, the detailed route ends with 4 faults, which the mend stage is there to clear, and the ECO stage swaps the same 135 cells and ends at setup -11.2 ps, TNS -24.7 ps, hold +2.5 ps and 34 slew misses on the route's own extraction.
The mend stage then clears the 4 faults (``eco mend: 4 router faults before, 0 after``) and ends at setup -11.2 ps, TNS -24.6 ps, hold +2.6 ps and 34 slew misses, the figures of top mend 1.
This is the first time make has run the mend stage end to end.
The end of the session stopped the run in the drive ECO, 5.5 hours after its start.
At 05:52 UTC we started the same command again in the same folder, with the build folder as the stop had left it.
Make redid the drive ECO, whose database the stop had cut off, and the partition's sign-off, scan shift and clock reports, which it always runs, and went on from there.
The drive ECO found every cell and net that it names, routed its 114 nets with 0 faults and ended at setup +2.5 ps, hold +4.7 ps and no slew or capacitance miss on its own extraction, the figures of top drive ECO 4.

==========================  ========  ==========
top stage                   run time  third run
==========================  ========  ==========
synthesis                   113 s     314 s
floorplan to scan           52 s      69 s
global placement            602 s     738 s
repair                      262 s     230 s
detailed placement          23 s      20 s
stitch                      24 s      20 s
clock tree and repair       716 s     841 s
global route                1,918 s   1,977 s
detailed route              5,150 s   stopped
ECO (threshold swaps)       400 s     --
mend                        2,512 s   --
drive ECO                   4,672 s   --
finish                      188 s     --
GDS                         36 s      --
==========================  ========  ==========

The top's sign-off under the release bars (``signoff run signoff/kedge_esp.toml --release``, 07:17 to 08:10 UTC) ends SIGNOFF PASS with 30 checks passed.
Besides the 29 of top sign-off 7, the ``levels`` check passes, because the partition's sign-off report now lies in the same build folder.
The lock check passes (2 of 2), and the record check passes with all 18 figures within their bounds of ``runs/signoff.csv``.
The checks across both levels then ran in the same command: the flat timing and flat clock checks in both modes at SS and FF, the views of both levels, and the top's scan shift through all 41 chains, which took 2,751 s.
The make ended at 09:15 UTC without an error.

==============================================  ===========================  ===========================
figure                                          release run (fourth run)     top sign-off 7 (record)
==============================================  ===========================  ===========================
top setup at SS, func                           +2.491 ps                    +2.491 ps
top hold at FF, func and scan                   +4.736 ps                    +4.736 ps
worst slew, SS (``u_slot3/_3329_/B``)           312.3 ps                     312.3 ps
IR drop, VDD and VSS                            0.815% and 0.917%            0.82% and 0.92%
power, workload                                 254.99 mW                    254.99 mW
die                                             201,957 um², aspect 1.78     same
mutants, all and control                        93.3% and 90%                93.3% and 90%
drc                                             0 faults on 408 windows      0 faults on 408 windows
flat timing, setup SS and hold FF               +2.3 ps and +4.7 ps          +2.3 ps and +4.7 ps
flat clock at SS                                419.0 to 501.6 ps, skew      419.0 to 501.6 ps, skew
                                                82.6 ps                      82.6 ps
flat clock at FF                                263.5 to 331.1 ps, skew      263.5 to 331.1 ps, skew
                                                67.6 ps                      67.6 ps
top scan shift                                  41 chains, 0 errors          41 chains, 0 errors
partition sign-off                              PASS, 29 checks, record      PASS (partition sign-off 7)
                                                16 of 16
Vt mix of the views, netlist and GDS            0 SLVT; top 30,750 RVT and   same
                                                24,941 LVT, partition
                                                29,284 RVT and 9,880 LVT
==============================================  ===========================  ===========================

So one ``make -j2 signoff`` from a clean checkout of 4d97025 and an empty build folder gives SIGNOFF PASS at both levels, with every check across the hierarchy passing and the figures of the record, and release 1.0 is declared on that commit.
The run took 9.1 hours of make time: 5.5 hours from 00:05 UTC to the stop, then 3.4 hours from 05:52 to 09:15 UTC after the restart, of which about 25 minutes redid the partition's sign-off, scan shift and clock reports and the rest went on from the drive ECO.
It ran under ``HOME=/root``, as the signed-off build did; the flow's results follow the environment (second and third runs above).
Later commits on main add proofs, a bench checker and documents.
Between 4d97025 and the commit that records this run, ``git diff`` of ``rtl/``, ``flow/``, ``constraints/``, ``signoff/``, ``designs/``, ``scripts/``, the bench files that the design files list, the flow's make files, the ``Makefile`` and ``.ci/`` is empty, so those commits change nothing that the flow, sign-off or the views read.

In a clean clone of ce1dec3, which adds the proofs ``outputs_part`` and the holder checks of ``desc_written``, ``make prove-mutants`` passed all twelve proofs in 3,324 s, beside the fourth run.

========================  ========
proof                     run time
========================  ========
part 14, 15, 16           154 s, 166 s, 142 s
esp 22, 100, 14           147 s, 133 s, 111 s
``input_rows``            368 s
``outputs_pages``         17 s
``outputs_write``         12 s
``outputs_read``          250 s
``outputs_part``          1,026 s
``desc_written``          826 s (base case 46 s, 672 assertions 780 s)
========================  ========

75793d6 then dropped every assumption in reset from ``input_rows`` and ``desc_written``, and those two proofs, run again alone, pass in 474 s and 969 s.
CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed at 9769843 in 818 s.

After the release run, ``make prove-mutants`` in a clean clone of f084b3c, which adds ``spine_rules``, ``part_outputs`` and a bounded check one step past every induction, passed all fourteen proofs in 3,022 s (Kedge-ESP plan, section "Mutant survivors").
CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed at 6734c40 in 13.5 minutes and at 2aab0e6, the commit that declares the release, in 12.8 minutes.
