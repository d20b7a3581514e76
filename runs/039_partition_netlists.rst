.. ==========================================================================
.. 039_partition_netlists.rst : top gate-level runs on partition netlists
.. ==========================================================================

=========================================================
Run 039_partition_netlists: gate-level runs of the top
=========================================================

Up to release 1.0 the top's gate-level runs simulated each partition as its
RTL, from random starts. From seed 3 the partition's reset synchronizer
started asserted, no edge reached the asynchronous reset of the drive
registers behind stopped group clocks, and all 24 items failed in the first
reset (runs 027_gatesim_fixes, 037_release_1_0). The item stood as a
'tool:' row in ``signoff/pending``.

Change
======

The partition's entry under the top's macros now names a model, the routed
partition netlist ``$plane_views/final.v`` (``build/seq_plane/final.v``).
``signoff validate`` accepts the key. The gate-level runs alone were run on
the release layouts (commit e646036 plus this change):

.. code-block:: text

   signoff run signoff/seq_top.toml --only gatesim --out build/signoff/top_gatesim_model
   PASS  gatesim      24 of 24 items passed, 281 s
         note: nothing fails under the pending row seq_top:gatesim in signoff 1.6d: remove the row if its fault is mended

Each of the 24 items (12 bench runs on the top's synthesized netlist and 12
on its final netlist) passed from seeds 1 to 3 and from all ones, 96 runs
in all. The 'tool:' row was then removed, which leaves ``signoff/pending``
empty.

Which netlist ran
=================

The command's own files show the netlist that each copy ran:

* ``gatesim/synth/models.sv`` and ``gatesim/final/models.sv`` include
  ``/work/main/build/seq_plane/final.v`` among the cell and SRAM models.
* The simulator's command line for both netlists lists ``models.sv``
  ahead of the RTL files, ``rtl/seq_plane.sv`` among them, with duplicate
  module declarations allowed. The first declaration of ``seq_plane`` is the
  one built.
* The compiled ``seq_plane`` class of both builds holds the netlist's nets
  (``_00056_`` and the like, which occur in ``final.v`` and not in the
  RTL). There is one module, so all four copies ran the netlist.

``final.v`` is written by the finish stage from the same database as
``final.gds``, which the top's macro entry names for its layout checks,
and as the three Liberty views, whose stamp holds that database's hash. A
one-off comparison of ``final.v`` with ``final.def`` found the same 29,007
instances with the same cells (SHA-256 of ``final.v``
``f31d4a25...``, of ``final.gds`` ``9a6baed7...``).

The bench, coverage and mutants of the top still build from the RTL file
list of the top's design description, without the macro model, and run the
partition as its RTL (run 044_release_1_1 shows this from the command's
logs). The testbench's first-reset check is unchanged, and so is the
design.

Not done
========

The partition's own gate-level runs already used its netlists and are
unchanged. The four-state simulation from X (``make fourstate``,
``fourstate-netlist``) still runs and is kept as the check of the reset by
level.
