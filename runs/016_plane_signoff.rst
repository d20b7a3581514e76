.. ==========================================================================
.. 016_plane_signoff.rst : whole sign-off run of the routed partition
.. ==========================================================================

=========================================
Run 016_plane_signoff: partition sign-off
=========================================

The layout of run 009_plane_route was given to one whole sign-off run
(``signoff run signoff/seq_plane.toml -j 6``, 17:09 to 17:24). It ended
with SIGNOFF FAIL. Every check of the layout, its timing and its logic
passed, and every failure comes from the bench, the reference model or the
run record. The verdicts are listed below.

============= ========= ==================================================================
Check         Verdict   Figure or cause
============= ========= ==================================================================
lock          pass
size          pass      7,598 logic cells of 32,000 planned
structure     pass
placement     pass      utilisation 58.0%, 11,069 placed cells
macros        pass
grid          pass
routing       pass      0 router violations, 422,063 um of wire, 75,553 vias
antenna       pass
drc           pass      the SRAMs checked as black boxes, density not checked
lvs           pass      the SRAMs checked as black boxes
parasitics    pass
corners       pass      max and min RC as the nominal rules times 1.12 and 0.88
slack         pass      setup +0.631 ns, hold +0.081 ns, worst of 3 modes at 3 corners
clocks        pass      latency 1.067 ns, skew 0.083 ns, port skew 0.033 ns, slew 53 ps
electrical    pass
sdc           pass
constrained   pass
exceptions    pass
equiv         pass      with ``scan_en`` at 0, ``scan_out`` not compared
rtl           pass      99 of 6,224 points on 20,000 random cycles (``u_fbc.group_count_q``)
crossings     pass      ``rst_n`` in scan_shift listed and not verified
design        open      the reference model does not exist yet
bench         open      the bench does not build (see below)
coverage      error     the bench does not build
mutants       error     the bench does not build
gatesim       error     the bench does not build
power         error     the bench does not build
ir            error     the bench does not build
goals         error     ``bench_page_verify_cycles`` not measured
record        error     ``runs/signoff.csv`` has no row for ``seq_plane``
============= ========= ==================================================================

The bench runs the whole top, whose RTL instantiates the 256x48 SRAM of the
pump arbiter, and the partition's configuration has no macro entry for it:

.. code-block:: text

   error run: the bench does not build: %Error-MODMISSING: rtl/seq_sram_256x48.sv:15:3: Cannot find file containing module: 'RM_IHPSG13_1P_256x48_c2_bm_bist' (a macro needs its [[macro]] entry, a pad its corners' extra_lib)

A scratch copy of the configuration with that entry, run for power and ir
alone, built the bench, but the workload failed on the final netlist
(``BENCH FAIL 328.1 ns workload: bus_out_ctl 00, expected 05``), which is the
bench's open item. Power and static drop were therefore not measured. The
crossings check passed with the reset synchronizer's stages in the chains,
and the structure check found no fault in the stitched chains. Equivalence
and the rtl check compare with ``scan_en`` at 0, so the chains themselves
are covered by neither. They are covered by the scan shift simulation of
run 015_scan_shift, which passed on this layout's netlist and chain file.
