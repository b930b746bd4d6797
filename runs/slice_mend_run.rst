Slice area and clock tree mends
===============================

1. Causes
---------

The layout of the changed RTL (runs/rtl_change_run.rst) missed three slice
figures that release 1.0 had met or come closer to: utilization 52.8%
against the 52% target, the slice tree 250.5 ps against 250 ps, and a port
window of 45.8 ps at SS against 30 ps. The slice of commit 7685644, which
has the same RTL and flow, was built again in a scratch clone with
`make THREADS=6 slice-final` and stopped after its route ECO. Every stage
report matched the record, so the causes below were read on that layout.

The cell area at the global route is broken down below by kind, with the
tap cells that the utilization counts.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - Flip-flops
     - 4,563
     - 1,663.9
   * - Logic
     - 11,622
     - 1,203.6
   * - Buffers and inverters (synthesis, ports, repair)
     - 5,122
     - 364.9
   * - Hold cells (all HB4xp67)
     - 1,536
     - 156.8
   * - Clock tree
     - 341
     - 98.3
   * - Taps
     - 2,694
     - 78.6
   * - All, against 6,754 um2 of core less macros
     -
     - 3,568.1 (52.8%)

Of the repair buffers, 174 BUFx16f (56 um2) buffered ``scan_en`` to its
4,569 SE pins as chains of 25 to 33 loads each. The timing-driven global
placement keeps the resizer's buffering, and the repair sized every
repeater of the chains to the largest buffer.

On the clock, the arrival at every clock pin was read twice in one session,
once with the extracted parasitics and once with the tree stage's placement
estimate (M5 wire RC). Every stage of the tree read within 2 ps of its
estimate except one net::

    clknet_1_0__leaf_core_clk   clock_delay3214/A   dist 42.6 um   routed 29.70 ps  estimate 6.91 ps
                                clock_delay3210/A   dist 39.3 um   routed 28.64 ps  estimate 6.59 ps
                                clock_delay3205/A   dist 25.1 um   routed 29.09 ps  estimate 6.03 ps
                                clock_delay3211/A   dist  2.5 um   routed  2.82 ps  estimate 2.01 ps

That trunk net drives the inputs of eight branches over the lower half of
the slice. Routed, it reads 3.5 kohm in all, and the path resistance to its
far sinks is up to 2.5 kohm, about 120 um of wire for sinks 40 um away: the
route runs around the payload store as a chain. The main, skid and write
gates, the south port group and ``clock_free_0`` hang on its far sinks,
which is the 19 to 26 ps by which those branches came late. The early side
of the window is a second cause. ``evt_fragment`` and ``evt_frame`` sit on
the far copy of a split leaf of ``clock_free_3``, which drives those two
registers alone and read 19 ps before the branch mean at the tree stage
(210.9 against 229.8 ps). The branch balancing works on branch means and
does not see a single early leaf.

A third cause was found in the run of commit fd46ad1 (section 4). The tree
builder put the level-1 buffer of the rewriter's gated branch,
``clkbuf_1_1__f_u_rewriter.header_clk``, in the 4 um channel west of the
register file ``u_store.u_bank1_mem0`` (x 61.4, y 52.9 um), while all nine
of its leaves stand east of that macro (x 72 to 90 um). The register files
block M1 to M4, so the net was routed north along the channel, round the
macro's end at y 83 um and back: 145 um of wire and 80 vias for leaves at
most 40 um away, with 2.0 to 3.4 kohm from the driver to each leaf input.
Read on that run's routed slice, the leaf stage below it took 105.9 ps
against about 22 ps for a leaf elsewhere. The global route already showed
it (114.2 ps on the same stage), and its repair added 1,278 hold cells. In
the run of b6f43e9 the same net cost 43.9 ps on that stage at the global
route: the net was routed differently, as the global route of a net
depends on every other net, but it was already the latest branch.

2. Changes
----------

The changes below were made for the three figures.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 6171b68, 261bce6, b5476ac
     - Slice RTL with the same behaviour at the ports: the first payload
       length is selected from the stored fields, the next packet's offset
       and line index are formed from the base register, and the header
       contexts keep template bytes 0 to 61, since an accepted header ends
       by byte 62. Synthesized area 4,534.0 um2 against 4,602.3 um2.
   * - dd9dace
     - ``scan_en`` is held out of the placement's repair and buffered by
       hand in serpentine groups: 24 SE pins to a BUFx4, 24 of those to a
       BUFx8 (flow/common/scan_stitch.tcl).
   * - 98467fe to b6f43e9
     - Clock tree stage: a branch input more than 15 um from its trunk
       buffer hangs on a BUFx12 tap beside that buffer, so that the long
       wire is a net of two pins, unless the branch lies within 24 ps of
       the latest one. A leaf early by 8 ps or more against its branch
       mean gets a delay buffer, which is kept only where it brings the
       leaf nearer that mean.
   * - a33b528
     - A register that the tree builder left on a net of tree buffers gets
       a BUFx4 leaf of its own, halfway from the net's driver. A buffer whose
       sinks are all leaf buffers moves to their centroid when it stands
       more than 15 um from it (6 buffers in this slice), so that a long
       wire loads one input pin and not a whole leaf net.

