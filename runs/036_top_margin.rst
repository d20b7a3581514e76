.. ==========================================================================
.. 036_top_margin.rst : top margins recovered at their causes
.. ==========================================================================

================================================
Run 036_top_margin: the top's margins recovered
================================================

With the fixed-level mask (run 030_fixed_mask_signoff), sign-off read the
top at +0.062 ns setup and +0.026 ns hold. Once the flow timed the top at
sign-off's capacitance (run 035_flow_correlation), the same netlist and
settings gave 47 global routing markers over the profile SRAM and +0.038 ns
setup on the extraction. This run found the causes in the placement and
fixed them in the floorplan, the tree and the partition's repair.

1. Register file read path
==========================

The worst path ran from ``u_regfile.ldd1[2]`` at x = 2735 um to
``u_regfile.acc_rdata[2]`` at x = 670 um, through buf_1 and inv_1 repair
cells that also drove the load window's broadcast to the planes
(``cfg_wdata``). The placement held the read data registers of all four
planes (``g_rdata[p].captured``, plane 0's too) at x = 2610 to 2860 um,
together with the load window and the read multiplexer, beside the
arbiter's profile registers. The state machine and the read data register
stayed at x = 1000 um and 700 um, so each of their bits crossed the strip
twice. Of the 688 nets that crossed the line x = 1886 um over the profile
SRAM, where the 47 markers lay, 544 were driven by repair buffers.

The register file's 276 registers now stand in a zone over the queue SRAM,
x = 800 to 1500 um of the core, which stops four rows (15.12 um) under the
partitions' halo to leave the partition clock trunk its row. The placer keeps other cells out of a zone,
so the clock buffers that clock only its registers join its group once the
tree is built. Left outside, they stood in the rows above it, and the
zone's leaf nets grew by 0.3 ns from placement to global routing
(skew 0.729 ns at the global route against the 0.7 ns limit).

2. SRAM pin edge
================

With the zone, one to three markers remained, at the pin edge of the strip
SRAMs. Their 0.26 um pins, 126.34 um up, lay in a row of 7.2 um global
routing cells whose vertical edges are mostly over the SRAM and keep one or
two tracks. Both SRAMs are now lifted by one row (3.78 um). The pins'
middle is then 0.39 um above a cell boundary and the pins stay on the
Metal3 tracks. A lift of 3.36 um left the middle 0.03 um under the
boundary and one marker in place.

3. Array port hold
==================

The top's sense ports reach the partition's sense registers through the
long clock trunk and its derates, so their hold window at the top was
0.06 ns narrower than at the partition's own pins. In scan shift, whose
port budgets follow scan_clk's mean over the dclk registers too, sign-off
read -0.006 ns on them. Centring the window 0.06 or 0.08 ns towards the
drive side took the top's sinks 0.152 ns late against the partitions'
registers, over the 0.15 ns balance limit. The partition's repair now pads
the hold of its sense inputs by 0.08 ns, with the delivered constraints
unchanged, and the top's window at the fast corner is 0.31 ns wide against
0.23 ns. After centring, the tree adds buffer stages while its sinks lead
the partitions' registers by more than the limit.

4. Result
=========

``signoff run --only slack`` on the layouts of commit 44af9d9 gave the
figures below.

============================= ====================== ======================
Figure                        Run 030                This run
============================= ====================== ======================
Setup, slow corner            +0.062 ns              +0.441 ns
Worst setup path              ldd1[2] to acc_rdata   acc_addr[0] to
                                                     acc_rdata[9]
Hold, fast corner             +0.026 ns              +0.096 ns
Worst hold path               ldd2[11] to profile    reg_wdata[9] to
                              SRAM input             held_wdata[9] (dclk)
Sense port hold, scan shift   not read               +0.100 ns
Global route overflow         0 (47 once scaled)     0
Top cell area                 217,661 um2            226,655 um2
Placed cells, top             17,744                 18,673
============================= ====================== ======================

The worst hold in every mode and corner is +0.096 ns, and the worst setup
at the slow corner +0.441 ns, above run 028_clean_signoff's +0.347 and
+0.064 ns. The partition's own figures are those of run 035.

Not kept: a region of the inclusive type, which changed nothing, since
the placer keeps every other cell out of a region whatever its type; a
zone up to the
partition halo, which moved the partition trunk and the clock mux's flops
out of place; and the placer's routability mode, which gave the same
placement.
