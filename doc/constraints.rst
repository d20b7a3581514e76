.. ==========================================================================
.. constraints.rst : clocks, modes, port budgets and exceptions
.. ==========================================================================

======================================
Array Operation Sequencer: Constraints
======================================

1. Clocks and modes
===================

Each level has one SDC file per mode, which sets the mode and sources the
level's shared file in the same folder. The files are read from the
repository root by synthesis, the layout flow and sign-off alike.

=================== =========================================== ==========================
Level               Mode files                                  Shared file
=================== =========================================== ==========================
``seq_plane``       ``constraints/seq_plane_<mode>.sdc``        ``constraints/seq_plane.sdc``
``seq_top``         ``constraints/seq_top_<mode>.sdc``          ``constraints/seq_top.sdc``
=================== =========================================== ==========================

The clocks of each mode are listed below. Uncertainty is given as setup and
hold, and every clock is created on the port of its own name, except that
the partition's clock port ``clk`` carries ``core_clk``.

========== ============ ========== ========== ========== ==============
Level      Clock        func_fast  func_lp    scan_shift Uncertainty
========== ============ ========== ========== ========== ==============
seq_plane  core_clk     6.25 ns    40 ns      40 ns      0.2 or 1.0 / 0.05 ns
seq_top    osc_fast     6.25 ns    6.25 ns    6.25 ns    0.2 / 0.05 ns
seq_top    osc_lp       40 ns      40 ns      40 ns      1.0 / 0.05 ns
seq_top    dclk         10 ns      10 ns      10 ns      0.3 / 0.05 ns
seq_top    scan_clk                           40 ns      1.0 / 0.05 ns
========== ============ ========== ========== ========== ==============

The setup uncertainty of ``core_clk`` is 0.2 ns at 6.25 ns and 1.0 ns at
40 ns. Releases 1.0 to 1.2 ran ``osc_fast`` at 7.142 ns with the same
uncertainties. Every mode applies a derate of 5% early and late to cell and net
delays. The SRAMs have slow, typical and fast views, so they take the same
5% and not the 10% that a typical-only view would need.

1.1 Rate selection at the top
-----------------------------

Both oscillators run in every mode, and the mux flip-flops keep their own
oscillator in all of them. In func_fast, ``osc_lp`` is stopped at the output
of its AND gate (``u_clkmux.u_gate_lp.u_and/X``) by ``set_sense -type clock
-stop_propagation``, and in func_lp ``osc_fast`` is stopped at
``u_clkmux.u_gate_fast.u_and/X`` in the same way. The core tree then carries
one rate in each functional mode, while the clock-gating checks of both AND
gates stay timed: the enable launched on a falling edge must settle before
the next rising edge of its own oscillator, and must not change before the
falling edge. Case analysis on the enable flip-flops would have left those
checks untimed, so an enable that the tree made late could cut a pulse with
no report.

This was checked in STA on the first synthesized top netlist, with ideal
clocks at the slow corner. In func_fast, 1,056 registers (the core and the
five fast-side mux flip-flops) were clocked by ``osc_fast`` and only the
five low-current mux flip-flops by ``osc_lp``, and the gating checks at
both AND gates were reported, with setup slacks of 3.09 ns and 18.71 ns.
func_lp gave the mirror image. With the ``set_sense`` line left out, every
core register was clocked by both oscillators, and core paths fell under
the crossing bound.

No generated clocks are declared at the mux output, so the optional clocks
``core_fast`` and ``core_lp`` of the specification's limits are not used.
Asynchronous clock groups are not used either.

1.2 Test modes
--------------

``test_mode`` and ``scan_en`` are held by case analysis, at 0 in both
functional modes and at 1 in scan_shift. In scan_shift ``test_mode`` selects
``scan_clk`` at both test muxes, so the core and dclk trees run on it, while
the mux flip-flops stay on the oscillators. Sign-off allows no unconstrained
port, so every port keeps a budget in scan_shift: the north and south ports
take the same fractions of the 40 ns period, and the west ports the same
delays in nanoseconds, on ``scan_clk``.

2. Partition port budgets
=========================

2.1 Budgets
-----------

The partition's budgets are fractions of the core period, so they scale
exactly with it in func_lp and scan_shift. They count from the mean clock
arrival at the partition's registers (``at_mean_arrival``). Every ``-min``
delay is 0, which leaves all hold margin to the partition.

============ ============================================== ===== ======= ===========
Group        Ports                                          Dir   Budget  At 6.25 ns
============ ============================================== ===== ======= ===========
Array        ``sense``                                      in    44.8%   2.80 ns
Array        ``drive``                                      out   40.6%   2.54 ns
Link in      ``op_valid``, ``op_data``, ``cfg_valid``,      in    60.2%   3.76 ns
             ``cfg_we``, ``cfg_sel``, ``cfg_addr``,
             ``cfg_wdata``, ``pump_grant``, ``pump_deny``,
             ``rate_lp``
