.. ==========================================================================
.. 044_release_1_1.rst : release 1.1 from a clean checkout
.. ==========================================================================

==========================================
Run 044_release_1_1: release 1.1
==========================================

A fresh clone of commit 4dbc422, tagged ``v1.1``, ran with an empty build
folder: ``make signoff SIGNOFF_RECORD=--record`` (52 minutes, exit 0),
``make handoff`` (2 minutes, exit 0), ``signoff run --release`` on each
level, ``make handoff-readback`` and ``make correlation``. Each result is
given as it came.

Verdicts
========

.. code-block:: text

   make signoff:
   SIGNOFF PASS seq_plane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS seq_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff run --release:
   SIGNOFF PASS seq_plane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS seq_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels are signed off. The top's gate-level runs passed 24 of 24
items, each from seeds 1 to 3 and from all ones, with every partition copy
simulated as the routed partition netlist (run 039_partition_netlists).
The command's files of this run show it: ``gatesim/synth/models.sv`` and
``gatesim/final/models.sv`` include ``build/seq_plane/final.v``, while the
builds of the top's bench, coverage (``coverage/line0``,
``coverage/alone``) and mutants (``mutants/bench0``) list
``rtl/seq_plane.sv`` and include no netlist, and the compiled partition of
the bench holds the RTL's registers (``rate_lp_q``, ``result_write``).
``signoff/pending`` is empty. Excerpts of the four reports are in
``runs/excerpts/``.

Figures
=======

The main figures of sign-off are listed below. ``runs/signoff.csv`` holds
them as this run recorded them.

============================ ============ ============ ================
Figure                       seq_plane    seq_top      Limit or goal
============================ ============ ============ ================
Setup slack, slow corner     +0.630 ns    +0.603 ns    0
Hold slack, fast corner      +0.083 ns    +0.070 ns    0
Clock latency, own registers 1.101 ns     2.802 ns     1.5 ns (partition)
Power                        8.23 mW      44.3 mW      none
Static IR drop               0.035%       0.038%       2.0% / 1.0%
Die area                     512,270 um2  3,124,201    512,300 /
                                          um2          3,124,300 um2
Cells, synthesized           7,780        5,949        estimates
Cells, placed                10,983       18,300       estimates
Page verify                  256 cycles   256 cycles   256 cycles
Mutants, all / control       100 / 100%   96.7 / 95%   85 / 70%
Coverage, lines / branches   99.32 /      99.23 /      90 / 90%
                             99.13%       98.90%
============================ ============ ============ ================

The top's hold slack is that of scan shift at the fast corner. In func_fast
it is +0.076 ns. Both stay above the hand-off margin of +0.05 ns, and both
are lower than in release 1.0 (+0.100 and +0.096 ns), with the tree's one
more balance stage. The top's surviving mutants are 24 (``elapsed_clear``
on ``OP_SENSE``) and 97 (``cfg_valid_q`` without reset), as before. Mutant
8 of release 1.0 is caught (run 038_reset_in_switch).

Own checks
==========

The project's own checks passed: both floorplan checks with the register
file zone and its self-test, the scan shift of 4 and 8 chains, the
four-state simulation of the RTL and the netlists, the clock switch bench
on seeds 1 to 3, flat timing and the clock tree targets. Flat timing on
sign-off's extraction gave the figures below.

========= ====== ========= ========== ========= ========== ========= ========
Mode      Corner Core ins  Core skew  dclk ins  dclk skew  Setup     Hold
========= ====== ========= ========== ========= ========== ========= ========
func_fast slow   3.009     0.515      0.887      0.156     +0.594    +0.233
func_fast fast   1.256     0.233      0.375      0.080     +2.582    +0.079
func_lp   slow   3.009     0.515      0.887      0.156     +2.086    +0.233
func_lp   fast   1.256     0.233      0.375      0.080     +3.109    +0.079
========= ====== ========= ========== ========= ========== ========= ========

The clock switch bench, whose record ``make handoff`` delivers as
``clock_switch_record.txt``, gave the figures below.

============================================== ========== ========== ========== =========
Quantity                                       Seed 1     Seed 2     Seed 3     Limit
============================================== ========== ========== ========== =========
Minimum high or low pulse (ns)                 3.571      3.571      3.571      3.571
Worst restart, to osc_lp / osc_fast (ns)       111.2/93.1 112.0/93.5 110.6/97.1 160
Toggle-backs with the output stopped           8          9          9          at least 1
Worst restart after a toggle-back (ns)         98.9       99.3       99.1       160
Restart after ``rst_n``, osc_lp (ns)           178.3      179.7      179.9      181
Restart after ``rst_n``, osc_fast (ns)         32.003     32.041     32.051     33
``rst_n`` to core reset, osc_fast (ns)         28.418     28.482     28.504     31
``rst_n`` to core reset, osc_lp (ns)           159.773    159.703    159.941    162
The same in a switch, osc_fast (ns)            27.539     30.416     36.542     42
Quiet before the synchronizer output falls     7.14       7.14       7.14       5.10
Core reset released while ``rst_n`` is low     0          0          0          0
============================================== ========== ========== ========== =========

In the top-level testbench the drive outputs reached 0 after 23.5 and
27.4 ns at osc_fast (bound 38 ns), 149.4 ns at osc_lp (169 ns) and 7.1 and
40.0 ns in the two resets inside a switch (49 ns).

Hand-off
========

The read-back found the 40 files as listed, the LEF and GDS of both levels
in agreement (757 and 2,766 pins), every Liberty view loadable and every
delivered SDC free of warnings. All 36 worst slacks of both levels in every
mode and corner agree with sign-off's within 0.1 ps (tolerance 10 ps).
``make correlation`` found every gap between the flow and sign-off within
0.12 ns: hold within 0.025 ns, setup under 2.5 ns of slack within 0.08 ns,
and 0.080 ns at most, the top's setup at the fast corner.

Layouts against release 1.0
===========================

The partition's final DEF is byte-identical to that of release 1.0, since
its netlist and flow are unchanged for it. The top's differs. Its netlist
gained the third flip-flop of the core reset synchronizer (run
043_reset_assertion), and the place stage now keeps synchronizer stages
side by side, the stitch stage keeps every buffer on a port's net and the
tree stage balances to within 0.05 ns. The top's final DEF is the same,
byte for byte, as the layout of run 043_reset_assertion. The run took
88 minutes in all.

Not run
=======

The gate-level runs do not check the reset bounds or that the core reset
falls only with the clock stopped, and no gate-level run covers a reset
inside a switch. The stricter antenna deck was not run on the top's GDS.
