.. ==========================================================================
.. 013_flat_timing_checks.rst : clock tree and flat timing checks on bad inputs
.. ==========================================================================

===================================================
Run 013_flat_timing_checks: checks on bad inputs
===================================================

Each check of the top's tree script and of the flat timing was run once on
a deliberately bad input, outside the repository, to see it fail. The flat
timing cases used the tree of run 011_top_clock_tree after a trial repair
outside the cts stage, whose clock figures equal those of run
012_top_flat_timing. The tree cases started from the placement database of
run 005_top_place. The results are listed below.

============================================== ======================================================= ====
Bad input                                      What stopped                                            Exit
============================================== ======================================================= ====
Target tightened to ``core_skew_ns=0.2``       the judgement, on 0.306 ns in func_fast and func_lp     1
Target given as ``core_skew_ns=0.9``           the judgement, which refused to loosen the target       1
Top database missing                           each session, then the judgement on four missing files  2
Figures with ``0.1x6`` for a slack             the judgement, on a value that is not a number          1
Figures without a gating setup check           the judgement, on the missing check of ``u_gate_lp``    1
Figures cut before their end line              the judgement, on the cut file                          1
Figures with a dclk group of 0 sinks           the judgement, on the empty clock group                 1
Partition SPEF cut after 3,000 of 11,117 nets  the judgement, on 26,624 loaded nets without parasitics  1
Buffer on ``osc_fast`` before the mux          the tree script, on a mux flop not clocked through an   1
                                               inverter on ``osc_fast``
Partition view without ``max_clock_tree_path`` the tree script, on the view                            1
``lp_en`` held in the dclk zone, four core     the tree script, with three faults                      1
flops hung on the lp inverter
============================================== ======================================================= ====

In the last case the tree script's report ended with:

.. code-block:: text

   Faults 3
     u_clkmux.lp_en$_DFF_N_ is 1249.9 um from u_clkmux.u_gate_lp.u_and
     clock net _04637_ drives 9 pins
     osc_lp mux flops clocked 1.514 ns after the oscillator edge

The exit of 2 is that of make, after the judgement's own 1. A session that
fails leaves no figures and does not stop make, so every session runs and
the judgement fails on the missing files. The check that keeps the dclk
tree in its zone and the limit of 24 delay stages were not shown to fail,
and neither was a parse of a partition view with a two-dimensional table.
