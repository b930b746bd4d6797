=============================
Final run from a fresh clone
=============================

1. Run
------

Main was cloned into a new folder, its ``build`` a link to an empty folder
under ``/var/cache``, and built there with ``THREADS=6``. The slice was
built first, at commit 8310372, with ``make slice-final``. The top's flow
changes were then pulled (commits d85ef2e and later), and ``make layout``
built the top from synthesis. Its detailed route was stopped after 16
passes (section 9). Commit d628f33, with the trunk repeaters between their
chains (6b18988), was then pulled and ``make THREADS=6 signoff`` started.
Its content stamps found the slice up to date and reran the top from global
placement.

Each later fix was committed to main, pulled into the clone, and ``make
THREADS=6 signoff`` started again, the stamps rerunning only the stages
whose inputs had changed. The stops and their fixes are listed below.

.. list-table::
   :header-rows: 1

   * - Stop
     - Cause
     - Fix (commit)
   * - Top detailed route, 2 violations after 3 h 2 min
     - M2 spacing at an SRAM pin in the crowded template channel (section 4)
     - Route fix stage (39d447b, aff87bb)
   * - Top route repair, no SPEF
     - The stage read the SPEF named after its input, ``9_route_fix.spef``,
       while extraction writes ``9_detail_route.spef``
     - The SPEF is named by make in ``IPF_SPEF`` (3f2d44e)
   * - Top final stage read hold -14.4 ps at FF; the run was stopped in
       the hand-off views
     - Slice inputs short of hold after the Vt ECO (section 5)
     - Route ECO on the top (33bcde3, 4c73784, f438175)
   * - Top sign-off, 7 slew pins over 320 ps
     - The route ECO's mend moved one of a scan-enable branch's 25 loads
       (section 6)
     - Slew split stage before the route ECO (e372d4b)

The last ``make signoff`` ran at commit 66b140e. One stage shortcut
was started without ``ABSTRACT_STAGE=final`` (section 8) and stopped within
a minute. It had rewritten the top's synthesis stamp with the placed
slice's abstract; the stamp was written back with the content that make
computes for the routed slice's abstract and a date before the synthesized
netlist, so that synthesis did not run again.

A second fresh clone of d628f33, in another folder with its own empty
build folder, rebuilt the slice and the top up to detailed route side by
side. Its top's detailed route read the same violation count as the first
clone's in each of its first 40 passes, and was then stopped.

2. Slice
--------

The slice took 53 minutes from synthesis to its abstract. Every database
it wrote, from the synthesized netlist to ``final.odb`` and ``final.v``,
is byte-identical to the build of runs/rebuild.rst, which was made in the
project's own folder; only the GDS differs (it carries a date). The route
ECO ran to its end twice more in this clone, after changes to its script,
and wrote the same database both times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Wall time (s)
   * - Clock tree
     - +12.4
     - +5.1
     - 71
   * - Global route
     - -8.2
     - +9.5
     - 334
   * - Detailed route
     - -9.3
     - +12.2
     - 1,560
   * - Route ECO
     -
     -
     - 893
   * - Final, flow's extraction
     - +5.2
     - +12.2
     - 35

The slice's sign-off in the final ``make signoff`` and
``signoff run signoff/ipf_slice.toml --release`` at commit f438175 read:

::

   SIGNOFF PASS ipf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +2.2 ps at SS, hold +11.4 ps at FF, 63.3 mW and the bench
figures of the README. The release run took 8 minutes 40 seconds.

3. Top
------

The top's stages are listed below. The stage reports are at SS and FF in
one session, on the placement estimate after the tree, on the global
route's parasitics after global route, and on the detailed route's
extraction from the route repair on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Wall time (s)
   * - Grid
     -
     -
     - 159
   * - Global placement, chains built
     -
     -
     - 64
   * - Clock tree
     - +48.8
     - +3.9
     - 73
   * - Global route
     - +38.9
     - +7.6
     - 906
   * - Detailed route
     - not read
     - not read
     - 10,920 (2 violations left)
   * - Route fix
     - not read
     - not read
     - 4,149
   * - Route repair (8 cells slower)
     - +34.1
     - -8.8
     - 30
   * - Vt ECO (18 cells in SLVT)
     -
     -
     - 32
   * - Slew split (2 buffers)
     -
     -
     - 27
   * - Route ECO
     -
     -
     - 3,361
   * - Final, flow's extraction
     - +34.3
     - +2.5
     - 59

