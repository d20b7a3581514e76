.. ==========================================================================
.. 012_top_flat_timing.rst : cts stage of the top and its flat timing
.. ==========================================================================

===========================================
Run 012_top_flat_timing: top, flat timing
===========================================

The cts stage (``flow/cts.tcl``) was run on the top with the tree script of
run 011_top_clock_tree sourced inside it, and the result was timed flat.
Two inputs differed from the flow's. The top had no stitched database, so
the placement database of run 005_top_place stood in for it. The top's
settings have no ``SETUP_MARGIN`` and ``HOLD_MARGIN``, which the stage's
repair reads, so the stage ran from a copy of the flow folder whose top
settings add 0.1 ns for both. The partition was the finished layout, read
from a copy of its views, netlist and extraction.

The tree came out as in run 011_top_clock_tree, four buffers balancing the
top to the view's 0.987 ns. The stage then added 13 buffers for limits, 656
for setup and 1,599 and 636 for hold in its functional and scan shift
passes, and its log passed the flow's check. About 2,000 of the hold
buffers lie on the ``pl<p>_sense`` inputs, which pass straight to the
partitions' sense registers with an input delay of 0 at the mean clock
arrival. They were counted by instance name and not analysed further.

The flat timing then passed every target in both modes and at both
corners:

.. code-block:: text

        Mode  Corner  Core ins  Core skew  dclk ins  dclk skew  Gating  Setup WNS  Setup TNS  Hold WNS  Hold TNS
   func_fast    slow     2.140      0.306     0.933      0.113   0.454      0.511      0.000     0.175     0.000
   func_fast    fast     0.977      0.188     0.414      0.060   0.159      2.220      0.000     0.043     0.000
     func_lp    slow     2.131      0.306     0.933      0.113   0.454      2.744      0.000     0.175     0.000
     func_lp    fast     0.973      0.188     0.414      0.060   0.159      3.111      0.000     0.043     0.000
   FLAT TIMING PASS

Each partition copy's skew was 0.258 to 0.260 ns at the slow corner and
0.121 to 0.124 ns at the fast one, and the top's 0.258 and 0.150 ns. The
outer partitions are clocked about 0.02 ns after the inner two. The gating
checks on both AND gates were reported in every session, the lowest being
the hold check of ``u_gate_lp`` at the fast corner.

The run was repeated with the partition read from a sign-off timing run
on the same partition layout (identical DEF), whose parasitics differ by
corner. The figures with each source are compared below.

============================== ====================== ======================
Figure (func_fast)             Flow's extraction      Sign-off's extraction
============================== ====================== ======================
Core insertion, slow / fast    2.140 / 0.977 ns       2.181 / 0.987 ns
Core skew, slow / fast         0.306 / 0.188 ns       0.347 / 0.198 ns
Setup WNS, slow                +0.511 ns              +0.507 ns
Hold WNS, slow / fast          +0.175 / +0.043 ns     +0.175 / +0.037 ns
============================== ====================== ======================

Both passed. The top's figures rest on placement estimates in either case.

The stage's own tree report gives a skew of 1.162 ns at the slow corner,
because it counts the partitions' clk pins as sinks, and these arrive one
partition tree early by design. The flat figures above are the ones that
hold the targets.
