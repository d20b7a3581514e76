.. ==========================================================================
.. 065_regport_handoff.rst : hand-off of the register port change
.. ==========================================================================

=====================================================================
Run 065_regport_handoff: hand-off against release 2.1
=====================================================================

The hand-off of this revision was written from the layouts and sign-off
runs of run 064_regport_signoff with ``make handoff handoff-readback``,
and compared with release 2.1's hand-off by ``make handoff-compare``.

1. Release 2.1 rebuilt
======================

Release 2.1's hand-off was rebuilt in a clone of commit 9ada497 in the work
area, with ``make signoff`` and ``make handoff`` in a clean build folder.
Both configurations gave SIGNOFF PASS with release 2.1's figures (5.891
and 36.681 mW, top setup +0.101 ns), and the top's final DEF is identical
to that of the development build of release 2.1 on this machine. Every own
check of that ``make signoff`` passed.

2. Read-back and comparison
===========================

The read-back listed the 41 files, found both levels' LEF and GDS in
agreement and every Liberty view loadable, and all 36 worst slacks of both
levels in every mode and corner within 0.1 ps of sign-off's.

.. code-block:: text

   layout      seq_plane: outline 783.36 x 653.94 um, 757 pins, 786 pin shapes, 0 faults
   layout      seq_top: outline 3203.52 x 975.24 um, 2766 pins, 2812 pin shapes, 0 faults
   readback.py: build/handoff read back, every figure within 10 ps of sign-off

The comparison with release 2.1's hand-off passed: the same outlines, pins,
pin shapes and pin orders at both levels.

.. code-block:: text

   PASS  seq_plane: outline 783.36 x 653.94 um, 757 pins, 786 pin shapes
   PASS  seq_top: outline 3203.52 x 975.24 um, 2766 pins, 2812 pin shapes
   PASS  pin order seq_plane_north.txt: 608 entries
   PASS  pin order seq_top_bus.txt: 144 entries
   PASS  pin order seq_top_north.txt: 2432 entries

3. Not run
==========

The hand-off of this revision was not built from a clean checkout, and no
sign-off under ``--release`` was run on it: it is not a release.