The global route had no overflow. The slew at the input pins at SS, read
on the parasitics of each point, is listed below against the build of
runs/rebuild.rst. The detailed-route and final rows were read by a
scratch script on the flow's SPEF, read once for every corner, so they can
differ from sign-off's by a few ps.

.. list-table::
   :header-rows: 1

   * - Point
     - Pins over 320 ps
     - Pins over 290 ps
     - Pins over 256 ps
     - Worst (ps)
   * - runs/rebuild.rst, global route (repair trees)
     - 0
     - 5
     - 20
     - 304.4
   * - Global route (repeater chains, trunks between their chains)
     - 0
     - 0
     - 0
     - 255.8
   * - Detailed route, before route repair
     - 45
     - 82
     - 166
     - 422.6
   * - Final, route ECO without the slew split
     - 7
     - 12
     - 124
     - 374.4
   * - Final, with the slew split
     - 0
     - 6
     - 91
     - 290.0

4. Detailed route and route fix
-------------------------------

The detailed route's violations by pass were:

::

   9910 2265 2021 595 424 199 156 133 121 99 90 85 85 7 5 4 4 3 3 3 3 2 ...

with 2 in every pass from the 21st to its end. All 90 markers after the
tenth pass lay between x = 201.3 and 212.8 um and y = 109.9 and 156.1 um,
61 of them within 1 um of the west edge of the low template SRAM
(``u_template_table.u_low.u_macro``, x = 210.600 to 243.850 um), where the
template channel holds the 546 launch registers and now their launch
inverters too. The window from x = 200 to 214 um and y = 105 to 145 um
holds 1,267 cells with 6,692 pins at global route, against 1,018 cells with
5,533 pins in the build of runs/rebuild.rst. The last two markers were M2
spacing between the SRAM's obstruction and the net of its own output pin
``rd_out[113]`` (at 210.600, 126.480 um), whose launch register stands
1.6 um from it. The picture ``ipf_top_detail_route.png`` beside this
record shows that routed database. It was written by
``flow/common/save_image.tcl`` at a width of 1,000 pixels from
``9_detail_route.odb.failed``.

The route fix (``flow/common/route_fix.tcl``) removes the wires of the
nets at the router's markers and routes the level again with every other
wire in place. Its first round read, pass by pass:

::

   377 361 365 25 4 4 1 1 0

in 1 h 9 min, the first three passes searching and repairing the whole
level again. The cause of the new violations in those passes was not read.
A hand run of the stage on the same database read the same passes earlier;
its database was lost, because the script was edited while OpenROAD read
it.

5. Hold at the slice inputs
---------------------------

Read on the detailed route's extraction, the route repair found hold at
-10.6 ps at FF and slowed 8 cells by flavour to -8.8 ps. After the Vt ECO
the final stage read -14.4 ps, on 70 endpoints, all of them slice inputs
fed straight from a top port through its input buffer: the four
``tx_tready`` pins (-7.4 to -14.4 ps) and 66 ``rx`` pins of slices 2 and 3
(down to -3.5 ps). The port budgets count from the register nearest the
top's mean clock arrival. The Vt ECO's faster return-bus launch clock gate
moves that mean (5.5 ps earlier at SS, 2.1 ps at FF) and with it the
reference register, whose clock arrives at 227.8 ps at FF before the ECO
and 222.2 ps after. The slice clock pins stand at 162.9 ps at FF, against
147.8 ps in the build of runs/rebuild.rst, where the same paths read
+4.3 ps to +9.8 ps. The input buffers are RVT already, so no flavour swap
can slow them.

