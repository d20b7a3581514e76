.. ==========================================================================
.. 006_flow_checks.rst : the flow's checks on bad inputs
.. ==========================================================================

==========================================
Run 006_flow_checks: checks on bad inputs
==========================================

Each check of the flow was run once on a deliberately bad copy of an input,
outside the repository, to see it fail. The results are listed below.

========================================= ==================================================== ====
Bad input                                 What stopped                                         Exit
========================================= ==================================================== ====
Both SRAMs at the south-west corner       the macro placement, which refused the overlap       1
Trim SRAM unfixed, off grid, out of core  the flow's macro check, on all three counts           1
``drives*`` for ``drive*`` in a set_load  the log check, on ``port 'drives*' not found``        1
Output delays of ``drive`` removed        the constraints check, on 96 untimed endpoints       1
First top grid (run 002_top_grid)         check_power_grid, on VDD in two parts                1
Partition DEF, microcode SRAM turned to N check_floorplan.py, on the SRAM's orientation        1
========================================= ==================================================== ====

On the turned DEF the floorplan check printed:

.. code-block:: text

   FAIL  orientation u_microcode  RM_IHPSG13_1P_256x32_c2_bm_bist FIXED N at (4.80, 7.56)
   check_floorplan.py: seq_plane: 1 checks failed

The other fifteen checks passed on that DEF. The stage for an illegal cell
placement was not shown to fail on a bad input.