The RTL changes were checked with the slice and top benches (12 and 13
runs, PASS, figures unchanged: 999 beats per 1,000 cycles, latency 8, jumbo
frame 314 cycles), coverage and mutants (29 of 30, control 18 of 20, the
same survivors) and a clean-clone CI run of commit 98467fe (11 of 11
steps). Each removed register was also shown equal to its replacement
wherever it is read, by SymbiYosys proofs (abc pdr) in a scratch folder.
Those proofs are not in the repository or in CI.

3. Trials
---------

Each idea was first tried on the placement of commit 7685644 in a scratch
clone, and the figures below decided what went into the flow. The last
two rows come from the placement of the changed slice (commits b6f43e9
to a33b528 place it alike), each trial in a scratch clone with make
started at the tree stage, six threads, judged at the global route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Taken
   * - Hold repair with HB1xp67 alone (half the area of the HB4xp67 that
       the resizer picks by delay per area)
     - 1,999 hold cells at the tree stage against 940, more area in all
     - no
   * - Scan-enable tree by hand, to global route
     - repair buffers 328.4 um2 against 364.9, setup +5.2 ps against
       -24.0 ps, but 220 more hold cells on register-to-register paths:
       cell area 3,559.8 against 3,568.1 um2
     - yes
   * - First delay buffer of each far branch moved beside its trunk
       buffer as a BUFx12, then a second balancing pass, to detailed route
     - every trunk sink within 1 ps of its estimate, port window 20.5 ps
       (SS) and 8.3 ps (FF) on the slice alone, but the second pass raised
       the target from 233.0 to 246.4 ps and the packer's line branch took
       the detour instead (+37 ps on ``clknet_1_0__leaf_u_packer.line_clk``,
       slice tree 252.9 ps)
     - no, replaced by taps before the balancing
   * - Copies of the trunk buffer on the root net (changed RTL)
     - 26 fF more on the root net, every branch 12 ps later, target
       253.3 ps
     - no
   * - Taps on every far branch (changed RTL)
     - the rewriter's gate, the latest branch, got a stage of its own and
       the target rose to 260.8 ps; the same without the leaf step, or with
       a 25 um reach, read 260.8 and 261.2 ps
     - no, the latest branches keep their trunk wire
   * - A register left on a level-1 net (``u_rewriter.out_header[190]``,
       61 um from its driver, 62.2 ps of clock-pin slew at TT in the run of
       b6f43e9) moved onto the nearest leaf, commit fd46ad1, to the end
     - routed slice tree 317.3 ps and port window 39.4 ps (SS) on the slice
       alone, 2,173 hold cells and utilization 52.0% (3,513 um2), check
       failed: the rewriter's level-1 net routed round a macro (section 1)
     - no
   * - That register on a BUFx4 leaf of its own, the rest as b6f43e9, from
       the same placement to the global route
     - largest arrival 270.6 ps, skew 54.7 ps, setup -1.7 ps (SS), 1,536
       hold cells
     - no
   * - The same with the leaf parents moved to their leaves, to the global
       route
     - largest arrival 253.9 ps, skew 37.1 ps, setup +9.3 ps (SS), hold
       +15.0 ps (FF), 1,236 hold cells, against 251.3 ps, 36.9 ps, +20.0 ps,
       +13.9 ps and 1,570 for b6f43e9 rebuilt from the same placement
     - yes

The hand-built scan-enable tree and the leaf step were also checked for
their own cost. At the first try, the leaf step put 13 delay buffers at
leaf inputs, where each gave 27 to 33 ps against the 16 ps of a branch
step, so leaves early by 8 to 15 ps became the latest of their branches;
each delay buffer is now timed and taken out again unless it helps.

4. Runs
-------

Two runs of `make THREADS=6 signoff` laid out the slice with these changes.
Stage figures are at SS for setup and at FF for hold, from the stage
reports. The slice-alone figures come from a scratch OpenSTA session on the
final database and its parasitics, with the flow's functional constraints
and propagated clocks, at the latest rise arrival; the slice tree is counted
from the input of the slice's root buffer. ``scripts/check_insertion``
judges the same figures on the routed top.