The route ECO now runs on the top too, after the Vt ECO. Its hold repair
put 191 HB4xp67 cells on the ``rx`` paths. It left ``tx_tready``
untouched: an HB4xp67 adds about 40 ps at FF and 115 ps at SS there, which
would break setup (95.5 ps at SS on ``u_slice2/tx_tready``). Each endpoint
that the resizer leaves under its 3 ps margin now gets a BUFx2 on its pin,
a round at a time while it has 40 ps of setup. The four ``tx_tready``
pins took one or two each (6 in all), read below before the route.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold FF before (ps)
     - After one BUFx2 (ps)
     - After two (ps)
   * - ``u_slice0/tx_tready``
     - -8.4
     - +3.1
     -
   * - ``u_slice1/tx_tready``
     - -7.4
     - +4.2
     -
   * - ``u_slice2/tx_tready``
     - -14.4
     - -2.9
     - +7.8
   * - ``u_slice3/tx_tready``
     - -13.0
     - -1.5
     - +9.2

The route ECO's detailed route read 571 233 211 11 1 1 0 violations by
pass the first time (50 min 34 s) and 531 237 220 6 1 1 0 with the slew
split (56 min 1 s). On the first of these databases sign-off read hold
+4.7 ps at FF, and every check but the slew passed.

6. Slew on the routed top
-------------------------

Before route repair the worst 24 pins lay on ``net72``, a branch of
``scan_en`` behind the repair buffer ``load_slew72`` (BUFx16f), which
reaches the SE pins of the template staging gates
(``u_template_table.g_stage[*].u_gate.u_icg``) down the template channel.
The Vt ECO gave that buffer its SLVT flavour, and 27 pins still read over
320 ps on the final extraction (worst 418.7 ps). Even a BUFx24 leaves its
far loads at 422.5 ps, so the route ECO's mend moves the farthest half of
the loads to a buffer of their own. Sign-off of that database read:

::

   fail slew/func/SS: 7 pins over; worst u_template_table.g_stage[32].u_gate.u_icg/SE 0.3744 ns (at most 0.32), u_template_table.g_stage[33].u_gate.u_icg/SE 0.3651 ns (at most 0.32)

The mend had moved one load of the 25 it named. It finds the pins with
``get_pins`` on names that carry escaped brackets, which match no pin, so
only the one name without brackets (``load_slew71/A``) was found. The
slice's route ECO has the same fault: its mend of ``net108`` moved one of
15 loads, and the slice still passes its slew limit.

A stage of the top's own, ``flow/ipf_top/slew_split.tcl``, now runs
between the Vt ECO and the route ECO. For each net that even its strongest
driver leaves over 288 ps, it moves the loads over 288 ps to a BUFx4 at
their centroid, found by exact name, legalizes the buffers and leaves their
nets to the route ECO. It split ``net72`` (30 loads onto a buffer at
201.3, 183.4 um) and ``net420`` (18 loads). On the final database no pin
reads over 320 ps.

7. Sign-off
-----------

``make THREADS=6 signoff`` ran ``scripts/run_signoff`` three times on
the final top's flow: on the route ECO without the slew split (commit
f438175), with the split (66b140e), and again with the top's slew row
dropped from ``signoff/pending`` (150535e), because sign-off fails a
pending row under which nothing fails. The last run's verdicts were:

::

   SIGNOFF PASS ipf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ipf_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, record

The sign-off figures of both levels are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ipf_slice``
     - ``ipf_top``
   * - Setup at SS (ps)
     - +2.2
     - +34.3
   * - Hold at FF (ps)
     - +11.4
     - +5.0
   * - Worst input slew at SS (ps)
     - passes
     - 290.0 (``_07187_/A1``)
   * - Static IR drop, VDD and VSS
     - 0.408%, 0.404%
     - 1.224%, 0.987%
   * - Power (mW)
     - 63.3
     - 279.7, the four slices included
   * - Die (um)
     - 93.744 x 95.040
     - 412.560 x 207.360

The top's goals check reads:

::

   error aspect_ratio: this run measured no figure width_um; it has all_levels_cells, ...

The locked goal is written as ``width_um / height_um``, while the sign-off
command measures ``die_width_um`` and ``die_height_um``. The goal is
listed in ``signoff/pending`` and the locked limit is kept as it stands.
The die's ratio is 1.99.

