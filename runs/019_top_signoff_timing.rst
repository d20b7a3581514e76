.. ==========================================================================
.. 019_top_signoff_timing.rst : sign-off timing groups of the routed top
.. ==========================================================================

==============================================
Run 019_top_signoff_timing: top, timing groups
==============================================

The routed top was given to sign-off's timing groups alone (``signoff run
signoff/seq_top.toml -j 8 --only slack,electrical,clocks,sdc,constrained
--out build/signoff/top_timing``), four times as the layout of run
018_top_route took shape. Each run took 15 minutes, most of it in the
clocks check. The partition is timed by its Liberty views as given. The
results are compared below.

========================= ============= ============= ============= =============
Check                     First layout  Band          Kept buffers  Final
========================= ============= ============= ============= =============
slack                     fail          pass          pass          pass
electrical                fail          fail          pass          pass
clocks                    pass          pass          pass          pass
sdc                       pass          pass          pass          pass
constrained               pass          pass          pass          pass
Setup slack, worst        -0.199 ns     +0.501 ns     +0.313 ns     +0.347 ns
Hold slack, worst         not read      +0.070 ns     +0.062 ns     +0.064 ns
========================= ============= ============= ============= =============

The first layout had no buffers on the array ports, whose nets ran 7.56 um
from the die edge to the partition pins with no row near them. Sign-off
counts a partition pin as logic:

.. code-block:: text

   fail port_buffers: 2432 ports meet logic with no buffer or pad between: pl0_drive[0],
        pl0_drive[10], pl0_drive[11], pl0_drive[12], pl0_drive[13] and 2427 more
   fail setup/func_fast/slow_1p08V_125C: -0.19937 ns (at least 0), u_regfile.ldd1[12]$_DFFE_PP0P_/Q
        to u_regfile.acc_rdata[12]$_DFFE_PP_/D; 3 of 5026 endpoints miss, by 0.2405 ns in all

The flow's own extraction gave the same setup path +0.329 ns. On it, two
inverters that repair had added drive 202 and 207 fF (about 1 mm each) with
1.26 ns of slew, and a NAND3 drives another 76 fF, so the path is mostly
wire. Sign-off's maximum RC, 1.12 times the flow's R and C, took 0.53 ns
from it. The band of port buffer rows and a setup margin of 0.4 ns went in
(run 018_top_route).

The second layout failed two items of the electrical check:

.. code-block:: text

   fail capacitance/func_fast/slow_1p08V_125C: 1 pins over; worst rebuffer3126/X 319.7 fF (at most 300)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: dclk_rst_n

``rebuffer3126`` is an ``sg13g2_buf_1`` that repair had put on a 1.8 mm
net before the clock tree, within the limit on the flow's wires. The buffer of
``dclk_rst_n`` was in place after the stitch stage and gone after global
route, where repair rebuffered the net behind it. The top's repair now keeps
15% of each capacitance limit, and its port buffers are kept dont_touch.

The third layout passed every item, with 4,600 hold buffers. The final
layout, with the array nets kept from repair and 607 hold buffers, passed
again. Its worst setup path is the register port's access address into the
register file's read data, and its worst hold path an input of the profile
SRAM at the fast corner. The registers on port paths lay within 0.095 ns of
the core clock's mean arrival in the functional modes. In scan_shift the
dclk registers lie 0.84 ns before the mean of ``scan_clk`` at the slow
corner, within the 1.2 ns allowed, because both trees run on ``scan_clk``
there and the dclk tree is the shorter.

The hold of the array ports is not listed by sign-off on its own, so it
comes from the flow's timing of the same layout: +0.114 ns for the sense
inputs and +0.096 ns for the drive outputs at the fast corner. The flow
times that corner with the nominal rules and sign-off with minimum RC. The
checks of the other groups were left to the whole run (run
022_whole_signoff).
