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
with the flow of commit 0a4b5b1: the slice through its route ECO, and the
top through route repair, the grid ECO that reinforces its power grid on
the routed database (runs/top_power_grid.rst) and the Vt ECO that puts the
return bus's launch clock gate and the drivers of its slowest nets in SLVT
(runs/top_route.rst, section 12). `make signoff` ran end to end on that
build, every stage being up to date.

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
  address), floorplan and pin order, no 128x64 macro. The route ECO now
  upsizes drivers before it buffers and reads its new buffers on placement
  estimates; it wrote a database identical to the signed-off one.
- Top, on the signed-off slice: routed (0 router violations after eight
  passes, 116 minutes), its power grid reinforced on the routed database
  (M7 straps at 1.62 um over the slices, M8 and M9 straps of 2 um at 6 um),
  its return-bus launch clock gate and 57 drivers of slow nets swapped to
  SLVT, streamed with the four slices, and taken through a whole `signoff`
  run (recorded in runs/signoff.csv): SIGNOFF OPEN, 29 checks passed. It
  passes setup (+25.8 ps at SS) and hold (+5.3 ps) in both modes, static IR
  drop (1.25% VDD, 0.99% VSS, down from 4.80% and 5.07%; with each slice's
  load spread over its supply straps, scripts/check_top_ir reads 0.90% and
  0.97%), power (279.9 mW), DRC, LVS, routing, grid, equivalence, gate
  simulation, crossings, clocks and levels. Own scripts on it pass: the IR
  sum (1.66% VDD, 1.39% VSS), SLVT (top 11.0%, all 10.6%), channels
  (9.07 um, 8.64 um), floorplan, the flat scan shift of all 18 top chains
  and 4 slice chains through the routed netlists, and no 128x64 macro in
  either routed netlist. Flat timing of both levels passes in the
  functional mode (+19.1 ps setup at SS, +10.1 ps hold at FF).

Open (signoff/pending and own scripts):
- Top electrical: the 320 ps transition limit also holds at the slices'
  input pins, which the slices' timing views leave unlimited. The finished
  top reads 8 pins over at SS (worst 394.2 ps at a slice's `tpl_rsp_data`
  input, driven by an INVx3 already in SLVT), 4 at TT and 12 at FF
  (328.0 ps on template-table scan-enable pins); before the Vt ECO it read
  68 at SS (480.7 ps). A stronger driver or a buffer moves cells and needs
  new routes, and the route ECO's incremental route took such nets on
  detours that read up to 869.6 ps (runs/top_route.rst, section 11), so it
  does not run at the top. The drivers need sizing in the global-route
  repair, ahead of a new detailed route of the top.
- Flat timing across both levels (scripts/flat_timing, extracted): setup
  misses by 192.8 ps at SS in the shift mode, from core_rst_n through a
  slice to rx0_tready (the reset reaches the slices through BUFx2 repeaters
  in about 480 ps, and the slice's forcing of tready adds about 190 ps).
  Every other mode and corner passes.
- The route ECO's detailed route on a DRT-1231 stop: the stage removes the
  named cell's wires and routes again; no stop happened in the builds since,
  so that path has not run (runs/slice_closure.rst).
- `make signoff` has not been run from a clean checkout in one go: the run
  above rebuilt nothing, since every stage of the build was up to date. It
  fails on the top's sign-off (electrical) and on flat timing (shift mode),
  and passes the other own scripts.

The targets are listed below with their measured values.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock `core_clk`, setup at SS | 943 ps | slice +3.8 ps, top +25.8 ps routed (sign-off); flat +19.1 ps functional, -192.8 ps shift (missed) | runs/signoff.csv, scripts/flat_timing |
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
