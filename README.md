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

![The routed top of the build of commit d3872fb: four slices along the south edge, the template SRAMs in the north band](runs/rtl_change_top_routed.png)

## Status

The design is not signed off. The project calls it signed off only when
one `make signoff` run gives SIGNOFF PASS at both levels and every own
target script passes, and no such run exists for the current commit.

Current commit (RTL and flow of commit a33b528; runs/slice_mend_run.rst,
section 4, and runs/fresh_build_run.rst): the slice is laid out, and its
sign-off reads SIGNOFF PASS (setup +9.3 ps at SS, hold +8.9 ps at FF).
check_floorplan passes on it at 51.2% utilization. A fresh build of commit
ed4a2ea laid the slice out again with the same figures and routed the top
to the detailed route, which ended with 4 violations at the low template
SRAM's west edge, where the route fix works. On that detail-routed top,
before its route fix, `scripts/check_insertion` run by hand read the slice
tree at 239.6 ps and the port registers within 12.5 ps (SS) and 17.8 ps
(FF) of their mean, within their budgets, and the pin-to-slice insertion
at 185.4 ps and the whole insertion at 437.3 ps, over theirs. The route fix
then ended clean, the route repair read setup +24.1 ps at SS and hold
+10.6 ps at FF on the extracted routes and changed no cell, and the route
ECO was running when this was written. The top's final stage, its
sign-off, flat timing, the run's own check_insertion and the hand-off
views of this commit do not exist.

Last complete build (commit d3872fb; runs/rtl_change_run.rst): both levels
read SIGNOFF PASS, slice setup +4.7 ps and hold +2.9 ps, top setup +8.1 ps
and hold +5.2 ps. Two of its own target scripts failed: check_floorplan on
the slice (52.8% against 52%) and check_insertion (clock insertion and
port window). The hand-off views, the integration notes and the top's
figures below are of that build.

Release 1.0 is built from commit 150535e (runs/final_run.rst, section 8),
on the RTL before the admission change. Its slice read SIGNOFF PASS and its
top SIGNOFF OPEN on the aspect-ratio goal as then written.
`runs/ipf_top_routed.png` and `runs/ipf_slice_routed.png` are release 1.0's
pictures, and `runs/slice_mend_routed.png` is the slice of the current
commit.

Every ECO stage of the slice changed the layout of the current commit (the
route repair made 9 cells one Vt faster, the route ECO added or resized 3
cells and routed 4 nets again). In the fresh build of the current commit,
the top's route fix ended its markers, the Vt ECO put 16 cells in SLVT,
the slew split added one buffer and the route ECO resized one driver. The
top's route repair changed no cell there, but its script is the slice's
too, where it changed 9 cells. No ECO script is unneeded by these
layouts.

Closed:
- Specification with the memory map (section 11), interface, integration
  notes and review table (DR-1 to DR-31).
- RTL of both levels: frozen at commit bb5e3d6 (runs/rtl_freeze.rst) and
  changed since for admission behind dropped and cut-short frames and for
  the APB outputs at a core reset (commits 367d51c, 0c654d6, 95750c4), and
  for slice area with the same port behaviour (commits 6171b68, 261bce6,
  b5476ac). The self-checking bench of nine runs passes at both levels in
  CI, with coverage (100% of lines, 99.7% of branches) and mutants (top 30
  of 30 and 20 of 20 in control logic, slice 29 of 30 and 18 of 20).
- The slice of the current commit: placed, routed, repaired on its
  extracted routes and signed off, within the 52% utilization target.

Open (signoff/pending, and known weaknesses):
- The top of the current commit: its route ECO and final stage,
  sign-off, flat timing, the run's own check_insertion and hand-off views.
- Clock insertion over the budgets of specification section 7. On the
  detail-routed top of the current commit at SS: 185.4 ps from the
  `core_clk` pin to the slice clock pins against 150 ps, and 437.3 ps in
  all against 400 ps; the slice tree reads 239.6 ps against 250 ps. The
  two parts add up to 424.5 ps at the slices' latest register.
- The port-register window: within 12.5 ps (SS) and 17.8 ps (FF) of the
  mean on the detail-routed top of the current commit, against 30 ps. The
  row stays until the run's own check_insertion judges the final top.
- The route repair's setup figures come from OpenSTA's incremental update
  after each Vt swap; with every arrival computed again, the slice's
  +8.4 ps read -1.9 ps (runs/rtl_change_run.rst, section 2). The final
  stage's extraction and sign-off give the figures that count.
- The tree stage estimates its nets with placement parasitics and cannot
  see a route that runs round a macro. The leaf parents now stand at their
  leaves, but the tree is judged only at the global route.
- The registers removed by the slice area change were shown equal to their
  replacements only by proofs in a scratch folder, which are not in the
  repository or in CI; the benches and mutants in CI cover that RTL.
