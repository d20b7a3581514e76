.. ==========================================================================
.. 030_fixed_mask_signoff.rst : sign-off with the fixed-level mask
.. ==========================================================================

======================================================
Run 030_fixed_mask_signoff: sign-off of the fixed mask
======================================================

``make signoff SIGNOFF_RECORD=--record`` and then ``make handoff`` ran on a
fresh clone of commit d41685f, which holds the fixed-level mask of review
finding L1 and the top's layout settings of run 029_fixed_mask_layout, with
an empty build folder. Both ended with exit 0 after 45 minutes.

.. code-block:: text

   SIGNOFF PASS seq_plane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN seq_top (not signed off): 29 passed; open: gatesim; not applicable: frozen, rebuilt, faults, record

The partition's layout is the same as in run 028_clean_signoff, since its
netlist did not change. The top's only open item is still the 'tool:' row
of run 027_gatesim_fixes, now on 22 items: from seed 3 the command starts
the partitions' RTL reset synchronizer asserted, with no power-on event, on
the routed netlist as well as the synthesized one, and the drive registers
keep their random values through the first reset. runs/signoff.csv holds
this run's figures.

============================ ============ ============ ============ ==================
Figure                       seq_plane    seq_top      seq_top,     Limit
                                                       run 028
============================ ============ ============ ============ ==================
Setup slack, slow corner     +0.631 ns    +0.062 ns    +0.347 ns    0
Hold slack, fast corner      +0.081 ns    +0.026 ns    +0.064 ns    0
Clock latency, own registers 1.067 ns     2.687 ns     2.878 ns     1.5 ns (partition)
Power                        8.27 mW      44.4 mW      44.0 mW      none
Static IR drop               0.035%       0.060%       0.042%       2.0% / 1.0%
Cells, synthesized           7,780        5,945        5,710        estimates
Cells, placed                11,069       17,744       16,968       estimates
Mutants, all / control       100 / 100%   96.7 / 95%   96.7 / 95%   85 / 70%
============================ ============ ============ ============ ==================

The top's setup margin fell from +0.347 ns to +0.062 ns, and its hold
margin at the fast corner from +0.064 ns to +0.026 ns. Both are positive at
every corner and mode, but little is left for a later change at the top.

The project's own checks passed: the floorplan checks of both levels, the
scan shift of 4 and 8 chains, the four-state simulation (RTL and netlists, 3
seeds, both rates), the clock switch bench and flat timing. The clock
switch bench gave a minimum pulse of 3.571 ns and a longest restart after a
switch of 112.7 ns against 160 ns. Flat timing on the sign-off's extraction
is listed below.

========= ====== ========= ========== ========= ========== ========= ========
Mode      Corner Core ins  Core skew  dclk ins  dclk skew  Setup     Hold
========= ====== ========= ========== ========= ========== ========= ========
func_fast slow   2.915     0.390      0.965      0.113     +0.045    +0.134
func_fast fast   1.336     0.284      0.405      0.057     +2.480    +0.026
func_lp   slow   2.903     0.389      0.965      0.113     +1.822    +0.134
func_lp   fast   1.331     0.284      0.405      0.057     +3.118    +0.026
========= ====== ========= ========== ========= ========== ========= ========

The worst flat setup path is the top's own LDD1 to read data path of run
029_fixed_mask_layout, +0.045 ns here against +0.062 ns in the sign-off's
own timing; the difference was not traced. The worst flat hold path is an
LDD2 bit into the profile SRAM's data input at the fast corner (+0.026 ns).
Not run here: CI, which runs on its own checkout.
