Route fix: routing blockages on the low template SRAM's pin edge
================================================================

1. Runs
-------

Both runs below are `make THREADS=6 signoff` in a clone of main, on the
build folder of runs/trunk_trial.rst, section 5 (a copy of the build of
runs/closure_run.rst whose slice stamps had been renewed). The content
stamps took the slice and the top up to its detailed route as they stood,
so each run started at the top's route fix, on the 3 violations that the
closure run's detailed route had left.

- Commit 37bfedc, from 02:40 UTC on 2026-12-28: an M2 blockage 0.05 um wide
  along both template SRAMs' pin edges. Stopped at 03:49 UTC after 8
  passes of its first round (section 3).
- Commit ab75fac, from 03:50 UTC: an M3 blockage 0.03 um wide along both
  pin edges instead (section 4).

2. The cause read on the tracks
-------------------------------

Every routed top so far has left an M2 spacing marker at x = 210.587 um on
the low template SRAM's pin edge (x = 210.600 um), each 13 nm wide: in the
closure run's detailed route, in both rounds of the route fix of
runs/trunk_trial.rst, section 5, and in the trunk trial. Read from the
floorplan's track grids and the kit's technology file:

.. list-table::
   :header-rows: 1

   * - Item
     - Low SRAM, west edge at 210.600 um
     - High SRAM, east edge at 201.946 um
   * - Nearest M3 track outside the SRAM (18 nm wide, spacing 18 nm)
     - 210.573 um, its edge 18 nm from the SRAM: usable
     - 201.969 um, its edge 14 nm from the SRAM: not usable
   * - Next M3 track
     - 210.537 um
     - 202.005 um
   * - Nearest M5 track (24 nm wide)
     - 210.588 um, 12 nm outside the SRAM
     - 201.948 um, 2 nm outside the SRAM

A V2 has an M2 enclosure 28 nm long along M2, so a V2 on the M3 track at
210.573 um ends its M2 at 210.587 um, 13 nm from the SRAM's M2
obstruction, against the M2 spacing of 18 nm. The router takes that track,
because its M3 stands exactly at the spacing, and its passes move the
marker from net to net without ending it. The high SRAM's edge has no such
track, and no marker has stood there.

A scratch count on the closure run's routed top found one net with M3 on
the low edge's last track (``rsp_data[228]``, the net of the marker in
that run) and 17 nets with M2 wire within 50 nm of that edge; those 17
were not read further.

3. M2 blockage (37bfedc), stopped
---------------------------------

The first run put an M2 blockage from 210.550 to 210.600 um (and from
201.946 to 201.996 um on the high edge), to take the M2 step away. Its
first round read, pass by pass:

::

   933 485 457 130 108 87 79 79

In the report of its fifth pass, 26 of the 87 violations were shorts
between a net's M2 and the blockage, 20 of them 1 nm wide at x = 210.550
to 210.551 um: the M2 enclosure of a V2 on the next track in (210.537 um)
reaches 210.551 um. The blockage moved the same fault one track west, so
the run was stopped.

4. M3 blockage (ab75fac)
------------------------

The M3 blockage from 210.570 to 210.600 um takes the track at 210.573 um
away and leaves the one at 210.537 um 24 nm from it. On the high edge it
covers a track that was not usable. The first round (the 63 nets within
1 um of the 3 markers) read:

::

   881 455 429 112 88 77 77 10 9 9 9 5 5 4 4 4 3 3 3 3 3 3 3 3 3

and ended with 3 violations, none of them on M2 at the SRAM's edge:

- an M4 short between ``rsp_data[228]`` and the low SRAM at (210.600 to
  210.611, 112.320 to 112.344) um: a VIA45 on the last M5 track
  (210.588 um) has an M4 enclosure of 46 nm along M4, which reaches
  11 nm into the SRAM's M4 obstruction;
- M6 shorts between ``u_template_table.u_low.read_data[33]`` and
  ``return_bus_271_trunk_net`` at (210.469, 115.712) um, and between
  ``rsp_data[28]`` and ``rsp_data[33]`` at (210.469, 114.688) um. M6 shorts
  at x = 210.47 to 210.57 um, y = 114 to 117 um also stood after the
  closure run's detailed route and after the first route fix round of
  runs/trunk_trial.rst, section 5.

