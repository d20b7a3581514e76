.. ==========================================================================
.. 040_hold_sessions.rst : top hold in one- and two-corner sessions
.. ==========================================================================

=============================================
Run 040_hold_sessions: hold by loaded corners
=============================================

After its round of repair the top's route stage printed +0.107 ns as its
worst hold over func_fast and scan shift. On the same layout ``make
correlation`` read +0.083 ns in scan shift at the fast corner, and
sign-off +0.1005 ns (run 037_release_1_0). The release databases were
timed again in two kinds of session with the flow's own procedures, the
same scaled extraction and the scan shift constraints. One kind loads the
slow and fast corners as the route stage does, the other the fast corner
alone as ``make correlation`` does. No layout stage was rerun and no flow
file was changed.

Cause
=====

Both sessions find the same worst path at the fast corner, from
``pl1_sense[55]`` to ``u_plane1/sense[55]``, and differ only in the
register that its input budget counts from. The constraints set each port
budget with ``-reference_pin`` at the register nearest the tree's mean
arrival (``at_mean_arrival``), so the minimum input delay of 0 ns launches
the data at that register's early clock arrival. Each candidate is ranked
by its largest distance from the mean over the corners that the session
has loaded. The mean itself is taken per corner, and at the fast corner
it is 1.0699 ns in both sessions.

With the fast corner alone, the clock pin of the profile SRAM
(``u_pumparb.u_profile.u_macro/A_CLK``) lies 0.030 ns from the mean and
is chosen. At the slow corner the same pin lies 0.099 ns from the mean, so
the two-corner session chooses ``u_opq.write_data[13]`` instead, which
lies 0.085 ns from the slow mean and 0.055 ns from the fast one. At the
fast corner that register is clocked 0.0238 ns later than the SRAM, and
the hold slack reads 0.0238 ns higher. The distances and arrivals of the
candidates are listed below.

====================================== ========= ========= ==========
Reference candidate                    Slow (ns) Fast (ns) Early (ns)
====================================== ========= ========= ==========
``u_pumparb.u_profile.u_macro/A_CLK``  0.0989    0.0295    1.0444
``u_opq.write_data[13]``               0.0846    0.0546    1.0682
``u_opq.drop_count[39]``               0.1240    0.0485    1.0624
====================================== ========= ========= ==========

The distances run from the mean of each corner to the midpoint of the
register's early and late arrival, and the last column is the early
arrival at the fast corner. Nothing else in the path differs between the
sessions. The capture clock at ``u_plane1/clk`` arrives at
0.8191 ns, the partition's hold time is 0.1454 ns, the delay from the
port to the partition pin is 0.0528 ns, and the clock reconvergence
pessimism is 0 ns in both. Every fast-corner arrival and the fast mean are
the same with two corners loaded as with one, so no slow latency enters
the fast figures.

The sessions were also run with the reference register named in a copy
of the constraints kept outside the repository. The worst path of each session is listed below, with
sign-off's path from its own report.

================================ ======= ======================== ========= ========= =========
Session                          Corners Reference register       Launch    Data      Hold
                                                                  (ns)      (ns)      (ns)
================================ ======= ======================== ========= ========= =========
As the route stage               2       ``u_opq.write_data[13]`` 1.0682    1.1210    +0.1065
As ``make correlation``          1       SRAM ``A_CLK``           1.0444    1.0972    +0.0827
Route stage, SRAM named          2       SRAM ``A_CLK``           1.0444    1.0972    +0.0827
Correlation, register named      1       ``u_opq.write_data[13]`` 1.0682    1.1210    +0.1065
Correlation, sign-off's register 1       ``u_opq.drop_count[39]`` 1.0624    1.1152    +0.1007
Sign-off                         1       ``u_opq.drop_count[39]`` 1.0816    1.1346    +0.1005
================================ ======= ======================== ========= ========= =========

The whole 0.024 ns between the route stage and ``make correlation`` is the
choice of reference register. Sign-off names ``u_opq.drop_count[39]``,
the next register after the SRAM pin in the one-corner ranking. The
flow's sessions count both SRAM clock pins among the tree's registers,
since the router's timer reports the SRAM instances with ``is_macro``
false. With sign-off's register named, the one-corner session reads
+0.1007 ns against sign-off's +0.1005 ns, so the SRAM pin also accounts
for the 0.018 ns between ``make correlation`` and sign-off. Sign-off's
launch is 0.019 ns later and its capture 0.017 ns later than the flow's,
on its own extraction, and the two nearly cancel.

The same mechanism moves func_fast by 0.0014 ns. Its worst hold at the
fast corner, from ``reg_wdata[9]`` to ``u_regport.held_wdata[9]``, reads
+0.1074 ns with ``u_buspipe.stage1_data[2]`` as the dclk reference in the
two-corner session and +0.1088 ns with ``u_buspipe.stage1_data[10]`` in
the one-corner session.

Database and parasitics
=======================

``9_route.odb`` and ``10_finish.odb`` hold the same 18,679 cells apart
from fillers, with the same master, location and orientation. The route
stage's ``9_route.spef`` and the finish stage's ``final.spef`` hold the
same 16,347 nets with the same capacitance and resistance, and the route
stage's last extraction in its log also counts 16,347 nets. Timed with
two corners, ``9_route.odb`` and ``10_finish.odb`` give the same worst
path and the same slack in every mode and corner to the fourth decimal,
and the timer reports no driver without extracted parasitics in either
database. The +0.107 ns is therefore the scan shift figure
+0.1065 ns on extracted wires, with func_fast at +0.1074 ns.

The +0.083 ns that the stage printed before its round is another path.
The stage log shows the func_fast hold repair starting from +0.083 ns at
``u_buspipe.stage1_data[60]``, and the scan shift hold repair after it
starting from +0.109 ns at ``u_plane1/sense[55]``. The stage printed these
lines before and after the round.

.. code-block:: text

   flow: on extracted wires setup -0.124 ns, hold 0.083 ns, 0 limit violations
   flow: repair on extracted wires redrew 75 nets, setup 0.472 ns, hold 0.107 ns

Not checked
===========

The routed database before the round was not kept, so the scan shift
figure before the round and the change from +0.109 ns to +0.1065 ns on
the sense path were not timed again. Sign-off was not rerun, and its
figures are read from its scan shift report at the fast corner on the
same final DEF. The slow corner and setup were compared only as worst
slack by session. No fix is made here, and the flow still times the
route stage's hold against a reference register chosen over both corners.
