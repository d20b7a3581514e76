.. ==========================================================================
.. 008_plane_port_buffers.rst : sign-off's port buffer check
.. ==========================================================================

==================================================
Run 008_plane_port_buffers: buffers at every port
==================================================

The first routed partition on the netlist of run 009_plane_route was given
to sign-off's timing checks alone (slack, electrical and clocks). Slack and
clocks passed, and the electrical check failed on one item:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed, 58 s
           fail port_buffers: 128 ports meet logic with no buffer or pad between: cfg_rdata[0], cfg_rdata[10], cfg_rdata[11], cfg_rdata[12], cfg_rdata[13] and 123 more

A count over the routed DEF gave the same 128 ports. The 96 ``drive``
outputs come from the ``nor2b`` gates that hold them at their safe value
while ``test_mode`` is high. The other 32 outputs (30 of ``cfg_rdata``,
``st_busy`` and ``st_full``) share the net of their flop with logic inside
the partition. No input was listed. Almost all of them met a hold delay
cell at the pin, and ``rst_n``, ``test_mode`` and ``scan_en``, which meet
gates, were not flagged either.

The stitch stage now puts an ``sg13g2_buf_2`` on every port but ``clk``,
after the chains are stitched so that the scan ports are included. The
buffer that the stitch stage had put on each ``scan_out`` was dropped, as
the port buffer takes its place. The results are given below.

=============================== ============== ==============
Quantity (sign-off)             Before         After
=============================== ============== ==============
Electrical items passed         27 of 28       28 of 28
Setup slack, worst              +0.538 ns      +0.631 ns
Hold slack, worst               +0.085 ns      +0.081 ns
Clock skew (sign-off figure)    0.154 ns       0.083 ns
Port buffers added              0              597 in, 155 out
=============================== ============== ==============

The worst setup path is the ``pump_trim`` and ``pump_phase`` outputs, with
80% of the period outside, and the worst hold path ends at the trim SRAM's
data input at the fast corner. Both runs took the partition's three modes
at three corners. The other checks of sign-off were not run here.
