.. ==========================================================================
.. 026_rtl_freeze.rst : RTL freeze and the measured outline
.. ==========================================================================

====================================
Run 026_rtl_freeze: RTL freeze
====================================

The RTL is frozen as it stands at commit 82ee77d, its last change, after the
whole sign-off runs of both levels (run 022_whole_signoff) called for no RTL
change of function. The changes that these runs did call for went to the
bench (the reset edge of commit ced7a6c) and stay open where the design is
concerned (run 025_gatesim_power_up). Later RTL changes need a reason from a
report, a review or a failing test. Coverage and mutants are part of CI
from this commit on.

The outline and utilization were measured as listed below.

============================== ================= ======================== ===========================
Quantity                       Target            Measured                 Run
============================== ================= ======================== ===========================
Partition utilization, start   52%               52.02%                   009_plane_route
Partition utilization, routed  none              58.0%                    022_whole_signoff
Channels between partitions    at most 30 um     20.16 um                 005_top_place
Top outline                    about 3:1         3203.52 x 975.24 um,     022_whole_signoff
                                                 3.28:1
Partition outline              none              783.36 x 653.94 um       022_whole_signoff
============================== ================= ======================== ===========================

The top is wider than 3:1 because the partition's width is set by its south
edge, which holds both SRAMs and the gap for 147 link pins (see the
floorplan document, section 2.1).
