Trunk trial: channel trunks west of the low template SRAM
===========================================================

1. Run
------

Commit 6283cc9 moved the trunk repeaters of the return bus's channel
launch registers west, so that none stood east of the low template SRAM's
pin edge. `make THREADS=6 signoff` ran in a new clone of that commit, on a
copy of the build folder of runs/closure_run.rst, from 20:59 UTC on
2026-12-27. The content stamps reran the slice's route repair and the
stages after it (the stamps then held the checkout's path in the settings;
fixed in ef113f3), and the top from global placement, since the change is
in ``flow/ipf_top/pre_place.tcl``. The run was stopped at 23:16 UTC in
the 15th pass of the top's detailed route, and the change was taken back
in 95f49c1.

2. Reading that led to the trial
--------------------------------

Every marker of both detailed routes of the chained top lay on the low
template SRAM's west edge (x = 210.6 um), at y = 111 to 120 um, most of
them M6 shorts between launch nets, trunk nets and the SRAM's read-data
nets (runs/closure_run.rst, section 4). A scratch script read the routed
database of runs/closure_run.rst and counted, for each net, the wire
segments that straddle the edge. Between y = 110 and 150 um, 500 nets
cross it on M6, over the SRAM's lowest read pins: 190 trunk nets (the west
chains of trunks that stood east of the edge), 143 launch nets (from the
channel to those trunks), 94 of the SRAM's read-data nets, 16 chain nets
and 57 others. At the high SRAM's east edge (x = 201.95 um) the same count
found no M6 segment. The script counts only segments that straddle the
line, so jogs that end on it are not counted.

Of the 547 trunks, 272 stood east of the low SRAM's edge, each halfway
between its first slice pins to the west and to the east. The trial moved
every trunk of a channel launch register 31.1 um west, keeping their order
and spacing, so that the easternmost stood at x = 208.6 um; the 35 trunks
of the registers beside the counter SRAM stayed where they were.

3. Figures
----------

Both runs at SS and FF in one session, as the stage reports give them; the
slew columns were read by a scratch script on the global route's
parasitics at SS (input pins, worst of rise and fall).

.. list-table::
   :header-rows: 1

   * - Point
     - runs/closure_run.rst
     - Trial
   * - Clock tree: setup SS / hold FF (ps)
     - +42.0 / +4.0
     - +34.5 / +3.1
   * - Clock tree: insertion to slices / top registers (ps)
     - 404.5 / 404.9
     - 404.6 / 409.3
   * - Global route before repair: setup SS / hold FF (ps)
     - +27.3 / +2.8
     - +21.5 / +1.1
   * - Global route: setup SS / hold FF (ps)
     - +33.1 / +14.2
     - +30.1 / +13.9
   * - Global route: overflow, wirelength (um)
     - 0, 433,272
     - 0, 450,114
   * - Global route: router time, stage time
     - 5 min 36 s, 787 s
     - 10 min 59 s, 1,520 s
   * - Global route: pins over 320 / 290 / 256 ps, worst
     - 0 / 0 / 0, 254.8 ps
     - 0 / 1 / 33, 305.8 ps

The trial's worst pin is ``_07531_/A1`` on ``u_arbiter.candidate_tunnel[8]``,
driven by an OA21x2 that the placer put at (165.0, 106.4) um in the band
under the high SRAM, 90 um from that load; the next 32 are the SE pins of
launch registers behind one scan-enable buffer at (166.9, 133.9) um.

The detailed route's violations, pass by pass:

::

   closure run  10155 2682 2459 1011 647 456 380 337 262 233 100 70 70 18 ...
   trial        10994 3630 2983 1231 937 552 459 398 370 317 180 134 116 68

Passes 11 to 14 took 39.0 minutes in the trial and 27.6 in the closure run.
(The commit message of 95f49c1 says twice as long; 1.4 times is the
figure.) At pass 10 the trial's 180 markers (108 of them on M6) lay along
both SRAMs' channel edges: 71 at the low SRAM's west edge at y = 170 to
190 um, 44 at x = 200 to 205 um and y = 120 to 150 um, and the rest along
the channel. Of the closure run's 100 markers at pass 10, 89 stood at
y = 110 to 120 um, the channel's south end.

4. Outcome
----------

The trial was worse at the tree, at global route and in the detailed route,
and was stopped. Moving the trunks west takes the launch nets and west
chains off the low SRAM's edge but puts all 547 east chains across it, and
the router then took them over the SRAM on M6 higher up its edge, where its
write pins stand. The next step that this points to is not a trunk
position but room: the channel edges carry at least 547 chains each way
whatever the trunks' place, and the band under the SRAMs is 8.64 um tall.
The specification's floorplan allows channels of up to 10 um, and the top
routes signals up to M7, with M8 and M9 for power only; a taller band or
M8 opened to signals between its straps would add horizontal tracks there.
Neither was tried.

The route fix was changed in the same commits: its rounds now stop after
25 passes and take the nets within 1, 3 and 6 um of the markers
(``flow/common/route_fix.tcl``).

5. The route fix, resumed on the closure run's routed database
--------------------------------------------------------------

With the trunks back (commit 95f49c1), `make THREADS=6 signoff` ran in a
new clone of that commit on a second copy of the closure run's build
folder, from 23:17 UTC. The stamps' new form reran the slice's route repair
and route ECO (569.6 s) and the stages after them; the top's stages up to
its detailed route were taken as they stood, and its route fix started on
the 3 violations of runs/closure_run.rst. Its first round removed the wires
of 63 nets within 1 um of them, the clock leaf net of the launch registers
among them, and read, pass by pass:

::

   894 422 401 72 46 46 12 11 11 9 9 4 4 2 2 2 2 2 2 2 2 2 2 2 2

and ended its 25 passes with 2: an M6 short between ``rsp_data[149]`` and
``return_bus_161_trunk_net`` at (210.47, 114.62) um and an M2 spacing
between ``rsp_data[228]`` and the low template SRAM at (210.59, 130.13) um.
``rsp_data[228]`` stands at an M2 spacing marker against that SRAM's west
edge in the closure run's detailed route, in its first route fix and in
this one, at y = 111 to 134 um. Read on the closure run's routed
database, its wire runs from its launch inverter at (206.8, 143.1) um down
the channel and, from y = 133.4 um, 24 um down the last M3 track before the
SRAM (x = 210.564 to 210.582 um) to its trunk at (211.5, 109.4) um, under
the SRAM's south-west corner; the marker is the M2 jog onto that track,
whose M2 ends 13 nm from the SRAM's edge. The second
round removed the wires of 217 nets within 3 um of the two markers and
read, pass by pass:

::

   2051 634 481 183 142 62 61 39 35 35 35 11 11 7 7 7 4 4 4

It went on to 3 3 2 2 2 2 3 in its last seven passes (the 0th to the
25th in all) and ended with 3: M2 spacings between the low template SRAM
and two of its own output nets, ``read_data[13]`` and ``read_data[106]``
(at y = 121.3 and 158.1 um, both at x = 210.587 um, 13 nm from the SRAM),
and an M6 spacing at (210.76, 155.62) um. Each round took about 85
minutes, a third of it in its first two passes, which cross the whole top.
The third round removed the wires of 1,116 nets within 6 um of these and
was in its first pass at 02:40 UTC, when the run ended with the working
time, so the later stages did not start. What this run left is the cause
taken up in runs/route_fix_strip.rst: the M2 marker at x = 210.587 um
moved from net to net and never ended.
