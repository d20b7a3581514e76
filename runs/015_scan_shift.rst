.. ==========================================================================
.. 015_scan_shift.rst : scan shift simulation of the partition
.. ==========================================================================

=====================================
Run 015_scan_shift: partition chains
=====================================

``make scan-shift-seq_plane`` was run on the finished partition in
``build/seq_plane/``: ``final.v`` from the finish stage and the chain order
file ``6_stitch.chains`` from the stitch stage, which the finish stage's own
scan check had matched against ``final.def``. The netlist holds 1,943 scan
flip-flops. The chain file agreed with the netlist, and every chain passed
the walking one, the alternating bits and the marker with no bit in error.
The drive outputs stayed at 0 for all 1,952 shift cycles. The run took 2 s.

.. code-block:: text

   PASS  seq_plane listed flops       0 of 1943 not scan cells of build/seq_plane/final.v
   PASS  seq_plane netlist flops      0 of 1943 scan cells on no chain
   chain 0: length 485 measured, 485 in the order file, 0 bit mismatches
   chain 1: length 486 measured, 486 in the order file, 0 bit mismatches
   chain 2: length 486 measured, 486 in the order file, 0 bit mismatches
   chain 3: length 486 measured, 486 in the order file, 0 bit mismatches
   SCAN PASS 4 chains

1. Bad inputs
=============

The check was run on three bad inputs. Each failed, as listed below.

============================================ ================================================= ====
Bad input                                    What stopped                                      Exit
============================================ ================================================= ====
Chain order file with one flop of chain 2    the chain file check, on one scan flop on no       2
left out (485 listed)                        chain, and the simulation, on chain 2 measured
                                             at 486 with 493 bit mismatches
Placed netlist ``5_place.v``, not stitched   the simulation, on no walking one at any           2
                                             ``scan_out`` (248 or 249 mismatches a chain)
``final.v`` with the gate of ``drive[0]``    the simulation, on the held outputs: X before      2
taking 0 in place of ``test_mode``           the first edge, then 1 in 246 later changes
============================================ ================================================= ====

The exits are those of make. ``make checks-selftest`` repeats the first
case. The third case shows that the check of design review finding R18 sees
a drive output that follows its flip-flop during the shift.

2. Top
======

The top is not yet stitched, so ``scan-shift-seq_top`` stops on the missing
``build/seq_top/10_finish.odb``, and the scan shift of the top has not run.
To see the top's testbench and make target work, the target was run on the
placed top netlist ``build/seq_top/5_place.v`` with the finished partition,
and with a made-up chain file that deals the placed top's 1,258 scan
flip-flops to chains 4 to 7. Chains 0 to 3, which pass the four partitions,
measured 1,940, 1,944, 1,944 and 1,944 flops, four times the partition's
chains, with no bit in error, and the drive and pump outputs stayed at 0.
Chains 4 to 7 failed, as expected, because their ports are still tied to 0
and their flops still feed themselves. The format of the top's own chain
order file is assumed to be that of the partition, with chains 0 to 3
allowed to list no flop of the top.

3. Not checked
==============

The netlist was simulated without delays, so hold on the chain links is
left to the timing of the scan shift mode. The capture cycle with
``scan_en`` at 0 was not simulated. A chain link through an inverting cell
would be reported as a failure, because the check expects none.