Link out     ``op_credit``, ``op_ready``, ``st_busy``,      out   60.2%   3.76 ns
             ``st_full``, ``cfg_done``, ``cfg_refused``,
             ``cfg_rdata``
Pump request ``pump_req``, ``pump_phase``, ``pump_trim``    out   80.0%   5.00 ns
Scan         ``scan_in``                                    in    50.0%   3.13 ns
Scan         ``scan_out``                                   out   50.0%   3.13 ns
============ ============================================== ===== ======= ===========

``sense`` and ``drive`` take the top's north budgets unchanged. Their
registers sit at the pins, so about 2.6 ns of the 6.25 ns period is left
inside the partition on either path, after 0.6 ns from pin to register (or
0.9 ns from register through the test AND gate to pin) and the 0.2 ns
uncertainty. The top reaches the partition pins through its own port
buffer and a few micrometres of wire, about 0.2 ns, which that margin
covers. The top times the sum exactly, against the arcs of the
partition's timing view.

2.2 Derivation of the link budgets
----------------------------------

The links run between registers at the partition's pins and the top's
registers in the middle of the strip, with up to about 1.8 mm of wire in
one cycle. The figures below are slow-corner estimates of three kinds.

* Wire: the flow platform's average signal RC (2.07 ohm/um, 0.173 fF/um)
  with sg13g2_buf_4 repeaters every 0.5 to 0.7 mm. The repeater's drive
  (0.13 ns and 1.18 kohm) was read from an STA timing of two such buffers
  with loads of 10 to 200 fF. This gives about 0.55 ns/mm, or 1.03 ns for
  1.8 mm and 1.10 ns with the 5% derate.
* Top logic: an STA timing of the first synthesized top with a timing view
  of the synthesized partition, with ideal clocks and no wires, in
  func_fast. It gives the delay from the top's register to the partition
  pin, and from the partition pin to the top's register.
* Partition register to pin: sg13g2_dfrbpq_1 clock to output, an output
  buffer and the short route to the pin (0.75 ns). Setup at a register is
  0.22 ns, with 0.18 ns more for the scan mux.

The table below derives the budget of a link into the partition. Every
such top output leaves a register with no logic after it. The latest,
``rate_lp``, reached the partition pins 0.68 ns after the clock, with the
pin loads of all four partitions.

============================================================ ========
Part                                                         Time
============================================================ ========
Top register to partition pins, with fan-out                 0.70 ns
1.8 mm of repeated wire with derate                          1.10 ns
Buffering of the fan-out to four partitions                  0.30 ns
Needed outside                                               2.10 ns
Budget outside (input delay)                                 3.76 ns
Pin to register inside, with scan mux and setup              0.60 ns
Setup uncertainty                                            0.20 ns
Left inside of 6.25 ns                                       1.69 ns
============================================================ ========

The table below derives the budget of a status or configuration answer out
of the partition. The top captures each of these in a register with no
logic in front of it.

============================================================ ========
Part                                                         Time
============================================================ ========
Partition register to pin                                    0.75 ns
Setup uncertainty                                            0.20 ns
Left inside of 6.25 ns                                       1.54 ns
1.8 mm of repeated wire with derate                          1.10 ns
Scan mux and setup at the top register                       0.40 ns
Needed outside                                               1.50 ns
Budget outside (output delay)                                3.76 ns
============================================================ ========

The pump request drives the profile SRAM address through the rotating
four-way select in the same cycle, and the release delta in ``u_pumparb``
computes from the raw request. The SRAM's address setup is negative at the
slow corner (-0.2 to -1.3 ns in its Liberty). The table below gives the
pump request path as measured on the routed layouts of the 160 MHz grade
at the slow corner (run 051_grade_layout). The partition keeps 20% of the
period, and the top's paths behind the pin fit the 80% share.

============================================================ ==========
Part                                                         Time
============================================================ ==========
Budget inside (20% of 6.25 ns)                               1.25 ns
Partition slack on its pump outputs                          +0.333 ns
Top: pin to profile SRAM address, with a 0.69 ns hold cell   5.15 ns
Top: profile SRAM address setup                              -0.56 ns
Top: slack of the address path                               +0.479 ns
Top: slack of the pump decision (release delta)              +0.147 ns
Budget outside (output delay, 80.0%)                         5.00 ns
============================================================ ==========

Scan ports get half the period on either side, because the chains pass from
partition to partition through the top with no logic.

3. Top port budgets
===================

The top's budgets are the specification's. North and south budgets are
fractions of the core period, taken on ``osc_fast`` in func_fast and on
``osc_lp`` in func_lp, and west budgets are on ``dclk``. All count from the
mean clock arrival, and every ``-min`` delay is 0.

