.. ==========================================================================
.. 007_plane_tree_skew.rst : SRAMs clocked early by the tree builder
.. ==========================================================================

==============================================
Run 007_plane_tree_skew: partition clock skew
==============================================

The partition was taken through the tree, global and detailed routing for
the first time, on a netlist of 1,937 flops synthesized from the RTL of
that time. The tree was built with a skew bound of 0.2 ns and the tree
builder's defaults otherwise. After routing, the flow's report of register
and SRAM clock arrivals at the slow corner, without derates, read:

.. code-block:: text

   0.812         network latency u_engine.u_microcode.u_macro/A_CLK
           1.113 network latency u_if.g_sense[3].captured_q[0]$_DFF_P_/CLK
   0.812   1.113 latency
           0.301 skew

Over the flops alone the spread was 0.118 ns. Both SRAMs were clocked
about 0.18 ns ahead of the earliest flop, because the tree builder spends
skew on timing unless told not to, and an early SRAM clock gives its read
paths more time. The tree builder's own summary still called the tree
balanced, with 264 ps of skew and 36 ps more to come from routing.

This used up the partition's skew budget of 0.3 ns. The tree is now built
with no skew spent on purpose and a skew bound of 0.15 ns, both given as
options of the tree builder in the tool set-up. On the placed design three
trees were compared in the same session first: the builder's defaults, no
skew on purpose between registers alone, and the sinks' insertion delays
ignored. The first two gave the same tree, and the third put 0.815 ns of
skew on the flops. Only the fully balanced tree moved the SRAMs onto the
flops' arrival. The routed results on the same netlist are given below.

============================== ============== ==============
Quantity (routed)              Before         After
============================== ============== ==============
Skew, registers and SRAMs      0.301 ns       0.166 ns
Skew, flops alone              0.118 ns       0.166 ns
Insertion, slow                1.113 ns       1.093 ns
Setup WNS, slow                +0.510 ns      +0.486 ns
Hold WNS, fast                 +0.094 ns      +0.070 ns
============================== ============== ==============

The balanced tree costs 24 ps of setup and of hold, which both stay
positive. Sign-off was not run on the tree of the first row. The stages now
hold the tree to the partition's limits (insertion 1.5 ns, skew 0.3 ns at
the slow corner), so a tree built without these options stops the flow.
