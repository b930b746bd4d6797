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
(runs/slice_closure.rst). Its figures come from the slice built by `make
slice-final` with the flow of commit dd3990b. The top is not signed off. Its
figures come from the top built by `make top-final` with the same flow on
the signed-off slice's abstract through detailed route and route repair,
then finished by hand with the flow's final stage and GDS recipe, without
the route ECO stage that `make` runs after the route repair: on this top
the ECO made timing far worse (below), so `make top-final` does not yet
reproduce the presented top (runs/top_route.rst).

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
  address), floorplan and pin order, no 128x64 macro.
- Top, on the signed-off slice: routed (0 router violations after eight
  passes, 116 minutes), streamed with the four slices, and taken through a
  whole `signoff` run, whose figures are recorded in runs/signoff.csv. It
  passes setup (+23.4 ps at SS) and hold (+7.3 ps) in both modes, DRC, LVS,
  routing, equivalence, gate simulation, crossings, clocks and levels (the
  slice's GDS judged by its own passing run). The shift-mode hold miss of
  the previous top is gone: chain 17's scan ports are now budgeted on
  apb_clk, so the flow repaired its first flop. Own scripts on it pass: SLVT
  (top 10.6%, all 10.5%), channels (9.07 um, 8.64 um), floorplan, the flat
  scan shift of all 18 top chains and 4 slice chains through the routed
  netlists, and no 128x64 macro in either routed netlist.

Open (signoff/pending and own scripts):
- Top IR drop: 4.80% VDD and 5.07% VSS against 1.5%. With the slice signed
  off, sign-off now counts the four slices' power through the top's grid
  (280 mW in all; the previous top's run counted 26.8 mW of its own cells
  and read 1.12%). The worst drop lies at the slices' supply pins, so the
  grid over the slices and the slices' supply pins need to be reworked, and
  the top built again. The IR sum script fails with it (5.21% VDD, 5.47%
  VSS, at most 2%).
- Top electrical: the 320 ps transition limit now also holds at the slices'
  input pins, which the slices' timing views leave unlimited. With it the
  flow repaired the return bus and the reset at global route, and the
  finished top reads 67 pins over at SS (worst 479.6 ps at a slice's
  `tpl_rsp_data` input), 6 at TT and 16 at FF (329.9 ps).
- The route ECO at the top: it found 58 slew violations on the extracted
  routes, added 59 buffers and upsized 16 drivers, and its detailed route of
  the top took 59 minutes to 0 violations. But `repair_design` sizes the new
  nets with wire-load estimates (EST-0027), and it put a BUFx2 on 110.8 fF of
  the return bus: the final top read setup -857.2 ps at SS (2,476 ps of slew
  at a slice pin). The ECO needs parasitics for its new nets, or a check of
  them, before it is trusted; until then the presented top leaves it out.
- Flat timing across both levels (scripts/flat_timing, extracted): setup
  misses by 14.3 ps at SS in the functional mode, from the top's return-bus
  launch register into a slice register (the launch clock comes 36 ps after
  the slices' behind its clock gate, whose output reads 123.9 ps of slew,
  and the slice's own hold buffers on its `tpl_rsp_data` inputs add about
  300 ps), and by 191.6 ps at SS in the shift mode, from core_rst_n through
  a slice to rx0_tready (the reset reaches the slices through BUFx2 repeaters
  in about 480 ps). Hold passes in both modes at SS and FF, and setup at FF.
- The route ECO's detailed route on a DRT-1231 stop: the stage now removes
  the named cell's wires and routes again; no stop happened in the builds
  since, so that path has not run (runs/slice_closure.rst).
- `make signoff` has not been run from a clean checkout in one go.

The targets are listed below with their measured values.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock `core_clk`, setup at SS | 943 ps | slice +3.8 ps, top +23.4 ps routed (sign-off); flat -14.3 ps (missed) | runs/signoff.csv, scripts/flat_timing |
| Hold at FF | 0 ps | slice +10.1 ps, top +7.3 ps routed, both modes (sign-off); flat +8.5 ps | runs/signoff.csv, scripts/flat_timing |
| Egress beats per 1,000 cycles | at least 995 | 999 (30.95 bytes a cycle) | bench, workload run |
| First input beat to first output beat | at most 10 cycles | 8 | bench, latency run |
| 9,000-byte frame at 1,500-byte MTU | at most 320 cycles | 314 | bench, jumbo run |
| Slice cells | about 22,000 | 19,702 synthesized, 22,352 routed | runs/signoff.csv, scripts/check_slvt |
| Top cells of its own | about 12,000 | 7,351 synthesized, 14,460 routed (slew and hold repair) | runs/signoff.csv, scripts/check_slvt |
| Slice utilization | 52% on the routed slice | 51.3% (3,462 um2 with taps over 6,754 um2 of core less macros) | scripts/check_floorplan on the routed slice |
| SLVT share of cells | at most 32% | slice 10.5%, top 10.6%, all 10.5% (routed) | scripts/check_slvt |
| Static IR drop | 0.5% slice, 1.5% top, 2% in all | slice 0.41%, top 4.80% (missed), sum 5.21% (missed) | sign-off ir, scripts/check_ir_sum |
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
