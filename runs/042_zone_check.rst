.. ==========================================================================
.. 042_zone_check.rst : register file zone in the floorplan check
.. ==========================================================================

==============================================
Run 042_zone_check: register file zone checked
==============================================

The register file zone of run 036_top_margin keeps the top's setup margin,
but the floorplan check did not read it, and CI placed only the partition.

1. Check
========

``flow/check_floorplan.py`` now holds the top's placement to the zone of
the settings (``REGFILE_ZONE_X``, ``REGFILE_ZONE_GAP``,
``REGFILE_ZONE_CELLS``). Every cell of ``u_regfile`` must lie inside it, and
no other cell of the synthesized netlist may overlap it. A synthesized cell
is one present in the database before placement. The place stage's repair
buffers are left out, since they follow their nets: 143 of them stand in
the zone in the release layout (141 ``rebuffer``, 2 ``max_length``).

On the top's placement of the release layouts (commit e646036) the check
passed:

.. code-block:: text

   PASS  register file zone       276 register file cells, 0 outside x 805 to 1505 um, y to 254.52 um, 0 other synthesized cells inside

2. Bad inputs
=============

``make zone-selftest`` writes two copies of the placed DEF and requires the
zone to fail on both. The run on the release placement gave:

.. code-block:: text

   FAIL  register file zone       276 register file cells, 1 outside x 805 to 1505 um, y to 254.52 um, 0 other synthesized cells inside: u_regfile.acc_finish$_DFF_PP0_
   FAIL  register file zone       276 register file cells, 0 outside x 805 to 1505 um, y to 254.52 um, 1 other synthesized cells inside: u_pumparb.budget\[0\]$_DFFE_PP0P_
   zone-selftest: the register file zone failed on both bad placements

In the first copy a register file flop stands at (400, 100) um, west of the
zone. In the second an arbiter flop stands at (1100, 100) um, inside it.
The second copy also fails the scan check, which the self-test does not
read.

3. CI
=====

CI now lays out the partition to the end at four threads, writes its views,
places the top on them and runs the top's floorplan check and the
self-test. A first attempt placed the top on views of the placed
partition, which have neither tree nor chains. The top's floorplan stage
then stopped on its untimed ``scan_out`` ports, and views of the stitched
partition left 19 repair buffers in the band over the partitions, which
fails the channel check. Neither is the release condition. The partition's
layout and the top's placement add about two minutes to CI.

4. Not checked
==============

The check reads the placement only. The final layout, where clock buffers
and hold cells of the zone's nets also stand in it, is not held to the
zone.