The project's own scripts, run by ``scripts/run_signoff`` after the
sign-off command, read as listed below.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``check_ir_sum``
     - Pass: 1.632% VDD and 1.391% VSS in all, against 2%
   * - ``check_top_ir``
     - Pass: 0.800% VDD and 0.702% VSS with each slice's load spread
   * - ``flat_timing``
     - Pass: functional setup +11.5 ps at SS, hold +11.2 ps at FF in both
       modes, shift setup +384.5 ps at SS
   * - ``check_insertion``
     - Fail: top tree 237.4 ps (150 ps), whole insertion 469.8 ps
       (400 ps), slice tree 232.5 ps (250 ps, passes), port window
       31.7 ps at SS and 32.2 ps at FF (30 ps)
   * - ``check_scan_shift``
     - Pass: every chain of both levels shifts its pattern
   * - ``check_slvt``
     - Pass: 10.4% of the slice's 22,465 cells, 11.5% of the top's
       13,308, 10.6% in all
   * - ``check_channels``
     - Pass: 9.072 um between slices, 8.640 um to the north band
   * - ``check_floorplan`` (both levels)
     - Pass: slice utilization 51.4%
   * - ``report_store_read``
     - Pass: read data +500.5 ps, read address +161.0 ps
   * - ``check_no_128x64``
     - Pass
   * - ``check_fourstate``
     - Pass
   * - ``check_handoff``
     - Pass: functional setup 34.332 ps and hold 31.314 ps at SS read
       from the views, 0.000 ps from sign-off's

The last run ended with 13 of its 15 steps passed. The two misses are the
top's sign-off, whose verdict is OPEN rather than PASS, and the insertion
check.

The insertion delay of the chained top is worse than that of the build of
runs/rebuild.rst (222.4 ps and 460.8 ps), because its slice clock pins
stand 15 ps later (section 5).
``runs/signoff.csv`` holds the figures of the last run. The layout
pictures ``ipf_top_routed.png`` and ``ipf_slice_routed.png`` beside this
record are the ones that make wrote from the final databases of this run
(the slice's is byte-identical to the one committed before).

8. Release 1.0
--------------

``signoff run signoff/ipf_slice.toml --release`` at commit f438175, whose
slice is the one signed off here, read SIGNOFF PASS in 8 min 40 s
(section 2). ``signoff run signoff/ipf_top.toml --release`` at commit
150535e, on the top of section 7, read:

::

   SIGNOFF FAIL ipf_top (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, rebuilt

in about 26 minutes. The one release bar that the top does not pass is the
aspect-ratio goal, which cannot be evaluated as written. Every other check
of the release passed, the record check included. Release 1.0 is
therefore the block of commit 150535e with the slice signed off and the
top not signed off. The insertion budgets of the project's own check are
missed as well (section 7).

9. Earlier attempt in this clone
--------------------------------

The top of commit d85ef2e, with the trunk repeaters placed together at the
template channel's mouth, was stopped in detailed route after 16 passes and
2 h 45 min at 220 violations:

::

   11819 4542 3922 2095 1711 1431 1219 1138 998 915 665 362 305 250 237 220

Of the 1,431 markers after the fifth pass, 1,195 lay within x = 200 to
210 um and y = 105 to 115 um. A 16 x 8 um window below the mouth held 536
cells with 2,064 pins (56.5% of its area); with the trunks between their
chains it holds 164 cells with 576 pins (15.3%).

10. Not done and weaknesses
---------------------------

- The route ECO's mend still looks its pins up by pattern. Correcting it
  changes the slice's route ECO (``net108``), its abstract and therefore
  the whole top from its clock tree on, a rebuild of about five hours.
- ``make ipf_top-<stage>`` builds on the placed slice's abstract unless
  ``ABSTRACT_STAGE=final`` is given, and its first step rewrites the top's
  synthesis stamp.
- The route fix reads the detailed route's report, which is not in its
  stamp, and a routed database with violations is resumed by its date.
- The route ECO's DRT-1231 retry has still not run.
- Clock insertion and the port window stay over their budgets, and the
  trials of runs/clock_insertion.rst are not in the flow.
- The comments on the template channel's blockage in
  ``flow/ipf_top/pre_place.tcl`` and ``flow/ipf_top/settings.tcl`` call it
  soft, while ``launch_block_channel`` is 0 and only the band is blocked.
  They are left as they are, because both files are inputs of every top
  stage.
