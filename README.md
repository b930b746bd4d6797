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

The slice is signed off: its whole `signoff` run reads SIGNOFF PASS
(runs/slice_closure.rst). The top is not signed off: 8 pins at SS and 12 at
FF are over the slew limit, and flat timing misses in the shift mode.
Both levels' figures come from the databases that `make top-final` builds
with the flow of commit f28c44c in the project's build folder: the slice
through its route ECO, and the top through route repair, the grid ECO that
reinforces its power grid on the routed database (runs/top_power_grid.rst)
and the Vt ECO that puts the return bus's launch clock gate, the drivers of
its slowest nets and the core reset's repeaters in SLVT (runs/top_route.rst,
sections 12 and 13). `make signoff` ran on that build; make rebuilt the
slice's route ECO (an identical database), the top's Vt ECO and its final
stage, and found the rest up to date. A `make signoff` of commit
33cc5f5 from a clean clone in another folder rebuilt both levels to GDS in
under three hours, and its slice is not the signed-off one
(runs/clean_build.rst, and Open below).

Closed:
- The specification, the interface and the review table (DR-1 to DR-21).
- RTL of both levels, frozen at commit bb5e3d6 (runs/rtl_freeze.rst). The
  self-checking bench of nine runs passes at both levels, with coverage
  (100% of lines, 99.7% of branches) and mutants (top 30 of 30, slice 28 of
  30) in CI.
- The slice, placed, routed, repaired by the route ECO, streamed and signed
  off: SIGNOFF PASS with 27 checks, among them setup (+3.8 ps at SS), hold
  (+10.1 ps at FF), electrical, clocks, static IR drop (0.41%), DRC, LVS,
  routing, equivalence, gate simulation, crossings, power (63.2 mW) and the
  record (runs/signoff.csv). Its own target scripts pass on this build:
  utilization 51.3%, SLVT 10.5%, store read (+509.0 ps read data, +122.4 ps
  address), floorplan and pin order, no 128x64 macro. The route ECO's
  sizing procedures now sit in flow/common/resize_util.tcl; rerun by make,
  the stage wrote a database identical to the signed-off one.
- Top, on the signed-off slice: routed (0 router violations after eight
  passes, 116 minutes), its power grid reinforced on the routed database
  (M7 straps at 1.62 um over the slices, M8 and M9 straps of 2 um at 6 um),
  its return-bus launch clock gate, 57 drivers of slow nets, 7 reset
  repeaters and the 4 `rx*_tready` port buffers swapped to SLVT, streamed
  with the four slices, and taken through a whole `signoff` run (recorded
  in runs/signoff.csv): SIGNOFF OPEN, 29 checks passed. It passes
  setup (+25.8 ps at SS) and hold (+5.3 ps) in both modes, static IR
  drop (1.25% VDD, 0.99% VSS; with each slice's load spread over its supply
  straps, scripts/check_top_ir read 0.90% and 0.97% before the reset
  repeaters' swap, and was not run again), power (279.9 mW), DRC, LVS,
  routing, grid, equivalence, gate simulation, crossings, clocks and
  levels. Own scripts on it pass: the IR sum (1.66% VDD, 1.39% VSS), SLVT (top 11.0%, all 10.6%),
  channels (9.07 um, 8.64 um), floorplan, the flat scan shift of all 18 top
  chains and 4 slice chains through the routed netlists, and no 128x64
  macro in either routed netlist. Flat timing of both levels passes in the
  functional mode (+19.1 ps setup at SS, +10.1 ps hold at FF).
- The grid ECO's check for signal wires where its straps go was seen to
  stop on a routed top with a signal net added on M7 across a slice and on
  M8 (tests/cases/signal_over_slice.tcl, tests/cases/README.rst).

Open (signoff/pending and own scripts):
- Top electrical: the 320 ps transition limit also holds at the slices'
  input pins, which the slices' timing views leave unlimited. The finished
  top reads 8 pins over at SS (worst 394.2 ps at a slice's `tpl_rsp_data`
  input, driven by an INVx3 already in SLVT), 4 at TT and 12 at FF
  (328.0 ps on template-table scan-enable pins behind a BUFx16f). The
  worst nets are return-bus nets whose routes an incremental route changed
  after the top's first global route. Four trials did not end the misses,
  and none is in the flow (runs/top_route.rst, sections 13 to 15): drivers
  sized on the saved global-route guides (the touched nets went to M2 to
  M5 only, and the detailed route stood at 3,245 violations after 7
  passes); a second repair in the global-route session with own sizing
  last, and the resizer alone in rounds (each incremental route took other
  return-bus nets on detours of up to 731.9 ps); and a 45% slew margin in
  the clock-tree stage's repair, before any route (12 nets over 320 ps on
  the global route against 13, and hold at FF from +13.6 to -1.9 ps). The
  next trial keeps the return bus's routes on the upper layers from the
  first global route on.
