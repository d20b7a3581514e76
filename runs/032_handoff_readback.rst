.. ==========================================================================
.. 032_handoff_readback.rst : stand-alone hand-off views and their read-back
.. ==========================================================================

=====================================================
Run 032_handoff_readback: hand-off views read back
=====================================================

The hand-off was rebuilt on the routed databases of run
030_fixed_mask_signoff with ``make handoff LAYOUT_THREADS=4`` and read back
with ``make handoff-readback``. Until then the hand-off copied the
project's SDC files, which source a script of the sign-off command for
the clock arrivals and cannot be read without it, and one SPEF without corner
scaling. The SPEF of each corner (``final_slow.spef``, ``final_typ.spef``
and ``final_fast.spef``) is not yet written by the layout flow. For this
run they were made from ``final.spef`` by changing its ``*C_UNIT`` line to
1.12, 1.00 and 0.88 PF, as sign-off scales its own extraction, so the
figures below will be renewed once the flow writes them.

Stand-alone constraints
=======================

Each mode's SDC is now written at each corner from a timing session of the
routed netlist and SPEF that sources the project's SDC. The timer's own
``write_sdc`` keeps the derates, case analysis, clock sense and propagated
clocks, but gives each port delay against a reference register and drops
every comment. The generator replaces the reference with the register's
clock arrival at that corner and puts the project's comment above each
exception and each case analysis. It stops on an exception without a
comment and on a project constraint that the written file does not hold.
The project's own constraint files are unchanged.

The first version gave output delays the early arrival in ``-max`` delays
and the late one in ``-min`` delays. The timer takes the same side for
outputs as for inputs, so every output was 97 to 271 ps pessimistic, at
setup and at hold, and the partition's worst setup path, an output, moved
by 107 ps. Comparing every endpoint's slack with the project's constraints
on the same SPEF showed this, and the comparison is now part of the
read-back. The figures are given below.

=============================================== ================ ==========
Figure                                          First version    Final
=============================================== ================ ==========
Largest endpoint slack difference               271 ps (top,     0.05 ps
                                                func_fast, slow) (all 18)
seq_plane func_fast slow setup, gap to sign-off 107.4 ps         1.7 ps
seq_top func_lp slow setup, gap to sign-off     134.4 ps         37.1 ps
=============================================== ================ ==========

Read-back
=========

The read-back found the LEF and GDS of both levels in agreement (757 and
2,766 pins, 786 and 2,812 pin shapes), all six Liberty views loadable with
the LEF's pins, every SDC free of warnings and of Tcl, and no unannotated
net. Every endpoint slack under the delivered SDC lies within 0.05 ps of
the project's constraints, at 9,306 to 13,117 endpoints per session.
Against sign-off's worst slacks, 28 of 36 figures lie within 10 ps and 8 do
not, all of them setup, so ``make handoff-readback`` ends with exit 2.

.. code-block:: text

   seq_plane  scan_shift  slow    setup     +2.3926    +2.4403    47.7  FAIL
   seq_top    func_fast   slow    setup     +0.0464    +0.0619    15.5  FAIL
   seq_top    func_lp     slow    setup     +1.8134    +1.8505    37.1  FAIL
   seq_top    scan_shift  slow    setup     +0.9494    +0.9928    43.4  FAIL
   readback.py: 8 faults in build/handoff

The gap is the extraction. The delivered SPEF is the layout flow's, whose
total net capacitance is 1.7% above sign-off's at the top and 5.4% above it
in the partition, from the same rules file. With sign-off's own SPEF in a
copy of the folder and its SDCs written again from it, all 36 figures
agree with sign-off to 0.1 ps. The worst figures of each level are listed
below.

========= ========== ====== ========== ========== =================
Level     Mode       Corner Flow SPEF  Sign-off   Sign-off's SPEF
========= ========== ====== ========== ========== =================
seq_plane func_fast  slow   +0.6298    +0.6315    +0.6315
seq_plane func_fast  fast   +0.0856    +0.0811    +0.0811 (hold)
seq_top   func_fast  slow   +0.0464    +0.0619    +0.0619
seq_top   func_fast  fast   +0.0203    +0.0255    +0.0255 (hold)
========= ========== ====== ========== ========== =================

