.. ==========================================================================
.. 037_release_1_0.rst : release 1.0 from a clean checkout
.. ==========================================================================

==========================================
Run 037_release_1_0: release 1.0
==========================================

A fresh clone of commit e72860c, tagged ``v1.0``, ran with an empty build
folder: ``make signoff SIGNOFF_RECORD=--record`` (34 minutes, exit 0),
``make handoff`` (2 minutes, exit 0), ``signoff run --release`` on each
level, ``make handoff-readback`` and ``make correlation``. Each result is
given as it came. The layouts are the same, byte for byte in the final
DEF, as those of runs 035_flow_correlation and 036_top_margin.

Verdicts
========

.. code-block:: text

   make signoff:
   SIGNOFF PASS seq_plane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN seq_top (not signed off): 29 passed; open: gatesim; not applicable: frozen, rebuilt, faults, record
   signoff run --release:
   SIGNOFF PASS seq_plane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL seq_top (not signed off): 30 passed; failed: gatesim; not applicable: frozen, rebuilt, faults

The partition is signed off and released. The top passes every other
check, the levels, goals and record checks included, but gatesim, whose
24 items fail from seed 3 on the synthesized and the final netlist in the
first reset (``plane 0 drive not 0 in the first reset``), as in runs
027_gatesim_fixes and 030_fixed_mask_signoff. The cause is still the
command's: it simulates the partitions' RTL from a random start with no
power-on event. The 'tool:' row in ``signoff/pending`` stands. A release
allows no open item, so the top's release run ends in FAIL on that row
alone, and the top is not signed off. Excerpts of the four reports are in
``runs/excerpts/``.

Figures
=======

The main figures of sign-off are listed below. ``runs/signoff.csv`` holds
them as this run recorded them.

============================ ============ ============ ================
Figure                       seq_plane    seq_top      Limit or goal
============================ ============ ============ ================
Setup slack, slow corner     +0.630 ns    +0.441 ns    0
Hold slack, fast corner      +0.083 ns    +0.096 ns    0
Clock latency, own registers 1.101 ns     2.741 ns     1.5 ns (partition)
Power                        8.23 mW      44.3 mW      none
Static IR drop               0.035%       0.055%       2.0% / 1.0%
Die area                     512,270 um2  3,124,201    512,300 /
                                          um2          3,124,300 um2
Cells, synthesized           7,780        5,955        estimates
Cells, placed                10,983       18,673       estimates
Page verify                  256 cycles   256 cycles   256 cycles
Mutants, all / control       100 / 100%   93.3 / 95%   85 / 70%
============================ ============ ============ ================

The top's surviving mutants are 8 (``u_clkmux.lp_en`` stuck at 1 in the
logic of ``lp_quiet``), 24 (``elapsed_clear`` on ``OP_SENSE``) and 97
(``cfg_valid_q`` without reset). Mutant 8 is new in the draw of this RTL.
Since the core reset synchronizer loads ``rst_n`` (run 034_reset_release),
a core clock edge while ``rst_n`` is low resets the core synchronously, so
the top-level bench, whose resets all fall while the clock runs, no longer
sees the mux's own assertion. The clock switch bench, which would, is not
one of sign-off's benches.

Own checks
==========

The project's own checks passed: both floorplan checks, the scan shift of 4
and 8 chains, the four-state simulation of the RTL and the netlists, the
clock switch bench on seeds 1 to 3, flat timing and the clock tree
targets. Flat timing on sign-off's extraction gave the figures below.

========= ====== ========= ========== ========= ========== ========= ========
Mode      Corner Core ins  Core skew  dclk ins  dclk skew  Setup     Hold
========= ====== ========= ========== ========= ========== ========= ========
func_fast slow   2.986     0.511      0.855     0.111      +0.440    +0.233
func_fast fast   1.253     0.224      0.365     0.065      +2.494    +0.084
func_lp   slow   2.991     0.511      0.855     0.111      +1.727    +0.233
func_lp   fast   1.253     0.224      0.365     0.065      +3.105    +0.084
========= ====== ========= ========== ========= ========== ========= ========

The clock switch simulation of the release, which ``make handoff``
delivers in full as ``clock_switch_record.txt``, is summarized below.
Each seed switches 40 times each way, resets 24 times at random phase, 40
times during switches and 16 times with pulses of 240 to 250 ns, toggles
back six times and applies 32 pulses under 240 ns, recorded only.

============================================== ========== ========== ========== =========
Quantity                                       Seed 1     Seed 2     Seed 3     Limit
============================================== ========== ========== ========== =========
Minimum high or low pulse (ns)                 3.571      3.571      3.571      3.571
Worst restart, to osc_lp / osc_fast (ns)       111.3/94.8 104.1/96.7 109.1/96.1 160
Worst restart after a toggle back (ns)         0.0        0.0        92.5       160
Restart after ``rst_n``, osc_lp (ns)           179.7      179.4      179.7      181
Restart after ``rst_n``, osc_fast (ns)         31.827     31.995     32.067     33
``rst_n`` to core reset, osc_fast (ns)         27.724     28.245     28.559     30
``rst_n`` to core reset, osc_lp (ns)           157.378    158.370    159.690    162
Core reset released while ``rst_n`` is low     0          0          0          0
============================================== ========== ========== ========== =========

On seeds 1 and 2 every select that was toggled back came back before the
mux had started the other oscillator, so the output never left the first
one and the restart reads 0 ns. The restart after ``rst_n`` at osc_lp,
within 1.3 ns of its limit, is four and a half osc_lp periods by
construction, and the limit adds 1 ns for gates.

Hand-off and read-back
======================

``make handoff-readback`` passed. It found 40 files as listed, the LEF and
GDS of both levels in agreement (757 and 2,766 pins), all six Liberty
views loadable, and all 36 worst-slack figures of both levels in every
mode and corner within 0.1 ps of sign-off's, against a tolerance of
10 ps. The top's figures, timed from the delivered netlist, SPEF, Liberty
and SDC at the slow and fast corners, are listed below.

========== ====== ===== ========== ========== =======
Mode       Corner Check Read back  Sign-off   Gap ps
========== ====== ===== ========== ========== =======
func_fast  slow   setup +0.4407    +0.4407    0.0
func_fast  slow   hold  +0.3364    +0.3364    0.0
func_fast  fast   setup +2.5430    +2.5430    0.0
func_fast  fast   hold  +0.0957    +0.0957    0.0
func_lp    slow   setup +1.7601    +1.7601    0.0
func_lp    slow   hold  +0.3358    +0.3358    0.0
func_lp    fast   setup +3.1047    +3.1047    0.0
func_lp    fast   hold  +0.0957    +0.0957    0.0
scan_shift slow   setup +1.2492    +1.2492    0.0
scan_shift slow   hold  +0.2766    +0.2766    0.0
scan_shift fast   setup +3.1047    +3.1047    0.0
scan_shift fast   hold  +0.1005    +0.1005    0.0
========== ====== ===== ========== ========== =======

``make correlation`` passed with every gap within 0.12 ns, and its table is
that of run 035_flow_correlation.
