.. ==========================================================================
.. integration.rst : notes for chip integration
.. ==========================================================================

========================================
Array Operation Sequencer: Integration
========================================

1. Hand-off views
=================

The block is delivered as the top ``seq_top`` with its four partitions
already placed inside it. The Makefile builds the views below from the
repository. None of them is committed, since each is rebuilt from the
sources.

=================== ================================================ ===============
View                Content                                          Levels
=================== ================================================ ===============
GDS                 Layout, partitions merged into the top           seq_plane, seq_top
LEF                 Abstract with pins, obstructions and supplies    seq_plane, seq_top
Liberty             Timing view at the slow, typical and fast corner seq_plane, seq_top
Netlist             Final Verilog netlist                            seq_plane, seq_top
SPEF                Parasitics at each corner                        seq_plane, seq_top
SDC                 Constraints of func_fast, func_lp and scan_shift seq_plane, seq_top
Pin order           North edge and pass-through edge orders          seq_plane, seq_top
=================== ================================================ ===============

2. Clocks
=========

osc_fast and osc_lp enter on the south edge and must both run until a switch
of ``osc_sel_lp`` has completed, which CLKSTAT bit 2 shows. The oscillator
that runs must keep running for four of its cycles after ``rst_n`` falls,
because the mux stops the core clock before the core reset is applied. At
power-up both oscillators must run for four of their cycles with ``rst_n``
low, since the mux flip-flops take their state from the synchronized reset.
dclk enters on the west edge and is asynchronous to both oscillators.
scan_clk is used only with ``test_mode`` at 1.

3. Resets
=========

``rst_n`` and ``dclk_rst_n`` may be asserted at any time without regard to
their clocks, and each may be asserted alone. ``rst_n`` must stay low for at
least 240 ns, so that the ordered core reset has asserted before it rises.
After test mode both resets are asserted while ``test_mode`` is still 1 and
released after it has fallen, because shifting leaves every scanned register
in an arbitrary state. After a dclk reset the register
port waits for its flush to complete before it acknowledges a new access, so
the I/O block may raise a request in the first cycle after the reset and
simply waits for its acknowledge. SRAM contents survive a core reset, so the
microcode, trim and profile tables need to be loaded only at power-on.

4. Edges and neighbours
=======================

Each plane's sense and drive pins lie on the north edge directly over its
partition, in the order given by the pin order file. The pass-through bus
enters on the west edge and leaves on the east edge, in the order of its pin
file, and passes exactly two dclk register stages. The I/O block counts on
that latency. The pump and regulator pins lie on the south edge. The bus,
the clock spine and the grant nets share the southern strip, and nothing of
the neighbouring blocks may route over the partitions.

5. Power
========

The top's grid is on TopMetal2 and the block is fed from it. The static drop
limit of 3% per rail is shared as 1.0% at the top and 2.0% inside each
partition, so the supply at the block's TopMetal2 pins must be within the
chip's own share of the remaining budget.
