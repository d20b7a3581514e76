.. ==========================================================================
.. 027_gatesim_fixes.rst : gate-level runs and top scan shift
.. ==========================================================================

===================================================
Run 027_gatesim_fixes: gate-level runs and top scan
===================================================

Gate-level runs alone (``signoff run --only gatesim``) on the routed
databases of run 022_whole_signoff showed three causes of failure.

The first was the power-up window of run 025_gatesim_power_up, in which the
clock mux passes a few core edges to registers that still hold their
power-up state and an RTL assertion fires. An RTL variant in which every unit
held its assertions off until its own reset had acted passed the partition's
runs from every start. The same window is now covered in the testbench
instead, which turns the design's assertions off at time 0 and on once the
first reset has been released, so that the RTL is unchanged since the
freeze.

The second was new. The ``testmode`` run failed on both routed netlists from
every start, the all-ones start included:

.. code-block:: text

   BENCH FAIL 31189.6 ns testmode: bus_out_data 377da8c5a2fe2c8d, expected 1d8c0b1c3c0bb144
   %Error: seq_dispatch.sv:138: Assertion failed in seq_top_tb.dut.u_dispatch.g_check[0].a_credit_overflow

In a scanned netlist ``scan_en`` shifts every register, the bus stages and
the credit counters included, while the RTL ignores it. The bench compared
the bus during the shift and kept the assertions on. It now skips the bus
comparison on shift edges, holds the design's assertions off from the start
of the shift until both resets have acted, and asserts both resets before
``test_mode`` falls, so that the shifted state never reaches an output. The
integration notes state that sequence.

The third is the command's own. At the top the partitions are simulated as
their RTL, and from seed 3 the partition's reset synchronizer starts
asserted. No edge ever reaches its asynchronous reset, so the drive registers,
whose group clocks are stopped, keep their random values through the first
reset (``plane 0 drive not 0 in the first reset``, 11 items of the top's
synthesized netlist). The netlist models of the command add a power-on
event for exactly this case, the RTL has none, and silicon clears the
registers by level. The item stands in signoff/pending as a 'tool:' row, and
the four-state simulation from X, in which the same reset net falls from X
to 0, stands in.

The scan chain check read the top's chain headings by the stitch's own
numbers (0 to 3) and now reads them by their ``scan_in`` port (4 to 7). The
top's scan shift simulation (``make scan-shift-seq_top``) then passed:

.. code-block:: text

   chain 0: length 1940 measured, 1940 in the order file, 0 bit mismatches
   chain 4: length 352 measured, 352 in the order file, 0 bit mismatches
   chain 7: length 202 measured, 202 in the order file, 0 bit mismatches
   SCAN PASS 8 chains

The results before and after are listed below.

============================== ================================== ==================
Items                          Before                             After
============================== ================================== ==================
partition, 22 runs             22 fail (seed 3 or testmode)       22 pass
top, routed netlist, 11 runs   11 fail (seeds 1 and 3, testmode)  11 pass
top, synthesized, 11 runs      11 fail (seeds 1 and 3)            11 fail (seed 3,
                                                                  tool row)
top scan shift                 not run                            8 chains pass
============================== ================================== ==================

Not run here: the whole sign-off of either level, which run 028 repeats from
a clean checkout.