===================================================== ===== ================ ===========
Ports                                                 Dir   Budget           Clock
===================================================== ===== ================ ===========
``pl<p>_sense``                                       in    44.8%            core
``pl<p>_drive``                                       out   40.6%            core
``pump_ramp``, ``pump_ok``                            in    44.8%            core
``pump_en``, ``pump_route``, ``pump_trim``            out   44.8%            core
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  in    4.5 ns           dclk
``reg_ack``, ``reg_rdata``                            out   4.5 ns           dclk
``bus_in_data``, ``bus_in_ctl``                       in    5.0 ns           dclk
``bus_out_data``, ``bus_out_ctl``                     out   4.0 ns           dclk
``scan_in[6:0]``, ``scan_out[6:0]``                   both  50%              core
``scan_in[7]``, ``scan_out[7]``                       both  50%              dclk
===================================================== ===== ================ ===========

Chain 7 holds the dclk registers, so its scan ports are on ``dclk`` in the
functional modes. In scan_shift every budget is on ``scan_clk``
(Section 1.2).

4. Drivers and loads
====================

Every input, the clock ports included, is driven by sg13g2_buf_4, within
the drive strength of 8 that sign-off allows. A load is the input of a
sg13g2_buf_4 (3.5 fF) and the wire to it at 0.173 fF/um.

========== ======================================== ======== ======================
Level      Ports                                    Load     Reach of the wire
========== ======================================== ======== ======================
seq_plane  ``drive``, ``scan_out``                  10 fF    about 35 um
seq_plane  link and pump outputs                    20 fF    about 95 um
seq_top    every output                             20 fF    about 95 um
========== ======================================== ======== ======================

Timing views of a level are written with the environment variable
``VIEW_SDC`` set. The SDC then leaves out the driver on the clock ports,
which a view would otherwise add to every arc.

5. Exceptions
=============

5.1 Asynchronous inputs and crossings
-------------------------------------

Every crossing and asynchronous input is bounded by ``set_max_delay 6.0
-ignore_clock_latency`` with ``set_false_path -hold``, the specification's
longest bound for the 160 MHz grade (7.0 ns in releases 1.0 to 1.2). The
two crossings of the mux hand-back are held tighter (Section 5.3). There
are no multicycle paths, and the one false path inside a clock is the hold
check of Section 5.4.

========== ============================== ============ ==========================================
Level      From                           To           Crossing
========== ============================== ============ ==========================================
seq_plane  ``rst_n``                      any          Core reset, released by ``u_rstsync``, and
                                                       in scan_shift the test bypass
seq_top    ``osc_sel_lp``                 any          First enable flop of each mux side and
                                                       ``u_sync_sel_lp``
seq_top    ``rst_n``                      any          Mux reset synchronizers, pump output clear,
                                                       core reset and its test bypass, and the
                                                       first stage of ``u_core_rstsync``, which
                                                       loads ``rst_n``
seq_top    ``dclk_rst_n``                 any          ``u_dclk_rstsync`` and its test bypass
seq_top    ``osc_fast``                   ``osc_lp``   Cross-coupled mux enables, and in func_lp
                                                       the quiet flag into the core reset
seq_top    ``osc_lp``                     ``osc_fast`` Cross-coupled mux enables, and in
                                                       func_fast the rate bit and the quiet flag
seq_top    ``dclk``                       core         Request and flush levels, held address
                                                       and data
seq_top    core                           ``dclk``     Done, busy, echo and alive levels, held
                                                       read data
seq_top    ``osc_fast``, ``osc_lp``       ``scan_clk`` In scan_shift, the rate bit and the quiet
                                                       flags
========== ============================== ============ ==========================================

The clock-to-clock bounds name whole clocks. This is safe because in each
mode the only registers of the stopped oscillator are the five flip-flops
of its mux side, which Section 1.1 confirms, and every path between the two
clock trees ends in a synchronizer or carries data held across one. The
synchronizer structure itself is judged by sign-off's crossing check
against the schemes listed in the sign-off configuration.

5.3 Mux hand-back
-----------------

After ``lp_en`` rises, the osc_fast side must withdraw ``fast_give``
before the next rising osc_lp edge, 20 ns later. The round trip takes two
osc_fast periods and both crossings, so the crossings into
``u_clkmux.fast_lp_meta`` and ``u_clkmux.lp_give_meta`` are each bounded
by ``set_max_delay 1.5 -ignore_clock_latency``. At 6.25 ns this leaves
about 4.2 ns of the half osc_lp period once setup and the skew between the
oscillators at the flip-flops are taken off. These bounds came with ECO 1
and are part of the top's SDC from release 2.0 on.

5.4 osc_lp quiet flag
---------------------

In func_lp, ``osc_lp`` clocks both ``u_clkmux.lp_quiet`` and the core reset
synchronizer ``u_core_rstsync``, whose clear pins the flag drives. The flag
falls only while ``lp_en`` is set, which holds the core reset gate, so its
fall never releases the core reset, and its rise asserts it. The removal
check of that path is therefore cut by ``set_false_path -hold`` in func_lp
alone. The clock switch bench asserts that ``lp_en`` is set at every fall
of ``lp_quiet``.

5.2 Case analysis and clock sense
---------------------------------

The only other exceptions are the case analysis on ``test_mode`` and
``scan_en`` (Section 1.2) and the ``set_sense`` lines of the rate selection
(Section 1.1). Each carries its reason in a comment above it.