- A frame cut short with fragment payloads of 48 bytes or fewer can count
  its cut late, so admission behind it waits longer (specification 4.3).
  The one-context slice is checked only by a scratch simulation, since the
  bench does not override parameters.
- Three slice mutants survive (29 of 30 and 18 of 20).
- The top's detailed route ends with a few violations on the low template
  SRAM's west edge, which the route fix mends (DR-30, DR-31).
- check_handoff compares shift-mode hold as a note only.

## Targets

"d3872fb" is the last complete build (runs/rtl_change_run.rst). "a33b528"
is the current commit, of which the slice is laid out and the top routed
up to its route ECO (runs/slice_mend_run.rst, runs/fresh_build_run.rst); a
dash means not measured there. "Release 1.0"
is runs/final_run.rst, given where a figure moved.

| Target | Limit | d3872fb | a33b528 | Release 1.0 | Source |
|---|---|---|---|---|---|
| Clock `core_clk`, setup at SS | 943 ps | slice +4.7 ps, top +8.1 ps routed; flat +4.4 ps functional, +501.6 ps shift | slice +9.3 ps; top +24.1 ps at its route repair | - | sign-off slack, scripts/flat_timing |
| Hold at FF | 0 ps | slice +2.9 ps, top +5.2 ps routed; flat +2.9 ps in both modes | slice +8.9 ps; top +10.6 ps at its route repair | - | sign-off slack, scripts/flat_timing |
| Reset forcing paths | `core_rst_n` to `rxN_tready` within 1,886 ps less the 380 ps output delay | 1,327.0 to 1,367.6 ps at SS; no path from `core_rst_n` to `apb_prdata` or `apb_pslverr` | - | - | scripts/flat_timing |
| Egress beats per 1,000 cycles | at least 995 | 999 (30.95 bytes a cycle) | 999 | - | bench, workload run |
| First input beat to first output beat | at most 10 cycles | 8 | 8 | - | bench, latency run |
| 9,000-byte frame at 1,500-byte MTU | at most 320 cycles | 314 | 314 | - | bench, jumbo run |
| Slice cells | about 22,000 | 20,369 synthesized, 23,200 routed | 19,901 synthesized, 22,743 routed | - | runs/signoff.csv, stage reports |
| Top cells of its own | about 12,000 | 7,365 synthesized, 14,368 routed | - | - | runs/signoff.csv, scripts/check_slvt |
| Slice utilization | 52% on the routed slice | 52.8% (3,569 of 6,754 um2) | 51.2% (3,459 of 6,754 um2) | 51.4% | scripts/check_floorplan |
| SLVT share of cells | at most 32% | slice 9.8%, top 10.6%, all 9.9% | - | - | scripts/check_slvt |
| Static IR drop | 0.5% slice, 1.5% top, 2% in all | slice 0.408% VDD and 0.404% VSS, top 1.229% and 0.991%, sum 1.636% and 1.394%; top with each slice's load spread 0.701% and 0.732% | slice 0.408% | - | sign-off ir, scripts/check_ir_sum, scripts/check_top_ir |
| Slew at every input pin | 320 ps | none over at either level; worst slice 286.2 ps, top 317.2 ps, both at FF | slice: none over (sign-off electrical) | - | sign-off electrical |
| Power, typical workload | none | slice 63.5 mW, top 280.7 mW with its four slices | slice 63.5 mW | - | sign-off power |
| Clock insertion at SS | 150 ps pin to slice pin, 250 ps in the slice, 400 ps in all | 224.5 ps, 250.5 ps, 476.1 ps | 185.4 ps, 239.6 ps, 437.3 ps on the detail-routed top, before its route fix | 237.4 ps, 232.5 ps, 469.8 ps | scripts/check_insertion (a33b528: run by hand, runs/fresh_build_run.rst) |
| Port registers about their mean | 30 ps | 45.8 ps at SS, 36.0 ps at FF | 12.5 ps at SS, 17.8 ps at FF on the detail-routed top, before its route fix | 31.7 ps and 32.2 ps | scripts/check_insertion (a33b528: run by hand) |
| Store read cycle at SS | closes | read data +471.3 ps, read address +27.3 ps (routed, extracted) | - | - | scripts/report_store_read |
| No 128x64 macro in any netlist | none | none in the synthesized and routed netlists of both levels | - | - | scripts/check_no_128x64 |
| Top channels | at most 10 um | 9.072 um between slices, 8.640 um to the north band | - | - | scripts/check_channels |
| Outline | slice at most 9,000 um2; top at most 86,000 um2 at a width to height of 1.9 to 2.1 | slice 8,909.4 um2; top 412.560 x 207.360 um, 85,548.4 um2, aspect_ratio 1.9896 | slice 8,909.4 um2 | - | sign-off goals |

With the sizing parameter at its planned value (two header contexts), both
levels synthesize below their planned cell counts; routed, the slice is
about 3% above its estimate and the top above it, mostly repeaters, slew and
hold buffers (cell counts are estimates). Nothing was added or cut to reach
them.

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
