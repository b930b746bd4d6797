# Ciampino-IPF

Ciampino-IPF is the tunnel IP fragmentation engine of a 4x200G DPU egress
path. Four slices, one per 200G port, take inner frames from the egress packet
buffer on 256-bit AXI4-Stream, prepend each tunnel's outer IPv4 or IPv6 header
and cut the result into fragments that fit the tunnel's outer MTU. The top
holds the 256-tunnel template table, the identification counters, the
arbiter that serves the slices over a 547-wire return bus, the statistics and
the APB4 registers. It is implemented on ASAP7 at 1.06 GHz (943 ps) in two
levels: `ipf_slice`, hardened once and placed four times, and `ipf_top`.

The payload store of each slice is built from eight `fakeregfile_64x64`
macros in two banks, because the platform release used here withdraws the
128x64 two-port macro. The build makes a run-time copy of the ASAP7 platform
without it.

![The routed top: four slices along the south edge, the template SRAMs in the north band](runs/ipf_top_routed.png)

## Status

Release 1.0 is built from commit 150535e (runs/final_run.rst, section 8).
Its slice is signed off: its sign-off and its release run read SIGNOFF
PASS. Its top is not signed off. Its sign-off reads SIGNOFF OPEN, with
every check passed but one goal that cannot be evaluated: the locked
aspect-ratio goal names figures (`width_um`, `height_um`) that the sign-off
command does not measure, so its release run fails on that goal alone. Of
the project's own target scripts, all pass but the clock-insertion check.
The targets table below gives that run's figures, from the `make
THREADS=6 signoff` run of runs/final_run.rst in a fresh clone, unless a
row says otherwise.

The flow at the head of main differs from release 1.0: the route ECO finds
its pins by their exact names (DR-29), the slice's south port registers
lead by 12 ps rather than 20 ps, the top's clock pin drives a BUFx24 beside
it and the slice branch is one level shorter, and routing runs on 12
threads. `make THREADS=6 signoff` of that flow in a fresh clone
(runs/closure_run.rst, commit d59c211) built the slice and signed it off
(SIGNOFF PASS, setup +7.3 ps at SS, hold +5.4 ps at FF), but its top did
not reach sign-off before the run was recorded: the detailed route stopped at its
limit of 30 passes with 3 violations at the west edge of the low template SRAM, and
the route fix had brought them to 2, where its last 19 counts stood,
when the run was recorded. A trial that moved every channel trunk west of
that edge (runs/trunk_trial.rst, commit 6283cc9) routed worse (68
violations after 14 passes against 18) and was taken back. The route fix
now stops each round after 25 passes and takes the nets within 1, 3 and
6 um of the markers; resumed on the closure run's detailed route (commit
95f49c1) its rounds ended at 2 and 3 violations, always with an M2 marker
13 nm from the low template SRAM (runs/trunk_trial.rst, section 5). Its
cause is the last M3 track before that SRAM's pin edge, which stands
exactly the M3 spacing from it (DR-31). With a 0.03 um M3 blockage over
that track (commit ab75fac), the route fix ended clean in its second
round: the first clean routed database of the chained top
(runs/route_fix_blockage.rst). The route repair on its extraction read
setup +15.7 ps at SS and hold +2.1 ps at FF, and the detailed route had 3
pins over 320 ps at SS before the Vt ECO and the slew split (13 over
290 ps, worst 334.9 ps). The same run went on through the route ECO
(0 router violations) to the final stage, which read setup +16.0 ps at SS
and hold +3.2 ps at FF, with no pin over 290 ps at SS on the final
extraction (worst 283.8 ps, read by a scratch script). Its hand-off views
and sign-off were still running when this was written, so the current
top has no sign-off figures; those below marked "closure" are of its tree
stage and its die.

Closed:
- Specification with the memory map (section 11), interface, integration
  notes and review table (DR-1 to DR-31).
- RTL of both levels, frozen at commit bb5e3d6 (runs/rtl_freeze.rst). The
  self-checking bench of nine runs passes at both levels, with coverage
  (100% of lines, 99.7% of branches) and mutants (top 30 of 30, slice 29 of
  30) in CI. The one surviving slice mutant of RTL freeze is now caught by
  a frame behind an early-ended dropped frame.
- Both levels placed, routed, repaired on their extracted routes and
  streamed by `make signoff` in a fresh clone for release 1.0.
- Timing, slew, IR drop, DRC, LVS (traced, as the kit has no deck), power
  and the hand-off views at both levels for release 1.0. Read back from the
  views, the top's setup and hold at SS equal sign-off's.
- The slice of the current flow: SIGNOFF PASS in sign-off and in its
  release run (29 checks each).
  The route ECO's mend moved all 23 loads that it named (1 of 15 before).

Open (signoff/pending):
- The top's locked aspect-ratio goal, which the sign-off command cannot
  evaluate as written. Goals named `width_um` and `height_um` in the
  project's configuration do not help, because the command judges the
  locked goals first. The project goal `die_aspect_ratio` (die width over
  height, 1.9 to 2.1) stands in: it reads 1.9896 on the top's clock-tree
  database of runs/closure_run.rst and fails on a copy with a taller die.
- Clock insertion over the budgets of specification section 7 (release
  1.0: 237.4 ps from the `core_clk` pin to the slice clock pins against
  150 ps, 469.8 ps in all against 400 ps). The current flow's tree stage
  reads 176.1 ps and 404.9 ps on the placement estimate
  (runs/closure_run.rst, section 3), still over both; no routed figure.
- The port-register window (release 1.0: 31.7 ps at SS, 32.2 ps at FF
  against 30 ps). The 12 ps south lead that read 19.8 ps and 21.8 ps in
  its trial is now in the flow, but no routed top of the current flow has
  been read by `scripts/check_insertion`.
- The top of the current flow: its route fix ended clean and its final
  stage was written (runs/route_fix_blockage.rst), but its hand-off
  views and sign-off have not been recorded, and no fresh clone has built it
  through. Its detailed route still ends with a few violations on the
  low template SRAM's west edge near its south end, where launch nets,
  trunk nets and the SRAM's read-data nets cross it on M6
  (runs/closure_run.rst, section 4), and the route fix takes two rounds,
  2 h 50 min at 12 threads, to end them (DR-30, DR-31).
- Margins are thin: release 1.0's slice setup +2.2 ps at SS and top hold
  +5.0 ps at FF; the current slice reads +7.3 ps and +5.4 ps.
- The route ECO's detailed route on a DRT-1231 stop has still not run.

## Targets

The targets are listed below with their measured values. "Final" is
runs/final_run.rst (release 1.0), "closure" runs/closure_run.rst (the
current flow, slice only) and "rebuild" runs/rebuild.rst.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock `core_clk`, setup at SS | 943 ps | slice +2.2 ps, top +34.3 ps routed; flat +11.5 ps functional, +384.5 ps shift (final); slice +7.3 ps (closure) | sign-off slack, scripts/flat_timing |
| Hold at FF | 0 ps | slice +11.4 ps, top +5.0 ps routed, both modes; flat +11.2 ps in both modes (final); slice +5.4 ps (closure) | sign-off slack, scripts/flat_timing |
| Egress beats per 1,000 cycles | at least 995 | 999 (30.95 bytes a cycle) | bench, workload run (final, release) |
| First input beat to first output beat | at most 10 cycles | 8 | bench, latency run (final, release) |
| 9,000-byte frame at 1,500-byte MTU | at most 320 cycles | 314 | bench, jumbo run (final, release) |
| Slice cells | about 22,000 | 19,702 synthesized, 22,465 routed (final) | runs/signoff.csv, scripts/check_slvt |
| Top cells of its own | about 12,000 | 7,351 synthesized, 13,308 routed (final) | runs/signoff.csv, scripts/check_slvt |
| Slice utilization | 52% on the routed slice | 51.4% (3,474 um2 with taps over 6,754 um2 of core less macros, final) | scripts/check_floorplan |
| SLVT share of cells | at most 32% | slice 10.4%, top 11.5%, all 10.6% (final) | scripts/check_slvt |
| Static IR drop | 0.5% slice, 1.5% top, 2% in all | slice 0.408% VDD and 0.404% VSS, top 1.224% and 0.987%, sum 1.632% and 1.391%; top with each slice's load spread 0.800% and 0.702% (final) | sign-off ir, scripts/check_ir_sum, scripts/check_top_ir |
| Slew at every input pin | 320 ps | none over at either level; top worst 290.0 ps at SS (final) | sign-off electrical |
| Power, typical workload | none | slice 63.3 mW, top 279.7 mW with its four slices (final) | sign-off power |
| Clock insertion at SS | 150 ps pin to slice pin, 250 ps in the slice, 400 ps in all | 237.4 ps, 232.5 ps, 469.8 ps (final); tree stage of the current top 176.1 ps and 404.9 ps on the placement estimate (closure) | scripts/check_insertion |
| Port registers about their mean | 30 ps | 31.7 ps at SS, 32.2 ps at FF (final) | scripts/check_insertion |
| Store read cycle at SS | closes | read data +500.5 ps, read address +161.0 ps (routed, extracted, final) | scripts/report_store_read |
| No 128x64 macro in any netlist | none | none in the synthesized and routed netlists of both levels (final) | scripts/check_no_128x64 |
| Top channels | at most 10 um | 9.072 um between slices, 8.640 um to the north band (final) | scripts/check_channels |
| Outline | slice at most 9,000 um2; top at most 86,000 um2 at a width to height of 1.9 to 2.1 | slice 8,909.4 um2; top 412.560 x 207.360 um, 85,548.4 um2, 1.99 (final); project goal die_aspect_ratio 1.9896 on the current top's tree stage (closure) | sign-off goals; the locked ratio goal cannot be evaluated, the project goal stands in (signoff/pending) |

With the sizing parameter at its planned value (two header contexts), both
levels synthesize below their planned cell counts; routed, the slice is at
its estimate and the top above it, mostly repeaters, slew and hold buffers
(cell counts are estimates). Nothing was added or cut to reach them.

## Hand-off views

`make handoff` builds both levels to GDS if needed and writes the views for
chip integration into `build/handoff/`: each level's GDS (the top's holds
the four routed slices; the 35 memories are empty cells, as the kit has no
layout for them), netlist (the top's hierarchical, with the `ipf_slice`
module) and SPEF (one a level, read at every corner, as the kit has one set
of extraction rules), the SDC of each mode as the flow reads it and as the
tool writes it back at SS, TT and FF, the top's LEF and its Liberty at SS,
TT and FF, and the slice abstract on which the top was built.
`manifest.txt` lists each file with its size, SHA-256, commit and the run
that wrote it. `scripts/check_handoff` reads the views back and compares the
top's functional setup and hold at SS with sign-off's. The views are
described in `doc/integration.rst`, the pin order of the top is
`flow/ipf_top/pin_order.txt` and the memory map is section 11 of the
specification.

## Documents

- `doc/specification.rst`: function, pipeline, latency, clocks and resets,
  floorplan, power, memories and the memory map
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/integration.rst`: the hand-off views, clocks, resets, port budgets,
  pins, supply and scan for chip integration
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/`: the run table and a record of each run that decided something

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off
command), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout and Python 3 with pytest.

## Test command

    make test

runs the reference model's tests, the testbench through `signoff run --only
lock,design,bench,coverage,mutants` at both levels, and the flow checks that
CI runs. `make THREADS=6 signoff` builds both levels from the checkout to
GDS with their hand-off views and runs the sign-off command and the own
target scripts (hours, outside CI).
