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
figures come from the top built on an earlier slice's abstract with the flow
of commit a381505, run stage by stage with the flow's scripts in a build
folder of its own, without the route ECO stage that `make` runs
(runs/top_route.rst).

Closed:
- The specification, the interface and the review table (DR-1 to DR-21).
- RTL of both levels, frozen at commit bb5e3d6 (runs/rtl_freeze.rst). The
  self-checking bench of nine runs passes at both levels, with coverage
  (100% of lines, 99.7% of branches) and mutants (top 30 of 30, slice 28 of
  30) in CI.
- The slice, placed, routed, repaired by the route ECO, streamed and signed
  off: SIGNOFF PASS with 27 checks, among them setup (+3.8 ps at SS), hold
  (+10.1 ps at FF), electrical, clocks, static IR drop, DRC, LVS, routing,
  equivalence, gate simulation, crossings, power (63.2 mW) and the record
  (runs/signoff.csv). Its own target scripts pass on this build: utilization
  51.3%, SLVT 10.5%, store read (+509.0 ps read data, +122.4 ps address),
  floorplan and pin order, no 128x64 macro.

Open:
- The route ECO's detailed route of the changed nets: on the previous slice
  it stopped on a pin without an access point (DRT-1231) and the stage
  routed every signal net again (31 minutes). On this slice it did not stop
  (15 minutes). The stage now removes the named cell's wires and routes
  again on such a stop, which has not yet run on a level (runs/route_eco.rst,
  runs/slice_closure.rst).
- Top: routed (0 router violations after eight passes of 7 to 15 minutes),
  streamed with the four slices, and taken through a whole `signoff` run:
  26 checks pass, among them setup (+32.2 ps at SS), DRC, LVS, routing,
  equivalence, gate simulation, clocks, power (26.8 mW) and static IR drop
  (1.12% against its 1.5% share), and its figures are recorded in
  runs/signoff.csv. Open in signoff/pending: hold in the shift mode
  (-13.2 ps at FF, scan_in[17] into the apb_clk chain), 91 pins over the
  slew limit (worst 409.7 ps, the return bus), and levels (no passing run of
  the slice). Crossings failed in that run because the apb_clk chain now
  ends on another flop; with the entry renamed, `signoff --only crossings`
  passes 9 of 9. The top was finished without its route ECO stage, which
  would buffer the return bus, because the ECO's full route again takes
  about as long as the top's detailed route (runs/top_route.rst).
- Flat timing across both levels (scripts/flat_timing, extracted): the
  functional mode passes (setup +15.7 ps at SS, hold +10.2 ps at FF); the
  shift mode misses setup by 168.1 ps at SS from core_rst_n through a slice
  to rx0_tready, and hold by 13.2 ps at FF (the path above). The flat scan
  shift simulation of all 18 top chains and 4 slice chains through the
  routed netlists passes, as do the IR sum (1.53% VDD, 1.44% VSS, at most
  2%), SLVT (top 13.4%, all 11.0%), the channel and floorplan checks and
  the 128x64 check on both routed netlists.
- `make signoff` has not been run from a clean checkout in one go.

The targets are listed below with their measured values.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock `core_clk`, setup at SS | 943 ps | slice +3.8 ps, top +32.2 ps routed (sign-off); flat +15.7 ps | runs/signoff.csv, scripts/flat_timing |
| Hold at FF | 0 ps | slice +10.1 ps routed (sign-off); top -13.2 ps in the shift mode, functional mode flat +10.2 ps | runs/signoff.csv, scripts/flat_timing |
| Egress beats per 1,000 cycles | at least 995 | 999 (30.95 bytes a cycle) | bench, workload run |
| First input beat to first output beat | at most 10 cycles | 8 | bench, latency run |
| 9,000-byte frame at 1,500-byte MTU | at most 320 cycles | 314 | bench, jumbo run |
| Slice cells | about 22,000 | 19,702 synthesized, 22,352 routed | runs/signoff.csv, scripts/check_slvt |
| Top cells of its own | about 12,000 | 7,351 synthesized, 11,697 routed | runs/signoff.csv, scripts/check_slvt |
| Slice utilization | 52% on the routed slice | 51.3% (3,462 um2 with taps over 6,754 um2 of core less macros) | scripts/check_floorplan on the routed slice |
| SLVT share of cells | at most 32% | slice 10.5%, top 13.4%, all 11.0% (routed) | scripts/check_slvt |
| Static IR drop | 0.5% slice, 1.5% top, 2% in all | slice 0.41%, top 1.12%, sum 1.53% | sign-off ir, scripts/check_ir_sum |
| Store read cycle at SS | closes | read data +509.0 ps, read address +122.4 ps (routed, extracted) | scripts/report_store_read |
| No 128x64 macro in any netlist | none | none in the synthesized and routed netlists of both levels | scripts/check_no_128x64 |
| Top channels | at most 10 um | 9.07 um between slices, 8.64 um to the north band (routed) | scripts/check_channels |

Both levels are below their planned cell counts with the sizing parameter at
its planned value (two header contexts); nothing was added to reach them.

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
