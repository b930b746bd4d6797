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

The RTL was changed after release 1.0 for three faults that directed tests
at the ports found (commits 367d51c, 0c654d6 and 95750c4). A frame behind a
dropped frame, or behind a frame cut short, waited for the frame ahead to
leave while `tx_tready` was low, where the specification admits it within
10 cycles; and a core reset could change `apb_prdata` and `apb_pslverr`
between `apb_clk` edges, so a master could take a partly zeroed word with
an OKAY response. The bench's errors and resets runs check both and failed
on the RTL before the change. The reset paths that force `rxN_tready` and
`apb_pready` low through the synchronizers' asynchronous set are now timed
by `scripts/flat_timing` with OpenSTA's preset and clear arcs enabled. The
top's locked outline goal now reads the die (`die_width_um /
die_height_um`) and passes (1.9896).

The changed RTL has no finished layout of the top and no top sign-off
yet. `make THREADS=6 signoff` of commit d3872fb in a fresh build
(runs/rtl_change_run.rst) signed off the slice (SIGNOFF PASS, setup +4.7 ps
at SS, hold +2.9 ps at FF), whose utilization of 52.8% misses the 52%
target (signoff/pending). Its top routed with no global-route overflow
(setup +39.2 ps at SS, hold +13.9 ps at FF at global route); the detailed
route ended its 30 passes with 2 violations and the route fix's first round
with none, and the route repair read setup +8.1 ps at SS and hold -2.9 ps at
FF before the route ECO. The run was in its route ECO when this was
recorded, so the top's final stage, hand-off views, sign-off, flat timing
(with the new forcing-path checks) and check_insertion have not run on the
changed RTL.

Release 1.0 is built from commit 150535e (runs/final_run.rst, section 8),
on the RTL before the change. Its slice is signed off: its sign-off and its
release run read SIGNOFF PASS. Its top is not signed off: its sign-off read
SIGNOFF OPEN on the locked aspect-ratio goal alone, which was then written
with figures that the sign-off command does not measure. Of the project's
own target scripts, all pass but the clock-insertion check. The targets
table below gives that run's figures unless a row says otherwise.

The flow at the head of main differs from release 1.0 in its route ECO
(pins by their exact names, DR-29, and the DRT-1231 retry, which ran for
the first time in the current run), the slice's south port registers (a
12 ps lead in place of 20 ps), the top's clock pin buffer, 12 routing
threads, and the route fix's M3 blockage beside the low template SRAM
(DR-31). On the RTL before the change, `make THREADS=6 signoff` of that
flow built and signed off the slice in a fresh clone (runs/closure_run.rst,
SIGNOFF PASS, setup +7.3 ps at SS, hold +5.4 ps at FF), and a top built on a
copy of that run's build routed clean after the route fix's second round and
reached its final stage with setup +16.0 ps at SS and hold +3.2 ps at FF
(runs/route_fix_blockage.rst). That top's sign-off was not recorded.

Closed:
- Specification with the memory map (section 11), interface, integration
  notes and review table (DR-1 to DR-31).
- RTL of both levels: frozen at commit bb5e3d6 (runs/rtl_freeze.rst) and
  changed since at the three commits above. The self-checking bench of nine
  runs passes at both levels in CI, with coverage (100% of lines, 99.7% of
  branches) and mutants (top 30 of 30 and 20 of 20 in control logic, slice
  29 of 30 and 18 of 20).
- Both levels placed, routed, repaired on their extracted routes and
  streamed by `make signoff` in a fresh clone for release 1.0, with timing,
  slew, IR drop, DRC, LVS (traced, as the kit has no deck), power and the
  hand-off views at both levels. Read back from the views, the top's setup
  and hold at SS equal sign-off's.

Open (signoff/pending, and the work that is not yet run):
- Layout and sign-off of the changed RTL at both levels (see above).
- Clock insertion over the budgets of specification section 7 (release
  1.0: 237.4 ps from the `core_clk` pin to the slice clock pins against
  150 ps, 469.8 ps in all against 400 ps). The current flow's tree stage
  read 176.1 ps and 404.9 ps on the placement estimate
  (runs/closure_run.rst, section 3), still over both; no routed figure.
- The port-register window (release 1.0: 31.7 ps at SS, 32.2 ps at FF
  against 30 ps). The 12 ps south lead that read 19.8 ps and 21.8 ps in
  its trial is now in the flow, but no routed top of the current flow has
  been read by `scripts/check_insertion`.
- The top's detailed route ends with a few violations on the low template
  SRAM's west edge, and the route fix takes two rounds, 2 h 50 min at 12
  threads, to end them (DR-30, DR-31).
- A frame cut short with fragment payloads of 48 bytes or fewer can count
  its cut late, so admission behind it waits longer (specification 4.3).
  The admission mend added 667 cells to the synthesized slice (19,710 to
  20,377), and the one-context slice is checked only by a scratch
  simulation, since the bench does not override parameters.
- check_handoff compares shift-mode hold as a note only.

## Targets

The targets are listed below with their measured values. "Final" is
runs/final_run.rst (release 1.0), "closure" runs/closure_run.rst (the
current flow, slice only) and "rebuild" runs/rebuild.rst. All three are of
the RTL before the change above; the bench figures are unchanged on the
changed RTL (999, 8 and 314 in CI).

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
| Outline | slice at most 9,000 um2; top at most 86,000 um2 at a width to height of 1.9 to 2.1 | slice 8,909.4 um2; top 412.560 x 207.360 um, 85,548.4 um2 (final); aspect_ratio 1.9896 (the locked goal, on the top of commit 367d51c placed by `make top`) | sign-off goals |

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