The second round removed the wires of 206 nets within 3 um of these and
read, pass by pass:

::

   2465 733 591 291 276 210 175 172 85 29 28 28 8 8 1 1 1 1 1 1 1 0

It ended with no violation, and the stage's own checks passed: every net
routed and no antenna violation. The route fix took 10,225 s (2 h 50 min)
for both rounds, at a peak of 22.1 GB, and wrote the first clean routed
database of the chained top, at 06:40 UTC. The picture
``current_top_route_fix.png`` beside this record shows it, rendered by
``flow/common/save_image.tcl`` at a width of 1,200 pixels.

A trial of a V4 blockage over the last M5 track (x = 210.590 to
210.600 um), against the VIA45 of the M4 short above, was started by hand
in a second clone at 4 threads on a copy of the same build, from an
uncommitted change. It was stopped after three passes (902 476 449), when
the second round above had ended clean, and decided nothing. The V4
blockage is not in the flow. The router's pin access report reads no via
access point on either SRAM (``#macroValidViaAp = 0``): their pins are
reached on M4 alone.

5. The stages after the route fix
---------------------------------

`make` went on from the clean route fix on the same run:

- Extraction, then the route repair on the detailed route's extraction,
  which read (``report_stage``) setup +15.7 ps and hold +39.8 ps at SS,
  setup +254.6 ps and hold +0.1 ps at FF. It swapped 10 cells for hold,
  to +2.1 ps at FF, with setup still +15.7 ps (38 s).
- The Vt ECO gave SLVT flavours to the return bus's launch clock gate,
  five drivers of loads at 298.1 to 334.9 ps at SS (worst
  ``u_template_table.g_stage[4].stage_byte[3]``, 334.9 ps) and the eight
  reset repeaters and ``tready`` port buffers (34 s).
- The slew split found 2 nets over 288 ps with their strongest driver and
  moved 2 loads of ``_01179_`` to a buffer at (208.6, 169.4) um (48 s).
- The route ECO, from 06:42 UTC: its hold repair read -1.2 ps before and
  +3.0 ps after, it added 2 cells and resized or added 136 in all, and its
  detailed route of 272 nets read 229 156 152 1 1 0 violations by pass.
- The final stage (10_final) read setup +16.0 ps and hold +31.3 ps at SS,
  setup +255.5 ps and hold +3.2 ps at FF, on the final extraction, at
  07:33 UTC; the GDS followed at 07:35 UTC. The picture
  ``current_top_routed.png`` beside this record is the one that make
  wrote from this final database (``runs/ipf_top_routed.png`` in the
  run's clone; the committed file of that name stays release 1.0's).
- The hand-off views and ``scripts/run_signoff`` followed. Sign-off of
  the slice (started at 07:44 UTC) read
  ``SIGNOFF PASS ipf_slice: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record``. Sign-off of the top was still
  running at 08:25 UTC, and the own scripts after it had not started, so
  their results are not in this record.

Slew on the detailed route, before the route repair, was read by a scratch
script (not in the repository) on the route fix's database with the
detailed route's extraction at SS: the larger of the rise and fall slews
at every input pin.

.. list-table::
   :header-rows: 1

   * - Point
     - Pins over 320 ps
     - Pins over 290 ps
     - Pins over 256 ps
     - Worst (ps)
   * - Global route, closure run (runs/trunk_trial.rst, section 3)
     - 0
     - 0
     - 0
     - 254.8
   * - Detailed route, this run
     - 3
     - 13
     - 47
     - 334.9 (``place442/A``)
   * - Final, this run (after the Vt ECO, slew split and route ECO)
     - 0
     - 0
     - 39
     - 283.8 (``_09175_/B1``)
   * - Detailed route of the first chained top (runs/final_run.rst,
       section 6)
     - 45
     - 82
     - 166
     - 422.6

The 290 ps goal holds at the global route and on the final extraction,
but not on the detailed route, where the Vt ECO, the slew split and the
route ECO act on these pins. The final row was read by the same scratch
script on the final database and its SPEF.
