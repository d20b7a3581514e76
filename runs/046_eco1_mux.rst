.. ==========================================================================
.. 046_eco1_mux.rst : ECO 1, the handshake clock mux on RTL
.. ==========================================================================

=================================================
Run 046_eco1_mux: exclusive enables in the mux
=================================================

Release 1.1's mux judged the other side by its second enable flip-flop
only. In a switch to osc_lp, once ``fast_en`` had cleared, ``lp_en_meta``
could set at an osc_lp falling edge. A select that returned to osc_fast
before the next osc_lp falling edge found ``~sel_lp & ~lp_en`` true on the
osc_fast side, so ``fast_en_meta`` set, ``lp_en`` loaded the 1 of its first
flip-flop at that next edge and ``fast_en`` set one osc_fast cycle later.
Both second enables then stayed high until the osc_fast side saw
``lp_en``. The output stayed clean only because that overlap, at most two
osc_fast cycles, ended inside the 20 ns low phase of osc_lp after
``lp_en`` rose. A symmetric repair, each side also reading the other's
first flip-flop, still fails when the select changes between the two
sides' sampling edges with both off, for any period ratio between 1:2 and
2:1.

1. Check on the release mux
===========================

The first patch of ECO 1 adds to the clock switch bench a check that
``fast_en`` and ``lp_en`` are never set together. ``make
eco-check-exclusion`` runs it on the release 1.1 RTL, where it must fail.
It failed on all three seeds, once a seed, during the rapid toggles back to
osc_fast.

========= ============ ===========================
Seed      Overlaps     Longest overlap
========= ============ ===========================
1         1            7.808 ns
2         1            11.385 ns
3         1            13.176 ns
========= ============ ===========================

The bench at random period ratios (``make eco-ratio-release`` inside the
same target) failed on the release mux in all 40 seeds, 40 to 46 overlaps
a seed in the three seeds read.

2. Change and review
====================

The osc_fast side now decides alone and hands the clock to osc_lp by a
four-phase handshake (*Array Operation Sequencer: Clock Trees*, section
3.1). The plan was reviewed before the RTL patch, with the requirements,
the specification and the plan only (*Array Operation Sequencer: Design
Review*, section 3). The review confirmed the exclusion at any ratio with
``rst_n`` high and found four serious and three minor faults, all in the
reset path, the core reset gate and the margins. The fixes are in the
patch: the osc_lp side's reset state crosses to the osc_fast side, a
flip-flop cleared at once by ``rst_n`` blocks a new hand-over, each input of
the core reset gate changes alone, the hand-back crossings are held to 1.5
ns, the rising-edge flip-flops take a clock buffer and every mux flip-flop
is named after its side.

The directed sequences that the review asked for were first run on the RTL
of the reviewed plan, with the bench's names mapped to it. They failed as
the review found:

.. code-block:: text

   (select back to osc_fast just after a reset at osc_lp): restart on osc_fast after N ns, limit N ns   x6
   (reset as osc_lp stops, select back to osc_lp): core reset N ns after rst_n fell at osc_fast
                                                   during a switch, limit N ns                          x8

3. Patched mux
==============

``make eco-clkmux`` runs the patched bench on the patched mux, with seeds 1
to 3. Every seed passes. The figures are listed below against release 1.1
(run 044_release_1_1).

============================================ ============= ============= ==========
Quantity                                     Release 1.1   ECO 1         Limit
============================================ ============= ============= ==========
Both second enables set                      not checked   0             0
Shortest high and low pulse                  3.571 ns      3.571 ns      3.571 ns
Restart on osc_lp                            112.0 ns      92.8 ns       160 ns
Restart on osc_fast                          94.8 ns       89.1 ns       160 ns
Restart after a toggle back                  99.3 ns       120.5 ns      160 ns
Restart after ``rst_n`` rises, osc_fast      31.9 ns       24.9 ns       33 ns
Restart after ``rst_n`` rises, osc_lp        179.7 ns      138.3 ns      181 ns
``rst_n`` fall to core reset, osc_fast       28.5 ns       28.5 ns       31 ns
``rst_n`` fall to core reset, osc_lp         160.0 ns      99.9 ns       162 ns
The same in a switch, osc_fast               36.5 ns       27.4 ns       42 ns
Core reset input pulses of no width          not checked   0             0
============================================ ============= ============= ==========

The bench at random period ratios (``make eco-clkmux-ratio``, osc_fast 2 to
20 ns, ratios 0.01 to 500, 200 events a seed) passed all 40 seeds. The
restart after a toggle back is longer than in release 1.1, because a
select that returns after the hand-over lets osc_lp start and stop first.
Its bound of about 125 ns rests on the hand-back race of the clock tree
document, section 3.1, which the RTL bench, without gate delays, meets with
room.

4. Not checked here
===================

The RTL benches have no gate delays, so the hand-back race and the reset
bounds with their gate paths are left to the timed run of the routed cells
(run 047_eco1_layout). Metastable first stages resolve at once in the
simulator. A fall of ``rst_n`` within about 0.8 ns before an enable rises
can still let the core reset input pulse for a time that depends on that
distance, as in release 1.1.