The tolerance stays at 10 ps. The hand-off now delivers OpenROAD's
extraction of each level's final DEF, with the rules and via resistances
that sign-off uses and sign-off's capacitance scale by corner
(``flow/handoff_spef.tcl``), and writes its SDCs from that SPEF. On the
layouts of commit 44af9d9, against ``signoff run --only slack`` on the
same layouts, all 36 figures agreed with sign-off within 0.1 ps and
``make handoff-readback`` passed. The worst figures are listed below.

========= ========== ====== ===== ========== ==========
Level     Mode       Corner Check Read back  Sign-off
========= ========== ====== ===== ========== ==========
seq_plane func_fast  slow   setup +0.6303    +0.6303
seq_plane func_fast  fast   hold  +0.0834    +0.0834
seq_top   func_fast  slow   setup +0.4407    +0.4407
seq_top   func_fast  fast   hold  +0.0957    +0.0957
seq_top   scan_shift fast   hold  +0.1005    +0.1005
========= ========== ====== ===== ========== ==========

The release's own read-back is in run 037_release_1_0.

Cell Liberty revision
=====================

The layout flow and sign-off read the cell Liberty of the flow's IHP
platform, revision 0.1.3, while the kit's own copy is revision 0.1.4, with
other input capacitances. The read-back of the folder with sign-off's SPEF
was repeated with revision 0.1.4. The top's setup slack at the slow corner
fell from +0.062 ns to -0.008 ns (``u_regfile.ldd1[2]`` to
``u_regfile.acc_rdata[2]``) and its hold slack at the fast corner from
+0.026 ns to -0.040 ns (scan data input of
``u_regfile.g_rdata[2].captured[30]``). The partition kept +0.613 ns and
+0.072 ns. 30 of 36 figures differ from sign-off by more than 10 ps. The
integration notes require revision 0.1.3, and the folder's list names it.

Checks seen to fail
===================

Each check was run once on a bad input, in copies of the folder whose file
list was written again, so that the digests passed and the content check
had to find the fault.

============================================ ================================================
Bad input                                    Result
============================================ ================================================
Top's slow SPEF cut in the middle of a net   three sessions fail on a syntax error at line
                                             411024
Top's slow SPEF cut after 9,000 nets         6,416 unannotated drivers, endpoint gaps of
                                             3.8 ns, WNS gaps of 245 to 1178 ps
``bus_out_data[10]`` moved 2.52 um in the    no GDS pin shape or label on the LEF shape, and
top's LEF                                    one GDS pin shape without a LEF pin
``seq_plane_fast.lib`` deleted               listed file missing, three top sessions without
                                             Liberty, the view does not load
One slack line of a sign-off report changed  the report line cannot be read
Comment above the partition's reset bound    the generator stops: no comment above it
removed
Two north pins swapped in a copy of the      ``north order`` and ``north pins`` fail at the
top's placed DEF                             top, ``north pins`` at the partition, ``bus
                                             pins`` with two bus pins swapped
============================================ ================================================

Pin orders
==========

The top's north order, ``flow/pins/seq_top_north.txt``, is now written by
``flow/pins.py`` from the partition's order, plane 0 at the west end, and
the floorplan check holds the top's placed array pins to it (2,432 pins,
order kept). The partition's north order and the bus order are unchanged.

Not done
========

The read-back does not compare the partition copies inside the top's GDS
with the partition's own GDS, and it does not run DRC or LVS on the
delivered GDS. The typical corner is read back like the others, although
sign-off holds no limit there. The checkout made the flow's GDS and
abstract scripts newer than the build, so both GDS files and the top's
views were written again by the flow's own steps from unchanged inputs. The
clock switch bench ran again for its record (three seeds, CLKMUX PASS).
The top's floorplan check with the new north order ran on the placed DEF
of run 030_fixed_mask_signoff, and CI was not run.
