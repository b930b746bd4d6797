Slice outline from the first synthesis
======================================

1. Run
------

The first run of the slice RTL took the 91.152 x 90.720 um outline that the
floorplan section of the specification gives to start. Synthesis gave 19,193
standard cells and 2,634 um2 of them, where the plan had assumed 2,460 um2.
After scan, global placement, port buffers and electrical repair the floorplan
check read the utilization above the target already:

::

   FAIL utilization   52.4% of the core less macros (3211 um2 of 6123 um2), target at most 52%

The target of 52% applies to the routed slice, and the tree, hold buffers and
repair add 8 to 24% after placement, so the outline was too small.

2. Fix
------

The sizing rule of the same section was applied again with the measured
synthesis area: 2,634 um2 x 1.10 x 1.16 plus about 230 um2 of macro hold
buffers, over 52%, plus the 1,873 um2 of the eight macros, gives a core of
about 8,780 um2. The outline became 93.744 x 95.040 um (multiples of 0.432 um
across and 2.16 um up), and the top grew with it to 412.560 x 207.360 um.

3. Result
---------

The figures before and after are compared below. The later run also has a
newer RTL (19,828 cells), so the area differs slightly.

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Core less macros (um2)
     - Placed cell area (um2)
     - Utilization at global placement
   * - 91.152 x 90.720
     - 6,123
     - 3,211
     - 52.4%
   * - 93.744 x 95.040
     - 6,754
     - 3,227
     - 47.8%

The figure must be corrected again from the first routed slice. Routing was
not run here.
