.. ==========================================================================
.. 010_backend_checks.rst : the back end's checks on bad inputs
.. ==========================================================================

============================================
Run 010_backend_checks: checks on bad inputs
============================================

Each check that the stages after placement add was run once on a
deliberately bad copy of an input, outside the repository, to see it fail.
The good inputs were those of run 009_plane_route. The results are listed
below.

=========================================== ============================================ ====
Bad input                                   What stopped                                 Exit
=========================================== ============================================ ====
Final DEF, one flop's SCD moved to a flop   ``check_scan.py``: chains closed, coverage,  1
of another chain                            balance, chain file
Final DEF, synchronizer first stage also    ``check_scan.py``: the same and              1
feeding a third flop's SCD                  synchronizers
Chain file with two flops swapped           ``check_scan.py``: chain file                1
Settings with the synchronizer stages       stitch stage, before stitching               1
named in reverse
Database before the tree                    macro clock check of the cts and finish      1
                                            stages, on both SRAM clock pins
Settings keeping back 92% of Metal2 and     global route stage, on 53 overflow markers   1
90% of Metal3
Tree built without the tool set-up's        cts stage, on the tree limits (skew 0.665    2
options for balance                         ns against 0.3 ns)
Final database with one flop moved 1.89 um  rule check count of the route and finish     --
off its wires                               stages, 26 markers
Missing report of the rule check            the same count                               --
GDS from settings without the SRAMs         ``gds.py``: no layout for 2 placed cells     1
GDS without the technology LEF              ``gds.py``: 6 of 14 vias without shapes      1
GDS without the allowance for the SRAMs'    ``gds.py``: 4 empty cells                    1
empty cells
=========================================== ============================================ ====

On the first bad DEF the scan check printed:

.. code-block:: text

         scan_in[0]: 0 successors after 100 flops ()
         scan_in[2]: 2 successors after 230 flops (u_engine.slice_q\[0\]$_DFF_PP0_/SCD, u_if.g_group\[2\].bits_q\[15\]$_DFF_PP0_/SCD)
   FAIL  chains closed            4 chains, 1302 flops traced

The moved flop and the missing report were counted in a scratch session
that calls the same procedure as the stages, so no stage exit is given for
them. Without the
technology LEF, KLayout warned only (``Invalid via name: Via1_YY``) and
wrote the GDS. The first version of ``gds.py``, which counted Via1 shapes
over the whole hierarchy, passed that GDS because the cells' own vias were
still there. It now requires every via of the wiring to have shapes.

The repair round of the route stage was run once on a copy of the
constraints with 0.20 ns of hold uncertainty. The extracted design missed
hold by 0.066 ns. The round added 689 hold buffers, redrew 1,454 nets and
ended at +0.011 ns with no marker. With the period cut to 5.9 ns instead,
the round could not mend the microcode SRAM read path and left it at
-0.070 ns, which the stage reports in its figures.

Three checks were not shown to fail on a bad input: the stitch stage's
checks for a scan flop on no chain's clock and for a flop left unstitched,
which no input of the partition, with its one clock, could provoke, and the
views' make rule. The antenna checks were not provoked either.
