.. ==========================================================================
.. 022_whole_signoff.rst : whole sign-off runs of both levels
.. ==========================================================================

==============================================
Run 022_whole_signoff: both levels, all checks
==============================================

Both levels were given to the whole sign-off, the top first
(build/signoff/top_full, from 19:34) and the partition after it
(build/signoff/seq_plane, from 20:10), on the RTL and bench of commit 724ad9c
and the layouts that the flow of commit 340626b builds. The verdicts are
listed below.

=============== ================================== ==================================
Check           seq_plane                          seq_top
=============== ================================== ==================================
function        design, bench, coverage, mutants   design, bench, coverage, mutants
                pass; gatesim fails                pass; gatesim fails
logic           size, equiv, rtl, structure,       size, equiv, rtl, structure,
                crossings pass                     crossings pass
layout          placement, macros, grid, routing,  placement, macros, grid, routing,
                antenna, power, ir pass            antenna, power, ir pass
timing          every check passes                 every check passes
decks           drc, lvs pass                      drc fails, lvs error
project         goals pass, record error           goals pass, levels fails, record error
=============== ================================== ==================================

The report lines of the failing checks follow.

.. code-block:: text

   seq_plane  FAIL gatesim  fails from seed3, ones: seq_regport.sv:283 a_ack_needs_req
   seq_plane  ERROR record  runs/signoff.csv has no row for seq_plane
   seq_top    FAIL gatesim  fails from seed1, seed3: seq_fbc.sv:273 a_first_unit
   seq_top    FAIL drc      3072 of '3.1 metal1_pin_Offgrid' at (3102.55, 372.46) in seq_top and 3069 more
   seq_top    ERROR lvs     inside/seq_plane: nothing shows that this macro is clean
   seq_top    FAIL levels   seq_plane: no run of its own has judged this GDS

The gate-level failures come from the power-up window of the ordered core
reset (run 025_gatesim_power_up). The partition's gate-level result above
predates the bench's reset edge of commit ced7a6c, after which only seed 3
failed. The top's lvs waits for a partition run with no open item, and its
levels check for a partition run on the same GDS that passes. The off-grid
pin markers lie inside the partitions' trim SRAMs, in the kit's own layout,
which the top's run did not take as a black box while the partition had no
run of its own. A rerun of drc, lvs and levels after the partition's run
(run 023_top_decks) found both decks clean at the top, and levels open on
the partition's open items. Every figure of the targets table in the README that names
this run comes from these two reports.
