.. ==========================================================================
.. 034_reset_release.rst : core reset released only after rst_n rises
.. ==========================================================================

==================================================
Run 034_reset_release: release of the core reset
==================================================

The clock switch bench of run 033_noticed_items failed on a reset that falls
while a switch to osc_lp starts the osc_lp side. The side starts after the
fall, its quiet flag falls, the input of the core reset synchronizer rises
again, and two osc_lp pulses released the core while ``rst_n`` was still
low (review finding L4).

Fix
===

The core reset synchronizer ``seq_rstsync`` has a new input ``release_n``,
the value that its first stage loads. The top ties it to ``rst_n`` for the
core reset and to 1 for the dclk reset, and the partition ties it to 1, so
that only the core reset changes. While ``rst_n`` is low the first stage
loads 0, and the synchronizer stays asserted when its input rises. When
``rst_n`` rises, the input and the value rise together, which is the
release of any such synchronizer. This is an RTL change after the freeze,
for a failing test. ``rst_n`` to the first stage is a new path of the
reset's existing crossing, bounded by the same maximum delay.

Result
======

``make clkmux`` passed for seeds 1 to 3 with the fixed RTL. The figures are
listed below.

============================================== ========== ========== ========== =========
Quantity                                       Seed 1     Seed 2     Seed 3     Limit
============================================== ========== ========== ========== =========
Core reset released while ``rst_n`` is low     0          0          0          0
Core reset input released while ``rst_n`` low  11         12         6          -
``rst_n`` to core reset, osc_fast (ns)         27.724     28.245     28.559     30
``rst_n`` to core reset, osc_lp (ns)           157.378    158.370    159.690    162
In a switch, osc_fast rate (ns)                35.930     37.626     35.967     40
In a switch, osc_lp rate (ns)                  155.663    157.298    157.075    162
============================================== ========== ========== ========== =========

The top's testbench passed all eleven runs in Verilator on the fixed RTL.
Review finding L4 is closed by this run for the release order. The longer
assertion delay during a switch stays as the interface document states it.
