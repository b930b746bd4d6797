Routed slice
============

1. Run
------

``make slice-final`` takes the placed slice through the clock tree, global
route, detailed route, repair on the extracted routes, fill, GDS and the
abstract of the routed slice. The stage times of the last run, with 4
threads for the tree and 6 for routing, are listed below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Clock tree, balancing, scan order, repair at SS and FF
     - 127 s
   * - Global route and repair on its parasitics
     - 441 s
   * - Detailed route (five iterations to no violation)
     - 1,428 s
   * - Extraction, then Vt swaps on the extracted routes
     - 15 s and 36 s
   * - Fill, final database, DEF, netlist, extraction, timing
     - 38 s
   * - GDS
     - 28 s
   * - Abstract, three corners
     - 60 s

Global routing had no overflow at any point. Its last report read:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              165443         66773           40.36%             0 /  0 /  0
   M3              238084        131905           55.40%             0 /  0 /  0
   M4              186217         48713           26.16%             0 /  0 /  0
   M5              197424         51589           26.13%             0 /  0 /  0
   M6              143277         41285           28.81%             0 /  0 /  0
   Total           930445        340265           36.57%             0 /  0 /  0

The detailed router went from 7,472 violations after its first pass to 1,029,
672, a few and none, and the antenna check found nothing, as the ASAP7
technology LEF has no antenna rules.

2. First routed slice
---------------------

The first routed slice was repaired at global route with the margins of the
tree stage (10 ps setup, 5 ps hold). Its extracted routes read worse than
the global-route estimate:

::

   corner     setup_ps setup_tns_ps    hold_ps  hold_tns_ps
   SS            -12.2        -22.4       -0.3         -0.3
   FF            196.1          0.0        0.1          0.0

The worst path ran from ``u_sequencer.packet_ctx`` through a buffer with 65
loads to the rewriter's header register. The far end of that net took 153 ps
on the extracted routes:

::

     65   60.56   98.55   45.28  354.07 v place1606/Y (BUFx6f_ASAP7_75t_L)
      1    1.15   23.95  153.00  507.08 v _23587_/Y (AND2x4_ASAP7_75t_SL)

3. Fix
------

Repair after global route now keeps 30 ps of setup margin, because the
extracted routes read setup about 20 ps worse than the global route did. The
hold margin went to 8 ps and then to 15 ps, because each time one path still
read a few ps short on the extracted routes: the chain head of scan chain 0,
from ``scan_in[0]`` across the slice to ``u_ingress.frame_count[4]``, whose
long wire the global route reads slower than extraction does.

A stage after the detailed route then reads the extracted parasitics, one
corner at a time, and mends what is still missed. Its first form inserted
hold buffers, locked the other cells and routed the touched nets again. The
router stopped on a pin that a new neighbour had left without an access
point, even with the wires of every cell within 2 um taken out:

::

   [ERROR DRT-1231] Pin u_ingress.store_wr_data\[190\]$_DFF_P_/D does not have access point

and routing every net again from the guides left 86 spacing violations to the
rails that 60 iterations did not clear. The stage therefore swaps Vt flavours
only, which share one layout and need no new route: slower cells on paths
short of hold, the resizer's own swap toward faster cells on paths short of
setup. One swap (the port buffer of ``scan_in[0]`` from LVT to RVT) closed
the last run. Extraction runs in a session of its own, because it drops the
router's patches from the wires, and a route on them ended in a crash
(``checkConnectivity break``, signal 11).

4. Result
---------

The figures at each stage are compared below for the three runs, setup at SS
and hold at the worse corner, which was FF after each route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Margins 10 / 5 ps
     - Margins 30 / 8 ps
     - Margins 30 / 15 ps
   * - Clock tree
     - placement estimate
     - +10.8 / +5.1
     - +10.8 / +5.1
     - +10.8 / +5.1
   * - Global route
     - global route
     - +9.8 / +4.6
     - +30.1 / +6.1
     - +29.0 / +8.7
   * - Detailed route
     - extracted
     - -12.2 / -0.3
     - +6.2 / -4.5
     - +15.2 / -3.1
   * - Final (after Vt swaps)
     - extracted
     - not run
     - not run
     - +15.2 / +0.5

The final slice has 22,400 standard cells and 3,380 um2 of them without taps,
which the floorplan check reads as 51.2% of the core less the macros, against
the target of 52%. The router left no violation. The register clock latency
is 212 ps at SS and 133 ps at FF on average, counted from the top's driver,
with 41 ps and 39 ps between the earliest and the latest register.

The hold slack of 0.5 ps at FF is thin. Flat timing with the top reads hold
inside a block a few ps worse, so that path (the head of chain 0) must be
checked there.

5. Sign-off figures
-------------------

The sign-off command was run on the final slice for its layout and timing
groups (``--only placement,macros,grid,routing,antenna,corners,parasitics,
slack,clocks,electrical,sdc,constrained,exceptions,drc,lvs``). Its figures
and the groups that did not pass are quoted below.

::

   figures: cell_area_um2=3380 wire_length_um=2.0332e+05 period_ns=0.943 setup_slack_ns=0.015242 hold_slack_ns=0.000776
   fail slew/func/SS: 10 pins over; worst u_reset_sync.u_stage2/RESETN 6.951 ns (at most 0.32)
   fail slew/func/TT: 62.367 ps (at most 60), u_rewriter.out_header[187]$_SDFF_PN0_/CLK; 6 of 4512 pins over

Placement, macros, grid, routing, LVS, DRC, corners, slack, SDC, constraints
and exceptions passed. Two items stay open. A single TIEHIx1 drives the 513
tied inputs of the reset synchronizer's net, because the flow has no step that
splits tie cells by load. Six register clock pins of the rewriter's header
branch see 62 ps of slew at TT, against 60 ps, on one leaf with a long wire.
Both need the slice to be placed and routed again.

6. Not run
----------

IR drop, power and flat timing with the top were not checked here, nor the
function groups of the sign-off command.