**Run of b6f43e9.** Started at 05:20 UTC on 2026-12-29 in a clone of main
(commit 98467fe) with an empty build folder, stopped at or after the
slice's tree stage for the commits 277a903 and e800f2d, and started again
at 06:18 UTC on commit b6f43e9 in a copy of that build folder. The slice
was written at 06:45 UTC: 3,370.5 um2 without taps, 1,570 hold cells,
check_floorplan 51.1% (3,449 of 6,754 um2), setup +19.6 ps and hold
+10.8 ps at the final stage; on the slice alone the slice tree read
239.2 ps and the port window 13.2 ps (SS) and 9.3 ps (FF). A sign-off of
that slice, run by hand, failed on the clocks check, with 62.2 ps of
clock-pin slew at TT on ``u_rewriter.out_header[190]`` against 60 ps, and
on structure, for unread return-bus bits now listed with their reason in
signoff/ipf_slice.toml, and on the record, as its figures were not
written. Its top was stopped for the next commit.

**Run of fd46ad1.** Started at 05:20 UTC on 2026-12-29 in a clone of main,
stopped and resumed at the tree stage for each of the commits 277a903 to
fd46ad1, with the stages before the tree taken from the same build, as
their inputs did not change. The slice was written at 07:34 UTC. It missed:
check_floorplan read 52.0% (3,513 of 6,754 um2, target at most 52%), with
2,173 hold cells, of which 1,278 came from the global route's repair; the
slice tree read 317.3 ps at ``u_rewriter.out_header[119]`` and the port
window 39.4 ps at SS, for the cause given in section 1. Its top was stopped
at the stop of that session, and no sign-off of it was kept.

**Run of a33b528.** `make THREADS=6 signoff` was started at 15:16 UTC on
2026-12-29 in a fresh clone of commit a33b528. Its build folder was seeded
with the scratch build of the trial of section 3 that ran the same commit's
slice to the global route; the content stamps of every stage matched, so
make began at the slice's detailed route. The slice's GDS was written at
16:00 UTC.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - Clock tree
     - +9.4
     - +5.1
     - 8 taps, 6 leaf parents moved, 1 stray register on its own leaf,
       5 leaf delay buffers, 15 branch delay buffers, target 242.5 ps,
       894 hold cells
   * - Global route
     - +9.3
     - +15.0
     - no overflow, 342 hold cells more
   * - Detailed route, extracted
     - +2.7
     - +8.9
     - 0 router violations
   * - Route repair
     - +8.9
     - +8.9
     - 9 cells one Vt faster
   * - Route ECO
     -
     - +8.9
     - 1 cell added and 2 new or resized, 4 nets routed again in three
       rounds (two stopped on DRT-1231 and were routed again)
   * - Final
     - +9.3
     - +8.9
     - 22,743 cells, 3,380.9 um2 without taps, 1,609 hold cells

The slice's own figures against those of the changed RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Changed RTL (d3872fb)
     - This run (a33b528)
   * - Synthesized cells and area (with the eight macros)
     - 20,369 cells, 4,602.3 um2
     - 19,901 cells, 4,534.0 um2
   * - Utilization (check_floorplan)
     - FAIL 52.8% (3,569 of 6,754 um2)
     - PASS 51.2% (3,459 of 6,754 um2)
   * - Slice tree, root buffer input to the latest register, SS
     - 246.5 ps (250.5 ps in check_insertion at the top)
     - 236.4 ps at ``u_packer.line_q[179]``
   * - Port registers about their mean, SS
     - 45.4 ps at ``u_egress.evt_fragment``
     - 12.5 ps at ``u_egress.main_keep[29]``
   * - Port registers about their mean, FF
     - 30.4 ps (early arrivals)
     - 17.8 ps at ``u_egress.evt_frame``
   * - Sign-off of the slice
     - SIGNOFF PASS, setup +4.7 ps, hold +2.9 ps
     - SIGNOFF PASS, setup +9.3 ps, hold +8.9 ps, clock-pin slew 34.1 ps
       at TT, port skew 15.4 ps, 63.5 mW

The slice's sign-off was run by hand with
`signoff run signoff/ipf_slice.toml --record --out ...` in the run's clone,
once the slice was written, and read SIGNOFF PASS (27 checks passed) at
16:44 UTC; its figures are the ipf_slice rows of runs/signoff.csv. Every
ECO stage of the slice changed the layout in this run, so none is
unneeded.

The top of this run started on the routed slice's abstract at 16:01 UTC. Its
tree stage estimated 400.4 ps from the pin to the slices' registers (223.4
ps inside the slice) and 396.6 ps to its own. Its global route had no
overflow, with setup +59.2 ps (SS) and hold +12.9 ps (FF) after repair. Its
detailed route took 2 h 37 min over 31 passes and ended at 19:01 UTC with 4
violations, two M6 shorts and two M2 spacings at x 210.3 to 210.6 um, on the
low template SRAM's west edge, where the route fix works (DR-30, DR-31). The
route fix's first round was running when these records were committed, so
the top's figures, check_insertion and the top's sign-off of this commit are
still to come. That run was stopped in the route fix's first round. The
same commit was then built again from an empty build folder
(runs/fresh_build_run.rst).

The picture ``runs/slice_mend_routed.png`` is the routed slice of this run.
