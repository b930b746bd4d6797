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

![The top level after placement: four slices along the south edge, the template SRAMs in the north band](runs/ipf_top_placed.png)

## Status

The design is not signed off. The figures below come from the slice and the
top built with the flow of commit 8508c8f, which later commits leave
unchanged, unless a row names another source. The slice's sign-off run used
the bench before the two checks of commit d22a4ed.

Closed:
- The specification, the interface and the review table (DR-1 to DR-21).
- RTL of both levels, frozen at commit bb5e3d6 (runs/rtl_freeze.rst). The
  self-checking bench of nine runs passes at both levels, with coverage
  (100% of lines, 99.7% of branches) and mutants (top 30 of 30, slice 28 of
  30) in CI.
- The slice, placed, routed and streamed: the whole `signoff` run passes
  every check but electrical and clocks, among them setup (+11.4 ps at SS),
  hold (+2.7 ps at FF), static IR drop (0.41% against its 0.5% share), DRC,
  LVS, routing, equivalence, gate simulation, crossings, power and the
  record (runs/signoff.csv). Its own target scripts pass on the routed slice:
  utilization, SLVT, store read, pin order, chains and the scan shift
  simulation through the routed netlist.
- The top placed on the routed slice's abstract, with its clock tree and a
  global route without overflow (runs/top_route.rst).

Open:
- Slice electrical: 11 pins over the 320 ps slew limit at SS (worst
  397.5 ps), scan flops driving 55 um wires across the store.
- Slice clocks: 69.0 ps of clock-pin slew at TT on 3 of 4,512 pins, against
  60 ps, on one leaf of an ungated branch.
- Top: the detailed route of the top built on the rebuilt slice was still
  converging (one violation after its fifteenth pass, 92 after its fifth,
  whose report places all of them at the south mouth of the channel
  between the template SRAMs) when this README was written,
  so its routed database, GDS, whole `signoff` run, flat timing across both
  levels, the flat scan shift simulation, the IR sum of both levels, SLVT in
  all and the channel check on the routed top were not run. At global route
  it read -142.5 ps setup at SS on one endpoint and -9.4 ps hold at FF with
  the global-route estimate, and +29.7 ps setup with the placement estimate
  of the same database (runs/top_route.rst).
- The routed databases have no ECO stage that resizes or buffers cells: the
  route repair stage swaps Vt flavours only, and a buffer ECO with a new
  route stopped on pins without access (runs/slice_routed.rst).
- `make signoff` has not been run from a clean checkout in one go. Its
  slice steps were run one by one on the routed slice; its top steps were
  not run.

The targets are listed below with their measured values.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock `core_clk`, setup at SS | 943 ps | slice +11.4 ps routed (sign-off); top open | runs/signoff.csv, runs/top_route.rst |
| Hold at FF | 0 ps | slice +2.7 ps routed (sign-off) | runs/signoff.csv |
| Egress beats per 1,000 cycles | at least 995 | 999 (30.95 bytes a cycle) | bench, workload run |
| First input beat to first output beat | at most 10 cycles | 8 | bench, latency run |
| 9,000-byte frame at 1,500-byte MTU | at most 320 cycles | 314 | bench, jumbo run |
| Slice cells | about 22,000 | 19,702 synthesized, 22,361 routed | runs/signoff.csv, sign-off report |
| Top cells of its own | about 12,000 | 7,358 synthesized, 12,229 after global route | build reports of the top's synthesis and global route |
| Slice utilization | 52% on the routed slice | 51.3% (3,463 um2 with taps over 6,754 um2 of core less macros) | scripts/check_floorplan on the routed slice |
| SLVT share of cells | at most 32% | 10.5% slice routed; top and in all not read on routed views | scripts/check_slvt |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.41%; top not run | sign-off ir, runs/slice_power_grid.rst |
| Store read cycle at SS | closes | read data +529.1 ps, read address +154.9 ps (routed, extracted) | scripts/report_store_read |
| No 128x64 macro in any netlist | none | none in the slice's synthesized and routed netlists | scripts/check_no_128x64 |
| Top channels | at most 10 um | 9.07 um between slices, 8.64 um to the north band (placed) | scripts/check_channels |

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
