.. ==========================================================================
.. 021_top_backend_checks.rst : the top's back-end checks on bad inputs
.. ==========================================================================

=================================================
Run 021_top_backend_checks: top, checks that fail
=================================================

Each check that the top's back end added was given one bad input and seen
to fail, with the reason that it was written for. The cases ran on copies of
the flow folder and of the layout of run 018_top_route outside the
repository, so that neither was changed. The stages ran in their own
sessions as the flow runs them, with four threads. The cases and the first
line of each failure are listed below.

===== ================================ ===================================== ==================================================
Case  Check                            Bad input                             Failure
===== ================================ ===================================== ==================================================
A     chains through the partitions,   settings naming ``u_plane1`` before   partition chain 0 reaches u_plane0/scan_in[0]
      stitch stage                     ``u_plane0``                          where u_plane1/scan_in[0] was expected
B     chains through the partitions,   final DEF with chains 0 and 1         scan_in[0]: reaches u_plane1/scan_in[1] after
      ``flow/check_scan.py``           crossed at ``u_plane1``               u_plane0, not u_plane1/scan_in[0]
C     chain link polarity,             final DEF with one buffer of a chain  u_regfile.st_busy_q[0]/SCD is reached through
      ``flow/check_scan.py``           link drawn as an inverter             1 inverters
D     band rows,                       placed DEF without one band row       band rows: 7 rows over the partitions
      ``flow/check_floorplan.py``
E     tree limits by clock, every      core skew limit cut to 0.3 ns         osc_fast at slow: insertion 2.929 ns and skew
      stage from the tree on                                                 0.414 ns, limits 5.100 and 0.300 ns
F     array port hold after the        least hold slack raised to 0.5 ns     array sense hold slack 0.322 ns at slow; ...
      balance, tree script                                                   array drive hold slack 0.101 ns at fast
G     offset of the top's sinks,       offset limit cut to 0.01 ns           top sinks 0.081 ns off the partitions'
      tree script                                                            registers at slow; ... 0.047 ns at fast
H     partition view's clock tree      a table that the view does not hold   clock pin of seq_plane has no
      path                             (``typ_clock_tree_path``)             typ_clock_tree_path
===== ================================ ===================================== ==================================================

Every case exited with an error. The stitch and cts stages of cases A, F
and G stopped before they saved a database. In case H the same session read the view's ``min_clock_tree_path`` first,
0.370 ns at 0.03 ns of slew at the fast corner, before the bad request.

The check in the tree script that every array pin reaches its port through
one buffer was not given a bad input. Neither was the lifting of the band's
soft blockage before the port buffers go in, nor the dont_touch of the port
buffers, which are settings and not checks.
