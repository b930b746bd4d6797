================================
Closure run from a fresh clone
================================

1. Run
------

Main at commit d59c211 was cloned into a new folder, its ``build`` a link
to an empty folder under ``/var/cache``, and ``make THREADS=6 signoff``
started there at 15:37 UTC. No build folder of an earlier run was on
the machine, so nothing was reused. Commit 22aeded,
which changes only the top's sign-off configuration (section 5), was pulled
into the clone during the top's global route, before any sign-off step.

Against the flow of runs/final_run.rst, this run has:

- the route ECO's mend and padding, and the slew split's padding, finding
  pins and cells by their exact names (commit 6f1ef0f, DR-29);
- the slice's south port registers leading the mean by 12 ps rather than
  20 ps, and the top's clock tree of trial 3 of runs/clock_insertion.rst:
  a BUFx24 beside the clock pin that drives the pin's sinks, and a BUFx24
  slice branch that ends one level earlier, at two slice pins a buffer
  (commit 382115e);
- routing on 12 threads, and the top's detailed route ending after its
  30th pass (commit d59c211).

The run was recorded at about 20:10 UTC, with the top in its route fix, so
it did not reach the top's later stages, the hand-off views or
``scripts/run_signoff``. The slice's sign-off and release runs were started
by hand in the clone, each with its own ``--out``, while the top routed
(section 2). Neither level's figures were written to ``runs/signoff.csv``,
which still holds those of runs/final_run.rst.

2. Slice
--------

The slice took 31 minutes from synthesis to its abstract.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Ended at (min)
   * - Clock tree
     - +12.4
     - +5.1
     - 5
   * - Global route
     - -17.2
     - +11.8
     - 9
   * - Detailed route (8025 1300 807 41 0 violations by pass)
     - -8.9
     - +10.1
     - 21
   * - Route repair
     - +7.9
     - +5.9
     - 22
   * - Route ECO and final, flow's extraction
     - +9.7
     - +5.4
     - 30

The route repair made 17 cells faster. The route ECO's resizer inserted
7 buffers in 9 nets, and its mend then read two nets over its margin:

::

   route_eco: _00857_ from u_rewriter.out_header\[178\]$_SDFF_PN0_ read 288.8 ps, buffered beside its driver
   route_eco: net1206 from place1206 read 297.2 ps, its 23 farthest loads buffered

With the pins found by their exact names the mend moved all 23 loads it
named; in the run of runs/final_run.rst it had moved 1 of 15 (DR-29).

``signoff run signoff/ipf_slice.toml`` on the finished slice, started by
hand during the top's route fix, read:

::

   SIGNOFF PASS ipf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup_slack_ns=0.007309 hold_slack_ns=0.005403 power_mw=63.267

that is setup +7.3 ps at SS (+2.2 ps in runs/final_run.rst), hold +5.4 ps
at FF (+11.4 ps), static IR 0.408% VDD and 0.404% VSS, no pin over the
slew limit (worst 286.9 ps at SS, ``_30057_/A``) and the record check
within 2% of ``runs/signoff.csv``. ``signoff run signoff/ipf_slice.toml --release``, started after it, read
``SIGNOFF PASS ipf_slice: 29 passed`` with the same figures. The port window of
this slice is measured flat with the routed top by
``scripts/check_insertion``, which did not run (section 6). The picture
``closure_slice_routed.png`` beside this record is the slice's
``final.odb``, written by ``flow/common/save_image.tcl`` at 800 pixels.

3. Top: clock tree and global route
-----------------------------------

The top's tree stage read:

::

   clock_tree: BUFx24_ASAP7_75t_SL at the clock pin, 1 nets for the tree builder so far
   clock_tree: 381 delay buffers balance 69 branches to 354.7 ps
   clock_tree: 4 delay buffers, slices 404.5 ps (228.4 ps inside), top registers 404.9 ps

that is, at SS on the placement estimate, 176.1 ps from the pin to the
slice clock pins (191.4 ps in trial 3, on the slice with the 20 ps lead,
and 208.5 ps in the flow of runs/final_run.rst), and 404.9 ps to the top's
registers (422.0 ps in trial 3). The return-bus launch branch of 546
registers stands at 391.8 ps after balancing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Ended at (min)
   * - Clock tree
     - +42.0
     - +4.0
     - 36
   * - Global route, before its repair
     - +27.3
     - +2.8
     -
   * - Global route, no overflow
     - +33.1
     - +14.2
     - 50

4. Top: detailed route and route fix
------------------------------------

The detailed route stopped at its limit of 30 passes after 1 h 59 min on
12 threads. Its counts, as the router reported them:

::

   10155 2682 2459 1011 647 456 380 337 262 233 100 70 70 18 18 18 12 12 12 11 11 10 9 9 7 7 7 4 4 3 3

Its three last markers lay again at the west edge of the low template SRAM
(x = 210.5 to 210.9 um), as in runs/final_run.rst: two M6 shorts between
return-bus nets (``u_template_table.u_low.read_data[19]`` and
``return_bus_148_trunk_net``; ``rsp_data[192]`` and ``rsp_data[45]``) and
one M2 spacing between ``rsp_data[228]`` and the SRAM. The route fix
removed the wires of those five nets and routed the level again:

::

   487 386 347 42 24 24 11 11 11 11 11 11 6 6 6 6 6 5 5 5 5 5 5 4 4 4 4 2 2 2 2
   2 2 2 2 2 2 2 2 2 2 2 2 2 2 2

in its first round (the wires of the five nets at the markers removed),
in 1 h 40 min, the last 19 counts at 2; the two markers left are an M2 spacing between
``rsp_data[228]`` and the SRAM and an M6 short between ``rsp_data[45]``
and ``return_bus_204_trunk_net``. The round runs to the router's default
of 64 passes before the stage takes the nets within 1 um of the markers,
so the stage was still in its first round when the run was recorded at
20:10 UTC, and the later stages did not start.

The route fix's first passes again searched the whole level, as in
runs/final_run.rst, section 4, and its count then fell slowly at the same
SRAM edge; the counts above are those read when the run was recorded. The
picture ``closure_top_detail_route.png`` beside this record is the
detailed route's database with its 3 violations, written by
``flow/common/save_image.tcl`` at 1,200 pixels.

Both fresh-clone runs of this chained top have ended their detailed route
with a few violations at the same place: the west edge of the low template
SRAM (x = 210.600 to 243.850 um, y = 110.160 to 194.160 um), where its
``rd_out`` pins stand. The nets at the markers were read on the detailed
route's database after the run was recorded:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver (um)
     - Load (um)
   * - ``rsp_data[228]``
     - launch inverter ``_07862_`` at 206.8, 143.1
     - trunk repeater ``return_bus_143_trunk`` at 211.5, 109.4
   * - ``rsp_data[192]``
     - launch inverter ``_07898_`` at 206.3, 137.4
     - trunk repeater ``return_bus_103_trunk`` at 215.8, 109.4
   * - ``rsp_data[45]``
     - launch inverter ``_08045_`` at 206.6, 117.5
     - trunk repeater ``return_bus_400_trunk`` at 233.6, 108.8
   * - ``return_bus_148_trunk_net``
     - trunk repeater at 211.5, 108.5
     - chains at 159.9 and 261.9, 102 um

The launch registers and their inverters stand in the template channel
west of the SRAM (the window x = 205 to 210.6 um, y = 105 to 140 um holds
901 cells with 4,133 pins), while the trunk repeaters stand in a row just
below the SRAM's south edge, from x = 204 um to beyond 233 um. So each
launch net runs south along the SRAM's west edge and turns east under it,
and turns round the SRAM's south-west corner at (210.6, 110.2 um), which
is where every marker of both runs lies. Of the 547 trunk repeaters, 275
stand west of the SRAM's edge; of the other 272, 237 are driven from west
of that edge and above the SRAM's south edge, so 237 launch nets turn that
corner (counted by a script on the same database). This reading
was made after the run and nothing was changed on it. The next step it
points to is to keep every trunk repeater west of the low SRAM's edge, so
that no launch net turns round that corner, while spreading them along the
band under the high SRAM rather than stacking them at the channel's mouth:
with every trunk at its launch register's x, an earlier run held 220
violations after 16 passes there (runs/final_run.rst, section 9). It was
tried after this record was written, in runs/trunk_trial.rst, and routed
worse.

5. Sign-off configuration
-------------------------

Commit 22aeded adds the project goal ``die_aspect_ratio``
(``die_width_um / die_height_um``, 1.9 to 2.1) to the top's configuration,
to stand in for the locked goal ``aspect_ratio``, which is written as
``width_um / height_um``. Goals named ``width_um`` and ``height_um`` were
first tried in a project file included before the locked limits: the
command computed them (412.56 and 207.36 um on the top's clock-tree
database) but judged the locked goal before them, and read the same error
as before. With a copy of the limits file at another path the same
formula read 1.9896 and passed, so the order is the command's, and the
locked file is kept as it stands. The stand-in, run as ``signoff run
--only placement,goals`` on the clock-tree database, read:

::

   pass die_aspect_ratio/min: 1.9896 (at least 1.9)
   pass die_aspect_ratio/max: 1.9896 (at most 2.1)

and on a copy of that database whose die was made 300 um tall (a bad
input written for the purpose):

::

   fail die_aspect_ratio/min: 1.3752 (at least 1.9)

The locked goal stays in ``signoff/pending``.

6. Not done and weaknesses
--------------------------

- The top of the current flow has no routed database, so none of its
  route repair, Vt ECO, slew split, route ECO, final figures, hand-off
  views, sign-off or own scripts were read in this run. Release 1.0
  (runs/final_run.rst) remains the block's sign-off record, and
  ``runs/signoff.csv`` and ``ipf_top_routed.png`` stay those of that run.
- The insertion and port-window budgets are therefore not measured on the
  current flow; the tree-stage figures of section 3 are placement
  estimates.
- The route fix does not bound its detailed route's passes, so on a
  database whose markers do not clear it can run through the router's
  default of 64 passes in each of its three rounds before failing.
- The route ECO's DRT-1231 retry has still not run.
