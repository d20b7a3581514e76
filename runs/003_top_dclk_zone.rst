.. ==========================================================================
.. 003_top_dclk_zone.rst : dclk zone emptied by the scan swap
.. ==========================================================================

===============================================
Run 003_top_dclk_zone: dclk zone lost its cells
===============================================

The dclk zone holds both bus stages, the dclk reset synchronizer, the dclk
test mux and every register on dclk (203 cells at the floorplan). After the
first placement the floorplan check found the zone almost empty:

.. code-block:: text

   FAIL  dclk zone                147 bus, dclk reset and test mux cells, 146 outside x 5 to 305 um

The placed DEF kept the group with one member, the test mux cell. The scan
stage rebuilds every register under its own name, because a master cannot be
swapped in place for one with more pins, and the new instance was not put
back into its placement group. Only cells that are not registers kept it.
The second bus stage then went where its east-edge outputs pulled it, about
900 um from the west edge, which gives the long dclk tree of design review
finding R11.

The scan stage now adds each rebuilt flop to the group of the flop that it
replaces. The results are given below.

============================ ============ ============
Quantity                     Before       After
============================ ============ ============
Zone cells outside the zone  146 of 147   0 of 147
WNS                          +0.146 ns    +0.276 ns
Hold WNS (ideal clocks)      -0.662 ns    -0.575 ns
============================ ============ ============

Both runs used the same netlist and constraints. Run 005_top_place repeats
the placement after a later revision of the constraints. The dclk tree itself is
not built yet, so its insertion is not measured.