- Flat timing across both levels (scripts/flat_timing, extracted): setup
  misses by 113.5 ps at SS in the shift mode, from core_rst_n through a
  slice to rx0_tready (192.8 ps before the reset's repeaters went to SLVT).
  The path goes through the slices' tready forcing in test mode, which the
  slices' timing views, written in the functional mode, do not carry, so
  the top's sign-off does not time it; sized repeaters took a further
  90 ps off at global route in the trials above. Every other mode and
  corner passes.
- The build depends on the checkout's folder: Yosys names one slice net
  after the source file's full path, and that name decides the mirror
  orientation of three cells in detailed placement. From a clean clone in
  another folder, the slice came out different and failed its sign-off on
  8 clock pins at 65.2 ps at TT (limit 60 ps) and one pin at 326.2 ps
  (limit 320 ps): the slice flow's margins on both are thinner than the
  difference between two equal placements (runs/clean_build.rst). Names
  free of the path and wider margins are the next steps; both rebuild
  both levels.
- The route ECO's detailed route on a DRT-1231 stop: the stage removes the
  named cell's wires and routes again; no stop happened in the builds since,
  so that path has not run (runs/slice_closure.rst).
- `make signoff` fails on the top's sign-off (electrical) and on flat
  timing (shift mode), and passes the other own scripts.

The targets are listed below with their measured values.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock `core_clk`, setup at SS | 943 ps | slice +3.8 ps, top +25.8 ps routed (sign-off); flat +19.1 ps functional, -113.5 ps shift (missed) | runs/signoff.csv, scripts/flat_timing |
| Hold at FF | 0 ps | slice +10.1 ps, top +5.3 ps routed, both modes (sign-off); flat +10.1 ps | runs/signoff.csv, scripts/flat_timing |
| Egress beats per 1,000 cycles | at least 995 | 999 (30.95 bytes a cycle) | bench, workload run |
| First input beat to first output beat | at most 10 cycles | 8 | bench, latency run |
| 9,000-byte frame at 1,500-byte MTU | at most 320 cycles | 314 | bench, jumbo run |
| Slice cells | about 22,000 | 19,702 synthesized, 22,352 routed | runs/signoff.csv, scripts/check_slvt |
| Top cells of its own | about 12,000 | 7,351 synthesized, 14,460 routed (slew and hold repair) | runs/signoff.csv, scripts/check_slvt |
| Slice utilization | 52% on the routed slice | 51.3% (3,462 um2 with taps over 6,754 um2 of core less macros) | scripts/check_floorplan on the routed slice |
| SLVT share of cells | at most 32% | slice 10.5%, top 11.0%, all 10.6% (routed) | scripts/check_slvt |
| Static IR drop | 0.5% slice, 1.5% top, 2% in all | slice 0.41%, top 1.25% VDD and 0.99% VSS, sum 1.66% VDD and 1.39% VSS | sign-off ir, scripts/check_ir_sum |
| Store read cycle at SS | closes | read data +509.0 ps, read address +122.4 ps (routed, extracted) | scripts/report_store_read |
| No 128x64 macro in any netlist | none | none in the synthesized and routed netlists of both levels | scripts/check_no_128x64 |
| Top channels | at most 10 um | 9.07 um between slices, 8.64 um to the north band (routed) | scripts/check_channels |

With the sizing parameter at its planned value (two header contexts), both
levels synthesize below their planned cell counts; routed, the slice is at
its estimate and the top about a fifth above it, mostly slew and hold
buffers (cell counts are estimates). Nothing was added or cut to reach them.

## Documents

- `doc/specification.rst`: function, pipeline, latency, clocks and resets,
  floorplan, power and memories
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/`: the run table and a record of each run that decided something

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off
command), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout and Python 3 with pytest.

## Test command

    make test

runs the reference model's tests, the testbench through `signoff run --only
lock,design,bench` at both levels, and the flow checks that CI runs.
