Trial ECO for the partition's scan-input hold
=============================================

The partition's second whole sign-off run misses hold in the scan mode at FF by 4.3 ps, from ``scan_in[3]`` to the first flop of its chain (``part_second_signoff.rst``).
The flow's hold repair reads the functional constraints, in which the scan ports are false paths, so these paths never get a hold buffer.
A trial ECO stage was written to add delay buffers ahead of those flops on the routed database and to reroute only the changed nets.
It is not part of the committed flow, because no trial finished; this record says what was run.

What the trial did
------------------

In one session with SS and FF loaded: read ``build/kedge_part/route.odb`` and the scan constraints, extract parasitics with the platform's rules, and list the endpoints whose hold slack from a ``scan_in`` port is under 15 ps at FF.

.. code-block:: text

   u_pages.next_page[0]$_DFFE_PP_/SI                  from scan_in[3]     -15.16 ps
   u_pages.next_page[48]$_DFFE_PP_/SI                 from scan_in[2]     -14.02 ps

A session with FF alone, on the final database and its SPEF, read -10.09 ps and +3.90 ps for the same two paths; the sign-off run reads -4.3 ps for the first.
Three ``BUFx2`` went ahead of each of the two pins (``insert_buffer -load_pins``), the other cells were locked around ``detailed_placement``, and the two nets whose pins changed lost their wires.

=================================================  =======  ==============================================================
routing of the changed nets                        threads  outcome
=================================================  =======  ==============================================================
``global_route -start_incremental`` before the      8        the new nets got no guides (299,409 before and after);
edits, ``-end_incremental`` after                            ``detailed_route`` stopped with signal 11 (make: Error 139)
whole ``global_route`` after the edits              8        13 new guides; ``detailed_route`` stopped with signal 11
the same                                            4        ``detailed_route`` rerouted every net: 468,223 violations
                                                             at 30% of its first iteration, 16 GB; stopped at 6 minutes
=================================================  =======  ==============================================================

The whole global route gives every net new guides, and the detailed router then routes the whole partition again, which took 100 minutes in the flow's own route stage.
The partition's views would change with any ECO, and the top's stages from its clock tree on would have to be redone, so the trial was stopped in favour of the top's first complete pass.

A probe of the incremental route
--------------------------------

A later probe repeated the incremental case with one buffer, in one session on 3 threads with SS and FF and the scan constraints: read ``build/kedge_part/route.odb`` (39,828 of its 39,830 nets hold guides in the database), ``global_route -start_incremental`` (3 s), one ``BUFx2`` ahead of ``u_pages.next_page[0]$_DFFE_PP_/SI``, the other cells locked around ``detailed_placement``, the wires of the split net and the new net destroyed, ``global_route -end_incremental`` (under 1 s).
The split net then held 6 guides and the new net 5, so the incremental route does give new nets guides when the database carries them.
``detailed_route`` kept the other wires: its pin access took 11 minutes and its first iteration 22 minutes (peak 14.5 GB), and ended with 33 violations (M1 and M2 spacing, one short) against the 468,223 of the whole reroute.
The probe was stopped during the second iteration, after 51 minutes, to keep memory for the top's detailed route; it wrote no database.
An ECO of this kind costs the partition about an hour at 3 threads, and does not stop the redo of the top's stages from its clock tree.

Next step
---------

Either a hold repair of the scan input paths at the partition's global route (the scan constraints' port paths, before detailed routing), or an ECO whose detailed route keeps the unchanged wires.
The miss stays in the pending list until one of them has run.

Sign-off of the unchanged partition
-----------------------------------

The partition's whole sign-off run was repeated on the same layout, with the pending rows of the second run that no longer failed removed (``signoff run signoff/kedge_part.toml --record -j 4``, 1,633 s for its longest check).
It ends "SIGNOFF OPEN kedge_part (not signed off): 27 passed; open: slack", with the same figures as the second run: setup +5.056 ps, hold -4.258 ps (scan, FF), 30.096 mW.
This is the partition report that the top's sign-off reads.
