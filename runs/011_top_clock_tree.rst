.. ==========================================================================
.. 011_top_clock_tree.rst : top clock trees balanced to the partition
.. ==========================================================================

=========================================
Run 011_top_clock_tree: top, clock trees
=========================================

The core and dclk trees were built by ``flow/seq_top/cts.tcl`` on the placed
top of run 005_top_place. The top had no stitched database yet, so a short
script outside the repository loaded the placement database with both
corners and the func_fast constraints, as the cts stage loads its own, and
sourced the tree script. The partition was the finished layout of the flow, whose slow view gives
a clock tree path of 0.94 to 1.43 ns over its slew range. The tree was built
twice, once with that view and once with a copy whose clock tree path is 0,
which makes the script balance to the budget of 1.5 ns. No timing repair
followed. Each tree was then timed flat with the finished partition's
netlist and extraction under all four instances, and the top's parasitics
estimated from placement.

With the view, the script read 0.987 ns at the partition pins' slew of
0.083 ns and needed 0.461 ns of delay on the top trunk. The first delay
cell overshot and was taken out, and four ``sg13g2_buf_2`` stages left the
top's sinks 0.040 ns early. With the budget it needed 0.974 ns, one delay
cell and four buffers. The tree's report at the slow corner read:

.. code-block:: text

   Group                           Sinks   Late min  Insertion     Skew
   core: partition clk pins            4      1.085      1.107    0.077
   core: partition, +0.987 ns          4      2.072      2.094    0.077
   core: top registers               839      1.999      2.086    0.230
   core: gated top registers         217      1.974      2.091    0.258
   core: top SRAMs                     2      1.989      2.029    0.182
   dclk: registers                   202      0.872      0.933    0.113
   osc_fast: mux flops                 5      0.140      0.140    0.014
   osc_lp: mux flops                   5      0.145      0.145    0.014

The tree has 244 buffers and inverters, no clock net drives more than 8
pins, and every mux flip-flop lies within 30 um of its gate. The flat
figures in func_fast are given below. func_lp differed by less than 0.01 ns
in every clock figure.

============================= ================ ================
Figure (func_fast)            Budget, 1.5 ns   View, 0.987 ns
============================= ================ ================
Top sinks, slow insertion     2.705 ns         2.091 ns
Partitions, slow insertion    2.118 to 2.137   2.120 to 2.139
Core skew, slow               0.845 ns         0.306 ns
Core skew, fast               0.373 ns         0.188 ns
Core insertion, slow / fast   2.705 / 1.204    2.139 / 0.976
dclk insertion / skew, slow   0.933 / 0.113    0.933 / 0.113
Gating slack, slow / fast     0.378 / 0.127    0.378 / 0.127
Setup WNS, slow               +0.035 ns        +0.035 ns
Hold WNS, slow / fast         -0.652 / -0.283  -0.643 / -0.274
============================= ================ ================

Balanced to the budget, the top came 0.57 ns after the partitions' 1 ns
tree and the core skew failed its 0.7 ns target. Balanced to the view, every
clock figure met its target at both corners. Every hold failure lies at the
data inputs of the queue and profile SRAMs, about 0.76 ns of hold that the
stage's repair is to fix. The worst setup path is the arbiter's decision
from ``u_pumparb.granted[2]`` to ``u_pumparb.headroom[16]``.

The top's placement predates the finished partition, whose abstract is
11.34 um taller, so these figures are to be taken again on a top laid out
from the finished views. The flat timing was run by ``make -f
flow/timing.mk flat-timing``, with this run's database given as
``FLAT_DATABASE_seq_top`` and the partition's netlist and extraction taken
from a copy of the finished partition's files.
